.. ===========================================================================
.. liberty_vs_flat.rst
.. Liberty views of both levels against flat timing
.. ===========================================================================

==========================================
Liberty views against flat port timing
==========================================

The Liberty views of the cluster and of the lane were timed against flat
timing of the sign-off layouts of top run G with its second ECO and lane
run r11, at SS, TT and FF in modes ``func`` and ``shift``, with ``make
views-check``. The flat side reads both netlists and SPEFs from the
sign-off folders of the two runs. Three sets of views were compared: the
views built with the layouts (commit 0e21642 for the lane, the ECO of
run G for the cluster), trial views with transition tables alone, and
the views of commit 79e912a, which add the port wires, the pin
capacitance and the guard of section 3.

1. Method
=========

Each mode and corner has three sta sessions of one thread each. The flat
session reads the lanes' netlists with their SPEF inside the top's
netlist and SPEF. The lanes session reads the top with each lane as an
instance of its Liberty view. The cluster session reads a wrapper with
every port of ``siso_cluster`` around one instance of the cluster view.
All three source the sign-off constraints of the mode with propagated
clocks. Every boundary pin then gets the worst setup and hold slack of
the paths through it: the cluster's ports, and each lane's pins, taken
at the lane's loads for an input and at the top's loads for an output.
The difference is view slack minus flat slack, pin by pin. A difference
above +1.0 ps is optimistic and fails, and one below -10 ps is listed as
pessimistic.

The port delays count from the spine register nearest the mean clock
arrival, as in the top's sign-off. The lanes session names the same
register. The cluster session has no such register, so its port delays
are moved by the flat session's late arrival there for ``-max`` and its
early arrival for ``-min``. The flat report at SS shows that OpenSTA
counts a reference pin in this way, without reconvergence credit:

.. code-block:: text

      0.3 1603.3 ^ g_lane[0].u_scaler/out_i[6]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_R)
    -30.0 1573.3   clock uncertainty
      0.0 1573.3   clock reconvergence pessimism
   -450.0 1123.3   output external delay

The same output in the cluster session has 1123.3 ps required as well.
The register's arrival is 603.3 ps late and 530.6 ps early at SS, 440.2
and 386.4 ps at TT, and 346.3 and 303.1 ps at FF.

Every register must have a clock in every session. In mode ``shift``
the constraints leave ``scan_en`` and ``test_mode`` free, and all 15,152
register clock pins of the flat sessions are clocked. With both held at
1 in ``shift``, as the constraints once did, OpenSTA disables the CLK to
GCLK arc of every clock gate, and the check fails on that input:

.. code-block:: text

   FAIL clocks: shift FF flat 12632 in the lanes and 0 in the spine, first g_lane[0].u_lane/u_backward_acs.metrics[0]$_SDFF_PN0_/CLK

2. Results
==========

With the views of commit 79e912a, written from the layouts of lane r11
and run G with its second ECO, every session ran and both levels pass:

.. code-block:: text

   PASS clocks: every register clocked in 18 sessions (flat 15152, cluster 1, lanes 2080 clock pins)
   PASS cluster views: 3804 pin checks against flat, 0 optimistic beyond 1.0 ps, 0 unchecked by the view, 0 missing,
        0 pessimistic beyond 10.0 ps, 0 timed by the view only; view minus flat from -9.4 ps (shift TT hold test_mode)
        to -2.1 ps (func SS hold llr_data[130])
   PASS lane views: 6144 pin checks against flat, 0 optimistic beyond 1.0 ps, 0 unchecked by the view, 0 missing,
        0 pessimistic beyond 10.0 ps, 0 timed by the view only; view minus flat from -8.1 ps (func FF hold
        g_lane[1].u_lane/scan_out[0]) to -0.4 ps (shift SS setup g_lane[3].u_lane/test_mode)

The same check on the views as ``write_timing_model`` left them
(``make views-check-bad``, mode ``func`` at SS and FF) fails, as it must:
1,264 of 1,264 cluster pin checks optimistic, up to +41.8 ps (``rst_n``,
setup at SS), and 1,827 of 2,016 lane pin checks, up to +68.7 ps
(``scan_out``, setup at SS).

The table below gives, for each port group, the largest difference of
view minus flat over both modes, the three corners and setup and hold,
with where it lies, and then the smallest. A positive figure is
optimistic. It was made with ``checks/views_table.py`` from the three
reports. The first column compares the built views with flat sessions
that had been run before the second ECO of run G, which changed ten
cells of the row-3 clip stations; the check did not then compare the
content of the flat sessions' inputs, and took them as current (section
4). The other two columns come from flat sessions of the final layout.

=======  =============  ========================  ======================  ======================
Level    Port group     Built (G, r11)            Transition tables       Commit 79e912a
=======  =============  ========================  ======================  ======================
cluster  ``llr_data``   +12.5 (setup SS) / -8.8   +6.1 (setup SS) / -4.6  -2.1 (hold SS) / -4.5
cluster  ``llr_valid``  +7.0 (setup SS) / -4.9    +0.9 (hold SS) / -0.2   -2.1 (hold SS) / -4.5
cluster  ``rst_n``      +1.7 (hold SS) / +0.4     +1.6 (setup SS) / +0.2  -2.4 (setup SS) / -3.8
cluster  ``scan_en``    +24.2 (setup FF) / +0.3   +3.9 (setup SS) / +0.2  -3.7 (hold TT) / -4.8
cluster  ``scan_in``    +37.4 (setup SS) / -40.4  +4.9 (setup SS) / -1.4  -3.1 (setup SS) / -9.4
cluster  ``scan_out``   +6.8 (setup SS) / -4.7    +1.3 (hold SS) / -0.1   -2.1 (hold SS) / -4.5
cluster  ``sym_cfg``    +1.9 (setup SS) / +0.1    +1.3 (setup SS) / +0.3  -2.7 (setup SS) / -3.7
cluster  ``sym_i``      +2.0 (setup SS) / +0.1    +1.6 (setup SS) / +0.1  -2.4 (setup SS) / -3.9
cluster  ``sym_q``      +1.9 (hold SS) / +0.2     +1.6 (setup SS) / +0.1  -2.4 (setup SS) / -3.9
cluster  ``sym_valid``  +5.5 (setup SS) / -1.3    +1.3 (hold SS) / -0.4   -2.7 (hold SS) / -4.4
cluster  ``test_mode``  +26.0 (setup SS) / -11.9  +4.7 (setup SS) / -1.4  -3.3 (setup SS) / -9.4
lane     ``in_erase``   +10.6 (hold SS) / -6.6    +3.4 (hold SS) / +0.4   -0.6 (hold SS) / -3.6
lane     ``in_i``       +11.1 (hold SS) / -7.1    +3.3 (hold SS) / +0.4   -0.7 (hold SS) / -3.6
lane     ``in_level``   +10.7 (hold SS) / -6.8    +3.0 (hold SS) / +0.5   -1.0 (hold SS) / -3.5
lane     ``in_q``       +10.5 (hold SS) / -6.6    +3.0 (hold SS) / +0.4   -1.0 (hold SS) / -3.6
lane     ``in_valid``   +10.2 (hold SS) / -6.3    +3.0 (hold SS) / +0.5   -1.0 (hold SS) / -3.5
lane     ``out_llr``    +16.6 (hold SS) / -22.5   +5.4 (setup SS) / -2.7  -1.2 (hold SS) / -4.6
lane     ``out_valid``  +25.4 (setup SS) / -18.4  +1.6 (setup SS) / +0.5  -1.8 (hold SS) / -4.3
lane     ``rst_n``      +10.9 (hold SS) / -6.9    +2.9 (hold SS) / +0.5   -1.1 (hold SS) / -3.5
lane     ``scan_en``    +23.4 (setup FF) / -13.4  +3.2 (setup SS) / -1.1  -0.8 (setup SS) / -5.1
lane     ``scan_in``    +36.2 (setup SS) / -41.9  +3.4 (setup SS) / -1.5  -0.6 (setup SS) / -8.1
lane     ``scan_out``   +17.9 (hold SS) / -22.9   +3.2 (hold SS) / -0.6   -2.1 (hold SS) / -8.1
lane     ``test_mode``  +26.4 (setup SS) / -18.7  +3.6 (setup SS) / -1.9  -0.4 (setup SS) / -5.9
=======  =============  ========================  ======================  ======================

The lane's ``scan_out`` drives the next lane's ``scan_in``, so the two
rows share their paths. ``scan_en`` and ``test_mode`` are held by case
analysis in ``func`` and are timed in ``shift`` only.

3. Causes and fixes
===================

All fixes are in ``flow/scripts/views_correct.tcl``, which both levels'
view scripts source right after ``write_timing_model``, and in the two
view scripts.

3.1 Loads of bus outputs
------------------------

The correction moves each clock-to-output table to the delay timed at
the SDC's port load. It once read that load with a pattern that stopped
at the first closing bracket, so every bus bit (``llr_data[0]``,
``out_llr[0]``, ``scan_out[0]``) got 0 fF. The pattern now reads a
braced port name, and the correction stops if an output has no load
(commit d808b61). The built views of run G predate the fix.

3.2 Transitions at the pins
---------------------------

The views were written with no transition at their inputs and at
``clk``, and their check arcs were single values. At the level above,
every pin has a real transition: the top's tree reaches the lanes' clock
pins at about 36 ps at SS, and in lane 0 a top ``BUFx2`` drives the
lane's ``scan_in[3]`` through 16.6 fF of wire at 129 ps, into a hold
buffer that is slow on that transition:

.. code-block:: text

      57.6 1062.2 v input10/Y (BUFx2_ASAP7_75t_R)
     144.2 1234.5 v g_lane[0].u_lane/hold3046/Y (HB4xp67_ASAP7_75t_R)
      39.6 1274.2 v g_lane[0].u_lane/scan_in_buffer_3/Y (BUFx2_ASAP7_75t_R)
     120.0 1394.7 v g_lane[0].u_lane/hold3047/Y (HB4xp67_ASAP7_75t_R)

Each check arc is now a table over the clock pin's transition (5, 20 and
50 ps, related pin) and the data pin's (5, 20, 50, 100 and 200 ps,
constrained pin). Each clock-to-output table gains the clock pin's
transition as its first axis, and each clock tree path becomes a table
over it. Every point is timed again in the writing session with that
transition set at the ports and the derates in place. The sweep takes
the 50 worst ends of each input at each point; at the writer's ideal
transitions it is first held to the timing of every end, and the script
stops if the two differ by more than 0.05 ps. The rise setup of the
lane's ``scan_in[3]`` at SS, with 5 ps at the clock pin, now reads
3.6 ps at 5 ps of data transition and 75.5 ps at 200 ps (guard of
section 3.4 included), where it was one value.

3.3 Port wires
--------------

``write_timing_model`` drops the parasitics of the port nets. In the
cluster's writing session at SS, the path to ``llr_data[95]`` ended at
748.8 ps (nominal) before the writer ran, through 14.24 fF and 14.9 ps
of wire, and at 729.0 ps after it, with the wire gone. Every corrected
arc had been timed after the writer, so the views lacked the wire of
each port net. Both view scripts now read the parasitics again after the
writer. The writer also gives each output pin the capacitance of the
wire inside the view (4.24 fF at ``llr_data[95]``), which the timer adds
to the external load when it reads the table, so each clock-to-output
table is now matched at the SDC's load plus that capacitance. The
writer's own values, timed without the port wires, are kept beside the
new ones in each view's corrections file but are no longer held to them.

3.4 Guard
---------

With sections 3.1 to 3.3, the lane's views were still up to 3.6 ps
optimistic (hold of ``scan_out`` at SS), the data inputs about 3 ps on
hold and 1.3 ps on setup at SS. Where both setup and hold of one pin are
optimistic the cause is not a shift in time: the view's input pin is
one lumped capacitance (1.03 fF for ``in_erase`` with the top's wire,
where the top's inverter drives 0.75 fF in flat timing and arrives
1.7 ps earlier), and the tables are read between their points. These
were not traced further. Each view therefore carries a guard of 4 ps:
every check arc is 4 ps more demanding, and every clock-to-output arc
4 ps later for setup and earlier for hold. The figures of section 2 show
what is left with it: no pin optimistic, and none more than 9.4 ps
pessimistic.

4. What was run and what was not
================================

The views of the third column were written with the scripts of commit
79e912a from the databases of lane r11 and of run G's second ECO into
trial folders, the lane's by ``make lane-views`` and the cluster's by
``make top-views`` with the trial lane views, one session a corner at 4
threads. The lane views are byte for byte those that ``make lane-views``
then wrote into the build at 8 threads. The commands:

::

    make lane-views LANE_VIEWS=TRIAL/lane_views4 NUM_CORES=4
    make top-views TOP_LANE_VIEWS=TRIAL/lane_views4 CLUSTER_VIEWS=TRIAL/cluster_views5 NUM_CORES=4
    make views-check VIEWS_FLAT_FROM=TRIAL/check3/views VIEWS_BUILD=TRIAL/check5 \
        VIEWS_CLUSTER_DIR=TRIAL/cluster_views5 VIEWS_LANE_DIR=TRIAL/lane_views4
    make views-check-bad VIEWS_FLAT_FROM=TRIAL/check3/views VIEWS_BUILD=TRIAL/checkbad \
        VIEWS_CLUSTER_DIR=TRIAL/cluster_views5 VIEWS_LANE_DIR=TRIAL/lane_views4 VIEWS_JOBS=2

The flat sessions were run once, on the final layouts, by a views check
with no earlier sessions, and taken by the later checks. ``make
views-check`` now hashes the content of every flat session's netlists,
SPEFs, constraints and script and refuses an earlier session whose hash
differs. It was seen failing on the flat sessions made before run G's
second ECO: ``FAIL run: func SS flat: earlier results in ... differ in
VIEWS_INPUTS_SHA``.

The items below were not done or not checked.

- The guard of section 3.4 rests on the layouts of run G and of run H
  (section 5), each with lane r11. A new layout is checked by ``make
  views-check``, which ``make signoff`` and ``make handoff`` run.
- The residual of section 3.4 was not traced pin by pin, and the
  lumped input capacitance was not replaced.
- The clock tree path tables are not read when clocks are propagated,
  so no session checked them. Timing the cluster with an ideal clock was
  not tried.
- The trial cluster views read the new lane views, while run G's layout
  was made with the lane views of r11. Run H's layout was made with the
  new lane views (section 5).
- The SPEF of each level is the same file at SS, TT and FF, so the
  corners differ in their cells only.

5. Run H and the release build
==============================

Run H lays the top out again on the lane views of commit 79e912a (runs,
Top run H). ``make top-views`` and ``make views-check`` on its ECO's
layout at commit 98a51c9 passed at both levels: view minus flat from
-9.3 to -2.1 ps at the cluster (3,804 pin checks) and from -7.9 to
-0.6 ps at the lanes (6,144), none optimistic.

The release build of version 1.1 (one ``make signoff`` from an empty
build folder at commit 98a51c9; runs, Clean rebuilds and release runs
of each version, section 6) wrote views byte for byte those of run H at
both levels, and its views check gave the same figures and passed.
