r17: SRAM branches in the tree and a denser grid
================================================

The first layout of release 1.1 took two changes on the frozen RTL,
outline, macro positions and signal pins of release 1.0:

- Each SRAM clock pin gets a branch of its own from the ungated ``clk``
  tree, whose delay brings the SRAM's clock to the mean arrival of its
  registers (``flow/cts.tcl``, commit cf15aac).
- The core grid gets M5 straps every 2.7 um instead of 5.4 um, and M6 straps
  of 0.544 um every 5.4 um instead of 0.288 um every 10.8 um. The packet
  buffer gets a macro grid of its own with M5 every 1.35 um and M6 every
  2.7 um. M7 is unchanged: 0.544 um every 2.176 um for each rail is the
  widest strap that M7 allows at that pitch.

The flow ran from the grid stage to the views (``make finish views``, 7.4
minutes), then ``make signoff SIGNOFF_ARGS=--record``.

SRAM branches
-------------

The SRAM branches are tapped from nets of the ungated tree and each ends in
a BUFx8 to BUFx16f in front of the pin field, 22 buffers in all. The stage
reported, for example::

    cts: reference_store.gen_bank[1].gen_column[1].memory.memory from clknet_leaf_8_clk over BUFx3, BUFx10, clock 245.0 ps against 244.4 ps, the mean of its 527 registers (+0.6 ps)
    cts: 22 buffers on the SRAM branches
    cts: every SRAM clock pin reaches clk through buffers alone, with no clock gate

The own clock check on the routed layout with the views' parasitics gave, at
SS (late rising arrivals without derates)::

    check_clock_tree: PASS SS insertion 252.1 ps (at most 350), skew 27.2 ps (at most 64)
    check_clock_tree: PASS TT insertion 189.3 ps (at most 350), skew 21.4 ps (at most 51.3)
    check_clock_tree: PASS FF insertion 155.0 ps (at most 350), skew 21.1 ps (at most 37.6)

The worst pair is now two flip-flops of the metric array, not an SRAM. The
same branch step on release 1.0's placement, routed in a build of its own,
gave 38.0 ps at SS, 25.8 ps at TT and 22.0 ps at FF.

Each SRAM's clock against the mean arrival of its registers at SS, release
1.0 (r15's layout) and r17, both routed and extracted:

=================== ========= ==================== ====================
SRAM                registers release 1.0 (ps)     r17 (ps)
=================== ========= ==================== ====================
A0 (bank 0, col A)  527       273.3 / 244.1 +29.1  237.0 / 237.1 -0.1
B0 (bank 0, col B)  527       244.7 / 235.6 +9.1   232.7 / 235.2 -2.5
C0 (bank 0, col C)  527       268.8 / 245.9 +23.0  239.5 / 240.8 -1.3
A1 (bank 1, col A)  527       287.7 / 244.1 +43.6  238.1 / 237.1 +1.0
B1 (bank 1, col B)  527       298.6 / 235.6 +63.0  239.1 / 235.2 +3.9
C1 (bank 1, col C)  527       268.8 / 245.9 +22.9  241.5 / 240.8 +0.7
packet, bank 0      140       254.0 / 236.4 +17.5  238.7 / 243.3 -4.6
packet, bank 1      140       263.8 / 236.4 +27.4  243.7 / 243.3 +0.4
survivor            282       267.8 / 232.2 +35.7  230.3 / 232.7 -2.4
=================== ========= ==================== ====================

A reference SRAM's registers are 271 that drive its pins and 256 that
capture its read data; a packet-buffer SRAM's 86 and 55, with one register
in both sets; the survivor SRAM's 154 and 128.

The sign-off run
----------------

::

    FAIL  rebuilt      1 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 600 s
    PASS  clocks       16 of 16 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1970 s
    FAIL  ir           2 of 3 items passed, 2309 s
            fail pending/*: nothing fails under the pending row mlsd:ir: remove the row
    SIGNOFF FAIL mlsd (not signed off): 27 passed; failed: ir, rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed views were still release 1.0's (the
abstract's obstructions and the timing models changed; the supply pins did
not), and ``ir`` failed only on the pending row that the new drop made
unnecessary. The drop itself passed the limit::

    drop/VDD: 1.9356 % (at most 2.5), 12.2 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.896)
    drop/VSS: 2.3383 % (at most 2.5), 14.7 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.512)

VSS missed the aim of 2.25% at the packet buffer, while every other part of
the block stayed under 11 mV on both rails. The macro grid over the packet
buffer replaced the core's M6 straps over the SRAMs, and the core's straps
stop short of the SRAM edge, by 0.07 um on VDD and 1.6 um on VSS. The
packet buffer's own M6 straps were therefore joined to the rest of the grid
only through the M7 straps above them, which carry the current of the
packet buffer alone, and on VSS not at all at the east edge, where VDD
happened to meet an M7 strap of its own.

Grid variants
-------------

To find the grid for the next run, the sign-off command's own drop step of
this run (its ``ir/VDD.tcl`` and ``ir/VSS.tcl``, with this run's power of
each instance) was repeated by hand on copies of r17's routed layout in
which only the grid was rebuilt. It gave r17's figures back exactly:

======================================================== ======= =======
grid                                                     VDD     VSS
======================================================== ======= =======
r17: core grid and the packet buffer's own M5 and M6     12.2 mV 14.7 mV
packet buffer's own M5 only, core M6 running over it     12.6 mV 12.3 mV
packet buffer's own M6 at 2.7 um, aligned with the core  12.1 mV 14.4 mV
core grid only                                           12.5 mV 12.0 mV
======================================================== ======= =======

A grid of the packet buffer's own either cut the M5 straps at its edges or
left its M6 straps joined through M7 alone, and the core grid alone, which
is already twice as dense as release 1.0's over the packet buffer, gave the
best worst case. The next run (r18) drops the packet buffer's grid.

Routed track use of r17 (``make checks``):

===== ====== ======= ======
layer dir    supply  signal
===== ====== ======= ======
M1    V      5.9%    0.0%
M2    H      12.5%   11.4%
M3    V      1.0%    16.6%
M4    H      0.0%    23.6%
M5    V      19.5%   12.5%
M6    H      23.6%   12.3%
M7    V      52.4%   4.1%
===== ====== ======= ======

Global routing left 4 gcell edges one track over the adjusted capacity,
each with a free track, and detailed routing ended with no marker. The own
checks passed (``checks: PASS 9 checks``), and the routed netlist was proved
equal to the RTL (``prove: PASS, the netlist equals the RTL``).
