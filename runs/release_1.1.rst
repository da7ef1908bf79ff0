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

The ECO is laid on release 1.0's routed database by ``make eco-final``. Its five rounds are recorded in
runs/eco_flow.rst. Release 1.1 is the fifth round's layout, whose views are handed off at commit 1a07cdb, and
runs/layout_1.1.png (``make eco-picture``) shows it. The frozen check of the release run below gives:

::

    PASS  frozen       6 of 6 items passed, 310 s
            note: placement: frozen.except allows 331 changes

===================  ========  =================================================================
Figure               Count     Content
===================  ========  =================================================================
``cells_added``      1,134     224 flip-flops, clock gate copies, two leaf buffers, the copied cones
                               and hold buffers, fill left out
``cells_removed``    331       gates of the old cones that the patch left without a load, each
                               named under the frozen table's exceptions
``cells_resized``    0
``cells_moved``      0         no cell of release 1.0 moved
``nets_rerouted``    2,494
===================  ========  =================================================================

2. The Release Run
==================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of commit 1a07cdb on a new machine,
with an empty home folder and an empty build folder, and exited 0 after 2 h 14 min. It synthesized and laid out
release 1.0, made the ECO on it, wrote the views, merged the pair's GDS, ran the whole sign-off of the macro and
then of the pair at 4 cores, each with ``--record``, and then the own checks. Release 1.0's views came out equal,
byte for byte, to those committed in ``views/``, and release 1.1's to those in ``views/1.1``, as the rebuilt
check of the macro's run found. The two runs wrote their figures to runs/signoff.csv. The commits after
1a07cdb hold those rows and documents, and change no RTL, script, constraint or setting.

2.1 The Macro
-------------

The whole run of ``zlbp_eco`` took 66 minutes:

::

    PASS  clocks       16 of 16 items passed, 1464 s
    PASS  gatesim      24 of 24 items passed, 3216 s
    PASS  drc          3 of 3 items passed, 3729 s
    PASS  mutants      2 of 2 items passed, 3938 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS zlbp_eco: 30 passed; not applicable: antenna, levels, faults, record

The table below sets its figures beside those of release 1.0's release run and of the ECO's first round, whose
runs are given in section 4.

=========================================  ==================  ==================  ==================
Figure                                     Release 1.0         First round         Release 1.1
=========================================  ==================  ==================  ==================
setup at SS, worst (ps)                    +26.1               +23.1               +18.1
hold at SS, TT, FF, worst (ps)             +8.9 (FF)           +20.3, +13.3, +2.1  +20.5, +12.4, +1.3
clk mean arrival SS / TT / FF (ps)         273.8 / 213.5 /     274.3 / 213.8 /     274.2 / 213.8 /
                                           182.7               183.0               182.9
clk insertion, latest late, SS (ps)        324.9               326.6               328.0
clk skew, SS (ps)                          54.3                55.3                54.6
clock pin slew at TT (ps, sign-off)        --                  57.0                50.3
functional port arcs, largest change       --                  1.6 ps              1.6 ps
scan port arcs, largest change             --                  17.0 ps             4.6 ps
static drop, VDD / VSS                     1.12% / 1.51%       1.12% / 1.52%       1.12% / 1.53%
power, workload at TT (mW)                 70.5                70.7                70.7
placed cells                               122,559             123,316             123,362
registers                                  32,584              32,808              32,808
bench runs, bit-exact                      11                  12                  12, on RTL, synthesized
                                                                                   and routed netlist
coverage, lines / branches                 98.2% / 97.3%       98.2% / 97.3%       98.2% / 97.3%
mutants                                    29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20
=========================================  ==================  ==================  ==================

The clock arrivals, insertion and skew are the own clock report's, and the port arcs the own view comparison's
(``make eco-view-compare``). Setup falls by 5 ps against the first round, because the fifth round routes the
patch without timing and repairs the new cones' ends afterwards (runs/eco_flow.rst, section 6). The same three
mutants survive as in release 1.0. The drop and power rest on the SRAMs' assumed power and are estimates.

2.2 The Pair
------------

The whole run of ``zlbp_pair_eco`` took 56 minutes, on release 1.0's routed pair DEF (``build/pair/final.def``,
unchanged) with release 1.1's views and a GDS merged anew with release 1.1's macro (``build/pair_eco/final.gds``).
Its levels check read the macro's run of section 2.1:

::

    PASS  slack        36 of 36 items passed, 27 s
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1892 s
    PASS  drc          3 of 3 items passed, 3326 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS zlbp_pair_eco: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The table below sets its figures beside those of release 1.0's pair and of the first round's. Slack is in ps, in
the functional mode.

=========================================  ==================  =======================  =======================
Figure                                     Release 1.0         First round              Release 1.1
=========================================  ==================  =======================  =======================
setup, worst of SS / TT / FF               +24.8 (SS)          +24.0 / +123.0 / +173.2  +24.8 / +123.4 / +173.2
hold, worst of SS / TT / FF                +16.2 (FF)          +79.2 / +44.9 / +16.2    +79.4 / +45.0 / +16.1
static drop, VDD / VSS                     --                  0.23% / 0.25%            0.23% / 0.25%
power, workload at TT (mW)                 141.2               141.5                    141.5
bench runs, bit-exact                      6                   7                        7, on RTL, synthesized
                                                                                        and routed netlist
coverage, lines / branches                 97.3% / 95.4%       97.3% / 95.4%            97.3% / 95.4%
mutants                                    29 of 30, 18 of 20  29 of 30, 18 of 20       29 of 30, 18 of 20
DRC violations, LVS shorts and opens       0, 0, 0             0, 0, 0                  0, 0, 0
=========================================  ==================  =======================  =======================

The row closed on release 1.0's views therefore closes on release 1.1's with the pair's DEF unchanged. The drop
is the pair's own share, with each macro's supply pins taken as ideal.

3. Own Checks and the Integration Run
=====================================

The own checks ran at the end of the release run, on its build:

==========================  ==================================================================================
Check                       Result
==========================  ==================================================================================
pins and targets            0 edge pin mismatches; utilization 70.0%; SLVT 10.3%; outline 1.97:1
clock report                insertion 328.0 / 252.7 / 220.6 ps and skew 54.6 / 34.8 / 32.9 ps at SS / TT / FF
clock pin slew              72.0 / 52.2 / 42.4 ps at SS / TT / FF, release 1.0's figures
port groups, 60 ps margin   pass at every corner
edge capacitance            at most 1.01 fF, 0 of 105 over 4 fF
correlation                 at most 7.64 ps at SS, 6.67 at TT, 4.53 at FF, on 1,928 paths a corner
pair's flat budgets         setup +26.2 ps (inputs) and +33.3 ps (outputs) at SS; hold +23.2 ps or more
route check                 pass
view comparison             pass; functional ports within 1.6 ps, scan ports within 4.6 ps (``scan_out[17]``,
                            SS), mean ``clk`` arrival within 0.4 ps
scan shift                  36 of 36 chains, the longest 1,022 flip-flops
==========================  ==================================================================================

``make eco-compare``, which is no part of the release run, ran on the same layout rebuilt in the build folder. It
reports two port margin changes over 5 ps, ``pt_data`` setup at SS (5.5 ps) and ``pt_valid`` hold at FF (5.4 ps),
while the Liberty arcs of both groups are within 0.2 ps, for the reason given in runs/eco_flow.rst, section 8.
The miss is listed in signoff/pending.
``make eco-sim-compare`` found 0 of 32,808 registers different in 16,384 random states, and ``make eco-equiv``
proved the routed netlist equal to the patched RTL (EQUIVALENT).

The integration run (``.ci/run`` with an empty home folder) passed on a clean clone of commit 1a07cdb in 41.7
minutes, beside the release run. It rebuilt release 1.0 from synthesis and ran its checks, then release 1.1's
function checks, the ECO, its equivalence, scan shift and view comparison, and the pair's GDS merge.

4. The First Round
==================

Release 1.1 was first handed off as the ECO's first round (scripts of commit 51ffea9), whose scan ports' arcs moved
by up to 17.0 ps against release 1.0's. Its whole sign-off with ``--record`` passed on commit 51ffea9 (30 checks,
66 minutes), the pair's on commit d15e2b1 (28 checks, 54 minutes), and ``make signoff`` on a clean clone of commit
f2ace48 on a new machine exited 0 after 2 h 16 min with both levels at SIGNOFF PASS and the figures of the
recorded runs:

::

    SIGNOFF PASS zlbp_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS zlbp_pair_eco: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Every own check of that run passed but the view comparison, whose 62 failures were the scan-port misses then
listed in signoff/pending. Its figures are those of the middle columns above, and its layout is rebuilt by
checking out commit f2ace48.

5. The Release Run with the Release Bars
========================================

``make signoff SIGNOFF_FLAGS=--release`` ran as one command on a clean clone of commit 2d8e421, the commit after
the one that holds the figures of section 2, with an empty home folder and an empty build folder, and exited 0
after 2 h 15 min (8,097 s). Both whole runs applied the release bars, under which an open item fails, and
compared their figures with runs/signoff.csv without writing it. Commit 2d8e421 changes no RTL, script,
constraint or setting against 1a07cdb; its later commits add the reset check on the patched RTL to ``make ci``
and change documents.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       6 of 6 items passed, 315 s
            note: placement: frozen.except allows 331 changes
    PASS  slack        36 of 36 items passed, 768 s
    PASS  drc          3 of 3 items passed, 3944 s
    PASS  mutants      2 of 2 items passed, 4190 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zlbp_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  slack        36 of 36 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 3194 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zlbp_pair_eco: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Both reports give ``release: true`` and nothing left out. The record check, not applicable in section 2 because
that run wrote the record, passed at both levels. The figures are those of sections 2 and 3 to the last digit
given there: at the macro setup +18.1 ps at SS, hold +20.5 / +12.4 / +1.3 ps at SS / TT / FF, 1,134 cells added,
331 removed, 0 moved, 2,494 nets rerouted, drop 1.53% (VSS) and power 70.7 mW; at the pair setup +24.8 / +123.4 /
+173.2 ps and hold +79.4 / +45.0 / +16.1 ps. The rebuilt check found release 1.1's views equal to those
committed in ``views/1.1``.

The own checks that followed all passed, with the figures of section 3 to the digits given there.

The integration run (``.ci/run`` with an empty home folder) passed on a clean clone of commit 004b15f in 45.2
minutes, beside the release run. Its reset check on the patched RTL (``make eco-xreset``) gave 32 passed and 0
failed.

6. Release 1.0's Own Sign-off
=============================

``make signoff-1.0`` ran next in the same clone (commit 2d8e421), on release 1.0's database that the run of
section 5 had rebuilt, and exited 0 after 1 h 52 min (6,712 s). It ran the whole sign-off of ``zlbp`` and of
``zlbp_pair`` without flags, then release 1.0's own checks:

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 976 s
    PASS  drc          3 of 3 items passed, 3454 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS zlbp: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  slack        36 of 36 items passed, 30 s
    PASS  drc          3 of 3 items passed, 2919 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS zlbp_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

Its figures are release 1.0's: at the macro setup +26.1 ps at SS, hold +8.9 ps at FF, drop 1.51% and power
70.5 mW; at the pair setup +24.8 ps and hold +16.2 ps. The own checks passed: 0 edge pin mismatches, utilization
69.6%, SLVT 10.3%, the clock reports and port groups at every corner, correlation at most 7.64 ps, the pair's
flat budgets (setup +26.66 and +33.68 ps at SS), 36 of 36 chains of at most 924 flip-flops, and the route check.
The rebuilt check found release 1.0's views equal to those committed in ``views/``.

7. Other Draws of DRC Windows
=============================

Sign-off's DRC judges a draw of the die's windows. After the runs of sections 5 and 6, the DRC check of
release 1.1 ran alone with other draws on the same build (commit 2d8e421), each with a folder of its own:

========================================================================  =====================  ==========
Run                                                                       Result                 Time
========================================================================  =====================  ==========
``signoff run signoff/zlbp_eco.toml --only drc --seed 2``                 3 of 3 items passed    17.4 min
``signoff run signoff/zlbp_eco.toml --only drc --seed 3``                 3 of 3 items passed    17.5 min
``signoff run signoff/zlbp_pair_eco.toml --only drc --seed 2``            3 of 3 items passed    40.7 min
========================================================================  =====================  ==========

Each macro draw ran the deck on 100 of the die's 496 windows, and the pair's on 218 of 1,089. Markers in the 15
rules that stock blocks break too are not judged: 63,226 and 63,287 of them in the macro's two draws, and 119,632 in 16 such rules in the pair's. The
three ran side by side, which slowed each against a run alone.

8. Not Run
==========

No other draw of DRC windows was run for release 1.0 on commit 2d8e421; its draws of seeds 2 and 3 ran at its
release (runs/release_1.0.rst, section 4).
