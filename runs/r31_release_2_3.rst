r31: release 2.3, the packet sequencer's two fixes on both outlines
===================================================================

Release 2.3 changes the packet sequencer for two faults that made the
decoder slower than the specification, lays out both outlines again from
synthesis, and signs them off against the locked limits, which now give the
block 1.5% of the 2.5% static drop. The testbench gained two runs, one for
each fault.

Causes and fixes
----------------

**Late bank release.** The release of a table bank was formed in the last
read cycle of a packet's last bit and registered into ``table_release``, and
the reference builder registered ``est_ready`` from that. The next estimate
therefore went in two cycles after the bank's last read, and its table was
ready two cycles after the packet before it ended. At eight lanes a 417-bit
packet lasts exactly one table period (417 x 32 = 13,344 cycles), so
back-to-back 417-bit packets lost two cycles at every second boundary. The
sequencer now passes the release to the builder in the cycle that it is due
and forms it one read cycle before the last read, so ``est_ready`` rises in
the cycle of the last read. A release without decoding reaches the builder
in its own cycle, and ``est_ready`` rises in the next. The builder writes
its first word over a hundred cycles after it takes an estimate. A new
assertion at the top, ``table_write_after_reads``, fails on any table write
into a bank from its first read until its release and last read are over,
and held in each bench run under the simulator, which checks assertions.

**A calling bit waiting for the job slot.** A bit that called a traceback
waited until the job slot was free, although the stall chain asks that only
of the bit after a call. Through a decision stall the last bit of a packet
therefore held its bank, and the next table was built a whole stall later.
A call that finds the slot taken now waits at the end of the sequencer's
pipeline, and the bit after a call starts once the call is taken, or while
the slot is free with no other call ahead. A two-bit count of calls not yet
taken replaces the in-flight flag. Two assertions hold the count below three
and the pipeline empty while a call waits.

Bench runs, before and after
----------------------------

``table_period`` runs behind ``ring`` and ``stall_release`` behind
``holdoff`` in the sign-off's twelve runs, and both run at eight lanes in
``make bench-eight-lanes``. Each was run with the simulator on release
2.2's RTL (c04102b) and on 2.3's:

============================ ======================================== ==========================
run                          release 2.2's RTL                        release 2.3's RTL
============================ ======================================== ==========================
table_period, eight lanes    ``FIGURE cycles_per_bit_417 32.002``,    32.000, every spacing
                             13,346 between packets 1 and 2 and       13,344, BENCH PASS
                             between 3 and 4, exit 1
table_period, twelve lanes   13,346 after the first 512-bit packet,   every spacing as
                             exit 1                                   expected, BENCH PASS
stall_release, twelve lanes  estimate 2 taken 20,032 cycles after     72 cycles, BENCH PASS
                             the last word, exit 1
stall_release, eight lanes   20,042 cycles, exit 1                    102 cycles, BENCH PASS
============================ ======================================== ==========================

The sign-off bench passed 16 of 16 items at twelve lanes, with the runs
taking 19.9 s together, and ``make bench-eight-lanes`` passed its seven
runs. The new runs' weaknesses are listed in the README.

Layouts
-------

Both outlines were built from synthesis to the views side by side, at 4
threads (8 for detailed routing), in 3 min 44 s (standard) and 3 min 58 s
(compact). The new netlist has 40,244 synthesized cells against release
2.0's 40,388 (sign-off ``size``).

The floorplan keeps each outline frozen, and the new netlist fits both:
4,158 sites by 594 rows at 50% against the frozen 4,161 by 595, and 3,873
by 554 after the growth against 3,876 by 554. The utilization check at the
floorplan stage compared the core with the netlist's own outline and failed
on the first sign-off (``FAIL core of 4161 sites by 595 rows; at 50%, 4158
by 594``). It now holds a frozen core to its targets and fails only when the
core is not the frozen outline or is too small for the netlist, and it was
seen failing on both (``runs/checks_seen_failing.rst``).

==================================== ====================== ======================
figure                               standard               compact
==================================== ====================== ======================
placed cells                         47,495                 47,471
cell area                            7,152.4 um2            7,160.7 um2
SLVT share                           7.3% (2.0: 6.0%)       7.5% (2.1: 4.4%)
wire length                          441,806 um             471,345 um (2.1: 460,866)
window M2 / M3 / M4, after the tree  84.9 / 114.3 / 84.3%   80.4 / 110.8 / 79.3%,
                                                            one edge over by one track
setup slack, SS                      +80.0 ps               +81.1 ps
hold slack, FF                       +18.6 ps               +15.2 ps
insertion of clk, SS / TT / FF       251.4 / 184.1 /        246.1 / 181.5 /
                                     148.6 ps               146.4 ps
skew of clk, SS / TT / FF            43.4 / 29.4 / 23.7 ps  31.0 / 28.0 / 28.3 ps
static drop, VDD / VSS               1.28% / 1.23%          1.06% / 0.98%
power in the workload, SS            34.69 mW               35.11 mW
of it combinational / leakage        4.88 / 1.51 mW         5.10 / 1.53 mW
power at TT (own report)             37.25 mW               37.74 mW
==================================== ====================== ======================

The abstracts and pin orders are release 2.0's and 2.1's byte for byte; the
Liberty files change.

Sign-off on the tree
--------------------

The first sign-off of each layout found only what the change implied: the
committed timing models differed from the built ones (``rebuilt``), the
figures lay outside 2% of the recorded ones (``record``, setup +80.0 ps
against +52.7), and the utilization check above. On the compact outline the
power goal failed: ``power_mw: 35.113 (at most 34.66)``. Its layout has 2.3%
more wire and 3 points more SLVT cells than release 2.1's, which add 0.31
mW of combinational and 0.12 mW of leakage power. The flow has no power
recovery step, and none was added, so the miss stands in
``signoff/pending`` with its figure and cause, and ``make signoff-compact``
now expects the die-area and power goals open.

With the views taken in and the check mended, ``make signoff
SIGNOFF_ARGS=--record`` gave::

    checks: PASS 11 checks
    prove: PASS, the netlist equals the RTL
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, record
    report_power: PASS 37.25 mW at TT
    signoff: PASS own checks, equivalence, sign-off, SRAM duty and power; mlsd, the standard outline, is signed off

in 19 min 0 s, and ``make signoff-compact SIGNOFF_ARGS=--record``::

    SIGNOFF OPEN mlsd_compact (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    signoff_verdict: PASS mlsd_compact SIGNOFF OPEN with goals:die_area_um2, goals:power_mw as its open items and pending rows

in 20 min 44 s. The drop passed against the block's share: ``1.2775 % (at
most 1.5), 8.05 mV at sram_clock_buffer_0_0`` on VDD of the standard
outline, within the aim of 1.35%. The mutant draw and its four survivors (0,
18, 26 and 98) are release 2.0's. The sign-off notes the SRAM write data's
hold multicycle as in need of the project's proof; the SRAM wrappers'
assertions hold the data still at a write, as before.

Release run
-----------

A clean clone of 4479b0d with an empty build folder and the locked folder
beside it ran, one after the other, with the machine's memory in use
sampled every 5 s::

    make signoff SIGNOFF_ARGS=--release
    make signoff-compact

- ``make signoff SIGNOFF_ARGS=--release``: 22 min 3 s, ``SIGNOFF PASS mlsd:
  31 passed; not applicable: frozen, antenna, levels`` with ``"release":
  true``, ``record`` 19 of 19, ``faults`` 11 of 11, and the target's last
  line ``signoff: PASS own checks, equivalence, sign-off, SRAM duty and
  power; mlsd, the standard outline, is signed off``. Peak 24.5 GB, while
  CI ran in a second clone during its first nine minutes.
- ``make signoff-compact``: 21 min 32 s, ``SIGNOFF OPEN mlsd_compact (not
  signed off): 30 passed; open: goals``, ``signoff_verdict: PASS
  mlsd_compact SIGNOFF OPEN with goals:die_area_um2, goals:power_mw as its
  open items and pending rows``, ``faults`` 11 of 11. Peak 24.1 GB.
- ``make compare-build`` of the tree's builds against the clone's:
  ``PASS 27 files the same`` for each outline, GDS header dates aside.

CI: in a fresh clone of 4479b0d under ``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set, ``CI=true``, no
standard input and an empty ``HOME``, ``.ci/run`` ended ``10 passed, 0
failed`` in 516 s.

What stays open
---------------

- The compact outline's die-area and power goals.
- The standard outline's skew at SS rose from 25.1 to 43.4 ps, within its
  aim of 64 ps; its cause was not traced.
- The compact window's one edge over by one track at placement and after
  the tree, which routes clean.
