kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the first estimate of 14,000 cells; 27,036 synthesized at RTL freeze

[limits]
ir_drop_pct = 2.0              # the chip's 3% per rail, shared: 2.0% top, 1.0% partition

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # power grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                 # the chip is filled

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["adc_a_clk", "adc_b_clk", "cmd_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 20.0               # core clock divided by two, forwarded
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# BOARD INTERFACES

[[timing.port]]
name = ["adc_a_data*", "adc_b_data*", "cmd_data*", "cmd_valid"]
modes = ["func", "bist"]
input_ns = [3.0, 7.0]          # center-aligned DDR, 3.0 ns setup and hold at the pad around each edge
against = "pin"
both_edges = true

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "bist"]
output_ns = [1.5, -1.5]        # within 1.5 ns of each forwarded clock edge
against = "pin"
both_edges = true
load_ff = 10000.0

[[timing.port]]
name = ["out_clk"]
modes = ["func", "bist"]
load_ff = 10000.0

# THROUGHPUT

[[goal]]
figure = "bench_cycles_per_sample"   # FIGURE cycles_per_sample from the sustained workload
max = 2.0

# OUTLINE

[[goal]]
figure = "die_area_um2"              # 3,050 x 2,600 um, the outline of 53% core utilization at RTL freeze
max = 7930000

# POWER

[[goal]]
figure = "power_mw"                  # release 2.0: 20% below release 1.1's 82.2 mW on the workload, typical corner
max = 66.0
