r10: both lane counts from one RTL
==================================

The eight-lane layout of r09 routed to 38,602 cells against the planned
50,000, so ``LANES`` became a parameter and both settings were synthesized
from the RTL of commit f2444ac with ``tools/synth.tcl``, at the slow corner,
with the registers and clock gates kept. Eight lanes took a copy of ``rtl/``
with the parameter's default changed, and nothing else.

============== ============= ============= ===========
item           eight lanes   twelve lanes  r01 (eight)
============== ============= ============= ===========
instances      34,824        45,209        36,790
flip-flops     6,731         7,995         7,192
clock gates    22            23            20
macros         7             9             7
cell area      5,005 um2     6,497 um2     5,255 um2
macro area     8,822 um2     11,856 um2    8,822 um2
============== ============= ============= ===========

Macro areas are the Liberty areas. The LEF gives 12,146 um2 for the nine
macros, which the floorplan uses.

The eight-lane count is higher than the 33,185 of r09 because each reference
column now has its own write registers (256 bits of data and the address)
beside its SRAMs, about 520 flip-flops.

By unit
-------

Synthesis gives its gates made-up names in a flat netlist, so the split by
unit comes from a second synthesis of each setting with the module
boundaries kept (45,430 and 34,863 instances, within 0.5% of the flat runs).

=================== ============ =============
unit                eight lanes  twelve lanes
=================== ============ =============
path_metric_array   11,665       14,322
lanes               7,098        10,626
metric read muxes   5,099        7,709
reference_builder   3,289        3,457
reference_store     2,126        3,200
traceback           1,324        1,459
packet_sequencer    1,135        1,298
survivor_memory     886          878
acs_units           450          683
sample_buffer       661          671
register_file       670          657
ring_node           353          364
decision_port       107          106
=================== ============ =============

The metric read multiplexers are left at the top level by the boundary
synthesis, between the array and the ACS units.

Decision
--------

Placement of eight lanes added 16% of cells to r09 (taps, port buffers, the
clock tree and hold repair), which puts eight lanes at about 40,000 routed
cells and twelve lanes at about 52,000. Twelve comes nearer 50,000, so
``LANES`` is 12, with nine macros. The first twelve-lane placement (r11) has
53,603 cells with its taps.

The ideal-clock synthesis report of twelve lanes shows -169 ps, on the
column copies of the lane sample into the multipliers, a net of fan-out 44
that synthesis leaves to placement repair. Its wire-load estimate met the
clock by 35 ps. Placement met timing (r11).
