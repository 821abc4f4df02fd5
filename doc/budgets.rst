.. ===========================================================================
.. budgets.rst
.. Partition port budgets
.. ===========================================================================

===========================
Finke-SISO timing budgets
===========================

1. Cluster ports
================

The cluster's port budgets are those of the specification. They are
given in mode ``func`` below, and mode ``shift`` keeps the same fractions
of its 10 ns period.

=================  ==================  ==================
Ports              Input delay (ps)    Output delay (ps)
=================  ==================  ==================
``sym_*``          0 to 400            n/a
``rst_n``          0 to 400            n/a
``llr_*``          n/a                 0 to 450
=================  ==================  ==================

2. Partition ports
==================

Every partition input is registered at the pin, and every partition
output leaves a register beside the pin. On the spine side, each input is
driven by a lane station and each output goes to a clip station, both
placed beside the partition's edge. The lane was implemented with the
period split 60% to the spine and 40% to the partition in both
directions, which left the partition 400 ps minus 30 ps of uncertainty
for a path from its pin to a register or from a register to its pin.

3. Rebudget from flat timing
============================

The flat timing check (``make flat-timing``) read both routed levels
with the top's and each lane's parasitics. Counted from the mean clock
arrival at each lane's own registers at SS, it measured the figures
below over all eight lanes.

====================================  ==========  ====================================
Figure                                Value (ps)  Meaning
====================================  ==========  ====================================
Latest input arrival                  406         ``in_q[0]`` of lane 5, spine side
Latest arrival a lane accepts         616         ``rst_n``, lane side
Latest output a lane drives           284         ``scan_out``, lane side
Earliest output time the top needs    530         ``out_llr[7]`` of lane 7, spine side
Earliest input arrival at FF          -13         ``in_valid``, spine side
Latest output hold the top needs, FF  16          clip stations, spine side
====================================  ==========  ====================================

The budgets were therefore set once more, as listed below, and lane run
r10 is built and signed off against them. Each side keeps at least 94 ps
of margin at the maximum. The input minimum of -20 ps covers
``in_valid``, which arrived 13 ps early at FF. A budget of -30 ps had
failed the lane's sign-off hold by 18 ps on ``scan_in`` on a lane built
for 0 ps, so the lane's flow now repairs hold to -30 ps at both edges,
10 ps beyond the budgets.

=================================  ==================  ==================
Partition ports                    Input delay (ps)    Output delay (ps)
=================================  ==================  ==================
``in_*``, ``rst_n``, test inputs   -20 to 500          n/a
``out_*``, ``scan_out``            n/a                 -20 to 500
=================================  ==================  ==================

In mode ``shift`` the maximums keep their fraction of the 10 ns period,
and the minimums stay at -20 ps. The flow
builds the lane against tighter maximums (600 ps for the spine), as in
section 2.

4. Margins by instance
======================

The flat timing check of the release 1.1 build (``make flat-timing``
and ``make flat-timing-shift`` in its ``make signoff``, commit 98a51c9;
its layouts are those of top run H with its ECO and lane r11) gives the
worst slack at the partition pins of each instance, on the lane's side
of each boundary net, in ps. The first table is mode func and the
second mode shift, setup at SS and hold at FF. Every figure is
positive, and the smallest margins are the test inputs of lane 0
(``scan_in`` from the port): +170.8 ps at SS and +24.9 ps at FF.

.. include:: generated/boundary_func.rst

.. include:: generated/boundary_shift.rst

5. Grade g12
============

At 833 ps the cluster's port budgets keep their absolute values in mode
``func`` (input 400 ps, output 450 ps), since the phase-recovery block
and the channel to the FEC do not get faster with the clock. The
partition keeps the rule of section 3, half the period on each side of
the boundary, counted from the mean clock arrival at the lane's
registers, so each side has 416.5 ps.

=================================  ==================  ==================
Partition ports, grade g12         Input delay (ps)    Output delay (ps)
=================================  ==================  ==================
``in_*``, ``rst_n``, test inputs   -20 to 416.5        n/a
``out_*``, ``scan_out``            n/a                 -20 to 416.5
=================================  ==================  ==================

On the lane's side every boundary path runs between a pin and a register
beside it, and on the spine's side between the pin and a lane or clip
station beside the edge, so both sides are short and take the 167 ps
that the period loses from their slack. The minimums stay at -20 ps in
both modes, because hold does not change with the period. The lane's flow builds
against a maximum of 52% of the period (433 ps) for the spine, 17 ps
beyond the sign-off's, where grade g10 builds against 60%. At 833 ps the
60% left the port registers, which the lane's tree clocks about 60 ps
after the mean arrival, too little setup slack for the hold buffers that
their inputs need (runs, Lane runs of grade g12, section 3).
In mode ``shift`` the maximums keep their fraction of the 10 ns period.
The margins of each lane instance in grade g12 come from
the grade's flat timing check, as in section 4.
