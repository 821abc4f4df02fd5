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
     - The drop is shared 0.8% partition and 2.2% top, with wide M9 and bumps at 35 um or closer over the macro columns.
     - Top ``ir`` check, which reads the lanes' power but fails its 2.2% share (4.58%).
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
     - The sign-off tool counts each hardened block with its own run's power, 412 mW for the cluster in all.
     - Top ``ir`` check, which reads the lanes' power but fails its 2.2% share (4.58%).
   * - C5
     - medium
     - A reset pipeline could release old LLRs after a short reset, or clear the first symbols after it.
     - The alignment stage drops every beat within seven edges after a low ``rst_n``, and the lanes see reset with the data's latency, so any pulse length is enough.
     - Bench runs ``reset_symbol`` and ``reset_config``, with one-cycle pulses and a beat in the first cycle after each reset.
