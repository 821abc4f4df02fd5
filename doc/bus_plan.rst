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
order of the pin lists in ``constraints/siso_cluster_pins.tcl``. From the
south strip every lane's buses run vertically in the spine to the lane's
pair row and then across the spine's edge into the partition pins on M4.
No bus runs over a partition, and the partition master has no
feedthrough.

The table below lists the buses of one lane, with their stations. Every
lane has the same stations.

============  =====  ==========  =========================================  =========
Bus           Bits   Layers      Stations after the south register          Latency
============  =====  ==========  =========================================  =========
inbound       30     M5, M7, M4  S1, S2 (south strip), S3 (pair row),        4 cycles
                                 S4 (beside the partition)
outbound      19     M4, M5, M7  O1 (beside the partition), O2 (pair row),   4 cycles
                                 O3 (south strip), O4 (south register)
lane reset    1      M5, M7, M4  with the inbound bus                        4 cycles
============  =====  ==========  =========================================  =========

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

3. Confirmation
===============

Every bench run checks the 11-cycle latency from the symbol port to the
LLR port on every lane on RTL. The spine-latency simulation
(``make spine-latency``) runs the top's synthesized netlist with a probe
in place of each lane and measures each direction on every lane. On the
netlist of the first top placement it gave 4 cycles inbound and 4
outbound on all eight lanes, with the lane reset arriving with the
latency of the symbols. It fails when one pair station is bypassed.
