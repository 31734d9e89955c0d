r21: the ECO rebuilt, and its equivalence against the netlist it implements
===========================================================================

Commit b02b86f, in an empty build folder: ``make eco-layout`` built release
1.1's layout and the ECO on it, then ``make eco-netlist`` wrote
``build/mlsd_eco/1_eco.v`` and the sign-off command ran the checks that
``files.synth`` feeds::

    signoff run signoff/mlsd_eco.toml --only equiv,rtl,size --record \
        --out build/signoff/eco_equiv2

Rebuild
-------

``make eco-layout`` took 6.8 minutes from an empty build folder. Release
1.1's views came out equal to ``views/base/`` and the ECO's equal to
``views/``, and the ECO's layout picture equal to the one of run r20, so the
layout is that of r20. The gate stage printed::

    gates: 9 SRAM clock gates in the patched netlist, each on its SRAM's chip enable
    gates: the slowest clock edge at a register is 45.1 ps at SS
    gates: reference_store.gen_bank[0].gen_column[0].memory.memory over BUFx3, BUFx4, ICGx8DC, clock 270.1 ps against 270.8 ps (-0.7 ps; 271.1 ps before the gate), edge 39.9 ps
    gates: reference_store.gen_bank[0].gen_column[1].memory.memory over BUFx6f, ICGx6p67DC, clock 267.6 ps against 268.5 ps (-0.9 ps; 268.0 ps before the gate), edge 40.5 ps
    gates: reference_store.gen_bank[0].gen_column[2].memory.memory over BUFx3, BUFx4, BUFx4, ICGx6p67DC, clock 272.6 ps against 271.6 ps (+1.0 ps; 273.2 ps before the gate), edge 43.5 ps
    gates: reference_store.gen_bank[1].gen_column[0].memory.memory over BUFx10, ICGx6p67DC, clock 271.5 ps against 270.8 ps (+0.6 ps; 270.0 ps before the gate), edge 43.8 ps
    gates: reference_store.gen_bank[1].gen_column[1].memory.memory over BUFx8, ICGx8DC, clock 270.2 ps against 268.5 ps (+1.7 ps; 268.6 ps before the gate), edge 43.0 ps
    gates: reference_store.gen_bank[1].gen_column[2].memory.memory over BUFx3, BUFx4, BUFx4, ICGx8DC, clock 272.1 ps against 271.6 ps (+0.6 ps; 271.1 ps before the gate), edge 37.0 ps
    gates: sample_buffer.gen_bank[0].memory.memory over BUFx8, ICGx6p67DC, clock 268.7 ps against 268.7 ps (-0.0 ps; 267.7 ps before the gate), edge 43.5 ps
    gates: sample_buffer.gen_bank[1].memory.memory over BUFx2, BUFx4, BUFx4, ICGx8DC, clock 267.8 ps against 268.7 ps (-0.9 ps; 268.2 ps before the gate), edge 38.1 ps
    gates: survivor_memory.memory.memory over ICGx8DC SLVT, clock 273.2 ps against 272.0 ps (+1.2 ps; 272.7 ps before the gate), edge 31.3 ps
    gates: placed, every SRAM clock pin has buffers and its own gate alone in its fan-in, each gate on its SRAM's chip enable
    gates: routed, 45 nets to route again
    gates: routed, 0 router markers left
    gates: routed, worst setup slack 43.8 ps, worst hold slack 19.6 ps, 0 slew and 0 load violations
    gates: routed, every SRAM clock pin has buffers and its own gate alone in its fan-in, each gate on its SRAM's chip enable
    gates: 9 buffers removed, 18 cells added, 7 resized, 2 moved

These are the stage's own estimates at SS on its extracted wires; the edge
is the clock's transition at the SRAM pin, against 45.1 ps at the slowest
register. No setup or hold path missed, so the stage repaired nothing.

Equivalence
-----------

::

    PASS  size         2 of 2 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 51 s
            note: compared only with scan_en = 0
    PASS  rtl          7 of 7 items passed, 401 s
            note: not a full proof: 844 of 25933 compare points rest on 20000 random cycles (...)
    figures: synth_cells=45218
    SIGNOFF PARTIAL mlsd_eco (not signed off): 3 passed; ...

``equiv`` now proves the final netlist equal to ``1_eco.v`` point by point,
where run r20 left 14 registers undecided against the full resynthesis.
``rtl`` compares the final netlist with the patched RTL; 844 of its 25,933
points rest on random runs (846 of 25,924 in release 1.1). ``--record``
renewed ``synth_cells`` in ``runs/signoff.csv`` (44,991 for the full
resynthesis, 45,218 for ``1_eco.v``: release 1.1's 45,200 and 18 cells).

Faults seen failing
-------------------

On scratch copies in the same build folder (``runs/checks_seen_failing.rst``):
the gate stage, run against release 1.1's database with a patched netlist
whose packet-buffer gate takes the other SRAM's chip enable, and with one
whose survivor gate is clocked from ``traceback.block_gate.gate``, stopped
with ``gates: FAIL`` and exit 1 before placing anything; ``make
check-sram-gates`` failed on the two damaged copies of the final database;
``eco_netlist.py``, ``sram_duty.py`` and ``make report-power`` failed on bad
or missing inputs.
