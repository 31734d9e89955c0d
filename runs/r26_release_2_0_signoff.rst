r26: release 2.0 signed off
===========================

The release 2.0 candidate (commit 5d3fd1d, run r25) failed the mutant draw
alone, 25 of 30 against 26. Survivors 13 and 14 stick the ``!test_mode``
term of the chip enable at 1 in the packet-buffer bank 1 and survivor
wrappers, and no bench run had SRAM traffic while ``test_mode`` was high.

The fix is a better test. The bench's new ``sram_test_mode`` sequence decodes
packet 1 of ``workload`` while the table of packet 2 builds into the other
bank, so all nine SRAMs are busy, then holds ``test_mode`` high for 4,000
cycles with ``scan_en`` low and 4,000 with it high. The SRAM models flag any
strobe and any clock edge while ``test_mode`` is high. Both resets follow,
and packet 3 must decode exactly. The sign-off allows twelve bench runs and
the bench had twelve (a thirteenth entry gave ``fail bench/runs: 13 runs (at
most 12)`` in a scratch copy), so the sequence follows ``core_reset`` in the
same run: ``+test=core_reset +then=sram_test_mode``. RTL, constraints, flow
and floorplan are unchanged.

Commit fdc4b42, cloned afresh with an empty build folder, with the locked
folder beside it. CI ran afterwards in a second fresh clone, under ``env -i``
with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``
set, ``CI=true``, no standard input and an empty ``HOME``.

What ran::

    git clone <repository> main && cd main              # commit fdc4b42
    make signoff SIGNOFF_ARGS=--release                  # 32.5 min
    env -i PATH=... CI=true HOME=$(mktemp -d) .ci/run    # second clone, 7.8 min

Verdict
-------

- ``checks: PASS 11 checks``; ``prove: PASS, the netlist equals the RTL``.
- Release bars: **SIGNOFF PASS mlsd: 31 passed; not applicable: frozen,
  antenna, levels**, with ``"release": true`` in ``report.json``.
  ``record`` passed 19 of 19: every figure equals ``runs/signoff.csv``.
- ``sram_duty: PASS``, ratio 1.000 for all nine SRAMs;
  ``report_power: PASS 37.33 mW at TT``.
- ``signoff: PASS own checks, equivalence, sign-off, SRAM duty and power``.
- CI: ``8 passed, 0 failed`` in 467 s, with the new step
  ``check-sram-test-mode`` (``PASS every one of the nine SRAM wrappers had
  its enable high in capture and in shift``) and the mutant draw of its
  ``function`` step passing, 27 of 30 and 19 of 20.

The mutant draw::

    PASS  mutants      2 of 2 items passed, 1104 s
        all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
        control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutants 13 and 14 are caught by ``test=core_reset,then=sram_test_mode``.
The survivors are 0, 18 and 26 over all modules and 98 in control logic, the
same as in run r25, each with its argument in the specification (section
"Mutants that no port can see").

The faults, 10 of 10 failing as they must, include the two new ones, each
caught by the same run::

    sram_enable_in_test_mode_bench  fakeram_256x128.sv:56: ... survivor_memory.memory.memory: strobe in test mode (ce_in 1)
    reference_enable_in_test_mode   fakeram7_64x256.sv:56: ... reference_store.gen_bank[1].gen_column[0].memory.memory: strobe in test mode (ce_in 1)

``gatesim`` passed the run on the synthesized and the final netlist from
three random starts and from all ones. In the final netlist ``scan_en`` is
wired to the scan flip-flops, so the chains really shift in the second
window. The bench's twelve runs took 26.3 s in the sign-off's simulator
(``rtl_simulation_s``, against 21.4 s in run r25 and a limit of 40 s).

Enable counts
-------------

The netlists have no wrappers, so the counts come from an RTL run.
``make check-sram-test-mode`` binds a counter into the three wrapper
modules, runs the bench entry that holds the sequence in the team's
simulator, and counts at each rising edge of ``clk`` the cycles with the
wrapper's ``enable`` high while ``test_mode`` is high, split by ``scan_en``.
It ran in CI on commit fdc4b42:

============================================== ======= =====
SRAM wrapper                                   capture shift
============================================== ======= =====
sample_buffer.gen_bank[0].memory               91      91
sample_buffer.gen_bank[1].memory               91      91
reference_store.gen_bank[0].gen_column[0]      14      13
reference_store.gen_bank[0].gen_column[1]      12      13
reference_store.gen_bank[0].gen_column[2]      12      13
reference_store.gen_bank[1].gen_column[0]      4,011   4,000
reference_store.gen_bank[1].gen_column[1]      4,011   4,000
reference_store.gen_bank[1].gen_column[2]      4,011   4,000
survivor_memory.memory                         566     566
============================================== ======= =====

Bank 0 of the reference store takes the table build's writes, bank 1 feeds
decoding. The capture counts include about 60 cycles after the shift window,
while both resets are asserted and ``test_mode`` is still high. On the
``ring`` run the check printed zero for all nine and failed.

Layout unchanged
----------------

Against run r25's build (commit 5d3fd1d), byte for byte: the synthesized
netlist, the placed, routed and final DEF, the final netlist, and every view
(abstract, pin order, netlist, three timing models, three SPEF, two SDC). The
layout picture equals ``runs/layout.png``. The two GDS files (the final
layout and the view) have the same 9,324,334 records and differ only in the
time stamps of their BGNLIB and BGNSTR records.

The own clock check on the final layout gave the figures of run r25::

    check_clock_tree: PASS SS insertion 251.3 ps (at most 350), skew 25.1 ps (at most 64)
    check_clock_tree: PASS TT insertion 188.6 ps (at most 350), skew 20.1 ps (at most 51.3)
    check_clock_tree: PASS FF insertion 154.3 ps (at most 350), skew 21.3 ps (at most 37.6)

The goals::

    bench_cycles_per_bit  22 (at most 22.01)
    die_area_um2          36934 (at most 36935)
    power_mw              34.661 (at most 35.21)
    ir_drop_pct           1.2044 (at most 2.25)
    clock_skew_ns         0.023886 (at most 0.064)
    clock_latency_ns      0.2341 (at most 0.35)

Peak memory
-----------

Sampled every 5 s from ``/proc/meminfo`` (total less available), the
machine's memory in use rose from 0.6 GB to a peak of 22.2 GB during ``make
signoff``, with nothing else running.

Not checked here
----------------

- The number of SRAM cycles in the windows on the netlists. gatesim starts
  the SRAMs from random contents, and only the RTL run is counted.
- A window placed elsewhere than 3,500 cycles after the second table's
  estimate is taken. The count check shows whether a changed design still
  leaves traffic in the windows.
- The mutant draw with another seed, which would only pick other mutants.
