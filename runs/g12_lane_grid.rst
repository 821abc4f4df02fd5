.. ===========================================================================
.. g12_lane_grid.rst
.. Lane power grid study for the 1.2 GHz grade
.. ===========================================================================

=================================================================
Lane grid for grade g12: static drop of the 1.1 lane and trials
=================================================================

Grade g12 runs the lane at 1.2 GHz with a static drop of at most 0.8% of
0.7 V. Release 1.1 dropped 0.64% (VDD) and 0.57% (VSS) at 1.0 GHz, and at
the grade's power, taken as 1.2 times every instance of the 1.1 sign-off
power step (2.4 and 4.8 mW for the two macro budgets), the same grid
lands at 0.75% and 0.68%. The study below located the drop and chose the
grid of ``flow/scripts/lane_pdn_g12.tcl``, which gives 0.41% and 0.50%.

Every figure comes from OpenROAD sessions at one thread on the final
database of the 1.1 lane. Each session removed the lane grid, rebuilt it
with ``pdngen`` from a trial script, and then repeated the sign-off
solver's set-up: the layer resistances and instance powers of the 1.1
sign-off, the M5 pins turned into wires, and a feed box on every M5
strap at every feed row, followed by ``analyze_power_grid``. The 1.1 grid
rebuilt this way gave the released 4.45 mV. For drops by layer, the grid
netlist that the solver writes (``write_pg_spice``) was solved again with
the same sinks. On the 1.1 set-up this repeats the solver's voltage at
every instance within 2 uV.

1. Drop in release 1.1
======================

The solver sinks a macro's whole current at the macro's centre on each
of its M4 rails (x = 7.315 um for the symbol banks, 4.18 um for the
metric banks). From there the current runs along the 0.096 um rails to
the nearest straps, through the V4 vias, and along the straps to the
feed rows. The VDD straps stand 1.03 and 1.13 um from the symbol banks'
centre and the VSS straps 0.53 and 1.63 um, while a VDD strap passes
0.05 um from the metric banks' centre. The table splits the worst drop
of each net at 1.0 GHz power, weighted by the current of each via.

==================================  ===============  ===============
Segment (mV)                        VDD, g_bank[0]   VSS, g_bank[3]
==================================  ===============  ===============
Macro M4 rails, centre to straps    2.87             2.39
V4 vias onto the rails              0.58             0.66
M5 straps to the feed rows          1.00             0.94
Total at the macro                  4.45             3.99
Worst standard cell (M1/M2 rails)   1.43             0.92
==================================  ===============  ===============

The symbol banks carry two thirds of their drop on their own rails. The
metric banks reach 2.10 mV (VDD) and 3.12 mV (VSS), and no standard cell
exceeds 1.5 mV, so the followpin rails and the M2 to M5 stacks are not
the limit.

2. Trials at 1.2 times the power
================================

Each trial was run with two sets of feed rows. The sign-off set is the
one in the lane's sign-off configuration (VDD at y = 4.269 + 5.4j, VSS at
1.569 + 5.4j). The as-built set is where the 1.1 top's M6 actually lands
on the lane, read from the top's M5 to M6 vias over lane 0 (VDD at
5.750 + 5.4j, VSS at 5.050 + 5.4j and 85.814). The lane has 1,620 M5
tracks at a 48 nm pitch, and a strap blocks every track within the 72 nm
wide-metal spacing of its edges. The table gives the solver's worst drop
in percent of 0.7 V.

=====  ====================================  ===========  ===========  ===========
Trial  Change                                M5 tracks    Sign-off     As built
                                             to power     VDD / VSS    VDD / VSS
=====  ====================================  ===========  ===========  ===========
T0     1.1 grid                              710          0.75 / 0.68  0.84 / 0.72
T1     Six more pairs, x 2.3 to 14.0 um      830          0.40 / 0.48  0.45 / 0.50
T2     1.1 grid, top M6 pitch 2.7 um         710          n/a          0.62 / 0.55
T1+T2  Both                                  830          n/a          0.28 / 0.38
T3     Three more pairs, x 2.3 to 7.5 um     770          0.41 / 0.50  0.46 / 0.53
=====  ====================================  ===========  ===========  ===========

T1 halves the strap pitch over the whole macro column and puts a VDD
strap over the symbol banks' centre, which removes most of the rail
segment. T2 halves the feed spacing in y and cuts only the M5 share, and
it doubles the top's M6 power usage. T3 keeps the three pairs of T1 that
lie over the metric banks and the west half of the symbol banks. In 1.1,
1,630 um of the lane's 6,493 um of M5 signal wiring lay at x < 15.3 um,
all of it on tracks from x = 8.7 um on. T3 gives up none of those tracks
and stays within 0.05% of T1, so it was chosen. Wider straps and an M4
strap layer were not run, because the M5 share is a quarter of the drop
and the rail segment lies in the macros' own M4.

The table splits the worst drop of the chosen grid (T3, sign-off rows)
as in section 1, at 1.2 times the power.

==================================  ===============  ===============
Segment (mV)                        VDD, g_bank[0]   VSS, g_bank[3]
==================================  ===============  ===============
Macro M4 rails, centre to straps    1.12             1.98
V4 vias onto the rails              0.76             0.65
M5 straps to the feed rows          1.04             0.90
Total at the macro                  2.91             3.53
==================================  ===============  ===============

3. Chosen grid
==============

The lane keeps the 1.1 straps and adds three pairs, with the top's M6
unchanged:

.. code-block:: tcl

   add_pdn_stripe -grid lane -layer M5 -width 0.312 -spacing 0.288 -pitch 2.16 -offset 0.936
   add_pdn_stripe -grid lane -layer M5 -width 0.312 -spacing 0.216 -pitch 2.16 -offset 2.04 \
     -number_of_straps 3

The new straps, as built by ``pdngen``, are listed below in um.

=====  ===============  ===============  ===============
Net    Pair 1           Pair 2           Pair 3
=====  ===============  ===============  ===============
VSS    2.316 to 2.628   4.476 to 4.788   6.636 to 6.948
VDD    2.844 to 3.156   5.004 to 5.316   7.164 to 7.476
=====  ===============  ===============  ===============

The width is in the M5 width table of the tech LEF, and the spacings of
0.192 and 0.216 um to the neighbours exceed the 72 nm wide-metal spacing.
Every new strap lies wholly over the M4 rails of both macro types (x 0.096
to 8.264 um for the metric banks, 0.096 to 14.534 um for the symbol
banks), so no via lands on a rail end as at the 1.08 um offset. The
lane's signal pins are all on M4 and away from the west edge. ``pdngen``
wrote no failed-via report. A pair at the spacing of 0.288 um does not fit
between the existing pairs, and in a trial set placed 0.144 um from the
existing VDD straps ``pdngen`` dropped the VSS straps without a message.

4. Feed points
==============

The new straps are supply pins and need feed points in the lane's
sign-off configuration. Following its pattern (12 nm inside a strap's
east edge), the x positions are:

=====  ==================================================================
Net    x positions (um)
=====  ==================================================================
VDD    2.112 + 2.16i (i = 0 to 34), and 3.144, 5.304, 7.464
VSS    1.512 + 2.16i (i = 0 to 35), and 2.616, 4.776, 6.936
=====  ==================================================================

With the configuration's present rows (VDD 4.269 + 5.4j, VSS 1.569 + 5.4j,
j = 0 to 15) that is 608 VDD and 624 VSS points. The rows where the top
crosses the lane as built are VDD 5.750 + 5.4j (j = 0 to 14) and VSS
5.050 + 5.4j (j = 0 to 14) with 85.814. The top's M6 stays at width
0.608, spacing 0.092, pitch 5.4 and offset 3.994.

5. Not run and open points
==========================

* The g12 lane was not laid out, routed, timed or checked by the sign-off
  DRC with this grid, and the sign-off command was not run. The figures
  use the 1.1 placement and 1.1 power scaled by 1.2, not a g12 netlist
  with its faster cells.
* The feed boxes were 0.54 um tall, so that each reaches a via row. The
  sign-off's own boxes reach only the nearest via: on the 1.1 grid at 1.2
  times the power they give 5.34 mV (0.76%) against 5.26 mV here.
* The solver's lumped macro sink favours a strap over the macro's centre,
  and the VDD strap at 7.164 to 7.476 um sits on the symbol banks' centre
  line. With current spread along the rails the halved pitch still helps
  in the west half of the banks, but x 8.4 to 14.5 um keeps the 2.16 um
  pitch.
* The feed rows of the lane's sign-off configuration do not match the
  1.1 top. With the as-built rows the 1.1 grid at 1.2 times the power
  gives 0.84% (VDD), over the grade's limit, and 0.70% at 1.0 GHz power.
  The chosen grid gives 0.46% and 0.53% with either set.
* T2 was run with the as-built rows only, and its top M6 at a 2.7 um
  pitch was not checked against the top's routing.
