power-1: release 1.2's power by class, unit and register group
==============================================================

Release 1.2's sign-off power is 195.6 mW for the core and 196.3 mW for the
top, on the workload run at the typical corner. This record breaks both
figures down from the release run of commit ``192c393``
(``runs/release-1.2.rst``, fourth run): ``signoff-c6`` for the core
``cls_core`` and ``signoff-t5`` for the top ``jbig2_cls``, whose sign-off
folders stay in that run's build (``/var/cache/jbig2_cls/release12_build``).
``scripts/power_breakdown.py`` reads each level's ``power/instances.tsv`` and
``report.json`` and was run with::

    make power-breakdown POWER_RUN=/var/cache/jbig2_cls/release12_build/signoff/cls_core
    make power-breakdown POWER_RUN=/var/cache/jbig2_cls/release12_build/signoff/jbig2_cls

Both ended in ``PASS``, with every class, the internal, switching and leakage
sums and the total equal to sign-off's figures to the last printed digit
(the script fails beyond 0.5%). Each report takes about 3 s.

Classes
-------

The instance sums match sign-off's figures with these boundaries. Clock power
is the clock tree's buffers, found by name (``clkbuf_*``, ``clkdelay_*``,
``clkload*``), and the clock gate cells (``sg13g2_slgcp``). Sequential power
is every flop, the power of its clock pin included. Macro power is the SRAMs
and, at the top, the core. Everything else is combinational, including the
repair and port buffers and the tie, antenna and fill cells. The top's row
for ``u_core`` holds zeros, and sign-off counts the core with the 195.583 mW
of ``signoff-c6``, so the script reads that figure from the core's folder
beside the top's. The top's internal, switching and leakage figures cover
only its own cells (0.743 mW).

=============== ============== ============== =================
Class           ``cls_core``   ``jbig2_cls``  Share of the core
                (mW)           (mW)
=============== ============== ============== =================
clock           30.906         0.325          15.8%
sequential      82.606         0.412          42.2%
combinational   6.785          0.006          3.5%
macro           75.286         195.583        38.5%
total           195.583        196.326        100%
internal        171.927        0.627
switching       23.623         0.116
leakage         0.033          0.000
=============== ============== ============== =================

Units of the core
-----------------

Cells are counted without fill, SRAMs included. The sixteen lanes lie within
1.221 and 1.246 mW each, with 184 flops apiece. Synthesis flattened the
lane array's result selects into ``u_lanes``' own cells, so they count with
the array's control.

=================================== ======================== ====== ======= ====== ========== ============= ====== =======
Unit                                Instances                Flops  Cells   Clock  Sequential Combinational Macro  Total
=================================== ======================== ====== ======= ====== ========== ============= ====== =======
labeler                             ``u_labeler``            5,022  27,757  --     24.580     0.280         6.072  30.932
pruner                              ``u_pruner``             2,049  8,651   --     10.360     0.331         9.340  20.031
loader                              ``u_loader``             2,876  14,966  --     14.921     0.111         --     15.032
lanes 0 to 15, together             ``u_lanes.gen_lane[N]``  2,944  38,251  --     16.668     3.068         --     19.735
broadcast pipeline                  ``u_lanes.gen_channel``  328    328     --     1.891      0.000         --     1.891
result tree registers               ``u_lanes.gen_tree``     560    560     --     3.111      0.000         --     3.111
array control and result selects    rest of ``u_lanes``      54     3,687   --     0.281      0.289         --     0.570
lane SRAM banks                     ``u_lanes.gen_bank[N]``  1,024  4,657   --     5.879      0.121         59.874 65.874
decision                            ``u_decision``           177    689     --     0.846      0.004         --     0.850
packer                              ``u_packer``             272    1,300   --     1.459      0.004         --     1.463
register slice                      ``u_regs``               268    1,157   --     1.378      0.007         --     1.385
reset synchronizers and top cells   ``u_reset_*``, ``_N_``   12     151     --     0.068      0.008         --     0.076
spares                              ``spare_*``              170    1,884   --     1.166      0.000         --     1.166
repair and port buffers             ``rebuffer*`` and others --     23,144  --     --         2.560         --     2.560
antenna diodes                      ``ANTENNA_*`` and others --     143     --     --         0.000         --     0.000
clock tree                          ``clkbuf_*``             --     2,707   30.906 --         --            --     30.906
total                                                        15,756 130,032 30.906 82.606     6.785         75.286 195.583
=================================== ======================== ====== ======= ====== ========== ============= ====== =======

The SRAMs, by kind: the sixteen 512x64 banks take 59.874 mW (3.742 mW each)
and the labeler's two 512x64 slots 4.340 mW. The pruner's two 256x64 feature
memories take 9.340 mW and the labeler's 256x64 label memory 0.788 mW. The
labeler's two 512x32 run memories take 0.944 mW.

Units of the top
----------------

=================== ======================================= ===== ===== ===== ========== ============= ======= =======
Unit                Instances (module)                      Flops Cells Clock Sequential Combinational Macro   Total
=================== ======================================= ===== ===== ===== ========== ============= ======= =======
AXI-Lite slave      ``u_axil`` (``axil_slave``)             129   648   --    0.352      0.000         --      0.353
power sequencer     ``u_sequencer`` (``power_sequencer``)   13    75    --    0.036      0.000         --      0.036
isolation clamps    ``u_clamp_*`` (``isolation_clamp``)     --    265   --    --         0.002         --      0.002
reset synchronizers ``u_reset_sync``, ``u_axil_reset_sync`` 4     4     --    0.017      --            --      0.017
                    (``reset_sync_port``)
clock gate          ``u_clock_gate`` (``clock_gate``)       --    1     0.005 --         --            --      0.005
top-level cells     ``_N_``, ``u_core_N``                   --    40    --    --         0.001         --      0.001
spares              ``spare_*``                             2     44    --    0.007      --            --      0.007
repair and port     ``rebuffer*`` and others                --    413   --    --         0.003         --      0.003
buffers
antenna diodes      ``*_diode_*``                           --    389   --    --         0.000         --      0.000
clock tree          ``clkbuf_*``, ``clkdelay_*``            --    59    0.319 --         --            --      0.319
core                ``u_core`` (``cls_core``)               --    1     --    --         --            195.583 195.583
total                                                       148   1,939 0.325 0.412      0.006         195.583 196.326
=================== ======================================= ===== ===== ===== ========== ============= ======= =======

Register groups
---------------

A group is a register name with its indices removed, so the sixteen lanes
share one group per register. The enable column says whether synthesis found
an enable on the register (``$_DFFE_*``), which the kit's flops lack and which
became a feedback multiplexer. The 15 largest of the core's 321 groups:

==== ============================================= ====== ====== ====== =============
Rank Register group                                Flops  Enable mW     Of sequential
==== ============================================= ====== ====== ====== =============
1    ``u_loader.buffer[][]``                       2,048  yes    10.733 13.0%
2    ``u_labeler.root[][]``                        2,048  yes    9.741  11.8%
3    ``u_lanes.gen_bank[].u_sram.read_data[]``     1,024  no     5.879  7.1%
4    ``u_lanes.gen_lane[].u_lane.previous_row[]``  512    no     2.964  3.6%
5    ``u_lanes.gen_lane[].u_lane.mask[]``          512    yes    2.701  3.3%
6    ``u_labeler.u_queue.entries[][]``             552    yes    2.553  3.1%
7    ``u_pruner.mask0[]``                          512    yes    2.490  3.0%
8    ``u_pruner.mask1[]``                          512    yes    2.481  3.0%
9    ``u_pruner.valid[]``                          512    yes    2.362  2.9%
10   ``u_lanes.gen_tree[].pair_best[][]``          280    no     1.590  1.9%
11   ``u_packer.entry[][]``                        268    yes    1.437  1.7%
12   ``u_labeler.absorbed_now[]``                  256    yes    1.403  1.7%
13   ``u_labeler.absorbed_previous[]``             256    yes    1.400  1.7%
14   ``u_labeler.continued[]``                     256    yes    1.354  1.6%
15   ``u_labeler.used[]``                          256    yes    1.334  1.6%
==== ============================================= ====== ====== ====== =============

The top's largest groups are the AXI-Lite slave's read data (32 flops,
0.086 mW) and its configuration registers.

Clock gating
------------

Nearly all sequential power is clock pin power: every scan flop of the core
draws at least 4.1 uW and the median is 5.5 uW, whatever its data does.
Flops with an enable hold 65.4% of the sequential power (54.0 mW in 10,793
flops), and the loader's buffer and the labeler's root table alone hold
20.5 mW (24.8%), ahead of the pruner's masks and valid bits (7.3 mW). The
SRAM wrappers' read registers (1,344 flops, 7.8 mW) and the 170 spare flops
(1.2 mW) have no enable and are clocked on every edge.

Checks and limits
-----------------

``make power-breakdown-broken`` on the core's folder (and likewise on the
top's) dropped the clock tree's leaf buffers from a copy of the instances,
then set one field of line 1000 to ``n/a``, and the script failed on each, as
it must::

    FAIL: clock class sums to 8.27 mW against sign-off's 30.91 mW
    FAIL: .../broken/cls_core/power/instances.tsv line 1000: cannot parse 'FILLER_101_5312\tsg13g2_fill_8\t0.0\t0.0\tn/a\t0.0'

The figures carry sign-off's own limits: glitch power is left out, and the
activity is that of the workload test alone. The clock tree is not split by
unit, because its buffers are named after the clock net only. This record
adds no row to ``runs/runs.rst``, whose table holds the timing and size of
layout runs.
