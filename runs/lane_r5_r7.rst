.. ===========================================================================
.. lane_r5_r7.rst
.. Lane runs r5 to r7, clock tree trial
.. ===========================================================================

========================================
Lane runs r5 to r7: clock tree and ABC
========================================

The first clock-tree trial (r4) failed after the tree with -177 ps at the
test-enable pins of the clock gates, reached from ``scan_en`` and
``test_mode``. Both pins change only at the 10 ns shift period, and the
sign-off modes hold them by case analysis, so the flow SDC now carries a
multicycle of 10 (hold 9) from them, with that reason beside it. The SRAM
clock pins are taken off the tree before it is built and joined to the
nearest leaf of their own gated clock afterwards, as the kit notes advise.

Run r5 then met setup after the tree (+0.2 ps at SS) and hold at FF
(+10.0 ps with a 10 ps margin), with 880 hold buffers. Most of them sit on
the metric-store address pins, which missed hold by 92 ps at FF before
repair.

A variant kept Yosys's ABC pass (``SYNTH_ARGS`` empty) in place of
``-noabc``. It gave 2% less area and met setup after placement, so it
became the default in r6:

==========================  ============  ============
Figure                      r5 (-noabc)   r6 (ABC)
==========================  ============  ============
Cells after synthesis       19,855        19,439
Flops                       1,647         1,629
Area (um2, with macros)     3,163         3,103
WNS placed, SS (ps)         -7.6          0.0
WNS after tree, SS (ps)     +0.2          +0.1
Hold after tree, FF (ps)    +10.0         +10.0
Hold buffers                880           697
LVT share                   n/a           17%
SLVT share                  0             0
==========================  ============  ============

The 18 flops that ABC removed were not identified. Run r7 repeated r6 after
comment-only edits and gave the same figures, which confirms that the
stages rerun on content and repeat exactly at 8 threads. The three ACS
loops had +134, +64 and +49 ps of slack after placement (forward,
backward, warm-up). The worst paths are the warm-up branch-metric unit's
stage 2 (a ripple chain of six MAJ cells after a 130 ps scan-flop
clock-to-output) and the LLR branch sums. No SLVT cell was needed.

.. image:: siso_lane_r7_place.png
