.. ===========================================================================
.. lane_r1_r4.rst
.. Lane runs r1 to r4, first placement
.. ===========================================================================

===============================
Lane runs r1 to r4: placement
===============================

Run r1 was the first synthesis of the full-size lane RTL, at the slow
corner with RVT and LVT cells. It gave 19,128 cells, 1,761 flops and 10
clock gates, 3,101 um2 with the six macros. The floorplan stopped on the
grid:

.. code-block:: text

   [ERROR PDN-0114] Width (0.240) must be a multiple of the manufacturing grid ...

The M5 straps were widened to 0.312 um, a legal width of the pitch.

Run r2 reached placement with -71.5 ps WNS and -976 ps TNS. The worst path
was the last flop of a scan chain driving the ``scan_out`` port directly,
with a 10 fF load and 317 ps of slew. The stitch script now buffers the
scan ports at the pins, and a setup repair runs after the resize step,
which ORFS does not do before the clock tree. The floorplan check also
found no halo on the east side of the mirrored macros, because odb orders
a halo's sides by the master's frame. Halos are now given on both sides.

Run r4 repeated r3's scripts from a clean floorplan. Placement gave
-3.1 ps WNS and -3.3 ps TNS, 20,680 instances with 954 tap and end cells,
51.4% utilisation in a 77.76 x 86.40 um outline. The worst path ran
through the LLR unit's branch sums:

.. code-block:: text

   u_llr.rebased_beta[1][17]  ->  u_llr.branch_best_4[3][1]   930.1 ps   slack -3.1 ps

=========================  ==========  ==========
Figure                     r2          r4
=========================  ==========  ==========
WNS at SS (ps)             -71.5       -3.1
TNS at SS (ps)             -976        -3.3
Utilisation                51%         51.4%
=========================  ==========  ==========

The early sign-off run (``signoff run --early``) first failed its sdc
check because the lane configuration had no port budget entries. With
the partition budgets added, lock, placement, exceptions, constrained and
sdc passed.
