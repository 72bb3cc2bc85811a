# deliberate test bug: a functional change through a spare cell, made by the ECO stage of the
# top on a copy of its routed database. The release's ECO makes timing changes only, so
# sign-off's frozen check, which keeps the routed layout's logic, must fail on it.
#
# The register block's NAND u_axil._0613_ feeds pin C of u_axil._0614_. A spare NOR beside the
# register block takes the same two inputs and drives that pin instead, so the pin sees a NOR.
# It is made as the next functional fix would be: metal and vias alone.
metal_only

# Check the spare, the two gates and their nets
expect spare_regs_0_nor2_1_0 cell sg13g2_nor2_1
expect spare_regs_0_nor2_1_0/A net spare_regs_0_lo_0
expect spare_regs_0_nor2_1_0/B net spare_regs_0_lo_0
expect spare_regs_0_nor2_1_0/Y net -
expect u_axil._0613_ cell sg13g2_nand2_1
expect u_axil._0613_/A net u_axil._0050_
expect u_axil._0613_/B net _031_
expect u_axil._0614_ cell sg13g2_nand3_1
expect u_axil._0614_/C net u_axil._0076_
expect u_axil._0076_ driver u_axil._0613_/Y
expect u_axil._0050_ driver u_axil._0587_/Y
expect _031_ driver u_axil.cfg_tolerance\[2\]$_DFFE_PP0P_/Q

# Drive pin C from the spare NOR
net eco_spare_nor
connect spare_regs_0_nor2_1_0/A u_axil._0050_
connect spare_regs_0_nor2_1_0/B _031_
connect spare_regs_0_nor2_1_0/Y eco_spare_nor
connect u_axil._0614_/C eco_spare_nor
