.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering of both levels
.. ===========================================================================

=====================================
Finke-SISO interface specification
=====================================

1. Cluster ports
================

The cluster ``siso_cluster`` is a single-clock block with valid-only
streams and no backpressure. Every input is sampled on the rising edge of
``clk`` and every output leaves a register. The ports are listed below
for ``LANES`` = 8. Lane k uses ``sym_i[10k+9:10k]``, ``sym_q[10k+9:10k]``
and ``llr_data[18k+17:18k]``.

===============  =====  =====  ===========================================================
Port             Dir    Width  Function
===============  =====  =====  ===========================================================
``clk``          in     1      core clock, SDC clock ``core_clk``, 1.0 GHz
``rst_n``        in     1      synchronous reset, active low
``sym_valid``    in     1      a beat is present
``sym_cfg``      in     1      the beat is a configuration beat
``sym_i``        in     80     received I of each lane, two's complement
``sym_q``        in     80     received Q of each lane, two's complement
``llr_valid``    out    1      at least one lane's field holds LLRs
``llr_data``     out    144    per lane: x1 in [5:0], x2 in [11:6], x3 in [17:12]
``scan_en``      in     1      scan shift enable, low in mission mode
``test_mode``    in     1      test mode, low in mission mode
``scan_in``      in     4      scan chain inputs
``scan_out``     out    4      scan chain outputs
===============  =====  =====  ===========================================================

Each LLR field is 6-bit two's complement, from -31 to 31. A positive LLR
favours the bit value 0. A field whose lane has no LLR in that cycle is
zero.

2. Beats and their outcome
==========================

The table below gives what the cluster does with a beat sampled at a
rising edge.

===========  ===============  ===============  ==========================================================
``rst_n``    ``sym_valid``    ``sym_cfg``      Outcome
===========  ===============  ===============  ==========================================================
0            any              any              dropped, and the cluster resets (section 5)
1            0                any              idle, no lane advances
1            1                0                symbol beat, one step of every lane, enabled or not
1            1                1                configuration beat, taken by the parser (section 3)
===========  ===============  ===============  ==========================================================

Every symbol beat leaves exactly one output slot per lane, in the order
of the beats. The LLRs of the symbol that lane k received in symbol beat
g leave on ``llr_data`` 11 cycles after the edge that samples symbol
beat g + 266. A slot leaves with its field valid when the lane was
enabled for symbol g and 266 symbol beats have been accepted since the
last reset before it. Idle cycles and configuration beats delay the
output slots but change no LLR. Symbols therefore stay in the cluster
until 266 later symbol beats push them out.

3. Configuration
================

3.1 Packet
----------

A packet is a header beat and a data beat, both configuration beats.
Idle cycles may separate them, and packets may follow each other with no
gap. The fields are given in the specification, section 5.3. In short,
the header has start code 10 in ``sym_i[9:8]``, the lane mask in
``sym_i[7:0]`` and zero elsewhere, and the data beat carries for lane k
the scale in ``sym_i[10k+7:10k]``, the clip in ``sym_q[10k+4:10k]`` and
the enable in ``sym_q[10k+9]``, with reserved bits zero.

3.2 Per-lane registers
----------------------

The registers below are written only by packets and cannot be read.

============  =====  =====  ===========================================================
Register      Width  Reset  Function
============  =====  =====  ===========================================================
scale         8      128    noise scale s/128 applied to I, Q and the level
clip          5      31     largest LLR magnitude on ``llr_data``
enable        1      1      0 erases every symbol of the lane
============  =====  =====  ===========================================================

3.3 Ordering
------------

The cases below are those in which a packet meets traffic on the same
lane or register. Their outcome is fixed, and none is free.

=================================================  ==================================================================
Case                                               Outcome
=================================================  ==================================================================
Symbol beat between header and data                The packet is dropped and the symbol is decoded normally.
Configuration beat that is not a header            Dropped while the parser waits for a header.
Data beat with a reserved bit set                  The packet is dropped. That beat is not taken as a header.
Header while a data beat is expected               Taken as the data beat, so dropped for its reserved bit 9.
Symbol beat right after the data beat              Scaled and erased with the new values.
Symbols already in the cluster                     Keep the scale and enable they entered with.
LLRs in flight when the clip changes               Clipped with the new value if they reach the alignment stage
                                                   on or after the second edge after the data beat is sampled.
Two packets for one lane                           The later complete packet wins.
Reset between header and data                      The packet is lost and the registers take their reset values.
=================================================  ==================================================================

4. Scaling
==========

For each symbol beat, lane k receives y = saturate10((x*s + 64) >> 7)
for its I and Q and the level L = min(127, (64*s + 64) >> 7), where s is
the lane's scale. At unity scale the nominal levels are -192, -64, 64
and 192, and L is 64. The lane uses L to place its decision levels, so
the scale changes the magnitude of the LLRs, and changes a decision only
through the rounding and saturation of the scaled samples and metrics.

5. Reset
========

``rst_n`` is synchronous. A beat sampled with ``rst_n`` low is dropped,
so no port accepts a transfer while the logic behind it is in reset. The
outcome of a reset does not depend on its length, and one cycle is
enough. The table below gives what happens around a reset whose first
low sample is at edge E and whose last low sample is at edge R.

=============================================  ================================================================
Event                                          Outcome
=============================================  ================================================================
Beats sampled at E to R                        Dropped.
Symbol beats sampled before E                  Lost. None of their LLRs leaves after edge E + 1.
``llr_valid`` and ``llr_data``                 Zero from edge E + 1 until the first new output slot.
Per-lane registers and the parser              Reset values at edge E + 1.
Beat sampled at R + 1                          Accepted. It is symbol beat 0 if it is a symbol beat.
Outputs after the reset                        Equal to those after power-up with the same input.
=============================================  ================================================================

6. Lane partition ports
=======================

The lane ``siso_lane`` is placed eight times. Every input is registered
at the pin and every output leaves a register. Its ports are listed
below.

===============  =====  =====  ===========================================================
Port             Dir    Width  Function
===============  =====  =====  ===========================================================
``clk``          in     1      core clock
``rst_n``        in     1      synchronous reset, active low, with the latency of the data
``in_valid``     in     1      one step of the lane
``in_erase``     in     1      the step carries no symbol
``in_i``         in     10     scaled I, two's complement
``in_q``         in     10     scaled Q, two's complement
``in_level``     in     7      scaled level L, unsigned
``out_valid``    out    1      ``out_llr`` holds the LLRs of one symbol
``out_llr``      out    24     8-bit LLRs, x1 in [7:0], x2 in [15:8], x3 in [23:16]
``scan_en``      in     1      scan shift enable
``test_mode``    in     1      test mode, opens every clock gate
``scan_in``      in     4      scan chain inputs
``scan_out``     out    4      scan chain outputs
===============  =====  =====  ===========================================================

The lane produces one output slot per step. The output slot of step g
leaves the output register on the second edge after the edge at which
the pin register samples the ``in_valid`` of step g + 266. ``out_llr``
is zero while ``out_valid`` is low. A step is accepted only at an edge
where ``rst_n`` is high, and ``out_valid`` is low after every edge at
which ``rst_n`` was sampled low at that edge or the edge before.

7. Shared resources inside the lane
===================================

The lane's memories are shared by several units. The cases in which two
of them meet on one bank or address are listed below with their outcome.

=============================================  ================================================================
Case                                           Outcome
=============================================  ================================================================
Write of symbol 63 and warm-up read of it      Same bank in the first step of a period. The warm-up takes the
                                               word from the write delay register, so the bank sees the write
                                               alone.
Forward read and write of a symbol bank        Never the same bank in one step. The write lands in the slot that
                                               the forward read freed one step before.
Warm-up and backward reads                     Always opposite banks of the same pair.
Metric-store read and write                    Never the same bank in one step. Address 0 is read one step after
                                               its write and address 63 one step before the next pass writes it.
=============================================  ================================================================
