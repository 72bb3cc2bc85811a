# deliberate test bug: a functional change through a spare cell, made by the ECO stage of the
# top on a copy of its routed database. The release's ECO makes timing changes only, so
# sign-off's frozen check, which keeps the routed layout's logic, must fail on it.
#
# The register block's NAND u_axil._0613_ feeds pin C of u_axil._0614_. A spare NOR beside the
# register block takes the same two inputs and drives that pin instead, so the pin sees a NOR.
# It is made as the next functional fix would be: metal and vias alone.
metal_only
net eco_spare_nor
connect spare_regs_0_nor2_1_0/A u_axil._0050_
connect spare_regs_0_nor2_1_0/B _031_
connect spare_regs_0_nor2_1_0/Y eco_spare_nor
connect u_axil._0614_/C eco_spare_nor
