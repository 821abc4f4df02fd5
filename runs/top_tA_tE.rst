.. ===========================================================================
.. top_tA_tE.rst
.. Top runs A to E, fence, scan, tree and routing
.. ===========================================================================

==================================================
Top runs A to E: fence, scan, clock tree, routing
==================================================

The first placement (run t1) packed about 9,200 spine cells into the
spine above the south strip, where all 402 bus tracks cross. Runs A1
and A2 fenced the strip logic into the strip and each pair's stations
beside its pair. The global placer diverged both times:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected.

The pair fences sat at 0.2 overflow from the first iteration. Run A kept
only the strip fence, for global placement alone, with the stations free
in the spine. The strip logic then took 1,885 um2 of the strip's
6,460 um2 (29%), so the strip needs neither more height nor more width,
and the spine held only the stations and their buffers (341 um2). Global
routing had no overflow.

Run B added the top's scan (519, 519, 519 and 515 spine flops in the four
chains, then the lanes) and the first tree. Its only setup misses were the
four ``scan_out`` ports, which chain k drove from lane 7 at the far end of
the die against the 450 ps output budget. ``scan_out`` carries nothing in
mode ``func``, so it has a setup false path there, and mode ``shift``
times it. Run D took the lane's final views to GDS. Its sign-off timing
missed hold by 9.6 ps on five lane outputs into the clip stations, with
26 slew misses in the spine and a clock-pin slew of 72.9 ps at TT. The
port buffers had also come out as HB3xp67 delay cells, because the fence
hook buffered the ports before the flow set its dont-use list.

Run E fixed the port buffers, added 20% slew and capacitance margins, a
25 ps hold margin and clock clusters of 20 cells within 25 um. Global
routing had no overflow (7.0% usage), and detailed routing converged to 0
violations in 27 minutes.

=================================  ==========  ==========  ==========
Figure                             Run A       Run D       Run E
=================================  ==========  ==========  ==========
Setup at SS (ps)                   +4.0        +26.4       +34.9
Hold at FF (ps)                    n/a         -9.6        +15.7
Slew misses at SS                  n/a         26          4
Clock-pin slew at TT (ps)          n/a         72.9        71.5
Hold buffers                       n/a         1,074       3,523
Spine cell area (um2)              2,244       n/a         2,812
=================================  ==========  ==========  ==========

Setup and hold of runs D and E are the sign-off tool's, with its own
extraction and the lanes timed by their views. The 3,523 hold buffers come
from the lanes' outputs, which reach the clip stations 30 to 130 ps
before the top's registers are clocked.

.. image:: siso_cluster_tA_place.png
