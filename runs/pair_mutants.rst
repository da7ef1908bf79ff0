===========================
Mutants of the Pair's Bench
===========================

.. ============================================================================
.. pair_mutants.rst : the pair's mutant survivors and the runs added for them
.. ============================================================================

1. Runs
=======

The pair's first whole sign-off run failed its mutants check with 22 of 30 mutants and 12 of 20 control mutants
caught. The check was repeated alone with ``signoff run signoff/zlbp_pair.toml --only lock,design,bench,mutants
-j 4``, first on commit b4a933a with the three runs of then, then on commit c02f943, which adds ``registers``,
``judging`` and ``floors`` (zlbp Reference Model, section 6), and last on commit 80de954, which only drops the
pending row. The RTL is unchanged, so every run drew the same 55 mutants with the same changes, and the same
three were proved equivalent and one set aside in each draw.

2. Cause
========

Sign-off draws its mutants over both instances, and the first three runs judged little inside a single lane.
No beam took two lists of the other lane with one steering code, no own list or floor decided an entry of west
lane 0, no floor word, counter or unused address was read, and no packet was longer than twelve bytes. The 16
survivors lay in exactly those parts: the ghost judge's list selection, compares, floor codes and decay, the
ring's framing and request address, the counters and the NCO trim.

3. Fix
======

The three new runs target each part and are compared exactly against the pair's model like the others. Before
writing a case, each run was tried by hand against the mutated bench of the first repeat through its ``.cmd``
file. The generator's outcome checks were seen to fail while the runs were built, for example ``lane 0 strobe
9450: 0 entries at bin 600.0`` where a tone of the next beam had moved onto the checked one, and ``lane 1 strobe
6523 bin 652: accepted by None, wanted neighbour by previous`` where a gain of two clipped the ladder.

The table below gives the survivors of commit b4a933a and the run that now catches each, as the check reported it
on commit c02f943.

====  =======  =============================================================  ===============
#     Draw     Mutant                                                         Caught by
====  =======  =============================================================  ===============
0     all      west lane 0, source A slot 0, later arrival bit held at 0      ``judging``
2     all      west lane 0, compare unit 0, neighbour hit held at 0           ``floors``
3     all      west ring, byte position not held at 15                        ``registers``
9     all      east lane 1, floor encoder, bit 4 of one leading-one position  ``floors``
18    all      east ring, request address bit 8 held at 0                     ``registers``
21    all      west lane 0, NCO trim bit 4 held at 0                          ``registers``
27    all      west lane 1, decay of bin lane 0, significand bit 6 held at 0  ``floors``
32    all      west macro, edge input mask held open                          survives
90    control  west lane 1, floor pass held off                               ``floors``
92    control  east lane 1, ignored strobe set in reset                       ``registers``
93    control  west lane 0, list selection strobe inverted                    ``registers``
95    control  west lane 0, floor of entry 3 loaded at every other entry      ``judging``
96    control  west lane 0, reset of the peak candidate                       survives
102   control  west lane 1, source A slot 0 never allocated                   ``judging``
105   control  west lane 0, source A, late take repeated                      survives
108   control  west macro, SOURCES_MISSING not zero at reset and clear        ``registers``
====  =======  =============================================================  ===============

The reasons for the three left are given in tb/README.rst, section 11.

4. Figures
==========

The figures of the three repeats are listed below.

===========  ======  ===============  ===============  =========  =====  ================================
Commit       Runs    All              Control          Step time  Bench  Verdict of the step
===========  ======  ===============  ===============  =========  =====  ================================
b4a933a      3       22 of 30, 73.3%  12 of 20, 60%    21.8 min   26 s   open, listed in signoff/pending
c02f943      6       29 of 30, 96.7%  18 of 20, 90%    11.8 min   33 s   fail: the pending row is stale
80de954      6       29 of 30, 96.7%  18 of 20, 90%    11.7 min   26 s   pass
===========  ======  ===============  ===============  =========  =====  ================================

The step time is the mutants step alone, with 4 jobs on a shared machine, and the bench time the sign-off bench
step, which builds the bench and runs every run once. The step took less time with six runs because fewer
survivors were left for the proofs to try.

5. Not Checked
==============

Only lock, design, bench and mutants were run. A whole run of the pair, which also repeats coverage and the
gate-level runs with the three new runs, was not made. The new runs were timed in Verilator only, not in the
four-state simulator.
