.. ===========================================================================
.. release.rst
.. Clean rebuild and release runs of version 1.0
.. ===========================================================================

=============================================
Clean rebuild and release runs of version 1.0
=============================================

1. make signoff
===============

``make signoff`` ran from a clean clone of commit 562c345, with a build
folder of its own and ``SIGNOFF_CORES=6``. A first attempt at commit
ee76447 had been stopped in the top's layout, when the routed netlist of
run F showed trunk nets named like their buffers; the clone was brought
to 562c345 and the target started again, and the stages whose inputs had
not changed were kept. Its closing lines:

.. code-block:: text

   === verdicts (commit 562c345, 6 threads)
   lane-layout: PASS (0 min)
   siso_lane: SIGNOFF PASS (6 min)
   top-layout: PASS (76 min)
   siso_cluster: SIGNOFF FAIL (18 min)
   scan-flush-lane: PASS (0 min)
   scan-flush-top: PASS (5 min)
   fourstate: PASS (0 min)
   slvt-share: PASS (0 min)
   partition-geometry: PASS (0 min)
   spine-latency: PASS (0 min)
   flat-timing-func: PASS (2 min)
   flat-timing-shift: FAIL (2 min)
   handoff: PASS (3 min)

The top's run passed 29 checks and failed ``record`` alone, because
``runs/signoff.csv`` still held run E's figures. Run F's sign-off then
recorded its own (commit 1da5d02). Flat timing in mode shift stopped on a
boundary pin without arrival; the script was fixed (commit f736976).

2. Release runs
===============

``signoff run --release`` then ran on the same clean build, the lane's at
commit c7eb384 and the top's at commit 0d9da23, which differ from 562c345
in documents, records, the hand-off and flat-timing scripts and the
ECO's stamp, and in nothing that the layouts are built from.

.. code-block:: text

   SIGNOFF PASS siso_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run of the top, at commit c7eb384, ran beside the lane's
and read the lane's report while the lane's run had emptied its folder,
so its power, ir and levels checks could not run. It was run again alone.
Its release run, at commit 0d9da23, passed every check:

.. code-block:: text

   SIGNOFF PASS siso_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clean build reproduces run F and lane r10 figure for figure: setup
+24.9 ps at SS and hold +15.2 ps at FF at the top, +11.9 ps and +12.1 ps
in the lane, drop 0.96% at the top and 0.64% in the lane, 410.3 mW, and
20,531 and 19,672 placed cells. Flat timing in mode shift, run again on
the same build at 0d9da23, passed 18 of 18 items (setup +5,242.5 ps at
SS, hold +14.7 ps at FF). CI (``make ci``, at four threads) passed 11 of
11 steps in a fresh clone of 0d9da23.

3. Version 1.0
==============

The tag ``v1.0`` marks a commit that differs from 0d9da23 only in this
record, the run table, the records of run F and the README, so the
release runs above stand for it. It contains the RTL, bench and model,
the constraints, flows and scripts of both levels, the sign-off
configuration with the locked limits, the documents and the run records.
Layouts and views are not committed; ``make signoff`` rebuilds them.

4. make signoff on v1.0
=======================

``make signoff`` ran again in the same clone, brought to the ``v1.0``
commit 2d84c38, at 6 threads. The stages whose inputs had not changed
were kept; the top's ECO, now a stage of its own, ran again, and every
sign-off run, check and view was made afresh. Every step passed:

.. code-block:: text

   === verdicts (commit 2d84c38, 6 threads)
   lane-layout: PASS (0 min)
   siso_lane: SIGNOFF PASS (4 min)
   top-layout: PASS (31 min)
   siso_cluster: SIGNOFF PASS (15 min)
   scan-flush-lane: PASS (0 min)
   scan-flush-top: PASS (5 min)
   fourstate: PASS (0 min)
   slvt-share: PASS (0 min)
   partition-geometry: PASS (0 min)
   spine-latency: PASS (0 min)
   flat-timing-func: PASS (2 min)
   flat-timing-shift: PASS (1 min)
   handoff: PASS (4 min)
