.. ===========================================================================
.. lane_r10.rst
.. Lane run r10, rebuilt for the top's DRC and budgets
.. ===========================================================================

===================================================
Lane run r10: rebuilt for the top's DRC and budgets
===================================================

Run r10 rebuilt the lane from synthesis with three changes, all made
after r9: the code that arms the lane's assertions (an RTL change for a
failing test at the top), the input minimum of -20 ps from the rebudget
of the budget document (the flow repairs hold to -30 ps at both edges),
and the M5 strap offset.

The top's sign-off run on run E with ECO had 50 markers of rule M4.W.3 at
x 162.4 um, y 233 to 235 um, in lane 5. They are the two side edges of
25 M4 rectangles of 0.218 x 0.096 um, each the M4 layer of a
``VIA45_1_3_58_58`` in cell ``siso_lane``. The lane's VSS strap at x 14.316
to 14.628 um overhung the east ends of the 64x28 macros' M4 rails, which
end at x 14.534 um. Where a strap covers a rail, the grid generator makes a
``VIA45_1_5`` whose M4 is 0.278 x 0.024 um; where it overhangs the end, a
``VIA45_1_3`` whose M4 fills the whole overlap. The macros have no layout,
so that M4 stands alone in the GDS. Every lane has the same 32 such vias,
mirrored or not. The rule's expression applied by hand to the merged GDS,
outside the sign-off, gives 64 edges in each of the eight lanes. The
top's run drew 148 of its 738 windows, and only four of them held any of
the rectangles, all in lanes 4, 5 and 6, so lanes 1, 3 and 7 show nothing
because they were not drawn, not because they differ. The lane's own
run passes because none of its drawn windows lies over a macro, where it
takes the macros as their LEF pins and the rail merges with the via.

At an offset of 0.936 um the strap ends 50 nm inside the rail end. The
routed databases give the count below.

=====================  ====================  ====================
Via on the SRAM rails  r9 (offset 1.080 um)  r10 (offset 0.936 um)
=====================  ====================  ====================
``VIA45_1_5_58_58``    10,012                10,044
``VIA45_1_3_58_58``    32                    0
=====================  ====================  ====================

The whole sign-off run on r10 gave SIGNOFF PASS with 29 checks passed.

.. code-block:: text

   SIGNOFF PASS siso_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

======================================  ==============  ==============
Figure (sign-off)                       r9              r10
======================================  ==============  ==============
Setup, func, SS (ps)                    +14.8           +11.9
Hold, func, FF (ps)                     +12.3           +12.1
Setup, shift, SS (ns)                   +3.62           +4.61
Clock-pin slew at TT (ps)               19.7            20.3
Port skew at SS (ps, limit 50)          19.8            24.5
Static drop VDD / VSS                   0.63% / 0.59%   0.64% / 0.57%
Power (mW)                              50.1            49.8
Cells after synthesis / placed          19,433 / n/a    19,340 / 19,672
Utilisation                             52.4%           52.2%
Router and DRC markers                  0               0
======================================  ==============  ==============

The clock insertion delay in the lane's timing views is 112 to 156 ps at
FF and 195 to 263 ps at SS (r9: 121 to 171 and 213 to 292). The SRAM
views are typical only, so every path and power figure that touches them
is an estimate.
