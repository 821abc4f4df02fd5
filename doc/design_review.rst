.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

=============================
Finke-SISO design review
=============================

1. Result
=========

The plan was reviewed against the requirements before design work, and
again later by working concrete cases through it. Each fault below was
shown with a failing case. The table gives the case, its severity, the
fix now in the specification and the test or run that covers it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Widening 8-bit modulo alpha and beta to 10 bits gives a difference of -252 instead of +4 for metrics 254 and 258, so the wrong edge wins across a wrap.
     - Alpha and beta are rebased to state 0 modulo 256 and read as signed before plain 10-bit sums (specification, section 3.3).
     - Bench runs ``extreme`` and ``workload`` against the bit-exact model, with metrics wrapping many times.
   * - R2
     - high
     - After reset the forward unit reads unwritten windows, so alpha carries X or old history into every later LLR.
     - Reads of windows not written since reset return erasures, so alpha stays at its equal start (specification, section 4.5).
     - Bench runs ``reset_symbol`` and ``reset_config``, and the four-state Icarus run from all-X registers.
   * - R3
     - medium
     - The metric-store ping-pong has exactly one legal read offset. One step off reads beta of the wrong pass at slot 0 or 63.
     - The forward read offset equals the backward write offset of 5 steps, and the wrapper asserts both bounds (specification, section 4.6).
     - Assertions in the metric-store wrapper in every run, and the model comparison of slots 0 and 63.
   * - R4
     - high
     - A null slot at a window start held the pass registers, so the start value was lost and every beta of the window was wrong.
     - Lanes advance only on symbol beats, so no slot is null. Each pass start is a load select in the ACS loop.
     - Bench run ``slots`` with gap and configuration beats on slots 62, 63 and 0.
   * - R5
     - medium
     - A flow SDC with case analysis on ``scan_en`` or ``test_mode`` stops OpenSTA clocking through ASAP7 clock gates, so shift hold is never repaired.
     - The flow SDC leaves both free. Only the sign-off modes apply case analysis.
     - Sign-off hold in mode ``shift`` at the fast corner, met at both levels.
   * - R6
     - high
     - Six macros in one column need 80 um plus halos, the whole planned 80 um outline.
     - The partition outline is taken from the trial synthesis and is at least as tall as the macro column with halos.
     - Floorplan check in CI.
   * - R7
     - high
     - Feeding the partition's IR analysis over its M5 pin straps counts the drop along those straps at neither level.
     - The partition is analysed fed at the top's via-stack landing points.
     - Partition ``ir`` check fed at the 560 VDD and 576 VSS landing points (0.63%).
   * - R8
     - medium
     - The macros alone draw 128 mW. A top grid fed as in the kit's example exceeds a 2.0% share.
     - The drop is shared 0.8% partition and 2.2% top, with bumps 35 um apart in five columns and the top grid of section 7.3 of the specification (see P1).
     - Lane ``ir`` check (0.64%, lane run r10) and top ``ir`` check (0.96%, run F).
   * - C1
     - high
     - With noise scale 0.5 a noise-free +3A arrives as +1.5A, and a lane with fixed levels decides +A, giving a confident wrong LLR.
     - The spine sends each symbol's scaled level L, stored with the symbol, and every metric uses it (specification, sections 3.1 and 5.4).
     - Bench runs ``config`` and ``levels``, the latter with every scale in every lane.
   * - C2
     - high
     - A disabled lane held its trellis over the skipped symbols, so after re-enabling alpha favoured a stale state.
     - A disabled lane's symbols are erasures. The recursions advance with equal metrics and the outputs are invalid.
     - Bench run ``erase`` with a lane disabled for 300 symbols.
   * - C3
     - medium
     - Gaps took up warm-up slots, so a backward pass could start with little or no future information.
     - Windows, stores and recursions advance only on symbol beats, in all lanes together.
     - Bench run ``gaps`` with gaps of up to 400 cycles.
   * - C4
     - medium
     - The top IR analysis could load the grid without the lanes' 16 mW of SRAM and their logic.
     - The sign-off tool counts each hardened block with its own run's power, 410 mW for the cluster in all.
     - Top ``ir`` check with the lanes' power, 0.85% VDD and 0.96% VSS (run F).
   * - C5
     - medium
     - A reset pipeline could release old LLRs after a short reset, or clear the first symbols after it.
     - The alignment stage drops every beat within seven edges after a low ``rst_n``, and the lanes see reset with the data's latency, so any pulse length is enough.
     - Bench runs ``reset_symbol`` and ``reset_config``, with one-cycle pulses and a beat in the first cycle after each reset.

2. Faults found in closure
==========================

Closure of the routed top found five more faults in the plan and its
flow. Each was shown on a layout, and the table gives the case, the fix
and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The sign-off solver sinks each lane's 71 mA at the middle row of its M5 straps. With M7 at a 10.8 um pitch and each bump one 1.6 um point on one M9 strap, the top grid dropped 4.58% against its 2.2% share. Setting the resistance of M5, M7 or M9 to zero alone took 2.4 points off each.
     - An M6 VSS and VDD pair 0.35 um either side of every lane's middle row, M7 at 2.7 um, M8 and M9 at 5.4 um, M5 at 2.7 um in the spine and strip, and each bump a 12 um pad on every M9 strap of its net (specification, section 7.3).
     - Top ``ir`` check, run F.
   * - P2
     - medium
     - The tree builder gave the eight lanes one H-tree level whose two buffers drove four lanes each. Lane clock pins spread from 162 to 254 ps at FF, the stations were clocked 30 to 130 ps after the lanes' registers, and hold repair added 3,529 buffers after the tree.
     - A balanced trunk of the project's own to the lanes' clock pins, and each pair row's spine registers on a root behind that pair's leaf after two delay buffers (specification, section 6).
     - Clock arrivals after the tree and hold buffers of run F, flat hold at FF.
   * - P3
     - medium
     - The lane's VSS strap overhung the east ends of the 64x28 macros' M4 rails. The vias there left 0.218 x 0.096 um islands of M4 in the GDS, 32 a lane, which broke M4.W.3 (50 markers in the windows drawn at the top).
     - The lane's strap offset is 0.936 um, so each strap ends inside the rail.
     - Lane run r10 (no ``VIA45_1_3``), top ``drc`` check of run F.
   * - P4
     - medium
     - The top's chains ran through the spine first, so lane 0's ``scan_in`` was driven by a spine flop where the RTL joins it to the port, and equivalence failed on four lane inputs.
     - Each chain runs through lanes 0 to 7 first and ends in the south strip beside its ``scan_out`` pin, which is timed in mode ``func``.
     - Top ``equiv`` and ``rtl`` checks, scan flush at the top, run F.
   * - P5
     - low
     - The top ECO extracted parasitics before routing again, which removes the router's patches from every wire in memory (30,982 to none on the routed lane), and detailed routing then saw 508,403 violations.
     - The ECO reads the flow's SPEF, reroutes only the nets it touches, and extracts after the database is written.
     - ``make top-eco`` on run F.

3. Faults found for release 1.1
===============================

Work on the hand-off views, the bus plan and mode ``shift`` found five
more faults. The table gives the case, the fix and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P6
     - high
     - The sign-off constraints held ``scan_en`` and ``test_mode`` high in mode ``shift``. The constant reaches the SE pin of every clock gate, and the timer then disables the gate's CLK to GCLK arc, so 1,579 of the lane's 1,629 flops had no clock in that mode, and the ``scan_en`` paths to the flops' SE pins and the gates' test pins were checked in no mode.
     - Mode ``shift`` leaves both free, so that functional and scan paths are timed together at the shift period. Flat timing fails on any register without a clock.
     - Lane sign-off in mode ``shift``, ``make flat-timing-shift`` and ``make flat-timing-bad-clocks``.
   * - P7
     - medium
     - The views written by ``write_timing_model`` leave the 5% derates out of every check arc and take the clock tree path from every clock sink, macros and gates included. The cluster's views were 20 to 60 ps optimistic at the inputs, and their minimum clock tree path lay above the maximum at every corner.
     - Each view is corrected in the session that writes it: check arcs timed again with the derates, each clock-to-output arc given with its late and early delay, and the clock tree path set to the arrival range of the port registers.
     - ``make views-check`` at both levels (Liberty views against flat port timing), with the fix of P10.
   * - P8
     - medium
     - The plan named the stations but did not place them. The placer spread each lane's pair and lane stations along the spine, and 59% of the inbound wire ran on M3, the access layer of every spine cell.
     - The bus plan derives each station's box and each hop's layers (bus plan, sections 3 and 4). The top's placement holds the stations to those boxes, and global routing cuts M3's capacity over the spine.
     - The hop and layer tables of the bus plan, section 6.
   * - P9
     - low
     - The plan put the outbound pair station at the lane's pair row. The long wire back to the strip then falls on the hop into the alignment logic, about five levels deep.
     - The outbound pair station sits in the south strip, so the long outbound hop is a plain wire from the clip station.
     - The hop table of the bus plan, section 6.
   * - P10
     - medium
     - The views were written with no transition at their pins, and their check arcs were single values. The top's tree reaches the lanes' clock pins at about 36 ps and a top buffer drives a lane's ``scan_in`` at 129 ps (SS), so the lane's first stages and its clock tree were faster in the view than in the layout: up to 37 ps optimistic at the scan inputs of both levels, and about 10 ps on the hold of the lanes' data inputs.
     - Each check arc is a table over the clock pin's and the data pin's transition, each clock-to-output table gains the clock pin's transition as an axis, and the clock tree paths become tables over it, every point timed again in the writing session.
     - ``make views-check`` at both levels (Liberty views against flat port timing, section 3.2).

4. Faults found in the plan of grade g12
========================================

The plan of grade g12 (its limits and its statement of work) was reviewed
by reading, across ordinary operation, limits and mode changes, and
budgets. No requirement was eased. The table gives the four faults found
then, and those that the grade's work found later.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The flow read the RTL by wildcard and hashed the file list into every stage's stamp, so a grade-only file in ``rtl/lane`` would rerun every layout stage of grade g10, and a second module of the same name would break its synthesis.
     - Grade-only RTL lives outside the g10 folders. Each grade's flow reads the file list of its design file, and every file that g10 reads stays as in release 1.1.
     - ``make -n lane-final lane-views top-final top-eco top-views`` of grade g10 in a copy of the release 1.1 build lists no layout stage and keeps both levels' views (commit ae80222), again at the release.
   * - G2
     - high
     - The grade's work changes make rules that g10 uses (the ECO's constraints copy, the checks' inputs), yet only g12 would be signed off, so g10's figures on the release commit would rest on a build made under the old rules.
     - Grade g10 is signed off again on the release commit in a copy of its release build, with no layout stage rerun.
     - ``make signoff`` of grade g10 and ``signoff run --release`` at siso_lane and siso_cluster on the release commit.
   * - G3
     - medium
     - On a miss of 833 ps the release runs would end in SIGNOFF FAIL, and the README would still call g12 a 1.2 GHz drop-in.
     - On a miss the release runs are still made and recorded, and the README says that g12 is not signed off and gives the period at which its best database closes.
     - The grade's release runs and the README's grade table.
   * - G4
     - medium
     - CI would run the g12 bench without coverage and mutants, so a retimed unit could fall below 90% coverage or the mutant bars and still pass CI.
     - CI runs coverage and mutants on the g12 configuration from the first landing of grade-only RTL.
     - ``signoff run signoff/siso_cluster_g12.toml --only lock,design,bench,coverage,mutants`` in ``make ci``, once grade-only RTL lands. None has landed so far, and g12 reads g10's RTL.
   * - G5
     - medium
     - The lane's outline script sizes the outline from the netlist's area at 52% utilization. A g12 netlist with more cells would then get another outline, and the drop-in's outline and pins would move.
     - Grade g12 gives the lane the fixed outline of release 1.1 (77.76 x 86.40 um) and leaves the outline script out.
     - The die-area goal of the g12 lane's sign-off and ``make partition-geometry``.
   * - G6
     - medium
     - The lane's sign-off fed its grid at rows 4.269 + 5.4k um (VDD) and 1.569 + 5.4k um (VSS) of its own coordinates, where no strap of the top lands. The top's M6 straps cross lane 0 at 5.75 + 5.4k and 5.05 + 5.4k um. Fed where the top feeds it, the release 1.1 lane drops 0.70% VDD and 0.60% VSS, not the 0.64% and 0.57% recorded.
     - The feed points of both grades are written from the lane's layout and the top's (``flow/scripts/lane_feed_points.py``) and copied into each lane's sign-off configuration. Grade g12's lane grid was sized on the top's rows.
     - ``signoff run --only ir`` on the release 1.1 lane with the new points (0.70%, within the 0.8% limit), and the g12 lane's sign-off.
