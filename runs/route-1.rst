route-1: first routed core and its whole sign-off run
=====================================================

The placed core of ``place-2`` was taken through the clock tree, routing,
antenna repair, fill and GDS by the stages of commit ``8272b56``, with the 16
core scan chains stitched after global placement. The layout of 22:46 was
saved and judged by a whole ``signoff run signoff/cls_core.toml`` with eight
cores.

=================================== ========================================
Check                               Result
=================================== ========================================
bench, gatesim (24 runs), coverage  pass
mutants                             pass
equiv, rtl                          pass
crossings, constrained, sdc         pass
grid, ir                            pass, drop 0.52% on VDD_CLS and 0.67% on
                                    VSS against 1.4%
lvs                                 pass
routing, antenna, placement         pass
slack                               fail: setup -0.371 ns at the slow corner,
                                    193 endpoints, -17.72 ns in all
electrical                          fail: 147 ports with no buffer
structure                           fail: two unread inputs
drc                                 front, back, wells and five of the six
                                    extra tables clean; the sixth had not
                                    finished after an hour
=================================== ========================================

The setup misses are reads of the slot and line-run SRAMs into their output
registers. The register of ``A_DOUT[41]`` of slot SRAM 0 stood about 0.4 ns of
wire away from the pin::

    u_labeler.gen_slot[0].u_sram.gen_512x64.u_macro/A_DOUT[41]   6.8185   9.1153 ^
    max_cap8741/X (sg13g2_buf_16)                                0.1595   9.2748 ^
    u_labeler.gen_slot[0].u_sram.read_data[41]$_DFF_P_/D          0.4121   9.6869 ^
                                       -0.3710   slack (VIOLATED)

The placer had pulled the registers towards their loads, although the
specification places them beside the macro's pin edge. The fix (commit
``2778500``) moves every SRAM output register next to its pin after global
placement, before repair and legalization.

The 147 unbuffered ports were fixed by buffering every port before the clock
tree. The two unread inputs are the reserved bits 15:14 of ``THRESHOLD``,
which the core port carries whole; they are now listed under ``[[allow]]``
with that reason.
