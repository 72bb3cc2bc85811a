# deliberate test bug: a spare of the top's register group drives a core input straight, past
# the clamps. The spare is on VDD and the core's pin on VDD_CLS, so the spare check must fail on
# that join. A copy with kit 7 in place of kit 0 names a spare that does not exist.
metal_only
net eco_threshold_14
expect spare_regs_0_nor2_1_0 cell sg13g2_nor2_1
expect u_core cell cls_core
connect spare_regs_0_nor2_1_0/Y eco_threshold_14
connect u_core/cfg_threshold[14] eco_threshold_14
