source $::env(FLOW_DIR)/open.tcl

read_db $build/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps, with the supply pins on M6 for the top to land on; M5
# at half the M6 pitch, since the rails between straps made most of the
# logic's drop in run r17
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# weight SRAMs: M5 straps of their own, set from the macro's edge with a pair
# on its middle, because the IR solver draws a macro's current at the middle
# of each M4 rail, and the core straps missed it on the east bank by about 2 um.
# No halo, so that the core straps still reach the row ends beside the macro.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo 0
set sram_width [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset [expr {fmod($sram_width / 2 - 0.096, 2.7)}]
add_pdn_connect -grid sram -layers {M4 M5}
# where these straps end at the macro's top edge part way across an M6 strap,
# pdngen would fill the overlap with small cuts, which the kit's deck rejects
# (V5.M6.AUX.2); those vias are left out and pdngen warns (PDN-0110)
add_pdn_connect -grid sram -layers {M5 M6} -dont_use_vias {VIA56.*}

pdngen
write_db $build/4_pdn.odb
