Integration notes
=================

mlsd is hardened flat and delivered to the top as a macro with its own views.
The die carries eight copies, one per antenna channel. This page gives what
the top needs to place, connect, time and power a copy.

Hand-off views
--------------

``make views`` writes the views into ``build/mlsd/views/`` from the final
layout. The abstract, the timing models and the pin order of the signed-off
layout are also kept in ``views/``, and sign-off holds them equal to the ones
that ``make views`` writes. Each Liberty file comes from a session with one corner loaded, from an
SDC without the port driving cell, so the clock-to-output of the fast view is
its own.

======================= ==========================================================
file                    contents
======================= ==========================================================
``mlsd.lef``            abstract with pins, obstructions and the M7 supply straps
``mlsd_SS.lib``         timing model at SS 0.63 V 100 C
``mlsd_TT.lib``         timing model at TT
``mlsd_FF.lib``         timing model at FF
``mlsd.v``              final netlist
``mlsd_CORNER.spef``    parasitics of the final layout, one file per corner
``mlsd_func.sdc``       constraints of the ``func`` mode as the flow read them
``mlsd_shift.sdc``      constraints of the ``shift`` mode
``mlsd.pins``           pin order: every port with its edge, layer and position
======================= ==========================================================

The seven-layer technology is derived by ``flow/stack/make_stack.tcl`` from the
installed kit. It removes M8, M9, V7, V8 and everything above them and keeps
the rest. The top must run the same script, so that the block and the top
share one technology LEF, one routing stack and one KLayout layer map.

Pins and edges
--------------

Samples and the channel estimate enter on the west edge, decisions leave on
the east edge, the register ring passes along the north edge, and ``clk``,
the resets and the test ports are on the south edge. ``mlsd.pins`` gives the
exact order and positions. Each port expects a BUFx2_ASAP7_75t_R driver and a
load of 10 fF, and the port budgets of the interface count from the mean clock
arrival at the block's registers.

Power
-----

The supply pins are the M7 straps, which run the full height of the die at a
pitch of 12.8 um, VSS at x = 1.68 + 12.8k um and VDD 0.64 um east of it. The
top must continue them at the same pitch and offset. M8 and M9 are removed
across the die, so the top reaches the straps only at the north and south ends
of the block. The static drop is signed off at 2.5% per rail with the straps
fed along their length. Fed at the ends alone, the drop is far larger (see
"End-fed drop" below), so the top must feed the straps from its own M7 grid at
both ends and keep its share of the drop budget small.

Clocks and resets
-----------------

``clk`` must reach the block with an insertion delay inside the block of at
most 350 ps and a skew of at most 80 ps, so that its port registers balance
with the resampler and the LDPC decoder. ``ring_clk`` is asynchronous to
``clk``. Both resets are synchronized inside the block in assertion and
release. The upstream channel estimator must be reset together with the
core, because estimates and packets pair in order of arrival since the last
core reset.

Source rules
------------

The upstream resampler must start each packet on an even bit of its precoder
count and must not send more than one sample word in 8 cycles, nor more than
one word per 32 cycles on average. The last bits of a packet are decided on
part of their energy, so the source must end a packet with a known tail as
long as the delay of the strongest channel tap, in bits.

End-fed drop
------------

The static drop with the M7 straps fed only at their north and south ends is
reported as information for the top by ``make ir-end-fed``. On the layout of
run r09 it is 16.4% (VDD) and 15.9% (VSS) of 0.70 V at TT, at the worst cell
near the middle of the die, with a rough activity of 0.1 (78 mW) rather than
the workload's 38 mW. Scaled linearly to the workload it would be about 8%,
an estimate rather than a run. The drop is almost all lateral along M7, whose sheet
resistance is 0.4 ohm a square: a strap of 0.544 um over the 142.5 um height
has 105 ohm, and with current drawn evenly along it the middle sits at an
eighth of that times the strap's current. Holding 2.5% end-fed at the
workload's power would need about 22 um of M7 width per rail, 11% of the die
width for each, which exceeds the budget of a fifth of the M6 and M7 tracks.
The top must therefore feed the straps at both ends from a strong M7 ring and
count its own drop, or the plan must change the supply (a feed from above the
block, or wider straps at the cost of signal tracks).
