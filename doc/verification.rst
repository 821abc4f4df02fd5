.. ===========================================================================
.. verification.rst
.. Verification of the cluster as it stands
.. ===========================================================================

====================================
Finke-SISO cluster verification
====================================

1. Scope
========

This document lists how the cluster RTL is verified today, what each
check shows, and what is not verified yet. The function verified is that
of the Finke-SISO demapper cluster specification and the Finke-SISO
interface specification. The faults named R1 to R8 and C1 to C5 are those of the
Finke-SISO design review, section 1.

2. Reference model
==================

2.1 Model
---------

The model in ``model/siso_model`` is a bit-exact Python model of the
cluster at its ports. It holds the encoder and trellis, the point and
subset metrics of the specification, section 3.1, the windowed
forward-backward lane of sections 4.3 to 4.7 with 8-bit modulo metrics,
the configuration parser, scaling and clipping of section 5, and the
reset outcome of the interface specification, section 5. The lane
recursions also exist with unbounded integers, which serve as a second
opinion on the modulo arithmetic.

2.2 Self-tests
--------------

``make -f model/model.mk model-check`` runs the self-tests below. Each
check but the trellis merge also runs once on a deliberately wrong input
and must fail there.

=========================================  ==========================================================  =====================================
Check                                      What it shows                                               Wrong input that it must reject
=========================================  ==========================================================  =====================================
Encoder parity                             Encoded bits meet h0 = 13, h1 = 04 and are systematic       one parity bit flipped, h1 = 02
Trellis merge                              Any two states merge within three sections                  none (structural)
Modulo against unbounded LLRs              8-bit modulo metrics give the same LLRs as unbounded        8-bit metrics summed without rebasing
                                           integers over 9000 noisy steps with wraps and straddles     (fault R1)
Noise-free signs at the ports              Every valid LLR of noise-free traffic through the           the true bits one symbol off
                                           cluster has the sign of the sent bit, with enables
                                           changed in traffic
Bank mapping                               No bank of the symbol store is accessed twice in a step     mapping without the pair swap
                                           over 2000 periods
Parser                                     A complete packet writes, truncated, reserved, bad start    a bad start code
                                           and double-header packets write nothing
Lane pin latency                           Lane outputs leave two edges after the pin register         a latency of three edges
=========================================  ==========================================================  =====================================

3. Cluster bench
================

3.1 Method
----------

The bench ``tb/siso_cluster_tb.sv`` drives the cluster ports from a
stimulus file and compares ``llr_valid`` and every LLR field with the
model's expected file on every cycle after the first reset. Both files
of each run are written by ``model/gen_cases.py`` and committed with it.
A run passes only with no mismatch, and a watchdog ends a run that
hangs. The bench reaches nothing inside the cluster, so the lane is
judged only through the LLRs at the ports. A run holds at most 8192
cycles.

3.2 Runs
--------

The runs below are listed in the design files of both levels. The lane
level runs the same bench with the lane as its design under test.

==============  ===========================================================================  ======
Run             Covers                                                                       Cycles
==============  ===========================================================================  ======
workload        2400 coded symbols per lane at unity scale, noise 14 to 28 units per lane,    2416
                no gaps. Gives the throughput figure.
gaps            Bursts with idle gaps of 1 to 400 cycles, gaps inside windows (C3)            2405
config          Per-lane scale, clip and enable, back-to-back packets, truncated packets,     1520
                reserved bits, beats without a header, a header taken as data, random
                packets in traffic (C1)
erase           Lanes disabled for 1 to 200 symbols, and for one symbol (C2)                  930
extreme         Noise-free, very noisy, rail and uniform inputs, scales 1 to 255, metrics     1366
                wrapping 144 times (R1)
slots           Idle cycles and packets on slots 62, 63 and 0 of windows (R3, R4)             1709
reset_symbol    One-, two- and nine-cycle resets in traffic and in a gap, a symbol beat in    1667
                the first cycle after reset (R2, C5)
reset_config    Resets between header and data, a header right after a pulse                  1342
corner          Scale 0 and 1, clip 0, all lanes disabled, idle beats flagged as               829
                configuration
levels          Every scale from 0 to 255 in every lane, in a lane-specific order, with       3349
                clip changes, so that every bit of L toggles in every lane. Then each
                reserved bit of each lane in a packet that must be dropped.
probe           80 windows that keep metric differences from slot 63 to slot 0, with six      7832
                probes per window at small levels near +L or -L, and one symbol per
                window erased in some lanes
==============  ===========================================================================  ======

The probe run answers the fact that the backward warm-up starts from
equal metrics and forgets its first steps in ordinary traffic, so that a
fault in the warm-up rarely reaches an LLR. A pattern symbol of the run
lies on an I level with z1 = 0 and has Q midway between two Q levels.
Then x1 = 0 wins every section, the trellis only permutes the states and
no path merges. A metric difference made by the symbol on slot 63, which
the warm-up takes from the write delay register, or by a probe therefore
lasts up to the warm-up result and shows in the LLRs of the window
before. An erased pattern symbol lets paths merge, so a metric unit that
does not zero an erased symbol shows as well.

3.3 Results
-----------

All 11 runs pass through the sign-off tool on the RTL of the cluster
and of the lane. Together they simulate 25365 cycles in 0.50 s of
Verilator time, and the longest run, ``probe``, takes 0.13 s.

4. Four-state run
=================

``make -f tests/tests.mk fourstate`` builds the cluster RTL in Icarus
Verilog 13 with the SRAM and register-file models in ``rtl/models``,
whose unwritten words read unknown, and with a behavioural model of the
kit clock gate ``ICGx1_ASAP7_75t_R`` that belongs to the test. Every
register starts unknown, and the bench checks at its first edge that
``llr_valid`` and the lane outputs are still unknown. It then applies
its own reset and the ``reset_symbol`` stimulus from its first cycle out
of reset, which holds four more resets in traffic.

The bench fails a scenario on any of the events below, counted from the
first edge that samples ``rst_n`` low.

=====================================================  ===============  ===========================================
Event                                                  From edge        Source of the bound
=====================================================  ===============  ===========================================
``llr_valid`` unknown                                  1                interface specification, section 5
any ``llr_data`` bit unknown                           1                interface specification, sections 1 and 5
lane ``in_valid`` unknown                              1                station valid flags reset by the south strip
lane ``rst_n`` unknown                                 4                reset pipeline latency
lane ``out_valid`` unknown                             5                specification, section 4.8
lane input data unknown while ``in_valid`` is high     1                stored symbols must be known
lane ``out_llr`` unknown while ``out_valid`` is high   5                specification, section 4.7
port outputs differ from the model's expected file     1                interface specification, section 5
an RTL assertion fails                                 any              metric-store and bank assertions
=====================================================  ===============  ===========================================

The scenarios are a one-cycle pulse at the first edge, a one-cycle
pulse after four unknown cycles, and a nine-cycle reset after four
unknown cycles. All three pass, in about 9 s each. The run ends with the
line ``fourstate: N passed, M failed`` and fails when M is not 0 or the
build fails.

The check was seen to fail on two copies of the RTL, each with one reset
removed, built outside the source tree and run with ``FOURSTATE_RTL``
set to the copy.

=============================================  ======================================================================
Reset removed                                  Outcome
=============================================  ======================================================================
alpha reset in the add-compare-select unit     3 of 3 scenarios fail, unknown lane ``out_llr`` and ``llr_data`` while
                                               valid from the first valid slot on
valid flags of the LLR unit                    3 of 3 scenarios fail, unknown lane ``out_valid`` and ``llr_valid``
                                               after the short pulses, and model mismatches after the resets in
                                               traffic with the nine-cycle reset
=============================================  ======================================================================

5. Sign-off checks
==================

The sign-off tool runs the checks of the function group below on the
RTL. Its bars are fixed by the locked limits.

==========  ===============================================================  ================================================
Check       What it runs                                                     Result
==========  ===============================================================  ================================================
design      Design description, bench rules, no reach into the design        pass
bench       The 11 runs of section 3 in Verilator                            pass, 11 of 11 at both levels
coverage    Line and branch coverage of all runs together, bar 90%           pass, lines 312 of 312, branches 139 of 139
mutants     30 mutants over all modules (bar 26) and 20 in control logic     pass, 28 of 30 and 20 of 20 in each of two
            (bar 14), each must fail a run                                   draws (section 6)
gatesim     The bench on the synthesised and final netlists from three       pass on lane r10 and on run F (22 of 22 items)
            random starts and from all ones
==========  ===============================================================  ================================================

At the lane level the mutants are drawn over the lane's modules alone.
The default draw catches 28 of 30 and 20 of 20 in control logic, and
its two survivors are answered in sections 6.6 and 6.7.

5.1 Scan enable and test mode
-----------------------------

The flow constraints of both levels give the paths from ``scan_en`` and
``test_mode`` a multicycle setup of 10 and a multicycle hold of 9 in
``core_clk``. Setup is then checked ten functional periods after launch,
and hold stays on the launching edge. The exception holds because both
inputs are static in mission mode and change only around scan shift,
whose clock of 100 MHz spans ten functional periods. The sign-off
constraints hold both inputs low by case analysis in mode ``func`` and
leave them free in mode ``shift``, whose 10 ns period already spans the
ten cycles, so the exception applies to synthesis, placement and repair
alone.

The two testbench assertions below guard the exception.

==============  ======================================================  ==========================
Bench           Assertion                                               On a violation
==============  ======================================================  ==========================
cluster bench   From the first rising edge that samples ``rst_n`` high  a mismatch, and the run
                to the end of the run, ``scan_en`` and ``test_mode``    fails
                hold at every rising edge the values of the edge
                before
scan flush      The rising edges on both sides of every change of       the item
                ``scan_en`` or ``test_mode`` after the first edge are   ``scan enable timing``
                at least 10 ns apart, so the clock runs at the shift    fails
                period or slower, or is stopped, while they change
==============  ======================================================  ==========================

Neither bench changes the two inputs after its first edge, and both
assertions pass with no change to judge. They guard later stimulus. The
scan-flush bench sets both inputs high before its first edge, which is
taken as the power-up state.

The runs below were made with the lane's final database and the
cluster RTL. ``scan-enable-bad`` drops ``scan_en`` after the flush while
the clock runs at a period of 2 ns, and must fail on ``scan enable
timing``. The
cluster bench was also built as a copy outside the source tree that
raises ``scan_en`` for one cycle after reset.

=========================================  ===========================================================  ========
Run                                        Result                                                       Time
=========================================  ===========================================================  ========
``scan-flush-lane``                        pass, 9 of 9 items, no change after the first edge           143 s
``scan-enable-bad``                        fails on ``scan enable timing`` alone, one change between    125 s
                                           rising edges 6 ns apart
sign-off ``lock``, ``design``, ``bench``   pass, 11 of 11 runs with no mismatch                         33 s
cluster bench copy, run ``corner``         fails with 2 mismatches, ``scan_en`` at cycles 401 and 402    under 1 s
=========================================  ===========================================================  ========

Most of each scan-flush time is the Verilator build of the lane netlist.
The top-level scan flush runs the same assertion, and passed on the
release layouts as ``make signoff`` rebuilt them at commit 905663a (17
of 17 items, on the chains of the integration notes, section 7).

6. Mutant survivors
===================

6.1 Answers
-----------

The table below lists the survivors of the mutant runs and their
answer. Draw 1 is the tool's default draw and draw 2 its second seed.
Draw L is the default draw of the lane-level run, whose mutants lie in
the lane's modules only. A survivor is answered by a test, or by an
argument that it changes no output under any input (sections 6.2 to
6.6). Section 6.7 answers a survivor that changes outputs in test mode
alone.

====================================================  ======  =========================================================
Survivor                                              Draw    Answer
====================================================  ======  =========================================================
warm-up bypass word bit 26 (bit 5 of L) stuck at 0,   1       caught by run ``probe`` in every lane
symbol store
bit 1 of the level-1 I metric stuck at 0 in the       1       caught by run ``probe`` in every lane
subset-3 compare, warm-up metric unit
bit 4 of the negative saturation constant inverted,   1       changes no output, section 6.2
scaler
bit 4 of the first level-2 distance sum inverted,     1       changes no output, section 6.3
warm-up metric unit
read enable of metric-store bank 0 stuck at 1         2       changes no output, section 6.4
reserved check of the Q field of one lane stuck at    2       caught by run ``levels``
0, parser
bit 6 of the rounded value stuck at 0 in the          2       changes no output, section 6.5
positive saturation compare, scaler
symbol valid stuck at 1 in the subset metric          2       caught by run ``probe``
register, warm-up metric unit
bit 1 of the nearest I level index stuck at 0 in      L       changes no output, section 6.6
the level-0 product term, backward metric unit
``test_mode`` stuck at 0 in the test enable of the    L       changes outputs in test mode alone, section 6.7
backward recursion clock gate
====================================================  ======  =========================================================

6.2 Negative saturation constant of the scaler
----------------------------------------------

With the constant at -496, a saturated input reaches the lane as
y = -496 instead of -512. The scaler saturates low only when
x*s + 64 < -65536, and since x is at least -512 this needs a scale s of
129 or more. The level sent with the same symbol is then
L = min(127, (64*s + 64) >> 7), at least 65. For both values of y and
any L from 65 to 127 the nearest level is -3L, and the next level -L is
at a distance of 4L(-y - 2L), at least 4*65*(496 - 130) = 95160, which
is 92 after the shift by 10 and saturates at 31. The other two levels
are further off. The dimension metrics are therefore 0, 31, 31 and 31
for both values of y, and the symbol's y is used nowhere else in the
lane. No output can change.

6.3 Level-2 distance sum of the metric unit
-------------------------------------------

The distance of level u is formed as (square term + product term) +
extra term. The extra term is nonzero only for the case items 3 and 12,
which belong to levels 0 and 3, so for level 2 it is 0 under every
input. Inverting bit 4 of the first sum then changes the distance in bit
4 alone, and the level metric reads only distance bits 8 and up. No
output can change. The same holds for level 1. For levels 0 and 3 a
carry can reach bit 8, and the same mutant there is not equivalent.

6.4 Read enable of the metric store
-----------------------------------

With the read enable of bank 0 held high, bank 0 is also read while the
forward unit reads bank 1, and while the core is in reset. The read
register takes the word of the bank that the read select names, and the
read select holds the bank read at the step before, which was read with
or without the mutant. The extra reads therefore change only the output
of bank 0 while it is not selected. The one exception is the first step
after a reset, when the read select is reset to bank 0. The word then
taken belongs to a window not written since reset, whose slots leave
with ``out_valid`` low and ``out_llr`` zero. No output can change.

6.5 Positive saturation compare of the scaler
---------------------------------------------

The rounded value is an 11-bit two's complement number from -1020 to
1018, and the mutant clears its bit 6 in the compare with 511 alone.
Clearing bit 6 never raises a value, so a value of 511 or less still
compares as not above. A value of 512 or more with bit 6 set is at least
576 and stays at least 512 when the bit is cleared. The compare, and
with it y, is the same for every input.

6.6 Level-0 product term of the backward metric unit
----------------------------------------------------

The metric unit forms the distance of level u as (e_d(u) - m_d) / 4 and
takes the level metric from bit 8 up. The mutant reads the nearest I
level indices 2 and 3 as 0 and 1 in the product term of level 0 alone.
For index 2, that is 0 < yI <= 2L, the distance of level 0 becomes
2L^2 instead of 2L^2 + 2L*yI. For index 3, that is yI > 2L, it becomes
2L*yI instead of 3L*yI. Only the I metric of level 0 in the backward
metric unit changes.

The backward unit drives only its subset metrics and their differences,
and its point metrics are left open in the lane. The I part of subsets
0 and 1 is the smaller of the level-0 and level-2 I metrics. For index
2 the level-2 metric is 0, so the smaller one is 0 with or without the
mutant. For index 3 the level-2 distance is L*yI - 2L^2, which is below
both 2L*yI and 3L*yI since yI is positive, so the level-2 metric is the
smaller one in both cases. The subset metrics are therefore the same
under every input, beta never sees the mutant, and no output can change.

The sign-off tool's bounded proof stopped at its frame limit on this
mutant. A simulation of the metric unit with the mutant, built outside
the source tree, applied every pair of yI and L with six values of yQ.
The subset metrics and differences matched on all 786432 inputs, while
the level-0 I metric differed on 72558 of them. The same stuck bit in
the product term of level 2 changed the subset metrics on 240570 inputs.

6.7 Test enable of the backward recursion clock gate
----------------------------------------------------

With ``test_mode`` stuck at 0, the test enable of the clock gate of the
backward recursion follows ``scan_en`` alone. The two differ only while
``test_mode`` is high and ``scan_en`` low, as in the capture cycles of
scan test, where the gate then opens on steps only instead of on every
cycle. Shift still clocks every register, because ``scan_en`` is high.

In mission mode ``test_mode`` is low (interface specification, section
1), and the bench holds ``test_mode`` and ``scan_en`` low, as the
sign-off configurations of both levels require until the scan chains
are inserted. No mission-mode output can change. The bench gets no
test-mode run, since test mode belongs to the scan tests after
insertion (section 7). The sign-off tool did not set this mutant aside
on the lane, so it stands as a survivor.

6.8 Point-metric clear of the forward metric unit
-------------------------------------------------

In the lane's whole sign-off run the draw also held a mutant that sticks
``!valid_2`` at 0 in the clear of the forward unit's point metrics, so
that an erased symbol keeps the point metrics of its stored I and Q. The
forward unit's point metrics feed only the LLR unit, and only for the
same symbol. An erased symbol leaves with ``out_valid`` low and
``out_llr`` zero, whatever its LLRs are, and its subset metrics, which
alone reach alpha, are cleared by a separate term. No output can change.
The clear remains, so that the LLR pipeline holds no unknown value for
a word of a window not written since reset, which the four-state run
checks.

7. Not verified
===============

The items below are not verified, or verified only in part.

- Scan test. Scan chains are stitched after synthesis and
  ``scan_out`` is tied low in the RTL. The own scan-flush check shifts
  patterns through every chain of both levels' layout netlists, but no
  simulation captures in test mode, and the bench holds ``scan_en`` and
  ``test_mode`` low.
- Gate-level simulation of the lane inside the top. Both levels' sign-off
  runs pass the bench on their synthesized and final netlists from three
  random starts and from all ones, but at the top the lanes are
  simulated as their RTL, so no run simulates all eight lane netlists
  with the spine's.
- Lane internals. The bench sees the lane only through 6-bit LLRs
  clipped to 31. A fault that changes only LLRs beyond the clip, or a
  warm-up fault that no probe reaches, stays hidden.
- Common-mode errors. The model and the RTL are written from the same
  specification, so a misreading shared by both passes every run.
- Unknown inputs. The four-state run drives known values on every
  port, including the garbage data of idle cycles, and uses one
  stimulus.
- Clock gate model. The four-state run uses its own behavioural model
  of the kit clock gate, checked against nothing but the cell's name and
  pins.
- Mutant sampling. Each draw holds 50 mutants, so the results bound the
  bench's strength only for the mutants drawn.
