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
strip every lane's buses run vertically in the spine to the lane's pair
row and then across the spine's edge into the partition pins on M4. No
bus runs over a partition, and the partition master has no feedthrough.

The table below lists the buses of one lane, with their stations. Every
lane has the same stations.

============  =====  ==============  =========================================  =========
Bus           Bits   Routed on       Stations after the south register          Latency
============  =====  ==============  =========================================  =========
inbound       30     M3, M5, M7, M2  S1, S2 (south strip), S3 (pair station),    4 cycles
                                     S4 (lane station)
outbound      19     M3, M5, M2, M7  O1 (clip station), O2 (pair station),       4 cycles
                                     O3 (south strip), O4 (south register)
lane reset    1      M3, M5          with the inbound bus                        4 cycles
============  =====  ==============  =========================================  =========

The inbound bus carries the step, the erase flag, the scaled I and Q, the
level and the reset. The outbound bus carries the valid flag and three
6-bit LLRs. Inbound latency counts from the south input register to the
partition input pins, and outbound latency from the partition output
pins to the south output register.

2. Longest hops
===============

The longest hops are S2 to S3 and O2 to O3, between the south strip and
pair 3, about 300 um. At the first top placement (run t1), with ideal
clocks, the S2 to S3 paths arrived in 151 to 300 ps with at least 640 ps
of slack, and the O2 to O3 paths, which include the clip logic, in 408 to
745 ps with at least 185 ps of slack.

3. Routed layers and stations
=============================

The tables below come from the routed top of run F (``flow/scripts/bus_report.py``
on the ECO database, which ``make signoff`` lays out). Most of each bus
runs on M3 in the spine, with M5 and M7 for the longer hops; M4 carries
the last step into the partition pins. The placer spreads the stations
along the spine between the south strip and the lane's pair row, so a
lane's pair and lane stations split its hop in two, and the far lanes
have the longest wires (lane 7's symbols about 7.4 mm in all).

.. include:: generated/bus_layers.rst

4. Confirmation
===============

Every bench run checks the 11-cycle latency from the symbol port to the
LLR port on every lane on RTL. The spine-latency simulation
(``make spine-latency``) runs the routed netlist of the top with a probe
in place of each lane and measures each direction on every lane. On run
F's routed netlist it gave the lines below, and it fails when one pair
station is bypassed.

.. code-block:: text

   PASS inbound bound: [4] cycles over 8 lanes, at most 5 and equal
   PASS inbound specification: [4] cycles, the specification gives 4
   PASS outbound bound: [4] cycles over 8 lanes, at most 5 and equal
   PASS outbound specification: [4] cycles, the specification gives 4
   spine-latency: 21 passed, 0 failed

The lane reset arrives with the latency of the symbols on every lane.
