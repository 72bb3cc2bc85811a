# deliberate test bug: the top's change list with a wrong expectation, run by the ECO stage of
# the top on a copy of its routed database. The multiplexer _453_ is an sg13g2_mux2_2, so the
# stage must stop on its cell before it changes the layout.

# Removal in scan shift at the fast corner
# In test mode the multiplexer _453_ passes axil_rst_n (net131, from its port buffer) straight to
# the register block's reset pins, past the synchronizer, and the reset's release reaches them
# 0.07 ns after removal allows. A delay cell on that input of the multiplexer alone leaves the
# functional path, through the synchronizer, as it is.
expect _453_ cell sg13g2_mux2_1
expect _453_/A1 net net131
expect net131 driver input132/X
expect net131 loads 2
expect input132/A net axil_rst_n
buffer axil_rst_bypass sg13g2_dlygate4sd3_1 _453_/A1
