release-1.1: the release run of release 1.1
============================================

One ``make signoff`` from a fresh clone of commit ``1328512`` into an empty
build folder, on 2026-12-24 from 00:04 to 01:45 UTC (101 minutes), on a new
machine whose build folders were all empty, with nothing else running. It
ended with exit status 0. Commit ``1328512`` holds release 1.1's layout
(commit ``5c982c0``) and record (commit ``0e2bd18``); the commits between
them change documents and the tools' notes only.

What it ran, in order:

1. Synthesis and layout of both levels from the RTL, the ECO stage with the
   committed change lists, the final files, and the views of each level,
   each corner in a session of its own: about 10 minutes.
2. ``signoff run signoff/cls_core.toml -j 8 --release`` and then
   ``signoff run signoff/jbig2_cls.toml -j 8 --release``, beside the
   gate-level simulations (``make -j 2 signoff-levels gate-level``): runs
   ``signoff-c5`` (``SIGNOFF PASS``, 30 checks, 56 minutes) and
   ``signoff-t4`` (``SIGNOFF PASS``, 32 checks, 27 minutes), each with the
   release bars and compared with the committed ``runs/signoff.csv``.
3. The own checks with sign-off's parasitics (``FLAT_SPEF=signoff``).
4. The broken variants, each of which must fail.

The clone stood beside the project's locked files, so that sign-off's lock
group compared the locked limits and testbench. A first attempt, from a clone
in another folder, was stopped after its core run had passed: that run had
reported the lock group as not applicable, since the locked files were not
beside the clone, and a release run must compare them.

Gate-level simulations of the final netlists (benches of
``runs/gate-level-1.rst``, lists of ``runs/gate-level-2.rst``)::

    POWER PASS: two power cycles, 19 and 1463 record words match, 27341 clk cycles
    RESET PASS: axil_rst_n alone, rst_n alone and both together, 1968 clk cycles
    POWER FAIL: first OFF, 2530 errors, at 5054 ns          (broken copy, must fail)
    RESET FAIL: axil_rst_n alone from x, 5 errors, at 219 ns (broken copy, must fail)

Own checks, all passed:

========================= ===========================================================
Check                     Result in this run
========================= ===========================================================
``sim``                   12 runs in the simulator; comparisons per cycle in rounds
                          1.00 (saturation) and 0.67 (workload, 20,029 in 30,016
                          cycles)
``check-final``           ``cls_core`` +0.08 / +0.36 ns setup / hold at slow,
                          +1.45 / +0.13 ns at fast; ``jbig2_cls`` +0.47 / +0.37 ns
                          and +2.93 / +0.12 ns; 0 router DRC and antenna lines at
                          both levels
``check-clamps``          262 of 262 clamped port bits
``scan-shift``            17 chains shifted exactly, seeds 1, 2 and 3
``equiv``                 both levels' final netlists equivalent to the RTL
                          (exit 0 at both levels, scan and test mode held at 0)
``flat-timing``           func, standby and shift at slow and fast: worst setup
                          +0.12 ns, worst hold +0.12 ns
``upf-readback``          passed
``current-density``       passed at 105 C; worst ratio 0.625 (Metal5 of the core on
                          VDD_CLS), worst tap 0.251; no 125 C figure, which the kit
                          does not state
``handoff``               hand-off folder written
``handoff-check``         passed
``handoff-timing``        12 of 12 slacks equal to the flow's
========================= ===========================================================

Broken variants, each failed as it must: ``sim-probe-broken`` (round probe
count), ``sim-test_mode-broken`` (four runs), ``sim-clock-broken`` (three
runs), ``scan-shift-broken`` (chain 5 cut, 1,952 mismatches),
``upf-readback-broken``, ``current-density-broken`` (limits divided by ten, 24
problems), ``handoff-sdc-broken``, ``handoff-check-broken`` (20 faults),
``handoff-timing-broken``, ``frozen-broken`` (logic changed at
``u_axil.s_axil_rdata[2]`` through a spare NOR), ``power-cycle-broken`` and
``reset-x-broken``.

Every sign-off figure of this run equals that of the runs on the working build
of the same layout (``signoff-c3``, ``signoff-c4``, ``signoff-t3``), and so do
the own checks' figures.

Not run here: ``.ci/run`` (run on its own, ``README.rst``), the mutation
draws beyond sign-off's own, and the stricter antenna deck of the top's GDS.
