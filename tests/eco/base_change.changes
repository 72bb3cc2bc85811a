# deliberate test bug: a change of the base layers, made by the revision stage of the top on a
# copy of release 1.1's final database. Sign-off's frozen check keeps the base layers of that
# layout, so it must fail on it.
#
# The input buffer of s_axil_wdata[4] becomes the stronger delay cell of the same width, so
# nothing moves, but one cell differs.
expect input184 cell sg13g2_dlygate4sd1_1
resize input184 sg13g2_dlygate4sd2_1
