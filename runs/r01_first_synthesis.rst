r01: first synthesis of the full RTL
====================================

The first synthesis of the complete RTL (``make synth`` at commit 3b8c187)
mapped the detector to LVT cells with the registers and the RTL's clock gates
kept.

============== ========= ==========
item           count     area (um2)
============== ========= ==========
instances      36,790    14,076.8
flip-flops     7,192
clock gates    20
macros         7         8,821.5
LVT cells      36,763    5,250.0
RVT cells      20        5.2
SLVT cells     0         0
============== ========= ==========

The synthesis estimate met the 1,190 ps clock with no margin. An ideal-clock
report without wire or repair estimates showed -123 ps.

Lane count
----------

The plan sets ``LANES`` at the first synthesis to come nearest to 50,000
instances. The placement of r02 adds 6,300 cells for taps, port buffers and
repair, and the clock tree and hold repair will add more, which puts eight
lanes at about 45,000 to 48,000 instances. Twelve lanes would add four lanes,
a third butterfly with two more read and write ports on the metric array, and
two more reference SRAMs, for nine macros against the specification's seven.
``LANES`` therefore stays at 8.
