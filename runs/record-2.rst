record-2: release 1.2's sign-off figures
========================================

``runs/signoff.csv`` holds release 1.2's figures from two recording runs on
the build of release 1.2's release run (``runs/release-1.2.rst``, fourth run,
commit ``192c393``), made after that run's sign-off of both levels had passed,
while its gate-level power cycle was still running. They are the runs that
``make record RECORD_CHECKS=bench,size,placement,routing,power,slack,constrained,exceptions``
makes from commit ``f5560f2`` on::

    signoff run signoff/cls_core.toml -j 8 --record \
        --only bench,size,placement,routing,power,slack,constrained,exceptions \
        --out build/signoff/cls_core.record
    signoff run signoff/jbig2_cls.toml -j 8 --record \
        --only bench,size,placement,routing,power,slack,constrained,exceptions \
        --out build/signoff/jbig2_cls.record

Each ended in ``SIGNOFF PARTIAL`` with its eight groups passed and 15 figures
written. The top's power counts the core's from the whole run
``signoff-c6``, which stayed in ``build/signoff/cls_core``. A first recording
on the working build, before the release run, wrote the core's limited run
into that folder, so the top recorded 0.74 mW, its own cells alone; that
record was not kept, and commit ``f5560f2`` sends limited runs to a folder of
their own.

================================ ================= ================= ==================
Figure                           Release 1.1       Release 1.2       Change
================================ ================= ================= ==================
``cls_core`` power_mw            195.582           195.583           0.0%
``cls_core`` setup_slack_ns      0.104985          0.104913          -0.07 ps
``cls_core`` synth_cells         105,843           106,239           +0.37%
``cls_core`` timed_endpoints     73,408            73,416            +8
``cls_core`` wire_length_um      7,487,900         7,491,310         +0.05%
``jbig2_cls`` hold_slack_ns      0.12038           0.120373          -0.007 ps
``jbig2_cls`` power_mw           196.324           196.326           0.0%
``jbig2_cls`` setup_slack_ns     0.734005          0.723713          -10.3 ps
``jbig2_cls`` synth_cells        1,084             1,090             +6
``jbig2_cls`` timed_endpoints    1,860             1,870             +10
``jbig2_cls`` wire_length_um     94,653.8          96,432.5          +1.88%
================================ ================= ================= ==================

Every other recorded figure is unchanged. The whole runs ``signoff-c6`` and
``signoff-t5`` gave the same figures as these runs.
