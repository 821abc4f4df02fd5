.. ===========================================================================
.. top_F.rst
.. Top run F, closure of run E's open items
.. ===========================================================================

=============================================
Top run F: closure of run E's open items
=============================================

Run F rebuilt the top from synthesis on the views of lane r10, with the
fixes below, each found from run E's sign-off reports and tried first on
a trial placement (run F0, on the views of lane r9, through global
route). The first pass of run F routed clean, but the trunk's root and
branch nets carried their buffers' names, which the written netlist
declares twice, and Icarus stopped on it. The nets were renamed and run
F was made again from the clock tree on; every figure below is from that
second pass, whose flow results equal the first's.

1. Scan order
=============

.. code-block:: text

   FAIL  equiv   macros 4 of 312 macro inputs differ from the synthesised netlist: g_lane[0].u_lane/scan_in[0], ...
   FAIL  rtl     macros 4 of 312 macro inputs differ from the RTL: g_lane[0].u_lane/scan_in[0], ...

The RTL joins ``scan_in`` to lane 0 and the lanes in a row, and ties
``scan_out`` low; the stitch script of run E put a quarter of the spine
flops between ``scan_in`` and lane 0. Each chain now leaves lane 7 for
the station flops down the spine and then the strip flops in columns
towards its ``scan_out`` pin, so the lanes' inputs are as in the RTL and
the chain ends beside its pin. The func-mode setup false path on
``scan_out`` and the flow's multicycle to it were removed, so
``scan_out`` is timed against its 450 ps budget. The chains hold lanes 0
to 7 and then 519, 519, 519 and 515 spine flops.

2. Static drop
==============

.. code-block:: text

   FAIL  ir  drop/VDD 4.575 % (at most 2.2), 32 mV at g_lane[7].u_lane (138.072, 356.4)
   FAIL  ir  drop/VSS 4.5699 % (at most 2.2), 32 mV at g_lane[6].u_lane (40.392, 356.4)

The sign-off tool's own script (``ir/VDD.tcl``) was run again with the
resistance of one layer set to zero at a time, on run E's database. The
drop fell from 4.57% to 2.38% without M5, 2.13% without M7 and 2.14%
without M9, and by no more than half a point for M6, M8 or any via
layer. Its segment currents (``ir/VDD.current.csv``) show why M5 counts:
the solver sinks each lane's current at the middle row of its M5 straps
(the lane's location in ``ir/VDD.voltage.csv``), so each strap carries
about 2 mA to that row from the nearest M6 crossings, 2.65 mA on the
busiest segment. M7 ran at a 10.8 um pitch, and each bump was one point
of 1.6 um on one M9 strap, so M9 carried each bump's 10 mA from a single
point.

The grid was rebuilt on run E's routed database in a scratch session and
judged with the same script; the steps are below (VDD / VSS). Run E's M9
straps are block pins and stayed in these scratch databases beside the
new ones, so the table shows the trend of each step. The final grid was
judged on run F0's placement and by run F's sign-off.

=============================================================  ==============
Grid (scratch, run E's database)                               Drop
=============================================================  ==============
Run E's grid, bumps as one point                               4.57% / 4.57%
Run E's grid, bumps as 12 um pads on every strap they cover    2.88% / 2.86%
M6 0.576 um, M7 5.4 um, M8 and M9 5.4 um                       1.76% / 2.63%
same, spine and strip M5 at 2.7 um (rails to the clock cells)  1.50% / 1.59%
same, M7 at 2.7 um and M6 0.608 um (odd multiple of 32 nm)     1.15% / 1.29%
same, M6 pair 0.35 um either side of each lane's middle row    1.17% / 1.21%
=============================================================  ==============

M6 and M7 stay under 0.64 um and at odd multiples of 32 nm, as rules
M6.W.2, M6.W.3, M7.W.2 and M7.W.3 of the deck require. On run F0's
placement the same script gave 0.86% / 0.96%. The budget is derived in
the specification, section 7.3.

3. DRC
======

The 50 markers of M4.W.3 were islands of M4 under vias on the lane's SRAM
rail ends, in every lane; lane run r10 records the cause, the fix and
why only lanes 4, 5 and 6 were seen.

4. Clock tree and hold
======================

Run E's tree gave the eight lanes one H-tree level of two buffers, each
driving four lanes, one pair beside it and one pair 100 um away. The
clock arrivals below were read on the databases after the tree, with
placement parasitics, at FF.

==========================================  =================  ==========
Figure after the tree, FF                   Run F0 (E's tree)  Run F
==========================================  =================  ==========
Lane clock pins (ps)                        162 to 254         238 on all
Spine flops (ps)                            301 to 431         322 to 385
Stations against the lanes' registers (ps)  30 to 130 later    within 15
Hold buffers after the tree                 3,529              2,171
Hold buffers at global route                504                72
==========================================  =================  ==========

The trunk (specification, section 6) has a root at the middle of the
four pair rows, two branch buffers and a leaf at each pair row, and each
pair row's spine registers hang on a root behind that pair's leaf after
two delay buffers. At SS the stations sit 15 to 28 ps after the lanes'
registers (mean insertion delay of the lane's views).

5. Slew and the ECO
===================

Run E's router left four pins over the slew limit, on nets such as an
AND2x4 that drove one flop 178 um up the spine. Placement now runs
``repair_design -max_wire_length 120`` ahead of timing repair, and run F
came out of routing with no pin over the limit. The ECO buffered three
nets within 90% of the limit and routed again only the six nets they
touched, with 0 violations, in 25 minutes: detailed routing still makes
its first passes over the whole top.

The incremental attempt on run E had reached 508,403 violations because
the script had extracted parasitics in the same session before routing.
``extract_parasitics`` takes the router's patches out of every wire in
memory; on the routed lane it took the wires from 1,105,363 decoded
shapes with 30,982 patches to 515,639 with none. The ECO now reads the
flow's SPEF and extracts only after writing the database.
