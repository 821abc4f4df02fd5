.. ===========================================================================
.. lane_r8_r9.rst
.. Lane runs r8 and r9, routing and sign-off
.. ===========================================================================

=========================================
Lane runs r8 and r9: routing and sign-off
=========================================

Run r8 took the lane from placement to GDS. Hold repair after the tree
first placed 697 BUFx2 cells on 478 endpoints, mostly scan inputs and
SRAM pins. With the HB delay cells freed for that repair, which the
platform's ``*xp*`` pattern bars, 370 cells served the same endpoints.
Global routing had no overflow (M2 33%, M3 36%), and detailed routing
converged to 0 violations in 17 minutes on 8 threads. The final report,
with the SPEF read once per corner, gave +6.2 ps setup at SS and +4.7 ps
hold at FF.

The whole sign-off run on r8 failed two checks:

.. code-block:: text

   FAIL  clocks  slew/func/TT: 95.728 ps (at most 60), u_symbol_store.backward_word[10]$_DFF_P_/CLK; 7 of 1629 pins over
   FAIL  ir      drop/VDD: 0.878 % (at most 0.8), 6.15 mV at u_symbol_store.g_bank[0].u_bank (7.315, 4.944)
                 drop/VSS: 0.96186 % (at most 0.8), 6.73 mV at u_symbol_store.g_bank[3].u_bank (7.315, 81.168)

All seven slow clock pins sat on the three leaf nets that also carried
SRAM clock pins of 25 fF each. Each SRAM clock pin now gets a leaf buffer
of its own, placed at the pin. The drop ran along the SRAMs' thin M4
rails to the nearest M5 strap. Trials of the drop with the sign-off
tool's own script on a rebuilt grid gave the figures below, and the
pitch of 2.16 um was taken. Extra straps over the macro column alone did
not work, because the grid generator then cut the pin straps over the
whole column.

=================  ==========  ==========
M5 strap pitch     VDD (mV)    VSS (mV)
=================  ==========  ==========
4.32 um (r8)       6.68        7.00
2.16 um            4.41        4.15
1.08 um            2.36        2.78
=================  ==========  ==========

Detailed routing had also taken about 5 ps of hold after global route,
so the hold margin rose from 10 to 15 ps. Run r9 reran every stage from
synthesis. The doubled straps took M3 via sites (M3 at 41% after global
route), and detailed routing again converged to 0 violations, in 21
minutes.

=====================================  ==============  ==============
Figure (sign-off unless stated)        r8              r9
=====================================  ==============  ==============
Setup, func, SS (ps)                   +6.2 (flow)     +14.8
Hold, func, FF (ps)                    +4.7 (flow)     +12.3
Setup, shift, SS (ns)                  n/a             +3.62
Clock-pin slew at TT (ps)              95.7            19.7
Port skew at SS (ps, limit 50)         n/a             19.8
Static drop VDD / VSS                  0.88% / 0.96%   0.63% / 0.59%
Power (mW)                             49.9            50.1
Router and DRC markers                 0               0
Cell area, with macros (um2)           3,436           3,439
Utilisation                            52.4%           52.4%
=====================================  ==============  ==============

The sign-off run on r9 passed every check but ``record``, which needs the
first recorded run. The SRAM views are typical only, so every path and
power figure that touches them is an estimate.

.. image:: siso_lane_r9_route.png
