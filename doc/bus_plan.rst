.. ===========================================================================
.. bus_plan.rst
.. Cluster bus plan
.. ===========================================================================

======================
Finke-SISO bus plan
======================

1. Buses
========

Both cluster buses enter and leave at the south edge, on M5, in the
order of the pin lists (integration notes, section 2). From the south
strip every lane's buses run north in the spine to the lane's row and
then across the spine's edge into the partition pins on M4. No bus runs
over a partition, and the partition master has no feedthrough.

The table below lists the buses of one lane, with their stations. Every
lane has the same stations and the same latency, whatever its distance
from the strip.

============  =====  ==========================================  =========
Bus           Bits   Stations after the south register            Latency
============  =====  ==========================================  =========
inbound       30     S1, S2 (south strip), S3 (pair station),    4 cycles
                     S4 (lane station)
outbound      19     O1 (clip station), O2 (pair station),       4 cycles
                     O3 (alignment), O4 (south register), the
                     last three in the south strip
lane reset    1      with the inbound bus                        4 cycles
============  =====  ==========================================  =========

The inbound bus carries the step, the erase flag, the scaled I and Q, the
level and the reset. The outbound bus carries the valid flag and three
6-bit LLRs. Inbound latency counts from the south input register to the
partition input pins, and outbound latency from the partition output
pins to the south output register.

2. Geometry
===========

The lanes stand in four rows of two on either side of the spine. The
figures below come from the floorplan (specification, section 7) and
the kit's technology LEF.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Partition                   77.76 x 86.40 um
Row origins (y)             37.824, 129.600, 221.424 and 313.200 um
Spine                       x 78.840 to 99.144 um (20.304 um)
South strip                 y below 37.824 um
Partition input pins        row origin + 1.7 to 35.1 um
Partition output pins       row origin + 44.4 to 76.6 um
Vertical layers             M3 (36 nm pitch), M5 (48 nm), M7 (64 nm)
==========================  ==========================================

Lane 2r lies west of the spine in row r and lane 2r+1 east of it.

3. Station places
=================

Each lane has four spine cycles in each direction, set by the
specification, so the plan chooses only where each register group sits.
Only two hops are long: the inbound one from the strip to the lane's row
and the outbound one from the lane's row back to the strip. The plan puts
each of them on a hop with no logic, and every station with logic beside
the register that feeds it.

* S1 and S2 stay in the strip, beside the configuration registers that
  the scaling logic between them reads.
* S3 and S4 sit beside the partition edge, level with the lane's input
  pins. S2 to S3 is then the long plain hop, and S3 to S4 and S4 to the
  pins are a few microns each.
* O1 sits beside the partition edge, level with the output pins, since
  the clip logic between the pins and O1 must stay short.
* O2 sits in the strip beside O3. O1 to O2 is then the long plain hop,
  and the alignment logic between O2 and O3 (about five levels) stays
  local. A pair station at the pair's row would put the long wire on
  that logic hop instead.

The boxes are found by query in the top's placement script
(``flow/siso_cluster/fence_spine.tcl``) from the placed partitions and
their pins. The spine half on a lane's side is split into two bands of a
quarter of the spine width (5.076 um) each. The table below gives the box
of each station.

==========  ======================================  ==========================
Station     Across the spine                        Along the spine
==========  ======================================  ==========================
S3          inner band, 5.076 to 9.612 um from       lane's input pins
            the partition edge                       +- 0.54 um
S4          outer band, 0.54 to 5.076 um from        lane's input pins
            the partition edge                       +- 0.54 um
O1          outer band, as S4                        lane's output pins
                                                     +- 0.54 um
O2, S1,     south strip fence                        south strip
S2, O3, O4
==========  ======================================  ==========================

The boxes are exclusive regions during global placement and are removed
before detailed placement, as the strip fence is, so that legalization
and timing repair may move a cell by a site or two. Each run writes the
boxes to ``station_regions.txt`` beside its results, and the table in
section 6 compares them with the placed cells.

4. Hop lengths and timing
=========================

The long hops grow with the lane's row. The table below gives their
lengths along the spine, from a strip station at about y = 25 um to the
middle of the lane's pin span, for each row.

=====  ===============  ===============
Row    S2 to S3 (um)    O1 to O2 (um)
=====  ===============  ===============
0      31               73
1      123              165
2      215              257
3      306              348
=====  ===============  ===============

The delay of a repeated wire at SS follows from the platform's layer RC
(M3 36.3 ohm/um and 0.154 fF/um, M5 19.3 ohm/um and 0.172 fF/um, M7
12.5 ohm/um and 0.147 fF/um) with BUFx12f repeaters (about 21 ps and
0.556 ps/fF at SS). It comes to about 58 ps per 100 um on M3 with a
repeater every 100 um, 47 ps on M5 every 150 um and 36 ps on M7 every
200 um. The longest hop, 348 um, then takes about 200 ps on M3, 165 ps on
M5 and 125 ps on M7.

The budget of a hop at SS is the 1000 ps period less the 30 ps setup
uncertainty, the clock-to-output and setup times of the two registers
(about 80 ps) and the late derate of 5%, about 850 ps. The stations
beside a partition are clocked about 30 ps after the strip (run F at FF:
385 to 395 ps in the strip, 410 to 430 ps at the stations), which takes
30 ps from the outbound long hop. Setup therefore binds no hop on any
layer. Hold at FF binds the short hops: the 8 ps hold uncertainty and the
30 ps by which S3 is clocked after S2 must be covered by the clock-to-
output delay and the wire, so the hops of row 0 and the station-to-pin
hops take hold buffers. The long outbound hop gains the same 30 ps for
hold.

In grade g12 the period is 833 ps and the hop budget at SS comes to
about 690 ps by the same count. The longest hop (348 um, about 165 ps on
M5 with repeaters) still leaves about 500 ps, and the worst hop of
release 1.1 (lane 4, S2 to S3, +492.7 ps at 1000 ps) keeps about 325 ps.
Setup therefore binds no hop in either grade, and every lane keeps four
spine cycles each way, with the stations where section 3 puts them.
Hold at FF does not depend on the period, so the short hops keep their
hold buffers.

The layers follow from the track demand, not from setup. Across the
spine just north of the strip every lane's buses pass, 50 nets a lane,
about 402 nets with the scan and test nets. The spine holds 564 M3
tracks, about 370 M5 tracks beside the supply straps at a 2.7 um pitch,
and about 174 M7 tracks beside its straps. M3 is also the access layer of
every station, repeater and hold buffer in the spine. The long hops are
therefore planned on M5 and M7, whose capacity (about 544 tracks) takes
the 402 nets at 74%, with M3 for the short hops and the cell access and
M4 for the step across the partition edge. On M5 and M7 the longest hop
also needs fewer repeaters.

5. Routing controls
===================

The global router takes no layer range for a single net or bus. It does
take a capacity adjustment per layer and region, so the top's global
route (``flow/siso_cluster/route_layers.tcl``) cuts M3's capacity over the
spine north of the strip by 80% (``TOP_SPINE_M3_ADJUSTMENT``). The long
hops then find their tracks on M5 and M7, and the remaining M3 tracks
serve the short hops. The detailed router follows the global route's
guides. The tables in section 6 give the layers that the routed top
shows.

6. Placed and routed result
===========================

The tables below are generated from the routed ECO top and its sign-off
run by ``make bus-report BUS_RUN=NAME`` (``flow/scripts/bus_report.py``
and ``flow/scripts/bus_hops.py``). Each file names its run.

.. include:: generated/bus_hops.rst

.. include:: generated/bus_layers.rst

7. Confirmation
===============

Every bench run checks the 11-cycle latency from the symbol port to the
LLR port on every lane on RTL. The spine-latency simulation
(``make spine-latency``) runs the routed netlist of the top with a probe
in place of each lane and measures each direction on every lane. It fails
when one pair station is bypassed. Its lines for the run of section 6
stand in that run's record.

The lane reset arrives with the latency of the symbols on every lane.
