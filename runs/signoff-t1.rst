signoff-t1: whole sign-off of jbig2_cls
=======================================

The top was rebuilt by the stages of commit ``99dc013`` around the ``route-3``
core and judged by a whole ``signoff run signoff/jbig2_cls.toml -j 8
--record``. It read the core's views and the core's run ``signoff-c1`` from
``build/signoff/cls_core/report.json``. The run took 18 minutes and ended in
``SIGNOFF PASS``.

A first whole run of the top at commit ``1c6ad35`` was stopped after its first
groups had failed in two checks::

    FAIL  structure    4 of 6 items passed, 1 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], ...
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
    FAIL  grid         8 of 9 items passed, 84 s
            fail connected/VDD_CLS: 7 pins and shapes are cut off: u_core/VDD_CLS, TopMetal1 (460.280um, 683.000um) - ...

The structure items are fixed by the interface: registers are word-aligned, no
field reaches above bit 29, and every response is OKAY. They are listed under
``[[allow]]`` with that reason. The grid item came from the top's power grid,
which laid VDD_CLS straps through the always-on column although no cell of the
top is on VDD_CLS. The grid check took those 167 straps as the net's main part,
with the six taps and the core's pin apart from them. With the straps removed,
VDD_CLS at the top is the six TopMetal1 taps, each drawn as metal on the
core's own pin, and both checks pass (``--only grid,structure``, then the
whole run).

Verdicts of the whole run (notes left out)::

    PASS  structure    7 of 7 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 14 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 89 s
    PASS  grid         9 of 9 items passed, 96 s
    PASS  slack        72 of 72 items passed, 99 s
    PASS  electrical   28 of 28 items passed, 100 s
    PASS  clocks       24 of 24 items passed, 106 s
    PASS  rtl          6 of 6 items passed, 184 s
    PASS  sdc          30 of 30 items passed, 188 s
    PASS  bench        16 of 16 items passed, 410 s
    PASS  power        4 of 4 items passed, 782 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  ir           3 of 3 items passed, 788 s
    PASS  coverage     3 of 3 items passed, 789 s
    PASS  lvs          10 of 10 items passed, 799 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 1088 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS jbig2_cls: 30 passed; not applicable: frozen, rebuilt, faults, record

================================================= ==================================
Figure (``build/signoff/jbig2_cls/report.json``)   Value
================================================= ==================================
setup slack, func, slow / typ / fast               +0.846 / +2.292 / +3.035 ns
hold slack, func, fast; shift, fast                +0.126 ns; +0.060 ns
clock latency at the top's registers, slow         clk 2.68 ns, axil_clk 2.66 ns
clock skew, port skew, clock slew at typical       0.032 ns, 0.020 ns, 55 ps
power, workload run                                195.2 mW (194.4 of it in the core)
static IR drop, worst rail                         0.03% at the top
logic cells of both levels, synthesized            100,522 (99,500 + 1,022)
line and branch coverage                           98.9%, 98.4%
mutants caught, all / control                      96.7%, 85.0%
DRC markers, LVS                                   0, clean
================================================= ==================================

The cell figure is sign-off's count over both levels of the synthesized
netlists without buffers and tie cells (``all_levels_cells``), so it is below
the synthesized counts of 105,843 and 1,084, which include them.

The top's slack is timed with the core's Liberty views, so it leaves out paths
inside the core. Those are covered by ``signoff-c1`` and by flat timing. In
DRC and LVS the core is a black box that passed in ``signoff-c1``, and density
was not checked because the layout has no metal fill.

Flat timing (``make flat-timing FLAT_SPEF=signoff``, commit ``0bfb1fc``) reads
both final netlists and the parasitics of these two runs. Its first run missed
by 0.17 ns in func at the slow corner on a lane path inside the core, which
``signoff-c1`` met by 0.066 ns: the script read the kit's cell views, a later
revision than the platform's views that the flow and sign-off read, with about
1 fF more pin capacitance on each net of that path. With the platform's views:

======== ==================== ====================
Mode     Setup, slow (ns)     Hold, fast (ns)
======== ==================== ====================
func     +0.07                +0.07
standby  +0.07                +0.07
shift    +20.87               +0.06
======== ==================== ====================

The kit's antenna deck was also run by hand on the top's final GDS, with the
core merged in, in a stricter form in which a net's antenna ratio is waived only
by a diode of over 0.16 um2 on that net, because the stock deck passes nets
whose driver only a higher metal joins. The top puts such diodes beside every
pin of the core. That run took 33 minutes and reported no marker in any of its
rules. It is not part of the make flow.
