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

# port budgets, derived from the top's broadcast and result paths (specification, Partition port budgets)
[[timing.port]]
name = ["bcast_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["part_res_*"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["rst_n", "bist_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the top's SRAMs, which the top's bench needs around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is part of the scan interface at both levels; every partition flop has a synchronous reset and no clock mux, so nothing inside needs it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[power]
# the densest list that the window holds (specification, Power)
workload = "+test=power_virus"
