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

[[allow]]
what = "constant_output"
names = ["res_out_data[156]", "res_out_data[157]"]
reason = "result key bits 29:28: a voxel key with any of bits 30:28 set is dropped (specification, Packets), bit 30 carries the overflow flag and the status key is 32'h8000_0000, so no result or status packet sets bits 29:28"

# clock-domain crossings between clk and tap_tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_reg", "u_tap.bist_run_reg"]
reason = "BIST done (clk) and the BIST run request (tap_tck, launched on the falling edge in Update-DR) are levels, each taken by a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_reg"]
reason = "the core reset is asserted asynchronously and released through its synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_tap_reset_clk_sync.stage1_reg", "u_tap_reset_sync.stage1_reg"]
reason = "the test reset is asserted asynchronously and released through a synchronizer in each of tap_tck and clk"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail[*]_reg"]
to = ["u_tap.dr_shift[*]_reg"]
reason = "the fail bits are final a clk cycle before done rises and change only at the end of a run, since no reset clears them. The test port captures them only after the synchronized done, so after a core reset, which clears done, a done that the synchronizer still shows for up to two edges of tap_tck is read with the bits of its own run"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_sel[*]_reg"]
to = ["u_bist.select[*]_reg"]
reason = "the SRAM select is launched on the same falling edge of tap_tck as the run request and changes only while the request is low, and the BIST takes it only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func", "mbist"]
reason = "the scan inputs are free from setup in func and mbist (their hold is kept): with scan_en held at 0 in those modes no flop takes them, so they are static there; in shift they are timed against clk"

# from scripts/bump_sources.py --settings flow/pekan_sce/settings.tcl build/pekan_sce/7_detail_place.def
# 5 x 6 bumps at 50 um, points every 2 um on the M9 straps under each 16 um pad
[power]
# the densest list that the window holds (specification, Power)
workload = "+test=power_virus"
# VDD: 15 bumps, 264 points
sources.VDD = [
  ["M9", 31.480, 21.360],
  ["M9", 31.480, 23.360],
  ["M9", 31.480, 25.360],
  ["M9", 31.480, 27.360],
  ["M9", 31.480, 29.360],
  ["M9", 31.480, 31.360],
  ["M9", 31.480, 33.360],
  ["M9", 31.480, 35.360],
  ["M9", 25.080, 21.360],
  ["M9", 25.080, 23.360],
  ["M9", 25.080, 25.360],
  ["M9", 25.080, 27.360],
  ["M9", 25.080, 29.360],
  ["M9", 25.080, 31.360],
  ["M9", 25.080, 33.360],
  ["M9", 25.080, 35.360],
  ["M9", 31.480, 121.360],
  ["M9", 31.480, 123.360],
  ["M9", 31.480, 125.360],
  ["M9", 31.480, 127.360],
  ["M9", 31.480, 129.360],
  ["M9", 31.480, 131.360],
  ["M9", 31.480, 133.360],
  ["M9", 31.480, 135.360],
  ["M9", 25.080, 121.360],
  ["M9", 25.080, 123.360],
  ["M9", 25.080, 125.360],
  ["M9", 25.080, 127.360],
  ["M9", 25.080, 129.360],
  ["M9", 25.080, 131.360],
  ["M9", 25.080, 133.360],
  ["M9", 25.080, 135.360],
  ["M9", 31.480, 221.360],
  ["M9", 31.480, 223.360],
  ["M9", 31.480, 225.360],
  ["M9", 31.480, 227.360],
  ["M9", 31.480, 229.360],
  ["M9", 31.480, 231.360],
  ["M9", 31.480, 233.360],
  ["M9", 31.480, 235.360],
  ["M9", 25.080, 221.360],
  ["M9", 25.080, 223.360],
  ["M9", 25.080, 225.360],
  ["M9", 25.080, 227.360],
  ["M9", 25.080, 229.360],
  ["M9", 25.080, 231.360],
  ["M9", 25.080, 233.360],
  ["M9", 25.080, 235.360],
  ["M9", 82.680, 71.360],
  ["M9", 82.680, 73.360],
  ["M9", 82.680, 75.360],
  ["M9", 82.680, 77.360],
  ["M9", 82.680, 79.360],
  ["M9", 82.680, 81.360],
  ["M9", 82.680, 83.360],
  ["M9", 82.680, 85.360],
  ["M9", 76.280, 71.360],
  ["M9", 76.280, 73.360],
  ["M9", 76.280, 75.360],
  ["M9", 76.280, 77.360],
  ["M9", 76.280, 79.360],
  ["M9", 76.280, 81.360],
  ["M9", 76.280, 83.360],
  ["M9", 76.280, 85.360],
  ["M9", 82.680, 171.360],
  ["M9", 82.680, 173.360],
  ["M9", 82.680, 175.360],
  ["M9", 82.680, 177.360],
  ["M9", 82.680, 179.360],
  ["M9", 82.680, 181.360],
  ["M9", 82.680, 183.360],
  ["M9", 82.680, 185.360],
  ["M9", 76.280, 171.360],
  ["M9", 76.280, 173.360],
  ["M9", 76.280, 175.360],
  ["M9", 76.280, 177.360],
  ["M9", 76.280, 179.360],
  ["M9", 76.280, 181.360],
  ["M9", 76.280, 183.360],
  ["M9", 76.280, 185.360],
  ["M9", 82.680, 271.360],
  ["M9", 82.680, 273.360],
  ["M9", 82.680, 275.360],
  ["M9", 82.680, 277.360],
  ["M9", 82.680, 279.360],
  ["M9", 82.680, 281.360],
  ["M9", 82.680, 283.360],
  ["M9", 82.680, 285.360],
  ["M9", 76.280, 271.360],
  ["M9", 76.280, 273.360],
  ["M9", 76.280, 275.360],
  ["M9", 76.280, 277.360],
  ["M9", 76.280, 279.360],
  ["M9", 76.280, 281.360],
  ["M9", 76.280, 283.360],
  ["M9", 76.280, 285.360],
  ["M9", 133.880, 21.360],
  ["M9", 133.880, 23.360],
  ["M9", 133.880, 25.360],
  ["M9", 133.880, 27.360],
  ["M9", 133.880, 29.360],
  ["M9", 133.880, 31.360],
  ["M9", 133.880, 33.360],
  ["M9", 133.880, 35.360],
  ["M9", 127.480, 21.360],
  ["M9", 127.480, 23.360],
  ["M9", 127.480, 25.360],
  ["M9", 127.480, 27.360],
  ["M9", 127.480, 29.360],
  ["M9", 127.480, 31.360],
  ["M9", 127.480, 33.360],
  ["M9", 127.480, 35.360],
  ["M9", 133.880, 121.360],
  ["M9", 133.880, 123.360],
  ["M9", 133.880, 125.360],
  ["M9", 133.880, 127.360],
  ["M9", 133.880, 129.360],
  ["M9", 133.880, 131.360],
  ["M9", 133.880, 133.360],
  ["M9", 133.880, 135.360],
  ["M9", 127.480, 121.360],
  ["M9", 127.480, 123.360],
  ["M9", 127.480, 125.360],
  ["M9", 127.480, 127.360],
  ["M9", 127.480, 129.360],
  ["M9", 127.480, 131.360],
  ["M9", 127.480, 133.360],
  ["M9", 127.480, 135.360],
  ["M9", 133.880, 221.360],
  ["M9", 133.880, 223.360],
  ["M9", 133.880, 225.360],
  ["M9", 133.880, 227.360],
  ["M9", 133.880, 229.360],
  ["M9", 133.880, 231.360],
  ["M9", 133.880, 233.360],
  ["M9", 133.880, 235.360],
  ["M9", 127.480, 221.360],
  ["M9", 127.480, 223.360],
  ["M9", 127.480, 225.360],
  ["M9", 127.480, 227.360],
  ["M9", 127.480, 229.360],
  ["M9", 127.480, 231.360],
  ["M9", 127.480, 233.360],
  ["M9", 127.480, 235.360],
  ["M9", 185.080, 71.360],
  ["M9", 185.080, 73.360],
  ["M9", 185.080, 75.360],
  ["M9", 185.080, 77.360],
  ["M9", 185.080, 79.360],
  ["M9", 185.080, 81.360],
  ["M9", 185.080, 83.360],
  ["M9", 185.080, 85.360],
  ["M9", 178.680, 71.360],
  ["M9", 178.680, 73.360],
  ["M9", 178.680, 75.360],
  ["M9", 178.680, 77.360],
  ["M9", 178.680, 79.360],
  ["M9", 178.680, 81.360],
  ["M9", 178.680, 83.360],
  ["M9", 178.680, 85.360],
  ["M9", 185.080, 171.360],
  ["M9", 185.080, 173.360],
  ["M9", 185.080, 175.360],
  ["M9", 185.080, 177.360],
  ["M9", 185.080, 179.360],
  ["M9", 185.080, 181.360],
  ["M9", 185.080, 183.360],
  ["M9", 185.080, 185.360],
  ["M9", 178.680, 171.360],
  ["M9", 178.680, 173.360],
  ["M9", 178.680, 175.360],
  ["M9", 178.680, 177.360],
  ["M9", 178.680, 179.360],
  ["M9", 178.680, 181.360],
  ["M9", 178.680, 183.360],
  ["M9", 178.680, 185.360],
  ["M9", 185.080, 271.360],
  ["M9", 185.080, 273.360],
  ["M9", 185.080, 275.360],
  ["M9", 185.080, 277.360],
  ["M9", 185.080, 279.360],
  ["M9", 185.080, 281.360],
  ["M9", 185.080, 283.360],
  ["M9", 185.080, 285.360],
  ["M9", 178.680, 271.360],
  ["M9", 178.680, 273.360],
  ["M9", 178.680, 275.360],
  ["M9", 178.680, 277.360],
  ["M9", 178.680, 279.360],
  ["M9", 178.680, 281.360],
  ["M9", 178.680, 283.360],
  ["M9", 178.680, 285.360],
  ["M9", 236.280, 21.360],
  ["M9", 236.280, 23.360],
  ["M9", 236.280, 25.360],
  ["M9", 236.280, 27.360],
  ["M9", 236.280, 29.360],
  ["M9", 236.280, 31.360],
  ["M9", 236.280, 33.360],
  ["M9", 236.280, 35.360],
  ["M9", 229.880, 21.360],
  ["M9", 229.880, 23.360],
  ["M9", 229.880, 25.360],
  ["M9", 229.880, 27.360],
  ["M9", 229.880, 29.360],
  ["M9", 229.880, 31.360],
  ["M9", 229.880, 33.360],
  ["M9", 229.880, 35.360],
  ["M9", 223.480, 21.360],
  ["M9", 223.480, 23.360],
  ["M9", 223.480, 25.360],
  ["M9", 223.480, 27.360],
  ["M9", 223.480, 29.360],
  ["M9", 223.480, 31.360],
  ["M9", 223.480, 33.360],
  ["M9", 223.480, 35.360],
  ["M9", 236.280, 121.360],
  ["M9", 236.280, 123.360],
  ["M9", 236.280, 125.360],
  ["M9", 236.280, 127.360],
  ["M9", 236.280, 129.360],
  ["M9", 236.280, 131.360],
  ["M9", 236.280, 133.360],
  ["M9", 236.280, 135.360],
  ["M9", 229.880, 121.360],
  ["M9", 229.880, 123.360],
  ["M9", 229.880, 125.360],
  ["M9", 229.880, 127.360],
  ["M9", 229.880, 129.360],
  ["M9", 229.880, 131.360],
  ["M9", 229.880, 133.360],
  ["M9", 229.880, 135.360],
  ["M9", 223.480, 121.360],
  ["M9", 223.480, 123.360],
  ["M9", 223.480, 125.360],
  ["M9", 223.480, 127.360],
  ["M9", 223.480, 129.360],
  ["M9", 223.480, 131.360],
  ["M9", 223.480, 133.360],
  ["M9", 223.480, 135.360],
  ["M9", 236.280, 221.360],
  ["M9", 236.280, 223.360],
  ["M9", 236.280, 225.360],
  ["M9", 236.280, 227.360],
  ["M9", 236.280, 229.360],
  ["M9", 236.280, 231.360],
  ["M9", 236.280, 233.360],
  ["M9", 236.280, 235.360],
  ["M9", 229.880, 221.360],
  ["M9", 229.880, 223.360],
  ["M9", 229.880, 225.360],
  ["M9", 229.880, 227.360],
  ["M9", 229.880, 229.360],
  ["M9", 229.880, 231.360],
  ["M9", 229.880, 233.360],
  ["M9", 229.880, 235.360],
  ["M9", 223.480, 221.360],
  ["M9", 223.480, 223.360],
  ["M9", 223.480, 225.360],
  ["M9", 223.480, 227.360],
  ["M9", 223.480, 229.360],
  ["M9", 223.480, 231.360],
  ["M9", 223.480, 233.360],
  ["M9", 223.480, 235.360],
]
# VSS: 15 bumps, 264 points
sources.VSS = [
  ["M9", 34.680, 71.360],
  ["M9", 34.680, 73.360],
  ["M9", 34.680, 75.360],
  ["M9", 34.680, 77.360],
  ["M9", 34.680, 79.360],
  ["M9", 34.680, 81.360],
  ["M9", 34.680, 83.360],
  ["M9", 34.680, 85.360],
  ["M9", 28.280, 71.360],
  ["M9", 28.280, 73.360],
  ["M9", 28.280, 75.360],
  ["M9", 28.280, 77.360],
  ["M9", 28.280, 79.360],
  ["M9", 28.280, 81.360],
  ["M9", 28.280, 83.360],
  ["M9", 28.280, 85.360],
  ["M9", 34.680, 171.360],
  ["M9", 34.680, 173.360],
  ["M9", 34.680, 175.360],
  ["M9", 34.680, 177.360],
  ["M9", 34.680, 179.360],
  ["M9", 34.680, 181.360],
  ["M9", 34.680, 183.360],
  ["M9", 34.680, 185.360],
  ["M9", 28.280, 171.360],
  ["M9", 28.280, 173.360],
  ["M9", 28.280, 175.360],
  ["M9", 28.280, 177.360],
  ["M9", 28.280, 179.360],
  ["M9", 28.280, 181.360],
  ["M9", 28.280, 183.360],
  ["M9", 28.280, 185.360],
  ["M9", 34.680, 271.360],
  ["M9", 34.680, 273.360],
  ["M9", 34.680, 275.360],
  ["M9", 34.680, 277.360],
  ["M9", 34.680, 279.360],
  ["M9", 34.680, 281.360],
  ["M9", 34.680, 283.360],
  ["M9", 34.680, 285.360],
  ["M9", 28.280, 271.360],
  ["M9", 28.280, 273.360],
  ["M9", 28.280, 275.360],
  ["M9", 28.280, 277.360],
  ["M9", 28.280, 279.360],
  ["M9", 28.280, 281.360],
  ["M9", 28.280, 283.360],
  ["M9", 28.280, 285.360],
  ["M9", 85.880, 21.360],
  ["M9", 85.880, 23.360],
  ["M9", 85.880, 25.360],
  ["M9", 85.880, 27.360],
  ["M9", 85.880, 29.360],
  ["M9", 85.880, 31.360],
  ["M9", 85.880, 33.360],
  ["M9", 85.880, 35.360],
  ["M9", 79.480, 21.360],
  ["M9", 79.480, 23.360],
  ["M9", 79.480, 25.360],
  ["M9", 79.480, 27.360],
  ["M9", 79.480, 29.360],
  ["M9", 79.480, 31.360],
  ["M9", 79.480, 33.360],
  ["M9", 79.480, 35.360],
  ["M9", 85.880, 121.360],
  ["M9", 85.880, 123.360],
  ["M9", 85.880, 125.360],
  ["M9", 85.880, 127.360],
  ["M9", 85.880, 129.360],
  ["M9", 85.880, 131.360],
  ["M9", 85.880, 133.360],
  ["M9", 85.880, 135.360],
  ["M9", 79.480, 121.360],
  ["M9", 79.480, 123.360],
  ["M9", 79.480, 125.360],
  ["M9", 79.480, 127.360],
  ["M9", 79.480, 129.360],
  ["M9", 79.480, 131.360],
  ["M9", 79.480, 133.360],
  ["M9", 79.480, 135.360],
  ["M9", 85.880, 221.360],
  ["M9", 85.880, 223.360],
  ["M9", 85.880, 225.360],
  ["M9", 85.880, 227.360],
  ["M9", 85.880, 229.360],
  ["M9", 85.880, 231.360],
  ["M9", 85.880, 233.360],
  ["M9", 85.880, 235.360],
  ["M9", 79.480, 221.360],
  ["M9", 79.480, 223.360],
  ["M9", 79.480, 225.360],
  ["M9", 79.480, 227.360],
  ["M9", 79.480, 229.360],
  ["M9", 79.480, 231.360],
  ["M9", 79.480, 233.360],
  ["M9", 79.480, 235.360],
  ["M9", 137.080, 71.360],
  ["M9", 137.080, 73.360],
  ["M9", 137.080, 75.360],
  ["M9", 137.080, 77.360],
  ["M9", 137.080, 79.360],
  ["M9", 137.080, 81.360],
  ["M9", 137.080, 83.360],
  ["M9", 137.080, 85.360],
  ["M9", 130.680, 71.360],
  ["M9", 130.680, 73.360],
  ["M9", 130.680, 75.360],
  ["M9", 130.680, 77.360],
  ["M9", 130.680, 79.360],
  ["M9", 130.680, 81.360],
  ["M9", 130.680, 83.360],
  ["M9", 130.680, 85.360],
  ["M9", 124.280, 71.360],
  ["M9", 124.280, 73.360],
  ["M9", 124.280, 75.360],
  ["M9", 124.280, 77.360],
  ["M9", 124.280, 79.360],
  ["M9", 124.280, 81.360],
  ["M9", 124.280, 83.360],
  ["M9", 124.280, 85.360],
  ["M9", 137.080, 171.360],
  ["M9", 137.080, 173.360],
  ["M9", 137.080, 175.360],
  ["M9", 137.080, 177.360],
  ["M9", 137.080, 179.360],
  ["M9", 137.080, 181.360],
  ["M9", 137.080, 183.360],
  ["M9", 137.080, 185.360],
  ["M9", 130.680, 171.360],
  ["M9", 130.680, 173.360],
  ["M9", 130.680, 175.360],
  ["M9", 130.680, 177.360],
  ["M9", 130.680, 179.360],
  ["M9", 130.680, 181.360],
  ["M9", 130.680, 183.360],
  ["M9", 130.680, 185.360],
  ["M9", 124.280, 171.360],
  ["M9", 124.280, 173.360],
  ["M9", 124.280, 175.360],
  ["M9", 124.280, 177.360],
  ["M9", 124.280, 179.360],
  ["M9", 124.280, 181.360],
  ["M9", 124.280, 183.360],
  ["M9", 124.280, 185.360],
  ["M9", 137.080, 271.360],
  ["M9", 137.080, 273.360],
  ["M9", 137.080, 275.360],
  ["M9", 137.080, 277.360],
  ["M9", 137.080, 279.360],
  ["M9", 137.080, 281.360],
  ["M9", 137.080, 283.360],
  ["M9", 137.080, 285.360],
  ["M9", 130.680, 271.360],
  ["M9", 130.680, 273.360],
  ["M9", 130.680, 275.360],
  ["M9", 130.680, 277.360],
  ["M9", 130.680, 279.360],
  ["M9", 130.680, 281.360],
  ["M9", 130.680, 283.360],
  ["M9", 130.680, 285.360],
  ["M9", 124.280, 271.360],
  ["M9", 124.280, 273.360],
  ["M9", 124.280, 275.360],
  ["M9", 124.280, 277.360],
  ["M9", 124.280, 279.360],
  ["M9", 124.280, 281.360],
  ["M9", 124.280, 283.360],
  ["M9", 124.280, 285.360],
  ["M9", 181.880, 21.360],
  ["M9", 181.880, 23.360],
  ["M9", 181.880, 25.360],
  ["M9", 181.880, 27.360],
  ["M9", 181.880, 29.360],
  ["M9", 181.880, 31.360],
  ["M9", 181.880, 33.360],
  ["M9", 181.880, 35.360],
  ["M9", 175.480, 21.360],
  ["M9", 175.480, 23.360],
  ["M9", 175.480, 25.360],
  ["M9", 175.480, 27.360],
  ["M9", 175.480, 29.360],
  ["M9", 175.480, 31.360],
  ["M9", 175.480, 33.360],
  ["M9", 175.480, 35.360],
  ["M9", 181.880, 121.360],
  ["M9", 181.880, 123.360],
  ["M9", 181.880, 125.360],
  ["M9", 181.880, 127.360],
  ["M9", 181.880, 129.360],
  ["M9", 181.880, 131.360],
  ["M9", 181.880, 133.360],
  ["M9", 181.880, 135.360],
  ["M9", 175.480, 121.360],
  ["M9", 175.480, 123.360],
  ["M9", 175.480, 125.360],
  ["M9", 175.480, 127.360],
  ["M9", 175.480, 129.360],
  ["M9", 175.480, 131.360],
  ["M9", 175.480, 133.360],
  ["M9", 175.480, 135.360],
  ["M9", 181.880, 221.360],
  ["M9", 181.880, 223.360],
  ["M9", 181.880, 225.360],
  ["M9", 181.880, 227.360],
  ["M9", 181.880, 229.360],
  ["M9", 181.880, 231.360],
  ["M9", 181.880, 233.360],
  ["M9", 181.880, 235.360],
  ["M9", 175.480, 221.360],
  ["M9", 175.480, 223.360],
  ["M9", 175.480, 225.360],
  ["M9", 175.480, 227.360],
  ["M9", 175.480, 229.360],
  ["M9", 175.480, 231.360],
  ["M9", 175.480, 233.360],
  ["M9", 175.480, 235.360],
  ["M9", 233.080, 71.360],
  ["M9", 233.080, 73.360],
  ["M9", 233.080, 75.360],
  ["M9", 233.080, 77.360],
  ["M9", 233.080, 79.360],
  ["M9", 233.080, 81.360],
  ["M9", 233.080, 83.360],
  ["M9", 233.080, 85.360],
  ["M9", 226.680, 71.360],
  ["M9", 226.680, 73.360],
  ["M9", 226.680, 75.360],
  ["M9", 226.680, 77.360],
  ["M9", 226.680, 79.360],
  ["M9", 226.680, 81.360],
  ["M9", 226.680, 83.360],
  ["M9", 226.680, 85.360],
  ["M9", 233.080, 171.360],
  ["M9", 233.080, 173.360],
  ["M9", 233.080, 175.360],
  ["M9", 233.080, 177.360],
  ["M9", 233.080, 179.360],
  ["M9", 233.080, 181.360],
  ["M9", 233.080, 183.360],
  ["M9", 233.080, 185.360],
  ["M9", 226.680, 171.360],
  ["M9", 226.680, 173.360],
  ["M9", 226.680, 175.360],
  ["M9", 226.680, 177.360],
  ["M9", 226.680, 179.360],
  ["M9", 226.680, 181.360],
  ["M9", 226.680, 183.360],
  ["M9", 226.680, 185.360],
  ["M9", 233.080, 271.360],
  ["M9", 233.080, 273.360],
  ["M9", 233.080, 275.360],
  ["M9", 233.080, 277.360],
  ["M9", 233.080, 279.360],
  ["M9", 233.080, 281.360],
  ["M9", 233.080, 283.360],
  ["M9", 233.080, 285.360],
  ["M9", 226.680, 271.360],
  ["M9", 226.680, 273.360],
  ["M9", 226.680, 275.360],
  ["M9", 226.680, 277.360],
  ["M9", 226.680, 279.360],
  ["M9", 226.680, 281.360],
  ["M9", 226.680, 283.360],
  ["M9", 226.680, 285.360],
]
