# Hardened core on VDD_CLS
include = "signoff/cls_core.limits.toml"
design = "designs/cls_core.json"

# Layout results; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/cls_core"

[files]
synth = "build/cls_core/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3 is laid out anew, so nothing but the block's frame is frozen. The start holds
# release 1.2's die, rows and pins, which scripts/frozen_start.py writes from its final DEF.
[frozen]
start = "layout/cls_core/release-1.2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the core is built again from changed RTL, and the chip's integration needs release 1.2's ports, pin shapes, pin order and outline"

[[mode]]
name = "func"
sdc = ["constraints/cls_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_core_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds the enable low"
# Ports that pass straight to top-level ports
[[timing.port]]
name = "s_axis_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "m_axis_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

# Sequencer flop through one clamp, and through gates on to s_axis_tready
[[timing.port]]
name = "raster_stop"
input_pct = [0, 20]

# Register block's configuration, clears and read address, and the synchronized core reset: top-level
# flops, each through one clamp, which reach the core 1.4 to 2.0 ns after the mean clock arrival
[[timing.port]]
name = "cfg_*"
input_pct = [0, 30]

[[timing.port]]
name = "counter_clear"
input_pct = [0, 30]

[[timing.port]]
name = "flag_clear*"
input_pct = [0, 30]

[[timing.port]]
name = "reg_addr*"
input_pct = [0, 30]

[[timing.port]]
name = "rst_n"
input_pct = [0, 30]

# Ports to and from top-level flops
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20
