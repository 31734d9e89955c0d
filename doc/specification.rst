mlsd specification
==================

mlsd is the maximum-likelihood sequence detector for one antenna channel of
the telemetry ground receiver. It takes two complex samples per bit of
SOQPSK-TG, builds the noise-free reference of every trellis branch from the
packet's channel estimate, runs a 128-state Viterbi search, and sends hard
decisions to the LDPC decoder. The die carries eight of these detectors. Each
is hardened flat in ASAP7 on a seven-layer stack (M1 to M7) and runs at
840 MHz, eight times the 105 MHz converter clock.

The ports, protocols and registers are given in the interface description
(``interface.rst``). This page defines the arithmetic, which the reference
model under ``model/`` follows bit for bit, and derives the sizes and margins
of the design.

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

The table lives in the reference store, four 64x256 SRAMs in two pairs. Pair
``k`` holds column A (``A0`` or ``A1``) and column B (``B0`` or ``B1``). Word
``{p, c}`` (parity in bit 5, ``c`` from 0 to 31) of column A holds the four
entries of butterfly ``2c`` and the same word of column B those of butterfly
``2c+1``. Within a word, lane ``l`` (0 to 3) takes bits ``[64l+63:64l]``, which
is the branch with old-state bit ``s[6] = l[1]`` and new bit ``b = l[0]``.
Column A feeds lanes 0 to 3 and column B lanes 4 to 7.

Build time
~~~~~~~~~~

The builder has one complex multiply-accumulate and uses it 26 times per
entry: 12 products for ``ref0``, 12 for ``ref1`` and one for each half of the
energy. A table thus takes ``512 x 26 = 13,312`` cycles plus the pipeline
latency, or 15.8 us at 840 MHz. The builder collects the four entries of a
word in a write register and writes the word in a later cycle, so the write
data never change at a write strobe.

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
taken at the start of each packet.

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
and write back. With eight lanes two butterflies run per cycle, and bit ``n``
takes 32 cycles.
In cycle ``c`` (0 to 31) of the bit, the reference store reads word
``{n mod 2, c}`` of the active pair, and butterflies ``2c`` and ``2c+1`` run.

The metrics live in 128 flip-flop words. State ``s`` of the metrics after bit
``n - 1``, which bit ``n`` reads, is held at location ``rotr7(s, n mod 7)``
(``rotr7`` rotates a 7-bit number right), and the count ``n`` restarts at 0 for
each packet. A butterfly writes its two new metrics into the two locations that
it read, because ``rotr7({j,b}, n+1) = rotr7({b,j}, n)``.

Add-compare-select takes two cycles from the metric read to the write-back: a
location written in cycle ``t`` is read correctly from cycle ``t + 2``. Listing
every location over the seven rotations gives the shortest distance from a
location's read in bit ``n`` to its read in bit ``n + 1`` as 16 cycles with
eight lanes and 11 with twelve, so no forwarding is needed. At a packet start
the first bit ignores the stored metrics, so the restart of the rotation is no
hazard either. The model's schedule check recomputes these distances, and the
metric array has an assertion that no location is read before its write-back.

Survivor memory and traceback
-----------------------------

The four decisions of a cycle fill bits ``4c`` to ``4c+3`` of a 128-bit
register, bit ``t`` for new state ``t``. At the end of the bit the register is
copied to the survivor write register, which is written to the 256x128 SRAM
within the next 32 cycles. A write takes the SRAM port ahead of a traceback
read. The address is a bit counter ``g`` modulo 256 that runs on across
packets from the core reset.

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
ahead of decoding, and the 1,025th word finds the buffer full. A read and a write of one SRAM in the same cycle cannot
happen, because reads take priority and the write waits in its register.

Packet sequencing
-----------------

Estimates fill table pairs in the order 0, 1, 0, 1 from the core reset, and
packets take them in the same order. A packet starts decoding when its first
slot is in the buffer and its pair holds a built table. A pair holding a bad
estimate, or an empty packet meeting its pair, releases the pair without
decoding, and a packet paired with a bad estimate is drained from the buffer.
A pair is released when the last bit of its packet has read it.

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
   the previous bit called for has been taken.
4. While add-compare-select waits, the packet buffer is not read and fills at
   the input rate.

The longest lossless hold-off counts only the packet buffer and the
decoder's input queue. With ``B`` data slots held ahead of decoding when
``dec_ready`` falls and a word every ``T`` cycles, the buffer overflows after
``(1,024 - B) x T`` cycles. The largest backlog in back-to-back traffic is the
table build of one packet, ``13,312 / T`` words. At 26 Mbit/s (``T`` = 32)
that gives ``B = 416`` and a hold-off of at least 19,456 cycles (23 us). At
20 Mbit/s (``T`` = 42) it gives ``B = 317`` and at least 29,694 cycles
(35 us).

Throughput
----------

Add-compare-select takes 32 cycles a bit and runs without a gap from one bit to
the next and from one packet to the next, provided the next packet's table is
ready. With 840 MHz this is 26.25 Mbit/s against the product's 20 Mbit/s.

The table for packet ``k + 1`` is built while packet ``k`` decodes. Back-to-back
packets keep the decoder busy only if a packet lasts at least the build time,
``13,312 / 32 = 416`` bits at 26 Mbit/s and 317 bits at 20 Mbit/s. The
shortest packet for back-to-back traffic is set at 512 bits. Shorter packets,
down to one bit, are decoded when the source leaves gaps.

The bench's workload run sends four 1,024-bit packets back to back at one word
per 32 cycles and reports ``FIGURE cycles_per_bit``: the cycles between the
first decision beats of the second and the fourth packet, divided by 2,048.
It must be at most 32.3.

References
----------

- "FPGA Implementation of Viterbi Decoder", section 3.4 (traceback read, decode read, writing new data, survivor path memory).
- "Performance Test of Viterbi Decoder for Wideband CDMA System", sections II and III (decision butterfly, serial add-compare-select with state metrics in storage).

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
on ``ring_clk``. Only the reset synchronizers stay out of the chains. The ASAP7
scan flip-flop has no asynchronous reset, which is why every reset is
synchronous. Clock gates are ICG cells whose test enable is ``scan_en``. There
is one gate level: a gate each for the reference builder, the lanes and
add-compare-select pipeline, the traceback and the sample writer, and gates
over groups of metric entries.

Cells are LVT. Repair may use SLVT on at most 25% of the instances, and RVT is
allowed.

Floorplan
---------

The block is one flat level, ``mlsd``. The core was sized from the
synthesized area at 50% utilization (cells and macros over the core) and
1.4:1 wide, and then frozen with the RTL. The synthesis at the freeze gave
4,751 um2 of cells and 9,033 um2 of macros, so the core is 196.506 x
140.400 um (3,639 sites by 520 rows), with a 1.08 um margin to a die of
198.666 x 142.560 um. The numbers below are in um from the west edge of the
die.

The data flow runs from west to east, and the floorplan follows it in
columns. The logic strips between the SRAM columns share the free width
(96.57 um) in fixed proportions.

============== ================= ================================================================
region         x (um)            contents
============== ================= ================================================================
west           0 to 17.8         packet buffer SRAMs flush with the west edge, pins facing east
west strip     17.8 to 31.3      sample writer and buffer control, reference builder in the north
column A       31.3 to 64.6      A1 (orientation S) below A0 (FN), read fields meeting at the middle, pins facing east
lanes 0 to 3   64.6 to 82.0      5 um keep-out at the pin field, lanes, column A read select
centre         82.0 to 110.0     add-compare-select units and the metric array
lanes 4 to 7   110.0 to 127.3    lanes and column B read select, 5 um keep-out at the pin field
column B       127.3 to 160.6    B1 (FS) below B0 (N), pins facing west
east strip     160.6 to 180.9    decision and survivor registers, traceback, decision port
east           180.9 to 198.7    survivor SRAM flush with the east edge in the south-east corner, pins facing west
============== ================= ================================================================

The keep-outs in front of the pin fields are cut out of the rows and blocked
for placement: 5 um at the reference SRAMs, whose 521 signal pins fill every
M4 track of their data groups, and 2 um at the other SRAMs. Every macro keeps
an orientation that puts its pins on a vertical edge.

The sample pins sit on the west edge below the packet buffer and the estimate
pins above it, near the builder. The decision pins sit on the east edge above
the survivor SRAM. The ring pins are centred on the north edge. ``clk``,
``rst_n`` and the test pins are on the south edge, ``clk`` at its middle, and
each chain's scan pins under its own seventh of the edge.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps every 5.4 um over the rows and the
macros (whose supply pins are on M4), M6 straps every 10.8 um and M7 straps,
which are the block's supply pins. The M7 straps run the full height of the
die at a pitch of 12.8 um, VSS at x = 1.68 + 12.8k um and VDD 0.64 um east of
it, so the top can continue them. The M6 and M7 straps take 8.3% of the tracks
of those layers (at most a fifth). Straps cross the reference SRAMs only in
the gaps between their pin groups.
