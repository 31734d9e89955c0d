r19: release 1.1
================

Release 1.1 is commit 8132d21, the layout of r18 (commit c97af73) with the
documents of release 1.1. After r18 only documents changed: the
specification, the review table, the integration notes, the README and the
run records.

make signoff from a clean checkout
----------------------------------

A fresh clone of 8132d21, with an empty build folder and the locked limits
beside it, ran ``make signoff`` with the default thread counts (``THREADS``
4, ``ROUTE_THREADS`` 8). It ran the stack script, synthesis, every layout
stage, the views, the project's own checks, the equivalence of the routed
netlist with the RTL and one whole run of the sign-off command
(``--out build/signoff/mlsd``)::

    checks: PASS 9 checks
    prove: PASS, the netlist equals the RTL
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: PASS own checks, equivalence and sign-off

The goal lines of ``report.json``::

    bench_cycles_per_bit   pass   22 (at most 22.01)
    die_area_um2           pass   38172 (at most 38173)

The drop items::

    drop/VDD: 1.9837 % (at most 2.5), 12.5 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.896)
    drop/VSS: 1.9046 % (at most 2.5), 12 mV at sample_buffer.gen_bank[1].memory.memory (9.44, 94.512)

The routed DEF is byte for byte that of r18, and every figure of the README's
targets table came out as in r18, the own clock check included (260.1 ps of
insertion and 23.0 ps of skew at SS). Wall-clock time: 50.5 minutes, 8.7 of
them from the checkout to the views, under two for the own checks and the
equivalence, and 40 for the sign-off run. ``.ci/run`` ran beside it for the
first 20 minutes (below).

The release run
---------------

Then the release bars ran on the same build folder, with a folder of their
own so that the first run's reports stayed::

    signoff run signoff/mlsd.toml --release --out build/signoff/mlsd-release

::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  ir           2 of 2 items passed, 1821 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_bit=22 bench_cycles_per_bit_512=26.062 bench_cycles_per_bit_608=22 synth_cells=45200 die_area_um2=38172 core_area_um2=37321 cell_area_um2=7844.5 wire_length_um=5.0597e+05 power_mw=49.39 period_ns=1.19 setup_slack_ns=0.058574 hold_slack_ns=0.019021 timed_endpoints=43831 exceptions=18 excepted_endpoints=5533 max_delays_ns=1.19 multicycles=1
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` says ``"release": true`` and lists nothing as not run.
The goal lines are the same as above (22 against 22.01, 38,172 against
38,173 um2). Wall-clock time: 30.6 minutes, with nothing else running.

The four checks that had nothing to judge: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no
macro is a hardened block) and ``faults`` (the project lists no
``[[fault]]``).

Continuous integration
----------------------

``.ci/run`` ran in another fresh clone of 8132d21 with the locked folder
beside it, ``CI=true``, no standard input and an empty ``HOME``, under
``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and
``PYTHON_EXE`` set, which is stricter than the environment that CI is given::

    check_floorplan: 35 passed, 0 failed
    ci: equiv passed
    ci: early passed
    5 passed, 0 failed

It took 19.6 minutes, with ``make signoff`` beside it.

Not run
-------

The sign-off command's ``--seed`` was not used, so ``drc`` judged the same
82 of the die's 408 windows as every earlier run, and the mutants are the
same draw as release 1.0's.
