Design review
=============

The plan of mlsd was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The plan was then fixed. A second set of cases (S1 to S6) came from a later
reading of the plan and the requirements, a third (R14 to R18) from the
review of plan revision 2, which moved the design from eight to twelve lanes,
a fourth (R19 and R20) from the review of plan revision 3, which made
release 1.1, a fifth (R21 to R23) from the review of plan revision 4,
which made release 1.2, a sixth (R24 to R28) from the review of plan
revision 5, which made release 2.0, a seventh (R29) from the review of
plan revision 6, which signed release 2.0 off, an eighth (R30 and R31) from
the review of plan revision 7, which made release 2.1, and a ninth (R32 to
R34) from the review of plan revision 8, which keeps both outlines in one
flow for release 2.2.
Each row names the test or run that covers it. Bench runs are named by their
``+test`` argument.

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
     - A 128-bit survivor write register loaded once per bit and written within the next bit period (22 cycles with twelve lanes). Every SRAM write register loads only in a cycle without a write strobe, and in test mode no SRAM is strobed (R17).
     - assertion in each SRAM wrapper that write data never change at an edge that samples a write strobe, active in every bench run; sign-off hold at FF on all SRAM pins
   * - R4
     - A second ring request for this node, one ring cycle after the first, arrives while the first is still crossing into ``clk``. The outcome is undefined.
     - medium
     - The later request is replaced in its own slot by a busy response.
     - run ``ring``
   * - R5
     - A table takes 512 x 26 = 13,312 multiply-accumulate cycles, not 12,300. Back-to-back 256-bit packets at 20 Mbit/s grow the backlog by (13,344 - 256 x 42) / 42, about 62 words a packet with the measured table period, and overflow the buffer after about 12 packets.
     - medium
     - The build time stated, measured as a table period of 13,344 cycles in back-to-back traffic (R15), an input contract of at most one word per 8 cycles and on average no faster than decoding (made a rule per packet by R15), 512 bits as the shortest back-to-back packet, and a defined overflow that keeps the pairing.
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
     - run ``workload`` (``FIGURE cycles_per_bit``, at most 22.01 since R18) and run ``b2b512`` (``FIGURE cycles_per_bit_512``, recorded, 26.062)
   * - R11
     - A drop fed at every M7 strap shows little of the lateral M7 drop, while the top reaches the straps only from outside the block.
     - medium
     - Limit kept at 2.5% at the block's M7 pins, M7 straps full height at a pitch the top continues. Since revision 2 the pins are the strap ends, so sign-off judges the end feed (R14).
     - sign-off ir at the block pins (R14)
   * - R12
     - The kit's models of two SRAMs OR each write into the old word, and the third has none, so simulations would not match the SRAMs.
     - medium
     - Own overwrite models of all three SRAMs.
     - every bench run rewrites packet-buffer, reference and survivor words with new data and compares the decisions
   * - R13
     - The cell ceiling of 100,000 lets a 150,000-cell netlist pass, insertion delay and skew are not in the limits, and the throughput goal would stay at 32.3 with twelve lanes.
     - medium
     - Kept as specified. The instance count is tracked against 50,000 in the run records, insertion delay and skew are measured by the project's own clock script, and the goal is re-locked if the lane count changes. With twelve lanes it is 22.01 (R18).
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
     - Closed by R14. The eight-lane layout met 2.5% at its M7 pins fed along their length (0.65%) and measured 16.4% fed at the strap ends (run r09). Since revision 2 the block's supply pins are the strap ends, and the straps are sized for that feed.
     - sign-off ir with the pins at the strap ends (R14)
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

Revision 2
----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R14
     - The end-fed drop scales with P x H / (W x f). The twelve-lane straps were sized from the eight-lane end-fed drop of 16.4% at 78 mW (straps of 0.544 um every 12.8 um, f = 4.25% per rail) without the longer straps, 166 um against 140.4 um. At the assumed 50 mW, f = 15% per rail gives 16.4% x (50 / 78) x (196.5 / 233) x (4.25 / 15) = 2.51% without the length and 2.97% with the factor 166 / 140.4, above the limit. The 50 mW had no basis.
     - high
     - Straps sized from P x H / (W x f) at an estimated 55 mW, the eight-lane 37.9 mW measured with the workload's activity scaled by the bit rate (32 / 22). 2.0% is kept for M7 and 0.5% for the layers below, which gives 4.25% x (16.4 / 2.0) x (55 / 78) x (166 / 140.4) x (196.5 / 233) = 24.5%, about 25% of the M7 width per rail. M5 widened below. Supply pins at the strap ends. Drop checked on the first twelve-lane placement.
     - sign-off ir with the block pins at the north and south strap ends at the workload's power, at most 2.5% per rail (run r13: 2.33% and 2.28% at 51.9 mW); the drop of the first twelve-lane placement in run r11; routed track use per layer (own track report)
   * - R15
     - "On average no faster than the decoder" (22 cycles a word) lets 512-bit packets run back to back at 22 cycles a word, while their tables follow each other every 13,344 cycles, 26.06 cycles a bit. A packet arrives in 512 x 22 = 11,264 cycles but holds the decoder for 13,344, so the backlog grows by (13,344 - 11,264) / 22 = 94.5 words a packet. From the 607 words of the first table period it passes 1,024 in the sixth packet (607 + 5 x 94.5 = 1,080).
     - medium
     - A rule per packet with the measured table period of 13,344 cycles (the builder's 13,338 busy cycles and the six beats of the next estimate): an L-bit packet together with the gap before the next one averages at least max(22, 13,344 / L) cycles a word. For 512-bit packets that is 26 cycles a word with 32 cycles more between packets. The plan's 13,312 counted the multiply-accumulate cycles only.
     - run ``b2b512`` (512-bit packets at 26 cycles a word with 32 cycles between packets, no drop); the rule in "Interface of mlsd", section "Samples"
   * - R16
     - The north C row overlapped columns A and B, which were placed at mid-height in a 166 um core, and a 30 um channel between C0 and C1 put C1 0.5 um into column B.
     - medium
     - Columns A and B lowered below the C row, which sits at the top with its channel. Positions re-derived from the LEF.
     - floorplan check script (no overlap, halos, orientations, pin sides); global-route overflow at the pin fields in the run record
   * - R17
     - The write-data hold relaxation rests on no data change at a write strobe, but in scan shift every flip-flop changes on every edge, strobes included.
     - medium
     - Each SRAM wrapper holds chip enable inactive while ``test_mode`` is high, so no SRAM is strobed in test mode.
     - scan shift simulation (no SRAM strobed in test mode); sign-off hold in ``shift`` at FF
   * - R18
     - A throughput limit of 22.2 passes a decoder that loses up to (22.2 - 22) x 2,048 / 2 = 204 cycles a 1,024-bit packet. A sustained source at 22 cycles a word turns this into 204 / 22 = 9.3 more words of backlog a packet, which fill the 414 free slots (the 1,021 that the block is sure to hold while it reads, less 607) after about 45 packets, far beyond a four-packet run.
     - low
     - Limit 22.01. A packet boundary costs no decode cycles, as the specification states (section "Throughput").
     - run ``workload`` (``FIGURE cycles_per_bit`` at most 22.01) and the bench's check of the boundary cost
   * - size
     - The eight-lane layout routed to 38,602 cells against the planned size of about 50,000.
     - low
     - The lane count (8 to 12) is set to the one nearest that size: twelve, projected at about 49,000 routed cells. ``LANES`` stays a parameter, and 8 still builds. From the same RTL twelve lanes synthesized to 45,209 instances and eight lanes to 34,824 (run r10), the first twelve-lane placement had 53,603 cells with its taps (run r11), and the signed-off layout has 52,537 cells and 4,612 taps (run r13).
     - synthesis counts of both lane settings from the same RTL in the run table

Revision 3: release 1.1
-----------------------

The reviewer also worked the SRAM setup and read paths with the 10% derate,
hold at the SRAM pins at FF, the match of ``ring_clk`` to ``clk`` in scan
shift, and the 64 ps and 350 ps clock targets at every corner, and found no
failing case there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R19
     - The drop limit had no stated corner, and sign-off took the typical corner. Every other target stands at SS, 0.63 V, 100 C. Release 1.0's 16.3 mV is 2.33% of 0.70 V but 2.59% of 0.63 V, and with the power taken at SS, where the SRAMs' fixed milliwatts draw 11% more current, sign-off's drop check on that layout gives 2.85% on VDD and 2.79% on VSS. Bands away from the packet buffer reach about 2.7% at SS, so a denser grid over the packet buffer alone cannot meet 2.5%.
     - high
     - The limits take the power and the drop at SS. The M7 width is derived again for the SS basis (specification, section "Power grid"): a quarter of M7 per rail still meets M7's share for an even load, and 0.544 um is the widest strap that M7 allows at the fixed pitch, so the straps and supply pins stay. The drop came from the SRAMs' current at mid-height, so the M5 straps, which share the vertical current and feed the SRAM pins, are twice as dense, the M6 straps are as wide as M6 allows. A grid of its own over the packet buffer, at twice that density, was tried and dropped, because it cut the core's M6 straps at the SRAM edges (run r17). The block's share of the 2.5% per rail at SS is 1.5%, and the grid aims at 1.35%.
     - sign-off ``ir`` at SS (run r16: 2.85% and 2.79% on release 1.0; runs r18 and r19: 1.98% and 1.90%); drop by band before and after and routed track use per layer in the records of r16 and r18
   * - R20
     - A balanced SRAM branch tapped "above the leaves" near its registers can land inside a gated subtree. Tapped above the lanes' read-register leaves, reference SRAM A0 gets no edge while the builder writes table 0 with the lanes idle, so the rows written into it are lost. Tapped behind the builder's gate, the active bank is not read for the 9,216 cycles of each 1,024-bit packet in which the builder is idle. CI's equivalence runs before the tree exists, so neither case shows before sign-off.
     - high
     - Every SRAM branch is tapped from the ungated ``clk`` tree, above every clock gate, and its delay set to the mean arrival of the SRAM's registers. The clock-tree stage walks each SRAM clock pin back to the ``clk`` port and fails on a clock gate or any other cell but a buffer.
     - the clock-tree stage's check, seen failing on a branch moved behind a gate (``runs/checks_seen_failing.rst``); equivalence of the routed netlist with the RTL in ``make signoff`` (runs r18 and r19)

Revision 4: release 1.2
-----------------------

The reviewer also worked the first cycles after reset, a table build beside
a decoding bank, bank switches, packet restarts and core resets, entry to and
exit from scan shift, the write-data hold relaxation under a gated clock, the
gate's enable setup at SS and hold at FF, the fan-in walk of R20, skew and
insertion with the gate in the branch, the static drop and the equivalence of
the gate, and found no failing case there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R21
     - Power "with the workload run of 1.1" reads as 1.1's activity. There every SRAM clock pin toggles twice a cycle, and a pin with no annotated activity takes the clock's default of the same rate, so the nine pins keep 9 x 1.345 pJ x 2 x 840 MHz = 20.34 mW and ``power_mw`` stays near 49.4 mW against 40.0 mW, whatever the gates do.
     - medium
     - Power is sign-off's ``power_mw`` of the ECO level (``signoff/mlsd_eco.toml``), whose power check simulates the bench's ``workload`` run on the ECO's final netlist, so each gated SRAM clock pin carries its own activity. ``power_mw`` at most 40.0 is a goal of that configuration; the aim is 38.0 mW.
     - sign-off ``power`` and ``goals`` of ``mlsd_eco`` (runs r20 and r22); ``make check-sram-duty``, which compares each SRAM clock pin's toggle rate in sign-off's activity with 2 x 840 MHz x its chip enable's duty, and fails on release 1.1's activity
   * - R22
     - An edge that the gate drops changes nothing at the ports, because an edge with ``ce_in`` low does nothing. A mutant that sticks the gate's enable at 1, or its test enable at 1, gives every SRAM every edge again, passes every bench run and the shift simulation, and loses the whole saving unseen.
     - low
     - Each wrapper holds two assertions: its SRAM's clock is high in the high phase of ``clk`` exactly when chip enable was high at the rising edge before it, and never while ``test_mode`` is high. Sign-off's mutant check simulates its own flattened copy of the RTL without assertions, so the gate mutants are planted as faults of the ECO configuration instead.
     - sign-off ``faults`` of ``mlsd_eco``: the packet buffer's gate enable tied high and the reference SRAMs' test enables tied high each fail every bench run through ``sram_clock_follows_enable`` (runs r20 and r22); the assertions run in every bench run on the patched RTL
   * - R23
     - The specification opens every gate in reset, but the plan gives the SRAM gates exactly the chip enable, and the narrowed R20 check accepts only that. A wrapper written to the first rule (enable = chip enable or reset) fails the check on all nine SRAMs; one written to the plan breaks the specification's rule.
     - low
     - The SRAM gates take exactly the chip enable with no reset term, because an SRAM has no reset and an edge with chip enable low does nothing; the specification states the exception (section "Test and power"). The gate stage and ``make check-sram-gates`` walk each SRAM clock pin back to ``clk`` and accept buffers and exactly one clock gate, the SRAM's own, whose enable comes from the driver of that SRAM's ``ce_in`` through buffers and hold cells and whose test enable is on a tie-low cell.
     - sign-off ``faults`` of ``mlsd_eco``: ``make check-sram-gates`` fails on a copy of the layout whose gate enable is moved to the other packet-buffer SRAM's chip enable, and on one whose survivor gate is fed by the traceback unit's gate (runs r20 and r22); the gate stage fails on the same two faults in the patched netlist (run r21, ``runs/checks_seen_failing.rst``)


Revision 5: release 2.0
-----------------------

The reviewers also recomputed the port sets, the shortest distance between two
reads of a location, the macro area, the SRAM clock power, the gate enables'
timing, reset, scan shift and X handling of the SRAM gates, the static drop
and the retirement of the ECO level, and found no failing case there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R24
     - A set built from the sequencer's formula over all 22 cycles takes in the idle slots of cycle 21, whose butterflies 64 and 65 wrap to 0 and 1: location 0 joins port 2 and locations 64, 32, 16, 8, 4, 2 and 1 join port 3, so 226 pairs are pruned instead of 234. The bench, the set assertion and equivalence all pass a set that is too large.
     - medium
     - The sets come from busy slots only (butterflies of at most 63): 71, 71, 98, 98, 98 and 98 locations at twelve lanes, 99, 126, 126 and 99 at eight. ``make check-port-sets`` elaborates the array at twelve and eight lanes and compares each port's set with the schedule model's, both ways.
     - ``make check-port-sets`` in CI; sign-off ``faults``: the check fails on a set with the first idle slot added (226 pairs pruned, port 3 seven locations too many), run r23; instances of the array before and after in run r23
   * - R25
     - In cycle 21 at twelve lanes column 2's idle ports address locations inside their own sets, and their lanes read rows 21 and 43 of columns B and C, which no table writes. An idle write-back would pass the pruned compare, the set assertion and the read-after-write-back assertion and corrupt butterfly 3's read in the next bit.
     - medium
     - Every effect of a unit is gated by its busy bit, which is decoded from the cycle that travels down the pipeline with its data: the write-back (``write_ports``), the stored decision bits (the survivor word takes only the busy units' bits of the last cycle) and the winner of the best state. A port outside its set reads zero.
     - assertions ``read_inside_set``, ``write_inside_set``, ``no_idle_write``, ``no_idle_winner`` and ``decision_from_busy_units`` in every bench run; sign-off ``faults``: every unit writing back in every cycle fails the bench (run r23); ``make check-control-x`` (four-state reset simulation)
   * - R26
     - Keeping release 1.2's outline leaves the pruned netlist at about 47% utilization against the specification's 50% starting utilization.
     - medium
     - The outline is derived again from release 2.0's synthesis at 50% and 1.4:1, with the pins on their edges in their order and the M7 straps at their pitch and offset.
     - the derivation in the specification (section "Floorplan"); ``make check-floorplan`` in CI; sign-off ``die_area_um2`` goal below 38,172 um2 (run r24)
   * - R27
     - An abstract drawn from the routed shapes leaves gaps in the obstructions on M1 to M7. A top net routed across the block through release 1.2's gaps shorts against release 2.0's new routing.
     - medium
     - From release 2.0 the abstract covers M1 to M7 over the whole outline but for an access window at each pin, and the integration notes say that the top routes no net across the block.
     - ``make check-abstract`` in the own checks, seen failing on a copy with a hole in M6 and on release 1.2's abstract (``runs/checks_seen_failing.rst``), and a sign-off fault; the integration notes
   * - R28
     - A new layout moves the insertion delay of ``clk``, the timing models' port arcs and the pins' positions. A top balanced to release 1.2's 261.2 ps at SS that takes release 2.0 unchanged loses that shift against its setup uncertainty at the sample, estimate and decision ports.
     - low
     - The integration notes list every view that changes against release 1.2 and give release 2.0's insertion delay at each corner, to which the top balances the resampler and decoder again.
     - the integration notes' table of changes and insertion per corner, from the own clock check of the release run (run r25)

Revision 6: release 2.0 sign-off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R29
     - Through ``clock_gate``, each SRAM wrapper's ``chip_enable = enable & !test_mode`` drives a module port, and the mutant draw takes in its ``test_mode`` term. Stuck at 1 in the packet-buffer bank 1 and survivor wrappers (mutants 13 and 14), it lets those SRAMs read and write in test mode. No bench run had SRAM traffic while ``test_mode`` was high, and the wrappers' assertions are not in the RTL that the draw reads, so both mutants survived and the draw gave 25 of 30 against 26.
     - medium
     - A bench run with all nine SRAMs active while ``test_mode`` is high, once in capture and once in shift, fails on any SRAM strobe or SRAM clock edge in test mode, checked at the SRAM models' pins, and then resets both domains and decodes a packet against the model. The design and the draw do not change.
     - the run ``core_reset`` followed by ``sram_test_mode`` on the RTL and on both netlists (sign-off ``bench`` and ``gatesim``) and in the mutant draw, run r26; ``make check-sram-test-mode`` counts each SRAM's enable in both windows (in CI); sign-off faults: the packet-buffer and survivor wrappers, and the reference-store wrapper, each without the ``test_mode`` term, fail the bench (run r26)

Revision 7: release 2.1, area recovery at 60% utilization
---------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R30
     - Release 2.0's arrangement in the 14.04 um lower and 19.55 um narrower core of the 60% outline moves the lane rows down with the columns' read fields and removes the rows under the columns. The window between the column keep-outs narrows from 82.30 to 62.75 um and the metric array's window from 78.0 x 46.7 um to about 58.5 x 32.7 um, where the same nets would put the guides near 153% of M3 and 125 to 127% of M2 and M4, against 114.7%, 89.0% and 87.1% in release 2.0.
     - high
     - The arrangement is derived from a budget for the array's window: M2 to M4 guide use at placement and global route, over the window of the array's cells, no higher than release 2.0's measured the same way, with no gcell edge over the adjusted capacity. The packet buffer leaves the column band for the north-west corner and column A moves to the west edge. No arrangement tried at 60% kept the budget, so the outline grew a row and seven sites at a time; it first kept it at eleven rows (3,876 sites by 554 rows, 32,088 um2 of die), which stays 4.0% over the die goal of 30,850 um2, listed as open.
     - ``make report-route-use`` on release 2.0 and on each trial at placement and global route, with the trials, overflow and placed slack in run r27; the chosen layout's window, congestion map and layout picture in run r28; the floorplan check in CI
   * - R31
     - The project's own floorplan check and utilization check hold 50% and release 2.0's outline as their targets, so the first 2.1 floorplan fails them in CI.
     - low
     - Both checks take 60%, the eleven rows of growth and the new outline and arrangement from the specification in the same change; the lock holds only release 2.0's die-area ceiling.
     - ``make check-floorplan`` in CI and ``check-utilization-floorplan`` among the own checks, both on release 2.1's layout; both seen failing on release 2.0's layout against the new targets (``runs/checks_seen_failing.rst``, run r28)

Revision 8: release 2.2, the signed-off outline and the compact outline in one flow
-----------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R32
     - The compact outline's sign-off always has its die-area goal open, so a target that passes only on SIGNOFF PASS always fails on it. A change to a shared stage that took the compact layout's hold at FF from +18.8 ps to a violation, while the standard layout kept +15.8 ps, would then give the same failed target as before, and candidate views from a failing layout would reach the top unseen.
     - medium
     - ``make signoff-compact`` runs the compact sign-off without the release bars and passes only on SIGNOFF OPEN with the die-area goal as its one failed item and the one row of ``mlsd_compact`` in ``signoff/pending`` (``scripts/signoff_verdict.py``); its last line says that the compact outline is not signed off. ``make signoff`` passes only on SIGNOFF PASS of ``mlsd``.
     - the release run's compact verdict (run r30); the target seen failing on a copy whose pending list lacks the die-area row (run r30, ``runs/checks_seen_failing.rst``)
   * - R33
     - With both build folders the project passes 3 GB, and a fault copy then holds only the built files over 1 MB that the run reads or that the fault names in ``needs``. A fault that reruns a stage through make finds the earlier checkpoints missing and rebuilds from the floorplan in its copy, and a fault list written with ``build/mlsd`` paths would plant into the standard build while the compact one is judged.
     - medium
     - The faults stand once in ``signoff/mlsd.block.toml``, which both configurations include. Each make call passes the configuration's ``outline`` and ``build``, and each fault names in ``needs`` every checkpoint that make checks on the way to the stage it reruns. The new fault of the ECO stage runs the stage's script directly on its checkpoint (``make eco-script``).
     - ``--only faults`` of both configurations with both build folders in a 7.5 GB project, 11 of 11 each (run r30)
   * - R34
     - At release 2.1's commit the one configuration was ``mlsd``, so ``runs/signoff.csv`` held release 2.1's figures under ``mlsd``. The standard outline's 36,934 um2 and 1.20% lie 15% from 2.1's 32,088 um2 and 1.04%, against the record check's 2%, so ``record`` and ``make signoff`` fail, and the compact configuration finds no rows under its name.
     - low
     - In the same change, release 2.1's rows (run r28) move under ``mlsd_compact`` and release 2.0's rows return under ``mlsd``.
     - ``record`` passing in both configurations in the release run (run r30)
