# Top level with the always-on logic and the hardened core
include = "signoff/jbig2_cls.limits.toml"
design = "design.json"
# axil_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# Layout results; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/jbig2_cls"

[files]
synth = "build/jbig2_cls/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3 is laid out anew, so nothing but the block's frame is frozen. The start holds
# release 1.2's die, rows and pins, which scripts/frozen_start.py writes from its final DEF.
[frozen]
start = "layout/jbig2_cls/release-1.2.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top is built again from changed RTL, and the chip's integration needs release 1.2's ports, pin shapes, pin order and outline"

[[mode]]
name = "func"
sdc = ["constraints/jbig2_cls.sdc"]

[[mode]]
name = "standby"
sdc = ["constraints/jbig2_cls_standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jbig2_cls_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "cls_core"
lef = "build/cls_core/cls_core.lef"
gds = "build/cls_core/final.gds"
lib = { slow = "build/cls_core/cls_core_slow.lib", typical = "build/cls_core/cls_core_typ.lib", fast = "build/cls_core/cls_core_fast.lib" }
report = "build/signoff/cls_core/report.json"

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds the enable low"

# Resets and scan ports outside scan shift
[[timing.port]]
name = "rst_n"
modes = ["func", "standby"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "axil_rst_n"
modes = ["func", "standby"]
input_ns = [0.0, 8.6]

[[timing.port]]
name = "scan_*"
modes = ["func", "standby"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Register interface bits that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers sit at word-aligned addresses, so address bits 1:0 are ignored, and no register field reaches above bit 29 (THRESHOLD.REFINE ends there)"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (0), as the interface specifies"
