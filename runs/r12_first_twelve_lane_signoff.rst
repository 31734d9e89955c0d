r12: first twelve-lane layout and whole sign-off
=================================================

The routability-driven placement of r11 went through the clock tree,
routing, the routed ECO, fill, GDS and views (``make finish views``, four
threads, eight for detailed routing, 7.5 minutes), and then through one
whole run of the sign-off command (25.6 minutes).

Flow
----

::

    cts: SS clk arrivals 243.0 to 285.7 ps (skew 42.7 ps) at 7904 sinks, SRAMs 272.5 to 285.7 ps
    cts: worst setup slack 41.3 ps, WNS 0.0 ps, TNS 0.0 ps, worst hold slack 10.0 ps
    route: global route without overflow
    route: after repair, worst setup slack 99.7 ps, TNS 0.0 ps, worst hold slack 10.0 ps
    route: 0 router markers left
    eco: after the ECO, worst setup slack 113.2 ps, TNS 0.0 ps, worst hold slack 19.7 ps
    finish: 52478 cells (2542 SLVT, 4.8%, 3527 hold buffers) and 89594 fillers

Sign-off
--------

Every check passed but ``record``, whose figures were still those of the
eight-lane layout of r09::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 420 pin shapes on M7
    PASS  goals        1 of 1 items passed
    FAIL  record       6 of 18 items passed
    SIGNOFF FAIL mlsd (not signed off): 29 passed; failed: record

============================ ============================ =================================
figure                       r09 (eight lanes)            r12 (twelve lanes)
============================ ============================ =================================
cycles a bit (workload)      32.000                       22.000
setup slack, SS              +55.5 ps                     +125.7 ps
hold slack, FF               +18.4 ps                     +19.0 ps
power (workload)             37.9 mW                      51.7 mW
SRAM power                   27.9 mW                      36.7 mW
static drop (worst rail)     0.65%, fed along every strap 2.28%, fed at the strap ends only
placed cells                 38,602                       52,478
cell area                    5,677 um2                    7,756 um2
die area                     28,322 um2                   38,172 um2
wire length                  326,123 um                   472,007 um
coverage, lines and branches 99.7%, 99.5%                 99.75%, 99.47%
mutants, all and control     26 of 30, 19 of 20           27 of 30, 18 of 20
============================ ============================ =================================

The drop check now feeds each rail only at its pins, the 0.032 um deep ends
of the M7 straps on the north and south edges. Its voltage files put the
worst drop, 16.0 mV on VDD and 15.6 mV on VSS, at the M4 supply pins of the
two packet-buffer SRAMs at y 53 and 95 um, and the drop by height in bands of
16.5 um from the south edge is 6.8, 11.4, 10.9, 15.1, 11.5, 16.0, 11.5, 13.2,
7.7 and 3.6 mV: highest at mid-height, as the end-fed model predicts. The
pin count shows a fault of the grid script, which left a copy of every pin
box on the first pin of each net (420 shapes for 210 strap ends). The
layout of r13 has one pin a strap end.

The own checks passed on the same layout (``make checks``): SLVT 4.84%,
utilization 51.9% at the floorplan and 53.7% placed, insertion delay 256.9,
189.1 and 151.1 ps with skew 43.6, 30.2 and 24.4 ps at SS, TT and FF, all
eight chains shifting with no SRAM strobe in test mode, no unknown control
output after reset, no shape above M7.

The ``record`` figures were renewed in the next run (r13).
