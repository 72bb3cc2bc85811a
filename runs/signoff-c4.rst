signoff-c4: whole sign-off of cls_core at the release bars
==========================================================

``signoff run signoff/cls_core.toml -j 12 --release``, in the working build at
commit ``aa74089`` (release 1.1's layout, ``0e2bd18``'s record; the commits
after ``0e2bd18`` change documents only), after ``signoff-c3`` and
``signoff-t3``. The run took 33 minutes, the kit's DRC deck 33 of them (in
``signoff-c3`` other runs shared the machine and the deck took 104), and ended
in ``SIGNOFF PASS`` with 30 checks, the release bars, frozen and the record
among them. Every figure equals ``signoff-c3``'s.

Verdicts as printed (notes left out)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  bench        15 of 15 items passed, 51 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  grid         7 of 7 items passed, 155 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  electrical   19 of 19 items passed, 314 s
    PASS  corners      12 of 12 items passed, 321 s
    PASS  slack        42 of 42 items passed, 326 s
    PASS  crossings    2 of 2 items passed, 364 s
    PASS  macros       15 of 15 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  exceptions   3 of 3 items passed, 546 s
    PASS  constrained  19 of 19 items passed, 548 s
    PASS  clocks       10 of 10 items passed, 548 s
    PASS  sdc          20 of 20 items passed, 552 s
    PASS  coverage     3 of 3 items passed, 642 s
    PASS  frozen       5 of 5 items passed, 923 s
    PASS  gatesim      24 of 24 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 1215 s
    PASS  power        3 of 3 items passed, 1397 s
    PASS  routing      6 of 6 items passed, 1485 s
    PASS  ir           2 of 2 items passed, 1574 s
    PASS  rtl          7 of 7 items passed, 1771 s
    PASS  lvs          12 of 12 items passed, 1837 s
    PASS  drc          3 of 3 items passed, 1962 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cls_core: 30 passed; not applicable: rebuilt, levels, goals, faults

Figures, worst paths and what to change next: ``runs/signoff-c3.rst``.
