r03: global-route overflow under the reference columns
=======================================================

The first pass of the clock tree and routing stages (on the RTL of commit
3b8c187) used one global-route adjustment of 0.25 on every layer. The router
finished with 19 horizontal gcell edges over capacity and accepted them
silently, reporting that all had free tracks. The congestion report put them
in the west-east bands just below the two reference SRAM columns, mostly on
M4, where the horizontal signal routes from the lanes and the packet buffer
squeeze past the macro corners. The pin fields of the SRAMs themselves showed
no congestion.

M4 carries the SRAM pins and the widest horizontal demand, and M6 has the
most free horizontal tracks above it, so the adjustment was lowered on those
two layers. Each trial ran global routing alone on the same clock-tree
database.

======= ============================================= =================
trial   adjustment M2 / M3 / M4 / M5 / M6 / M7        edges over
======= ============================================= =================
b       0.25 on every layer                           35
c       0.30 / 0.25 / 0.15 / 0.15 / 0.15 / 0.15       9
a       0.25 / 0.25 / 0.20 / 0.20 / 0.20 / 0.20       2
f       0.25 / 0.25 / 0.20 / 0.20 / 0.10 / 0.20       2
e       0.20 / 0.25 / 0.15 / 0.20 / 0.15 / 0.20       1
d       0.25 / 0.25 / 0.15 / 0.20 / 0.10 / 0.20       0
======= ============================================= =================

Setting d was adopted in ``flow/route.tcl``. Because the router does not
fail on an edge over capacity, the stage now counts every such edge in the
congestion report and stops before detailed routing if there is one. After
timing repair an incremental reroute once left one edge over, so the stage
reroutes in full after repair.
