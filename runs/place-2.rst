place-2: a reset synchronizer per unit, setup repair, larger outline
====================================================================

This run took the RTL and layout scripts of commit ``b571d5a``: one reset
synchronizer for each unit of ``cls_core`` and one for each lane, setup repair
after legalization, and the die enlarged to 4,816 x 1,376 um (3.5:1), which
makes the ``cls_core`` outline 4,716 x 1,356 um.

============================== ========== ==========
Figure                         place-1    place-2
============================== ========== ==========
synthesized cells              103,058    105,866
worst setup slack              -1.18 ns   +0.18 ns
total negative slack           -549.87 ns 0.00 ns
worst recovery slack           (chain)    +0.69 ns
global-route overflow          1,115      1,193
utilization of the free area   69.2%      66.6%
============================== ========== ==========

Placed timing now meets the target of the plan (worst setup slack no worse
than -0.39 ns, 5% of the period). The worst path is the read of a line-run
SRAM into its output register, as the review expected::

    u_labeler.gen_runs[0].u_sram.gen_512x32.u_macro/A_DOUT[29]   6.76   6.76 ^
    u_labeler.gen_runs[0].u_sram.read_data[29]$_DFF_P_/D                7.04 ^
                                  0.18   slack (MET)

Hold shows -0.68 ns with ideal clocks. It is left to the clock tree stage,
where the SRAM inputs need about 0.1 ns of extra margin.

The global route still overflows at 1,193 points, with 1.9% of the die above
what detailed routing can fill. The tightest area is at (475, 418) to
(504, 446) um, in the front end west of the line-run SRAMs. This must be
cleared before detailed routing. The utilization of 66.6% includes the repair
buffers. The synthesized cells with scan flops (1,818,519 um2) stand at 62.9%
of the free area of 2,889,763 um2.
