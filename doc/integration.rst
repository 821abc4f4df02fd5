.. ===========================================================================
.. integration.rst
.. Placing the cluster on the chip
.. ===========================================================================

==================================
Finke-SISO cluster integration
==================================

1. Design
=========

The cluster ``siso_cluster`` is a hard block of 177.984 x 400.68 um
(the Finke-SISO demapper cluster specification, section 7.2) that
decodes eight symbol streams at 1.0 GHz. The chip places sixteen of
them. Every signal pin is on the south edge, and the east, west and north
edges carry none. The abstract blocks every metal layer over the core,
so no chip net can be routed over a cluster. No check has been run on
two clusters placed edge to edge. The ports and their function are those
of the Finke-SISO interface specification, section 1, and their timing
budgets are those of the Finke-SISO timing budgets, section 1.

The bus inputs and ``rst_n`` are registered in the south strip, and every
output leaves a register there. The LLRs of the symbol that a lane
received in symbol beat g leave on ``llr_data`` 11 cycles after the edge
that samples symbol beat g + 266 (the interface specification,
section 2).

The constraints of the cluster drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 10 fF. The chip must
drive each input at least as strongly and load each output with at most
10 fF, or time the ports again with its own drivers and loads.

2. Pins
=======

2.1 Groups
----------

Every signal pin is an M5 shape 0.024 um wide and 0.192 um deep at the
south edge, on a pitch of 0.48 um in the order of the pin lists from west
to east. The control group lies under the spine, about the die's centre
line at 88.992 um, with the input bus west of it and the output bus east
of it.
The table below gives the groups with the x of the first and last pin
centre, from run F. The positions follow from the die width and the pin
order alone, and every earlier layout has them too.

============  ===================================  ====  =================  =====================
Group         Ports                                Pins  x span (um)        Neighbour
============  ===================================  ====  =================  =====================
Input bus     ``sym_valid``, ``sym_cfg``,          162   8.364 to 85.644    symbol source
              ``sym_i[79:0]``, ``sym_q[79:0]``
Control       ``rst_n``, ``scan_en``,              12    86.124 to 91.404   clock, reset and test
              ``test_mode``, ``scan_in[3:0]``,
              ``clk``, ``scan_out[3:0]``
Output bus    ``llr_valid``, ``llr_data[143:0]``   145   91.884 to 161.004  LLR sink
============  ===================================  ====  =================  =====================

Both buses are lane-major. In run F, the fields
``sym_i[10k+9:10k]`` and ``sym_q[10k+9:10k]`` of lane k lie from
9.324 + 9.6k to 18.444 + 9.6k um, its field ``llr_data[18k+17:18k]``
from 92.364 + 8.64k to 100.524 + 8.64k um, and the clock pin is at
88.524 um.

2.2 Pin tables
--------------

The tables below are generated from the top database by
``flow/scripts/pin_table.py`` and list each group in bit order. They come
from run F's final database, with the command below.

::

    openroad -exit -no_init -no_splash -threads 1 -python flow/scripts/pin_table.py \
        build/siso_cluster/results/asap7/siso_cluster/eco/6_final.odb doc/generated/pins.rst

.. include:: generated/pins.rst

3. Clock
========

The clock enters at ``clk`` (SDC clock ``core_clk``), at 1.0 GHz in mode
``func`` and 100 MHz in mode ``shift``. Inside the cluster a balanced
trunk up the spine feeds the eight lanes, the spine registers of each
pair row hang behind that pair's leaf buffer, and the south strip has a
tree of its own.

The insertion delay is measured by the sign-off timer on the extracted
layout with propagated clocks. It takes each register's clock latency
from ``clk``, midway between its early and late arrival, and averages it
over the spine's registers at each corner. Clock gates and the lanes,
which are timed through their own views, are left out. The port budgets
count from this mean arrival, because the constraints refer every input
and output delay to the clock pin of the register nearest the mean. The
registers at the ports must lie within 50 ps of the mean.

The first four rows of the table below come from the sign-off of the
release 1.1 build (its top layout is that of run H with its ECO), whose
report gives the mean to 0.1 ps. The last three come from the Liberty
views of the same build, read at 5 ps of transition at ``clk``, the
first point of their tables. Times are in ps.

=============================================  ===============  ===============  ===============
Figure                                         SS               TT               FF
=============================================  ===============  ===============  ===============
Insertion delay, mean arrival at registers     567.0            414.5            325.8
Port register furthest from the mean           576.3            407.7            315.6
Its register                                   ``g_lane[3].``   ``beat_i[48]``   ``beat_i[48]``
                                               ``u_scaler/``
                                               ``low_q_1[12]``
Its distance from the mean                     9.3              6.8              10.3
Clock tree path of the Liberty view, rise,     522.6 / 603.3    376.5 / 437.3    291.8 / 341.3
min / max
Clock tree path of the Liberty view, fall,     620.0 / 709.2    417.0 / 482.3    306.9 / 358.4
min / max
``clk`` pin capacitance (fF)                   2.91             3.09             3.36
=============================================  ===============  ===============  ===============

The clock tree paths of the views are the derated early and late
arrival of the clock at the registers on port paths, counted from the
edge at ``clk``. Clock gates, the SRAMs and the lanes are left out, and
so are the registers of ``scan_en`` and ``test_mode``, which switch
only around shift. A tool that balances the cluster's clock pin can
read them. The timer does not use them when the clock is propagated,
because the check and clock-to-output arcs of the views already hold
the cluster's tree.

Each clock-to-output arc of a view is given twice, once with the late
delays of its path and once with the early ones (the second marked with
``sdf_cond : "early"``), so that the timer takes the later for setup
and the earlier for hold. Every check arc holds the 5% derates of its
data and capture clock path. One view per corner serves both modes,
because a view's arcs do not depend on the clock period and the views
are written with the flow's constraints, which have no case analysis.
They therefore carry the arcs of ``scan_en`` and ``test_mode``, which
mode ``func`` removes by holding both low, as the chip's own constraints
must do.

The chip's tree must reach ``clk`` one insertion delay ahead of the chip
registers that drive and take the cluster's ports, so that they are
clocked together with the port registers, as the budgets assume.

The check arcs of the views are tables over the transition at ``clk``
(related pin) and at the data pin (constrained pin), from 5 to 50 ps and
from 5 to 200 ps. The clock-to-output tables are over the transition at
``clk`` and the load, and the clock tree paths over the transition at
``clk``; the timer extrapolates beyond the last point. Each view carries
a guard of 4 ps: its check arcs are 4 ps more demanding and its
clock-to-output arcs 4 ps later for setup and earlier for hold than the
layout's own timing.

The views were timed against flat timing of the layout at every corner
in both modes (runs, Liberty views against flat port timing), with the
drivers and loads of section 1. With the views of the release 1.1
build (its top layout is run H's with its ECO), no port group of the
cluster is optimistic, and the views are 2.1 to 9.3 ps pessimistic: the
most at ``test_mode`` in mode shift. The chip needs no margin of its own on the views. The
check is part of ``make handoff``, so a view handed off has passed it.

The chip can instead time the cluster flat, with the hand-off netlists
and SPEF of section 6.

4. Reset
========

``rst_n`` is synchronous and active low. It is sampled at the rising
edge of ``clk`` like the data and timed with the same input budget, and
the cluster has no synchroniser of its own, so the chip must release it
synchronously to ``clk``. A pulse of one cycle, one rising edge at which
``rst_n`` is sampled low, is enough, and a longer pulse has the same
outcome. The table below gives the outcome of a reset whose first low
sample is at edge E and whose last is at edge R, after the interface
specification, section 5, and the specification, section 5.7.

=============================================  ================================================
Event                                          Outcome
=============================================  ================================================
Beats sampled at E to R                        Dropped
``llr_valid`` and ``llr_data``                 Zero from edge E + 1 until the first new slot
Parser and per-lane registers                  Reset values at edge E + 1
Lanes                                          Reset with the latency of their symbols
Beat sampled at R + 1                          Accepted, as symbol beat 0 if it is one
LLRs of symbols accepted before E              Never leave after edge E + 1
=============================================  ================================================

The first valid LLRs after a reset leave once 266 symbol beats have been
accepted, as in section 1.

5. Power
========

5.1 Supply pins
---------------

The supply pins are ``VDD`` and ``VSS``. In run F they are straps on M9
1.6 um wide that run over the whole height of the die, from y = 1.071 to
399.609 um. Each net has a strap every 5.4 um, each ``VDD`` strap lies
2.7 um east of a ``VSS`` strap, and there are 32 ``VDD`` and 33 ``VSS``
straps. The supply is 0.70 V at TT, 0.63 V at SS and
0.77 V at FF.

5.2 Bumps
---------

The grid of the cluster was analysed with ideal supplies at bumps of the
pattern below, which the chip's own bumps must match for the drop of
section 5.4 to hold. Each bump is a 12 um pad on M9 that lands on every
strap of its net that it covers.

=================  ==============================================================
Item               Value
=================  ==============================================================
Columns, x (um)    8.000, 44.496, 88.992, 133.488, 169.984
``VDD`` rows, y    8.75 + 35n um, n = 0 to 11
``VSS`` rows, y    26.25 + 35n um, n = 0 to 10, half a pitch above the ``VDD`` rows
Pads               60 ``VDD`` and 55 ``VSS``
=================  ==============================================================

The columns stand at 8 um from the west and east edges and at a quarter,
half and three quarters of the die width, over the SRAM columns, the lane
logic and the spine.

5.3 Current and power
---------------------

The table below gives the power of the workload test at 1.0 GHz at TT,
averaged over its 2,416 ns. The currents are the power at 0.70 V. The
sign-off of the release 1.1 build counts each lane with the 49.85 mW of
its lane sign-off. The activity comes from a run without cell delays, so glitch
power is left out, and the SRAM power is only what their typical views
state. Every figure is therefore an estimate.

=====================================  ==========  ============  ============================
Item                                   Power (mW)  Current (mA)  Run
=====================================  ==========  ============  ============================
Cluster                                411.1       587           1.1 build, top sign-off  
Eight lanes, 49.85 mW each             398.8       570           1.1 build, top sign-off  
Spine and south strip                  12.3        18            1.1 build, top sign-off  
One lane                               49.85       71.2          1.1 build, lane sign-off 
=====================================  ==========  ============  ============================

These are averages. No peak or dynamic current was analysed.

5.4 Static drop
---------------

The specification allows a static drop of 3% per rail, shared 0.8%
inside the partition and 2.2% in the top grid, both measured from ideal
supplies at the bumps. The two shares take the whole 3%, and none of it
is left for the chip above the bumps. The drop in the chip's
package, bumps and grid above them adds to the cluster's, and its limit
is whatever the chip's own plan gives.

The table below gives the drop measured against each share.

==================  =========  ===============  ===============  ========================
Level               Share      ``VDD``          ``VSS``          Run
==================  =========  ===============  ===============  ========================
Lane partition      0.8%       0.64% (4.45 mV)  0.57% (3.99 mV)  1.1 build, lane sign-off
Top grid            2.2%       0.85% (5.96 mV)  0.96% (6.71 mV)  1.1 build, top sign-off 
==================  =========  ===============  ===============  ========================

Both levels meet their shares, and the worst rail sees about 1.6% in
all, so about 1.4% of the 3% is left unused at the cluster.

6. Hand-off views
=================

``make handoff`` writes the views of both levels into
``build/handoff/siso_cluster/`` and ``build/handoff/siso_lane/``. The
table below lists those of the cluster. The lane's are named the same
way.

=======  =================================  =============================================================
View     File                               Content
=======  =================================  =============================================================
GDS      ``siso_cluster.gds``               layout with the lanes
LEF      ``siso_cluster.lef``               abstract, pins and obstructions
Liberty  ``siso_cluster_slow.lib``          SS, 0.63 V, 100 C
Liberty  ``siso_cluster_typical.lib``       TT, 0.70 V, 25 C
Liberty  ``siso_cluster_fast.lib``          FF, 0.77 V, 0 C
Netlist  ``siso_cluster.v``                 routed netlist, lanes as instances of ``siso_lane``
SPEF     ``siso_cluster_SS.spef``           the sign-off run's extraction at SS, also ``_TT`` and ``_FF``
SDC      ``siso_cluster_func_slow.sdc``     sign-off constraints of mode ``func`` at SS, resolved
SDC      ``siso_cluster_func_typical.sdc``  the same at TT, and ``_func_fast.sdc`` at FF
SDC      ``siso_cluster_shift_slow.sdc``    mode ``shift`` at SS, also ``_typical`` and ``_fast``
SDC      ``siso_cluster_flow.sdc``          the flow's final constraints, for reference
=======  =================================  =============================================================

The mode SDCs are the sign-off constraints (``constraints/siso_cluster.sdc``
with ``SIGNOFF_MODE`` set to ``func`` or ``shift``), read on the final
layout with its parasitics at one corner and written with every value
resolved, since their port delays count from the mean clock arrival of
that corner. Mode ``func`` holds ``scan_en`` and ``test_mode`` low by case
analysis. Mode ``shift`` leaves both free and times functional and scan
paths together at the shift period, because a constant 1 on either
reaches the test pin of every clock gate and the timer then stops the
clock behind the gate. Each port delay names its reference register inside the cluster, so
they read with the cluster's netlist. A user of the Liberty view alone
counts the port delays from the insertion delay of section 3. The flow's SDC times mode ``func`` with the
multicycle paths from ``scan_en`` and ``test_mode`` of section 7 and no
case analysis, and refers the port delays to the clock pin of an
internal register, so it reads only with the netlist.

The views leave out the items below.

- The LEF has pins and an obstruction over the whole core on M1 to M9,
  and no antenna data, since the kit has no antenna rules.
- The Liberty views have timing at the ports and the clock tree path of
  ``clk`` only. They hold no power or leakage data and no internal path,
  so the power of section 5.3 must be taken from this document.
- The SRAM macros ``fakeram7_64x28`` and ``fakeregfile_64x64`` have no
  layout in the kit, so the GDS holds them as empty cells. The sign-off
  DRC and LVS took them as their LEF pins, and a chip-level DRC or LVS
  must do the same.

The SRAM macros have only typical Liberty views. The flow and the
sign-off time them at every corner with a derate of 0.90 early and 1.10
late, twice that of the cells. The figures below rest on these views and
are estimates:

- the lane's setup and hold slack at SS and FF on every path into or out
  of an SRAM,
- the power of the lanes and of the cluster in section 5.3,
- the static drop of both levels in section 5.4.

The Liberty views of the lane and of the cluster are not affected, since
every lane port is registered and no port path reaches an SRAM.

7. Scan
=======

The cluster has four scan chains. Chain k starts at ``scan_in[k]``,
runs through chain k of lanes 0 to 7 in order and then through a quarter
of the spine's flops, from the top pair down the spine, and ends in the
south strip at the flop nearest ``scan_out[k]``. Every flop of both
levels is on a chain.

The chains shift at 100 MHz in mode ``shift``, with ``scan_en`` and
``test_mode`` high. ``test_mode`` and ``scan_en`` each open every clock
gate, so that shift clocks every flop. In mission mode both are held
low, and the sign-off holds them low by case analysis in ``func``. In
``shift`` it leaves them free, so that the timer clocks every register
behind the clock gates. The flow gives paths from them ten cycles of the
1 GHz clock, so they must not switch during mission operation. A capture
cycle, with ``test_mode`` high and ``scan_en`` low, is not a mode of the
sign-off and is not timed as such.

The chain lengths below are those of the released layouts, lane run r11
and top run H. They come from the stitch records of both levels
(``scan_chains.txt`` in each level's results folder) of the release
build's layouts as ``make signoff`` rebuilds them from an empty build
folder at 8 threads.

=====  ================  =================  ===========  ===========  ========
Chain  Input             Output             Lane flops   Spine flops  Total
=====  ================  =================  ===========  ===========  ========
0      ``scan_in[0]``    ``scan_out[0]``    8 x 408      518          3,782
1      ``scan_in[1]``    ``scan_out[1]``    8 x 408      518          3,782
2      ``scan_in[2]``    ``scan_out[2]``    8 x 408      518          3,782
3      ``scan_in[3]``    ``scan_out[3]``    8 x 405      518          3,758
=====  ================  =================  ===========  ===========  ========

The longest chain needs 3,782 shift cycles, 37.82 us at 100 MHz.

8. Open items
=============

Release 1.1 signs off the cluster and the lane on its release build,
whose top layout is that of run H with its ECO and whose lane layout is
that of run r11. The items below remain open for integration.

- No check has been run on two clusters placed edge to edge.
- The Liberty views pass the views check with a guard of 4 ps (section
  3), which rests on two top layouts (runs G and H).
- A capture cycle of scan is not timed as a mode of its own (section 7).
- Every figure that involves the SRAMs rests on their typical views
  (section 6).
