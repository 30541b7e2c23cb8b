kind = "block"
kit = "ihp-sg13g2"
cells = 9000                   # twice the first estimate of 4,500 cells; 6,676 synthesized at RTL freeze

[limits]
ir_drop_pct = 1.0              # the chip's 3% per rail, shared: 2.0% top, 1.0% partition

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# OUTLINE

[[goal]]
figure = "die_area_um2"              # 435.36 x 434.70 um, the outline placed four times in the chip at RTL freeze
max = 189251

# POWER

[[goal]]
figure = "power_mw"                  # release 2.0: 20% below release 1.1's 9.35 mW on the workload, typical corner
max = 7.5
