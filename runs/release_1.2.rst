==============================
Release 1.2: Layout and Runs
==============================

.. ============================================================================
.. release_1.2.rst : new layout of the mended RTL and its sign-off
.. ============================================================================

1. The Change
=============

In releases 1.0 and 1.1 the last record of every beam left in cycle S + 4,268, S being the accepted strobe,
whatever the beam's sample delay d was. The frame's last sample reaches the pins in cycle S + d + 1,023, so the
latency from it was 3,245 - d cycles, from 3,214 to 3,245, which requirement 8 does not allow. The ingest aligns
each frame to the strobe and every later unit runs at a fixed offset from it, so nothing added d back.

Release 1.2 carries each beam's interpolated delay in the parameter queue and holds the stitcher's window step
for d cycles after the decision (commit b0645d2), so the records leave in the last n of the slot cycles
S + d + 4,261 to S + d + 4,268 and the latency from the frame's last sample is 3,245 cycles for every d. The
reference model moves the record slots the same way, and the run ``params`` gained back-to-back beams of lane 0
with d = 0, 31 and 7 (commit 9698019). The testbench counts the latency from the frame's last sample and reads d
from ``delays.hex`` in every case folder (commit 6ef8f5d). The runs that the testbench failed before the mend are
listed below, from the sign-off command's bench check on the RTL of commit 6ef8f5d.

==================  ==================================  ==================================
Level               Runs failed                         Latency from the last sample
==================  ==================================  ==================================
Macro               10 of 12                            3,222 to 3,245, spread up to 23
Pair                6 of 7                              3,227 to 3,244, spread up to 16
==================  ==================================  ==================================

On the mended RTL (commit 9698019) all 12 runs of the macro and all 7 of the pair passed with a latency of 3,245
cycles and a beam period of 1,024, and coverage was 98.2% of lines and 97.3% of branches. The new stimulus of
``params`` failed on release 1.1's RTL with 20 mismatches from cycle 54,039, where the records came d cycles early.

Release 1.1 was an ECO on release 1.0's routed database. The RTL change of release 1.2 touches the stitcher's
window, so release 1.2 takes release 1.1's patches into ``rtl/`` and ``model/`` (commit 4916f3a) and is laid out
anew from synthesis by the flow of release 1.0. The ECO's patches, scripts and make files stay in ``eco/``,
outside the build and CI; they run at commit 0eabafd.

2. The Layout
=============

The flow ran to GDS in about ten minutes on 4 threads. The first layout (run 1) routed with no violation and met
setup and hold, but the port group check (``make targets``) missed its 60 ps setup target on the neighbour inputs
at SS:

::

    group        side  ports   setup (ps)    hold (ps)
    nbrw_in        in     48         28.8         86.5  FAIL setup under 60
    nbre_in        in     48         23.9         97.8  FAIL setup under 60

Their hold at FF was 27.7 and 29.3 ps against the route margin of 5 ps. Each such input carried two or three delay
cells: on ``nbre_in[38]`` a BUFx2 and two HB3 cells, 195 ps at SS and 77 ps at FF, where without them hold at FF
missed by 37 ps. A two-corner session of the flow, with the mean-arrival reference that layout uses, gave 33.4 ps
of hold at FF on that input, so the reference was not the cause. The cells overshot by about 35 ps at FF, which
costs three times as much setup at SS.

Keeping the placement and global route hold repairs off these nets (run 2) moved the cells to the repair on
extracted wires, which overshot the same way (``nbre_in`` 23.6 ps). The ECO stage on the routed database
(``flow/eco.tcl``), which times FF alone as sign-off does, now first gives each delay cell on a neighbour input
path the smallest delay cell that keeps the input's hold at FF within the route margin, and routes the changed
cells' nets again (commit e4a2e7a):

::

    ff hold wns before 5.00
    ff hold wns after the trim 4.53, 109 delay cells made smaller

===============  ==================  =================  ==================  =================
Group            Setup at SS, run 1  Setup at SS, trim  Hold at FF, run 1   Hold at FF, trim
===============  ==================  =================  ==================  =================
``nbrw_in``      28.8 ps             87.2 ps            29.3 ps             9.8 ps
``nbre_in``      23.9 ps             72.3 ps            27.7 ps             8.8 ps
===============  ==================  =================  ==================  =================

Of the 109 cells, 88 went from HB3 to HB1. The router reported no violation after the trim.

The clock report also shows the latest west and east input register after the earliest output register, by
+2.1 ps at SS, +1.7 at TT and +4.9 at FF, where release 1.0 had them 2.4, 3.7 and 2.6 ps before. The late inputs
are three runs of ``nbre_in`` (296.6 to 299.5 ps at SS) whose branch buffers hang on a late net one level up
their leaf, and the early outputs a run of ``nbre_out`` at 297.4 ps. A trial with the weaker BUFx4f on the output
runs (not committed) gave +1.8, +1.5 and +6.0 ps, a skew of 53.0 ps and less port margin, and one with the
stronger BUFx16f on the input runs +4.6, +5.3 and +8.0 ps, since each placement moves the late and early runs
elsewhere. Neither was taken.
The rule stays unmet (section 5).

The layout of commit e4a2e7a gave the figures below from the project's own checks. Releases 1.0 and 1.1 are
given for comparison (runs/release_1.1.rst).

===========================================  ======================  ======================
Figure                                       Release 1.2             Release 1.1
===========================================  ======================  ======================
Placed logic cells                           124,253                 122,559 (release 1.0)
Hold cells                                   4,512                   5,161 (release 1.0)
Utilization                                  70.2%                   69.6% (release 1.0)
SLVT share                                   9.5%                    10.3% (release 1.0)
Insertion of ``clk``, SS / TT / FF           342.8 / 271.7 / 234.9   328.0 at SS
Skew of ``clk``, SS / TT / FF                49.5 / 40.7 / 37.1      54.6 at SS
Least port margin at SS                      72.3 ps (``nbre_in``)   74.7 ps (``nbrw_in``, release 1.0)
Longest scan chain                           933                     1,022
Model correlation, SS / TT / FF              8.97 / 7.65 / 5.64 ps   7.64 / 6.67 / 4.53 ps
Pair flat budgets, setup at SS               +22.5 ps (inputs)       +26.2 ps (inputs)
===========================================  ======================  ======================

3. Own Checks
=============

The own checks ran in the build folder on the layout of commit e4a2e7a, which a clean rebuild repeats byte for
byte (the DEF of a second build folder was equal). Every one passed.

==========================  ==================================================================================
Check                       Result
==========================  ==================================================================================
``make targets``            pins 0 mismatches of 210 edge pins; utilization 70.2%, outline 1.97:1, SLVT 9.5%;
                            insertion and skew within 380 and 60 ps; every port group at least 60 ps of setup
                            at every corner; edge input capacitance at most 0.86 fF
``make check-route``        pass
``make clock-slew``         pass at SS, TT and FF
``make scan-shift``         36 of 36 chains, the longest 933 flip-flops, 1,189 shift cycles
``make equiv``              EQUIVALENT, the routed netlist against the RTL with the scan controls held low
``make pair-check``         no router marker on the pair routed on the new views
``make pair-budgets``       pass: setup +22.54 ps (inputs) and +42.87 ps (outputs) at SS, hold +22.81 ps or
                            more at every corner
``make correlate``          pass: at most 8.97 ps at SS, 7.65 at TT, 5.64 at FF on 1,928 paths a corner
==========================  ==================================================================================

The sign-off command's slack, electrical, power, ir and clocks checks, run alone on the same layout (``--only``,
its own folder), passed with setup +30.4 ps at SS, hold +3.5 ps at FF and 70.7 mW. The worst hold is inside the FFT
(stage 1's ``held_n[1]`` to ``read_word[52]`` of lane 1), and the trimmed inputs keep +6.3 ps or more.

The view comparison of release 1.1 (``scripts/compare_views.py --reference views/1.1 --views build/zlbp/views
--clock-reports build/targets``) fails on the new layout: 151 pins have other shapes of
their own wire, the tables of the neighbour outputs differ by up to 750 ps at their largest loads, where smaller
cells now drive some of them (``nbre_out[35]`` takes at most 23.04 fF, against 92.16 fF), and the mean ``clk``
arrival is 17.6 ps later at SS. Release 1.2 is therefore no drop-in for release 1.1's views, and the level above
times again on the new ones (Zumbrota-LBP Integration Datasheet, section 15).

4. The Release Run
==================

``make signoff SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of commit d660e27, with empty build and
home folders and the environment cleared but for the tool paths, and exited 0 after 7,801 s (2 h 10 min). It
synthesized and laid out the macro, wrote the views, laid out the pair on them, ran the whole sign-off of the
macro and then of the pair at 4 cores, each with ``--record``, and then the own checks. The routed DEF came out
byte for byte equal to that of the build folder in which the runs of section 2 were made, and the views equal to
those committed in ``views/``, as the rebuilt check found. The commits after d660e27 hold records and documents.

4.1 The Macro
-------------

The whole run of ``zlbp`` took 69 minutes and gave SIGNOFF PASS with 29 checks passing; frozen, antenna, levels,
faults and record did not apply.

::

    PASS  slack        36 of 36 items passed, 1082 s
    PASS  clocks       16 of 16 items passed, 1963 s
    PASS  ir           2 of 2 items passed, 2747 s
    PASS  drc          3 of 3 items passed, 3894 s
    PASS  mutants      2 of 2 items passed, 4111 s
    SIGNOFF PASS zlbp: 29 passed; not applicable: frozen, antenna, levels, faults, record

==========================================  ====================================================
Figure                                      Value
==========================================  ====================================================
Setup at SS                                 +30.4 ps
Hold at SS, TT, FF                          +34.2, +18.2, +3.5 ps
Port registers against the mean, SS         29.7 ps at most (``u_link.nbre_out[32]``), bound 34.7
Clock pin slew at TT                        43.4 ps, bound 60
Drop                                        1.12% on VDD, 1.29% on VSS
Power, workload at TT                       70.7 mW
Latency from the frame's last sample        3,245 cycles in every run, spread 0
Beam period                                 1,024 cycles
Coverage                                    98.2% of lines, 97.3% of branches
Mutants                                     29 of 30, 18 of 20 (survivors 16, 102 and 106)
DRC                                         0 violations on 100 of 496 windows; 62,114 markers in 14
                                            stock rules, not judged
LVS                                         0 shorts, 0 of 132,359 nets open
==========================================  ====================================================

The worst hold at FF is lane 1's FFT stage 1, ``held_n[1]`` to ``read_word[52]``.

4.2 The Pair
------------

The whole run of ``zlbp_pair`` took about 55 minutes and gave SIGNOFF PASS with 28 checks passing; frozen, antenna,
rebuilt, goals, faults and record did not apply.

::

    PASS  mutants      2 of 2 items passed, 2024 s
    PASS  drc          3 of 3 items passed, 3288 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS zlbp_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

==========================================  ====================================================
Figure                                      Value
==========================================  ====================================================
Setup at SS                                 +21.4 ps
Hold at SS, TT, FF                          +65.8, +35.7, +18.3 ps
Drop                                        0.24% on VDD, 0.26% on VSS (bound 1%)
Power                                       141.5 mW
Latency and beam period                     3,245 and 1,024 cycles
Mutants                                     29 of 30, 18 of 20 (survivors 33, 96 and 105)
DRC                                         0 violations on 218 of 1,089 windows
==========================================  ====================================================

4.3 Own Checks
--------------

The own checks at the end of the run gave the figures of section 3 again: every port group 72.3 ps or more at SS,
the pair's flat budgets +22.54 ps (inputs) and +42.87 ps (outputs) at SS, correlation within 15 ps, 36 of 36
chains, the route check and the clock slew at every corner passing.

4.4 The Release Bars
--------------------

``make signoff SIGNOFF_FLAGS=--release`` ran as one command on a clean clone of commit e49bb94, which holds the
figures of section 4 in runs/signoff.csv. The macro's run gave SIGNOFF PASS with 30 checks, the record check
among them (18 of 18 items within their bounds), ``release`` true and nothing left out. The pair's run gave SIGNOFF
PASS with 29 checks, the record check included, setup +21.4 ps and hold +18.3 ps. The own checks that follow
passed with the figures of section 3, and the run exited 0 after 9,612 s (2 h 40 min), slower than section 4's
because an integration run shared the machine.

5. Not Run and Open
===================

Every run of this record ended. DRC ran on 100 of the macro's 496 windows
and 218 of the pair's 1,089, the seeds' default draws, and on no other draw. The latest west and east input
register comes after the earliest output register (section 2), and hold at FF is +3.5 ps, under the route margin
of 5 ps.
