Design review
=============

The plan of mlsd was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The plan was then fixed. A second set of cases (S1 to S6) came from a later
reading of the plan and the requirements. Each row names the test or run that
covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - Branch metrics as wide as the path metrics wrap the modulo compare. Equal old metrics with branch metrics of +20,000 and -20,000 differ by 40,000, which reads as -25,536, so the worse branch survives on strong clean signals.
     - high
     - Branch metrics are 12-bit unsigned distances and path metrics 16-bit modulo numbers, so two candidates differ by at most 32,760. The scaling is derived in the specification (section "Branch metrics"), and the model's loss run measured no loss against unquantized metrics from 4 to 12 dB.
     - run ``clipped``; path-metric spread assertion in ``path_metric_array`` (at most 7 x 4,095)
   * - R2
     - The end-of-packet flush decodes up to 127 bits through a 64-bit reversal buffer. A 1,000-bit packet leaves 104 bits for the flush.
     - medium
     - 128-bit reversal buffer. The flush decodes up to 128 bits (specification, "Blocks").
     - run ``lengths`` (64, 127, 128, 129, 1,000 and 1,023 bits)
   * - R3
     - The decision register loads four bits every cycle, so the survivor write data change at the write edge and the write-data hold relaxation is false there.
     - medium
     - A 128-bit survivor write register loaded once per bit and written within 32 cycles. Every SRAM write register loads only in a cycle without a write strobe.
     - assertion in each SRAM wrapper that write data never change at an edge that samples a write strobe, active in every bench run; sign-off hold at FF on all SRAM pins
   * - R4
     - A second ring request for this node, one ring cycle after the first, arrives while the first is still crossing into ``clk``. The outcome is undefined.
     - medium
     - The later request is replaced in its own slot by a busy response.
     - run ``ring``
   * - R5
     - A table takes 13,312 cycles, not 12,300. Back-to-back 256-bit packets at 20 Mbit/s grow the backlog by about 61 bits a packet and overflow the buffer after about 12 packets.
     - medium
     - 13,312 cycles stated, an input contract of at most one word per 8 cycles and on average no faster than decoding, 512 bits as the shortest back-to-back packet, and a defined overflow that keeps the pairing.
     - runs ``b2b512`` (no overflow) and ``overflow`` (flag, counter, pairing of later packets)
   * - R6
     - Estimates have no framing and pair by count. A core reset after beat 3 leaves every later estimate three beats off, and a reset between an estimate and its packet pairs every later packet with a neighbour's estimate.
     - high
     - ``est_last`` on the sixth beat, pairing in order since the last core reset, the estimator on the same reset. The plan's asynchronous forcing of ``est_ready`` and ``dec_valid`` was replaced by S5.
     - runs ``core_reset`` (reset after beat 3, between an estimate and its packet, port signals at reset and after release) and ``estimate_errors``
   * - R7
     - A toggle-qualified ring crossing gives phantom accesses when one side resets alone.
     - high
     - Four-phase request and acknowledge, acted on only on a rising level, only while armed and only while the other side is out of reset.
     - runs ``ring_reset`` and ``core_reset``
   * - R8
     - A survivor address that restarts per packet lets a flush race the next packet's writes, and nothing stalls the add-compare-select when the reversal buffer is full.
     - high
     - Survivor address from a bit counter that runs across packets, and a stall chain from the decision port back to the packet buffer. The longest lossless hold-off is derived in the specification.
     - runs ``lengths`` (127, 556 and 557 bits back to back from a backlog) and ``holdoff`` (``dec_ready`` low for 10,000 cycles)
   * - R9
     - The floorplan strips were narrower than the macros and assumed a 25 um pin field, where the reference SRAM pins span 46.6 um in four groups.
     - medium
     - Widths re-derived from the LEF, halos taken out of the lane strips, straps only through the gaps between pin groups.
     - floorplan check script in CI; global-route overflow recorded in the run records
   * - R10
     - The flush made 512-bit packets miss the 32.3 cycles-per-bit goal when the next packet waited for it.
     - medium-low
     - The next packet's add-compare-select overlaps the flush, and survivor writes take the SRAM port ahead of traceback reads.
     - run ``workload`` (``FIGURE cycles_per_bit``, goal at most 32.3) and run ``b2b512`` (``FIGURE cycles_per_bit_512``, recorded)
   * - R11
     - A drop fed at every M7 strap shows little of the lateral M7 drop, while the top reaches the straps only from outside the block.
     - medium
     - Limit kept at 2.5% at the block's M7 pins, M7 straps full height at a pitch the top continues, and the end-fed drop reported to the top. See also S3.
     - sign-off ir at the block pins; own end-fed drop run in the integration notes
   * - R12
     - The kit's models of two SRAMs OR each write into the old word, and the third has none, so simulations would not match the SRAMs.
     - medium
     - Own overwrite models of all three SRAMs.
     - every bench run rewrites packet-buffer, reference and survivor words with new data and compares the decisions
   * - R13
     - The cell ceiling of 100,000 lets a 150,000-cell netlist pass, insertion delay and skew are not in the limits, and the throughput goal would stay at 32.3 with twelve lanes.
     - medium
     - Kept as specified. The instance count is tracked against 50,000 in the run records, insertion delay and skew are measured by the project's own clock script, and the goal is re-locked if the lane count changes.
     - instance count at every synthesis in the run records; own clock script in ``make signoff``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - S1
     - An estimate with ``est_last`` on its fifth beat is discarded and the block realigns on the next ``est_last``, which ends the next, good estimate. Every later packet then decodes with a neighbour's channel.
     - high
     - A bad estimate keeps its place in the order as a bad entry, and its packet is drained without decisions. After an early ``est_last`` the next beat starts a new estimate.
     - run ``estimate_errors``
   * - S2
     - A packet whose first word finds the buffer full stores nothing, so its estimate pairs with the next packet and every later pairing is off.
     - medium
     - Such a packet is kept in the packet order as an empty-packet marker, which consumes its estimate and gives no decision beat.
     - run ``overflow``
   * - S3
     - The 2.5% drop is checked with the M7 straps fed along their full height, which the die cannot provide once M8 and M9 are removed.
     - medium
     - Open. The limit is the specification's and is judged at the block's M7 pins (0.65%). Fed at the strap ends the drop is 16.4%, and 2.5% would need about 22 um of M7 per rail, beyond the 20% track budget, so the feed is a decision for the top.
     - own end-fed drop run (``make ir-end-fed``, run r09); listed in ``signoff/pending``
   * - S4
     - A short core reset during a ring access can fall between two ``ring_clk`` edges, and the ring node then waits for an acknowledge that never comes.
     - medium
     - The core's reset flag is stretched to at least 32 ``clk`` cycles, the ring node breaks off a pending access with an error response when it sees it, and the core accepts no access until it has seen the request low.
     - run ``core_reset`` (2 ns pulse during a ring access)
   * - S5
     - An asynchronously asserted core reset drops ``dec_valid`` at an arbitrary time into a running LDPC decoder.
     - medium
     - Both resets are synchronized in assertion and release, so every output changes only at a clock edge.
     - run ``core_reset`` (port signals checked at the edge where the reset acts)
   * - S6
     - If ``s0`` is taken early in the bit, its last tap needs bit ``n-8``, which no state holds.
     - high
     - The specification fixes ``s0`` at mid-bit and ``s1`` at the end of the bit (section "Sampling instants").
     - model self-test with an independent modulator and a strong twelfth tap; run ``clipped``
