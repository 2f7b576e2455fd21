yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(FLOW_DIR)/$design/settings.tcl

# slow corner liberty, unpacked for ABC
file mkdir $build/lib $build/reports
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    if {[file extension $source] eq ".gz"} {
      set target $build/lib/[file rootname [file tail $source]]
      exec gzip -dc $source > $target
      lappend cell_libs $target
    } else {
      lappend cell_libs $source
    }
  }
}
set macro_libs [lmap macro $macros {string cat $lib_dir/$macro.lib}]
set block_macro_libs [lmap macro $block_macros {string cat $lib_dir/$macro.lib}]

# cells and macros as black boxes, with the macros of hardened blocks for elaboration
foreach lib [concat $cell_libs $macro_libs $block_macro_libs] {
  read_liberty -lib -overwrite $lib
}

# elaboration
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# a level that sets array_flops maps its register arrays to flops word by word
# before generic synthesis, whose wide ports would name the flops of several
# words after one (run r12 at the top: u_mapgen.hold_stage[0][11] held
# hold_stage[1][0], and sign-off's RTL comparison failed on 51 registers)
if {[info exists array_flops] && $array_flops} {
  yosys proc
  yosys memory -nowiden
}

# generic synthesis
set synth_args [list -top $design -flatten -noabc {*}$synth_options]
foreach map $adder_maps {
  lappend synth_args -extra-map +/choices/$map.v
}
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
chformal -remove
delete {t:$print}

# name each flop after the register that it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $cell_libs *SEQ_${flop_vt}_*] {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay
set mapping_args {}
foreach lib $cell_libs {
  if {[regexp {_([A-Z]+)_SS_} [file tail $lib] -> vt] && $vt in $mapping_vts} {
    lappend mapping_args -liberty $lib
  }
}
set tag [string map {VT {}} $flop_vt]
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_$tag"
puts $constraints "set_load 10.0"
close $constraints
abc -script $::env(FLOW_DIR)/$abc_script -D $clock_period {*}$mapping_args {*}$dont_use_args -constr $build/abc.constr

# ABC sizes its gates with its own buffers, but places them for no wire, and
# placement removes every one of them (flow/global_place.tcl); they leave here,
# so that the netlist written is the one placed
chtype -set {$_BUF_} t:BUF*_ASAP7_75t_*
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# reports
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
set share [open $build/reports/synth_vt.txt w]
set total [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] \n]]
foreach {vt suffix} {LVT L RVT R SLVT SL} {
  set count [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$suffix]] \n]]
  puts $share [format "%-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $share

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
