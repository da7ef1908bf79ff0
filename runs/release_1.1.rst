==============================
Release 1.1: the Release Runs
==============================

.. ============================================================================
.. release_1.1.rst : whole sign-off of zlbp_eco and zlbp_pair_eco
.. ============================================================================

1. The Change and the ECO
=========================

Release 1.1 is release 1.0 with the ``FLOOR_MIN`` register of each lane (Zumbrota-LBP Beat Processor Macro,
sections 3.4, 5.3 and 6.2). The RTL change is ``eco/rtl.patch``, applied by ``make eco-rtl`` to a copy of the RTL
in ``build/eco/rtl``: a register and its decode and read-back in ``zlbp_regs``, a queue entry per beam in
``zlbp_param_queue``, the newest beam's value carried through ``zlbp_ghost``, and in ``zlbp_ghost_judge`` a register
loaded at the bank load and a floor check against the larger of the table's code and the minimum. The model,
both case generators and the case check are patched the same way (``eco/*.patch``), and the cases of release 1.1
lie in ``tests/cases/eco`` and ``tests/cases/eco_pair``.

The ECO is laid on release 1.0's routed database by ``make eco-final``. Its scripts, its three rounds and the
choice of the first round's layout are recorded in runs/eco_flow.rst, and runs/layout_1.1.png (``make
eco-picture``) shows the routed result. The frozen check of the whole run below
gives:

::

    PASS  frozen       6 of 6 items passed, 275 s
            note: placement: frozen.except allows 331 changes

===================  ========  =================================================================
Figure               Count     Content
===================  ========  =================================================================
``cells_added``      1,088     224 flip-flops, 38 clock gate copies, the copied cones and 73 hold
                               buffers, fill left out
``cells_removed``    331       gates of the old cones that the patch left without a load, each
                               named under the frozen table's exceptions
``cells_resized``    0
``cells_moved``      0         no cell of release 1.0 moved
``nets_rerouted``    2,562
===================  ========  =================================================================

2. Whole Sign-off of the Macro
==============================

``signoff run signoff/zlbp_eco.toml -j 4 --record`` ran on commit 51ffea9 (66 minutes) and wrote the 16
recorded figures of ``zlbp_eco`` to runs/signoff.csv:

::

    PASS  clocks       16 of 16 items passed, 1896 s
    PASS  gatesim      24 of 24 items passed, 3477 s
    PASS  drc          3 of 3 items passed, 3703 s
    PASS  mutants      2 of 2 items passed, 3982 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS zlbp_eco: 30 passed; not applicable: antenna, levels, faults, record

The table below sets its figures beside those of release 1.0's release run.

=========================================  ==================  ==================
Figure                                     Release 1.0         Release 1.1
=========================================  ==================  ==================
setup at SS, worst (ps)                    +26.1               +23.1
hold at SS, TT, FF, worst (ps)             +8.9 (FF)           +20.3, +13.3, +2.1
clk mean arrival SS / TT / FF (ps)         273.8 / 213.5 /     274.3 / 213.8 /
                                           182.7               183.0
clk insertion, latest late, SS (ps)        324.9               326.6
clk skew, SS (ps)                          54.3                55.3
functional port arcs, largest change       --                  1.6 ps
scan port arcs, largest change             --                  17.0 ps, open
static drop, VDD / VSS                     1.12% / 1.51%       1.12% / 1.52%
power, workload at TT (mW)                 70.5                70.7
placed cells                               122,559             123,316
registers                                  32,584              32,808
bench runs, bit-exact                      11                  12, on RTL, synthesized and routed netlist
coverage, lines / branches                 98.2% / 97.3%       98.2% / 97.3%
mutants                                    29 of 30, 18 of 20  29 of 30, 18 of 20
=========================================  ==================  ==================

The clock arrivals, insertion and skew are the own clock report's; the port arcs are the own view comparison's
(``make eco-view-compare``). The same three mutants survive as in release 1.0. The drop and power rest on the
SRAMs' assumed power and are estimates.

3. Whole Sign-off of the Pair
=============================

``signoff run signoff/zlbp_pair_eco.toml -j 4 --record`` ran on commit d15e2b1 (54 minutes), on release 1.0's
routed pair DEF (``build/pair/final.def``, unchanged) with release 1.1's views and a GDS merged anew with release
1.1's macro (``build/pair_eco/final.gds``). Its levels check read the macro's whole run of section 2. It wrote
the 15 recorded figures of ``zlbp_pair_eco`` to runs/signoff.csv (commit 7e2a905):

::

    PASS  slack        36 of 36 items passed, 21 s
    PASS  lvs          7 of 7 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 3212 s
    PASS  levels       1 of 1 items passed, 0 s
            pass zlbp | build/signoff/zlbp_eco/report.json says PASS
    SIGNOFF PASS zlbp_pair_eco: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The table below sets its figures beside those of release 1.0's pair in runs/signoff.csv. Slack is in ps, in the
functional mode.

=========================================  ==================  ==================
Figure                                     Release 1.0         Release 1.1
=========================================  ==================  ==================
setup, worst of SS / TT / FF               +24.8 (SS)          +24.0 / +123.0 / +173.2
hold, worst of SS / TT / FF                +16.2 (FF)          +79.2 / +44.9 / +16.2
static drop, VDD / VSS                     --                  0.23% / 0.25%
power, workload at TT (mW)                 141.2               141.5
bench runs, bit-exact                      6                   7, on RTL, synthesized and routed netlist
coverage, lines / branches                 97.3% / 95.4%       97.3% / 95.4%
mutants                                    29 of 30, 18 of 20  29 of 30, 18 of 20
DRC violations, LVS shorts and opens       0, 0, 0             0, 0, 0
=========================================  ==================  ==================

The worst setup path is ``u_west/nbrw_out[31]`` to the pair's port at SS and the worst hold path
``u_east/nbre_out[46]`` to its port at FF, both across release 1.1's views. The row closed on release 1.0's
views therefore closes on release 1.1's with the pair's DEF unchanged. The drop is the pair's own share, with
each macro's supply pins taken as ideal.

4. Own Checks and the Integration Run
=====================================

The own checks ran on the layout of commit 51ffea9 in the build folder (``make -k eco-targets eco-correlate
eco-pair-budgets eco-check-route eco-view-compare eco-scan-shift``, 1.5 minutes). Every one passed but the view
comparison, whose miss is listed in signoff/pending:

==========================  ==================================================================================
Check                       Result
==========================  ==================================================================================
pins and targets            0 edge pin mismatches; utilization 70.0%; SLVT 10.3%; outline 1.97:1
clock report                insertion 326.6 / 252.8 / 220.7 ps and skew 55.3 / 34.8 / 32.9 ps at SS / TT / FF
port groups, 60 ps margin   pass at every corner
edge capacitance            at most 1.01 fF, 0 of 105 over 4 fF
correlation                 at most 7.64 ps at SS, 6.68 at TT, 4.53 at FF, on 1,928 paths a corner
pair's flat budgets         setup +27.1 ps (inputs) and +32.2 ps (outputs) at SS; hold +22.3 ps or more
route check                 pass
view comparison             62 misses on ten scan ports, up to 17.0 ps (``scan_in[18]``, SS); functional ports
                            within 1.6 ps; listed in signoff/pending
scan shift                  36 of 36 chains, the longest 1,022 flip-flops
equivalence                 EQUIVALENT (``make eco-equiv``, 50 s)
==========================  ==================================================================================

The integration run (``.ci/run`` with an empty home folder) passed on a clean clone of commit 0f6a90d in 46.7
minutes. It rebuilt release 1.0 from synthesis and ran its checks, then release 1.1's function checks, the ECO,
its equivalence, scan shift and view comparison, and the pair's GDS merge. Its synthesized netlist, final DEF,
views, hand-off files and pair DEF and netlist of release 1.0 equal, byte for byte, the 14 files of the build of
commit 72672ac that release 1.0's ``make signoff`` judged, and its ECO's final DEF equals the one signed off above.

5. Not Run
==========

``make signoff`` was not run as one command from a clean checkout for release 1.1 when the runs above were made;
their parts were run in the build folder as listed above. The whole sign-off of release 1.0 (``make
signoff-1.0``) was not run again; the integration run rebuilt release 1.0's layout, views and pair byte for
byte from a clean clone (section 4).
