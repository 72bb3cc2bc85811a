# Spare chain for the wire-hold check
#
# Three spares of the top's clamp kit 0, which no release uses, are chained on two new nets:
# the inverter, whose input stays tied low, drives the buffer, and the buffer drives one input
# of a NAND2 whose other input stays tied low. Every level of the chain is constant, so the
# function is unchanged. The nets that change are the two new ones and the two ties that lose
# a pin; the check holds every other net's wires to the input layout.
metal_only

# The spares and their ties
expect spare_clamps_0_inv_2_0 cell sg13g2_inv_2
expect spare_clamps_0_inv_2_0/A net spare_clamps_0_lo_1
expect spare_clamps_0_inv_2_0/Y net -
expect spare_clamps_0_buf_2_0 cell sg13g2_buf_2
expect spare_clamps_0_buf_2_0/A net spare_clamps_0_lo_1
expect spare_clamps_0_buf_2_0/X net -
expect spare_clamps_0_nand2_1_1 cell sg13g2_nand2_1
expect spare_clamps_0_nand2_1_1/A net spare_clamps_0_lo_0
expect spare_clamps_0_nand2_1_1/B net spare_clamps_0_lo_0
expect spare_clamps_0_nand2_1_1/Y net -
expect spare_clamps_0_lo_0 driver spare_clamps_0_tie_0/L_LO
expect spare_clamps_0_lo_1 driver spare_clamps_0_tie_1/L_LO

# Inverter to buffer to NAND2
net eco_hold_high
net eco_hold_buffered
connect spare_clamps_0_inv_2_0/Y eco_hold_high
connect spare_clamps_0_buf_2_0/A eco_hold_high
connect spare_clamps_0_buf_2_0/X eco_hold_buffered
connect spare_clamps_0_nand2_1_1/A eco_hold_buffered
