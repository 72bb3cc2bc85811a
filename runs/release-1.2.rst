release-1.2: the release runs of release 1.2
============================================

A release run is one ``make signoff`` from a fresh clone into an empty build
folder (``/var/cache/jbig2_cls/release12_build``), with the clone placed beside
the project's locked files. Four were started for release 1.2; the fourth, of
commit ``192c393``, passed and is release 1.2's release run.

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

Fourth run, commit ``192c393``, passed
--------------------------------------

On a new machine whose build folders were all empty, with the clone placed
beside the project's locked files: ``make signoff`` from 15:38 to 19:05 UTC
on 2026-12-24 (3 hours 27 minutes). Commit ``192c393`` keeps the layout of
``aedebb0`` and changes the order of ``make signoff``: the core's sign-off
runs alone, and the gate-level simulations then run beside the top's
sign-off, the own checks and the broken variants. The make printed no error
and ended after every step below; its exit status was not captured, so that
rests on the log, which ends with both sub-makes leaving the folder and no
``***`` line.

What it ran, in order:

1. Synthesis of both levels at the current revision and at revision 0, the
   base layouts of release 1.1 into ``build/base`` (floorplan to fill and
   GDS), the revision stage with ``layout/LEVEL/eco-2.changes`` on copies of
   the base's final databases, the final files, and each corner's views in a
   session of its own: about 12 minutes.
2. ``signoff run signoff/cls_core.toml -j 8 --release`` alone: run
   ``signoff-c6``, ``SIGNOFF PASS``, 30 checks, 64 minutes, with frozen
   (ports, base layers, pins, pin order, outline) against release 1.1's final
   layout and the record compared.
3. Beside each other: the gate-level simulations of the final netlists
   (``runs/gate-level-3.rst``: power cycle passed in 127 minutes with the fill
   and spill pages, resets from X passed, both broken copies failed), and in
   turn ``signoff run signoff/jbig2_cls.toml -j 8 --release`` (run
   ``signoff-t5``, ``SIGNOFF PASS``, 32 checks, 38 minutes), the own checks
   with sign-off's parasitics and the broken variants.

Both sign-off runs compared with the record committed at ``192c393``, which
was release 1.1's; every figure lay within 2% of it (the top's wire length is
the closest, +1.88%). The recording runs ``record-2`` then wrote release 1.2's
figures from this build (``runs/record-2.rst``).

The own checks, each passed::

    sim                12 runs; round probe 1.00 (saturation), 0.67 (workload)
    check-final        router DRC and antenna reports empty; flow slack
                       core +0.08 / +0.13 ns, top +0.46 / +0.12 ns (setup slow / hold fast)
    check-clamps       262 of 262 clamped core port bits, synthesized and final top netlist
    scan-shift         17 chains shifted their lengths exactly, seeds 1 to 3
    equiv              both levels' final netlists EQUIVALENT (exit 0) to the changed RTL
    flat-timing        func, standby, shift: setup +0.12 ns, hold +0.12 ns at worst
    upf-readback       20 commands, 0 not kept
    current-density    worst tap 0.251, worst row or array 0.625 of the 105 C limit
    handoff-check      HANDOFF CHECK PASSED
    handoff-timing     equal to the flow's in 12 of 12 mode, corner and check pairs
    gds-compare        base layers equal at both levels; changed: Metal2 to Metal5, Via1 to Via4
    check-spares       15 spares on VDD_CLS in cls_core; 15 on VDD in the always-on column

The broken variants, each failed as it must: ``sim-probe-broken``,
``sim-test_mode-broken``, ``sim-clock-broken``, ``scan-shift-broken``,
``upf-readback-broken``, ``current-density-broken``,
``handoff-sdc-broken``, ``handoff-check-broken``, ``handoff-timing-broken``,
``frozen-broken``, ``check-clamps-broken``, ``gds-compare-broken``,
``check-spares-broken``, ``eco-expect-broken``, ``power-cycle-broken`` and
``reset-x-broken``.

The top's picture, drawn again from this run's GDS by the commands of ``make
doc/jbig2_cls_routed.png``, equals the committed ``doc/jbig2_cls_routed.png``
byte for byte.

