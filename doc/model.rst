Reference model
===============

The reference model under ``model/`` computes the decisions of mlsd bit for
bit from the arithmetic of the specification. Decisions depend neither on
timing nor on ``LANES``, so the model is a function from three inputs to one
output: the estimate beats, the sample words and ``metric_shift`` give the
decision beats.
It is written in Python 3 with numpy and needs nothing else. You run every
script from the top of the repository.

The model builds each packet's 512-entry table with exact integer arithmetic,
forms the 12-bit branch metrics, runs add-compare-select on 16-bit modulo path
metrics with the tie rules of the specification, and decodes in the regular
blocks and the final flush of the mlsd specification, section "Survivor memory
and traceback". It frames estimates and packets by the rules of "Interface of
mlsd", sections "Samples" and "Channel estimate", and pairs them in order. A
packet paired with a bad estimate gives no beats.

The model does not know about time. Overflow of the packet buffer, empty
packets, resets and the register ring depend on when traffic arrives, so the
testbench handles them and compares only the packets that it knows are whole.

Decoding a vector file
----------------------

To decode a vector file and compare the result with the expected beats that it
holds, run::

    python3 -m model.mlsd_model tests/cases/lengths.mem

The command prints the number of beats that match and exits with 1 on any
difference. Add ``--print`` to list every beat, ``--shift N`` to decode with
another ``metric_shift``, and ``--table`` to list the reference store words
(column, address, 256-bit word) of each good estimate, which is useful when you
debug the table builder. ``--table`` lists the words in the twelve-lane
layout (columns A to C, row ``22 p + c``), and ``--lanes 8`` lists them in the
eight-lane layout (columns A and B, row ``32 p + c``), as the specification
gives in section "Layout".

Transmitter and channel
-----------------------

``model/channel.py`` is a SOQPSK-TG transmitter written from the signal model
alone. It accumulates the carrier phase from the precoder symbols, starting at
phase 0 after two +1 bits, and takes the samples at the middle and the end of
each bit period. It never uses the phase table of the model, so a noise-free
packet that decodes correctly checks the table, the sample alignment and the
traceback together.

A packet is sent after eight random preamble-tail bits, which shape the first
samples of the packet but are not in the vector files. The tail has an even
length because the table assumes that the first bit of a packet has an even
index in the precoder. A packet that starts at an odd index is received as the
complex conjugate of what the table expects and does not decode.

The channel has 12 complex taps in reference units (1/8 of a sample LSB) and
follows ``y[m] = sum h[i] x[m - i]``. The received samples are rounded and
clipped to 6-bit two's complement (-32 to 31), and the estimate is the taps
rounded and clipped to 10 bits. Eb/N0 is twice the power of the noise-free
sample, taken as the tap energy, over the complex noise variance of one
sample. The signal-to-noise ratio per sample in the specification is therefore
3 dB below the Eb/N0 given here.

The generator draws its channels from seven families. Every tap has a random
phase, and the taps next to the main tap fall off by 0.6 for each position from
at most half of the main tap.

========== ================= ========== ===========================================
family     main tap          position   other taps
========== ================= ========== ===========================================
middle     120 to 200        h[5], h[6] decaying
early      120 to 200        h[0], h[1] decaying
tail       120 to 200        h[0], h[1] decaying, h[11] at 70 to 100 % of the main tap
strong     400 to 511        h[0], h[1] decaying, samples clip and references saturate
single     400 to 511        h[0], h[1] at one tenth of the main tap at most
zero       0                            all taps 0, with random full-scale samples
faint      4 to 8            h[0], h[1] decaying, about one sample LSB, so that ``D`` stays below 4095 at ``metric_shift`` 0
========== ================= ========== ===========================================

Noise-free packets use the early, tail, strong and single families. The last
bit of a packet reaches only ``h[0]`` and ``h[1]`` of its own samples, so with
the main tap in the middle the last two or three bits are decided from little
signal even without noise. The middle family is used for noisy packets, where
such end errors are counted with the others.

Test vectors
------------

``model/gen_cases.py`` writes every file in ``tests/cases`` from fixed seeds.
To rewrite them, run::

    python3 -m model.gen_cases

It prints the packet lengths of each file and the bit errors of the model
against the transmitted bits, and it stops with an error if a noise-free packet
does not decode exactly. Every file begins with a comment line that marks it as
generated. Do not edit the files by hand.

A file holds one 64-bit hexadecimal word per line, read with ``$readmemh``.
Comments start with ``//``. Records of one type are in stream order, and the
testbench splits them into three queues and chooses the timing itself. The
second line of a file names its ``metric_shift``, which is the reset value 6
for every file but ``shift0.mem`` and ``near_ties.mem``. Those two are
decoded at 0, and the model needs ``--shift 0`` to match them.

=========== ====================== ===================================================
[63:60]     record                 fields
=========== ====================== ===================================================
1           estimate beat          [40] ``est_last``, [39:0] ``est_data``
2           sample word            [25] ``smp_eop``, [24] ``smp_sop``, [23:0] ``smp_data``
3           expected decision beat [8] ``dec_last``, [7:0] ``dec_data``
15          end of file            exactly one, the last record
=========== ====================== ===================================================

===================== ============================================ ==========================================================
file                  packet lengths (bits)                        content
===================== ============================================ ==========================================================
workload.mem          1,024 x 4                                    middle channels at 8, 9, 10 and 9 dB
lengths.mem           64, 127, 128, 129, 556, 557, 1,000, 1,023    64, 128 (tail), 556, 1,000 noise-free, others middle 9 dB
b2b512.mem            512 x 6                                      middle channels at 8 to 10 dB, the third noise-free
b2b608.mem            608 x 4                                      middle channels at 9, 10 and 8 dB, the second noise-free
clipped.mem           200, 160, 136, 128, 100                      strong, tail, single noise-free, strong 8 dB, zero
estimate_errors.mem   160, 96, 200, 96, 136                        estimates good, bad, good, bad, good
short.mem             64, 64, 100                                  noise-free
overflow.mem          256, 256, 256, 300, 256, 256                 middle channels at 9 dB
shift0.mem            512 x 2                                      faint channels at 6 dB, decoded at ``metric_shift`` 0
near_ties.mem         512 x 4                                      faint channels at 6 dB, decoded at ``metric_shift`` 0, a seed for each packet
===================== ============================================ ==========================================================

In ``estimate_errors.mem`` the first bad estimate has ``est_last`` on beat 3,
and the second has beat 5 without ``est_last`` followed by two more beats, the
last with ``est_last``. The packets paired with them have no expected beats.

The packets of ``b2b608.mem`` are one bit longer than the shortest packet
that decodes back to back at the full rate (607 bits, specification, section
"Packet boundary"). Each packet of ``near_ties.mem`` has its own seed, chosen
so that a compare one LSB off in any add-compare-select unit of twelve lanes
changes some decoded bit, which the self-test checks.

The last packet of ``clipped.mem`` has a zero estimate. Every branch then has
the same metric, so each compare is a tie and the best state is a tie of all
128 states. The tie rules give decisions that are all 0, and any other rule
gives ones.

The model's bit errors against the transmitted bits are:

===================== ===================================
file                  bit errors per packet
===================== ===================================
workload.mem          1, 1, 1, 4
lengths.mem           0, 1, 0, 0, 0, 2, 0, 0
b2b512.mem            2, 2, 0, 0, 1, 1
b2b608.mem            3, 0, 0, 2
clipped.mem           0, 0, 0, 8, not counted
estimate_errors.mem   0, drained, 0, drained, 0
short.mem             0, 0, 0
overflow.mem          1, 21, 1, 1, 1, 2
shift0.mem            1, 16
near_ties.mem         53, 68, 65, 83
===================== ===================================

Self-test
---------

Run the self-test after any change to the model or the generator::

    python3 -m model.selftest

It takes a few seconds and checks the following:

- the references of the transmitted path against the transmitter's noise-free
  samples, within the error of the waveform values, on three channel families
- exact decoding of noise-free packets of 64 to 1,000 bits on random channels,
  two of them with a strong ``h[11]``
- ``D`` against the squared distance, the saturation of ``bm`` at 4095 and the
  energy field
- the tie rules, with a zero estimate that must decode to all zeros
- the estimate and packet framing rules and the pairing after a bad estimate
- the in-place addressing and its read distances
- the reference store layout at eight and twelve lanes: every entry of a
  table lands once in its specified row, and column A fills 64 and 44 rows
- that a compare one LSB off in either candidate of any of the six
  add-compare-select units of twelve lanes changes decoded bits of
  ``near_ties.mem``
- every file in ``tests/cases`` against a fresh generation, byte for byte

The run ends with ``selftest PASS`` or ``selftest FAIL`` and exits with 1 on a
failure.

In-place addressing
-------------------

``model/schedule.py`` lists the read cycle of every path metric location over
the seven rotations and finds the shortest distance between two reads of one
location. It assumes that cycle ``c`` runs butterflies ``COLUMNS c`` to
``COLUMNS c + COLUMNS - 1``, with ``COLUMNS = LANES / 4``, which is the
schedule of the specification. By default it checks both lane counts. Run::

    python3 -m model.schedule

and add ``--lanes 12`` to check one lane count alone.

===== ============== ==================== ====================
lanes cycles a bit   shortest distance    across a restart
===== ============== ==================== ====================
12    22             11                   4
8     32             16                   5
===== ============== ==================== ====================

The script fails if a distance within a packet is below the two cycles of
add-compare-select. Across a packet restart the first bit ignores the metrics
that it reads, but its write must still follow the last write of the previous
packet, so a distance of at least one cycle is required there.

Add ``--unused`` to list, for each write port, the metric locations that no
rotation lets it write. For each butterfly ``j`` of column ``h``, port
``2h + b`` writes new state ``{j, b}`` where old state ``{b, j}`` was read. A
write compare of a port against such a location is never true, which the
specification uses for the mutants that no port can see (section
"Verification").

===== ======================== =================
lanes (location, port) pairs   never written
===== ======================== =================
12    768                      234
8     512                      62
===== ======================== =================

Loss of the metric scaling
--------------------------

``model/loss.py`` measures the bit-error rate of three receivers on the same
noisy packets. Each packet has its own random middle-family channel.

========= ================ ======================== ===========================================
receiver  samples          references               metrics
========= ================ ======================== ===========================================
exact     unquantized      exact taps and waveform  floating-point Euclidean
float     6-bit            10-bit table             ``D`` unscaled
12-bit    6-bit            10-bit table             ``min(4095, D >> 6)``, 16-bit path metrics
========= ================ ======================== ===========================================

The last eight bits of each packet are not counted. The table below comes from
``python3 -m model.loss``, which takes about two minutes.

========== ======== ========== ========== ==========
Eb/N0 (dB) bits     exact      float      12-bit
========== ======== ========== ========== ==========
4          65,024   3.32e-02   3.54e-02   3.54e-02
6          65,024   1.00e-02   1.03e-02   1.03e-02
8          65,024   2.80e-03   2.78e-03   2.77e-03
10         65,024   4.77e-04   4.61e-04   4.61e-04
12         65,024   3.08e-04   3.23e-04   3.23e-04
========== ======== ========== ========== ==========

The 12-bit metrics make at most five errors more or fewer than the unscaled
metrics at any point (2,300 against 2,305 at 4 dB), which is within the
statistics of the run. The 6-bit samples and the 10-bit table cost about 7 %
more errors at 4 dB and nothing measurable from 8 dB up. The flattening
between 10 and 12 dB comes from a few of the random channels with strong
neighbouring taps.
