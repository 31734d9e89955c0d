r22: release 1.2
================

Release 1.2 is commit a17a792: the SRAM clock gate ECO of runs r20 and r21
with the documents of release 1.2. The run records of this run came after
it, and changed no file that the build reads.

make signoff from a clean checkout
----------------------------------

A fresh clone of a17a792, with an empty build folder and the locked limits
beside it, ran ``make signoff`` with the default thread counts (``THREADS``
4, ``ROUTE_THREADS`` 8). It built release 1.1's layout and views, ran that
level's own checks, the equivalence of its routed netlist with ``rtl/`` and
its sign-off configuration; then the patched RTL, its synthesis, the gate
stage on 1.1's routed database, the ECO's fill, GDS and views, the ECO's
netlist, the own checks of the ECO level, the equivalence of its routed
netlist with the patched RTL, its sign-off configuration, the duty check and
the power report at TT::

    checks: PASS 9 checks
    prove: PASS, the netlist equals the RTL
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: signoff/mlsd.toml PASS own checks, equivalence and sign-off
    checks: PASS 10 checks
    prove: PASS, the netlist equals the RTL
    SIGNOFF PASS mlsd_eco: 32 passed; not applicable: antenna, levels
    sram_duty: PASS 9 SRAM clock pins toggle at 2 x f x the duty of their chip enable, within 2%
    report_power: TT, 23.09 mW from Liberty (SRAMs 7.38, leakage 1.20), 15.00 mW of fixed SRAM power, 38.09 mW in all
    report_power: PASS 38.09 mW at TT
    signoff: signoff/mlsd_eco.toml PASS own checks, equivalence and sign-off
    signoff: PASS both levels, mlsd and mlsd_eco

It took 60 minutes, with ``.ci/run`` beside it for the first nine. Both
routed DEFs and the ECO's ``1_eco.v`` are byte for byte those of run r21.
The ECO's GDS differs from r21's only in the structures' time stamps: KLayout's
layout compare finds the two layouts equal, 284 cells each.

The goal lines of ``report.json``:

====================== ========================= ============================
goal                   ``mlsd`` (release 1.1)    ``mlsd_eco`` (release 1.2)
====================== ========================= ============================
bench_cycles_per_bit   22 (at most 22.01)        22 (at most 22.01)
die_area_um2           38172 (at most 38173)     38172 (at most 38173)
power_mw               not a goal                35.212 (at most 40)
ir_drop_pct            not a goal                1.2463 (at most 2.25)
clock_skew_ns          not a goal                0.019229 (at most 0.064)
clock_latency_ns       not a goal                0.25848 (at most 0.35)
====================== ========================= ============================

The drop items of ``mlsd_eco``::

    drop/VDD: 1.2463 % (at most 2.5), 7.85 mV at clkbuf_2_2__f_clk (152.118, 75.87)
    drop/VSS: 1.1921 % (at most 2.5), 7.51 mV at _072043_ (102.87, 76.14)

The ``[frozen]`` check of ``mlsd_eco`` against release 1.1's routed DEF::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes,
    listed: 0 frozen.except names that match no change
    note: placement: frozen.except allows 11 changes
    note: clock_tree: frozen.except allows 34 changes
    cells_added 18, cells_removed 9, cells_resized 7, cells_moved 2, nets_rerouted 55

The four faults of ``mlsd_eco``, each of which must fail::

    sram_gate_enable_stuck_open: caught by bench:run/test=workload: %Error: sram_256x64.sv:49:
        Assertion failed in mlsd_tb.dut.sample_buffer.gen_bank[0].memory.sram_clock_follows_enable: 'assert' failed.
    sram_gate_test_enable_high: caught by bench:run/test=workload: %Error: sram_64x256.sv:49:
        Assertion failed in mlsd_tb.dut.reference_store.gen_bank[0].gen_column[0].memory.sram_clock_follows_enable: 'assert' failed.
    sram_gate_enable_moved: the command exited with 2 and printed
        'the enable of sample_buffer.gen_bank[0].memory.sram_gate comes from'
    sram_gate_behind_unit_gate: the command exited with 2 and printed
        'the clock gate traceback.block_gate.gate'

The first is a mutant of the gate's enable (the packet buffer's gate enable
tied high): every SRAM edge comes back, no port changes, and the bench
fails through the wrapper's assertion.

The own clock check of the ECO level (extracted parasitics, no derates)::

    check_clock_tree: PASS SS insertion 261.2 ps (at most 350), skew 20.8 ps (at most 64)
    check_clock_tree: PASS TT insertion 191.4 ps (at most 350), skew 15.1 ps (at most 51.3)
    check_clock_tree: PASS FF insertion 154.5 ps (at most 350), skew 15.9 ps (at most 37.6)
    check_sram_gates: PASS 9 SRAM clock pins, each behind buffers and its own gate, each gate on its SRAM's chip enable
    check_scan_shift: PASS 8 chains of 1126, 1126, 1126, 1126, 1126, 1126, 1127, 107 flops shift exactly their length, and none of the 9 SRAMs is strobed
    check_vt_share: PASS SLVT 4.90% of 53366 logic cells, at most 25%
    check_no_upper_metal: PASS no shape on V7, M8, V8, M9

Release 1.1's level gave every figure of run r19 again: 49.39 mW, setup
+58.6 ps, hold +19.0 ps, drop 1.98% on VDD, 260.1 and 23.0 ps at SS in the
own clock check. The sign-off command's own clock figures, read from the
sign-off's timing rather than the own check, are 258.5 ps of latency for
both levels and 21.3 ps (1.1) against 19.2 ps (1.2) of skew.

SRAM duty against clock-pin toggle rate
---------------------------------------

``make check-sram-duty`` on the ECO level's sign-off activity::

    SRAM                                                        ce duty  clk toggles/s   2 f duty  ratio
    reference_store.gen_bank[0].gen_column[0].memory.memory      0.4332      7.281e+08  7.278e+08  1.000
    reference_store.gen_bank[0].gen_column[1].memory.memory      0.4332       7.28e+08  7.277e+08  1.000
    reference_store.gen_bank[0].gen_column[2].memory.memory      0.4332       7.28e+08  7.277e+08  1.000
    reference_store.gen_bank[1].gen_column[0].memory.memory      0.4332      7.281e+08  7.278e+08  1.000
    reference_store.gen_bank[1].gen_column[1].memory.memory      0.4332       7.28e+08  7.277e+08  1.000
    reference_store.gen_bank[1].gen_column[2].memory.memory      0.4332       7.28e+08  7.277e+08  1.000
    sample_buffer.gen_bank[0].memory.memory                      0.0197      3.303e+07  3.302e+07  1.000
    sample_buffer.gen_bank[1].memory.memory                      0.0197      3.303e+07  3.302e+07  1.000
    survivor_memory.memory.memory                                0.1130      1.899e+08  1.899e+08  1.000

The same script on the activity of release 1.1's level in the same build
(``build/signoff/mlsd/activity/activity.tcl``) fails on all nine: every
clock pin toggles 1.681e9 times a second, 2.309 times the reference SRAMs'
gated rate, 50.9 times the packet buffers' and 8.85 times the survivor's.

The release run
---------------

Then the release bars ran on the same build folder, with a folder of their
own::

    signoff run signoff/mlsd_eco.toml --release --out build/signoff/mlsd_eco-release

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 331 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  ir           2 of 2 items passed, 1393 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 77 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_bit=22 bench_cycles_per_bit_512=26.062 bench_cycles_per_bit_608=22 synth_cells=45218 die_area_um2=38172 core_area_um2=37321 cell_area_um2=7849.2 wire_length_um=5.0604e+05 power_mw=35.212 period_ns=1.19 setup_slack_ns=0.058574 hold_slack_ns=0.019021 timed_endpoints=41999 exceptions=18 excepted_endpoints=3761 max_delays_ns=1.19 multicycles=1
    SIGNOFF PASS mlsd_eco: 32 passed; not applicable: antenna, levels

Its ``report.json`` says ``"release": true`` and lists nothing as not run.
The goal lines are those above. Wall-clock time: 25 minutes, with nothing
else running. The two checks that had nothing to judge: ``antenna`` (the
kit has no antenna rules) and ``levels`` (no macro is a hardened block).

Continuous integration
----------------------

``.ci/run`` ran in another fresh clone of a17a792 with the locked folder
beside it, ``CI=true``, no standard input and an empty ``HOME``, under
``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE`` set::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 221 s
    ci: function passed
    check_floorplan: 35 passed, 0 failed
    ci: equiv passed
    ci: early passed
    5 passed, 0 failed

The function step ran lock, design, bench, coverage and mutants on the
patched RTL. It took 9 minutes, beside ``make signoff``.

Not run
-------

The sign-off command's ``--seed`` was not used, so ``drc`` judged the same
82 of the die's 408 windows as every earlier run, and the mutants are the
same draw as release 1.1's. The ``rtl`` check holds 844 of 25,933 compare
points by random runs, not by proof.
