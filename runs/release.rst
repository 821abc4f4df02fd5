.. ===========================================================================
.. release.rst
.. Clean rebuilds and release runs of each version
.. ===========================================================================

==================================================
Clean rebuilds and release runs of each version
==================================================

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

Version 1.0 is commit 2d84c38, tagged ``v1.0`` where the tag was made;
a checkout of the repository carries no tag. That commit differs from 0d9da23 only in this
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

A ``make signoff`` from a clean clone of 2a9d3d3, the 1.0 commit with
its records, in an empty build folder at 8 threads, passed every step and
gave every 1.0 figure again in 4 h 51 min:

.. code-block:: text

   === verdicts (commit 2a9d3d3, 8 threads)
   lane-layout: PASS (83 min)
   siso_lane: SIGNOFF PASS (9 min)
   top-layout: PASS (141 min)
   siso_cluster: SIGNOFF PASS (26 min)
   scan-flush-lane: PASS (1 min)
   scan-flush-top: PASS (8 min)
   fourstate: PASS (0 min)
   slvt-share: PASS (0 min)
   partition-geometry: PASS (0 min)
   spine-latency: PASS (0 min)
   flat-timing-func: PASS (5 min)
   flat-timing-shift: PASS (2 min)
   handoff: PASS (7 min)

5. Toward version 1.1
=====================

Version 1.1 is not made yet. Its release run, one ``make signoff`` from
an empty build folder on the release commit followed by ``signoff run
--release`` at both levels, has not been run. This section records what
was run on the build of lane r11 and top run G, which were laid out from
an empty folder on a new machine by separate stage targets at 8 threads.

5.1 Stages on content
---------------------

Every stage's stamp hashes the content of its inputs, and the stages
call the flow's ``do-`` targets, which compare no dates. On the built
folder of lane r11 and run G, at commit 66b642a, ``make lane-final
lane-views top-final`` rewrote the lane's views in three sessions and ran
no layout stage, in 2 min 20 s. The rewritten views were byte for byte
those of the build (sha256 of the three Liberty files and the LEF
compared). In the clean build of run C the same views, rewritten with new
dates, had made the top redo synthesis to placement. A second pass
that went on to the top's ECO read the views' script of d808b61, which
corrects the loads of the bus outputs, so the rewritten lane views
changed and the top's synthesis stage started again, as the stamps
require. It was stopped, which left the top's synthesis results removed
from the build, and the views of 0e21642 were written again, byte for
byte those of the build, before the top's sign-off ran.

A whole second ``make signoff`` in a built folder was not run; it would
repeat both sign-off runs, every check and the hand-off, which took 58
minutes at 8 threads in the run on 2a9d3d3 above, and the views check.

5.2 DRC windows
---------------

The sign-off's DRC deck runs on a sample of the die's 10 um windows, 36
of the lane's 72 and 148 of the top's 738 in each run, and ``--seed``
draws another sample. ``signoff run --only drc --seed N`` ran on lane
r11's GDS (sha256 d956651e...) with seeds 2 to 7, two at a time with
``-j 2`` and an output folder each. Windows were told apart by the
bounding boxes of their layers in the written window files. The table
gives the windows that each run judged.

==============  ======  ============  =========  =======================
Run             Drawn   Not drawn     Judged     Markers in stock rules
                        before        markers    (not judged)
==============  ======  ============  =========  =======================
sign-off run    36      36            0          76,305
seed 2          36      15            0          73,583
seeds 3 to 7    36 each 2, 3, 2, 1, 1 0          not summed
all             252     60 of 72      0
==============  ======  ============  =========  =======================

The top's DRC ran with seeds 2 and 3 on the GDS of run H with its ECO
(commit 98a51c9), side by side at 3 cores each, each with an output
folder of its own (``signoff run signoff/siso_cluster.toml --only drc
--seed N -j 3 --out ...``). Run H's routed database is byte for byte
that of the release build (section 6). Both passed, with no marker in a
judged rule; each took about 80 minutes. Windows were told apart as for
the lane.

==============  ======  ============  =========  =======================
Run             Drawn   Not drawn     Judged     Markers in stock rules
                        before        markers    (not judged)
==============  ======  ============  =========  =======================
H sign-off      148     148           0          not read
seed 2          148     73            0          524,989
seed 3          148     48            0          506,739
all             444     269 of 738    0
==============  ======  ============  =========  =======================

469 of the top's 738 windows have not been judged in any draw.

5.3 Views and CI at commit 79e912a
----------------------------------

The views of both levels are now written again only when the content of
what they read changes (the stage's database, constraints and
parasitics, the level's settings, the views' scripts, and for the
cluster the lanes' views), so the hand-off step of ``make signoff`` no
longer writes the lane's views a second time. ``make -n lane-views``
and ``make -n top-views`` into empty folders listed the writing
sessions and left no hash behind.

CI (``.ci/run``, which calls ``make ci``) ran in a fresh clone of
79e912a with an empty home folder at 4 threads and passed 11 of 11
steps in 27 minutes. Its ``lane-views`` step writes the lane's views
from the clock tree stage with the scripts of that commit.
