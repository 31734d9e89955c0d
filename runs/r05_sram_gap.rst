r05: router markers between the stacked packet-buffer SRAMs
===========================================================

Every routed layout up to commit d99e909 left two markers of the router's
checker, both between the two packet-buffer SRAMs, which the floorplan stacked
one M4 track (0.048 um) apart. The obstructions of the two macros then stood
closer than the 0.072 um that M4 wide-metal spacing needs between them. The
floorplan now leaves two M4 tracks between stacked macros.

============================= ============ ============
figure                        before       after
============================= ============ ============
router markers after routing  1            0
router markers at finish      2            0
global-route overflow         0            0
setup, func, SS (flow)        +59.2 ps     +36.0 ps
hold, worst (flow)            +10.0 ps     +9.4 ps
============================= ============ ============

The change moved the placement, so setup and hold moved with it. Both stay
met in the flow's own timing, which reads setup about 17 ps more pessimistic
than sign-off.
