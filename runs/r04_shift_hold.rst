r04: shift-mode hold at the first timing sign-off
=================================================

The first routed layouts were timed by the sign-off command's slack,
electrical and clocks groups. Setup in ``func`` passed with +126.8 ps, but
shift mode failed hold and one port had no buffer::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.15697 ns (at least 0), scan_en to packet_sequencer.acs_location[14]$_DFF_P_/SE; 243 of 22921 endpoints miss

In shift mode both clocks run at 10 ns and ``scan_en`` is timed against both.
The ring_clk tree was about 150 ps earlier than the clk tree, and ``scan_en``
fanned out unbuffered, because the port buffering of placement skips an input
under case analysis. The clock-tree stage now puts root buffers on ring_clk
that bring its mean arrival to within 5 ps of clk's, and a buffer on
``scan_en``, whose tree the repair then builds.

The next run failed by 44 ps at the eight paths from ``scan_in`` to the first
flop of each chain::

    fail hold/shift/SS: -0.044288 ns (at least 0), scan_in[6] to path_metric_array.metric_group[6].entry[15]$_DFFE_PP_/SI

The flow had repaired hold in ``func`` alone. Every repair step now times
``func`` and ``shift`` at SS and FF together (``flow/modes.tcl``), and the
third run passed.

=================== ============ ============ ============
figure              run 1        run 2        run 3
=================== ============ ============ ============
setup, func, SS     +126.8 ps    +42.8 ps     +76.5 ps
hold, worst         -157.0 ps    -44.3 ps     +10.2 ps
port buffers        1 missing    pass         pass
clocks group        pass         pass         pass
=================== ============ ============ ============

Run 1 was on an earlier RTL than runs 2 and 3, which explains most of the
change in setup. Runs 2 and 3 overlapped for about five minutes in one output
folder. Run 3 was repeated alone and is the one recorded.
