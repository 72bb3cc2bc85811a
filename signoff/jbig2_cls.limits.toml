# JBIG2 text-region symbol classifier, top level (always-on VDD logic and the hardened cls_core)
kind = "block"
kit = "ihp-sg13g2"
cells = 6000

[limits]
# 2% per rail at 1.25 times the dense-page power is 1.6% at the workload's own power, shared with cls_core (1.4%)
ir_drop_pct = 0.2

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 128 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "standby"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.235]

# AXI4-Lite clock, 64 MHz, divided from clk outside the block
[[timing.clock]]
name = "axil_clk"
modes = ["func", "standby"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.235]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

# Raster in and records out; the neighbours abut
[[timing.port]]
name = "s_axis_*"
modes = ["func", "standby"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "standby"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Register interface, power handshake and interrupt; the fabric is distant
[[timing.port]]
name = "s_axil_*"
modes = ["func", "standby"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]

[[timing.port]]
name = "pwr_*"
modes = ["func", "standby"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]

[[timing.port]]
name = "irq"
modes = ["func", "standby"]
output_ns = [0.0, 8.6]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Dense-page throughput: mean cycles per classified component
[[goal]]
figure = "bench_component_cycles"
max = 200

# The same bound on every run that measures a dense strip
[[goal]]
figure = "bench_max_component_cycles"
max = 200

# Outline at 62% starting utilization, from the synthesized cell area at RTL freeze (about 4,832 x 1,381 um)
[[goal]]
figure = "die_area_um2"
max = 6673000

# Power of the whole block on the workload run, 10% below release 1.2's 196.3 mW
[[goal]]
figure = "power_mw"
max = 176.0
