place-1: first placement at full size
=====================================

The first synthesized ``cls_core`` (103,058 cells, 14,760 flops, 23 SRAMs) was
placed on the planned 4,650 x 1,337 um outline with scan flops swapped in and
no setup repair. The RTL was that of commit ``2da872c``.

============================== ==========
Figure                         Value
============================== ==========
worst setup slack              -1.18 ns
total negative slack           -549.87 ns
global-route overflow          1,115
utilization of the free area   69.2%
============================== ==========

Nearly all of the negative slack was recovery at the asynchronous reset pins.
A single two-flop synchronizer released every flop of the partition, about
14,000 reset pins spread over 4.6 mm, and the placer could only meet the
recovery check with a chain of about 40 buffers::

    Startpoint: u_reset.stage2$_DFF_PN0_
    Endpoint: u_lanes.gen_lane[4].u_lane.mask[23]$_DFFE_PP0P_
    Path Group: asynchronous
        ... 40 buffers ...
                                  7.03   data arrival time

The remaining register paths missed by up to 0.33 ns in the labeler, with
poorly sized gates left from synthesis.

The fix was a reset synchronizer per unit of ``cls_core`` and per lane, each
placed with the logic it releases, and setup repair after legalization. The
outline was also too small: the synthesized cell area with scan flops gave
64.5% starting utilization against the 62% of the plan.
