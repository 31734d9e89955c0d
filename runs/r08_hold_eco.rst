r08: hold margin by the routed ECO
==================================

The passing sign-off of r07 left 6.4 ps of hold at FF, at the scan inputs and
register-to-register paths of the metric array. A top that times the block
flat reads hold 4 to 6 ps worse than the block alone, so the margin was too
thin to hand over. The ECO stage on the routed database (``flow/eco.tcl``)
now treats hold below 15 ps as a violation, repairs it on extracted
parasitics with the kit's hold cells allowed, legalizes only the new and
resized cells and reroutes the nets that they touch::

    eco: as routed, worst setup slack 36.4 ps, TNS 0.0 ps, worst hold slack 7.1 ps
    eco: 1787 cells new or resized
    eco: 475 nets unrouted
    eco: after the ECO, worst setup slack 36.2 ps, TNS 0.0 ps, worst hold slack 19.4 ps

The whole sign-off of the result (run 3 of commit acfb20d) passed every
check but ``record``, which held the cell area to the figure of r07::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 5677.4, recorded as 5559.3 (within 111)

The recorded figures were renewed, and the next whole run is r09.

======================== ============= =============
figure                   r07           r08
======================== ============= =============
hold slack, worst (FF)   +6.4 ps       +18.4 ps
setup slack, func SS     +55.3 ps      +55.5 ps
cells                    37,079        38,602
hold buffers             965           2,488
cell area                5,559 um2     5,677 um2
utilization              53.3%         53.7%
power                    37.8 mW       37.9 mW
router markers           0             0
======================== ============= =============

The price is 1,523 more hold buffers and 2% more cell area. The ECO kept
every other cell in place, and its detailed route left no wiring fault.
