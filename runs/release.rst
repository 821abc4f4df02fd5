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

This section records what was run before the release build of version
1.1 (section 6), on the build of lane r11 and top runs G and H, which
were laid out from an empty folder on a new machine by separate stage
targets at 8 threads.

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

==============  =======  ===============  =========  =======================
Run             Drawn    Not drawn        Judged     Markers in stock rules
                         before           markers    (not judged)
==============  =======  ===============  =========  =======================
sign-off run    36       36               0          76,305
seed 2          36       15               0          73,583
seeds 3 to 7    36 each  2, 3, 2, 1, 1    0          not summed
all             252      60 of 72         0
==============  =======  ===============  =========  =======================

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

6. Version 1.1
==============

6.1 make signoff
----------------

``make signoff SIGNOFF_CORES=8`` ran in a clean clone of commit 98a51c9
with an empty build folder (a link to a cache folder), started at 22:39
UTC. Its closing lines:

.. code-block:: text

   === verdicts (commit 98a51c9, 8 threads)
   lane-layout: PASS (80 min)
   siso_lane: SIGNOFF PASS (15 min)
   top-layout: PASS (116 min)
   siso_cluster: SIGNOFF PASS (26 min)
   scan-flush-lane: PASS (1 min)
   scan-flush-top: PASS (8 min)
   fourstate: PASS (0 min)
   slvt-share: PASS (0 min)
   partition-geometry: PASS (0 min)
   spine-latency: PASS (0 min)
   flat-timing-func: PASS (4 min)
   flat-timing-shift: PASS (5 min)
   handoff: PASS (22 min)
   views-check: PASS (6 min)

It ended at 03:27 UTC, 4 h 48 min after it started. Other work shared
the 15 cores during parts of it: in another build folder, run H's ECO,
sign-off, views and views check beside the lane's flow, and the top's
DRC with further seeds (section 5.2) beside the top's flow; the lane's
release run beside the top's ECO, and the top's release run beside the
steps after the top's sign-off (section 6.2). The views check passed at both levels with the
figures of run H:

.. code-block:: text

   PASS cluster views: 3804 pin checks against flat, 0 optimistic beyond 1.0 ps, 0 unchecked by the view, 0 missing, 0 pessimistic beyond 10.0 ps, 0 timed by the view only; view minus flat from -9.3 ps (shift TT hold test_mode) to -2.1 ps (func SS hold llr_data[101]); ...
   PASS lane views: 6144 pin checks against flat, 0 optimistic beyond 1.0 ps, 0 unchecked by the view, 0 missing, 0 pessimistic beyond 10.0 ps, 0 timed by the view only; view minus flat from -7.9 ps (func TT setup g_lane[4].u_lane/scan_out[3]) to -0.6 ps (shift SS setup g_lane[6].u_lane/test_mode); ...

The cluster's views (three Liberty files and the LEF) are byte for byte
those written from run H.

The lane's layout repeats run r11: its three Liberty views and its LEF
are byte for byte those of r11's build, and its sign-off figures equal
r11's. The top's layout repeats run H with its ECO: the routed database
before the ECO (``5_2_route.odb``) and the ECO's ``6_final.odb``,
``6_final.def`` and ``6_final.v`` are byte for byte those of run H
(sha256 compared), and the top's sign-off gave run H's figures (runs,
Top run H, section 4). The top's ``record`` check passed against the
figures of run G, which ``runs/signoff.csv`` still held at 98a51c9. Its
lock check was not applicable, since the clone lies outside the
project's folder; ``signoff lock`` passes in the project.

6.2 Release runs
----------------

``signoff run --release`` ran on the same build from a second clone at
commit dd803bc, which differs from 98a51c9 only in the records of run
H, the recorded sign-off figures (run H's, equal to the build's) and
the pending list, which it empties. Each run had an output folder of
its own, so that neither emptied the folder that the other, or the
rest of ``make signoff``, read. The lane's ran while the top was laid
out, and the top's after the top's sign-off step, beside the own
checks.

.. code-block:: text

   SIGNOFF PASS siso_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siso_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports give the verdict PASS with the release bars applied and no
check left out. The top's release run read the lane's report of the
build's own lane sign-off step, at 98a51c9. The lock check was not
applicable, as in section 6.1.

6.3 Stages on content
---------------------

``make signoff SIGNOFF_CORES=8`` ran a second time in the release
build folder, in the same clone at 98a51c9, from 03:29 UTC. Its layout
steps reran nothing: the lane's step printed only ``lane views: inputs
unchanged, views kept``, the top's step printed nothing, and the final
databases kept their dates (the lane's 23:53, the top ECO's 02:07).

.. code-block:: text

   === verdicts (commit 98a51c9, 8 threads)
   lane-layout: PASS (0 min)
   siso_lane: SIGNOFF PASS (8 min)
   top-layout: PASS (0 min)
   siso_cluster: SIGNOFF PASS (27 min)
   scan-flush-lane: PASS (1 min)
   scan-flush-top: PASS (7 min)
   fourstate: PASS (0 min)
   slvt-share: PASS (0 min)
   partition-geometry: PASS (0 min)
   spine-latency: PASS (0 min)
   flat-timing-func: PASS (4 min)
   flat-timing-shift: PASS (4 min)
   handoff: PASS (3 min)
   views-check: PASS (6 min)

It ended at 04:33 UTC, after 64 minutes; CI ran beside it (section
6.4). The hand-off kept both levels' views, whose inputs had not
changed.

6.4 CI
------

CI (``.ci/run``, which calls ``make ci``) ran in a fresh clone of
commit 8f2964a (the release records on dd803bc) with an empty home
folder at 4 threads, beside the second ``make signoff``, and passed 11
of 11 steps in 27 minutes.
