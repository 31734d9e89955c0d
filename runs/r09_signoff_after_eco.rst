r09: whole sign-off after the hold ECO
======================================

After the hold ECO of r08, the renewed record and the hand-off views in
``views/`` (commit c2cda9a), one more whole run of the sign-off command with
``--record`` judged the same layout (19 minutes)::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed, 282 s
    PASS  routing      6 of 6 items passed, 469 s
    PASS  drc          3 of 3 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1118 s
    figures: ... cell_area_um2=5677.4 ... power_mw=37.938 period_ns=1.19 setup_slack_ns=0.055463 hold_slack_ns=0.018388 ...
    SIGNOFF PASS mlsd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on this layout (``make checks``) passed 10 of 10:
clk insertion 234.1, 171.2 and 135.3 ps and skew 35.9, 24.9 and 19.1 ps at SS,
TT and FF, SLVT 1.08% of 38,602 logic cells, utilization 53.7%, eight chains
shifting exactly their length, no unknown control output after reset in the
RTL or the final netlist, and no shape above M7. The end-fed drop, reported as
information, was 16.4% (VDD) and 15.9% (VSS) of 0.70 V at TT with a rough
activity of 0.1, at 78.5 mW in all. Scaled linearly to the workload's
37.9 mW it would be about 8%, an estimate and not a run.

The recorded figures in ``runs/signoff.csv`` are those of this run.

Clean checkout
--------------

A fresh clone of commit 1a46884, with an empty build folder, ran ``make
signoff`` in 27.5 minutes: synthesis to the views, the own checks (10 of 10
passed) and one whole sign-off run. It rebuilt the same layout (38,602 cells,
5,677.4 um2), the committed views equal the rebuilt ones, and every recorded
figure matched::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed in another fresh clone of the
same commit: 5 passed, 0 failed in 8.8 minutes.
