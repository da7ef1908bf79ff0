===========
Release 1.0
===========

.. ============================================================================
.. release_1.0.rst : release runs of zlbp and zlbp_pair at tag v1.0
.. ============================================================================

1. Runs
=======

Release 1.0 is commit 36a8943, tagged ``v1.0``. A clean clone of that commit, with an empty build folder, built
the macro and the pair with ``make views pair`` and ran the release sign-off of each level on 8 cores, the
macro's first, since the pair's levels check reads it. The own checks ran in the same clone with ``make targets
correlate pair-budgets scan-shift check-route``. The layout, views and pair DEF came out byte for byte equal to
those of the build that the eighth macro run and the pair's second whole run judged.

.. code-block:: text

   signoff run signoff/zlbp.toml --release -j 8         (38 minutes)
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   figures: ... power_mw=70.528 period_ns=0.6944 setup_slack_ns=0.026122 hold_slack_ns=0.008941 ...
   SIGNOFF PASS zlbp: 30 passed; not applicable: frozen, antenna, levels, faults

   signoff run signoff/zlbp_pair.toml --release -j 8    (44 minutes)
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: ... power_mw=141.2 period_ns=0.6944 setup_slack_ns=0.024804 hold_slack_ns=0.016151 ...
   SIGNOFF PASS zlbp_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

The own checks all passed: pins (0 mismatches of 210 edge pins), targets, clock reports at SS, TT and FF, port
groups with 60 ps of setup asked at every corner, edge capacitance (at most 1.01 fF), correlation (within
15 ps), the pair's flat budgets at every corner, scan shift (36 of 36 chains) and the layout tool's route check.

2. Earlier Release Run
======================

A release run of the macro alone on a clean clone of commit c30ea79, the same layout, gave SIGNOFF PASS with 30
checks and the same figures, on 4 cores in 77 minutes.

3. Not Run
==========

``make signoff`` was not called as one command: its two whole runs were made as the release runs above, which
run every check, and its own checks as listed. DRC ran on the deck's default draw of windows (258 rules at the
macro; 218 of 1,089 windows at the pair), not with another ``--seed``.
