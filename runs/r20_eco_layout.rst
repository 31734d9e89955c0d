r20: first layout and sign-off of the SRAM clock gate ECO
=========================================================

Commit df39c51 (the patch, the gate stage, the ECO's sign-off
configuration and its faults), with the power and duty reports
(``scripts/report_power.tcl``, ``scripts/sram_duty.py``) that the next commit
adds. Release 1.1's layout was built first in the same build folder, byte for
byte as in run r19, and the ECO stage ran on its routed database.

What ran::

    make eco-layout
    make LEVEL=mlsd_eco BUILD=build/mlsd_eco signoff-level \
        LEVEL_CONFIG=signoff/mlsd_eco.toml LEVEL_OUT=build/signoff/mlsd_eco \
        SIGNOFF_ARGS=--record

``files.synth`` was then the full resynthesis of the patched RTL
(``build/mlsd_eco/1_synth.v``).

Verdict
-------

- Own checks: PASS, 10 checks, ``check-sram-gates`` among them.
- Equivalence of the routed ECO netlist with the patched RTL (the project's
  target): PASS.
- Sign-off: SIGNOFF FAIL, on ``equiv`` alone. Every other check passed,
  ``frozen``, ``faults`` and the four goals among them.

``equiv`` left the next state of 14 registers,
``reference_builder.product_qq[5]`` to ``[18]``, undecided between the final
netlist and ``files.synth``. The ECO keeps release 1.1's synthesized logic
and adds only the gates, while the resynthesis of the patched RTL built two
of its 164 arithmetic operators anew, in the builder's QQ multiplier. Two
changes to the synthesis run of the patched copy, and a ``[[retimed]]`` entry
for the product registers, did not close it; all three were reverted.
``files.synth`` now names the netlist that the ECO implements (run r21).

Figures
-------

From the sign-off command unless named otherwise, release 1.1's from run r19:

===================================== ============ ============
figure                                1.1          1.2 (r20)
===================================== ============ ============
``power_mw`` at SS, workload          49.39        35.21
macro (SRAMs)                         36.72        22.59
sequential                            5.38         5.38
combinational                         5.30         5.30
clock                                 1.99         1.93
leakage                               1.478        1.479
internal                              27.55        13.41
workload energy                       6,125 nJ     4,366 nJ
drop at SS, VDD                       1.98%        1.25% (7.85 mV)
drop at SS, VSS                       1.90%        1.19% (7.51 mV)
setup slack, SS                       +58.6 ps     +58.6 ps
hold slack, FF                        +19.0 ps     +19.0 ps
cells                                 53,357       53,366
SLVT share (own check)                4.9%         4.9%
wire length                           505,975 um   506,044 um
router markers                        0            0
timed endpoints                       43,831       41,999
===================================== ============ ============

Own power report (``make report-power``, OpenROAD from the sign-off
command's activity of each level, fixed 15.0 mW added): SS 49.48 against
35.30 mW, TT 52.28 against 38.09 mW. At SS it is within 0.1 mW of the
sign-off figure.

Own clock check (``check_clock_tree``, extracted parasitics, no derates),
each SRAM pin behind its gate:

======== ======================== ========================
corner   1.1 insertion / skew     1.2 insertion / skew
======== ======================== ========================
SS       260.1 / 23.0 ps          261.2 / 20.8 ps
TT       190.7 / 16.0 ps          191.4 / 15.1 ps
FF       152.8 / 14.8 ps          154.5 / 15.9 ps
======== ======================== ========================

Each SRAM's clock against the mean arrival of its registers: -5.8 to
+0.8 ps at SS, -7.8 to -1.0 ps at TT, -10.0 to -0.1 ps at FF. The tree has
474 buffers and 32 gates (release 1.1: 483 and 23).

The ``[frozen]`` check against release 1.1's routed DEF: ``cells_added`` 18
(nine gates, nine tie cells), ``cells_removed`` 9 (the last branch buffers),
``cells_resized`` 7, ``cells_moved`` 2, ``nets_rerouted`` 55; ports, pins,
pin order, outline, placement and clock tree unchanged but for the listed
exceptions.

SRAM duty against clock-pin toggle rate
---------------------------------------

``make check-sram-duty`` on the sign-off command's activity of this run.
The duty is the share of cycles with chip enable high in the workload; the
clock pin's rate is the toggle rate that the activity gives it:

================================= ======== ============ ============ =====
SRAM                              duty     2 x 840 MHz  clock pin    ratio
                                           x duty       (edges/s)
================================= ======== ============ ============ =====
each of the six reference SRAMs   0.4332   7.28e8       7.28e8       1.000
each of the two packet buffers    0.0197   3.30e7       3.30e7       1.000
survivor SRAM                     0.1130   1.90e8       1.90e8       1.000
================================= ======== ============ ============ =====

On release 1.1's activity the same check fails on all nine SRAMs, whose
clock pins toggle at 1.68e9 a second whatever their duty.

Verification
------------

The bench, coverage and mutants ran on the patched RTL: coverage 99.75% of
lines and 99.47% of branches; mutants as in release 1.1 (27 of 30 and 18 of
20 killed, the same five survivors 0, 18, 29, 97 and 103). No mutant was
drawn on a gate's enable, because the mutant check simulates a flattened copy
of the RTL without assertions; the four faults of the configuration stand in
and all four were caught: the two RTL mutants of the gates fail every bench
run through the assertion ``sram_clock_follows_enable``, and the two damaged
layouts fail ``make check-sram-gates`` with the gate's name.

Time
----

The ECO stage ran in about four minutes, the ECO's fill, GDS and views in
about six, and the ECO level's ``signoff-level`` in about 50, 36 of them in
the sign-off command.
