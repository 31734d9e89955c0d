r30: release 2.2, the standard and the compact outline in one flow
==================================================================

Release 2.2 keeps release 2.0's signed-off layout and release 2.1's smaller
candidate in one flow. ``OUTLINE`` selects the outline, each outline's
targets stand in ``flow/outlines/``, each builds in its own folder
(``build/mlsd``, ``build/mlsd_compact``) and each is judged by its own
sign-off configuration (``mlsd``, ``mlsd_compact``). The RTL, testbench,
cases, constraints and scan are those of release 2.0 (``git diff fdc4b42 --
rtl/ tb/ tests/cases/ constraints/`` is empty), and the lock is unchanged.

This run has two parts: work on the tree, from commit d11cac8 to 8e3641b,
and the release run on a clean clone of the release commit 8e3641b, followed by CI in a
second clean clone.

Work on the tree
----------------

Both outlines were built from synthesis to the views at 4 threads (8 for
detailed routing), side by side, in 3 min 19 s and 3 min 21 s.

Byte for byte
~~~~~~~~~~~~~

``make compare-build`` (``scripts/compare_builds.py``) compares 27 files:
the synthesized netlist, the floorplan, grid, placed, clock-tree, routed,
ECO and final databases, the placed, routed, ECO and final DEF, the ECO's
parasitics, the final netlist and GDS, and the views (GDS, abstract,
netlist, pin order, the two modes' SDC, and the Liberty and SPEF of each
corner). A GDS carries the date of writing in its library and structure
headers (276 in each GDS of the standard outline, 264 of the compact one), and the script blanks those dates
on both sides and nothing else.

================================== =========================================== ==================
build                              reference                                   result
================================== =========================================== ==================
standard (``build/mlsd``)          release 2.0, fdc4b42, the build of run r26  27 of 27 the same
compact (``build/mlsd_compact``)   release 2.1, c92b908, the build of run r29  27 of 27 the same
compact                            the standard build                          26 of 27 differ
================================== =========================================== ==================

The last line is the script seen failing; only the synthesized netlist is
the same. The layout pictures are also the same files as those of releases
2.0 and 2.1. So the floorplan script's two arrangements reach, from their
targets files, exactly what each release's own script did, and the ECO
stage's port-buffer guard finds no bare port on the standard layout and
buffers ``rst_n`` on the compact one as before. Nothing differs, so no
cause had to be found.

Own checks on each outline's targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ================ ==========================
check and targets                               layout           result
=============================================== ================ ==========================
``check-floorplan``, standard                   standard         36 passed, 0 failed
``check-floorplan``, compact                    compact          35 passed, 0 failed
``check-floorplan``, compact                    standard         28 passed, 7 failed
``check-floorplan``, standard                   compact          29 passed, 7 failed
``check-utilization-floorplan``, standard       standard         PASS, 4161 by 595 at 50%
``check-utilization-floorplan``, compact        compact          PASS, 3876 by 554 (60%, 11 rows)
``check-utilization-floorplan``, compact        standard         FAIL
``check-utilization-floorplan``, standard       compact          FAIL
=============================================== ================ ==========================

The failing lines are in ``runs/checks_seen_failing.rst``.

Faults with both build folders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With both outlines built and their sign-off outputs beside them, the
project with its build folder was 7.5 GB, past the 3 GB at which the
sign-off's fault copies keep only the built files over 1 MB that the run
reads or that a fault names in ``needs``. ``signoff run signoff/NAME.toml
--only faults`` gave:

- ``mlsd``: ``PASS faults 11 of 11 items passed, 185 s``.
- ``mlsd_compact``: ``PASS faults 11 of 11 items passed, 202 s``. A first
  attempt gave 10 of 11: the tree lacked the new fault's make targets for a
  moment while the commits were split, and its copy was taken then
  (``No rule to make target 'damage-port-buffer'``). It is not counted.

The new fault ``eco_port_left_bare`` was caught in both; on the standard
copy::

    damage: buffer rebuffer5584 taken off rst_n, 3 pins now on its net
    damage: rst_n bare on 2 pins, its net rst_n kept from repairs
    eco: 1 signal ports without a buffer rst_n
    eco: no buffer went on rst_n: RSZ-3003
    Error: eco.tcl, 141 eco: ports still without a buffer: rst_n

A first version of the damage left the two nets unrouted, and the ECO
stage's extraction stopped on the open net before the guard; the damage now
routes them again.

The compact target seen failing (review case R32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 88d9e55 with the die-area row of ``mlsd_compact`` taken out
of ``signoff/pending`` ran ``make signoff-compact`` from an empty build
folder in 19 min 34 s. The own checks (``checks: PASS 11 checks``), the
equivalence, the SRAM duty and the power (37.47 mW at TT) passed, and the
sign-off ended::

    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 32088 (at most 30850)
    SIGNOFF FAIL mlsd_compact (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
    signoff_verdict: FAIL the run ended 'SIGNOFF FAIL mlsd_compact (not signed off): 30 passed; ...', SIGNOFF OPEN wanted
    signoff: FAIL in sign-off (compact outline, mlsd_compact)

``faults`` passed 11 of 11, ``record`` 19 of 19 and ``lock`` 2 of 2 there.

An unplanned run
~~~~~~~~~~~~~~~~

A dry run, ``make -n signoff-layout OUTLINE=compact``, meant to print the
commands, ran the compact sign-off for real in the working tree, because a
recipe line that calls make runs even under ``-n``. Under the dry-run flag
that it passed on, the six faults whose command calls make printed nothing
and ``faults`` failed 5 of 11; every other check passed and the die-area
goal was open. It is not counted.

Release run
-----------

A clean clone of 8e3641b with an empty build folder and the locked
folder beside it, one step after the other, with the machine's memory in
use sampled every 5 s and nothing else running::

    git clone <repository> main && cd main
    make signoff SIGNOFF_ARGS=--release
    make signoff-compact
    signoff run signoff/mlsd.toml --only faults --out build/signoff/faults_mlsd_both
    make compare-build REFERENCE_BUILD=<release 2.0's build of run r26>
    make compare-build OUTLINE=compact REFERENCE_BUILD=<release 2.1's build of run r29>

- ``make signoff SIGNOFF_ARGS=--release`` (standard): 21 min 42 s, peak
  22.3 GB (22,886 MB). ``SIGNOFF PASS mlsd: 31 passed; not applicable:
  frozen, antenna, levels``, and the target's last line ``signoff: PASS own
  checks, equivalence, sign-off, SRAM duty and power; mlsd, the standard
  outline, is signed off``.
- ``make signoff-compact``: 21 min 29 s, peak 22.9 GB (23,483 MB).
  ``SIGNOFF OPEN mlsd_compact (not signed off): 30 passed; open: goals; not
  applicable: frozen, antenna, levels``, and the target's last line
  ``signoff: PASS as a candidate: own checks, equivalence, SRAM duty and
  power pass, and sign-off is OPEN on the die-area goal alone; mlsd_compact,
  the compact outline, is NOT signed off``.
- ``--only faults`` of ``mlsd`` with both build folders present (the project
  9.6 GB): 3 min 30 s, peak 8.2 GB, ``PASS faults 11 of 11 items passed``.
- ``make compare-build``: 28 s, ``PASS 27 files the same`` as release 2.0's
  build of run r26; with ``OUTLINE=compact``, 29 s, ``PASS 27 files the
  same`` as release 2.1's build of run r29.

The two sign-offs ran one after the other, each of them building its
outline from an empty folder first; the peak of each is the machine's
memory in use during that step.

Standard outline, ``mlsd`` (release bars, ``"release": true`` in
``report.json``):

- ``checks: PASS 11 checks``; ``prove: PASS, the netlist equals the RTL``.
- ``lock`` 3 of 3, ``rebuilt`` 5 of 5 (``views/``), ``record`` 19 of 19
  against release 2.0's rows, ``faults`` 11 of 11, ``mutants`` 27 of 30 and
  19 of 20, ``gatesim`` 24 of 24.
- Figures: setup +52.7 ps at SS, hold +15.8 ps at FF, power 34.661 mW at SS,
  drop 1.20%, die 36,934.1 um2, 22 cycles a bit, wire 446,832 um, cells
  7,136.5 um2, the sign-off's skew 23.9 ps and latency 234.1 ps: release
  2.0's figures, every one.
- ``sram_duty: PASS`` (ratio 1.000 for all nine SRAMs);
  ``report_power: PASS 37.33 mW at TT``.
- The own clock check gave release 2.0's insertion and skew per corner, as
  the integration notes give them (251.3 / 188.6 / 154.3 ps and 25.1 / 20.1
  / 21.3 ps at SS / TT / FF).

Compact outline, ``mlsd_compact`` (without the release bars):

- ``checks: PASS 11 checks``; ``prove: PASS, the netlist equals the RTL``.
- ``lock`` 2 of 2, ``rebuilt`` 5 of 5 (``views_compact/``), ``record`` 19 of
  19 against release 2.1's rows, now under ``mlsd_compact``, ``faults`` 11
  of 11 with both build folders present, ``mutants`` 27 of 30 and 19 of 20.
- ``goals`` open on one item alone: ``die_area_um2: 32088 (at most 30850)``,
  with its row in ``signoff/pending``. The locked goal of 36,935 um2 passes.
- ``signoff_verdict: PASS mlsd_compact SIGNOFF OPEN with
  goals:die_area_um2 its one open item and pending row``.
- Figures: setup +47.0 ps, hold +18.8 ps, 34.636 mW, drop 1.04%, die
  32,087.5 um2: release 2.1's figures of run r28. The own clock check gave
  248.1 / 186.4 / 152.5 ps of insertion and 26.9 / 28.2 / 30.9 ps of skew
  at SS / TT / FF, as in run r28.
- ``sram_duty: PASS``; ``report_power: PASS 37.47 mW at TT``.

The sign-off's ``rtl`` check rested 904 of 25,933 compare points on random
cycles on the standard layout and 931 on the compact one, as in runs r26
and r29.

CI
--

In a second fresh clone of 8e3641b, under ``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set, ``CI=true``, no
standard input and an empty ``HOME``, ``.ci/run`` ended ``10 passed, 0
failed`` in 7 min 58 s (478 s), within its 20 minutes. The two new steps
placed the compact outline and judged it: ``check-floorplan-compact``
(``check_floorplan: 35 passed, 0 failed``) and ``early-compact``
(``SIGNOFF PARTIAL mlsd_compact``, the early checks passing), beside the
standard outline's ``check-floorplan`` (36 passed, 0 failed) and ``early``.
The function step's mutant draw caught 27 of 30 and 19 of 20. The last
half minute of the build compare of the release run overlapped CI's first
step.

What stays open
---------------

- The compact outline's die-area goal: 32,088 um2 against 30,850, its
  cause unchanged from runs r27 and r28. No attempt at 60% was made here.
- The two outline targets files repeat the targets that both outlines share
  (keep-outs, pin edges, the C row's channel, the column gap and the
  reference SRAMs' roles), because each outline's targets stand whole in
  its own file.
- ``make signoff-compact`` reads the sign-off command's ``report.json``; a
  change of its format fails the target.
