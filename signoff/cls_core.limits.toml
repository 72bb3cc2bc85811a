# JBIG2 text-region symbol classifier, hardened core on the switched supply VDD_CLS
kind = "block"
kit = "ihp-sg13g2"
cells = 190000

[limits]
# cls_core's share of the 1.6% drop allowed at the workload's own power; the top has 0.2%
ir_drop_pct = 1.4

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 128 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.235]

# Scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]
