.. ===========================================================================
.. top_H.rst
.. Top run H, laid out on the lane views with transition tables
.. ===========================================================================

=================================================================
Top run H: the top laid out on the lane views of commit 79e912a
=================================================================

Run H rebuilt the top from synthesis at 8 threads in the build folder of
lane r11 and run G, at commit 79e912a. ``make lane-views`` first wrote
the lane's views again from r11's database with the scripts of that
commit (transition tables, port wires and a 4 ps guard; runs, Liberty
views against flat port timing, section 3), byte for byte the trial
views that passed the views check. The top's stamps hash the lane's
views, so ``make top-final top-eco`` then ran every top stage. The
lane's layout is r11's, and the top's scripts and constraints are run
G's.

1. Placement to GDS
===================

The stages before detailed routing took 24 minutes, detailed routing 48
minutes in six iterations (4,960 violations after the first, none after
the last), and the final report and GDS 12 minutes.

Every station sat in its box after detailed placement
(``3_hops.rpt``); those of lanes 0, 1, 6 and 7, which run G's record
lists, lie within 0.2 um of run G's. Global routing ended with no
overflow, M3 at 16.9% and M5 at 20.8% of their capacity (run G: 16.8%
and 21.1%). Hold repair added 2,226 buffers after the clock tree and 109
after global routing (run G: 2,033 and 121): the guard makes every hold
check at a lane's input 4 ps more demanding.

The flow's own timing at its corners:

=========================  ==============  ==============
Stage                      Setup (ps)      Hold (ps)
=========================  ==============  ==============
After the clock tree       +10.0           +24.8
GDS (6_report)             +24.0           +9.5
Run G, GDS                 +3.2            +9.1
=========================  ==============  ==============

2. ECO
======

The ECO found no path within 20 ps of setup, so no cell took its LVT
twin, and it buffered two nets near the slew limit (lane 0's
``clipped_llr[13]`` and lane 1's ``clipped_valid``), four nets to route
again. Its detailed routing stopped 22 minutes in, in the third
iteration, with

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[5\].u_clip_station/out_llr\[2\]$_SDFF_PN1_/D does not have access point

on a flop of lane 5's clip station, about 180 um from either buffer, on
a net that the ECO had not touched. The ECO now reads such a pin from
its own log, removes the wires of its net too and routes again, up to
three times (commit 9c258b1). Its second run met the same error at the
same point, and the retry stopped at once: it had stripped the escapes
from the pin's name, which the database keeps, so ``findITerm`` found no
pin. A session on the routed database found the pin under the name as
logged and not under the stripped one. With that fixed (commit
9c49250), ``make top-eco`` ran a third time. The retry then worked as
written: after the error the session removed the wires of the pin's net
(``g_lane\[5\].u_clip_station/_021_``) and routed again, and routing
went on from a new first iteration (118 violations, then 102). In the
third iteration it stopped on the next flop of the same station:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[5\].u_clip_station/out_llr\[1\]$_SDFF_PN1_/D does not have access point
   ECO: routing again after DRT-1231 on g_lane\[5\].u_clip_station/out_llr\[1\]$_SDFF_PN1_/D, without the wires of g_lane\[5\].u_clip_station/_022_

Each retry takes about 40 minutes to reach that iteration, and the ECO
allows three, so the run was stopped at 22:09 while the second retry was
in its first iteration. Run H has no routed ECO, no sign-off and no
views check. The cause of the lost access points was not found: the
ECO holds every placed cell locked while it legalises its two buffers,
removes the fillers before routing and places them after, and the flow's
own detailed routing of the same database had ended with no violation.
Two flops of one clip station, far from both buffers, lost theirs in
turn. The routed database holds no metal fill (0 fill shapes in
``6_final.odb``), so fill is not the cause. The flow's own call was
``detailed_route ... -droute_end_iter 64 -verbose 1``, and the ECO's
differs only in the end iteration, which it leaves at the default. The
ECO session does not set the routing layers (M2 to M7 in the flow) before
``global_route -start_incremental``. That was not tested.

3. ECO routing the whole top
============================

The flow's own detailed routing of the same database, from its global
routes, had ended with no violation, and each incremental round took as
long as that routing. The ECO therefore now removes the wires of every
net once its buffers are in, keeps the global routes, and routes the
whole top with the flow's arguments (commit 98a51c9). The retry on
DRT-1231 is gone.

``make top-eco`` ran at 8 threads on run H's routed database in 54 min
30 s. The session found the same two nets and buffered them as before,
removed the wires of 21,278 nets, and detailed routing took 45 min 28 s:
4,847 violations after the first iteration, then 486, 207, 6 and none
after the fifth, with 152,386 um of wire (run H before the ECO: 4,960
after the first iteration of the flow's routing, none after the sixth).
After routing, in the ECO session's own timing on its extracted wires:

=========================================  ==============
Figure                                     After the ECO
=========================================  ==============
Setup, worst (ps)                          +23.0
Hold, worst (ps)                           +10.3
Input pins over the slew limit             0 (1 before)
Worst register clock-pin slew, SS (ps)     38.2
=========================================  ==============

4. Sign-off
===========

``signoff run signoff/siso_cluster.toml --record`` ran on the ECO's
layout at commit 98a51c9 and gave SIGNOFF PASS (29 checks passed; not
applicable: frozen, antenna, rebuilt, faults, record). It recorded its
figures in ``runs/signoff.csv``.

======================================  ==============  ==============
Figure (sign-off)                       G with ECO 2    H with ECO
======================================  ==============  ==============
Setup, func, SS (ps)                    +31.5           +23.0
Hold, func and shift, FF (ps)           +14.7           +10.3
Setup, shift, SS (ns)                   +3.30           +3.32
Clock-pin slew at TT (ps)               29.3            32.5
Port skew at SS, func (ps, limit 50)    15.2            9.3
Static drop VDD / VSS                   0.85% / 0.96%   0.85% / 0.96%
Power (mW, estimate)                    411.0           411.1
Cell area of the spine (um2)            2785            2801
Routed wire (um)                        152,322         152,387
Timed endpoints                         11,218          11,218
DRC (deck, gds), LVS, routing           pass            pass
======================================  ==============  ==============

The worst setup path runs from ``beat_q[13]`` into lane 1's noise
scaler, and the worst hold path from lane 2's scaler into its pair
station, both between spine registers. Hold is 4.4 ps below run G's.
The lane views' guard of 4 ps makes every hold check at a lane's input
that much more demanding, but the worst hold path does not pass a lane,
so the guard does not explain it; the cause was not studied.

5. Views
========

``make top-views`` wrote the cluster's views from the ECO's layout with
the scripts of commit 98a51c9, one session a corner, and ``make
views-check`` then passed at both levels:

.. code-block:: text

   PASS cluster views: 3804 pin checks against flat, 0 optimistic beyond 1.0 ps, 0 unchecked by the view, 0 missing, 0 pessimistic beyond 10.0 ps, 0 timed by the view only; view minus flat from -9.3 ps (shift TT hold test_mode) to -2.1 ps (func SS hold llr_data[101]); ...
   PASS lane views: 6144 pin checks against flat, 0 optimistic beyond 1.0 ps, 0 unchecked by the view, 0 missing, 0 pessimistic beyond 10.0 ps, 0 timed by the view only; view minus flat from -7.9 ps (func TT setup g_lane[4].u_lane/scan_out[3]) to -0.6 ps (shift SS setup g_lane[6].u_lane/test_mode); ...
   views-check: 3 passed, 0 failed

This is the first top laid out on the corrected lane views that the
views check has judged.
