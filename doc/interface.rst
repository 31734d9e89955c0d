Interface of mlsd
=================

The detector has four interfaces: samples and the channel estimate come in on
the west edge, hard decisions leave on the east edge, and the register ring
passes along the north edge. Everything but the ring runs on ``clk``. The ring
runs on ``ring_clk``, which is asynchronous to ``clk``. This page gives what
you see at each port and register, and is the reference for verification.

Ports
-----

================== ===== ======== ========== ==================================================
port               dir   width    clock      function
================== ===== ======== ========== ==================================================
``clk``            in    1                   core clock, 840 MHz
``rst_n``          in    1        async      core reset, active low
``smp_valid``      in    1        clk        sample word present
``smp_sop``        in    1        clk        first word of a packet
``smp_eop``        in    1        clk        last word of a packet
``smp_data``       in    24       clk        ``{s1_q, s1_i, s0_q, s0_i}``, 6-bit two's complement
``est_valid``      in    1        clk        estimate beat present
``est_last``       in    1        clk        last (sixth) beat of an estimate
``est_data``       in    40       clk        ``{tap_b_q, tap_b_i, tap_a_q, tap_a_i}``, 10-bit two's complement
``est_ready``      out   1        clk        estimate beat accepted when high with ``est_valid``
``dec_valid``      out   1        clk        decision beat present
``dec_last``       out   1        clk        last beat of a packet
``dec_data``       out   8        clk        eight decisions, the oldest in bit 0
``dec_ready``      in    1        clk        decision beat accepted when high with ``dec_valid``
``ring_clk``       in    1                   ring clock, 100 MHz
``ring_rst_n``     in    1        async      ring reset, active low
``ring_in_valid``  in    1        ring_clk   ring slot holds a word
``ring_in_data``   in    48       ring_clk   ring word
``ring_out_valid`` out   1        ring_clk   ring slot holds a word
``ring_out_data``  out   48       ring_clk   ring word
``test_mode``      in    1        static     0 in mission mode, 1 for scan test
``scan_en``        in    1        clk        scan shift enable
``scan_in``        in    8        clk        scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``       out   8        clk        scan chain outputs (chain 7 on ``ring_clk``)
================== ===== ======== ========== ==================================================

All outputs come from flip-flops, and ``est_ready`` is also gated by the
synchronized core reset. In mission mode ``test_mode`` and
``scan_en`` must be 0. ``scan_out`` is driven low by the RTL and is connected
to the chains when the scan flip-flops are stitched in the layout.

Samples
-------

A sample word carries the two received complex samples of one bit period. The
first sample ``s0`` is taken at the middle of the bit period and the second
``s1`` at its end, as the specification defines. A word is taken in every
cycle in which ``smp_valid`` is high. There is no back-pressure.

A packet starts with a word that has ``smp_sop`` high and ends with a word that
has ``smp_eop`` high. One word may carry both, so a packet may have any length
from one bit. The source must keep to these rules:

- at most one word in any 8 consecutive cycles (one converter clock);
- an L-bit packet together with the gap before the next packet must average
  at least ``max(22, 13,344 / L)`` cycles a word, that is, the first words of
  two consecutive packets must be at least ``max(22 L, 13,344)`` cycles apart;
- word ``n`` of a packet (from 0) no earlier than ``22 (n - 410)`` cycles
  after its first word, so that no more than 410 words run ahead of one word
  every 22 cycles;
- an estimate for every packet, in the same order as the packets, offered no
  later than the packet's first word.

An estimate that comes later holds decoding back as ``dec_ready`` does, and
the packet's words wait in the buffer meanwhile.

The 22 is the decoder's bit period and 13,344 the period of the reference
tables in back-to-back traffic (see "Decoding rate" below). The burst bound
keeps the buffer from overflowing with ``dec_ready`` high, and rests on two
figures of the specification:

- the decoder takes a packet's first slot no later than 13,344 cycles after
  the packet's first word, in the cycle in which its table is built, which
  is 13,344 cycles after the first beat of an estimate that finds the
  builder idle. A source that sends one word every 22 cycles therefore holds
  up to ``13,344 / 22`` = 607 words ahead of decoding, rounded up (section
  "Stall chain");
- while the buffer is read, the block is sure to hold 1,021 data slots
  ahead of decoding, not 1,024 (section "Packet buffer").

A packet can thus run ``1,021 - 607`` = 414 words ahead of one word every 22
cycles, and the bound of 410 keeps four words (88 cycles) in hand, also for a
second packet end with a pad ahead of decoding. With ``LANES`` = 8 the bit
period is 32 cycles, 32 takes the place of 22 in the rules, a steady source
holds ``13,344 / 32`` = 417 words, and the burst bound is 600 words, four
below ``1,021 - 417`` = 604. The table gives the fastest regular spacing for
some packet lengths, in whole cycles a word, with the rest of the period as a
pause after the packet:

============== ============== ================ ==================================
packet (bits)  cycles a word  pause (cycles)   first words of two packets apart
============== ============== ================ ==================================
607 or more    22             none             ``22 L`` cycles
606            22             12               13,344 cycles
512            26             32               13,344 cycles
256            52             32               13,344 cycles
64             208            32               13,344 cycles
============== ============== ================ ==================================

512 bits is the shortest packet for back-to-back traffic. Shorter packets,
down to 64 bits, are decoded when the source leaves the gaps of the rule.

The block handles a broken rule as follows.

=========================================================== ====================================================================
event                                                       outcome
=========================================================== ====================================================================
word without ``smp_sop`` while no packet is open             dropped without status, whether or not the buffer is full
word with ``smp_sop`` while a packet is open                 the open packet is closed after its last stored word, ``STATUS.framing`` is set, and the new packet starts
word that finds the packet buffer full                       dropped, the open packet is closed after its last stored word, ``STATUS.overflow`` is set, ``OVERFLOW_COUNT`` counts one, and every word up to the next ``smp_sop`` is dropped
first word (``smp_sop``) that finds the buffer full          dropped with the rest of its packet; the packet is kept in the packet order as an empty packet and is closed, so the next ``smp_sop`` sets no ``STATUS.framing``; ``STATUS.overflow`` is set, and ``OVERFLOW_COUNT`` counts one
=========================================================== ====================================================================

A closed (truncated) packet is decoded up to its last stored word and ends
with ``dec_last`` as usual. Besides the one word kept free for a marker, up to
15 empty-packet markers can wait for space in a full buffer. A further empty
packet is counted but lost from the packet order, so later packets pair with
the wrong estimates until the next core reset. Within the rules above this
needs ``dec_ready`` held low at least 15 table periods (200,160 cycles,
238 us) beyond the hold-off budget of the specification: no word is refused
within the budget, at least 16 packets must then find the buffer full, and
their first words come at least 13,344 cycles apart. An empty packet takes the next estimate in order, which is
then discarded. It gives no decision beat, and it sets ``STATUS.drained``
only when its estimate is bad.

After a core reset, words are dropped until the next ``smp_sop``.

Channel estimate
----------------

An estimate is six beats of two complex taps each. Beat ``k`` (0 to 5) carries
tap ``2k`` in ``tap_a`` and tap ``2k+1`` in ``tap_b``, and beat 5 has
``est_last`` high. A beat moves when ``est_valid`` and ``est_ready`` are both
high at a rising edge of ``clk``.

``est_ready`` is high while the reference builder can take an estimate: the
next table bank in order is free and no table is being built. It falls after
the last beat of a good estimate and stays low for at least 13,338 cycles,
until that table is built and the other bank is free.

======================================================== ======================================================================
event                                                    outcome
======================================================== ======================================================================
``est_last`` on beat 5                                   good estimate; its table is built into the next bank
``est_last`` on beat 0 to 4                              the estimate ends there and is bad; the next beat is beat 0 of a new estimate
beat 5 without ``est_last``                              the estimate is bad; every beat up to and including the next ``est_last`` belongs to it
======================================================== ======================================================================

A bad estimate keeps its place in the estimate order. ``STATUS.estimate_error``
is set and ``ESTIMATE_ERROR_COUNT`` counts one. The packet paired with it is
read out of the packet buffer without decoding (drained), gives no decision
beat, and sets ``STATUS.drained``. The estimates and packets after it stay
paired.

Estimates and packets are paired in the order of arrival since the last core
reset. The upstream estimator must therefore be reset together with the core.

Decisions
---------

Each beat carries eight decided bits, the oldest in ``dec_data[0]``. The beat
that carries the last bit of a packet has ``dec_last`` high. When the packet
length is not a multiple of 8, the unused high bits of that beat are 0. A beat
is held, unchanged, until ``dec_ready`` is high at a rising edge. ``dec_ready``
may stay low without loss of data while the stalls together stay within the
hold-off budget of the specification (section "Stall chain"). The backlog of
a stall drains only while the source runs slower than the decoder, so at the
full input rate the budget is spent for good. Beyond it the packet buffer
overflows, with the outcome given under Samples.

Decoding rate
-------------

The decoder takes one bit every 22 ``clk`` cycles, 38.2 Mbit/s at 840 MHz.
With ``LANES`` = 8, 32 takes the place of 22 throughout this page. The
reference builder is busy 13,338 cycles with each table and takes the six beats of the next estimate only when it is idle, so
in back-to-back traffic the tables follow each other every 13,344 cycles. The
table of a packet is built while the packet before it decodes.

A packet boundary costs no decode cycles: the first bit of a packet issues in
the cycle after the last bit of the packet before it. This holds when the
packet's table is built and its first words are buffered, and while
``dec_ready`` does not hold the decoder back. A boundary costs more only when
the table is not ready (the packet before it was shorter than 607 bits, or its
estimate came late), when the packet's words have not yet arrived, when the
traceback's job slot is busy (possible only with packets shorter than 64
bits), or when ``dec_ready`` has held the stall chain. The derivation is in
the specification, section "Throughput".

The bench's workload run checks the rate. It sends four 1,024-bit packets back
to back at one word per 22 cycles and prints ``FIGURE cycles_per_bit``, the
``clk`` cycles between the first decision beats of the second and the fourth
packet divided by 2,048. The figure must be at most 22.01 (32.01 with
``LANES`` = 8), so the decoder may lose no more than about 20 cycles over the
two packet boundaries in between.

Register ring
-------------

The ring passes one 48-bit word per ``ring_clk`` cycle from ``ring_in`` to
``ring_out`` through one register. A word is valid only with its valid bit.
``ring_clk`` may stop or never start. Decoding goes on with the registers as
they stand, and an access that is pending when the clock stops completes when
it runs again.

========== ======= =====================================================================
bits       field   function
========== ======= =====================================================================
[47:45]    op      0 read, 1 write, 4 read response, 5 write response, 6 busy, 7 error
[44:40]    hop     for a request, the number of nodes still to pass
[39:32]    addr    register address
[31:0]     data    write data, read data, or 0
========== ======= =====================================================================

Ops 2 and 3 are requests with an unknown operation. Ops 4 to 7 are responses.
The node handles each valid input word as below, and its output follows one
``ring_clk`` cycle later.

================================================================ ==================================================================================
input word                                                       output in the same slot
================================================================ ==================================================================================
response                                                         the same word
request with ``hop`` not 0                                       the same word with ``hop`` decremented by one
request with ``hop`` 0, node idle, core out of reset             empty slot (``ring_out_valid`` low); the access starts
request with ``hop`` 0, an earlier access still pending          busy response (op 6) with the request's address, ``hop`` 0 and data 0
request with ``hop`` 0, core in reset, pending or not            error response (op 7) with the request's address, ``hop`` 0 and data 0
================================================================ ==================================================================================

When an access has finished, its response goes out in the next slot whose input
is empty: op 4 with the register value for a read, op 5 with data 0 for a
write, or op 7 with data 0 for an unmapped address, a write to a read-only
register, an unknown operation, or an access that a core reset broke off. The
response carries the request's address and ``hop`` 0. A node has at most one
access pending.

Registers
---------

Registers are 32 bits wide and live in the ``clk`` domain. Unused bits read as
0.

======= ======================== ====== ============ ===========================================================================
addr    name                     access reset        content
======= ======================== ====== ============ ===========================================================================
0x00    ``ID``                   RO     0x4D4C5344   block identifier
0x01    ``CONTROL``              RW     0x00000006   [2:0] ``metric_shift``, the branch-metric scaling of the specification
0x02    ``STATUS``               W1C    0            [0] ``overflow``, [1] ``estimate_error``, [2] ``drained``, [3] ``framing``
0x03    ``OVERFLOW_COUNT``       RC     0            [15:0] packets closed or emptied by a full buffer, saturating
0x04    ``ESTIMATE_ERROR_COUNT`` RC     0            [15:0] bad estimates, saturating
0x05    ``PACKET_COUNT``         RC     0            [15:0] packets that ended with ``dec_last``, wrapping, counted at the ``clk`` edge after the one that takes the ``dec_last`` beat
======= ======================== ====== ============ ===========================================================================

W1C bits are cleared by writing 1. RC counters are read-only and are cleared by
a write of any value, which is answered with op 5. A write to ``ID`` is answered
with an error. ``metric_shift`` is taken when a packet's first bit is
decoded, so a write reaches every packet whose decoding has not begun.

An access acts in one ``clk`` cycle between its request's slot and its
response's slot. A hardware event in that window may fall before or after it.
Where a ring access and a hardware event meet on one register in the same
``clk`` cycle:

- a status bit that hardware sets in the cycle of a write that clears it stays set;
- a counter that counts in the cycle of a write that clears it reads 1 afterwards;
- a read returns the value from before that cycle.

Resets
------

Each clock domain has its own reset. A reset is taken into its domain through a
synchronizer, for both assertion and release: three ``clk`` stages for
``rst_n`` and two ``ring_clk`` stages for ``ring_rst_n``. Hold ``rst_n`` low for
at least two ``clk`` cycles and ``ring_rst_n`` for at least two ``ring_clk``
cycles. A shorter pulse may be missed. The domain's logic is in reset from
the first edge at which the synchronized reset is low. In test mode the
synchronizers are bypassed so that the tester drives reset directly. Every
output changes only at a rising edge of its own clock.

The synchronized core reset falls at the third rising edge of ``clk`` after
``rst_n`` falls (the fourth if ``rst_n`` falls close to an edge), and the core
is in reset at every later edge until it rises again. A core reset alone does
the following:

- ``est_ready`` is low from the edge at which the synchronized reset falls, so no estimate beat moves at an edge where the core is in reset;
- ``dec_valid`` is low from the first edge at which the core is in reset, and stays low while it is;
- the packet buffer is emptied, both tables and any partial estimate are dropped, and the decision stream ends without ``dec_last``;
- every register returns to its reset value;
- words are dropped until the next ``smp_sop`` after the reset ends;
- the ring node answers each request for this node with an error response, from when it sees the core in reset until at least three ``ring_clk`` cycles, and at most 33 ``clk`` cycles plus three ``ring_clk`` cycles, after the core leaves reset;
- an access that the core carried out just before the reset may be answered as usual or with an error. The reset clears its effect either way, and an access that the reset broke off is never carried out afterwards.

A ring reset alone does the following:

- ``ring_out_valid`` is low and the ring node ignores ``ring_in``;
- the pending access, if any, is dropped without a response; a write that had already reached the core stays done;
- decoding goes on unchanged.

A beat or word offered in the last cycles before a reset acts is taken by logic
that is not yet in reset, and the reset then discards it as part of the state
that it clears. In the first cycle after a reset ends every port is ready for
traffic: ``est_ready`` is high, a sample word with ``smp_sop`` is taken, and a
ring request is answered.
