signoff-c2: whole sign-off of cls_core at the release commit
=============================================================

``make signoff`` ran from a fresh clone of commit ``628e590`` into an empty
build folder (release run). It synthesized and laid out both levels, ran this
whole ``signoff run signoff/cls_core.toml -j 8 --record``, then the top's run
``signoff-t2``, the gate-level simulations (``runs/gate-level-1.rst``) and the
project's own checks. The layout came out byte for byte as in ``signoff-c1``
(the same final report hashes), and so did every figure below. The run took 76
minutes, most of it in the kit's extra DRC tables, and ended in ``SIGNOFF
PASS``. Its figures are in ``runs/signoff.csv``.

Verdicts as printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  bench        15 of 15 items passed, 118 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  crossings    2 of 2 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  placement    3 of 3 items passed, 277 s
    PASS  grid         7 of 7 items passed, 313 s
    PASS  parasitics   3 of 3 items passed, 346 s
    PASS  electrical   19 of 19 items passed, 347 s
    PASS  corners      12 of 12 items passed, 348 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  exceptions   3 of 3 items passed, 555 s
    PASS  constrained  19 of 19 items passed, 561 s
    PASS  clocks       10 of 10 items passed, 561 s
    PASS  sdc          20 of 20 items passed, 562 s
    PASS  coverage     3 of 3 items passed, 586 s
    PASS  macros       15 of 15 items passed, 956 s
    PASS  gatesim      24 of 24 items passed, 980 s
    PASS  power        3 of 3 items passed, 1100 s
    PASS  routing      6 of 6 items passed, 1247 s
    PASS  ir           2 of 2 items passed, 1384 s
    PASS  lvs          12 of 12 items passed, 1457 s
    PASS  rtl          7 of 7 items passed, 1581 s
    PASS  mutants      2 of 2 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 4565 s
    SIGNOFF PASS cls_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================================ ==================================
Figure (``build/signoff/cls_core/report.json``)   Value
================================================ ==================================
setup slack, func, slow / typ / fast              +0.066 / +1.205 / +1.527 ns
hold slack, func, slow / typ / fast               +0.349 / +0.194 / +0.068 ns
setup and hold slack, shift, slow / fast          +10.30 ns / +0.068 ns
clock latency and skew, slow                      2.36 ns, 0.276 ns
power, workload run                               194.4 mW (macros 75.3, clock 30.9)
static IR drop, VDD_CLS / VSS                     0.50% / 0.66% (limit 1.4%)
placed cells, cell area, utilization              127,636, 2,000,033 um2, 81.4%
line and branch coverage                          98.8%, 98.4%
mutants caught, all / control                     27 of 30, 18 of 20
DRC markers, LVS                                  0, clean
================================================ ==================================

Worst paths
-----------

Setup, func, slow corner (+0.066 ns): from
``u_lanes.gen_channel[1].far_word[39]`` to
``u_lanes.gen_lane[12].u_lane.partial_upper[4]``. It is the row broadcast: the
channel register drives the word to every lane of its channel through a
buffer tree, and one inverter of that tree (``rebuffer12837``, an
``inv_2``) drives 211 fF with a 0.75 ns slew, so the broadcast takes 2.0 ns
before the lane's mismatch, window and popcount logic (3.6 ns). To gain margin,
the next change would be a stronger driver or a second broadcast register at
the far end of each channel, so that no lane is more than half a channel from
its word.

Hold, func, fast corner (+0.068 ns): from ``u_labeler.copy_data[15]`` to
``A_DIN[15]`` of the first slot SRAM. The SRAM asks for 0.43 ns of hold at
this corner, and its clock pin is reached over a long wire after the leaf
buffer (0.14 ns, 0.36 ns slew), so it is clocked later than the launching flop
and the data path carries hold buffers. Giving the SRAM clock pin a buffer of
its own beside the macro would cut that delay and give margin to hold and to
the SRAM's read paths alike.

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps.
