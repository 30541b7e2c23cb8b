include = "signoff/dpp_channel.limits.toml"
design = "designs/dpp_channel.json"

[files]
synth = "build/flow/dpp_channel/results/ihp-sg13g2/dpp_channel/base/1_2_yosys.v"
odb = "build/flow/dpp_channel/results/ihp-sg13g2/dpp_channel/base/6_final.odb"
gds = "build/flow/dpp_channel/results/ihp-sg13g2/dpp_channel/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/dpp_channel/dpp_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dpp_channel/dpp_channel.sdc"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are replaced by scan flops at the floorplan and stitched from scan_in to scan_out after global placement; the RTL ties scan_out low"

# PORT BUDGETS
# Every port is registered inside the partition, so the top gets 65% of the
# period on either side of the boundary.
[[timing.port]]
name = ["*"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 50

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the channel's clock gate takes scan_enable as its test enable, so test_mode has no load inside the partition; the port is kept for one test interface on every copy"

# CORNERS
# The chip around the partition, which its bench simulates, has pads.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS AROUND THE PARTITION
# The bench simulates the partition inside the chip, whose SRAMs need their models.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# PARTITION BENCH
# The chip bench reads the event outputs only with event_valid and starts every register at zero.
# This bench drives the partition alone and checks its outputs in every cycle. Its runs start
# with rst_n already low from zeros, from ones and from five random register states, because a
# register behind a gate that is shut in reset would keep such a start value.
[[extra_bench]]
top = "dpp_channel_tb"
files = ["tests/channel/dpp_channel_tb.sv"]
plusargs = [
  "+verilator+rand+reset+0",
  "+verilator+rand+reset+1",
  "+verilator+rand+reset+2 +verilator+seed+3",
  "+verilator+rand+reset+2 +verilator+seed+5",
  "+verilator+rand+reset+2 +verilator+seed+8",
  "+verilator+rand+reset+2 +verilator+seed+13",
  "+verilator+rand+reset+2 +verilator+seed+21",
]

# MUTANTS
[[mutants.keep]]
module = "clock_gate"
reason = "one kit clock-gate cell; its test enable only matters while scan chains shift, and the chains are inserted in layout, so the RTL bench cannot reach it; a scan shift simulation on the netlist is to cover it and is not written yet"
