r15: release 1.0
================

Release 1.0 is the twelve-lane layout of r13 and r14, checked out at commit
a58b6f8. That commit changes only the limits file, which now holds the
locked goal on ``die_area_um2`` (at most 38,173 um2), and the README. The
RTL, the constraints and the flow are those of r13 and r14.

make signoff from a clean checkout
----------------------------------

A fresh clone of a58b6f8, with an empty build folder and the locked limits
beside it, ran ``make signoff`` with the default thread counts (``THREADS``
4, ``ROUTE_THREADS`` 8). It ran the stack script, synthesis, every layout
stage, the views, the project's own checks and one whole run of the sign-off
command (``--out build/signoff/mlsd``)::

    checks: PASS 9 checks
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults

The goal lines of ``report.json``::

    bench_cycles_per_bit   pass   22 (at most 22.01)
    die_area_um2           pass   38172 (at most 38173)

Wall-clock time of ``make signoff``: 41.9 minutes. Of that, 10.0 minutes
went from the checkout to the views (GDS after 8.4 minutes), the own checks
took under one minute, and the sign-off run took 30.8 minutes. For the first
14.5 minutes ``.ci/run`` ran beside it in another clone (below), so the
stages before the sign-off run shared the cores.

The release run
---------------

Then the release bars ran on the same build folder, with a folder of their
own so that the first run's reports stayed::

    signoff run signoff/mlsd.toml --release --out build/signoff/mlsd-release

::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_bit=22 bench_cycles_per_bit_512=26.062 bench_cycles_per_bit_608=22 synth_cells=45200 die_area_um2=38172 core_area_um2=37321 cell_area_um2=7784.7 wire_length_um=5.0303e+05 power_mw=51.877 period_ns=1.19 setup_slack_ns=0.056579 hold_slack_ns=0.018718 timed_endpoints=43831 exceptions=18 excepted_endpoints=5533 max_delays_ns=1.19 multicycles=1
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` says ``"release": true`` and lists nothing as not run.
The goal lines are the same as above (22 against 22.01, 38,172 against
38,173 um2). Wall-clock time: 32.4 minutes, with nothing else running.

The four checks that had nothing to judge: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no
macro is a hardened block) and ``faults`` (the project lists no
``[[fault]]``).

What the release run gave against the README
--------------------------------------------

Every figure of the README's targets table was compared with this run and
its own checks. None differs from r13:

- sign-off (read in the release run's ``report.json``): setup +56.6 ps at
  SS, hold +18.7 ps at FF, 51.9 mW of which the SRAMs 36.7, drop 2.33% VDD
  and 2.28% VSS (worst at the packet-buffer SRAM of bank 1), 22.000 cycles
  a bit (512-bit packets 26.062, 608-bit 22.000), coverage 99.75% of lines
  and 99.47% of branches, mutants 27 of 30 and 18 of 20, 52,537 cells,
  503,029 um of wire, die area 38,172 um2;
- own checks: ``clk`` insertion 298.6 / 216.8 / 171.8 ps and skew 77.4 /
  51.3 / 37.6 ps at SS / TT / FF, SLVT 5.08%, utilization 49.95% at the
  floorplan and 53.76% routed, 8 chains of 1,126 (six), 1,127 and 107 flops
  that shift with no SRAM strobed, no unknown control output, 0 shapes on
  V7, M8, V8 and M9;
- synthesis: 45,209 instances, 7,995 flops, 23 clock gates, 9 macros.

The routed DEF of this build is byte for byte the one of the working build
that r13 signed off. The two GDS files differ in their bytes (the stream
holds its write time), and KLayout's ``strmcmp`` found no difference between
them in layers, cells or shapes (exit 0, 13 s; against a cell library's GDS
it exits 1 and lists the missing layers).

Only the times change: from the checkout to the views took 10.0 minutes and
a whole sign-off 30.8 and 32.4 minutes (26 in the README before).

Equivalence of the routed netlist
---------------------------------

The sign-off command's ``rtl`` check passed, and says it is not a full
proof: 846 of its 25,924 compare points (correlation bits of the lanes and
candidate bits of the ACS units) rest on 20,000 random cycles. On the same
build, the project's equivalence target was run on the routed database
(``make equiv EQUIV_NETLIST=build/mlsd/8_final.odb``)::

    prove: PASS, the netlist equals the RTL

in 37 seconds, with ``scan_en`` held at 0 and fillers, decaps and taps left
out. Up to now it had run on the placed netlist only (CI).

CI on the release commit
------------------------

In another fresh clone of a58b6f8, ``.ci/run`` with an empty ``HOME`` and
``CI=true`` passed in 14.5 minutes (beside ``make signoff``)::

    ci: model-test passed
    ci: function passed
    ci: check-floorplan passed
    ci: equiv passed
    ci: early passed
    5 passed, 0 failed

The same script passed again on commit 4d841de, which adds this record and
the README's release text, in a fresh clone with an empty ``HOME`` (5
passed, 0 failed, 12.9 minutes, alone).

Open at the release
-------------------

- ``signoff/pending`` is empty.
- The SRAMs have typical-only timing models and no layout in the kit: the
  timing, power and drop that depend on them are estimates, and DRC and LVS
  see only their pins.
- Five mutants survive, each with a written proof in the specification;
  mutant 97's proof rests on an argument about the tags at power-up, not on
  a run.
- The skew of ``clk`` at SS is 77.4 ps against 80 (own check), the least
  margin of any target.
