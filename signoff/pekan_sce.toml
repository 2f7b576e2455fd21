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

# clock-domain crossings between clk and tap_tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done_reg", "u_tap.bist_run_reg"]
reason = "BIST done (clk) and the BIST run request (tap_tck) are levels, each taken by a two-stage synchronizer in the other domain"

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
reason = "the fail bits are final a clk cycle before done rises, and the test port captures them only after the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_sel[*]_reg"]
to = ["u_bist.select[*]_reg"]
reason = "the SRAM select changes only while the run request is low, and the BIST takes it only after the synchronized request"

# from scripts/bump_sources.py --settings flow/pekan_sce/settings.tcl build/pekan_sce/7_detail_place.def
# 5 x 6 bumps at 50 um, points every 2 um on the M9 straps under each 16 um pad
[power]
# VDD: 15 bumps, 264 points
sources.VDD = [
  ["M9", 31.480, 10.830],
  ["M9", 31.480, 12.830],
  ["M9", 31.480, 14.830],
  ["M9", 31.480, 16.830],
  ["M9", 31.480, 18.830],
  ["M9", 31.480, 20.830],
  ["M9", 31.480, 22.830],
  ["M9", 31.480, 24.830],
  ["M9", 25.080, 10.830],
  ["M9", 25.080, 12.830],
  ["M9", 25.080, 14.830],
  ["M9", 25.080, 16.830],
  ["M9", 25.080, 18.830],
  ["M9", 25.080, 20.830],
  ["M9", 25.080, 22.830],
  ["M9", 25.080, 24.830],
  ["M9", 31.480, 110.830],
  ["M9", 31.480, 112.830],
  ["M9", 31.480, 114.830],
  ["M9", 31.480, 116.830],
  ["M9", 31.480, 118.830],
  ["M9", 31.480, 120.830],
  ["M9", 31.480, 122.830],
  ["M9", 31.480, 124.830],
  ["M9", 25.080, 110.830],
  ["M9", 25.080, 112.830],
  ["M9", 25.080, 114.830],
  ["M9", 25.080, 116.830],
  ["M9", 25.080, 118.830],
  ["M9", 25.080, 120.830],
  ["M9", 25.080, 122.830],
  ["M9", 25.080, 124.830],
  ["M9", 31.480, 210.830],
  ["M9", 31.480, 212.830],
  ["M9", 31.480, 214.830],
  ["M9", 31.480, 216.830],
  ["M9", 31.480, 218.830],
  ["M9", 31.480, 220.830],
  ["M9", 31.480, 222.830],
  ["M9", 31.480, 224.830],
  ["M9", 25.080, 210.830],
  ["M9", 25.080, 212.830],
  ["M9", 25.080, 214.830],
  ["M9", 25.080, 216.830],
  ["M9", 25.080, 218.830],
  ["M9", 25.080, 220.830],
  ["M9", 25.080, 222.830],
  ["M9", 25.080, 224.830],
  ["M9", 82.680, 60.830],
  ["M9", 82.680, 62.830],
  ["M9", 82.680, 64.830],
  ["M9", 82.680, 66.830],
  ["M9", 82.680, 68.830],
  ["M9", 82.680, 70.830],
  ["M9", 82.680, 72.830],
  ["M9", 82.680, 74.830],
  ["M9", 76.280, 60.830],
  ["M9", 76.280, 62.830],
  ["M9", 76.280, 64.830],
  ["M9", 76.280, 66.830],
  ["M9", 76.280, 68.830],
  ["M9", 76.280, 70.830],
  ["M9", 76.280, 72.830],
  ["M9", 76.280, 74.830],
  ["M9", 82.680, 160.830],
  ["M9", 82.680, 162.830],
  ["M9", 82.680, 164.830],
  ["M9", 82.680, 166.830],
  ["M9", 82.680, 168.830],
  ["M9", 82.680, 170.830],
  ["M9", 82.680, 172.830],
  ["M9", 82.680, 174.830],
  ["M9", 76.280, 160.830],
  ["M9", 76.280, 162.830],
  ["M9", 76.280, 164.830],
  ["M9", 76.280, 166.830],
  ["M9", 76.280, 168.830],
  ["M9", 76.280, 170.830],
  ["M9", 76.280, 172.830],
  ["M9", 76.280, 174.830],
  ["M9", 82.680, 260.830],
  ["M9", 82.680, 262.830],
  ["M9", 82.680, 264.830],
  ["M9", 82.680, 266.830],
  ["M9", 82.680, 268.830],
  ["M9", 82.680, 270.830],
  ["M9", 82.680, 272.830],
  ["M9", 82.680, 274.830],
  ["M9", 76.280, 260.830],
  ["M9", 76.280, 262.830],
  ["M9", 76.280, 264.830],
  ["M9", 76.280, 266.830],
  ["M9", 76.280, 268.830],
  ["M9", 76.280, 270.830],
  ["M9", 76.280, 272.830],
  ["M9", 76.280, 274.830],
  ["M9", 133.880, 10.830],
  ["M9", 133.880, 12.830],
  ["M9", 133.880, 14.830],
  ["M9", 133.880, 16.830],
  ["M9", 133.880, 18.830],
  ["M9", 133.880, 20.830],
  ["M9", 133.880, 22.830],
  ["M9", 133.880, 24.830],
  ["M9", 127.480, 10.830],
  ["M9", 127.480, 12.830],
  ["M9", 127.480, 14.830],
  ["M9", 127.480, 16.830],
  ["M9", 127.480, 18.830],
  ["M9", 127.480, 20.830],
  ["M9", 127.480, 22.830],
  ["M9", 127.480, 24.830],
  ["M9", 133.880, 110.830],
  ["M9", 133.880, 112.830],
  ["M9", 133.880, 114.830],
  ["M9", 133.880, 116.830],
  ["M9", 133.880, 118.830],
  ["M9", 133.880, 120.830],
  ["M9", 133.880, 122.830],
  ["M9", 133.880, 124.830],
  ["M9", 127.480, 110.830],
  ["M9", 127.480, 112.830],
  ["M9", 127.480, 114.830],
  ["M9", 127.480, 116.830],
  ["M9", 127.480, 118.830],
  ["M9", 127.480, 120.830],
  ["M9", 127.480, 122.830],
  ["M9", 127.480, 124.830],
  ["M9", 133.880, 210.830],
  ["M9", 133.880, 212.830],
  ["M9", 133.880, 214.830],
  ["M9", 133.880, 216.830],
  ["M9", 133.880, 218.830],
  ["M9", 133.880, 220.830],
  ["M9", 133.880, 222.830],
  ["M9", 133.880, 224.830],
  ["M9", 127.480, 210.830],
  ["M9", 127.480, 212.830],
  ["M9", 127.480, 214.830],
  ["M9", 127.480, 216.830],
  ["M9", 127.480, 218.830],
  ["M9", 127.480, 220.830],
  ["M9", 127.480, 222.830],
  ["M9", 127.480, 224.830],
  ["M9", 185.080, 60.830],
  ["M9", 185.080, 62.830],
  ["M9", 185.080, 64.830],
  ["M9", 185.080, 66.830],
  ["M9", 185.080, 68.830],
  ["M9", 185.080, 70.830],
  ["M9", 185.080, 72.830],
  ["M9", 185.080, 74.830],
  ["M9", 178.680, 60.830],
  ["M9", 178.680, 62.830],
  ["M9", 178.680, 64.830],
  ["M9", 178.680, 66.830],
  ["M9", 178.680, 68.830],
  ["M9", 178.680, 70.830],
  ["M9", 178.680, 72.830],
  ["M9", 178.680, 74.830],
  ["M9", 185.080, 160.830],
  ["M9", 185.080, 162.830],
  ["M9", 185.080, 164.830],
  ["M9", 185.080, 166.830],
  ["M9", 185.080, 168.830],
  ["M9", 185.080, 170.830],
  ["M9", 185.080, 172.830],
  ["M9", 185.080, 174.830],
  ["M9", 178.680, 160.830],
  ["M9", 178.680, 162.830],
  ["M9", 178.680, 164.830],
  ["M9", 178.680, 166.830],
  ["M9", 178.680, 168.830],
  ["M9", 178.680, 170.830],
  ["M9", 178.680, 172.830],
  ["M9", 178.680, 174.830],
  ["M9", 185.080, 260.830],
  ["M9", 185.080, 262.830],
  ["M9", 185.080, 264.830],
  ["M9", 185.080, 266.830],
  ["M9", 185.080, 268.830],
  ["M9", 185.080, 270.830],
  ["M9", 185.080, 272.830],
  ["M9", 185.080, 274.830],
  ["M9", 178.680, 260.830],
  ["M9", 178.680, 262.830],
  ["M9", 178.680, 264.830],
  ["M9", 178.680, 266.830],
  ["M9", 178.680, 268.830],
  ["M9", 178.680, 270.830],
  ["M9", 178.680, 272.830],
  ["M9", 178.680, 274.830],
  ["M9", 236.280, 10.830],
  ["M9", 236.280, 12.830],
  ["M9", 236.280, 14.830],
  ["M9", 236.280, 16.830],
  ["M9", 236.280, 18.830],
  ["M9", 236.280, 20.830],
  ["M9", 236.280, 22.830],
  ["M9", 236.280, 24.830],
  ["M9", 229.880, 10.830],
  ["M9", 229.880, 12.830],
  ["M9", 229.880, 14.830],
  ["M9", 229.880, 16.830],
  ["M9", 229.880, 18.830],
  ["M9", 229.880, 20.830],
  ["M9", 229.880, 22.830],
  ["M9", 229.880, 24.830],
  ["M9", 223.480, 10.830],
  ["M9", 223.480, 12.830],
  ["M9", 223.480, 14.830],
  ["M9", 223.480, 16.830],
  ["M9", 223.480, 18.830],
  ["M9", 223.480, 20.830],
  ["M9", 223.480, 22.830],
  ["M9", 223.480, 24.830],
  ["M9", 236.280, 110.830],
  ["M9", 236.280, 112.830],
  ["M9", 236.280, 114.830],
  ["M9", 236.280, 116.830],
  ["M9", 236.280, 118.830],
  ["M9", 236.280, 120.830],
  ["M9", 236.280, 122.830],
  ["M9", 236.280, 124.830],
  ["M9", 229.880, 110.830],
  ["M9", 229.880, 112.830],
  ["M9", 229.880, 114.830],
  ["M9", 229.880, 116.830],
  ["M9", 229.880, 118.830],
  ["M9", 229.880, 120.830],
  ["M9", 229.880, 122.830],
  ["M9", 229.880, 124.830],
  ["M9", 223.480, 110.830],
  ["M9", 223.480, 112.830],
  ["M9", 223.480, 114.830],
  ["M9", 223.480, 116.830],
  ["M9", 223.480, 118.830],
  ["M9", 223.480, 120.830],
  ["M9", 223.480, 122.830],
  ["M9", 223.480, 124.830],
  ["M9", 236.280, 210.830],
  ["M9", 236.280, 212.830],
  ["M9", 236.280, 214.830],
  ["M9", 236.280, 216.830],
  ["M9", 236.280, 218.830],
  ["M9", 236.280, 220.830],
  ["M9", 236.280, 222.830],
  ["M9", 236.280, 224.830],
  ["M9", 229.880, 210.830],
  ["M9", 229.880, 212.830],
  ["M9", 229.880, 214.830],
  ["M9", 229.880, 216.830],
  ["M9", 229.880, 218.830],
  ["M9", 229.880, 220.830],
  ["M9", 229.880, 222.830],
  ["M9", 229.880, 224.830],
  ["M9", 223.480, 210.830],
  ["M9", 223.480, 212.830],
  ["M9", 223.480, 214.830],
  ["M9", 223.480, 216.830],
  ["M9", 223.480, 218.830],
  ["M9", 223.480, 220.830],
  ["M9", 223.480, 222.830],
  ["M9", 223.480, 224.830],
]
# VSS: 15 bumps, 264 points
sources.VSS = [
  ["M9", 34.680, 60.830],
  ["M9", 34.680, 62.830],
  ["M9", 34.680, 64.830],
  ["M9", 34.680, 66.830],
  ["M9", 34.680, 68.830],
  ["M9", 34.680, 70.830],
  ["M9", 34.680, 72.830],
  ["M9", 34.680, 74.830],
  ["M9", 28.280, 60.830],
  ["M9", 28.280, 62.830],
  ["M9", 28.280, 64.830],
  ["M9", 28.280, 66.830],
  ["M9", 28.280, 68.830],
  ["M9", 28.280, 70.830],
  ["M9", 28.280, 72.830],
  ["M9", 28.280, 74.830],
  ["M9", 34.680, 160.830],
  ["M9", 34.680, 162.830],
  ["M9", 34.680, 164.830],
  ["M9", 34.680, 166.830],
  ["M9", 34.680, 168.830],
  ["M9", 34.680, 170.830],
  ["M9", 34.680, 172.830],
  ["M9", 34.680, 174.830],
  ["M9", 28.280, 160.830],
  ["M9", 28.280, 162.830],
  ["M9", 28.280, 164.830],
  ["M9", 28.280, 166.830],
  ["M9", 28.280, 168.830],
  ["M9", 28.280, 170.830],
  ["M9", 28.280, 172.830],
  ["M9", 28.280, 174.830],
  ["M9", 34.680, 260.830],
  ["M9", 34.680, 262.830],
  ["M9", 34.680, 264.830],
  ["M9", 34.680, 266.830],
  ["M9", 34.680, 268.830],
  ["M9", 34.680, 270.830],
  ["M9", 34.680, 272.830],
  ["M9", 34.680, 274.830],
  ["M9", 28.280, 260.830],
  ["M9", 28.280, 262.830],
  ["M9", 28.280, 264.830],
  ["M9", 28.280, 266.830],
  ["M9", 28.280, 268.830],
  ["M9", 28.280, 270.830],
  ["M9", 28.280, 272.830],
  ["M9", 28.280, 274.830],
  ["M9", 85.880, 10.830],
  ["M9", 85.880, 12.830],
  ["M9", 85.880, 14.830],
  ["M9", 85.880, 16.830],
  ["M9", 85.880, 18.830],
  ["M9", 85.880, 20.830],
  ["M9", 85.880, 22.830],
  ["M9", 85.880, 24.830],
  ["M9", 79.480, 10.830],
  ["M9", 79.480, 12.830],
  ["M9", 79.480, 14.830],
  ["M9", 79.480, 16.830],
  ["M9", 79.480, 18.830],
  ["M9", 79.480, 20.830],
  ["M9", 79.480, 22.830],
  ["M9", 79.480, 24.830],
  ["M9", 85.880, 110.830],
  ["M9", 85.880, 112.830],
  ["M9", 85.880, 114.830],
  ["M9", 85.880, 116.830],
  ["M9", 85.880, 118.830],
  ["M9", 85.880, 120.830],
  ["M9", 85.880, 122.830],
  ["M9", 85.880, 124.830],
  ["M9", 79.480, 110.830],
  ["M9", 79.480, 112.830],
  ["M9", 79.480, 114.830],
  ["M9", 79.480, 116.830],
  ["M9", 79.480, 118.830],
  ["M9", 79.480, 120.830],
  ["M9", 79.480, 122.830],
  ["M9", 79.480, 124.830],
  ["M9", 85.880, 210.830],
  ["M9", 85.880, 212.830],
  ["M9", 85.880, 214.830],
  ["M9", 85.880, 216.830],
  ["M9", 85.880, 218.830],
  ["M9", 85.880, 220.830],
  ["M9", 85.880, 222.830],
  ["M9", 85.880, 224.830],
  ["M9", 79.480, 210.830],
  ["M9", 79.480, 212.830],
  ["M9", 79.480, 214.830],
  ["M9", 79.480, 216.830],
  ["M9", 79.480, 218.830],
  ["M9", 79.480, 220.830],
  ["M9", 79.480, 222.830],
  ["M9", 79.480, 224.830],
  ["M9", 137.080, 60.830],
  ["M9", 137.080, 62.830],
  ["M9", 137.080, 64.830],
  ["M9", 137.080, 66.830],
  ["M9", 137.080, 68.830],
  ["M9", 137.080, 70.830],
  ["M9", 137.080, 72.830],
  ["M9", 137.080, 74.830],
  ["M9", 130.680, 60.830],
  ["M9", 130.680, 62.830],
  ["M9", 130.680, 64.830],
  ["M9", 130.680, 66.830],
  ["M9", 130.680, 68.830],
  ["M9", 130.680, 70.830],
  ["M9", 130.680, 72.830],
  ["M9", 130.680, 74.830],
  ["M9", 124.280, 60.830],
  ["M9", 124.280, 62.830],
  ["M9", 124.280, 64.830],
  ["M9", 124.280, 66.830],
  ["M9", 124.280, 68.830],
  ["M9", 124.280, 70.830],
  ["M9", 124.280, 72.830],
  ["M9", 124.280, 74.830],
  ["M9", 137.080, 160.830],
  ["M9", 137.080, 162.830],
  ["M9", 137.080, 164.830],
  ["M9", 137.080, 166.830],
  ["M9", 137.080, 168.830],
  ["M9", 137.080, 170.830],
  ["M9", 137.080, 172.830],
  ["M9", 137.080, 174.830],
  ["M9", 130.680, 160.830],
  ["M9", 130.680, 162.830],
  ["M9", 130.680, 164.830],
  ["M9", 130.680, 166.830],
  ["M9", 130.680, 168.830],
  ["M9", 130.680, 170.830],
  ["M9", 130.680, 172.830],
  ["M9", 130.680, 174.830],
  ["M9", 124.280, 160.830],
  ["M9", 124.280, 162.830],
  ["M9", 124.280, 164.830],
  ["M9", 124.280, 166.830],
  ["M9", 124.280, 168.830],
  ["M9", 124.280, 170.830],
  ["M9", 124.280, 172.830],
  ["M9", 124.280, 174.830],
  ["M9", 137.080, 260.830],
  ["M9", 137.080, 262.830],
  ["M9", 137.080, 264.830],
  ["M9", 137.080, 266.830],
  ["M9", 137.080, 268.830],
  ["M9", 137.080, 270.830],
  ["M9", 137.080, 272.830],
  ["M9", 137.080, 274.830],
  ["M9", 130.680, 260.830],
  ["M9", 130.680, 262.830],
  ["M9", 130.680, 264.830],
  ["M9", 130.680, 266.830],
  ["M9", 130.680, 268.830],
  ["M9", 130.680, 270.830],
  ["M9", 130.680, 272.830],
  ["M9", 130.680, 274.830],
  ["M9", 124.280, 260.830],
  ["M9", 124.280, 262.830],
  ["M9", 124.280, 264.830],
  ["M9", 124.280, 266.830],
  ["M9", 124.280, 268.830],
  ["M9", 124.280, 270.830],
  ["M9", 124.280, 272.830],
  ["M9", 124.280, 274.830],
  ["M9", 181.880, 10.830],
  ["M9", 181.880, 12.830],
  ["M9", 181.880, 14.830],
  ["M9", 181.880, 16.830],
  ["M9", 181.880, 18.830],
  ["M9", 181.880, 20.830],
  ["M9", 181.880, 22.830],
  ["M9", 181.880, 24.830],
  ["M9", 175.480, 10.830],
  ["M9", 175.480, 12.830],
  ["M9", 175.480, 14.830],
  ["M9", 175.480, 16.830],
  ["M9", 175.480, 18.830],
  ["M9", 175.480, 20.830],
  ["M9", 175.480, 22.830],
  ["M9", 175.480, 24.830],
  ["M9", 181.880, 110.830],
  ["M9", 181.880, 112.830],
  ["M9", 181.880, 114.830],
  ["M9", 181.880, 116.830],
  ["M9", 181.880, 118.830],
  ["M9", 181.880, 120.830],
  ["M9", 181.880, 122.830],
  ["M9", 181.880, 124.830],
  ["M9", 175.480, 110.830],
  ["M9", 175.480, 112.830],
  ["M9", 175.480, 114.830],
  ["M9", 175.480, 116.830],
  ["M9", 175.480, 118.830],
  ["M9", 175.480, 120.830],
  ["M9", 175.480, 122.830],
  ["M9", 175.480, 124.830],
  ["M9", 181.880, 210.830],
  ["M9", 181.880, 212.830],
  ["M9", 181.880, 214.830],
  ["M9", 181.880, 216.830],
  ["M9", 181.880, 218.830],
  ["M9", 181.880, 220.830],
  ["M9", 181.880, 222.830],
  ["M9", 181.880, 224.830],
  ["M9", 175.480, 210.830],
  ["M9", 175.480, 212.830],
  ["M9", 175.480, 214.830],
  ["M9", 175.480, 216.830],
  ["M9", 175.480, 218.830],
  ["M9", 175.480, 220.830],
  ["M9", 175.480, 222.830],
  ["M9", 175.480, 224.830],
  ["M9", 233.080, 60.830],
  ["M9", 233.080, 62.830],
  ["M9", 233.080, 64.830],
  ["M9", 233.080, 66.830],
  ["M9", 233.080, 68.830],
  ["M9", 233.080, 70.830],
  ["M9", 233.080, 72.830],
  ["M9", 233.080, 74.830],
  ["M9", 226.680, 60.830],
  ["M9", 226.680, 62.830],
  ["M9", 226.680, 64.830],
  ["M9", 226.680, 66.830],
  ["M9", 226.680, 68.830],
  ["M9", 226.680, 70.830],
  ["M9", 226.680, 72.830],
  ["M9", 226.680, 74.830],
  ["M9", 233.080, 160.830],
  ["M9", 233.080, 162.830],
  ["M9", 233.080, 164.830],
  ["M9", 233.080, 166.830],
  ["M9", 233.080, 168.830],
  ["M9", 233.080, 170.830],
  ["M9", 233.080, 172.830],
  ["M9", 233.080, 174.830],
  ["M9", 226.680, 160.830],
  ["M9", 226.680, 162.830],
  ["M9", 226.680, 164.830],
  ["M9", 226.680, 166.830],
  ["M9", 226.680, 168.830],
  ["M9", 226.680, 170.830],
  ["M9", 226.680, 172.830],
  ["M9", 226.680, 174.830],
  ["M9", 233.080, 260.830],
  ["M9", 233.080, 262.830],
  ["M9", 233.080, 264.830],
  ["M9", 233.080, 266.830],
  ["M9", 233.080, 268.830],
  ["M9", 233.080, 270.830],
  ["M9", 233.080, 272.830],
  ["M9", 233.080, 274.830],
  ["M9", 226.680, 260.830],
  ["M9", 226.680, 262.830],
  ["M9", 226.680, 264.830],
  ["M9", 226.680, 266.830],
  ["M9", 226.680, 268.830],
  ["M9", 226.680, 270.830],
  ["M9", 226.680, 272.830],
  ["M9", 226.680, 274.830],
]
