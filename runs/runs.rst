Runs
====

Each row is one run of the flow on ``cls_core`` at full size (the last row on
the top ``jbig2_cls``), judged at the
slow corner (1.08 V, 125 C) with the SDC's derates and uncertainty and ideal
clocks. Setup figures are for register-to-register and port paths, hold is
read before the clock tree and only shows what the tree must fix. Overflow is
the global router's total congestion count. A record follows for each run that
decided something.

=========== ========= ============ ========= ========== ========= ========== ======= ========== ============== =============================
Run         Commit    Stage        WNS (ns)  TNS (ns)   Hold (ns) Overflow   DRC     Cells      Utilization    Record
=========== ========= ============ ========= ========== ========= ========== ======= ========== ============== =============================
place-1     2da872c   placement    -1.18     -549.87    --        1,115      --      120,093    69.2%          ``runs/place-1.rst``
place-2     b571d5a   placement    +0.18     0.00       -0.68     1,193      --      123,010    66.6%          ``runs/place-2.rst``
route-1     8272b56   sign-off     -0.371    -17.72     +0.262    0          0       128,684    --             ``runs/route-1.rst``
route-2     63e7b3a   sign-off     -0.070    -3.41      +0.104    0          0       130,187    --             ``runs/route-2.rst``
route-3     d136fbb   sign-off     +0.066    0.00       +0.068    0          0       --         --             ``runs/route-3.rst``
signoff-c1  3ab9dda   sign-off     +0.066    0.00       +0.068    0          0       127,636    --             ``runs/signoff-c1.rst``
signoff-t1  99dc013   sign-off     +0.846    0.00       +0.060    0          0       2,031      --             ``runs/signoff-t1.rst``
signoff-c2  628e590   sign-off     +0.066    0.00       +0.068    0          0       127,636    --             ``runs/signoff-c2.rst``
signoff-t2  628e590   sign-off     +0.846    0.00       +0.060    0          0       2,031      --             ``runs/signoff-t2.rst``
eco-1       5c982c0   ECO          +0.125    0.00       +0.125    0          0       130,009    81.9%          ``runs/eco-1.rst``
signoff-c3  5c982c0   sign-off     +0.105    0.00       +0.125    0          0       130,009    --             ``runs/signoff-c3.rst``
signoff-t3  0e2bd18   sign-off     +0.734    0.00       +0.120    0          0       1,938      --             ``runs/signoff-t3.rst``
signoff-c4  aa74089   sign-off     +0.105    0.00       +0.125    0          0       130,009    --             ``runs/signoff-c4.rst``
signoff-c5  1328512   sign-off     +0.105    0.00       +0.125    0          0       130,009    --             ``runs/signoff-c5.rst``
signoff-t4  1328512   sign-off     +0.734    0.00       +0.120    0          0       1,938      --             ``runs/signoff-t4.rst``
eco-2       62509ac   ECO          +0.078    0.00       +0.13     0          0       130,009    81.9%          ``runs/eco-2.rst``
signoff-c6  192c393   sign-off     +0.105    0.00       +0.125    0          0       130,009    --             ``runs/signoff-c6.rst``
signoff-t5  192c393   sign-off     +0.724    0.00       +0.120    0          0       1,938      --             ``runs/signoff-t5.rst``
route-4     ae24b56   final        +0.19     0.00       +0.12     0          0       141,268    81%            ``runs/route-4.rst``
eco_check   e6e4046   sign-off     +0.166    0.00       +0.122    0          0       --         --             ``runs/signoff-c7.rst``
route-5     cea70bf   final        +0.13     0.00       +0.05     0          0       151,065    71.1%          ``runs/route-5.rst``
signoff-c8  1d62451   sign-off     +0.140    0.00       +0.124    0          --      --         --             ``runs/signoff-c8.rst``
signoff-t6  1c15f22   sign-off     +0.682    0.00       +0.066    0          --      1,997      --             ``runs/signoff-c8.rst``
signoff-c9  8ad8fc0   sign-off     +0.140    0.00       +0.124    0          0       --         --             ``runs/signoff-c9.rst``
signoff-t7  08fadb1   sign-off     +0.682    0.00       +0.066    0          0       1,997      --             ``runs/signoff-c9.rst``
route-6     4cd5709   final        +0.01     0.00       +0.14     0          0       150,580    71.8%          ``runs/route-6.rst``
signoff-c10 4cd5709   sign-off     +0.019    0.00       +0.135    0          0       150,580    --             ``runs/signoff-c10.rst``
signoff-t8  6b14b99   sign-off     +0.226    0.00       +0.113    0          0       --         --             ``runs/signoff-c10.rst``
route-7a    1df1869   final        +0.02     0.00       +0.14     0          0       149,882    72.1%          ``runs/route-7.rst``
route-7     bacc520   final        +0.02     0.00       +0.12     0          0       148,433    71.2%          ``runs/route-7.rst``
signoff-c11 abad282   sign-off     +0.026    0.00       +0.139    0          0       148,433    --             ``runs/signoff-c11.rst``
signoff-t9  f80c530   sign-off     +0.218    0.00       +0.080    0          0       --         --             ``runs/signoff-c11.rst``
=========== ========= ============ ========= ========== ========= ========== ======= ========== ============== =============================

Cells are the placed instances including scan flops, repair buffers, tap and
tie cells, without fill. Utilization is standard-cell area over the core area
less the SRAMs and their keep-outs. The placement rows are judged with ideal
clocks and estimated wires, and their hold figure only shows what the clock
tree must fix. The route rows are sign-off's figures at the slow corner for
setup and the fast corner for hold, with extracted parasitics and propagated
clocks. Overflow there is the router's violation count after detailed
routing, and DRC is the router's own count. Row ``signoff-c1`` is the
whole sign-off run of the ``route-3`` layout, in which the kit's DRC deck,
extra tables included, found no marker. Row ``signoff-t1`` is the whole
sign-off run of the top ``jbig2_cls`` around that core, with the core timed by
its Liberty views and its own cells left out of the cell count.

Rows ``signoff-c2`` and ``signoff-t2`` are the release run: one ``make
signoff`` from a fresh clone of commit ``628e590`` into an empty build
folder, which rebuilt both layouts unchanged and passed every group at both
levels and every own check (``runs/gate-level-1.rst`` for the gate-level
simulations).

Rows ``eco-1``, ``signoff-c3``, ``signoff-t3`` and ``signoff-c4`` are release 1.1: the
spare cells, the ECO stage and its change lists, and the whole sign-off of
both levels on that layout (``-t3`` and ``-c4`` with ``--release``), in the working
build. ``eco-1``'s figures are sign-off's on the final layout; its record
also gives those of the routed layout before the ECO.

Rows ``signoff-c5`` and ``signoff-t4`` are release 1.1's release run: one
``make signoff`` from a fresh clone of commit ``1328512`` (the layout and
record of ``0e2bd18``) into an empty build folder, which rebuilt both layouts,
passed every group at both levels with ``--release`` and the record compared,
and passed every own check and gate-level simulation
(``runs/release-1.1.rst``).

Rows ``signoff-c6`` and ``signoff-t5`` are release 1.2's release run: one
``make signoff`` from a fresh clone of commit ``192c393`` into an empty build
folder, which built release 1.1's layouts as the base and the metal revision
on them, passed every group at both levels with ``--release`` and release
1.1's record compared, and passed every own check and gate-level simulation
(``runs/release-1.2.rst``, ``runs/gate-level-3.rst``). Their WNS column is
sign-off's worst of setup and recovery; the core's setup alone is +0.125 ns.

Row ``eco_check`` is sign-off's electrical and slack checks alone on that core
after its ECO buffer, the rest of a whole run being ``signoff-c7``'s on the
layout before it. Row ``route-4`` is release 1.3's gated core, built anew, with the flow's
timing of its final layout (slow-corner setup, fast-corner hold, extracted,
propagated clocks); its overflow and DRC are the router's counts after
detailed routing, and utilization is at placement. Row ``route-5`` is the
same for the layout of release 1.3's repaired RTL (``runs/route-5.rst``). Row ``route-6`` is the
same for the layout with the loader's places (``runs/route-6.rst``). Rows
``route-7a`` and ``route-7`` are the same for the first layout with the park
ring, whose placement broke the utilization bound, and for the layout with the
memories' constant pins tied in groups, which replaced it (``runs/route-7.rst``).
Rows ``signoff-c11`` and ``signoff-t9`` are the whole sign-off runs of that
layout after its metal-only ECO (``abad282``), each with ``--record``.

``runs/signoff.csv`` is written by ``signoff run --record`` (``make
record``) and holds the recorded figures; release 1.1's were written by
recording runs limited to the checks that give them, and the whole runs
``signoff-c3`` and ``signoff-t3`` compared with them. Release 1.2's were
written by such runs (``record-2``) on the build of release 1.2's release run,
after it, and replace release 1.1's, which stay in the history of that file.
``runs/mutants-2.rst`` and ``runs/mutants-3.rst`` record the tests added for
the faults that survived the mutation checks.
