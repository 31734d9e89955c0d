Own checks seen failing
=======================

Every check that the project writes was run once on a bad input made for it
and failed there, before it was trusted on the real layout. The bad inputs
were copies under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what it printed
   * - ``check_no_upper_metal``
     - final GDS with one M8 box added
     - ``M8 (GDS layer 80) 1 shape on datatypes 0`` and ``FAIL 1 shape on V7, M8, V8, M9``
   * - ``check_vt_share``
     - final DEF with every third cell swapped to its SLVT twin
     - ``FAIL SLVT 36.07% of 37174 logic cells, at most 25%``
   * - ``check_utilization``
     - final DEF with 466 of 1,233 rows removed
     - ``FAIL utilization 98.42%, band 45% to 65%``
   * - ``check_clock_tree``
     - the placed database, before the tree; and the final layout with the skew limit set to 20 ps
     - ``FAIL SS no clock tree: clk reaches its sinks without a buffer``; ``FAIL SS insertion 225.6 ps (at most 350), skew 32.5 ps (at most 20)``
   * - clock-tree stage, SRAM clock fan-in (release 1.1)
     - a scratch copy of ``flow/cts.tcl`` that, once the SRAM branches were built, fed the first buffer of the branch of A0 (bank 0, column A) from the gated clock of ``packet_sequencer.pipeline_gate``, on release 1.0's placement
     - ``cts: FAIL the clock gate packet_sequencer.pipeline_gate.gate (ICGx5_ASAP7_75t_SL) lies in the fan-in of reference_store.gen_bank[0].gen_column[0].memory.memory/clk``, exit 1 and no ``5_cts.odb``. A first version that asked the timer for the fan-in of the clock pin passed this input, because the timer stops at a register clock pin; the check now walks the netlist from each SRAM clock pin back to the ``clk`` port.
   * - ``check_clock_tree``, skew aims by corner (release 1.1)
     - the layout of run r18 with the SS aim set to 10 ps (``CLOCK_TREE_SKEW_SS=10``)
     - ``FAIL SS insertion 260.1 ps (at most 350), skew 23.0 ps (at most 10)`` and ``checks: FAIL check-clock-tree``
   * - ``make signoff`` (release 1.1)
     - the layout of run r18 with the SS skew aim set to 10 ps, and the sign-off run cut to ``--only lock``; then the same without the bad aim
     - ``signoff: FAIL in checks sign-off`` and make's exit status 2; then ``signoff: FAIL in sign-off``, exit 2, because ``SIGNOFF PARTIAL`` is not a pass. Run r18 shows the passing case, ``signoff: PASS own checks, equivalence and sign-off``.
   * - ``drop_bands.py`` (a report, release 1.1)
     - a folder without the sign-off drop maps
     - ``drop_bands: FAIL no drop map at /nonexistent/VDD.voltage.csv``, exit 1
   * - ``report_tracks``
     - the floorplan database, which has no grid
     - ``FAIL no supply grid``
   * - ``check_scan_shift``
     - final netlist with one scan input reconnected, so that chain 3 skips a flop
     - ``chain 3 FAIL, 865 flops, 52 of 96 bits wrong``
   * - ``check_scan_shift``, SRAM strobes
     - the eight-lane final layout of run r09, whose SRAM wrappers do not yet hold chip enable low in test mode
     - ``FAIL 5906 SRAM strobes in test mode`` with all eight chains shifting
   * - ``check_control_x``
     - RTL copy with the reset of ``dec_last`` removed
     - ``dec_last unknown at 400 of 400 edges, first at edge 1``
   * - ``ir_end_fed`` (removed once the sign-off drop check fed the grid at the strap ends)
     - the floorplan database, which has no supply nets yet
     - ``FAIL no net VDD``
   * - SRAM clock gate stage, netlist rules (release 1.2)
     - scratch copies of the patched netlist: one whose gate of packet-buffer SRAM 0 takes SRAM 1's chip enable, one whose survivor gate is clocked from the traceback unit's gate ``traceback.block_gate.gate``; the stage run on each against release 1.1's routed database
     - ``gates: FAIL the netlist's gate sample_buffer.gen_bank[0].memory.sram_gate takes _010682_, the SRAM's ce_in is _010764_``; ``gates: FAIL the netlist's gate survivor_memory.memory.sram_gate is not on clk``; exit 1 and no database in either case (run r21)
   * - ``check_sram_gates``, and the gate stage's rules on the layout (release 1.2)
     - copies of the ECO's final database damaged by ``tests/faults/damage_sram_gates.tcl``: the gate of packet-buffer SRAM 0 moved onto SRAM 1's chip enable; the survivor gate's clock moved behind ``traceback.block_gate.gate``
     - ``FAIL the enable of sample_buffer.gen_bank[0].memory.sram_gate comes from _050531_/Y, the ce_in of sample_buffer.gen_bank[0].memory.memory from _050613_/Y``; ``FAIL the clock gate traceback.block_gate.gate (ICGx8DC_ASAP7_75t_SL) lies in the fan-in of survivor_memory.memory.memory/clk, where only survivor_memory.memory.sram_gate may`` and ``FAIL survivor_memory.memory.memory/clk has 2 clock gates in its fan-in, not exactly one`` (run r21; both are also faults of the ECO's sign-off configuration)
   * - ``eco_netlist.py`` (release 1.2)
     - the bad patched netlist above, whose packet-buffer gate takes the other SRAM's chip enable; a missing netlist
     - ``eco_netlist: FAIL the gate sample_buffer.gen_bank[0].memory.sram_gate takes _010682_, its SRAM's ce_in is _010764_``; ``eco_netlist: FAIL cannot read a netlist``, exit 1 in both
   * - ``sram_duty.py`` (release 1.2)
     - the sign-off activity of release 1.1's workload, whose SRAM clock pins run on every cycle; a missing activity file
     - ``sram_duty: FAIL 9 of 9 SRAM clock pins do not follow their chip enable``, each pin at 1.681e+09 toggles a second (runs r20 and r22); ``sram_duty: FAIL cannot read /nonexistent/activity.tcl``, exit 1
   * - ``report_power.tcl`` (release 1.2)
     - a missing activity file
     - ``report_power: FAIL no file /nonexistent/activity.tcl`` and ``report_power: FAIL no figure``, make's exit status 2
   * - ``check_floorplan``
     - placed DEF with A0 turned from FN to N; placed DEF with ``dec_valid`` moved to the west edge
     - ``FAIL orientation_A0 ... is R0, FN (MY) wanted``; ``FAIL pin_sides ... dec_valid on the west edge, east wanted``
   * - flow stops through placement
     - a constraint naming a missing port; the ``est_ready`` output delays removed; A0 forced to R0; macros overlapping; the survivor SRAM outside the core; a VSS pin left open; no SRAM grid connection
     - each stage stopped with exit 1 naming the fault (the off-grid macro was refused by the database itself, ODB-0359)
   * - global-route overflow count
     - a log without the router's final congestion table; since r13 also a log with the router's free-track message removed, and one with six edges over the adjusted capacity
     - ``route: no final congestion table``; ``route: test, overflow of 5 tracks without free tracks``; ``route: test, 6 gcell edges over the adjusted capacity by 6 tracks``
   * - ``check_floorplan``, rule ``scan_enable`` for the SRAM gates (release 2.0)
     - a copy of the placed layout whose survivor SRAM gate takes ``scan_en`` on SE and whose traceback gate takes the SRAM gate's tie-low net
     - ``FAIL scan_enable: 2 of the scan flops and 32 clock gates without scan_en on SE, or for the 9 SRAM gates tied low, {survivor_memory.memory.sram_gate.gate (SRAM gate, SE not tied low)} traceback.block_gate.gate``
   * - ``check_port_sets`` (run r23)
     - the array's RTL with the first idle slot of the last cycle added to the sets (``tests/faults/port_set_idle_slot.patch``)
     - ``FAIL 12 lanes, port 3: the RTL's set has 7 locations that no busy slot addresses: [1, 2, 4, 8, 16, 32, 64]`` and ``226 of 768 (location, port) pairs pruned``
   * - ``check_abstract`` (run r23)
     - a copy of the built abstract with a 1 x 1 um hole cut into its M6 cover (``tests/faults/abstract_hole.py``); release 1.2's abstract
     - ``FAIL M6 has a hole at (114.817 82.255) (115.817 83.255)``; on release 1.2's abstract, holes on all seven layers and obstructions over the pins of M4, M5 and M7
   * - idle-unit assertions (run r23)
     - the array's RTL with every unit writing back in every cycle (``tests/faults/idle_unit_write_back.patch``)
     - every bench run failed, first on ``set_check[2].write_inside_set`` (column 1's idle port writing outside its set)
   * - ``check_sram_test_mode`` (run r26)
     - the bench's ``ring`` run (``SRAM_TEST_PLUSARGS=+test=ring``), which has no SRAM traffic in test mode
     - all nine wrappers at ``capture 0 shift 0``, then ``FAIL enable never high in test mode at 18 of 18``
   * - SRAM check of test mode in the SRAM models (run r26)
     - the RTL without the ``test_mode`` term of the chip enable in the packet-buffer and survivor wrappers (``tests/faults/sram_enable_in_test_mode.patch``), and in the reference-store wrapper (``tests/faults/reference_enable_in_test_mode.patch``)
     - in the four-state simulator ``SRAM activity in test mode: 1496 strobes, 2992 clock edges`` and 24,110 strobes and 48,220 clock edges, then ``BENCH FAIL``; in Verilator the first ``strobe in test mode (ce_in 1)`` ends the run
   * - model self-test
     - phase table row (-1, +1) changed from (3, 1) to (1, 3)
     - exit 1, 19 checks failed, noise-free packets with 14 to 232 bit errors
   * - equivalence job
     - a stand-in netlist with one AND2 replaced by an OR2
     - ``NOT-EQUIVALENT``, exit 1
   * - ``check_floorplan`` on release 2.1's targets (review case R31)
     - release 2.0's placed layout (run r26's build), against the targets of release 2.1
     - ``FAIL outline: core 224.694 x 160.650 um (4161 sites by 595 rows, 3876 by 554 wanted)``, and FAIL for the utilization band, the packet buffer's corner, columns A and B, an orientation and 70 west pins ``not between column A and the packet buffer``; ``28 passed, 7 failed`` (run r28)
   * - ``check_utilization`` at the floorplan stage (release 2.1)
     - release 2.0's floorplan database (run r26's build)
     - ``FAIL core of 4161 sites by 595 rows; at 60%, 3799 by 543, grown by 11 rows of 7 sites each, give 3876 by 554; synthesized utilization 49.95%``, exit 1 (run r28)
   * - ``report_route_use`` (a report)
     - a placement whose lane regions crowded the centre (trial t4 of run r27), and a layout that does not exist
     - ``FAIL cannot route .../4_place.odb`` with the router's error; ``FAIL no layout given (LAYOUT), or it does not exist``, exit 1 each
   * - ECO stage, signal ports without a buffer (release 2.1)
     - the routed layout of the first eleven-row build, whose ``rst_n`` had lost its port buffer in a repair
     - ``eco: 1 signal ports without a buffer rst_n``, then a buffer put back; the stop that follows if a port stays bare was not seen to fire (run r28)
   * - ``report_drop`` (a report)
     - release 2.1's floorplan database, before the grid
     - ``FAIL VDD has no port``, exit 1
   * - ``unit_map.py`` (a picture)
     - a DEF with no component
     - ``unit_map: FAIL no placed component in /tmp/empty.def``, exit 1
   * - ``check_floorplan`` on the compact outline's targets (release 2.2)
     - the standard outline's placed layout (``OUTLINE=compact PLACED_LAYOUT=build/mlsd/4_place.odb``)
     - ``FAIL outline: core 224.694 x 160.650 um (4161 sites by 595 rows, 3876 by 554 wanted)``, and FAIL for the utilization band, an orientation, the packet buffer's corner, columns A and B and 70 west pins; ``28 passed, 7 failed``, exit 1 (run r30)
   * - ``check_floorplan`` on the standard outline's targets (release 2.2)
     - the compact outline's placed layout (``OUTLINE=standard PLACED_LAYOUT=build/mlsd_compact/4_place.odb``)
     - ``FAIL outline: core 209.304 x 149.580 um (3876 sites by 554 rows, 4161 by 595 wanted)``, and FAIL for an orientation, ``west_flush``, ``packet_stack: packet buffers -42.000 apart``, columns A and B and 43 west pins ``not above the packet buffer``; ``29 passed, 7 failed``, exit 1 (run r30)
   * - ``check_utilization`` at the floorplan stage, compact targets (release 2.2)
     - the standard outline's floorplan database
     - ``FAIL core of 4161 sites by 595 rows; at 60%, 3799 by 543, grown by 11 rows of 7 sites each, give 3876 by 554; synthesized utilization 49.95%``, exit 1 (run r30)
   * - ``check_utilization`` at the floorplan stage, standard targets (release 2.2)
     - the compact outline's floorplan database
     - ``FAIL core of 3876 sites by 554 rows; at 50%, 4161 by 595, grown by 0 rows of 7 sites each, give 4161 by 595; synthesized utilization 57.59%``, exit 1 (run r30)
   * - ``compare_builds.py`` (``make compare-build``)
     - the compact build against the standard build
     - ``compare_builds: FAIL 26 of 27 files differ between build/mlsd_compact and build/mlsd`` (only the synthesized netlist is the same), exit 1 (run r30)
   * - ECO stage's port-buffer guard, its stop (sign-off fault ``eco_port_left_bare``)
     - a copy of the routed layout of each outline whose ``rst_n`` meets its logic with no buffer, on a net kept from repairs (``tests/faults/bare_port.tcl``)
     - ``eco: no buffer went on rst_n``, then ``eco: ports still without a buffer: rst_n``, exit 2 from make; caught in both configurations (run r30)
   * - ``make signoff-compact`` and its verdict reader ``scripts/signoff_verdict.py`` (review case R32)
     - a clean clone of 88d9e55 whose ``signoff/pending`` lacks the die-area row of ``mlsd_compact``, built and signed off from empty (19 min 34 s)
     - own checks, equivalence, SRAM duty and power passed; the run ended ``SIGNOFF FAIL mlsd_compact (not signed off): 30 passed; failed: goals``, and the reader ``signoff_verdict: FAIL the run ended 'SIGNOFF FAIL mlsd_compact ...', SIGNOFF OPEN wanted``; the target ended ``signoff: FAIL in sign-off (compact outline, mlsd_compact)``, exit 2 (run r30)
   * - ``check_utilization`` at the floorplan stage, frozen outline (release 2.3)
     - the standard floorplan of release 2.3 against a scratch copy of the standard targets asking 49% utilization, so that the frozen outline is too small for the netlist; and each outline's floorplan against the other outline's targets
     - ``FAIL core of 4161 sites by 595 rows; at 49%, 4201 by 601, grown by 0 rows of 7 sites each, give 4201 by 601; synthesized utilization 49.88%; frozen outline 4161 by 595, too small for this netlist``, exit 1; with the other outline's targets ``FAIL ... frozen outline 3876 by 554, which the core is not`` and ``FAIL ... frozen outline 4161 by 595, which the core is not`` (run r31)
   * - bench runs ``table_period`` and ``stall_release`` (release 2.3)
     - release 2.2's RTL (c04102b), at twelve and at eight lanes
     - ``ERROR: first beats of packets 4 and 5 are 13346 cycles apart, expected 13344`` (twelve lanes), ``FIGURE cycles_per_bit_417 32.002`` and ``ERROR: first beats of packets 1 and 2 are 13346 cycles apart`` (eight); ``ERROR: estimate 2 taken 20032 cycles after the last word of packet 0, not 22 to 176`` (twelve) and ``20042 ..., not 32 to 256`` (eight); each run exit 1 (run r31)
   * - assertions ``table_write_after_reads`` (top) and ``next_bit_after_call_taken`` (sequencer) (release 2.3)
     - scratch copies of release 2.3's RTL: one that releases a bank at the first bit of its packet instead of the last, run with the workload; one whose sequencer starts every bit whatever the job slot, run with ``holdoff`` and ``stall_release``
     - ``[ProcAssertFail] concurrent assertion failed ... mlsd_tb.dut.table_write_after_reads`` (and the SRAM wrapper's ``no_read_at_write``); ``... mlsd_tb.dut.packet_sequencer.next_bit_after_call_taken``; each run exit 1 under the simulator (run r31). ``calls_counted`` was not seen failing.

Every make target of the own checks also failed, with a FAIL line, on a
missing layout (``BUILD`` pointing at an empty folder), on a session that
ended with an error, on one that ended without a verdict, and on a simulator
that could not start.
