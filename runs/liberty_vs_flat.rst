.. ===========================================================================
.. liberty_vs_flat.rst
.. Cluster Liberty view against flat timing at the ports
.. ===========================================================================

=============================================
Cluster Liberty view against flat port timing
=============================================

The hand-off Liberty views of the cluster (siso_cluster_slow.lib and
siso_cluster_fast.lib, written by write_timing_model from the routed top
of run F) were timed against a flat session of the same layout, port
group by port group, in mode func.

1. Method
=========

On the Liberty side, a wrapper netlist instantiates siso_cluster with
every port brought out. The sessions read the view of the corner, the
kit's SS or FF buffer library for the driving cell, and the hand-off
SDC of that corner (siso_cluster_func_slow.sdc or
siso_cluster_func_fast.sdc), applied to the wrapper's ports. On the
flat side, both netlists, each lane's SPEF by instance path, the top's
SPEF and the sign-off constraints in mode func were loaded as
``make flat-timing`` loads them, and the same per-group reports were
added. Each port group took the worst path of find_timing_paths, from
the group for inputs and to the group for outputs, as setup at SS and
as hold at FF. Every sta session ran on one thread and finished within
four minutes. The arc column gives the worst raw value of the group
read from the view: the setup_rising or hold_rising constraint of an
input, and the rising_edge delay of an output at the 10 fF port load.
The difference is the Liberty slack minus the flat slack.

scan_en and test_mode are held at 0 by case analysis in mode func, so
neither view has a path from them. The views still carry their arcs,
because the views were written with the flow constraints, which have
no case analysis.

2. Results
==========

The table below gives setup at SS in ps.

============  ==========  =============  ==========  ==========
Port group    View arc    Liberty slack  Flat slack  Difference
============  ==========  =============  ==========  ==========
sym_valid     -358.7      +925.5         +265.7      +659.8
sym_cfg       -370.5      +945.2         +289.3      +655.9
sym_i         -317.4      +892.2         +233.2      +659.0
sym_q         -316.1      +891.0         +232.0      +659.0
rst_n         -303.9      +878.2         +218.4      +659.8
scan_en       +2027.8     no path        no path     n/a
test_mode     +156.9      no path        no path     n/a
scan_in       -216.5      +788.5         +108.5      +680.0
llr_valid     768.4       -296.9         +315.5      -612.4
llr_data      779.5       -308.1         +304.1      -612.2
scan_out      761.1       -286.8         +326.0      -612.8
============  ==========  =============  ==========  ==========

The table below gives hold at FF in ps.

============  ==========  =============  ==========  ==========
Port group    View arc    Liberty slack  Flat slack  Difference
============  ==========  =============  ==========  ==========
sym_valid     244.8       -252.5         +50.4       -302.9
sym_cfg       248.8       -259.6         +43.3       -302.9
sym_i         248.7       -259.3         +43.2       -302.5
sym_q         246.4       -257.0         +45.0       -302.0
rst_n         234.2       -244.8         +57.1       -301.9
scan_en       235.9       no path        no path     n/a
test_mode     175.5       no path        no path     n/a
scan_in       230.7       -240.1         +66.0       -306.1
llr_valid     406.5       +382.4         +51.6       +330.8
llr_data      391.6       +367.4         +36.1       +331.3
scan_out      398.6       +373.8         +42.1       +331.7
============  ==========  =============  ==========  ==========

The flat figures agree with the flat timing of run F (from the inputs
+108.5 ps at SS and +43.2 ps at FF, to the outputs +304.1 ps and
+36.1 ps). With the hand-off SDC, the view fails output setup at SS and
input hold at FF, and it is optimistic by about 660 ps on input setup
and 330 ps on output hold.

3. Cause
========

The sign-off constraints count every port delay from the clock arrival
at a reference register near the mean of the tree. In the flat sessions
that register is g_lane[7].u_lane/u_llr.alpha_2[47] at SS (619.5 ps
late, 530.8 ps early) and g_lane[0].u_lane_in/out_data[22] at FF
(370.6 ps late, 322.5 ps early), as the flat report shows:

.. code-block:: text

      1.3  619.5 ^ g_lane[7].u_lane/u_llr.alpha_2[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    400.0 1019.5 v input external delay

The hand-off SDC has the same 400 ps and 450 ps with ``-clock core_clk``
and no reference pin, so its delays count from the ideal edge at clk.
The SDC writer of the hand-off step reads the constraints before it sets
the clock propagated and without marking the tree as built, and the
mean-arrival helper then returns the clock alone. The
differences above are close to the reference arrival (619.5 ps at SS,
322.5 ps at FF).

The Liberty sessions were repeated with the port delays moved by the
reference arrival of the flat session. The table below gives the
remaining difference, Liberty minus flat, in ps.

============  ==========  ==========
Port group    SS setup    FF hold
============  ==========  ==========
sym_valid     +40.3       +19.6
sym_cfg       +36.4       +19.6
sym_i         +39.5       +20.0
sym_q         +39.5       +20.5
rst_n         +40.3       +20.6
scan_in       +60.5       +16.4
llr_valid     +7.1        +8.3
llr_data      +7.3        +8.8
scan_out      +6.7        +9.2
============  ==========  ==========

The rest comes from the derates. The view's constraints are those of
the layout without derates, although the constraints that the views
were written with carry the 5% derates. For sym_i[17] at SS, the flat path
gives a setup constraint of -278.8 ps from clk (229.8 ps data, 528.5 ps
capture clock, 19.9 ps setup), and the same path without derates gives
-317.5 ps, where the view has -317.4 ps. For sym_i[32] at FF the flat
path gives a hold constraint of 268.2 ps and 248.4 ps without derates,
where the view has 248.7 ps. The hand-off SDC's derates do not apply to
timing checks, so the view stays optimistic at the inputs. The clock-to-output arcs are
cell delays and take the SDC's derates in the wrapper, which brings the
outputs within 9 ps. Without derates in the wrapper the outputs differ
by +45 to +47 ps at SS and +29 ps at FF.

4. Fix and what was not done
============================

The hand-off step now marks the tree as built before it reads the
sign-off constraints (``flow/scripts/mode_sdc.tcl``), so its SDCs name
the reference register, and they read with the cluster's netlist. A user
of the Liberty view alone cannot name a pin inside the cluster, and
should count the port delays from the insertion delay that the
integration notes give (section 3). The views themselves leave out the
5% derates on the inputs, so they are about 20 to 60 ps optimistic
there; the chip should time the cluster's input ports with that margin,
or flat.

The typical view and mode shift were not compared, and setup at FF and
hold at SS were computed but not compared. The comparison was not
repeated with the corrected hand-off SDC. The view's clk pin gives a max_clock_tree_path rise of 330.5 ps
below the min_clock_tree_path rise of 483.0 ps at SS. This was not
examined, and the slacks above do not use these arcs. The session
scripts were not committed.
