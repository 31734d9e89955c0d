r16: static drop of release 1.0 at SS
=====================================

The limits now take the static drop at SS, 0.63 V, 100 C, where every other
target of the specification stands (``[power] corner = "SS"``). Before, the
sign-off command took the typical corner and judged the drop against 0.70 V.
Release 1.0's layout (the build of run r15, unchanged) was judged again with
the new limits::

    signoff run signoff/mlsd.toml --only power,ir --out build/signoff/ir_r15

::

    PASS  power        4 of 4 items passed, 953 s
    FAIL  ir           0 of 2 items passed, 1708 s
            fail drop/VDD: 2.8513 % (at most 2.5), 18 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.896)
            fail drop/VSS: 2.7905 % (at most 2.5), 17.6 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.512)
    figures: power_mw=49.156

Two effects add. The percentage is now of 0.63 V, not 0.70 V, and the
SRAMs, which draw 36.6 of the 49.2 mW with their Liberty power and the
specification's 2 mW or 1 mW each, draw the same power at the lower voltage
and so 11% more current. The workload's power itself is a little lower at SS
(49.2 mW against 51.9 mW at TT), because the cells switch less charge at
the lower voltage.

Drop by band
------------

``scripts/drop_bands.py build/signoff/ir_r15/ir`` gives the worst drop in
each band of 16.5 um from the south edge::

    band (um)      VDD (mV)  VDD (%)  VSS (mV)  VSS (%)
      0.0 to  16.5       7.7     1.23       7.4     1.17
     16.5 to  33.0      12.9     2.05      12.5     1.99
     33.0 to  49.5      12.2     1.94      12.4     1.97
     49.5 to  66.0      17.0     2.70      16.6     2.64
     66.0 to  82.5      12.6     2.00      12.5     1.98
     82.5 to  99.0      18.0     2.85      17.6     2.79
     99.0 to 115.5      12.0     1.90      12.3     1.95
    115.5 to 132.0      14.9     2.37      14.1     2.24
    132.0 to 148.5       8.9     1.41       8.7     1.38
    148.5 to 165.5       4.3     0.69       4.4     0.70

The two worst bands hold the supply pins of the two packet-buffer SRAMs
(x 1 to 18 um, y 31.6 to 115.7 um), which draw 5.4 mA each in 700 um2 on the
west edge, where current can come in from the east only. Away from the
packet buffer the drop reaches 14.1 mV at the pins of reference SRAM A0 and
13.2 mV in the cells of the west strip beside the packet buffer, so a fix
over the packet buffer alone would leave the block at about 2.2%, without
the aim's margin.

Routed track use of this layout (``make checks``, r13 and r15):

===== ====== ======= ======
layer dir    supply  signal
===== ====== ======= ======
M1    V      5.9%    0.0%
M2    H      12.5%   11.4%
M3    V      0.5%    15.9%
M4    H      0.0%    21.6%
M5    V      8.9%    12.0%
M6    H      7.1%    13.5%
M7    V      52.4%   5.1%
===== ====== ======= ======

``mlsd:ir`` stands in ``signoff/pending`` with these figures until the grid
of release 1.1 meets the limit.
