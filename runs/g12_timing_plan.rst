.. ===========================================================================
.. g12_timing_plan.rst
.. Release 1.1 layouts timed at the g12 period
.. ===========================================================================

=====================================================
Grade g12 timing plan: release 1.1 timed at 0.833 ns
=====================================================

Speed grade g12 runs the cluster at 1.2 GHz (833 ps). Before any layout
is run for it, the release 1.1 layouts of both levels were timed at that
period with the grade's sign-off constraints, to see which paths fail
and by how much. No layout stage was run and no database was written.

1. Sessions
===========

Every session loads one level's routed database from the release build
of commit 98a51c9, the ASAP7 libraries of one corner (RVT and LVT, with
the SRAM macros' typical views), the level's SPEF and the grade's SDC in
mode ``func``. The lane's database is
``build/siso_lane/results/asap7/siso_lane/base/6_final.odb`` and the
top's is ``build/siso_cluster/results/asap7/siso_cluster/eco/6_final.odb``,
each with the ``6_final.spef`` beside it. At the top the lanes are hard
macros, timed through the release lane views ``siso_lane_slow.lib`` and
``siso_lane_fast.lib``.

The session follows the sign-off's timing step. The SPEF is read before
the SDC, because ``at_mean_arrival`` needs the propagated tree, and read
again after it. Clocks are propagated and the analysis is on-chip
variation. The SDC's derates apply: 5% on cells and nets, 10% on the
SRAM macros. The kit's ICG arc condition ``ENA + !ENA*SE`` is removed in
a copy of the SEQ libraries, as the sign-off does, because with SE held
at 0 it disables the gate's CLK to GCLK arc.

The commands, from the repository, with ``B`` the release build folder
and ``C`` the ``constraints`` folder:

.. code-block:: text

   FLOW_HOME=/opt/orfs/flow GRADE_LEVEL=siso_lane GRADE_CORNER=slow GRADE_ACS_LOOP=1 \
     GRADE_ODB=$B/siso_lane/results/asap7/siso_lane/base/6_final.odb \
     GRADE_SPEF=$B/siso_lane/results/asap7/siso_lane/base/6_final.spef \
     GRADE_SDC=$C/siso_lane_g12.sdc GRADE_OUT=OUT/lane_slow \
     openroad -no_splash -no_init -threads 4 -exit flow/scripts/grade_timing_plan.tcl
   FLOW_HOME=/opt/orfs/flow GRADE_LEVEL=siso_cluster GRADE_CORNER=slow \
     GRADE_ODB=$B/siso_cluster/results/asap7/siso_cluster/eco/6_final.odb \
     GRADE_SPEF=$B/siso_cluster/results/asap7/siso_cluster/eco/6_final.spef \
     GRADE_LANE_LIB=$B/siso_lane/views/siso_lane_slow.lib \
     GRADE_SDC=$C/siso_cluster_g12.sdc GRADE_OUT=OUT/cluster_slow \
     openroad -no_splash -no_init -threads 4 -exit flow/scripts/grade_timing_plan.tcl
   python3 flow/scripts/grade_timing_plan.py --level siso_lane OUT/lane_slow/setup.tsv
   python3 flow/scripts/grade_timing_plan.py --level siso_cluster OUT/cluster_slow/setup.tsv

The FF sessions are the same with ``GRADE_CORNER=fast`` and the fast lane
view. Each session took about 35 s.

The same sessions with the release constraints at 1.0 ns give the
sign-off's figures, so the session loads what the sign-off loaded.

========================  ===============  ===============  ==========
Level, corner             This session     Sign-off 1.1     Endpoints
========================  ===============  ===============  ==========
Lane, setup SS            +11.9 ps         +11.9 ps         3,597
Lane, hold FF             +12.1 ps         +12.1 ps         3,597
Cluster, setup SS         +23.0 ps         +23.0 ps         4,565
Cluster, hold FF          +10.3 ps         +10.3 ps         4,565
========================  ===============  ===============  ==========

2. Classes
==========

The classifier places each failing endpoint by the instance paths of its
worst path's startpoint and endpoint. A lane path that runs from one unit
into another is counted in the unit that captures it. At the top, ports
and lane-view arcs are taken first, then paths from the configuration
parser into a scaler, then paths between bus stations (the south input
and output registers, scalers, pair, lane and clip stations, alignment
stages and the drop window). Everything else is listed as other.

2.1 Lane
--------

The lane at SS and 833 ps has 467 failing setup endpoints of 3,597, with
WNS -155.1 ps and TNS -45,162.4 ps.

============================================  ========  ===================
Class                                         Failing   Worst deficit (ps)
============================================  ========  ===================
Branch-metric units (siso_bmu)                210       155.1
Add-compare-select recursions (siso_acs)      181       144.0
LLR unit (siso_llr)                           74        149.0
SRAM read paths (from a macro)                0         -
SRAM write paths (into a macro)               0         -
Window control (siso_window_ctrl)             0         -
Ports                                         0         -
Other                                         2         8.9
============================================  ========  ===================

The BMU count holds all three instances (forward, backward and warm-up),
and 57 of its endpoints fail on paths from the symbol store's read
registers. The ACS count holds all three recursions, and on 112 of its
endpoints the worst path starts at ``u_window_ctrl.pass_start``, the
start select that fans out to every metric register. No failing path
starts or ends on an SRAM macro. The two others are clock-gate enables:

.. code-block:: text

   -8.9  rst_q$_DFF_P_/QN  ->  u_gate_backward_bmu.u_icg/ENA
   -6.9  rst_q$_DFF_P_/QN  ->  u_gate_symbol.u_icg/ENA

2.2 Cluster
-----------

The cluster at SS and 833 ps has 131 failing setup endpoints of 4,565,
with WNS -144.0 ps and TNS -10,754.4 ps. Every one ends in the south
strip or in a station.

============================================  ========  ===================
Class                                         Failing   Worst deficit (ps)
============================================  ========  ===================
Parser to scaler                              54        139.5
Bus hops                                      69        144.0
Ports                                         0         -
Lane-view arcs                                0         -
Other                                         8         91.9
============================================  ========  ===================

All 69 bus hops run from the south input register (``beat_i``,
``beat_q``) into a scaler's first register stage, like the 54 paths from
the parser. Both classes end on the same multiplier registers
(``high_*_1``, ``low_*_1``), and the split between them only follows
which of the two inputs is later. The eight others are the south reset
register's synchronous reset of the far stations' ``out_valid``, in
lanes 4 to 7:

.. code-block:: text

   -91.9  south_rst_n$_DFF_P_/QN  ->  g_lane[6].u_clip_station/out_valid$_SDFF_PN0_/D
   -90.8  south_rst_n$_DFF_P_/QN  ->  g_lane[7].u_clip_station/out_valid$_SDFF_PN0_/D
   -76.5  south_rst_n$_DFF_P_/QN  ->  g_lane[6].u_pair_in/out_valid$_SDFF_PN0_/D
   -74.0  south_rst_n$_DFF_P_/QN  ->  g_lane[7].u_pair_in/out_valid$_SDFF_PN0_/D
   -70.7  south_rst_n$_DFF_P_/QN  ->  g_lane[7].u_lane_in/out_valid$_SDFF_PN0_/D
   -70.4  south_rst_n$_DFF_P_/QN  ->  g_lane[6].u_lane_in/out_valid$_SDFF_PN0_/D
   -56.6  south_rst_n$_DFF_P_/QN  ->  g_lane[4].u_clip_station/out_valid$_SDFF_PN0_/D
   -56.4  south_rst_n$_DFF_P_/QN  ->  g_lane[5].u_clip_station/out_valid$_SDFF_PN0_/D

2.3 Hold
--------

Hold at FF does not change with the period. The table gives both levels
at 833 ps.

==========  ==========  ==========  ==============
Level       Endpoints   Failing     Worst hold
==========  ==========  ==========  ==============
Lane        3,597       0           +12.1 ps
Cluster     4,565       0           +10.3 ps
==========  ==========  ==========  ==============

3. ACS loop
===========

The recursion runs from a state-metric register (``metrics``) through
the start select, the comparison's difference ``first + ~second +
delta``, the select and back into the metric register. The RTL has no
normalisation stage, since the metrics wrap and the comparison is made
modulo 256. The worst recursion is the backward one (forward -83.6 ps,
warm-up -54.2 ps, backward -143.2 ps at 833 ps). Its worst loop path runs
from ``u_backward_acs.metrics[24]`` to ``metrics[50]`` through 18 cells.
The worst path from a register into itself (``metrics[1]``, 19 cells)
has -95.3 ps.

The SLVT column swaps every cell of that worst path to its SLVT twin,
the two registers included, in the session only, and times the same pins
again. The setup requirement is the library setup time. The time
available is the capture edge less uncertainty and setup, with the clock
skew and the reconvergence credit, counted from the launch clock pin.

====================================  ==============  ==============
Figure (SS, 833 ps)                   RVT/LVT         All SLVT
====================================  ==============  ==============
Data path, clock pin to D (ps)        921.4           625.2
Library setup time (ps)               24.5            14.7
Setup uncertainty (ps)                30.0            30.0
Reconvergence credit (ps)             45.0            45.0
Time available (ps)                   778.2           788.0
Slack (ps)                            -143.2          +162.8
====================================  ==============  ==============

The path holds the launch register, 18 logic cells and the capture
register:

.. code-block:: text

   SDFHx1_R (metrics[24]), HB4xp67_R (hold3104), AND2x2_R, AO21x2_L,
   MAJx2_R, OR4x1_L, AO21x1_R, MAJx2_L, AO21x1_R, AO21x1_R, OA211x2_L,
   OAI21x1_R, AND4x1_L, INVx1_R, AO22x1_L, XOR2x2_L, NOR2x1_R, AO21x1_R,
   AND2x2_R, SDFHx1_R (metrics[50])

The second cell is a hold buffer on the launch register's output. It
takes 121.0 ps of the 921.4 ps as laid out and 70.3 ps in SLVT. With
only this path swapped, the recursion's worst loop moves to
``metrics[8]`` to ``metrics[21]`` at -139.8 ps, so the figure above is
the bound of one path, not of the recursion.

4. Worst paths
==============

The five worst setup endpoints of each level at SS come from the
sessions' ``setup.rpt``. The data path counts from the launch clock pin.

.. code-block:: text

   Lane
   -155.1  u_backward_bmu.level_metric_2[1][10] -> u_backward_bmu.subset_deltas[5]   16 levels, 905.6 ps
   -154.6  u_backward_bmu.level_metric_2[1][10] -> u_backward_bmu.subset_deltas[4]   16 levels, 916.6 ps
   -150.4  u_backward_bmu.level_metric_2[1][10] -> u_backward_bmu.subset_deltas[10]  18 levels, 899.3 ps
   -149.0  u_llr.branch_best_4[2][2] -> u_llr.best_5[5][3]                           21 levels, 899.1 ps
   -148.4  u_llr.branch_best_4[2][2] -> u_llr.best_5[5][2]                           21 levels, 913.0 ps

   Cluster
   -144.0  beat_q[13] -> g_lane[1].u_scaler/high_q_1[8]                17 levels, 890.0 ps
   -139.5  u_cfg_parser/scale[26] -> g_lane[3].u_scaler/low_q_1[12]    17 levels, 886.4 ps
   -138.6  beat_q[13] -> g_lane[1].u_scaler/high_q_1[11]               17 levels, 884.9 ps
   -136.5  u_cfg_parser/scale[26] -> g_lane[3].u_scaler/low_q_1[11]    17 levels, 886.5 ps
   -133.8  beat_q[13] -> g_lane[1].u_scaler/high_q_1[12]               17 levels, 879.6 ps

5. Not run
==========

* Only mode ``func`` and the corners SS (setup) and FF (hold) were
  timed. Mode ``shift``, the TT corner, and the sign-off's other checks
  (slew, capacitance, pulse width, port skew) were not run at 833 ps.
* The top was timed through the 1.1 lane views, which were written for
  1.0 ns. Lane-internal paths are covered by the lane session only.
* The SLVT figures swap one path's cells in the timer. Placement,
  legality, leakage and the other paths of the recursion were not
  looked at, and the parasitics stay those of the RVT/LVT layout.
* 108 lane drivers and 34 top drivers have no parasitics in the SPEF.
  They were not examined, and the 1.0 ns sessions match the sign-off with
  them.
