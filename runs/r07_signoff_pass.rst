r07: whole sign-off passes
==========================

The layout of commit 0617998 (frozen RTL and outline, the reset bypass built
from cells, the crossing entries, and the overflow check that reads the
router's real report) was rebuilt from synthesis to the hand-off views with
``make views``, checked by the project's own scripts (``make checks``, 10 of
10 passed), and judged by one whole run of the sign-off command with
``--record`` (18 minutes)::

    PASS  crossings    10 of 10 items passed, 176 s
    PASS  slack        36 of 36 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  routing      6 of 6 items passed, 591 s
    PASS  drc          3 of 3 items passed, 971 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  ir           2 of 2 items passed, 1097 s
    SIGNOFF PASS mlsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``, which later runs are held to.

============================ ================= =================
figure                       r06 (de410d4)     r07 (0617998)
============================ ================= =================
verdict                      FAIL (crossings)  PASS
setup slack, func SS         +47.0 ps          +55.3 ps
hold slack, worst (FF)       +9.0 ps           +6.4 ps
clock latency, skew (clk)    215 ps, 24.7 ps   205 ps, 24.3 ps
power (workload)             37.8 mW           37.8 mW
static drop at the M7 pins   0.65%             0.65%
die (um)                     198.828 x 142.830 198.666 x 142.560
logic cells, registers       33,609, 6,168     33,176, 6,168
placed cells                 37,404            37,079
utilization                  53.2%             53.3%
coverage, lines and branches 99.7%, 99.5%      99.7%, 99.5%
mutants, all and control     26/30, 18/20      26/30, 19/20
============================ ================= =================

Own checks of the same layout (``make checks``):

=========================== ===========================================================
check                       result
=========================== ===========================================================
insertion delay and skew    SS 234.1 and 35.9 ps, TT 171.1 and 24.9 ps, FF 135.3 and 19.1 ps
SLVT share                  1.12% of 37,079 logic cells
scan shift                  8 chains of 865 (x6), 866 and 107 flops shift exactly their length
control outputs after reset none unknown in 400 cycles, RTL and final netlist
M8, M9, V7, V8 in the GDS   0 shapes
end-fed drop (information)  16.2% (VDD), 15.8% (VSS) of 0.70 V at TT, rough activity 0.1
=========================== ===========================================================

What was not checked: the SRAMs are black boxes in DRC and LVS, and their
timing, power and drop rest on typical-only models, so those figures are
estimates. The DRC deck ran on 60 of 300 windows. The hold margin of 6.4 ps
is thin for a block that a top will time flat, where 4 to 6 ps can be lost.
The end-fed drop is far above 2.5% and is open (see the review table, S3).
