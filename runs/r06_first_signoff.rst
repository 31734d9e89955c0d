r06: first whole sign-off
=========================

The first whole run of the sign-off command (``signoff run signoff/mlsd.toml
--record``, 18 minutes) judged the layout of commit de410d4 in both modes at
SS, TT and FF. Every check passed but one::

    FAIL  crossings    2 of 4 items passed, 192 s
            fail unlisted/func: 1521 crossings with no [[crossing]] entry: register_file.core_acknowledge (clk) to ring_node.acknowledge_sync.stage[0] (ring_clk), ...
            fail unlisted/shift: 2135 crossings with no [[crossing]] entry: dec_ready (asynchronous) to traceback.read_pointer[4] (clk), ...
    SIGNOFF FAIL mlsd (not signed off): 27 passed; failed: crossings

Most unlisted crossings were the register ring's synchronizers and held data,
which had no entries yet. In mission mode, though, ``rst_n`` also reached 574
registers directly. Synthesis had mapped the test-mode bypass of the core
reset synchronizer to an OA222 cell whose third term, ``(!rst_n | stage[2])``,
is logically redundant but keeps the raw reset on a live input, and case
analysis on ``test_mode`` cannot block it. The bypass is now built from an
AO22 and an inverter instantiated in ``reset_sync``, and the configuration
lists the ring's synchronizers, its held data, the resets in mission mode and
the shift mode's tester-held inputs, each with its reason. A crossings-only
run on the rebuilt layout of commit 127b8b8 passed.

================================ =================================
figure (de410d4)                 value
================================ =================================
setup slack, func SS             +47.0 ps
hold slack, func and shift FF    +9.0 ps
clock latency, skew (clk)        215 ps, 24.7 ps
port skew                        15.0 ps
power (workload)                 37.8 mW, 27.9 mW of it in the SRAMs
static drop at the M7 pins       0.65% (4.6 mV)
DRC, LVS                         pass (60 of 300 windows)
router markers                   0
coverage, lines and branches     99.7%, 99.5%
mutants, all and control         26 of 30, 18 of 20
die                              198.828 x 142.830 um (28,399 um2)
================================ =================================

The DRC deck ran on 60 of the die's 300 windows, as the command chooses for
a die of this size, and 27,965 markers fell in the 13 rules that stock ASAP7
blocks also break. The SRAMs are black boxes in the GDS, because the kit ships
no layout for them, so DRC and LVS see only their pins. Power and drop rest on
the SRAMs' typical Liberty plus the specification's macro powers, and are
estimates.
