.. ===========================================================================
.. top_eco.rst
.. Top ECO and its sign-off run
.. ===========================================================================

=====================================
Top ECO on run E and its sign-off run
=====================================

The sign-off run on run E failed two timing checks:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 4 pins over; worst g_lane[5].u_lane_in/out_valid$_SDFF_PN0_/D 0.3513 ns (at most 0.32)
   FAIL  clocks      slew/func/TT: 71.543 ps (at most 60), g_lane[4].u_pair_in/out_data[7]$_DFF_P_/CLK; 1 of 2072 pins over

The worst data net was an AND2x4 driving a single flop 178 um up the
spine, and the clock pin hung directly on a trunk net 60 um from its
driver. The ECO script (``make top-eco``) buffers every input pin above
90% of the slew limit at SS at the midpoint between driver and far loads
(five BUFx4 cells) and every register clock pin above 60 ps at SS (one
BUFx24, the tree's own cell), legalizes with the other cells locked, and
routes again. Rerouting only the touched nets over the old wires reached
508,403 violations within the first pass, so the ECO destroys every
signal wire and routes from the kept guides, which converged to 0
violations in 24 minutes.

=================================  ==========  ==========
Figure (sign-off)                  Run E       Run E, ECO
=================================  ==========  ==========
Slew pins over 320 ps at SS        4           0
Clock-pin slew at TT (ps)          71.5        29.6
Setup at SS (ps)                   +34.9       +28.6
Hold at FF (ps)                    +15.7       +14.6
Clock skew (ps)                    143         112
Router markers                     0           0
=================================  ==========  ==========

The whole sign-off run on the ECO database (recorded) ended SIGNOFF OPEN,
with 25 checks passed and four open: equivalence and rtl at lane 0's
``scan_in`` pins, static drop of 4.58% against 2.2%, and 50 markers of
rule M4.W.3 at the SRAM pin edge of lane 5. The power of the cluster on
the workload is 412 mW, an estimate on the typical SRAM views.
