.. ===========================================================================
.. flat_release.rst
.. Flat timing of the release layouts with every loaded net annotated
.. ===========================================================================

==================================================================
Flat timing of the release layouts with every loaded net annotated
==================================================================

1. Change
=========

The flat timing check counts the drivers that OpenSTA's parasitic
annotation report lists after it has read the top's SPEF and each lane
instance's SPEF. Up to commit d8ecbc9 its annotation item passed while
at most 20 drivers of loaded nets had no parasitics and at most 20 had
only part of them, and it counted the loads listed under a partially
annotated driver as drivers of their own. From commit 905663a the item
fails on any driver of a loaded net that has no parasitics or only part
of them. A driver counts as loaded when the timing graph has a wire edge
from it, which reaches its loads across the partition pins. Drivers
without a load are left out, and each is listed by name in the session's
``unannotated.rpt``. No driver is excused by name. A line of the report
that the check does not understand, a name that is not one pin of the
design, or listed counts that differ from the report's own stop the
check as unable to run.

2. Runs
=======

The layouts are the release layouts of version 1.1 (lane run r11, top
run H with its ECO), rebuilt on a new machine from an empty build
folder, at 8 threads:

1. ``make lane-final lane-views top-final top-eco NUM_CORES=8``, started
   at commit 452fab4; commits d8ecbc9 and 905663a, which change
   documents and checks only, landed while the lane was in synthesis. It
   took 85 min. That one invocation read the lane's GDS name before the
   lane existed, so its top GDS left the lane cell empty (section 5).
2. ``make signoff SIGNOFF_CORES=8`` at commit 905663a. The lane's
   stages were current. The top's final stage and its ECO ran again,
   since the lane's database now entered their stamps (22 min). Every
   other step ran as listed below, 65 min in all. Both sign-off runs
   passed their lock check.

Both sign-off runs give the figures recorded for release 1.1 in
``runs/signoff.csv``, every figure to the digits recorded there.

========================  ==========================  =====================
Step                      Verdict                     Time (min)
========================  ==========================  =====================
siso_lane                 SIGNOFF PASS, 29 checks     4
top-layout                PASS                        22
siso_cluster              SIGNOFF PASS, 30 checks     11
scan-flush-lane           PASS                        0
scan-flush-top            PASS                        4
fourstate                 PASS                        0
slvt-share                PASS                        0
partition-geometry        PASS                        0
spine-latency             PASS                        0
flat-timing-func          PASS, 20 of 20 items        2
flat-timing-shift         PASS, 20 of 20 items        2
handoff                   PASS                        14
views-check               PASS                        4
========================  ==========================  =====================

The lane's sign-off gives setup +11.9 ps at SS and hold +12.1 ps at FF,
the top's +23.0 ps and +10.3 ps.

3. Annotation
=============

Each of the four sessions that carry the verdict (modes func and shift,
SS and FF) read the top's SPEF and the lane's SPEF for each of the
eight instances, with no read error and no unmatched name.

=========  ======  ==================  ==================  ==================
Mode       Corner  Loaded, no          Loaded, part of     Without a load,
                   parasitics          them                left out
=========  ======  ==================  ==================  ==================
func       SS      0                   0                   898
func       FF      0                   0                   898
shift      SS      0                   0                   898
shift      FF      0                   0                   898
=========  ======  ==================  ==================  ==================

The 898 drivers without a load are the outputs of the clock trees'
dummy loads (``clkload*``): 108 in each lane and 34 in the spine. A
lane read alone with its own SPEF gives the same 108 and no other.

4. Figures
==========

Worst slack of each class in ps, with the port delays counted from the
spine's registers as in the top's sign-off (mean clock arrival 566.5 ps
over 2,072 registers at SS, 325.5 ps at FF). No endpoint fails, and
every register has a clock arrival in both modes.

=======================  ============  ============  ============  ============
Class                    func, SS      func, FF      shift, SS     shift, FF
                         setup         hold          setup         hold
=======================  ============  ============  ============  ============
Whole cluster            +11.9         +11.4         +3323.5       +11.4
Into the lanes           +170.8        +24.9         +3323.5       +24.9
Out of the lanes         +346.5        +59.1         +9346.5       +59.1
Inside a lane            +11.9         +12.1         +9011.9       +12.1
Inside the spine         +23.0         +11.4         +9023.0       +11.4
From the ports           +170.8        +24.9         +3323.5       +24.9
To the ports             +259.4        +51.0         +5209.4       +51.0
=======================  ============  ============  ============  ============

Counted from every register (580.9 ps over 15,152 at SS, 351.4 ps at
FF), the ports give +149.9 ps in and +280.3 ps out at SS in mode func,
and +47.7 ps and +28.2 ps hold at FF.

5. Bad input
============

``make flat-timing-bad-annotation`` copies the lane's SS SPEF without
the first net that a cell output drives into a cell input, reads lane 3
with that copy and the other seven lanes with the lane's own, and runs
the check in mode func at SS with the spine reference. The target passes
only if the check fails its annotation item on exactly that one driver
and still runs to its end. In the release layouts the net cut is that of
``_22075_/Y``.

=================================  =================================================  ==============
Check                              Check's line                                       Target
=================================  =================================================  ==============
d8ecbc9 (allowance of 20)          PASS SS annotation: 1 drivers of loaded nets        fails
                                   unannotated and 0 partially (at most 20 each)
905663a                            FAIL SS annotation: 1 drivers of loaded nets        passes
                                   without parasitics and 0 with only part of them,
                                   first: ``g_lane[3].u_lane/_22075_/Y``
=================================  =================================================  ==============

The run at d8ecbc9 took that commit's ``checks/flat_timing.py`` and its
Tcl script from a work tree of that commit, through the target's
``FLAT_TIMING`` setting; the target itself is that of 905663a.

The four earlier bad-input targets (``flat-timing-bad``,
``flat-timing-bad-spine``, ``flat-timing-bad-sdc`` and
``flat-timing-bad-clocks``) ran on the same layouts with the check of
905663a, and each saw the check fail as it should.

6. Make rules
=============

``flow/siso_cluster.mk`` takes the lane's GDS, and the lane database
that the top's final stage hashes, by a ``wildcard`` that make expands
when it reads the file. One invocation that lays both levels from an
empty build folder, as in run 1 of section 2, therefore gives the top a
GDS whose lane cell is empty, and a final stamp without the lane's
database. The next invocation finds the stamp changed and lays the
final stage and the ECO again, as ``make signoff`` did here. ``make
signoff`` runs each level's layout in an invocation of its own, so from
an empty build folder it does not meet this. The rule is unchanged, and
the weakness is listed in the README.

7. Not run
==========

A typical corner, in either mode. The SRAMs have typical views only,
derated by 10% at both corners, as in the sign-off.
