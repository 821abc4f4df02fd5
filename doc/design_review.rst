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

==== ======== ============================================================ ============================================================ =====================================================
ID   Severity Failing case                                                 Fix                                                          Covered by
==== ======== ============================================================ ============================================================ =====================================================
R1   high     Widening 8-bit modulo alpha and beta to 10 bits gives a      Alpha and beta are rebased to state 0 modulo 256 and read     bench runs ``extreme`` and ``workload`` against the
              difference of -252 instead of +4 for metrics 254 and 258,   as signed before plain 10-bit sums (specification, 3.3).     bit-exact model, metrics wrapping many times
              so the wrong edge wins across a wrap.
R2   high     After reset the forward unit reads unwritten windows, so     Reads of windows not written since reset return erasures,     bench run ``reset``, gate-level runs from random and
              alpha carries X or old history into every later LLR.        so alpha stays at its equal start (specification, 4.5).      all-ones starts, four-state Icarus run (pending)
R3   medium   The metric-store ping-pong has exactly one legal read        The forward read offset equals the backward write offset     assertions in the metric-store wrapper in every run,
              offset. One step off reads beta of the wrong pass at slot   (5 steps), and the wrapper asserts both bounds               model comparison of slots 0 and 63 in every run
              0 or 63.                                                     (specification, 4.6).
R4   high     A null slot at a window start held the pass registers, so    Lanes advance only on symbol beats, so no slot is null.      bench run ``window_edges`` with gap and configuration
              the start value was lost and every beta of the window was   Each pass start is a load select in the ACS loop.             beats on slots 63 and 0
              wrong.
R5   medium   A flow SDC with case analysis on ``scan_en`` or              The flow SDC leaves both free; only the sign-off modes       sign-off hold in mode ``shift`` at the fast corner
              ``test_mode`` stops OpenSTA clocking through ASAP7 ICGs,     apply case analysis.                                         (pending)
              so shift hold is never repaired.
R6   high     Six macros in one column need 80 um plus halos, the whole    The partition outline is taken from the trial synthesis      floorplan check in CI
              planned 80 um outline.                                       and is at least as tall as the macro column with halos.
R7   high     Feeding the partition's IR analysis over its M5 pin straps   The partition is analysed fed at the top's via-stack         partition ``ir`` check (pending)
              counts the drop along those straps at neither level.         landing points.
R8   medium   The macros alone draw 128 mW. A top grid fed as in the       The drop is shared 0.8% partition and 2.2% top, with wide   top ``ir`` check (pending)
              kit's example exceeds a 2.0% share.                          M9 and bumps at 35 um or closer over the macro columns.
C1   high     With noise scale 0.5 a noise-free +3A arrives as +1.5A and   The spine sends each symbol's scaled level L, stored with    bench run ``config`` with scales other than unity
              a lane with fixed levels decides +A, giving a confident      the symbol, and every metric uses it (specification, 3.1,    against the model
              wrong LLR.                                                   5.4).
C2   high     A disabled lane held its trellis for the skipped symbols,    A disabled lane's symbols are erasures. The recursions       bench run ``enable`` with a lane disabled for a few
              so after re-enabling alpha favoured a stale state.           advance with equal metrics and the outputs are invalid.      hundred symbols
C3   medium   Gaps took up warm-up slots, so a backward pass could start   Windows, stores and recursions advance only on symbol        bench run ``gaps`` with long gaps against the model
              with little or no future information.                        beats, in all lanes together.
C4   medium   The top IR analysis could load the grid without the lanes'   The sign-off tool counts each hardened block with its own   top ``ir`` check (pending)
              16 mW of SRAM and their logic.                               run's power; the top configuration is checked for it.
C5   medium   A reset pipeline could release old LLRs after a short        The alignment stage drops every beat within seven edges      bench run ``reset`` with a one-cycle pulse in traffic
              reset, or clear the first symbols after it.                  after a low ``rst_n``; the lanes see reset with the data's   and a beat in the first cycle after reset
                                                                           latency, so any pulse length is enough.
==== ======== ============================================================ ============================================================ =====================================================
