# Hardened core on VDD_CLS
include = "signoff/cls_core.limits.toml"
design = "designs/cls_core.json"

# Layout results; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/cls_core"
base = "build/base/cls_core"

[files]
synth = "build/cls_core/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.2 is a metal revision: the revision stage (layout/cls_core/revision.tcl) changes release
# 1.1's final layout by its metal-only change list alone. The final layout keeps the base's ports,
# cells and places with the fill (base layers), pin shapes and pin order, and outline. Its logic
# changes, which the equivalence checks compare with the current RTL.
[frozen]
start = "$base/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "the revision changes metal and vias alone, on release 1.1's final layout"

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

# Ports to and from top-level flops
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20
