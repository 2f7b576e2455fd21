include = "signoff/sce_partition.limits.toml"
design = "designs/sce_partition.json"
patience = 2

[files]
synth = "build/sce_partition/synth.v"
odb = "build/sce_partition/final.odb"
gds = "build/sce_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_partition_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sce_partition_mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
