include = "signoff/cortez_dpp.limits.toml"
design = "designs/cortez_dpp.json"
patience = 3

[vars]
channel = "build/flow/dpp_channel/views"

[files]
synth = "build/flow/cortez_dpp/results/ihp-sg13g2/cortez_dpp/base/1_2_yosys.v"
odb = "build/flow/cortez_dpp/results/ihp-sg13g2/cortez_dpp/eco/6_final.odb"
gds = "build/flow/cortez_dpp/results/ihp-sg13g2/cortez_dpp/eco/cortez_dpp_chip.gds"

# DECKS
# The kit's extra rules take over an hour on this die and are left out, as at a release of a design
# of over 10,000 cells.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["flow/cortez_dpp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cortez_dpp/shift.sdc"]

# Capture pulses between shifts at the tester's period, with every register on core_clk.
[[mode]]
name = "capture"
sdc = ["flow/cortez_dpp/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/cortez_dpp/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "dpp_channel"
lef = "$channel/dpp_channel.lef"
gds = "$channel/dpp_channel.gds"
lib = { slow = "$channel/dpp_channel_slow.lib", typical = "$channel/dpp_channel_typ.lib", fast = "$channel/dpp_channel_fast.lib" }

# CORNERS
# The pad cells' Liberty joins each of the kit's corners.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TEST CLOCK
# The tester clocks capture as it clocks shift, at 25 MHz on the core clock pad.
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# TESTER AND STATUS PINS
# In shift and capture modes every pin is timed against the tester's core_clk at 40 ns.
[[timing.port]]
name = ["adc_a_clk", "adc_a_data*", "adc_b_clk", "adc_b_data*", "cmd_clk", "cmd_valid", "cmd_data*", "pixel_advance", "beam_blank", "rst_n", "bist_start", "out_ready"]
modes = ["shift", "capture"]
input_ns = [8.0, 12.0]

[[timing.port]]
name = ["out_clk", "out_valid", "out_data*", "bist_pass", "bist_fail"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000.0

[[timing.port]]
name = ["bist_pass", "bist_fail"]
modes = ["func", "bist"]
load_ff = 10000.0

# OUTPUT PADS
# The board's 10 pF lies above every output pad's Liberty limit, though within its tables.
[[timing.macro_pin]]
name = ["u_pads.u_pad_out_clk/pad", "u_pads.u_pad_out_valid/pad", "u_pads.u_pad_out_data_*/pad", "u_pads.u_pad_bist_pass/pad", "u_pads.u_pad_bist_fail/pad"]
reason = "the output pad's pin drives the board's 10 pF, above the pad cell's Liberty capacitance limit of 2.6 pF at the slow corner but within its delay tables, which reach 30 pF"

# SCAN
# In functional mode a partition ignores its scan input, which the chains move from the ADC pin to
# the last falling-edge capture flop ahead of the partition.
[[inserted]]
hold = { scan_enable = 0, test_mode = 0, "u_channel*/scan_in" = 0 }
stage = "layout"
reason = "flops are replaced by scan flops at the floorplan, and the four chains with their lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock branch and where it leaves a partition, each open while the launching flop's clock is low"

# CROSSINGS
# FIFO names hold a wildcard where the FIFO may sit in an instance of its own. Synthesis merges the
# top bit of a Gray pointer with the binary count's, so that bit is named as *_bin[3].
[[crossing]]
scheme = "synchroniser"
from = ["pixel_advance", "beam_blank"]
to = ["u_pixel_advance_sync.stage1", "u_beam_blank_sync.stage1"]
reason = "scan generator strobes, asynchronous at the pin, each through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist_start_sync.stage1"]
reason = "asynchronous BIST request pin, through a two-flop synchronizer on core_clk that resets to 1"

[[crossing]]
scheme = "synchroniser"
from = ["out_ready"]
to = ["u_link.u_ready_sync.stage1"]
reason = "asynchronous receiver ready pin, through a two-flop synchronizer in the link transmitter"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_a.*write_gray", "u_adc_a.*read_gray", "u_adc_a.*_bin[3]", "u_adc_b.*write_gray", "u_adc_b.*read_gray", "u_adc_b.*_bin[3]"]
reason = "Gray write and read pointers of the two ADC sample FIFOs, each bit through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.*write_gray", "u_cmd.*read_gray", "u_cmd.*_bin[3]"]
reason = "Gray write and read pointers of the command byte FIFO, each bit through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_a.drop_gray", "u_adc_b.drop_gray"]
reason = "Gray count of samples dropped at a full ADC FIFO, one step per port cycle at most, synchronized into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_adc_a.*entry_q", "u_adc_b.*entry_q"]
to = ["u_adc_a.sample_even", "u_adc_a.sample_odd", "u_adc_a.sample_dropped", "u_adc_b.sample_even", "u_adc_b.sample_odd", "u_adc_b.sample_dropped"]
reason = "ADC FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.*entry_q"]
to = ["u_cmd.byte_data", "u_cmd.byte_start", "u_cmd.byte_end", "u_cmd.byte_bad"]
reason = "command FIFO entries, read only once the synchronized write pointer shows them written"

# In test mode resets bypass the synchronizers and the tester times rst_n against core_clk, so the
# reset entries stay out of the test modes.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset pin, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_config.domain_reset"]
modes = ["func", "bist"]
reason = "self-clearing domain reset bits of the RESET register, released through the reset synchronizer of their ADC or command domain"

# A chain enters its partition from the last of the falling-edge capture flops at its head, which
# belong to the ADC or command clocks.
[[crossing]]
scheme = "other"
from = ["u_adc_a.lower_q", "u_adc_b.lower_q", "u_cmd.fall_*"]
to = ["u_channel0.scan_in", "u_channel1.scan_in", "u_channel2.scan_in", "u_channel3.scan_in"]
modes = ["func", "bist"]
reason = "scan input of a partition, which reaches only scan-flop test inputs that scan_enable, held at 0 outside test, deselects"

# EXTRA BENCHES
# The restart of a run while the previous run's closing header waits for a queue entry
[[extra_bench]]
top = "run_restart_tb"
files = ["tests/chip/run_restart_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Run set again and again during one stall of the link, up to and past three waiting closing headers
[[extra_bench]]
top = "run_stall_tb"
files = ["tests/chip/run_stall_tb.sv"]
plusargs = ["+sequence=a +seed=1", "+sequence=b +seed=2"]

# MUTANTS
[[mutants.keep]]
module = "clock_gate"
reason = "one kit clock-gate cell; its test enable only matters while scan chains shift, and the chains are inserted in layout, so the RTL bench cannot reach it; the scan shift simulation on the routed netlist (make sim-scan-chip) shifts every chain through these gates"

[[mutants.keep]]
module = "clock_mux"
reason = "one kit mux cell that selects core_clk in test mode; with test_mode high the link is held idle, so no bench output depends on it; the scan shift simulation on the routed netlist (make sim-scan-chip) clocks every chain through these muxes"
