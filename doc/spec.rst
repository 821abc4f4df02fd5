.. ===========================================================================
.. spec.rst
.. Finke-SISO demapper cluster specification
.. ===========================================================================

=========================================
Finke-SISO demapper cluster specification
=========================================

1. Design
=========

The Finke-SISO cluster is an eight-lane soft demapper for trellis-coded
16QAM. Each lane decodes one continuous trellis of an 8-state, rate-3/4
code over set-partitioned 16QAM and returns a posteriori log-likelihood
ratios (LLRs) of the three information bits of every symbol. The cluster
accepts one symbol per lane per cycle at 1.0 GHz, which is 8 Gsym/s and
24 G LLRs/s.

The top level, ``siso_cluster``, holds the spine: the south-edge port
registers, the configuration parser and per-lane registers, noise
scaling, the bus stations, output clipping and the reset pipeline. Each
lane is the hardened partition ``siso_lane``, placed eight times as
``u_lane0`` to ``u_lane7``. The number of lanes is the top-level
parameter ``LANES`` (8).

The decoder is the edge-based forward-backward algorithm of "A
Soft-Input Soft-Output APP Module for Iterative Decoding of Concatenated
Codes" (Benedetto, Divsalar, Montorsi and Pollara, IEEE Communications
Letters, 1997), section IV, in its additive form, reduced to max-log
(min-sum over distances). The reference model in ``model/`` is bit-exact
to this specification.

2. Code and constellation
=========================

2.1 Encoder
-----------

The transmitter feeds information bit x1 to an 8-state systematic
feedback encoder with parity-check polynomials h0 = 13 and h1 = 04
(octal, the least significant bit is the coefficient of D^0). Its coded
bits are z1 = x1 and the parity z0. The encoder is realised with three
delay cells r1, r2 and r3, and the state number is s = 4*r3 + 2*r2 + r1.

The table below gives one encoder step.

==========  ==========================
Quantity    Value
==========  ==========================
z1          x1
z0          r1
next r1     r2 XOR r1
next r2     r3 XOR x1
next r3     r1
==========  ==========================

The parity z0 depends on the state alone, so the two branches that leave
a state carry the same z0. The state after reset of the transmitter is
not known to the receiver.

2.2 Trellis
-----------

Each state has two successors and two predecessors. The branch from
state s with input x1 carries subset c = 2*z1 + z0 = 2*x1 + r1. The two
predecessors of state s' = 4*r3' + 2*r2' + r1' are the states with
r1 = r3', r2 = r1' XOR r3' and r3 = 0 or 1. The branch from the
predecessor with r3 = b carries x1 = r2' XOR b and subset
c = 2*(r2' XOR b) + r3'.

2.3 Labels
----------

The uncoded bits are z2 = x2 and z3 = x3. The four label bits select
the level indices uI and uQ in 0 to 3 as follows.

==========  =========================
Index       Value
==========  =========================
uI          2*z2 + z1
uQ          2*z3 + (z1 XOR z0)
==========  =========================

The transmitted levels are I = (2*uI - 3)*A and Q = (2*uQ - 3)*A. The
four points of subset c form a coset of the lattice 4A*Z^2, so the
points of one subset are at least 4A apart in each dimension, and the
subsets 0 and 2 (and 1 and 3) together form the two cosets of the
checkerboard.

At unity noise scale A is 64 input units, and the input words are
10-bit two's complement (-512 to 511).

3. Decoding arithmetic
======================

3.1 Point and subset metrics
----------------------------

Every lane symbol carries its scaled components yI and yQ (10-bit
signed) and its scaled level L (7-bit unsigned, section 5.4). For each
dimension d and each level index u, with k = 2*u - 3, the unit computes

    e_d(u) = k*k*L*L - 2*k*L*y_d

exactly, then m_d = min over u of e_d(u), and

    n_d(u) = min(31, (e_d(u) - m_d) >> 10).

The point metric of label (z3, z2, z1, z0) is

    P = min(31, n_I(uI) + n_Q(uQ)),

and the subset metric S_c is the smallest point metric of subset c.
Because one point of each dimension has n_d = 0, the smallest of the
four subset metrics is 0, so subset metrics are 5-bit and already
normalised. The term y*y, common to all points, is left out exactly. An
erased symbol (section 4.5) has every point and subset metric equal to
0.

3.2 State metrics
-----------------

State metrics are 8-bit unsigned and wrap modulo 256. Smaller is more
likely. The forward metric alpha_n(s) belongs to the state before symbol
n, and the backward metric beta_n(s) to the state before symbol n seen
from the end. The recursions are

    alpha_{n+1}(s') = min over both predecessors s of alpha_n(s) + S_c(n)

    beta_n(s) = min over x1 of beta_{n+1}(s') + S_c(n)

where c and s' follow from section 2.2. The minimum of two wrapped sums
a and b is a when ((a - b) mod 256), read as a signed 8-bit number, is
0 or negative, and b otherwise. Since subset metrics are at most 31 and
any two states merge within three sections, the spread of the metrics
of one section is at most 93, which keeps this comparison exact.

3.3 LLRs
--------

The LLRs of symbol n are formed from alpha_n, the point metrics P(n) and
beta_{n+1}. The unit first rebases each metric to state 0 and reads the
result as signed:

    a(s) = (alpha_n(s) - alpha_n(0)) mod 256, as signed 8-bit

    b(s) = (beta_{n+1}(s) - beta_{n+1}(0)) mod 256, as signed 8-bit

All later sums are exact in 10-bit two's complement. For each of the 16
branches (s, s'), with subset c, the unit forms a(s) + b(s'), and for
each subset c the minimum B_c of a(s) + b(s') over the four branches
that carry c. For an information bit x and a value v, D(x = v) is the
minimum of B_c + P over all subsets c and all points of c whose label
gives x = v. The LLR is

    LLR(x) = D(x = 1) - D(x = 0).

A positive LLR favours 0. This equals the max-log form of the
edge-based a posteriori output over all 64 edges of the section. The
LLR needs no saturation to fit 8-bit signed. From the start state of the
best edge, the branch with the other value of x1 reaches a state whose
beta is at most 93 above, with a point metric at most 31, so
the magnitude of LLR(x1) is at most 124. The two values of x2 or x3 share a branch, so
their LLRs are at most 31 in magnitude.

4. Lane partition
=================

4.1 Ports
---------

The lane's ports and their timing are given in the Finke-SISO interface
specification, section 6. Every input is registered at the pin and every
output leaves a register.

4.2 Steps
---------

The lane advances only on steps. A step is a cycle in which the pin
register holds ``in_valid`` high. Every counter, store, recursion and
pipeline stage of the lane core moves by one position per step and
holds otherwise, because the core clock is gated by the step. Gaps in
the input therefore neither advance the trellis nor consume warm-up. The
spine gives every lane the same steps.

After reset, steps are numbered g = 0, 1, 2 and so on, and step g
carries symbol g. Symbol g lies in window n = g div 64 at slot
i = g mod 64, and it is written during period n, the 64 steps of window
n.

4.3 Window schedule
-------------------

In period p the units of the lane work on the windows in the table
below.

=====================  ======  =============================================================
Unit                   Window  Order and start
=====================  ======  =============================================================
Write                  W(p)    ascending, one step late through the write delay register
Backward warm-up       W(p-1)  descending, starting from all metrics 0
Backward               W(p-3)  descending, starting from the warm-up result of period p-1
Forward and LLR        W(p-4)  ascending, alpha continuous across windows
=====================  ======  =============================================================

The backward unit writes beta to metric bank p mod 2, and the forward
unit reads bank (p - 1) mod 2. The LLRs of a symbol of window n are
therefore formed in period n + 4.

4.4 Symbol store
----------------

The symbol store has four single-port banks of 64 words of 28 bits
(``fakeram7_64x28``), in two pairs. A word holds yI in [9:0], yQ in
[19:10], a valid flag in [20] (1 for a symbol, 0 for an erasure) and L
in [27:21]. Symbol i of window n is held in pair n mod 2, in bank
(i mod 2) XOR ((n div 2) mod 2) of that pair, at address
32*((n div 2) mod 2) + i div 2, that is {n[1], i[5:1]}.

In step t of period p, with j = t mod 64, the store performs these
accesses:

- the write of symbol t - 1 from the write delay register,
- the forward read of slot j of W(p-4),
- the backward read of slot 63 - j of W(p-3),
- the warm-up read of slot 63 - j of W(p-1), except at j = 0, when the
  warm-up takes slot 63 of W(p-1) from the write delay register, since
  that word is written in the same step.

No bank is accessed twice in one step. A read returns its word after
the step edge and the word is registered at the next step.

4.5 Fill state and erasures
---------------------------

A window is written since reset when its period started after the last
reset. The lane counts periods since reset up to four. A read of a
window that is not written since reset returns an erased word, so the
recursions see equal metrics and never see stale or unknown data. Until
the forward unit reaches window W(0), alpha therefore stays at all 0.
An erased symbol, from the store or from ``in_erase``, advances all
three recursions with every subset metric 0, and its LLRs leave with
``out_valid`` low.

4.6 Metric store
----------------

The metric store has two 64-word banks of 64 bits
(``fakeregfile_64x64``), one word holding the eight 8-bit metrics with
state s in bits [8s+7:8s]. The backward unit writes beta_{i+1} of window
n at address i. The write of address a falls on step (63 - a) + 5 of the
pass, counted from the first step of its period, so the last writes of a
pass fall into the next period and the write-bank select is pipelined
with the data. The forward unit reads address i at step i + 5 of its
period. This is the only legal offset: one step later, address 63 would
return the next pass's word, and one step earlier address 0 would return
the word of two passes before. The metric-store wrapper asserts both
bounds.

4.7 Latency and output
----------------------

The LLRs of symbol g are loaded into the core output register by step
g + 266. The lane's output register loads on the cycle after each step,
so a lane produces exactly one output slot per step, with ``out_valid``
high for a symbol and low for an erasure or a slot of a window not
written since reset. ``out_llr`` is zero while ``out_valid`` is low.
Counted at the pins, the outputs of symbol g leave the output register
on the second clock edge after the edge at which the pin register
samples the ``in_valid`` of symbol g + 266.

4.8 Reset
---------

The pin register samples ``rst_n`` with the data, and the core is reset
one edge later, with its clock gates open. The core reset clears the
counters, the fill state, the pipeline valid flags, and sets alpha to
all 0. ``out_valid`` is low after every edge at which ``rst_n`` was
sampled low at the pin at that edge or the edge before. A slot with
``in_valid`` high is accepted only at an edge where ``rst_n`` is high.
After a reset the lane behaves exactly as after power-up with the same
input.

5. Spine
========

5.1 Ports
---------

The cluster's ports are given in the Finke-SISO interface
specification, section 1. Lane k uses ``sym_i[10k+9:10k]``,
``sym_q[10k+9:10k]`` and ``llr_data[18k+17:18k]``.

5.2 Beats
---------

A beat sampled with ``sym_valid`` high and ``sym_cfg`` low is a symbol
beat. It carries one symbol for every lane and is one step of every
lane, enabled or not. A beat with ``sym_valid`` and ``sym_cfg`` high is
a configuration beat. A cycle with ``sym_valid`` low is idle, and
``sym_cfg`` is then ignored. Neither configuration beats nor idle cycles
reach the lanes.

5.3 Configuration packets
-------------------------

A packet is two configuration beats, a header and a data beat. Idle
cycles may separate them. The header selects the lanes to be written.

=================================  ================================================
Field of the header                Meaning
=================================  ================================================
``sym_i[9:8]``                     start code, binary 10
``sym_i[7:0]``                     lane mask, bit k selects lane k
every other bit                    zero
=================================  ================================================

The data beat holds the values of every lane.

=================================  ================================================
Field of the data beat, lane k     Meaning
=================================  ================================================
``sym_i[10k+7:10k]``               noise scale, unsigned, 128 is unity
``sym_i[10k+9:10k+8]``             reserved, zero
``sym_q[10k+4:10k]``               LLR clip, 0 to 31
``sym_q[10k+8:10k+5]``             reserved, zero
``sym_q[10k+9]``                   lane enable
=================================  ================================================

The parser waits for a header. A configuration beat that is not a valid
header while the parser waits is dropped. After a valid header the next
configuration beat is the data beat. If it has a reserved bit set, or a
symbol beat arrives before it, the packet is dropped and the parser
waits for a header again. A dropped packet changes no register, and the
beat that ended it is not taken as a header. A complete packet writes
the scale, clip and enable of every lane whose mask bit is set, at the
edge after the data beat is sampled. A reserved bit set in the field of
any lane, selected or not, drops the packet. Packets may follow each other with
no idle cycle.

With LANES below 8, the mask bits and fields of missing lanes are
ignored, and a header needs only its start code and zeros elsewhere.

5.4 Per-lane registers and noise scaling
----------------------------------------

The per-lane registers and their reset values are listed below.

============  ======  ===========  ==============================================
Register      Width   Reset        Function
============  ======  ===========  ==============================================
scale         8       128          noise scale s, value s/128
clip          5       31           largest LLR magnitude at the output
enable        1       1            the lane decodes; 0 erases its symbols
============  ======  ===========  ==============================================

The spine scales each symbol beat in two stages:

    y = saturate10((x*s + 64) >> 7),   L = min(127, (64*s + 64) >> 7)

where x is the received I or Q, >> is an arithmetic shift and
saturate10 limits to -512 to 511. A symbol of a disabled lane is sent
with ``in_erase`` high. The scale and enable apply to symbol beats
sampled after the data beat of the packet. Every lane stores its own L
with each symbol, so a symbol keeps the scale it entered with.

5.5 Output clipping
-------------------

The clip station beside each partition saturates each 8-bit LLR to -31
to 31. The alignment stage in the south strip clips it to the lane's
clip register, and zeroes every field whose valid is low. ``llr_valid``
is the OR of the lanes' valids. The clip applies to LLRs that reach the
alignment stage on or after the second edge after the data beat of the
packet is sampled.

5.6 Latency
-----------

Inbound, the south input register, two scaling stages, a pair station
and a lane station take a symbol to the partition pins in 4 cycles.
Outbound, the clip station, a pair station, the alignment stage and the
south output register take LLRs from the partition pins in 4 cycles.
Every lane has the same latency. With the lane's latency of section 4.7,
the LLRs of symbol g of a lane appear on ``llr_data`` 11 cycles after
the edge that samples the symbol beat that carries symbol g + 266.
Symbols stay inside the cluster until 266 later symbol beats push them
out.

5.7 Reset
---------

A beat is accepted only at an edge where ``rst_n`` is high. The south
strip registers ``rst_n`` once, and that register resets the parser,
the per-lane registers, the valid flags of every spine stage and the
output register, data included, one edge after ``rst_n`` is sampled
low. The reset pipeline carries the same
register on to the lanes through the inbound stations, so that each
lane sees ``rst_n`` with the latency of its symbols, and the first
symbol beat after reset reaches each lane in its first cycle out of
reset. LLRs that leave a lane up to four cycles after its reset starts
are still in flight, so the alignment stage drops every beat that it
captures within seven edges after an edge that sampled ``rst_n`` low.
A reset pulse of one cycle is therefore enough, and no LLR of a symbol
accepted before a reset appears after it.

6. Test and clocking
====================

There is one clock, ``clk`` (SDC clock ``core_clk``), at 1.0 GHz in
mode ``func`` and 100 MHz in mode ``shift``. Every register is a scan
flop. Each partition has four chains, and each top chain k runs from
``scan_in[k]`` through chain k of lanes 0 to 7 in order, then through a
quarter of the spine's own registers from the top pair down the spine,
and ends in the south strip beside ``scan_out[k]``. Clock gates are
ASAP7 integrated clock gates behind the wrapper
``siso_clock_gate``, with the test enable driven by ``test_mode`` or
``scan_en``, so that shift mode clocks every register. The lane core
and each of its register groups are clocked through such gates enabled
by the step, and the gates are open while the core is in reset.

The clock enters at the south edge. The lanes hang on a balanced trunk
in the spine: a root at the middle of the four pair rows, one branch
buffer a pair pitch below and above it, and a leaf buffer at each pair
row that drives the clock pins of that pair's two lanes, so every lane's
clock pin has the same path. Each pair row's spine registers hang on a
root of their own behind that pair's leaf, after two delay buffers that
stand for the lanes' insertion delay (112 to 156 ps at FF and 195 to
263 ps at SS in the lane's timing views). The stations beside a partition
are therefore clocked with its registers. The tree builder makes the
south strip's tree on ``clk``, balanced against the trunk, and one tree
under each station root.

7. Floorplan
============

The RTL is frozen. The outlines below are fixed with it, and a later
change of the RTL needs a reason from a report, a review or a failing
test.

7.1 Partition
-------------

The partition outline is taken from the trial synthesis of the lane
(19,439 cells, 3,103 um2 with its six macros). At 52% utilisation a square
outline would be 77 um on a side, but the six macros stand in one column
of 4 x 6.0 um plus 2 x 28.0 um, and with their halos the column needs
about 86 um of height. The outline is therefore 77.76 x 86.40 um, with an
aspect of 0.90, and the trial placement used 50.3% of it before the clock
tree and 52.5% after. The macros are placed in one column flush with the
west edge, mirrored so that their pins face the logic, with the symbol
banks at both ends and the metric banks in the middle. Every signal pin
is on the east edge on M4, the clock in the middle, the inputs south of it
and the outputs north of it. The partition uses M1 to M5 for signals, and
its grid ends in M5 straps (0.312 um wide, every 2.16 um on each rail)
that serve as its supply pins.

7.2 Cluster
-----------

Four mirrored pairs of partitions flank a vertical spine, pair k holding
lane 2k on the west in orientation R0 and lane 2k+1 on the east in MY, so
that every partition's pins face the spine. The table below gives the
sizes.

=====================  ====================  ==============================================
Item                   Size                  Derivation
=====================  ====================  ==============================================
Partition              77.76 x 86.40 um      section 7.1
Spine width            20.304 um             402 bus tracks at 25.4 tracks/um, plus 25%
Channels               5.4 um                placement grid, at most 10 um
South strip            37.8 um tall          ports, parser, scaling and alignment
Die                    177.984 x 400.68 um   2 x 77.76 + spine + edges, 4 x 86.40 + strip
=====================  ====================  ==============================================

The spine width counts the worst cut just above the south strip, where
8 lanes x 49 bits (29 inbound and a valid, 18 outbound and a valid) and
10 scan and test bits cross on M5 and M7. Both cluster buses leave the
south edge on M5 in the order of the pin lists, the inputs west of the
spine and the outputs east of it.

The top uses M1 to M7 for signals and M8 and M9 for its grid.

7.3 Power
---------

The static drop is shared 0.8% inside the partition and 2.2% in the top
grid, 5.6 mV and 15.4 mV of the 0.7 V supply. A lane draws 49.8 mW on the
workload, 71.2 mA on each rail, and the cluster about 410 mW, 590 mA on
each rail, of which the spine and the strip take about 16 mA.

The cluster is fed through bumps on M9 in a regular pattern of five
columns, 8 um from each die edge and at a quarter, half and three
quarters of the die width, with rows 35 um apart and VSS rows half a
pitch above VDD rows. That gives 60 VDD and 55 VSS bumps, about 9.8 mA
and 10.7 mA each. Each bump is a 12 um pad that lands on every M9 strap
of its net under it, two or three straps.

The partition is analysed fed at the points where the top's via stacks
land on its M5 straps (0.312 um wide, every 2.16 um on each rail, 36 a
rail). The sign-off solver sinks a lane's current at the middle row of
those straps, about 2 mA a strap, so the top grid brings the current
down to that row. The table below gives the top grid on each rail.

======  ==========  ==========  ===========  ==================================
Layer   Direction   Width (um)  Pitch (um)   Place
======  ==========  ==========  ===========  ==================================
M1, M2  horizontal  0.018       0.54         cell rows of the spine and strip
M5      vertical    0.12        2.7          spine and strip
M6      horizontal  0.608       5.4          VSS 0.35 um below and VDD 0.35 um
                                             above each lane's middle row
M7      vertical    0.544       2.7          whole die
M8      horizontal  1.6         5.4          whole die
M9      vertical    1.6         5.4          whole die, bump landing
======  ==========  ==========  ===========  ==================================

M6 and M7 stay under the deck's width of 0.64 um, at odd multiples of
32 nm. The M6 pitch divides the pair pitch (91.8 um) 17 times, so every
lane has the same pair at its middle row. The M6 to M7 vias are cut at a
pitch of 0.34 x 0.08 um and the M8 to M9 vias at 0.114 um, as the deck's
via spacing requires.

On run F the sign-off run measured 0.85% on VDD and 0.96% on VSS, both
at a lane's middle row. The table below shows where that drop lies: the
same solver script was run again with the resistance of one layer, or of
all via layers from V5 to V8, set to zero.

=======================  ===========  ===========
Resistance set to zero   VDD drop     VSS drop
=======================  ===========  ===========
none                     0.85%        0.96%
M5 (lane straps)         0.39%        0.25%
M6                       0.89%        0.80%
M7                       0.43%        0.44%
M8                       0.64%        0.77%
M9                       0.47%        0.59%
V5 to V8                 0.53%        0.64%
=======================  ===========  ===========

No layer holds more than half of the drop. With M6 ideal the worst VDD
point moves from lane 5 to a clock buffer in the spine beside it, where
the drop is slightly higher. The
partition adds its own 0.64% (lane run r10), so the worst rail sees
about 1.6% of the 3% allowed.
