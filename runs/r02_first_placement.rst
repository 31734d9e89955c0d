r02: first placement at 840 MHz
===============================

The flow ran from the synthesized netlist of r01 through the floorplan, the
scan flop swap, the power grid, global placement, scan stitching, port
buffering, ``repair_design`` and detailed placement (``make place
check-floorplan``, 22 s on four threads).

======================= ===================================================
item                    value
======================= ===================================================
core                    200.07 x 143.10 um (aspect 1.398), at 50% from the
                        synthesized area
cells after placement   43,083, 6,125.5 um2
utilization             52.9% (cells, taps and macros over the core)
scan chains             0 to 6 with 1,011 or 1,012 flops, 7 with 107 flops
worst setup slack       +25.1 ps (ideal clocks), TNS 0
floorplan check         29 passed, 0 failed
======================= ===================================================

The worst path runs through the reference builder's multiplier, from
``reference_builder.operand_a_q[4]`` to ``product_qi[18]``: a flip-flop with a
fanout of 15, an inverter with a fanout of 11, and a chain of 17 full adders.

::

    15    8.1   87.6   96.5   96.5 v reference_builder.operand_a_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
     1    0.6   19.8   15.5 1086.8 ^ _66682_/Y (INVx1_ASAP7_75t_L)
                            1111.9   data required time
                              25.1   slack (MET)

The second worst is the last stage of a branch-metric lane (subtract, shift
and saturate). Both met the target of -60 ps at placement, so no RTL change
was made for timing at this point. The figures rest on ideal clocks and on
placement parasitics, and the SRAM timing is typical only, so they are
estimates until the clock tree and routing have run.
