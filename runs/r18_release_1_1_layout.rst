r18: the layout of release 1.1
==============================

r18 keeps the SRAM branches of r17 and drops the packet buffer's own grid
(commit c97af73), so the core grid alone runs over the packet buffer: M5
straps of 0.216 um every 2.7 um and M6 straps of 0.544 um every 5.4 um for
each rail, with M7 unchanged. The flow ran from the grid stage to the views
in 9.4 minutes (``make finish views``). The new views were copied into
``views/``, and ``make signoff SIGNOFF_ARGS=--record`` took 39.2 minutes,
with the two failing runs of ``runs/checks_seen_failing.rst`` beside it::

    checks: PASS 9 checks
    prove: PASS, the netlist equals the RTL
    PASS  slack        36 of 36 items passed, 676 s
    PASS  ir           2 of 2 items passed, 2230 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlsd: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: PASS own checks, equivalence and sign-off

The drop items::

    drop/VDD: 1.9837 % (at most 2.5), 12.5 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.896)
    drop/VSS: 1.9046 % (at most 2.5), 12 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.512)

Both rails meet the aim of 2.25% with 1.7 mV and 2.2 mV to spare, as the
hand-repeated drop step of r17 had given for this grid (12.5 and 12.0 mV).
The routing changed too little to move the drop.

Drop by band at SS
------------------

``scripts/drop_bands.py build/signoff/mlsd/ir``, against r16 (release 1.0's
layout):

============== ============= ============= ============= =============
band (um)      r16 VDD (mV)  r16 VSS (mV)  r18 VDD (mV)  r18 VSS (mV)
============== ============= ============= ============= =============
0.0 to 16.5    7.7           7.4           5.7           5.3
16.5 to 33.0   12.9          12.5          9.6           9.7
33.0 to 49.5   12.2          12.4          10.0          9.7
49.5 to 66.0   17.0          16.6          11.9          11.5
66.0 to 82.5   12.6          12.5          11.5          11.1
82.5 to 99.0   18.0          17.6          12.5          12.0
99.0 to 115.5  12.0          12.3          10.7          10.4
115.5 to 132.0 14.9          14.1          10.6          10.4
132.0 to 148.5 8.9           8.7           7.0           6.7
148.5 to 165.5 4.3           4.4           3.5           3.4
============== ============= ============= ============= =============

The packet buffer's bands fell by 5 to 6 mV and the others by 1 to 4 mV,
so the drop is now nearly flat across the middle of the block.

Clock tree
----------

Own clock check, routed, with the views' parasitics and no derates::

    check_clock_tree: 483 buffers and inverters, 23 clock gates between clk and its sinks
    check_clock_tree: PASS SS insertion 260.1 ps (at most 350), skew 23.0 ps (at most 64)
    check_clock_tree: PASS TT insertion 190.7 ps (at most 350), skew 16.0 ps (at most 51.3)
    check_clock_tree: PASS FF insertion 152.8 ps (at most 350), skew 14.8 ps (at most 37.6)

Each SRAM's clock against the mean arrival of its registers at SS (release
1.0's figures are in the record of r17):

=================== ========= ==================
SRAM                registers r18 (ps)
=================== ========= ==================
A0 (bank 0, col A)  527       249.1 / 250.1 -1.0
B0 (bank 0, col B)  527       248.0 / 249.9 -1.9
C0 (bank 0, col C)  527       248.4 / 251.9 -3.5
A1 (bank 1, col A)  527       248.3 / 250.1 -1.8
B1 (bank 1, col B)  527       247.3 / 249.9 -2.7
C1 (bank 1, col C)  527       247.5 / 251.9 -4.3
packet, bank 0      140       245.1 / 245.9 -0.8
packet, bank 1      140       247.9 / 245.9 +1.9
survivor            282       246.8 / 247.4 -0.6
=================== ========= ==================

At TT the SRAMs lie within -4.3 and +0.5 ps of their means, and at FF within
-6.1 and +1.1 ps. The branches take 24 buffers, and ``ring_clk`` got 8
buffers at its root (mean arrival 278.3 ps against 269.7 ps of ``clk`` at
SS, estimated in the stage). Hold in ``shift`` is +19.0 ps at FF.

Release 1.0 against release 1.1
-------------------------------

===================================== ==================== ====================
figure                                1.0 (r15, r16)       1.1 (r18)
===================================== ==================== ====================
insertion of clk, SS / TT / FF        298.6 / 216.8 /      260.1 / 190.7 /
                                      171.8 ps             152.8 ps
skew of clk, SS / TT / FF             77.4 / 51.3 /        23.0 / 16.0 /
                                      37.6 ps              14.8 ps
setup slack, SS                       +56.6 ps             +58.6 ps
hold slack, FF                        +18.7 ps             +19.0 ps
static drop at SS, VDD / VSS          2.85% / 2.79%        1.98% / 1.90%
power at SS (workload)                49.2 mW              49.4 mW
M7 track use, supply / signal         52.4% / 5.1%         52.4% / 5.1%
M5 track use, supply / signal         8.9% / 12.0%         18.8% / 11.8%
M6 track use, supply / signal         7.1% / 13.5%         22.8% / 12.4%
placed cells                          52,537               53,357
wire length                           503,029 um           505,975 um
SLVT share                            5.1%                 4.9%
clock tree buffers                    504                  483
===================================== ==================== ====================

Global routing after repair left no gcell edge over the adjusted capacity,
and detailed routing no marker. The ECO mended hold from +4.8 to +19.6 ps
(flow figures) with 2,475 cells new or resized. Routed track use per layer
(``make checks``):

===== ====== ======= ======
layer dir    supply  signal
===== ====== ======= ======
M1    V      5.9%    0.0%
M2    H      12.5%   12.4%
M3    V      1.0%    16.2%
M4    H      0.0%    22.1%
M5    V      18.8%   11.8%
M6    H      22.8%   12.4%
M7    V      52.4%   5.1%
===== ====== ======= ======

Not tried: the tree builder's own handling of macro clock pins, which puts
them on a tree of their own without regard to their registers; the SRAM
branches are the flow's own step instead.

Not changed: the RTL, the testbench and its cases, the outline, the macro
positions, the signal pins and the supply pins (the abstract's pins are
those of release 1.0; its obstructions and the timing models changed).
