r14: make signoff from a clean checkout
=======================================

A fresh clone of commit 6e125e2, with an empty build folder and the locked
limits beside it, ran ``make signoff``: the stack script, synthesis, every
layout stage, the views, the project's own checks and one whole run of the
sign-off command, in 34.5 minutes.

::

    checks: PASS 9 checks
    PASS  record       19 of 19 items passed
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt layout equals that of r13 in every recorded figure (setup
+56.6 ps, hold +18.7 ps, 51.9 mW, 52,537 cells, 503,029 um of wire), and the
rebuilt abstract, timing models and pin order equal the committed ones
(``rebuilt`` 5 of 5). The own checks gave the same figures as on r13,
among them the skew of ``clk`` of 77.4 ps at SS.

In another fresh clone of the same commit, ``.ci/run`` with an empty
``HOME`` and ``CI=true`` passed its five steps in 12 minutes::

    ci: model-test passed
    ci: function passed
    ci: check-floorplan passed
    ci: equiv passed
    ci: early passed
    5 passed, 0 failed
