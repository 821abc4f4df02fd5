.. ===========================================================================
.. top_hold_study.rst
.. Worst top hold path of release 1.1 against runs G and 1.0
.. ===========================================================================

===========================================================
Top hold study: lane 2's scaler into its pair station
===========================================================

Release 1.1's top (run H with its ECO) signs off with a worst hold slack
of +10.3 ps at FF, on the path from ``g_lane[2].u_scaler/out_i[6]$_SDFF_PN1_``
to ``g_lane[2].u_pair_in/out_data[6]$_DFF_P_``. Both are spine registers.
The launch register sits on the south strip's tree (``clk_regs``, behind
eleven CTS delay buffers), and the capture register on pair 1's station
tree, behind the lane trunk, lane leaf 1, two station delay buffers and
``station_clock_root_1``. The capture clock arrives about 70 ps after the
launch clock, so the path holds only through its data delay of about 90
ps: the scaler's inverter and the two long-wire buffers that placement
repair put in (``wire1080`` and ``wire1079``), over about 150 um of wire.
No hold buffer lies on this path in any database below.

Release 1.0's worst hold was +15.2 ps and run G's with its second ECO
+14.7 ps, each on a different path. This record compares the path itself.

1. Sessions
===========

Each database was timed in an OpenSTA session of its own
(``flow/scripts/hold_path_compare.tcl``) at FF, with the ASAP7 BC
libraries (RVT and LVT), the lane's fast view of release 1.1,
``constraints/siso_cluster.sdc`` in mode func, propagated clocks and
on-chip variation, as the sign-off's timing session does. It writes the
worst hold path and the path between the two registers, both with
``-format full_clock_expanded -fields {slew cap input_pins fanout}``.
The command for the release layout, from the repository's root, with
``BUILD`` the release build folder:

.. code-block:: text

   HOLD_ODB=$BUILD/siso_cluster/results/asap7/siso_cluster/eco/6_final.odb \
   HOLD_SPEF=$BUILD/siso_cluster/results/asap7/siso_cluster/eco/6_final.spef HOLD_ESTIMATE= \
   HOLD_LANE_LIB=$BUILD/siso_lane/views/siso_lane_fast.lib HOLD_SDC=constraints/siso_cluster.sdc \
   HOLD_FROM='g_lane[2].u_scaler/out_i[6]$_SDFF_PN1_' \
   HOLD_TO='g_lane[2].u_pair_in/out_data[6]$_DFF_P_' HOLD_OUT=work \
   openroad -no_splash -no_init -threads 2 -exit flow/scripts/hold_path_compare.tcl

The databases were these, all under ``siso_cluster/results/asap7/siso_cluster``
of their build folder unless the table says otherwise.

=============  ==============================================  ===================================
Database       Layout                                          Parasitics
=============  ==============================================  ===================================
1.1 (H, ECO)   release build, ``eco/6_final.odb``              ``eco/6_final.spef``
H, routed      release build, ``base/6_final.odb``             ``base/6_final.spef``
H, global rt.  release build, ``base/5_1_grt.odb``             estimated, global routes
H, tree        release build, ``base/4_cts.odb``               estimated, placement
G, ECO 2       sign-off output of G's second ECO, layout       that sign-off's FF extraction
G, ECO 1       G's build, ``eco/6_final.odb`` (first ECO)      ``eco/6_final.spef``
G, routed      G's build, ``base/6_final.odb``                 ``base/6_final.spef``
G, global rt.  G's build, ``base/5_1_grt.odb``                 estimated, global routes
G, tree        G's build, ``base/4_cts.odb``                   estimated, placement
=============  ==============================================  ===================================

The session gives the sign-off's figures to the last digit where both
exist. On 1.1 it gives +10.296 ps for this path, which is also the
worst. On G with ECO 2 it gives +27.361 ps for this path and +14.686 ps
worst, although G's own lane views no longer exist and 1.1's were read.
The path passes no lane. Estimated stages use the platform's layer RC
with clock wires on M5 and show the trend only, since the flow's own
sessions there time two corners on the flow's SDC.

2. The path in each database
============================

The table splits each path's slack into its parts, in ps. Launch and
capture are the clock arrivals at the two CLK pins, data cells and wires
add up to the time from the launch CLK pin to the D pin, and hold is the
library hold time. The clock uncertainty is 8 ps and the reconvergence
credit -2.2 to -2.5 ps in every row.

=============  ========  ==========  ==========  =========  ========  =========
Database       Launch    Data cells  Data wires  Capture    Hold      Slack
=============  ========  ==========  ==========  =========  ========  =========
1.1 (H, ECO)   297.60    78.94       10.37       368.82     2.05      +10.30
H, routed      297.63    78.73       10.37       369.05     2.47      +9.47
H, global rt.  313.51    85.23       17.80       384.05     0.98      +25.96
H, tree        305.05    89.61       24.58       372.68     0.19      +40.81
G, ECO 2       300.27    80.86       18.62       366.77     -0.14     +27.36
G, ECO 1       300.27    80.86       18.62       366.77     -0.14     +27.36
G, routed      299.11    80.99       17.31       372.02     -0.20     +19.86
G, global rt.  313.18    85.20       18.64       382.02     0.05      +29.39
G, tree        306.33    89.61       24.18       371.62     -0.27     +43.23
=============  ========  ==========  ==========  =========  ========  =========

From G with ECO 2 to 1.1 the path lost 17.1 ps, in the parts below.

==================================================  ==========
Part (1.1 minus G with ECO 2)                       Slack (ps)
==================================================  ==========
Launch clock, 2.67 ps earlier                       -2.67
Capture clock, 2.05 ps later                        -2.05
Data cells                                          -1.92
Data wires                                          -8.25
Library hold time                                   -2.19
Reconvergence credit                                +0.02
Hold buffers (none in either)                       0
Total                                               -17.06
==================================================  ==========

3. Cause
========

Most of the loss is on one net, ``g_lane[2].u_pair_in/net1078``, from
``wire1079`` to the station flop's D pin, about 55 um, mostly on M3. In
run G's route it ran beside ``net1076``, another bit of the same station,
and the clock net out of the port buffer. In 1.1's route it has no
neighbour. The table gives the wire capacitance of the two long nets of
the path in the two extractions, in fF, and their routed length. Of G's
coupling on ``net1078``, 4.18 fF is to ``net1076`` and 1.47 fF to the
clock net ``net1457``.

==========  ==========  ========  ==========  ========  ===========
Net         Database    Total     Ground      Coupling  Length (um)
==========  ==========  ========  ==========  ========  ===========
net1078     G, ECO 2    9.12      3.46        5.65      57.8
net1078     1.1         4.60      4.60        0.00      53.6
net1079     G, ECO 2    12.60     8.61        3.98      89.1
net1079     1.1         10.49     10.40       0.09      90.4
==========  ==========  ========  ==========  ========  ===========

In the path reports, the wire into the D pin went from 10.3 to 3.8 ps and
the slew at D from 36.6 to 15.2 ps, and the faster edge raises the flop's
hold time from -0.1 to +2.1 ps:

.. code-block:: text

   G, ECO 2   36.6498   10.3401  399.7468 v g_lane[2].u_pair_in/out_data[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.1        15.1573    3.7643  386.9043 v g_lane[2].u_pair_in/out_data[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The lighter loads also make each cell of the path faster (1.9 ps). The
clock parts are small. The launch flop hangs on the strip's leaf
``clkbuf_leaf_8_clk_regs`` in 1.1 and ``clkbuf_leaf_7_clk_regs`` in G.
The capture path differs by at most 1.8 ps a stage (the last wire, to
the station flop's CLK pin), spread along the trunk and the station
tree. Both databases have the same tree structure (eleven delay buffers
on the strip side, two station delay buffers and three levels under the
station root).

The difference comes from the detailed routes of the two layouts, not
from a setting of the flow. Each step was ruled out as follows:

* The whole-top ECO route of 1.1 routed the path's four data nets as
  run H's own detailed routing had, to within 0.03 um of length, and
  the two long nets to within 0.002 fF. The path gained 0.8 ps in it
  (+9.47 to +10.30 ps).
* The clock tree is built alike in G and H, and its parts account for
  4.7 of the 17.1 ps.
* Hold repair ran with the same 25 ps margin in both and put no buffer on
  this path. At global route the session's estimate gave it +26.0 ps in H
  and +29.4 ps in G, above the margin, with the last net estimated at 9.2
  and 10.0 fF of load. Routing then took 16.5 ps from H's path and 9.5 ps
  from G's.
* The corrected lane views do not time this path (no lane on it), and
  reading 1.1's views on G's layout gave G's sign-off figures. Run H was
  laid out from synthesis on them, so its placement differs slightly
  (``wire1080`` 1.6 um west of G's) and its detailed routes differ with
  it.

The loss is route-to-route variation on a path whose clock skew leaves it
little margin. Over the 4,565 func hold endpoints at FF that both
sign-offs time, 1.1 minus G averages -1.4 ps with a standard deviation of
7.3 ps. G's own worst endpoint (lane 3's clip station SI pin, +14.7 ps)
is at +22.3 ps in 1.1. Endpoints under 20 ps number 6 in G and 8 in 1.1.

G's +27.4 ps itself rests on G's ECO. Its detailed routing visits the
whole die and changed other wires than its four nets, and the capture
clock's first net, from the port buffer ``wire1458`` to ``wire1457``,
came out 3.9 ps faster. The path gained 7.5 ps from G routed to G with
ECO 1.

4. Against release 1.0
======================

No database of release 1.0 (run F with ECO) is on this machine. Every
top build folder found holds run H, run G or the early stages of CI, so
this path could not be timed on 1.0. The record of worst sign-off paths
gives only the start and end of 1.0's worst hold path, from
``g_lane[5].u_pair_in/out_data[15]`` to
``g_lane[7].u_clip_station/out_llr[2]``, at +15.2 ps. Lane 2's path was
therefore at +15.2 ps or more in 1.0, and its loss to 1.1 is at least
4.9 ps but cannot be given exactly. The 4.9 ps is the gap between the
worst paths of two layouts, not a loss on one path. Run F also left the
stations to the placer along the spine, where run G and later hold them
to the bus plan's boxes, so the path's wires in 1.0 were not those of G
or H.

5. Not run, not compared, weaknesses
====================================

* Release 1.0's path could not be timed (section 4).
* G with ECO 2 has no flow build left, so its row uses the sign-off's
  export and extraction. On 1.1 the sign-off's extraction differs from
  the ECO's own SPEF only in its header and the cell names of a few
  instances.
* Mode shift was not timed here. Sign-off gives the same worst hold
  (+10.3 ps) in both modes on 1.1.
* The estimated rows use this session's RC model, not the flow's two
  corner session, so they were not compared with the flow's repair
  decisions figure by figure.
* OpenSTA counts coupling capacitance as grounded, with no switching
  neighbour. G's +27.4 ps on this path leaned on 5.65 fF of coupling,
  which is optimistic for hold.
* The flow's last hold repair runs on global-route estimates. From the
  global routes to the routed layout this path lost 16.5 ps in H (9.5
  ps in G), and the 25 ps margin left it at +9.5 ps. Hold repair on
  the extracted routed layout was not tried.
