Integration notes
=================

mlsd is hardened flat and delivered to the top as a macro with its own views.
The die carries eight copies, one per antenna channel. This page gives you
what you need to place, connect, power, clock and test a copy. Every figure
names the run of ``runs/`` that measured it.

Hand-off views
--------------

Take ``views/``: it holds the views of the signed-off block, the
**standard outline** of release 2.3. Release 2.3 is a new layout from
synthesis to GDS of the RTL with the packet sequencer's two fixes (the bank
release reaches the reference builder in time for the next estimate, and a
bit that calls a traceback no longer waits for the job slot), on release
2.0's outline, pins and supply straps. ``make finish views`` builds the
layout into ``build/mlsd/`` with its views in ``build/mlsd/views/``. The
abstract, the timing models and the pin order are also kept in ``views/``,
and sign-off holds them equal to the ones that the build writes. Build the
views of an earlier release from a clean checkout of its commit (the README
lists the releases and their commits). The figures below are those of
release 2.3 from run r31, unless they name another run.

The **compact outline** is a candidate that is not signed off.
Its views stand in ``views_compact/`` and are described in the section
"Compact outline: candidate views" below; take them only where a smaller
block is wanted before it is signed off.

======================= ==============================================================
file                    contents
======================= ==============================================================
``mlsd.gds``            layout, a copy of ``build/mlsd/8_final.gds``, merged with the
                        seven-layer KLayout layers; the SRAMs are black boxes
``mlsd.lef``            abstract: size, signal pins, VDD and VSS pins at the M7 strap
                        ends, M1 to M7 covered over the outline but for the pins'
                        access
``mlsd_SS.lib``         timing model at SS 0.63 V 100 C
``mlsd_TT.lib``         timing model at TT 0.70 V 25 C
``mlsd_FF.lib``         timing model at FF 0.77 V 0 C
``mlsd.v``              final netlist
``mlsd_CORNER.spef``    parasitics of the final layout, one file per corner
``mlsd_func.sdc``       constraints of the ``func`` mode, written out whole
``mlsd_shift.sdc``      constraints of the ``shift`` mode
``mlsd.pins``           pin order: every port with its edge, layer, centre and interface
``make_stack.tcl``      ``flow/stack/make_stack.tcl``, the stack script
======================= ==============================================================

Each Liberty file comes from a session with one corner loaded, from the
functional SDC without the port driving cell, so the clock-to-output of the
fast view is its own and no driver delay is counted into the arcs. Arcs that
pass through an SRAM rest on the SRAMs' typical-only models, derated by 10%,
and are estimates, which the header comment of each Liberty file also says.
The two SDC files stand alone: they name only ports and cells of the netlist
and read no other file.

Against release 2.0 the abstract and the pin order are byte for byte the
same, so a top placed around 2.0 keeps its floorplan, pins and supply
straps and takes in the rest:

=================== ==================================== ====================================
view                release 2.0 (run r24)                release 2.3 (run r31)
=================== ==================================== ====================================
size                226.854 x 162.810 um (36,934 um2)    the same
signal pins         201 ports on their edges and layers  the same ports, edges, layers,
                                                         positions and order
supply pins         206 per net, 103 M7 straps a net     the same
obstructions        M1 to M7 covered over the outline    the same
                    but for an access window at each pin
antenna data        none (the kit has no antenna rules)  none
timing models       release 2.0's layout                 new arcs from the new layout
constraints         the same budgets and reference pins  the same
insertion of clk    251.3 / 188.6 / 154.3 ps             251.4 / 184.1 / 148.6 ps
(SS / TT / FF)
netlist, SPEF, GDS  release 2.0's                        new
=================== ==================================== ====================================

The abstract covers M1 to M7 over the whole outline, so your router takes no
net across the block and none of your routes depends on the block's own
routing. Each pin shape sits in an open access window, the pin grown by
0.072 um (the spacing that the router keeps from a wide shape on M4 to M7)
and carried out to the die edge, so you reach a signal pin only along its
own layer from outside, and a supply pin only from the M7 strap that
continues it. The abstract has no obstructions on the cut or implant layers.
``make check-abstract`` checks the cover, the windows and the pins against
the final layout.

Stack
-----

The seven-layer technology is derived from the installed kit by
``flow/stack/make_stack.tcl``. It removes M8, M9, V7, V8 and everything that
names them (vias, via rules, RC settings, tracks, KLayout layers) and changes
nothing else, so the kit's DRC and LVS decks still apply. Run it from the top
with the kit folder, an output folder and the top layer::

    tclsh flow/stack/make_stack.tcl $FLOW_HOME/platforms/asap7 build/stack M7

The block and the top must share its technology LEF, routing layers and
KLayout layer map.

Outline and pins
----------------

The die is 226.854 x 162.810 um (36,934 um2) around a core of 224.694 x
160.650 um, with a margin of 1.08 um (run r31). Samples and the channel
estimate enter on the west edge, the samples below the packet buffer and the
estimate above it. Decisions leave on the east edge above the survivor SRAM.
The register ring and the scan pins of chain 7 sit on the north edge in the
north-east corner. ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan
pins of chains 0 to 6 are on the south edge, with ``clk`` at its middle.
Signal pins are on M4 (west and east) and M5 (north and south).

Every port expects a BUFx2_ASAP7_75t_R driver and a load of 10 fF. The port
budgets count from the mean clock arrival at the block's registers:

=========================== ================ ===========================
interface                   clock            budget inside the block
=========================== ================ ===========================
samples (``smp_*``)         ``clk``          input 0.535 ns
estimate (``est_*``)        ``clk``          input and output 0.595 ns
decisions (``dec_*``)       ``clk``          input and output 0.475 ns
register ring (``ring_*``)  ``ring_clk``     input and output 5.0 ns
scan (``scan_*``)           shift clocks     5.0 ns in ``shift``
=========================== ================ ===========================

Power
-----

The grid is fed only through the ends of its vertical M7 straps, because M8
and M9 are removed across the die. Your M7 straps must continue the block's
at the same pitch and offset, so that each strap abuts the block's strap at
the north and the south edge:

============ ========= ========= ========================================
net          width     pitch     strap left edges in the block (um)
============ ========= ========= ========================================
VSS          0.544 um  2.176 um  1.408 + 2.176 k, k = 0 to 102
VDD          0.544 um  2.176 um  2.496 + 2.176 k, k = 0 to 102
============ ========= ========= ========================================

The block's VDD and VSS pins are exactly those strap ends: a pin 0.544 um
wide and 0.032 um deep on the die edge at each end of each strap, 206 pins
for each net, in the abstract as in the database. Current enters each strap
at its two ends and runs up to half the block's height along M7.

The M7 straps keep the width, pitch and offset of releases 1.0 to 1.2, so
your straps continue them as before; the narrower die has two straps fewer
for each net. 0.544 um is the widest strap that M7 allows at this pitch.

Budget the block at these figures, the bench's workload with the SRAMs'
fixed 15.0 mW included:

========= ============== ==============================================
corner    power          source
========= ============== ==============================================
SS        34.7 mW        sign-off's power check, run r31 (2.0: 34.7 mW)
TT        37.3 mW        ``make report-power`` from the same activity,
                         run r31 (2.0: 37.3 mW)
========= ============== ==============================================

At SS that is 55 mA on each rail at 0.63 V, so each of the 206 strap ends of
a rail carries 0.27 mA on average, more over the SRAMs, which draw 22.6 mW
of the total. Fed at those ends with an ideal supply, the block's static drop
at SS is 1.28% on VDD (8.05 mV) and 1.23% on VSS (7.76 mV) in run r31,
against 1.20% on each for release 2.0, worst at an SRAM clock buffer west of
the array near (72.7, 59.1) um on VDD and at a clock buffer near
(154.0, 75.6) um on VSS. The SRAMs' share rests on the kit's SRAM model,
which charges clock energy at every clock edge; a compiled SRAM whose
internal clock already follows its enable would save less.

A cell may see at most 2.5% of ``VDD`` per rail at SS, and the drops of your
grid and the block's add. The block's share is 1.5%, judged at its own pins
with an ideal supply. Your grid keeps the other 1.0%: from its feed to the
block's strap ends, the drop at SS must stay within 1.0% per rail (6.3 mV) at
every strap end of every copy of the block, with each copy drawing the
figures above.

Clocks
------

``clk`` enters at the middle of the south edge and reaches 7,895 sinks, nine
of them SRAM clock pins, through 446 buffers and inverters, the 23 clock gates
of the units and the nine SRAM clock gates. Each SRAM has a branch of its own
from the ungated tree, ending in its gate and set to the mean arrival of its
registers. Its insertion delay and skew inside the block, from the ``clk``
pin to every register and SRAM clock pin, are:

======== ================ ========= ==========================
corner   insertion delay  skew      release 2.0 (run r24)
======== ================ ========= ==========================
SS       251.4 ps         43.4 ps   251.3 ps, 25.1 ps
TT       184.1 ps         29.4 ps   188.6 ps, 20.1 ps
FF       148.6 ps         23.7 ps   154.3 ps, 21.3 ps
======== ================ ========= ==========================

Balance the resampler and the LDPC decoder to these figures again (run r31,
own clock tree check with the extracted parasitics, no derates, each SRAM pin
measured behind its gate). A top balanced to release 2.0 that takes 2.3
unchanged clocks its own registers 0.1 ps before the block's at SS, and
4.5 ps after them at TT and 5.7 ps at FF, against 36 ps of setup uncertainty
at the sample, estimate and decision ports.
``ring_clk`` is asynchronous to ``clk``, 100 MHz, and enters on the north
edge among the ring pins. In scan shift both clocks run at 100 MHz.

Resets
------

Each clock domain has its own reset (``rst_n`` for ``clk``, ``ring_rst_n``
for ``ring_clk``), synchronized inside the block in assertion and release,
so every output changes at a clock edge. The upstream channel estimator must
be reset together with the core, because estimates and packets pair in order
of arrival since the last core reset. A core reset alone empties the packet
buffer, drops both tables and any partial estimate, ends the decision stream
without ``dec_last`` and ignores samples until the next ``smp_sop``, while
``est_ready`` and ``dec_valid`` stay low. A ring reset alone stops the ring
node and leaves decoding running. A ring access in flight when either side
resets ends with an error response or not at all, never with a stale access.

Sources and sinks
-----------------

The interface document ("Interface of mlsd") gives the rules in full. In
short:

- A packet starts on an even bit of the resampler's precoder count and ends
  with a known tail as long as the delay of the strongest channel tap.
- Sample words come at most once every 8 cycles, and an ``L``-bit packet with
  the gap before the next averages at least ``max(22, 13,344 / L)`` cycles a
  word (22 for packets of 607 bits or more, 26 and 32 cycles more between
  packets for 512 bits).
- An estimate is six beats with ``est_last`` on the sixth.
- The decoder sends one bit per 22 cycles at full rate (38.2 Mbit/s at
  840 MHz), eight bits to a beat. At the full input rate it absorbs
  ``dec_ready`` stalls of 9,174 cycles in all without loss, until the source
  leaves a gap that drains their backlog. With packets shorter than 128 bits
  the budget also counts the pad that ends each packet of odd length (the
  specification, section "Stall chain").
- No more than 410 words of a packet may run ahead of one word every 22
  cycles, and each estimate must be offered no later than its packet's first
  word.

Test
----

Full scan in eight chains. Chains 0 to 6 run on ``clk`` with 1,126 or 1,127
flops each and chain 7 on ``ring_clk`` with 107 flops, all with inverting
scan flops. ``test_mode`` is static: 1 bypasses the reset synchronizers, so
that the tester drives the resets, and holds every SRAM's chip enable low, so
no SRAM is strobed while the chains shift. Since release 1.2 the SRAM clock
gates follow the chip enable with their test enable tied low, so no SRAM
clock pin toggles in shift either. ``scan_en`` selects the scan path
in every flop and opens every unit's clock gate. The own scan shift
simulation of run r31 shifts 96 bits through every chain of the final
netlist and sees no SRAM strobe.

Compact outline: candidate views
--------------------------------

``make finish views OUTLINE=compact`` builds the compact layout of release
2.3 into ``build/mlsd_compact/`` with its views in
``build/mlsd_compact/views/``, the same file names as above, and
``views_compact/`` keeps its abstract, timing models and pin order, which the
sign-off configuration ``mlsd_compact`` holds equal to the ones built. Its
outline, abstract and pin order are release 2.1's. It is **not signed off**:
its die of 32,088 um2 misses its goal of 30,850 um2, and its power of
35.11 mW at SS misses its goal of 34.66 mW, while every other check passes
(run r31). The RTL, synthesis, constraints, port names, edges and order are
those of the standard outline; the figures in this section are from run
r31.

Every view changes against ``views/``, so a top placed around the signed-off
block must take the compact outline in as a new macro:

=================== ==================================== ====================================
view                standard outline                     compact outline
=================== ==================================== ====================================
size                226.854 x 162.810 um (36,934 um2)    211.464 x 151.740 um (32,088 um2)
signal pins         201 ports; samples below and         the same 201 ports, edges, layers
                    estimates above the packet buffer    and order; samples and estimates
                    on the west edge; scan pins of       together on the west edge between
                    chains 0 to 6 under their sevenths   column A and the packet buffer;
                    of the south edge                    chains 0 to 6 in sevenths of the
                                                         south edge clear of the columns
supply pins         206 per net, 103 M7 straps a net     192 per net, 96 M7 straps a net,
                                                         same width, pitch and offset
obstructions        M1 to M7 covered over the outline    the same over the new outline
                    but for an access window at each pin
antenna data        none (the kit has no antenna rules)  none
timing models       the standard layout                  arcs of the compact layout
constraints         the same budgets                     the same budgets
insertion of clk    251.4 / 184.1 / 148.6 ps             246.1 / 181.5 / 146.4 ps
(SS / TT / FF)
skew of clk         43.4 / 29.4 / 23.7 ps                31.0 / 28.0 / 28.3 ps
(SS / TT / FF)
netlist, SPEF, GDS  the standard layout                  the compact layout
=================== ==================================== ====================================

Pins on the compact outline: samples and the channel estimate enter on the
west edge between column A and the packet buffer, the estimate from 100.0 to
104.6 um above the south-west corner and the samples from 104.7 to 107.4 um,
0.107 um apart on M4: 70 ports in 7.5 um, against 30 and 48 um on the
standard outline, so plan the top's wiring to them as a bus. No south pin
lies under the columns of SRAMs, which reach down to the core's south edge.

Supply on the compact outline: the M7 straps keep the width, pitch and
offset (strap left edges at 1.408 + 2.176 k for VSS and 2.496 + 2.176 k for
VDD, k = 0 to 95), 192 pins a net. Power in the workload is 35.1 mW at SS
and 37.7 mW at TT, and the static drop at SS 1.06% on VDD and 0.98% on VSS,
worst at reference SRAM B0 near (160.6, 75.6) um. A top balanced to the
standard outline that takes the compact one unchanged clocks its own
registers 5.3 ps after the block's at SS, 2.6 ps at TT and 2.2 ps at FF,
and the skew inside the block at FF is 4.6 ps larger.


What the block level does not check
-----------------------------------

- The SRAMs have no layout in the kit. DRC and LVS see only their LEF pins,
  and their timing and power come from typical-only models, derated by 10%
  for timing, so every figure that depends on them is an estimate.
- The kit has no antenna rules, so no antenna check is made.
- The drop is judged with the block's own pins as the feed, against the
  block's share of 1.5%. Your grid's drop from its feed to the block's strap
  ends adds to it and must stay within the other 1.0% per rail at SS.
- Flat timing across the block boundary is left to the top, which times the
  block by its Liberty files.
