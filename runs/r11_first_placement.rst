r11: first twelve-lane placement and global route
=================================================

The twelve-lane RTL (f2444ac) was placed with the nine-macro floorplan of
434c839 (``make place``, four threads). The core is sized from the
synthesized area at 50% (6,497 um2 of cells and 12,146 um2 of macros) and
1.4:1, which gives 228.474 x 163.350 um (4,231 sites by 605 rows) and a die
of 230.634 x 165.510 um.

.. image:: r11_placement.png
   :alt: placed cells of the first twelve-lane placement

Macro positions
---------------

Coordinates are the lower-left corners in the die, in um.

============ ================= ====== ================= ==========================================
role         SRAM              orient at                why
============ ================= ====== ================= ==========================================
packet       fakeram_256x64    FN     (1.08, 31.63)     flush west, samples below, estimate above
packet       fakeram_256x64    FN     (1.08, 73.73)     stacked two M4 tracks above the first
A1           fakeram7_64x256   S      (34.51, 18.94)    read field up, meeting A0's in the column
A0           fakeram7_64x256   FN     (34.51, 65.86)    read field down, pins east to lanes 0 to 3
B1           fakeram7_64x256   FS     (162.86, 18.94)   mirror of A1, pins west to lanes 4 to 7
B0           fakeram7_64x256   N      (162.86, 65.86)   mirror of A0
C0           fakeram7_64x256   FN     (67.07, 117.46)   north row, pins east into the lane channel
C1           fakeram7_64x256   N      (130.30, 117.46)  north row, pins west into the same channel
survivor     fakeram_256x128   N      (212.83, 40.80)   flush east, centred, pins west to traceback
============ ================= ====== ================= ==========================================

Columns A and B sit 13% of the free width in from the packet buffer and the
survivor SRAM, and hang 4.8 um below the C row. The C row is flush with the
north edge, with a channel of 29.98 um centred on the core for lanes 8 to 11.
The floorplan check passed 35 of 35 items, and placement met the clock at
SS (worst slack +3.2 ps with ideal clocks).

The picture shows the logic where the data flow puts it. Lanes and the
metric array fill the centre between the columns, down to the south edge
where ``clk`` enters. Lanes 8 to 11 fill the C channel and spill south. The
builder sits in the north-west next to the estimate pins, the traceback and
decision port along the survivor SRAM, and the ring node in the north-east
under the ring pins. The corners stay nearly empty at this utilization.

Global route
------------

The first run through the clock tree stopped at global routing on 10 gcell
edges over capacity, each by one track:

::

    [INFO GRT-9011] Tightest area (108.3, 45.6) (110.6, 47.9) um: 114% of what
    detailed routing can fill; 1.4% of the die is above 100%.
    Error: route.tcl, 82 route: global route overflows on 10 gcell edges

All of them lay in the south centre (x 108 to 131 um, y 34 to 48 um), on
nets of the metric array and its six 128-way read multiplexers, which the
timing-driven placement had packed to the density target. Two placements were
compared by a global route of the placed database:

=============================== ============ ============ ================= ==========
placement                       over 100%    edges over   wire length (um)  worst slack
=============================== ============ ============ ================= ==========
timing-driven, density 0.65     1.3%         4            604,345           +3.2 ps
also routability-driven         0.3%         1            591,481           -19.2 ps
timing-driven, density 0.58     0.9%         1            650,803           -6.2 ps
=============================== ============ ============ ================= ==========

Routability-driven placement spread the centre with less wire, so
``flow/place.tcl`` took it. The flow then routed globally without overflow,
and the layout reached GDS (r12).

Static drop at placement
------------------------

The drop of the end-fed grid was estimated on this placement before
routing, because sign-off's drop check needs the routed parasitics. A
one-off session read the placed DEF at TT with an input activity of 0.1,
added the macro power of the limits, took sign-off's sheet resistances
(M7 0.401 ohm a square), and fed each rail only at its pins, the strap ends.

============ ========= =========== ============================================
rail         power     worst drop  where
============ ========= =========== ============================================
VDD          67.6 mW   3.05%       packet-buffer SRAM pins, y 53 and 95 um
VSS          67.6 mW   2.98%       same
============ ========= =========== ============================================

The worst drop by height (VDD, mV, bands of 16.5 um from the south edge) is
7.2, 14.3, 15.7, 21.3, 19.8, 21.3, 18.3, 18.7, 13.6 and 6.1, so it lies at
mid-height as the end-fed model predicts. An activity of 0.1 overstates the
power: the eight-lane layout gave 78.5 mW this way against 37.9 mW with the
workload. The grid was kept for the first layout, and the sign-off run on
it (r12) judges the drop at the workload's power.
