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

The reasons for the three left are given in zlbp Testbench, section 11.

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

6. The Last Three Survivors
===========================

6.1 Cause
---------

The check was repeated alone on commit 72672ac with the command of section 1 and ``--out build/signoff/pair_mut``.
It left the same three survivors, now named by their place in the RTL:

.. code-block:: text

   survivor 32 (all): rtl/zlbp_nbr_link.v:41: u_west.u_link.accept stuck at 1
   survivor 96 (control): rtl/zlbp_peak.v:79: u_west.u_reset_core.u_sync.second stuck at 1 in 'if (rst) begin',
       in the logic of u_west.g_lane[0].u_lane.u_peak.candidate_peak
   survivor 105 (control): rtl/zlbp_ghost_source.v:181: '~late_taken' stuck at 1 in 'select | ~late_taken',
       in the logic of u_west.g_lane[0].u_lane.u_ghost.u_source_a.late_take

No input that the specification allows shows any of them at the pair's ports. Mutant 96 can differ only after a core
reset of one cycle, which is shorter than the 4-cycle minimum. Mutant 105 needs two headers from lane 1 within three
cycles, and a lane sends them eight or more cycles apart. Mutant 32 fills a source slot in the first cycle after a
core reset with a list that the lane's start clears before any beam can use it. The sign-off check replaces a mutant
only when its proof shows no output change with every input free, one-cycle resets included, and it settled none of
the three.

6.2 Fix
-------

No run was added, since no stimulus can tell these mutants from the design. Instead each is proved on the units
that hold its logic, under input rules that are proved or argued (zlbp Testbench, section 11). ``make
mutant-proofs`` runs the proofs below, and ``make ci`` includes it.

=====================================  ==========================================  =======  =======
Proof                                  Method                                      Result   Time
=====================================  ==========================================  =======  =======
peak unit against mutant 96            equivalence checker, mode reset, resets of  proved   8 s
                                       two cycles or more
list headers of a lane eight apart     k-induction, depth 12                       proved   1 s
late take guard never read low         k-induction, depth 12, headers four apart   proved   2 s
sources on the open link (32)          k-induction, depth 6, two links             proved   7 min
ghost unit against mutant 105          equivalence checker, mode reset             exit 2   633 s
=====================================  ==========================================  =======  =======

Each proof was also run on a bad input and failed (zlbp Testbench, section 11). The last row was the first attempt
at 105, which found no relation between the registers within its budget, so the formal tools stand in for it. The
first attempts at 32 failed in the induction step until the proof held the link registers, the slot words and the
selection in step with the designed ones, and at depth 20 the base case had not finished after 28 minutes.

6.3 Figures
-----------

The table below gives the check before the proofs, on the commit that adds the first three, and on commit 975f8a0,
which has all four and their notes. The bench and the RTL did not change, so the draw and the verdicts are the
same. Only documents changed after 975f8a0.

===========  ======  ===============  ===============  =========  =====  ==================
Commit       Runs    All              Control          Step time  Bench  Survivors
===========  ======  ===============  ===============  =========  =====  ==================
72672ac      6       29 of 30, 96.7%  18 of 20, 90%    11.6 min   24 s   32, 96, 105
a18966c      6       29 of 30, 96.7%  18 of 20, 90%    11.4 min   25 s   32, 96, 105
975f8a0      6       29 of 30, 96.7%  18 of 20, 90%    11.4 min   24 s   32, 96, 105
===========  ======  ===============  ===============  =========  =====  ==================

The sign-off check still counts the three as survivors, because its own proof takes every input free. The bars of
85% and 70% are met with them.

6.4 Not Checked
---------------

Two links between proofs are argued and not proved: the neighbour pipeline and the lane clocks between the two
proofs of 105, and in the proof of 32 the start that must follow a core reset before a lane's next ``peak_done``
and the lane clock that runs from that start.
The outer neighbour bus is taken to keep a compliant source's lists 1,024 cycles apart. The pair was not simulated
with a one-cycle reset, so mutant 96 was seen to differ only at the peak unit, in the failing equivalence job. Only
lock, design, bench and mutants were run, and no whole sign-off.
