mlsd specification
==================

mlsd is the maximum-likelihood sequence detector for one antenna channel of
the telemetry ground receiver. It takes two complex samples per bit of
SOQPSK-TG, builds the noise-free reference of every trellis branch from the
packet's channel estimate, runs a 128-state Viterbi search, and sends hard
decisions to the LDPC decoder. The die carries eight of these detectors. Each
is hardened flat in ASAP7 on a seven-layer stack (M1 to M7) and runs at
840 MHz, eight times the 105 MHz converter clock.

The detector is built from ``LANES`` branch-metric lanes, a parameter of the
top. The layout is signed off with twelve lanes, and eight lanes still build.
The ports, protocols and registers are given in "Interface of mlsd". This page
defines the arithmetic, which the reference model under ``model/`` follows bit
for bit, and derives the sizes and margins of the design.

Signal model
------------

Bits ``u[k]`` (0 or 1) map to ``a[k] = 2 u[k] - 1``. The SOQPSK precoder gives
the ternary symbol::

    alpha[k] = (-1)^(k+1) * a[k-1] * (a[k] - a[k-2]) / 2

and the carrier phase advances by ``alpha[k] * pi/2`` over bit period ``k``.
The detector uses the pulse-truncated form of SOQPSK-TG, in which the whole
phase change falls inside its own bit period and the phase at the middle of the
period is half-way. With the precoder the phase at the start of period ``k`` is
a function of ``a[k-1]``, ``a[k-2]`` and the parity ``q = k mod 2``. In units
of pi/2 it is:

============ ============ ======== ========
``a[k-1]``   ``a[k-2]``   q = 0    q = 1
============ ============ ======== ========
+1           +1           0        0
-1           -1           2        2
-1           +1           3        1
+1           -1           1        3
============ ============ ======== ========

The table fixes the phase reference. The other solution of the recursion
differs by pi, which the channel estimate absorbs.

Sampling instants
~~~~~~~~~~~~~~~~~

The detector works on half-bit samples. ``x[2k]`` is the transmitted sample at
the middle of period ``k`` and ``x[2k+1]`` the sample at its end. In units of
pi/4 their phases are::

    mid(k) = 2 * F(a[k-1], a[k-2], k mod 2) + alpha[k]      (mod 8)
    end(k) = 2 * F(a[k],   a[k-1], (k+1) mod 2)             (mod 8)

The received samples of bit ``n`` are ``s0 = y[2n]`` (middle of the period)
and ``s1 = y[2n+1]`` (end of the period), with::

    y[m] = sum over i = 0..11 of h[i] * x[m - i]

Tap ``h[0]`` is therefore aligned with the newest half-bit sample. The oldest
tap of ``s0`` falls on ``x[2n-11]``, the end of period ``n-6``, which depends on
bits ``n-6`` and ``n-7``. The oldest tap of ``s1`` falls on the middle of
period ``n-5``, which depends on bits ``n-5`` to ``n-7``. Both samples thus
depend on bits ``n`` to ``n-7`` and nothing older. Taking ``s0`` earlier in the
period would reach bit ``n-8``, which no state holds. The upstream estimator
must deliver its taps in this alignment.

Two consequences bind the source. First, bit 0 of a packet must be an even bit
of the precoder's count, because the table takes bit 0 as even. A packet that
starts on an odd bit looks like the complex conjugate of the expected signal
and does not decode. Second, the last bits of a packet reach only the first
taps within the packet's own samples. With the strongest tap at ``h[2d]`` the
last ``d`` bits or so are decided on part of their energy, so the source must
end each packet with a known tail of that length or accept the higher error
rate there.

Trellis
-------

The state after bit ``n`` is the last seven bits, ``s[0] = u[n]`` (newest) to
``s[6] = u[n-6]``. A branch leaves old state ``s`` with new bit ``b`` and
reaches ``{s[5:0], b}``. A branch therefore fixes bits ``u[n] = b`` and
``u[n-i] = s[i-1]`` for ``i = 1..7``, which is all that the references need.
The references also depend on the parity of ``n``, so a packet's table has
``2 x 256 = 512`` entries.

Radix-2 butterfly ``j`` (0 to 63) reads old states ``{0,j}`` and ``{1,j}`` and
writes new states ``{j,0}`` and ``{j,1}``.

Reference table
---------------

Waveform samples
~~~~~~~~~~~~~~~~

The waveform read-only memory holds the unit phasor of each phase index ``m``
(0 to 7) at amplitude 64:

===== ====== ======
m     I      Q
===== ====== ======
0     64     0
1     45     45
2     0      64
3     -45    45
4     -64    0
5     -45    -45
6     0      -64
7     45     -45
===== ====== ======

Entry
~~~~~

For entry ``(p, s, b)``, with ``p`` the parity of bit ``n``, the builder forms
the half-bit samples ``x[2n-11]`` to ``x[2n+1]`` from the table above and the
branch's bits. It then computes, with exact integer arithmetic::

    acc0 = sum over i = 0..11 of h[i] * w(x[2n - i])
    acc1 = sum over i = 0..11 of h[i] * w(x[2n + 1 - i])
    ref0 = sat10((acc0 + 32) >> 6)
    ref1 = sat10((acc1 + 32) >> 6)
    energy = ref0_i^2 + ref0_q^2 + ref1_i^2 + ref1_q^2

The products are complex, the shift is arithmetic on the real and imaginary
parts separately, and ``sat10`` clips to -512 and 511. The reference unit is
1/8 of a sample LSB, so a tap of 160 gives a path of 20 sample LSBs.
``energy`` is below 2^21 and is stored in 24 bits. An entry is 64 bits:

======== ============ ========
bits     field        format
======== ============ ========
[9:0]    ``ref0_i``   signed
[19:10]  ``ref0_q``   signed
[29:20]  ``ref1_i``   signed
[39:30]  ``ref1_q``   signed
[63:40]  ``energy``   unsigned
======== ============ ========

Layout
~~~~~~

The table lives in the reference store, six 64x256 SRAMs
(``fakeram7_64x256``) that form two banks of three columns. Bank 0 is ``A0``,
``B0`` and ``C0``, bank 1 is ``A1``, ``B1`` and ``C1``. The banks work as a
ping-pong pair: one feeds decoding while the next packet's table fills the
other. A word holds the four entries of one butterfly. The builder writes the
word of butterfly ``j`` and parity ``p`` into column ``j mod 3`` at row
``22 p + j div 3``. Within a word, entry ``l`` (0 to 3) takes bits
``[64l+63:64l]``, which is the branch with old-state bit ``s[6] = l[1]`` and
new bit ``b = l[0]``. Column A feeds lanes 0 to 3, column B lanes 4 to 7 and
column C lanes 8 to 11: entry ``l`` of column ``m`` (0 for A, 1 for B, 2 for
C) goes to lane ``4m + l``.

A table takes rows 0 to 43 of each SRAM, 22 rows a parity, and rows 44 to 63
are unused. Butterfly 63 is the last word of column A in each parity (row
``22 p + 21``), so rows 21 and 43 of columns B and C are never written.

With ``LANES`` = 8 the store has columns A and B only (four SRAMs). The word
of butterfly ``j`` then goes to column ``j mod 2`` at row ``32 p + j div 2``,
and a table fills all 64 rows.

Build time
~~~~~~~~~~

The builder has one complex multiply-accumulate and uses it 26 times per
entry: 12 products for ``ref0``, 12 for ``ref1`` and one for each half of the
energy. The 512 entries of a table take ``512 x 26 = 13,312``
multiply-accumulate cycles. The energy of an entry is computed in the pass of
the next entry, so the builder runs one more pass (entry 512), which computes
the energy of entry 511 and drains the four-stage pipeline. The builder is
therefore busy ``513 x 26 = 13,338`` cycles per table, and ``est_ready`` stays
low for at least that long after the last beat of a good estimate. The
builder takes the six beats of the next estimate only when it is idle, one a
cycle, so in back-to-back traffic, with the next estimate waiting, the tables
follow each other every
``13,338 + 6 = 13,344`` cycles (15.9 us at 840 MHz), whatever the number of
lanes. The bench's b2b512 run measures this period (section "Packet
boundary").

The figure of 13,312 cycles in the plan counted the multiply-accumulate cycles
only. The input rule, the packet boundary and the hold-off in this
specification use the measured period of 13,344 cycles.

Table writes
~~~~~~~~~~~~

The builder collects the four entries of a word in its word register. When
the word is complete, its data (256 bits) and row (6 bits) are loaded into
the write registers of its column, and the write strobe follows one cycle
later. Each column has a set of write registers with a separate clock gate,
placed beside the column's write fields. They are the write-data registers of
the column's two SRAMs, and the builder's word register is not. A column is
loaded again one word (``4 x 26 = 104`` cycles) later at the earliest, which
happens when butterfly 63 of parity 0 and butterfly 0 of parity 1 both go to
column A. The write data therefore never change at a write strobe.

Branch metrics
--------------

A lane computes the squared distance of the bit's two received samples from the
branch's references, in reference units::

    D = 64 * (r0_i^2 + r0_q^2 + r1_i^2 + r1_q^2)
        - 16 * (r0_i*ref0_i + r0_q*ref0_q + r1_i*ref1_i + r1_q*ref1_q)
        + energy

which equals the sum of ``(8 r - ref)^2`` over the four components and is never
negative. ``D`` is below ``4 x 768^2``, so 22 bits hold it. The branch metric is
12-bit unsigned::

    bm = min(4095, D >> metric_shift)

``metric_shift`` comes from the ``CONTROL`` register (reset value 6) and is
taken when the packet's first bit is decoded.

Choice of the shift
~~~~~~~~~~~~~~~~~~~

A received sample of 20 LSBs at a signal-to-noise ratio of 10 dB has a noise of
about 4.5 LSBs per component, so the correct branch has ``D`` of about
``4 x (8 x 4.5)^2 = 5,200`` and a wrong branch that differs in one bit has
``D`` of 20,000 to 200,000. With a shift of 6 the correct branch sits at about
80, the close competitors keep a resolution of 1 in 300 or better, and only
branches far beyond any survivor saturate at 4095 (``D`` of 262,080 or more).
The model measures the loss of this scaling against unquantized metrics, as
reported in the model's loss run.

Path metrics
------------

Path metrics are 16-bit numbers taken modulo 2^16. They are never normalized.
Metric ``a`` is better than ``b`` when the 16-bit difference ``a - b``, read as
signed, is negative. Every state can be reached from every other in seven bits,
so the spread of the 128 metrics is at most ``7 x 4095 = 28,665``, and two
candidates of one state differ by at most ``8 x 4095 = 32,760``, which is below
2^15. The modulo compare is therefore exact.

Add-compare-select
~~~~~~~~~~~~~~~~~~

For bit ``n`` of a packet, new state ``t = {j, b}`` has the candidates::

    c0 = M[{0,j}] + bm({0,j}, b)
    c1 = M[{1,j}] + bm({1,j}, b)

The decision is ``d = 1`` when ``c1`` is better than ``c0`` and 0 otherwise (a
tie keeps ``c0``). The new metric is the chosen candidate. For the first bit of
a packet every old metric is taken as 0, whatever the store holds.

The best state of bit ``n`` is the new state with the best metric. A tie goes
to the lower state number.

Schedule and in-place addressing
--------------------------------

The add-compare-select is serialized over the butterflies of a bit, as in the
serial Viterbi decoder of "Performance Test of Viterbi Decoder for Wideband CDMA
System" (section III), with the metrics in storage that the butterflies read
and write back. Four lanes serve one butterfly, so ``COLUMNS = LANES / 4``
butterflies run per cycle and a bit takes ``ceil(64 / COLUMNS)`` cycles, which
is ``ceil(256 / LANES)``:

======= ======= ================= ============== ===================
lanes   columns cycles a bit      ACS units      rate at 840 MHz
======= ======= ================= ============== ===================
12      3       22                6              38.2 Mbit/s
8       2       32                4              26.25 Mbit/s
======= ======= ================= ============== ===================

With twelve lanes, in cycle ``c`` (0 to 21) of bit ``n`` the reference store
reads row ``22 n[0] + c`` of the active bank, 768 bits over the three columns.
Column A gives the four entries of butterfly ``3c`` to lanes 0 to 3, column B
those of butterfly ``3c+1`` to lanes 4 to 7, and column C those of butterfly
``3c+2`` to lanes 8 to 11. The 64 butterflies take 21 full cycles and a 22nd
in which only butterfly 63 of column A is valid, and lanes 4 to 11 are idle.
Each lane group sends its four 12-bit branch metrics (48 bits) to the two
add-compare-select units of its butterfly. Unit ``u = 2h + b`` (0 to 5) takes
column ``h`` and makes new state ``{3c + h, b}``. The lane groups sit far
apart in the floorplan, so the bit's received sample, the energy of that
sample and ``metric_shift`` have one copy per lane group, and all copies load
in the same cycle.

The running best state of a bit is kept as the cycle ``c`` and the unit ``u``
of the best metric so far. Within a cycle the lowest unit among the best
wins, and a later cycle replaces the running best only with a strictly better
metric, which gives a tie to the lower state number. The pair is turned into
the state number ``6c + u`` only on its way to the traceback.

The metrics live in 128 flip-flop words. State ``s`` of the metrics after bit
``n - 1``, which bit ``n`` reads, is held at location ``rotr7(s, n mod 7)``
(``rotr7`` rotates a 7-bit number right), and the count ``n`` restarts at 0 for
each packet. A butterfly writes its two new metrics into the two locations that
it read, because ``rotr7({j,b}, n+1) = rotr7({b,j}, n)``.

Add-compare-select takes at most two cycles from the metric read to the
write-back. Listing every location over the seven rotations gives the shortest
distance from a location's read in bit ``n`` to its next read:

======= ================ ==========================
lanes   within a packet  across a packet restart
======= ================ ==========================
12      11 cycles        4 cycles
8       16 cycles        5 cycles
======= ================ ==========================

Within a packet every read therefore follows the write-back of the previous
bit, and no forwarding is needed. The first bit of a packet ignores the
metrics that it reads, but its write must still land after the previous
packet's write to the same location, which the 4 cycles across the restart
ensure. The model's schedule check recomputes both distances (see "Reference
model", section "In-place addressing"), and the metric array has an assertion
that no location is read before its write-back.

Port sets
~~~~~~~~~

Port ``p = 2h + b`` only ever reads, and writes back, old state ``{b, j}`` of
the butterflies ``j`` of its own column (``j`` equal to ``h`` modulo
``COLUMNS``) at location ``rotr7({b, j}, r)``, for ``r`` from 0 to 6. Each
port's read select and write compare therefore cover only the locations of
its set. The set is a constant function of ``LANES`` that follows the
sequencer's location formula over the busy slots, the butterflies of at most
63:

======= ================================ ==================================
lanes   locations of ports 0 to 5        (location, port) pairs pruned
======= ================================ ==================================
12      71, 71, 98, 98, 98, 98           234 of 768
8       99, 126, 126, 99                 62 of 512
======= ================================ ==================================

In the last cycle of a bit at twelve lanes, columns 1 and 2 are idle and get
butterflies 64 and 65, which wrap to 0 and 1. Column 1's idle ports then
address locations outside their sets, and column 2's address live locations
inside theirs, while their lanes read rows 21 and 43 of columns B and C,
which no table writes. The busy bit of each unit, decoded from the cycle that
travels down the pipeline with its data, blocks every effect of an idle unit:
its metric write-back, its decision bits (the survivor word takes only the
busy units' bits of the last cycle) and the running best state. A port that
addresses a location outside its set reads zero, so no unknown value enters
from an idle slot in four-state simulation.

A set that is too large passes the bench and equivalence alike, so ``make
check-port-sets`` elaborates the array at twelve and eight lanes and compares
each port's set with the schedule model's (``python3 -m model.schedule
--unused``), both ways. Assertions check that every read and write-back of a
busy port lies inside its set (``read_inside_set``, ``write_inside_set``),
that every written location is addressed by a busy port (``no_idle_write``),
that no idle unit wins the best state (``no_idle_winner``), and that the
survivor word stores exactly the busy units' decisions
(``decision_from_busy_units``).

Survivor memory and traceback
-----------------------------

The six decisions of cycle ``c`` fill bits ``6c`` to ``6c+5`` of a 128-bit
decision register, bit ``t`` for new state ``t``, and cycle 21 fills bits 126
and 127. At the end of the bit the register is copied to the survivor write
register, which is written to the 256x128 SRAM within the next 22 cycles. The
write register loads once a bit, so its data never change at a write strobe.
A write takes the SRAM port ahead of a traceback read. The address is a bit
counter ``g`` modulo 256 that runs on across packets from the core reset.

The survivor memory follows the write, traceback-read and decode-read scheme
of "FPGA Implementation of Viterbi Decoder" (sections 3.4.1 to 3.4.3), with
the decoded bits sent to a bit-order reversing buffer.

A traceback step on the word of bit ``k`` with state ``s`` (the state after bit
``k``) gives the decided bit ``s[0]`` and the predecessor ``{word[s], s[6:1]}``.

Blocks
~~~~~~

- After bit ``n`` of a packet, where ``n mod 64 = 63``, ``n >= 127`` and bit
  ``n`` is not the last, a regular traceback starts from the best state of bit
  ``n``. It traces 64 steps (bits ``n`` down to ``n - 63``) and then decodes
  the 64 bits ``n - 64`` down to ``n - 127``.
- After the last bit ``L - 1`` of a packet, the flush starts from the best
  state of that bit and decodes every bit not yet decoded, newest first. That
  is ``L`` bits for a packet of up to 128 bits and 65 to 128 bits otherwise.

The decoded bits of a block come newest first. A 128-bit reversal buffer
turns them round, and the decision port sends them oldest first, eight to a
beat. The next packet's add-compare-select runs during the flush.

Traceback rate
~~~~~~~~~~~~~~

The traceback reads one survivor word a cycle and steps once per word. A
regular block needs 128 reads (64 trace steps and 64 decode steps) for every
64 bits, and 64 bits take ``64 x 22 = 1,408`` cycles. The survivor write takes
the port once in 22 cycles, so at most 7 writes fall into 135 cycles and the
128 reads of a block finish within 135 cycles of port time, a tenth of the
block period (9.6%). A flush reads at most 128 words and takes no longer.

The traceback holds one block that runs and one job that waits in its job
slot. A job that waits for room in the reversal buffer is the waiting job and
keeps the slot. A call that finds the slot taken waits at the end of the
sequencer's pipeline until the slot frees. Job calls come every 64 bits in a
packet and at its last bit, and the first call of a
packet of 64 bits or more comes at least 64 bits (1,408 cycles) after the
flush call of the packet before, while two blocks take at most about 270
cycles. For packets of 64 bits or more, with ``dec_ready`` high, a bit never
waits for the job slot.

Packet buffer
-------------

The packet buffer holds 1,024 slots in two 256x64 SRAMs, two slots to a 64-bit
word (slot 0 in bits [31:0]). A slot is:

======== =========== ===============================================
bits     field       meaning
======== =========== ===============================================
[23:0]   ``sample``  the sample word
[24]     ``data``    the slot holds a bit period
[25]     ``sop``     first slot of a packet
[26]     ``eop``     last slot of a packet
[31:27]              0
======== =========== ===============================================

Besides data slots there are three markers: a close marker (``data`` 0,
``eop`` 1) ends the open packet after its last data slot, an empty packet
(``data`` 0, ``sop`` 1, ``eop`` 1) stands for a packet whose first word found
the buffer full, and a pad (all 0) fills slot 1 of a word written at a packet
end. The reader skips pads.

The writer gathers two slots in a write register and writes the word in a
later cycle, so its write data never change at a write strobe. A packet end
writes the word at once, with a pad if it holds one slot. The writer keeps one
word free for a marker: a data word is stored only if a word would stay free
after it. A marker that finds no free word is kept pending (up to 15) and
written, in order, as soon as a word frees. The SRAMs therefore hold at most
1,022 data slots. The decoder takes slots ahead into a two-slot input queue,
also while it waits for a table, so the block holds at most 1,024 data slots
ahead of decoding, and the 1,025th word finds the buffer full.

While the buffer is read, the block is sure to hold 1,021 data slots ahead
of decoding, three fewer. A word counts until its last slot is taken, so a
word whose first slot is taken leaves one slot unused. In the cycle after the
decoder takes a slot its queue holds one slot, until it refills. The last
word of a packet of odd length holds a pad: one slot for each such packet end
ahead of decoding, and the figure counts one. The write register's open
word costs nothing, because the word that completes it always finds room.
While add-compare-select is stopped nothing is read, the reader's word and
the queue fill, and only pads leave slots unused.

A read and a write of one SRAM in the same cycle cannot happen, because reads
take priority and the write waits in its register.

Packet sequencing
-----------------

Estimates fill the table banks in the order 0, 1, 0, 1 from the core reset,
and packets take them in the same order. A packet starts decoding when its
first slot is in the buffer and its bank holds a built table. A bank holding a
bad estimate, or an empty packet meeting its bank, releases the bank without
decoding, and a packet paired with a bad estimate is drained from the buffer.
A bank is released when the last bit of its packet has read it. The builder
starts the next table in that bank as soon as it is released and the next
estimate is in. The sequencer signals the release one read cycle ahead, so
``est_ready`` rises in the cycle of the bank's last read, the cycle in which
the next packet's first bit can start. A release without decoding raises
``est_ready`` in the cycle after it, again the first cycle in which the next
packet can start.

Stall chain
-----------

Decoding stops from the output back to the input, and nothing is lost on the
way:

1. While ``dec_ready`` is low the decision port holds its beat, and the
   reversal buffer fills.
2. The traceback decodes a block only when the reversal buffer has room for
   the whole block.
3. Add-compare-select starts bit ``g`` only if the survivor word that it would
   write is not needed by a block still to be decoded, and if a traceback that
   the previous bit called for has been taken or will find the job slot free.
   A bit that calls a traceback does not wait for the slot itself.
4. While add-compare-select waits, the packet buffer is not read and fills at
   the input rate.

The hold-off is a budget, and it counts only the packet buffer and the
decoder's input queue. With ``B`` data slots held ahead of decoding when the
first stall begins and a word every ``T`` cycles, the stalls together may last
``(1,024 - B) x T`` cycles with packets of 128 bits or more. A stall adds
the words that arrive during it to the backlog. The decoder wins them back
only at the rate by which the source is slower than both the decoder and the
table period, which is not at all at the full rate or in back-to-back traffic
that the tables limit. The budget
therefore holds until the source leaves a gap that drains the backlog. A
stall that stops add-compare-select before a packet's last bit also delays
every later table by up to its length.

The largest backlog of a steady source in back-to-back traffic is the words
that arrive during one table period, ``B = 13,344 / T`` rounded up. The table
gives the budget of steady sources at twelve lanes:

============================= ======== ======= ============================
source                        ``T``    ``B``   hold-off budget
============================= ======== ======= ============================
full rate                     22       607     9,174 cycles (10.9 us)
512-bit packets back to back  26       514     13,260 cycles (15.8 us)
20 Mbit/s                     42       318     29,652 cycles (35.3 us)
============================= ======== ======= ============================

The full-rate figure is ``(1,024 - 607) x 22``. With ``LANES`` = 8, ``B`` is
417 at 32 cycles a word and the budget ``(1,024 - 417) x 32`` = 19,424 cycles.
A source that runs ``E`` words ahead of its steady spacing, within the burst
bound of "Interface of mlsd", section "Samples", holds ``E`` more words, and
its budget is ``(1,024 - B - E) x T``. At the full rate the largest burst
leaves ``(1,024 - 607 - 410) x 22`` = 154 cycles.

With packets of 128 bits or more the budgets count all 1,024 slots and one
slot a word, although the block is sure to hold only 1,021 while the buffer
is read (section "Packet buffer") and the last word of a packet of odd length
holds a pad, because add-compare-select runs on after ``dec_ready`` falls and
takes more slots than these cost. It takes a slot a bit until it stops, and
it stops only when a call finds the traceback's job slot taken by a block
that lacks room in the reversal buffer, or when a survivor word is still
needed (rule 3). With ``dec_ready`` high, a block leaves the reversal buffer
within a few cycles, so when ``dec_ready`` falls the buffer holds at most one
block and has room for a regular block of 64 bits. The shortest run after
the fall is therefore the one in which the fall catches a packet's last
regular block in the buffer, up to 7 bits after that block's call (the time
of a traceback), so that the packet's flush lacks room and holds the job
slot. The next call then stops add-compare-select, and with packets of 128
bits or more it comes at the next packet's bit 127, at least 129 bits after
the regular block's call. Add-compare-select therefore runs on for at least
120 bits after ``dec_ready`` falls and takes that many slots that the budget
does not count. That is more than the three slots of section "Packet
buffer" and the pads together: 1,024 data slots of such packets hold at most
eight packet ends, and so at most eight pads.

With packets shorter than 128 bits the run-on can be short, since the call
that stops add-compare-select can come a few bits after the fall, and the
pads weigh more: a packet of odd length ``L`` takes ``L + 1`` slots, and with
1-bit packets half of the slots hold pads. When such packets are held or
arrive during the stalls, the budget therefore counts every slot and credits
no run-on. The stalls together may last while the ``B`` data slots held
ahead of decoding, the pads among them and the words that arrive, a slot
each and one more at each end of a packet of odd length, stay within 1,024
slots. The words that arrive include those of the first 100 cycles after
``dec_ready`` rises, while decoding restarts: up to 16 beats leave the
reversal buffer before the job that waits for room starts, and two bits
(44 cycles, 64 with ``LANES`` = 8) then free a word. A steady source of
packets shorter than 128 bits sends a word at most every 106 cycles
(``13,344 / 127`` rounded up), so for it the restart adds one word.

A steady source of odd length ``L`` holds one pad among its ``B`` data
slots, since ``B`` is at most ``L``, and ``n`` words that arrive end at most
``ceil(n / L)`` packets, so ``n + ceil(n / L)`` may not exceed
``1,023 - B``. With ``n = m + 1`` for a stall of ``m`` words and the restart,
``m = floor((1,023 - B) x L / (L + 1)) - 1`` and the budget is ``m x T``
cycles, about ``L / (L + 1)`` of ``(1,024 - B) x T``. A steady source of even
length holds no pads, and its budget is ``(1,023 - B) x T``. The table gives
the budget of steady sources at the shortest spacing of the input rule,
``T = 13,344 / L`` rounded up, with ``B = 13,344 / T`` rounded up as above:

============== ======== ======= ======= ==================================
packet         ``T``    ``B``   ``m``   hold-off budget
============== ======== ======= ======= ==================================
1 bit          13,344   1       510     6,805,440 cycles (8.10 ms)
3 bits         4,448    3       764     3,398,272 cycles (4.05 ms)
5 bits         2,669    5       847     2,260,643 cycles (2.69 ms)
9 bits         1,483    9       911     1,351,013 cycles (1.61 ms)
63 bits        212      63      944     200,128 cycles (238 us)
127 bits       106      126     888     94,128 cycles (112 us)
============== ======== ======= ======= ==================================

``T`` and ``B`` here come from the table period, so the figures are the same
with ``LANES`` = 8.

Throughput
----------

Add-compare-select takes 22 cycles a bit, 38.2 Mbit/s at 840 MHz against the
product's 20 Mbit/s, and runs without a gap from one bit to the next. A
1,024-bit packet decodes in ``1,024 x 22 = 22,528`` cycles.

Packet boundary
~~~~~~~~~~~~~~~

A packet boundary costs no decode cycles. The first bit of the next packet
issues in the cycle after the last bit of the previous packet, provided that:

- the next packet's bank holds its built table;
- the next packet's first words are in the decoder's input queue;
- the stall chain does not hold, that is, ``dec_ready`` has left room in the
  reversal buffer and the traceback's job slot is free.

A boundary costs more only when one of these fails, and then by the cycles
until it holds. The table is the usual cause. The table for packet ``k + 1``
is built while packet ``k`` decodes. Its bank is released by the last bit of
packet ``k - 1``, just before packet ``k`` starts (see "Packet sequencing").
The builder then takes the six beats of the waiting estimate and builds for
13,338 cycles, so the table is ready 13,344 cycles after packet ``k`` starts,
the table period of section "Build time". Packet ``k`` lasts ``22 L``
cycles, so back-to-back packets decode at the full rate only if they are at
least 607 bits long (``13,344 / 22 = 606.5``). At 20 Mbit/s (42 cycles a
word) 318 bits suffice (``13,344 / 42 = 317.7``). The input rule of
"Interface of mlsd", section "Samples", keeps the source within these limits.
512 bits is the shortest packet for back-to-back traffic, which then comes at
26 cycles a word with 32 cycles more between packets
(``512 x 26 + 32 = 13,344``). Shorter packets, down to 64 bits, are decoded
when the source leaves gaps. The traceback's job slot is always free in time
for packets of 64 bits or more (section "Traceback rate").

The bench's workload run sends four 1,024-bit packets back to back at one word
per 22 cycles and reports ``FIGURE cycles_per_bit``, the cycles between the
first decision beats of the second and the fourth packet divided by 2,048. It
must be at most 22.01, which allows ``(22.01 - 22) x 2,048 = 20.5`` cycles
over the two packet boundaries in between. A looser limit would hide a
decoder that loses cycles at every boundary, which a sustained source at 22
cycles a word turns into a slow overflow of the packet buffer.

The bench's b2b512 run sends six 512-bit packets at 26 cycles a word with a
pause of 32 cycles after each, the fastest that the input rule allows, and
checks that no word is dropped. Its ``FIGURE cycles_per_bit_512`` of 26.062
is the table period over 512 bits (``13,344 / 512 = 26.0625``). After a core
reset the same run sends four 608-bit packets at 22 cycles a word, just above
the 607-bit limit, and checks that each boundary costs no cycles (``FIGURE
cycles_per_bit_608`` of 22.000).

Clocks, resets and modes
------------------------

================ ============= =============== ==========================================
clock            port          func            shift
================ ============= =============== ==========================================
``clk``          ``clk``       1.190 ns        10 ns
``ring_clk``     ``ring_clk``  10 ns, async    10 ns
================ ============= =============== ==========================================

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` free and timed). Timing is signed off at SS
0.63 V 100 C for setup and at SS and FF for hold, with 5% OCV, 36 ps of setup
and 10 ps of hold uncertainty. The SRAMs have typical-only timing, so they take
a further 10% derate and every figure that depends on them is an estimate.

Signals cross between the clocks only through ``sync_bit`` chains (three
stages into ``clk``, two into ``ring_clk``) or as held data qualified by the
four-phase handshake of the register ring. Each side acts only on a rising
level from the other side and only while the other side's synchronized reset
flag shows it out of reset. The crossings and the asynchronous reset inputs
are bounded by a maximum delay of 1.19 ns with no hold check.

The write-data pins of every SRAM carry a one-cycle hold relaxation. Each
SRAM's write data come from a write register that loads only in cycles
without a write strobe at that SRAM (the packet buffer writer, the write
registers of each reference column and the survivor write register), and an
assertion in each SRAM
wrapper checks this in every bench run. In scan shift every flip-flop changes
at every edge, so each SRAM wrapper holds chip enable inactive while
``test_mode`` is high, and no SRAM is strobed in test mode.

Each domain has its own reset, synchronized in both assertion and release by
``reset_sync``, so every flip-flop is reset synchronously and every output
changes only at a clock edge. In test mode the synchronizers are bypassed. The
effect of each reset alone is given in the interface description, section
"Resets".

Test and power
--------------

Every functional flip-flop is replaced by a scan flip-flop after the
floorplan, and the scan flip-flops are stitched by location after global
placement into eight chains: chains 0 to 6 on ``clk``, balanced, and chain 7
on ``ring_clk``, whose flip-flops sit in the ring node and register file in
the north-east. Only the reset synchronizers stay out of the chains. The ASAP7
scan flip-flop has no asynchronous reset, which is why every reset is
synchronous. Clock gates are ICG cells whose test enable is ``scan_en``, and
every enable also holds the gate open while the core is in reset. There is one
gate level, with 23 gates at twelve lanes (22 at eight):

================================================ ======= ==============================================================
instance                                         count   clocks, and open when
================================================ ======= ==============================================================
``reference_builder.builder_gate``               1       taps, multiply-accumulate pipeline and word register, while a table builds or a beat is accepted
``reference_store.gen_write[c].load_gate``       3       write registers of column ``c``, in the cycle that loads them
``packet_sequencer.pipeline_gate``               1       lanes and add-compare-select units, while a bit is in flight
``path_metric_array.metric_group[g].gate``       16      metric entries ``8g`` to ``8g + 7``, in the cycle that writes one of them back
``sample_buffer.writer_gate``                    1       sample writer, while a word arrives or is held, or a marker is pending
``traceback.block_gate``                         1       traceback block logic, while a block runs or a job waits
================================================ ======= ==============================================================

Each SRAM wrapper (``sram_256x64``, ``sram_64x256`` and ``sram_256x128``)
also gates its SRAM's clock with a gate of its own, ``sram_gate``, an
instance of the project's ``clock_gate`` with its test enable tied low.
Release 1.2 took these gates in by a functional ECO, and since release 2.0
they are part of the RTL (section "SRAM clock gates"). These nine gates are
the exception to the rule that every gate is open in reset:

================================================ ======= ==============================================================
instance                                         count   clocks, and open when
================================================ ======= ==============================================================
``*.memory.sram_gate.gate``, one in each wrapper 9       its SRAM, exactly when the wrapper's chip enable is high; test enable tied low
================================================ ======= ==============================================================

The enable is exactly the net that drives the SRAM's ``ce_in``, with no reset
term, because an SRAM holds no state that a reset sets, and an edge with chip
enable low neither reads nor writes it. A reset term would open the gate for
edges that do nothing. The test enable is tied low, because chip enable is
held low while ``test_mode`` is high, so no SRAM gets an edge in scan shift,
and in the sign-off's shift mode the SRAM pins are untimed. Each wrapper
holds two assertions, run in every bench run: its SRAM's clock is high in
the high phase of ``clk`` exactly when chip enable was high at the rising
edge before it (``sram_clock_follows_enable``), and never while
``test_mode`` is high (``sram_clock_quiet_in_test``).

Cells are LVT. Repair may use SLVT on at most 25% of the instances, and RVT is
allowed.

Power
~~~~~

The target is at most 40.0 mW at SS in the bench's ``workload`` run. It is
the sign-off command's ``power_mw``, which simulates the workload on the
final netlist and takes each net's activity from that simulation. Each SRAM
counts its Liberty power and the specification's fixed basis of 2 mW for
each reference SRAM and 1 mW for each other one, 15.0 mW in all. Release 2.0
holds itself to no more than release 1.2's 35.21 mW, and release 2.1 to no
more than release 2.0's 34.66 mW.

In the kit's SRAM model each rise and each fall of the clock pin costs
1.345 pJ, whatever chip enable is, which is 2.26 mW for each SRAM at
840 MHz. Release 1.1 clocks every SRAM on every cycle, so 20.3 mW of its
power goes into SRAM clock edges, in most of them with chip enable low. The
gates of release 1.2 pass an edge only when chip enable is high, and release
2.0 keeps them. Power by group at SS in the workload (sign-off's power check;
release 1.1 in run r19, release 1.2 in run r20, release 2.0 in run r24,
release 2.1 in run r28):

========================= =========== =========== =========== ===========
group                     1.1 (mW)    1.2 (mW)    2.0 (mW)    2.1 (mW)
========================= =========== =========== =========== ===========
SRAMs (macro)             36.72       22.59       22.61       22.60
sequential                5.38        5.38        5.36        5.36
combinational             5.30        5.30        4.84        4.79
clock                     1.99        1.93        1.85        1.89
total                     49.39       35.21       34.66       34.64
of it, leakage            1.48        1.48        1.48        1.41
========================= =========== =========== =========== ===========

The SRAMs' figure holds the fixed 15.0 mW, so their Liberty power fell from
21.72 to 7.59 mW with the gates. Release 2.0 saves a further 0.46 mW in the
combinational group, where the pruned read selects and write compares no
longer switch, and 0.08 mW in the clock group. Each SRAM's chip-enable duty
in the workload, and the toggle rate of its clock pin in the sign-off's
activity (runs r20 and r24 alike), agree as 2 x 840 MHz x duty:

================================= ============ ====================
SRAMs                             duty         clock pin (edges/s)
================================= ============ ====================
reference store, six              0.4332       7.28e8
packet buffer, two                0.0197       3.30e7
survivor memory                   0.1130       1.90e8
================================= ============ ====================

``make check-sram-duty`` computes the duty from the workload's chip enable
and compares it with the toggle rate of each clock pin in the sign-off's
activity; on release 1.1's activity it fails on all nine SRAMs.
``make report-power`` gives the power from that activity at TT, with the
fixed 15.0 mW added: 37.47 mW for release 2.1 (run r28), 37.33 mW for
release 2.0 (run r24), 38.09 mW for 1.2 and 52.28 mW for 1.1. Release 2.1's
smaller die saves 0.05 mW of combinational power in shorter wires and 0.07
mW of leakage in fewer SLVT cells, and spends 0.03 mW more in the clock tree.

The saving rests on the kit's model, which charges the SRAM's clock energy
at every clock edge. A compiled SRAM whose internal clock already follows
its enable would gain less from the gates.

Verification
------------

Sign-off's mutant check draws mutants from the RTL and runs every bench run on
each. A mutant that survives is answered with a better test or with a proof
that no port can see it.

The mutant check simulates a flattened copy of the RTL without its
assertions, and an SRAM clock gate that passes extra edges changes nothing
at the ports, because an edge with chip enable low does nothing. The gates'
own mutants, and the faults of the port sets and idle units, are therefore
planted as faults of the sign-off configuration, each of which must fail:

- the packet buffer's gate enable tied high, and the reference SRAMs' test
  enables tied high: every bench run fails through the wrapper's assertion
  ``sram_clock_follows_enable``;
- every unit writing back in every cycle: every bench run fails through the
  array's set and idle-write assertions;
- the port sets with the first idle slot added: ``make check-port-sets``
  fails;
- a copy of the layout whose packet-buffer gate takes the other
  packet-buffer SRAM's chip enable, and one whose survivor gate is fed by the
  traceback unit's gate: ``make check-sram-gates`` fails, naming the gate;
- the chip enable of the packet buffer and survivor SRAMs without its
  ``test_mode`` term: the bench's ``sram_test_mode`` run fails at the SRAM
  models' pins, and ``make check-scan-shift`` fails on the placed layout,
  because the SRAMs are strobed in scan shift;
- the chip enable of the reference SRAMs without its ``test_mode`` term: the
  ``sram_test_mode`` run fails.

The ``sram_test_mode`` run keeps all nine SRAMs busy when ``test_mode``
rises, and ``make check-sram-test-mode`` shows that it does: in an RTL run it
counts, for each SRAM wrapper, the cycles in which the wrapper's enable is
high while ``test_mode`` is high, and fails if any count of the capture or the
shift window is zero.

Mutants that no port can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants below survive the bench on the twelve-lane RTL of release 2.3
(run r31: 27 of the 30 drawn over all modules caught, 19 of the 20 drawn in
control logic, the same draw and survivors as release 2.0's). They are numbered as in the check's list, and each argument
assumes the input rules of "Interface of mlsd".

Mutant 0 inverts the reset value of ``release_settle`` in
``packet_sequencer``, so it is 1 after a reset. Its only reader is the clear
of ``pair_busy[release_settle_pair]``, which is the ``else`` arm of the set
``if (((issue && first) || take_without_decode) && pair_next == 1'(pair))``,
so the set has priority. ``release_settle_pair`` and ``pair_busy`` are both
reset to 0. In the first cycle after the reset the clear therefore meets a
flag that is already 0, or loses to the set. At the same edge
``release_settle`` takes ``table_release``, which is 0 in the first cycle
after the reset because no table is read and the input queue is empty, and
from then on the mutant and the design are the same.

Mutant 18 sticks ``room_for_marker`` at 0 in ``empty_now = empty_packet &&
pending_markers == 4'd0 && room_for_marker`` in ``sample_buffer``. With no
marker pending, ``empty_packet`` needs ``!room_for_data`` (``committed`` above
510) and ``room_for_marker`` needs ``committed`` at most 511, so
``empty_now`` holds only for an empty packet that finds exactly one word free,
the word kept for a marker. A word is taken with no marker pending only when
no write is pending, and with no packet open no slot is open, so ``filled``
is 511. The design loads the marker (``EMPTY_SLOT`` and a pad) into the write
register at once. The mutant queues
it instead (``pending_markers`` goes from 0 to 1), and in the next cycle
``flush_marker = pending_markers != 4'd0 && !write_pending && !slot_open &&
room_for_marker`` holds, so the same marker goes into the same word one cycle
later. ``STATUS.overflow`` and ``OVERFLOW_COUNT`` follow ``empty_packet`` in
the same cycle in both. The reader is at least 510 words behind that word, so
it reads the marker in the same cycle in both. Its reads depend on
``filled`` only through ``filled != 0``, and ``filled`` stays far above 0 in
the few cycles in which the two differ. The next word comes at least 8 cycles
after the one that opened the empty packet, when neither the design nor the
mutant has a marker pending.

Mutant 26 sticks the ``!rst_n`` term of ``metric_group[11].group_enable`` at
1 in ``path_metric_array``, so the clock gate of metric entries 88 to 95 is
always open. Every entry loads only under its own write bit (``if
(entry_write[index]) entry[16*index +: 16] <= entry_data[16*index +: 16]``),
and the gate of the design is open whenever one of these bits is set, so the
extra edges reload nothing. The gate only saves power.

Mutant 98 sticks the ``!rst_n`` term of the builder's gate enable ``building
| accept | !rst_n`` at 0 in ``reference_builder``. The four pipeline tags are
the only registers on the builder's gated clock that have a reset, and
``result_ready`` and ``word_complete`` need a valid tag. A reset during a
build finds the gate open at its first edge, because the enable is sampled
before ``building`` clears, so the tags are reset as before. The last 12
operations of a build (the ``ref1`` slots of entry 512) are invalid and the
pipeline has four stages, so after a build the tags are invalid when the gate
closes, and accepted beats outside a build issue invalid tags only. That
leaves a reset before the builder's first use, which keeps the tags at their
power-up values. A valid power-up tag can only pulse ``table_write`` into
bank 0, because ``build_pair`` is reset to 0, and only until the first
accepted beats of the first estimate have shifted the four stages, which is
before that estimate's build starts. Bank 0 is read only once its first table
is ready, and that build writes every row that a lane result is kept from,
so no junk word reaches a port. From the start of zeros that the mutant
check uses, the tags are invalid anyway.

Mutants 13 and 14 stick the ``!test_mode`` term of ``chip_enable = enable &
!test_mode`` at 1 in ``sram_256x64`` (packet buffer bank 1) and
``sram_256x128`` (survivor memory), so that SRAM reads and writes in test
mode. They survived the bench of the release 2.0 candidate (run r23), whose
only use of ``test_mode`` was a core reset with every SRAM idle. The
``sram_test_mode`` run, which follows ``core_reset`` in the same bench run,
now catches both: the SRAM models see a strobe in test mode (run r26).

The write compare of release 1.2 that survived as mutant 103 (port 0 against
location 52) is gone, since location 52 is not in port 0's set at twelve
lanes.

Floorplan
---------

The block is one flat level, ``mlsd``. The core is sized at 50% utilization
(cells and macros over the core) and 1.4:1 wide, and is frozen from the
twelve-lane synthesis. The eight-lane design synthesized to 33,185 instances
and routed to 38,602 cells (run r09). Twelve lanes were projected at about
42,000 instances after synthesis and, with the eight-lane ratio of
38,602 / 33,185 = 1.16, about 49,000 cells after routing, against the planned
50,000. With the write registers beside each reference column, twelve lanes
synthesized to 45,209 instances and eight lanes to 34,824 from the same RTL
(run r10), and the first twelve-lane placement has 53,603 cells with its taps
(run r11).

The macros take 12,146 um2:

===================== =================== ======= ===========
SRAM                  size (um)           count   use
===================== =================== ======= ===========
``fakeram_256x64``    16.72 x 42.0        2       packet buffer
``fakeram7_64x256``   33.25 x 46.8        6       reference store
``fakeram_256x128``   16.72 x 84.0        1       survivor memory
===================== =================== ======= ===========

For a first estimate the cells take about 7,200 um2, the eight-lane routed
area of 5,677 um2 scaled by 49,000 / 38,602. Together with the macros at 50%
that gives 38,700 um2 of core, about 233 x 166 um at 1.4:1 (4,312 sites by
616 rows give 232.848 x 166.320 um). The outline keeps a 1.08 um margin to the
die.

Release 2.0 derived the outline again from its own synthesis (run r23), by
the same rule. Its 5,884.6 um2 of cells and the macros' 12,145.6 um2 (LEF
sizes) at 50% need 36,060.2 um2 of core, which at 1.4:1 is 4,161 sites of
0.054 um by 595 rows of 0.270 um.

Release 2.1 keeps the RTL and the synthesis of release 2.0 and sizes the core
at 60%: 30,050.3 um2, which at 1.4:1 rounds up to 3,799 sites by 543 rows,
205.146 x 146.610 um of core and 207.306 x 148.770 um of die (30,840.9 um2).
The arrangement below is derived for that core. The metric array's window
has a budget (section "Metric array's window"), and no arrangement tried at
60% kept it (run r27), so the outline grows by whole rows, each with the
seven sites that keep 1.4:1, until one does. It first did at eleven rows:

=================== ========================= ====================== ====================== ==============
outline             sites by rows             core (um)              die (um)               die area
=================== ========================= ====================== ====================== ==============
releases 1.0 to 1.2 4,231 by 605              228.474 x 163.350      230.634 x 165.510      38,172 um2
release 2.0         4,161 by 595              224.694 x 160.650      226.854 x 162.810      36,934 um2
60% of 2.0's cells  3,799 by 543              205.146 x 146.610      207.306 x 148.770      30,841 um2
release 2.1         3,876 by 554 (60% and     209.304 x 149.580      211.464 x 151.740      32,088 um2
                    eleven rows)
=================== ========================= ====================== ====================== ==============

Release 2.1's die is 13.1% smaller than release 2.0's, and 4.0% larger than
the goal of 30,850 um2 that the outline at 60% would have met; the goal stays
open (``signoff/pending``, under ``mlsd_compact``).

Since release 2.2 the flow builds both outlines. The **standard outline**,
release 2.0's, is the signed-off block; the **compact outline**, release
2.1's, is a candidate that is not signed off. ``OUTLINE`` selects one
(standard unless given), and each has its targets file: core, arrangement,
macro roles and orientations, pin edges and clearances and placement density
stand in ``flow/outlines/standard.tcl`` and ``flow/outlines/compact.tcl``,
and every other script is shared. Each outline is frozen there with
``target(growth_rows)``, ``target(core_sites)`` and ``target(core_rows)``
(no growth for the standard outline, eleven rows for the compact one). The
floorplan and utilization checks derive the selected outline again from the
synthesis at its utilization and growth, and fail on the other (run r30).
The synthesized cells and macros take 49.95% of the standard core and 57.6%
of the compact one.

Arrangement of the standard outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard outline, release 2.0's and the signed-off block, keeps the
arrangement of releases 1.0 to 2.0 (``flow/outlines/standard.tcl``).

The data flow runs from west to east, and the floorplan follows it:

============== ===================================================================
region         contents
============== ===================================================================
west edge      packet buffer SRAMs, stacked, pins facing east
west strip     sample writer and buffer control, reference builder in the north
column A       A1 below A0, read fields meeting in the column's middle, pins facing east
lanes 0 to 3   east of column A, with column A's read select
centre         add-compare-select units and the metric array, where the three metric buses meet
C row          C0 and C1 side by side along the north edge, pins facing each other across a channel that holds lanes 8 to 11
lanes 4 to 7   west of column B, with column B's read select
column B       B1 below B0, mirrored from column A, pins facing west
east channel   survivor write register, traceback, reversal buffer and decision port, with the ring node and register file in the north-east
east edge      survivor SRAM, pins facing west
============== ===================================================================

The reasons are these. Each column's 256-bit read bus runs straight into its
lanes, and the three 48-bit metric buses of the lane groups meet at the metric
array in the centre, which ``clk`` reaches from the south. Column C lies as a
row along the north edge, so that lanes 8 to 11 sit north of the centre as
lanes 0 to 3 and 4 to 7 sit west and east of it, and columns A and B are
lowered below the C row. The two SRAMs of the C row face each other, so that
both read buses end in the one channel. The reference builder in the
north-west reaches all three columns. The ring node and register file sit in
the north-east corner east of the C row, below the ring pins, and the
survivor SRAM sits on the east edge next to the traceback.

Every macro keeps an orientation that puts its pins on a vertical edge. The
read field (``rd_out``) of ``fakeram7_64x256`` is at the south end of its pin
edge in the LEF, so A0 (FN) and B0 (N) keep it low and A1 (S) and B1 (FS) turn
it up, and the read fields of each column meet in its middle. C0 (FN) and C1
(N) keep theirs low, next to the centre. Each ``fakeram7_64x256`` has its 521
signal pins on M4 at a pitch of 48 nm in four groups along its 46.8 um edge,
so it needs a 5 um keep-out in front of its pin field, cut out of the rows and
blocked for placement. The other SRAMs keep 2 um. Stacked SRAMs stand two M4
tracks apart.

The floorplan script derives the positions from the core size and the
macros' LEF sizes: columns A and B sit 13% of the free width in from the
packet buffer and the survivor SRAM, the C row is flush with the north edge
with a 30 um channel (20 um for cells between the keep-outs) centred on the
core, and columns A and B hang 5 um below it, rounded to whole rows. On the
outline of release 2.0 the macros are placed as follows (die coordinates in
um from the south-west corner, run r24).

============= ====== ================== ==================
SRAM          orient x                  y
============= ====== ================== ==================
packet, south FN     1.080 to 17.800    30.816 to 72.816
packet, north FN     1.080 to 17.800    72.912 to 114.912
A1            S      34.020 to 67.270   16.200 to 63.000
A0            FN     34.020 to 67.270   63.120 to 109.920
C0            FN     65.178 to 98.428   114.768 to 161.568
C1            N      128.412 to 161.662 114.768 to 161.568
B1            FS     159.570 to 192.820 16.200 to 63.000
B0            N      159.570 to 192.820 63.120 to 109.920
survivor      N      209.054 to 225.774 39.456 to 123.456
============= ====== ================== ==================

In releases 1.0 to 1.2 the north-east corner above the survivor SRAM, the
south-east corner below it and the south-west corner below the packet buffer
held almost no cells, and the logic piled into the centre and the south band
between columns A and B. Release 2.0 tried placement regions that pull the
units tied to the east side (the survivor's write register, the traceback
and the decision port into the band east of column B, the ring node and
register file into the north-east corner) out of the way of the centre. Only
their named registers join a region, since synthesis gives the logic between
them made-up names, so the registers moved east without their logic. The
worst slack at placement fell from -0.7 to -13.3 ps, global routing at
placement left 12 edges over the adjusted capacity against 1, more than
the routing stage allows, while the guides in the array's window fell by 9
to 11 points of use on M2 to M4 only because the window moved west (run
r23). No unit's data
flow reaches the empty corners: the pins and the SRAM pin fields that the
east units serve already lie in the east band, where the placer put them.
The regions were therefore dropped, and the smaller core takes up the space
that the pruned selects freed in the centre.

The sample pins sit on the west edge below the packet buffer and the estimate
pins above it, near the builder. The decision pins sit on the east edge above
the survivor SRAM. The ring pins are on the north edge above the ring node,
and the scan pins of chain 7 beside them, near its flip-flops. ``clk``,
``rst_n`` and the other test pins are on the south edge, ``clk`` at its
middle, and the scan pins of chains 0 to 6 each under their own seventh of
the edge.

Arrangement of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline, release 2.1's and a candidate, rearranges the macros to
win width for the centre (``flow/outlines/compact.tcl``).

The data flow runs from west to east, and the floorplan follows it:

============== ===================================================================
region         contents
============== ===================================================================
north-west     packet buffer SRAMs side by side, pins facing each other across the
               sample writer's channel, the east one's back against C0
west edge      column A, A1 below A0, read fields meeting in the column's middle,
               pins facing east; sample and estimate pins between column A and
               the packet buffer
lanes 0 to 3   east of column A, with column A's read select
centre         metric array and add-compare-select units, between and below the
               lane groups, where the three metric buses meet
C row          C0 and C1 side by side along the north edge, pins facing each other
               across a channel that holds lanes 8 to 11
lanes 4 to 7   west of column B, with column B's read select; in release 2.1's
               layout lanes 6 and 7 ended behind column B (see below)
column B       B1 below B0, mirrored from column A, pins facing west
east channel   survivor write register, traceback, reversal buffer and decision
               port, with the ring node and register file in the north-east
east edge      survivor SRAM, pins facing west
============== ===================================================================

The reasons are these. At 60% the column band of release 2.0 (packet buffer,
column A, centre, column B, survivor) leaves the centre 62.8 um wide between
the column keep-outs, against 82.3 um, and the array's window would keep
about half its area (review case R30). Width is won back by taking the packet
buffer out of the band: its two SRAMs fit in the north-west corner above
column A, west of C0, and column A moves to the west edge. That leaves the
centre 96.1 um wide between the keep-outs at 60% (99.7 um in release 2.1's
outline). The two packet-buffer SRAMs face each other, so that both pin
fields open into one channel of cells, 14.8 um wide between their
keep-outs; side by side with both facing east, the west SRAM's pins would
face the east one's back across its 2 um keep-out, with no room for cells.
Columns A and B still hang 5 um below the C row, so that the lane rows stand
at the columns' read fields, and now reach down to the south edge. The
south edge under the columns and their keep-outs holds no port. The
survivor SRAM, 84 um tall, stays centred on the east edge.

In release 2.1's layout the centre is full, and the placer puts lanes 6 and
7, with the registers that take their 128 bits of column B's read data, in
the east channel behind column B (median x 182 to 184 um against the column's
144.0 to 177.3 um, run r28). Their read buses leave column B's read field
westward and turn back over the column on M5 and M6. The layout routes
without a marker and meets timing so, but this read field is the tightest
spot of the layout, and it is what keeps the outline from 60% (section
"Metric array's window").

The reference SRAMs keep the orientations, keep-outs and stacking of the
standard outline; the east packet-buffer SRAM turns to N, so that its pins
face the west one's.

The floorplan script derives the positions from the core size and the
macros' LEF sizes: column A flush with the west edge, column B 13% of the
free width (the core less columns A and B and the survivor SRAM) in from the
survivor SRAM, the C row flush with the north edge with a 30 um channel (20 um
for cells between the keep-outs) centred on the core, columns A and B 5 um
below it, rounded to whole rows, and the packet buffer flush with the north
edge, the west SRAM on the west edge and the east SRAM with the edge
keep-outs of its back and C0's abutting. On release 2.1's outline the macros
are placed as follows (die coordinates in um from the south-west corner, run
r28).

============= ====== ================== ==================
SRAM          orient x                  y
============= ====== ================== ==================
packet, west  FN     1.080 to 17.800    108.576 to 150.576
packet, east  N      38.610 to 55.330   108.576 to 150.576
A1            S      1.080 to 34.330    5.160 to 51.960
A0            FN     1.080 to 34.330    52.080 to 98.880
C0            FN     57.456 to 90.706   103.680 to 150.480
C1            N      120.744 to 153.994 103.680 to 150.480
B1            FS     144.018 to 177.268 5.160 to 51.960
B0            N      144.018 to 177.268 52.080 to 98.880
survivor      N      193.664 to 210.384 33.792 to 117.792
============= ====== ================== ==================

The sample and estimate pins share the west edge between column A and the
packet buffer, the estimates below, next to column A's write field and the
reference builder, and the samples above, next to the sample writer's
channel. The decision pins sit on the east edge above the survivor SRAM. The
ring pins are on the north edge above the ring node, east of the C row, and
the scan pins of chain 7 beside them. ``clk``, ``rst_n`` and the other test
pins are on the south edge, ``clk`` at its middle. The south edge clear of
the columns' keep-outs is cut into sevenths, one for each of chains 0 to 6
in the order of their strips of flip-flops, so that no port lies under a
macro.

Metric array's window
~~~~~~~~~~~~~~~~~~~~~

Where the three metric buses meet, the array's window is the one place where
global route runs at what detailed routing can fill (run r24). Each outline
and arrangement is therefore judged at placement and at global route by the
guides' use of M2, M3 and M4 over the window that holds the middle 80% of the
array's cells each way (``make report-route-use``, guides counted per gcell
against the layer's tracks, supply straps not subtracted, gcells over macros
left out), and by the gcell edges over the adjusted capacity. The budget is
release 2.0's use measured the same way, and no edge over the capacity. The
global route at placement is untimed, since the clock is still one net; the
one after the clock tree is timed in both modes at SS and FF, as the routing
stage routes it.

============== ============= ============= ============= ==========
layout         M2            M3            M4            overflow
============== ============= ============= ============= ==========
2.0, placed    88.3%         114.0%        88.3%         1 edge
2.0, routed    87.2%         113.5%        87.4%         0
============== ============= ============= ============= ==========

The bounding box of all the array's cells is reported too (``SHARE=1``), but
a few of the array's cells that sit by the traceback stretch it across the
centre and the east channel, so it measures the centre rather than the
array. Release 2.0's placed layout had one edge over the capacity; release
2.1 holds itself to none.

At 60% the arrangement of release 2.1 put the array in a tall blob between
the lane groups, which at a placement density of 0.60 took 116.9% of M3 in
its window against 114.0%, and less of M2 and M4 (run r27). At 0.55 the
array kept its budget on every layer, but the centre then had no room for
lanes 4 to 7, which the placer pushed through column B into the east
channel, and with them the registers of column B's read data, so that the
read buses turned back over the column. Global route then found 3 edges over
the capacity at column B's read field, and the routing stage 6 after repair.
Placement regions that held lanes 0 to 7 above the array's band, and a
column B turned to face the east channel, both did worse (run r27). Each
outline grown by one to ten rows kept the window's use within the budget,
but left one to four edges over the capacity, mostly at column B's read
field; eleven rows left none.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. The tree builder balances the
7,895 registers and the 23 clock gates of the units, with the leaf buffers
driving at most 32 registers within 20 um. The nine SRAM clock gates are held
off that tree, because the builder puts macro clock pins on a tree of their
own, balanced without regard to the registers that exchange data with them.
Each SRAM then gets a branch of its own, which ends in its gate:

- The branch starts at a net of the ungated tree, above every unit's clock
  gate. A reference SRAM is written under the builder's gate and read under
  the lanes' gate, and an SRAM behind either would lose its edges while that
  unit is idle.
- The registers of an SRAM are those that drive its address, control and
  write-data pins and those that capture its read data, 527 for a reference
  SRAM, 140 for a packet-buffer SRAM and 282 for the survivor SRAM.
- The SRAM's own gate stands in front of the pin field and drives only the
  25 fF clock pin. The tap, the buffers and the gate's drive are chosen so
  that the SRAM's clock arrives at the mean arrival of its registers at SS,
  with the gate's delay in it, and the edge at the pin is no slower than the
  slowest at a register (44.3 ps at SS). Synthesis gives ``ICGx1``, whose
  edge at the pin is about 300 ps, so the stage sizes each gate up to
  ``ICGx6p67DC`` or ``ICGx8DC``.

The clock-tree stage walks each SRAM clock pin back to the ``clk`` port,
after the branches and again after repair, and fails unless it finds buffers
and exactly one clock gate, the SRAM's own, whose enable comes from the
driver of that SRAM's ``ce_in`` through buffers and hold cells only and whose
test enable is on a tie-low cell. ``make check-sram-gates`` repeats the walk
on the final layout.

The specification's limits are 350 ps of insertion delay and 80 ps of skew
at every corner, registers and SRAM clock pins included, so that the block
balances with the resampler and the decoder. The tree aims at 64 ps of skew
at SS, which keeps a fifth of the limit for the neighbours. ``ring_clk``
feeds 107 registers. In scan shift both clocks come from the tester in step,
so buffers at the ``ring_clk`` root delay its tree to the mean arrival of
``clk``, and ``scan_en``, launched against either, keeps its hold at every
register.

Release 2.0's tree is described with its gates below (section "SRAM clock
gates"). In release 1.1 (run r18, extracted parasitics, no derates) the tree
had 483 buffers, 24 of them on the SRAM branches, and gave 260.1 ps of insertion
delay and 23.0 ps of skew at SS, 190.7 and 16.0 ps at TT, and 152.8 and
14.8 ps at FF. At SS each SRAM's clock lies between 4.3 ps before and 1.9 ps
after the mean arrival of its registers. The SRAM clock pins were the
latest sinks of release 1.0, whose tree hung each SRAM on a copy of its
nearest leaf buffer: 298.6 ps of insertion and 77.4 ps of skew at SS, with
the clock of B1 63 ps after the mean of its registers.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates its SRAM's clock with its chip enable through its
own ``clock_gate`` instance, whose test enable is tied low (section "Test and
power"). Release 1.2 added these gates by a functional ECO on release 1.1's
routed database, each in place of the last buffer of its SRAM's branch.
Release 2.0 has them in the RTL and lays the block out anew, and the
clock-tree stage builds each SRAM's branch with the gate as its last cell
(section "Clock tree").

In run r24 the stage chose these branches (placement estimates at SS, each
SRAM against the mean arrival of its registers):

==================== ================================ ========= ==========
SRAM                 branch after the tap             offset    pin edge
==================== ================================ ========= ==========
A0 (bank 0, col. A)  BUFx4, ICGx8DC                   +0.5 ps   38.4 ps
B0 (bank 0, col. B)  BUFx3, BUFx2, ICGx8DC            -1.2 ps   37.4 ps
C0 (bank 0, col. C)  4 x BUFx4, ICGx6p67DC            -1.1 ps   43.6 ps
A1 (bank 1, col. A)  2 x BUFx4, ICGx6p67DC            +1.2 ps   42.6 ps
B1 (bank 1, col. B)  BUFx4, ICGx6p67DC                +0.1 ps   41.7 ps
C1 (bank 1, col. C)  BUFx6f, BUFx4, BUFx6f, ICGx8DC   +0.9 ps   37.0 ps
packet, bank 0       BUFx2, ICGx8DC                   +1.5 ps   38.1 ps
packet, bank 1       BUFx2, ICGx6p67DC                +0.1 ps   43.5 ps
survivor             ICGx6p67DC                       -0.2 ps   41.1 ps
==================== ================================ ========= ==========

Every gate is LVT, and the branches hold 15 buffers. The tree has 449
buffers and inverters and 32 clock gates between ``clk`` and its 7,895 sinks.
The own clock check (run r24, extracted parasitics, no derates) gives
251.3 ps of insertion and 25.1 ps of skew at SS, 188.6 and 20.1 ps at TT, and
154.3 and 21.3 ps at FF, each SRAM pin measured behind its gate. Each SRAM's
clock lies between 4.5 ps before and 4.6 ps after the mean arrival of its
registers at SS, 6.1 ps before to 2.8 ps after at TT and 8.4 ps before to
1.6 ps after at FF.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps over the rows and the macros (whose
supply pins are on M4), M6 straps, and M7 straps that run the full height of
the block. Straps cross the reference SRAMs only in the gaps between their pin
groups. M8 and M9 are removed, so the top's M7 straps continue the block's
straps at the same pitch and offset, and the block's ``VDD`` and ``VSS`` pins
are the M7 strap ends at the north and south edges only. Current enters each
strap at its two ends.

With the block's current ``I = P / VDD`` drawn evenly over the core, each of
the ``W / p`` straps of a rail (pitch ``p``, width ``f p``) carries
``I p / W`` and has a resistance of ``R_sheet H / (f p)``. A strap fed at both
ends under an even load drops most at mid-height, by an eighth of its current
times its resistance::

    V = I x R_sheet x H / (8 x W x f)

with ``H`` the strap length, ``W`` the core width, ``f`` the strap width over
its pitch and ``R_sheet`` the sheet resistance of M7. The drop grows with
``P x H / (W x f)``, so a taller block or a higher power needs a wider share
of M7. Sign-off's drop check feeds each net at its pins, so with the pins at
the strap ends it judges exactly this feed.

The requirements allow a static drop of 2.5% of ``VDD`` per rail at SS
(0.63 V, 100 C), where every other target stands, for every cell of the die.
The die carries eight copies of the block and feeds them through the top's
M7 straps, so the drops of the two levels add. The block's share is 1.5%,
judged with an ideal supply at its own strap-end pins, and the top's grid
keeps the other 1.0% from its feed to the block's strap ends. The grid aims
at 1.35%, a tenth of the share below it. Of the share, 1.0% is kept for the
run along the straps to mid-height and 0.5% for the layers below, which carry
the current of the SRAMs and the rows sideways to the straps. The SRAMs'
power is fixed in milliwatts (their Liberty power and 2 mW for each reference
SRAM and 1 mW for each other one), so at 0.63 V they draw 11% more current
than at 0.70 V.

The strap width follows from the formula with ``V`` at 1.0% of 0.63 V. The
workload draws 34.66 mW at SS (run r24), so ``I`` = 0.0550 A on a core
224.694 um wide with straps 162.81 um long, and with ``R_sheet`` = 0.401 ohm
a square (M7 in sign-off's drop check)::

    f = 0.0550 x 0.401 x 162.81 / (8 x 224.694 x 0.0063) = 0.317

M7 gives at most a quarter of its width to each rail: one strap of 0.544 um
every 2.176 um for each rail, the widest that M7 allows at this pitch, VSS
and VDD 0.544 um apart, which takes 52% of the M7 tracks. The top continues
the straps at the same pitch and offset. M7 alone would drop 8.0 mV (1.27%)
at mid-height for an even load. The M5 straps (0.216 um every 2.7 um for each
rail) run in parallel with M7 at 0.28 of its conductance (8% of the width at
0.463 ohm a square against 25% at 0.401), so together they act as ``f`` =
0.32 and drop 6.3 mV (0.99%), within the 1.0% kept for the straps. M7 is
full, so a higher power or a taller block would need more of M5.

The compact outline's core is 209.304 um wide with straps 151.74 um long.
``H / W`` is the same to within 0.1% at 1.4:1, so the same power needs the
same share (``f`` = 0.317) and drops the same, on 96 straps a rail against
103.

The load is not even. The SRAMs draw 22.6 of the 34.7 mW, and the packet
buffer, columns A and B and the survivor SRAM sit at mid-height, where the
end feed drops most. On the lighter grid of release 1.0 (M5 straps of
0.216 um every 5.4 um and M6 straps of 0.288 um every 10.8 um for each rail)
the drop reached 2.85% at the packet buffer's supply pins, at 49.2 mW
(run r16). The layers below M7 are therefore made stronger everywhere:

- M5 straps of 0.216 um every 2.7 um for each rail. Besides their share of
  the run along the straps, they feed the SRAMs' M4 supply pins at twice the
  former number of points.
- M6 straps of 0.544 um, the widest that M6 allows, every 5.4 um for each
  rail. They spread the current of the SRAMs sideways to more M7 straps.

A grid of its own over the packet buffer, with M5 and M6 at twice that
density, was tried and dropped (run r17), because it cut the core straps at
the SRAM edges. The M6 straps take 23.6% of the M6 tracks on both outlines
(run r31, power-grid stage).

``make report-drop`` solves the grid at SS from the M7 strap ends with the
timer's power at an input activity of 0.1, to compare layouts before
routing. Sign-off's drop in the workload, against the share, is in the
README's table of targets.

References
----------

- "FPGA Implementation of Viterbi Decoder", section 3.4 (traceback read, decode read, writing new data, survivor path memory).
- "Performance Test of Viterbi Decoder for Wideband CDMA System", sections II and III (decision butterfly, serial add-compare-select with state metrics in storage).
