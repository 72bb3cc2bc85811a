route-4: the gated core through placement, clock tree and routing
==================================================================

Release 1.3 gates the core's register groups (``doc/spec.rst``, Power and
clock gating) and lays both levels out anew with release 1.2's frame. This
record follows the core from the first gated placement to a routed layout
that meets the release's margins in the flow's timing. Figures are the flow's:
placement with ideal clocks, and the final layout timed on the router's
extraction at the slow corner (setup) and the fast corner (hold), from
``build/cls_core/reports/final_*.rpt``. Each run was judged at placement or
global route before detailed routing. Sign-off on the result is recorded
separately.

Placement density
-----------------

The first gated netlist (182 gates, commit ``13f2914``) placed at the density
of release 1.2 (0.90) left 1,102 tracks of overflow at the global route after
placement, against 278 for release 1.2. Each gate's clock output is a net of
its own across the gate's registers, and the registers of a group lie spread
with their logic (a lane's comparison registers over 2.4 mm, the pruner's mask
entries over 1.4 mm). The routing stage's global route then left 1,259 gcell
edges over capacity, most of them on TopMetal1 over the feature memories, and
the stage stopped at its limit of 1,000. At a density of 0.80 the placement
left 723 tracks and +0.46 ns of setup against +0.22 ns, and the routing
stage's global route about 900 to 1,250 edges, which detailed routing cleared
in 76 to 150 s with no violation. The stage's limit rose to 1,500 edges.

================================== =========== ===========
Figure (182 gates)                 0.90        0.80
================================== =========== ===========
overflow after placement (tracks)  1,102       723
setup after placement              +0.22 ns    +0.46 ns
routing stage, edges over capacity 1,259       894 to 1,141
================================== =========== ===========

Clock tree
----------

With the tree builder's skew bound of 0.15 ns (release 1.2's) the gated
registers came out up to 0.4 ns after the free ones, and the clock latency
rose from about 2.1 ns to 2.9 to 3.3 ns. The routed core had +0.04 ns of setup
on a ``cfg_height`` input into the extractor's page state, whose budget
counts from the mean arrival, and +0.07 ns on the row broadcast into lane 12,
from a late gated launch into an early capture. Hold was +0.12 ns at the fast
corner, and one slot memory's address pin had a slew of 0.69 ns against its
0.60 ns, on a net that global routing had taken round the logic column. A
timing change list (a buffer at that pin, setup repair to 0.16 ns and hold
repair to 0.14 ns) added 3,268 cells, left setup at +0.07 ns in the ECO
stage's extraction and took hold to +0.03 ns; it was not kept.

A skew bound of 0.08 ns and a hold margin of 0.13 ns for the core's
route-stage repairs (``route_hold_margin``) gave +0.15 ns of setup and +0.13
ns of hold with no slew fault (commit ``42a765f``). Its sign-off run then
failed the testbench in Verilator (the free-slot set behind its gate, see
``doc/design_review.rst`` and commit ``3c7e1a0``), so that layout was not
signed off.

With the free-slot set clocked in every cycle (179 gates), the same settings
gave -0.02 ns, on the labeler's ``copy_source`` into ``slot_clearing``
through a ``buf_1`` driving 0.2 pF. Setup repair to 0.15 ns in the ECO stage
took it to -0.39 ns. Three trees were then built from the same placement:

=========================== ================== ========= ========= =================
Tree                        Latency (ns)       Setup     Hold      Kept
=========================== ================== ========= ========= =================
bound 0.06 ns, leaves 60 um 3.53 to 3.63       -0.02 ns  +0.13 ns  no
bound 0.08 ns, leaves 60 um 3.53 to 3.63       -0.02 ns  +0.13 ns  no
bound 0.10 ns, leaves 60 um 3.05 to 3.21       -0.34 ns  +0.12 ns  no
bound 0.08 ns, leaves 40 um 3.23 to 3.35       +0.19 ns  +0.12 ns  yes (``ae24b56``)
=========================== ================== ========= ========= =================

The kept layout has 141,268 cells without fill (25,867 buffers, 2,222 delay
cells), 81% utilization at placement, 587,260 um of clock wire, and no router
or antenna violation. Its hold of +0.12 ns in the flow's timing is at the
release's bar of +0.125 ns, which sign-off decides. The ECO stage's list is
empty.

What was not tried
------------------

The gates' registers were not clustered in placement (regions or net
weights), and no gate was cloned to its register clusters, either of which
should shorten the gated clock nets and the tree. The setup paths of the
design review's finding on the labeler's next-state logic and the row
broadcast were not restructured. In the kept layout the worst setup paths, at
+0.19 ns, run from the labeler's slot sets to the ``idle`` output, from the
labeler's slot-read flags into the loader's buffer, and from the labeler's
``current_bank`` into its previous-line FIFO.
