include = "signoff/pekan_sce.limits.toml"
design = "designs/pekan_sce.json"
patience = 4

[files]
synth = "build/pekan_sce/synth.v"
odb = "build/pekan_sce/final.odb"
gds = "build/pekan_sce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pekan_sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pekan_sce_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pekan_sce_mbist.sdc"]

# kit macros, with the project's models: the kit's OR each write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "sce_partition"
lef = "build/sce_partition/sce_partition.lef"
gds = "build/sce_partition/final.gds"
lib = { slow = "build/sce_partition/sce_partition_ss.lib", typical = "build/sce_partition/sce_partition_tt.lib", fast = "build/sce_partition/sce_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
