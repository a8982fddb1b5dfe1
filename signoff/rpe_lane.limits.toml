# loggia-rpe registration lane: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                          # planned cells: twice the estimate of 9,000

[limits]
ir_drop_pct = 1.0                      # 3% per rail, shared: 2% at the top, 1% in each lane

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"         # grid on Metal5, TopMetal1 and TopMetal2

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clock: core at 143 MHz, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.21]          # hold, setup
