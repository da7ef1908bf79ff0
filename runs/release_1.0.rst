===========
Release 1.0
===========

.. ============================================================================
.. release_1.0.rst : release runs of zlbp and zlbp_pair at release 1.0
.. ============================================================================

1. Runs
=======

Release 1.0 is commit 36a8943. A clean clone of that commit, with an empty build folder, built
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

3. One Command From a Clean Checkout
====================================

The machine was replaced after the release, with an empty build cache. A clean clone of commit 72672ac, which
changes only documents after the release commit, with an empty build folder and an empty home folder, ran
``make signoff`` as one command on the flow's fixed 4 threads. It rebuilt the macro and the pair from synthesis,
ran the whole sign-off of each level with ``-j 4``, the macro's first, then the own checks. It took 1 hour 57
minutes and exited with 0.

.. code-block:: text

   SIGNOFF PASS zlbp: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: ... power_mw=70.528 period_ns=0.6944 setup_slack_ns=0.026122 hold_slack_ns=0.008941 ...
   SIGNOFF PASS zlbp_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
   figures: ... power_mw=141.2 period_ns=0.6944 setup_slack_ns=0.024804 hold_slack_ns=0.016151 ...
   check_pins: build/zlbp/views/zlbp.lef, 155.520 x 306.720 um, 488 pins (210 on west and east), mismatches: 0
   check_targets: build/zlbp/final.def, pass
   correlate: 3 corners, limit 15 ps, pass
   pair_budgets: pass
   36 passed, 0 failed
   The run ends: pass.
   make signoff exit 0

Every figure equals that of the release runs. The macro's whole run took 62 minutes and the pair's 48, of which
the pair's DRC took most.

Later commits fold repeated flow code into procedures and change comments of the constraints and of the
placement stage. The macro and the pair rebuilt from synthesis on commit c298410 came out byte for byte equal to
the build of 72672ac: netlist, final DEF, LEF, Liberty at SS, TT and FF, clock views, hand-off SDC and netlist,
and the pair's DEF and netlist. CI passed on a clean clone of c298410 in 18.5 minutes with an empty home folder.
The same fourteen files, built by CI on a clean clone of commit e28ae10 after two more such changes (the corner
tag and the output margin's clock), were again equal byte for byte, and that CI run passed in 27.1 minutes.

4. DRC on Other Windows
=======================

Sign-off's DRC of the macro runs the deck on 100 of the die's 496 windows of 10 um, drawn by a seed. The check
was repeated alone with two other draws on the build of 72672ac, each with ``-j 4``, and the pair's, which runs
on 218 of its 1,089 windows, with one other draw and ``-j 8``:

=====================================================================  ====================  ==========
Command                                                                Verdict               Time
=====================================================================  ====================  ==========
``signoff run signoff/zlbp.toml --only drc --seed 2``                  3 of 3 items passed   17.7 min
``signoff run signoff/zlbp.toml --only drc --seed 3``                  3 of 3 items passed   17.1 min
``signoff run signoff/zlbp_pair.toml --only drc --seed 2``             3 of 3 items passed   24.8 min
=====================================================================  ====================  ==========

With the default draw, three draws of 100 windows have been judged. They overlap, so some windows of the die
were not checked in any of them. No marker was found outside the 15 rules (16 at the pair) that stock blocks
break too.

5. Not Run
==========

The release runs and ``make signoff`` judged the SRAMs on their typical-only timing views, as every run does.
DRC was not run on every window of either die, only on the draws above. No whole sign-off was run on the commits
after 72672ac. Their flow changes were shown to leave every layout output equal byte for byte (section 3). Their
testbench changes fold the code that both top-level testbenches repeated into one include and end a failed run
of the macro's testbench in ``$fatal``. On commit b8e48c3 the sign-off function checks were repeated alone at each
level, which gave the release's figures:

.. code-block:: text

   signoff run signoff/zlbp.toml --only lock,design,bench,coverage,mutants,gatesim -j 8
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed        (98.2% of lines, 97.3% of branches)
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed        (29 of 30, 18 of 20)
   signoff run signoff/zlbp_pair.toml --only lock,design,bench,coverage,mutants,gatesim -j 4
   PASS  bench        10 of 10 items passed
   PASS  coverage     3 of 3 items passed        (97.3% of lines, 95.4% of branches)
   PASS  gatesim      12 of 12 items passed
   PASS  mutants      2 of 2 items passed        (29 of 30, 18 of 20)
