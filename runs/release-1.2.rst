release-1.2: the release runs of release 1.2
============================================

A release run is one ``make signoff`` from a fresh clone into an empty build
folder (``/var/cache/jbig2_cls/release12_build``), with the clone placed beside
the project's locked files. Three were started for release 1.2.

First run, commit ``a6171c0``, stopped
--------------------------------------

Started at 05:31 UTC and stopped after 20 minutes, in the core's sign-off,
when the flow's timing of the revised top (``build/jbig2_cls/reports/
final_fast.rpt`` in the working build) showed its worst hold at +0.10 ns,
below release 1.1's +0.12 ns: the new clear register's data pin, fed by
``s_axil_wdata[5]`` through its input buffers and one spare multiplexer. That
figure would also have failed the record, whose hold slack of the top is
+0.120 ns within 2%. Commit ``62509ac`` delays the pin with two spares (+0.20
ns), and the top's worst hold returned to +0.12 ns.

Second run, commit ``62509ac``, failed
--------------------------------------

Started at 05:54 UTC and stopped at 07:10 with its core run still going. The
core run reported errors in three checks, for one cause::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/cls_core/synth.v
    ERROR equiv        0 of 1 items passed, 131 s
    ERROR gatesim      12 of 13 items passed, 2240 s
            error synth/build: files.synth: there is no file build/cls_core/synth.v

The layout is now built from the base's netlists (``build/base/LEVEL``), so
no prerequisite of ``make signoff`` built ``build/LEVEL/synth.v``, the netlist
of the current RTL that sign-off reads; the working build had it from an
earlier synthesis, which hid the gap. Every other group that had ended passed
on the final core: lock, design, structure (6 of 6), bench (15 of 15),
coverage, antenna, parasitics, electrical (19 of 19), slack (42 of 42),
corners, placement, grid, crossings, macros, exceptions, constrained, clocks,
sdc and frozen (5 of 5), and gatesim passed on all 12 runs of the final
netlist. Commit ``aedebb0`` makes ``make signoff`` and ``make record`` build
both levels' current netlists first.

The gate-level power cycle of that run, on the final netlists, had passed the
short strip, both power cycles and the dense strip (1,463 record words) and was
in the page that fills the dictionary when it was stopped. Its netlist lists
show the new flops in the state that starts unknown::

    gls_netlist: core spare flop spare_regs_0_dfrbp_1_0 (sg13g2_dfrbp_1) has its reset on net22197, so it starts unknown
    gls_netlist: core spare flop spare_regs_0_dfrbp_1_1 (sg13g2_dfrbp_1) has its reset on net22197, so it starts unknown
    gls_netlist: core: 2 spare flops with their reset connected, 168 flops held in reset by a tie left out
    gls_netlist: top spare flop spare_regs_0_dfrbp_1_0 (sg13g2_dfrbp_1) has its reset on net33, so it starts unknown
    gls_netlist: top: 1 spare flops with their reset connected, 1 flops held in reset by a tie left out

Third run, commit ``aedebb0``, ended by the OOM killer
------------------------------------------------------

Started at 07:11 UTC. The layout of both levels rebuilt as before, and the
core's sign-off passed every group that ended::

    PASS  lock, design, size (2 of 2), placement, bench (15 of 15), antenna,
          structure (6 of 6), crossings, grid, macros, parasitics,
          electrical (19 of 19), equiv (6 of 6), corners, slack (42 of 42),
          coverage, exceptions, constrained, clocks, sdc, frozen (5 of 5)

About 75 minutes in, with the kit's DRC, LVS, the RTL check, gatesim and the
mutants still running at 22 GB beside the gate-level power cycle (about 17 GB
at raised priority), the machine's 48 GB ran out and the kernel's OOM killer
ended the sign-off process, so ``make signoff`` failed in ``signoff-levels``.
Beside it, the reset-from-X simulation of the final netlists passed (2,004 clk
cycles), both broken gate-level variants failed as they must, and the power
cycle had passed both power cycles and the dense strip and matched 5,583 of
the fill page's 7,446 record words when the run was stopped at 08:47. The next
release run must keep the two apart: the fill page made the power cycle about
three times as long as release 1.1's, so it now overlaps the memory-heavy end
of the core's sign-off, which release 1.1's did not.
