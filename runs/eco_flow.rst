=====================================
Release 1.1: the FLOOR_MIN ECO Layout
=====================================

.. ============================================================================
.. eco_flow.rst : the ECO on release 1.0's routed database
.. ============================================================================

1. Flow
=======

The ECO is made on release 1.0's routed database (``build/zlbp/final.odb``), whose scripts and results are left as
they are. The make targets below run in order, each from the results of the one before, with 4 layout threads.

=====================  ===================================================================  ==================
Target                 Step                                                                 Run time
=====================  ===================================================================  ==================
``eco-synth``          synthesis of the patched RTL with the project's script               26 s
``eco-patch``          unit table, and the cone patch for the database and the netlist      3 min 40 s
``eco-layout``         patch, scan stitch, placement in the fill, incremental routing       about 20 s
``eco-repair``         repair of the new cones' ends on extracted wires, fill               about 70 s
``eco-final``          netlist, DEF, SPEF and GDS by release 1.0's final stage              11 s
``eco-compare``        port groups and clock against release 1.0 at SS, TT and FF           50 s
``eco-view-compare``   timing views of the ECO and their arcs against release 1.0's         35 s
``eco-frozen``         the [frozen] table of ``signoff/zlbp_eco.toml`` from the two DEFs    5 s
=====================  ===================================================================  ==================

A fresh synthesis maps 33 units differently from release 1.0, of which only 6 hold a changed or new register
(``build/eco/synth/units.txt``), so the ECO's synthesized netlist is release 1.0's with the same cone patch.
``eco/cone_patch.py`` finds the changed registers by simulating both netlists in 16,384 random states and again
with each bus at the cone ends counted through its low 12 bits. That found the 16 judge registers
``candidate[*].floor_q``. The 66 registers of the read data, the acknowledge error and the refused flag change
only for the FLOOR_MIN offsets, which the simulation did not hit, and are named in ``eco/eco.mk`` from the plan.
The cones of the 224 new and 82 changed registers are copied from the fresh netlist (737 gates). They reuse
179 nets of release 1.0's gates with the same function on the same nets whose outputs the routed netlist still
computes alike, and the old data cones are swept.

The FLOOR_MIN registers load through the hold multiplexer that synthesis gave them, on ungated leaves, as the
RATIO registers beside them do, so no clock gate was added for them. Each new queue and judge register takes a
copy of its RATIO sibling's clock gate, with the same enable, the test enable on the same scan_en branch and the
same clock leaf, two drives stronger in SLVT. Sharing the gates themselves, which drive their registers without a
tree, made those registers 14 ps later and the skew at SS 68.6 ps. The new flip-flops are ``SDFHx1``, each
stitched behind its sibling in the sibling's chain.

No new sink goes on a clock net whose subtree reaches a port register, scan ports included. Where the gate's
own leaf is such a net, its copy and the FLOOR_MIN registers take the least loaded leaf for its drive at the
same depth below the same gate, within a reach that widens from 25 um to 200 um, with 3 new sinks per leaf at
most. New loads on a port register's output or on a net between it and its port go behind a split buffer.

New cells are placed in the fill. Each ends on the right edge of a fill cell or of a swept gate's place, and a
fill cell under its left edge takes the narrower master of the width left, at the same origin. After the repair
every gap that new fill closes is filled again, and a fill cell of release 1.0 on its left is widened at its
origin where that closes the gap.

2. Results of the First Round
=============================

The figures below are from the ECO run of commit 57ade55 (``build/eco``), with release 1.0's from its own
final database.

=========================================  ==================  ==================
Figure                                     Release 1.0         ECO
=========================================  ==================  ==================
setup at SS, worst / total (ps)            +16.2 / 0           +10.9 / 0
hold at SS, TT, FF, worst (ps)             +24.2, --, +8.3     +23.5, +13.8, +3.1
new cones' ends: setup SS, hold FF (ps)    --                  +10.9, +13.7
clk mean arrival SS / TT / FF (ps)         273.8 / 213.5 /     274.3 / 213.8 /
                                           182.7               183.0
clk insertion, latest late, SS (ps)        324.9               326.6
clk skew, spread of registers, SS (ps)     54.3                55.3
cells added, fill aside                    --                  1,088
cells removed (gates, fill)                --                  331, 1,534
cells resized (all fill), moved            --                  39, 0
nets rerouted by the patch                 --                  1,939
router violations                          0                   0
scan shift, 36 chains                      pass                pass, longest 1,022
=========================================  ==================  ==================

Release 1.0's slack is its route stage's report; the ECO's is the repair stage's, in one session of the
three corners on extracted wires. Before the repair the copied cones missed setup at SS by 141.4 ps and hold at
FF by 3.8 ps. The Liberty arcs of every functional port group (adc, nbr, pt, ring and both resets) are within
1.6 ps of release 1.0's at each corner, the largest on ``nbre_in`` at SS. The slack of ``pt_data`` in
``scripts/port_margin.tcl`` moves by 5.5 ps at SS, because the output budget is counted from the register at
the mean arrival, which moved by 0.5 ps to another register with another common clock path. The data paths
are the same to 0.2 ps.

The equivalence script proves both the patched synthesized netlist (files.synth, ``make eco-equiv-synth``, 49 s)
and the routed ECO netlist with its chains stitched (``make eco-equiv``, 40 s) equal to the patched RTL, on
4 threads with the fresh synthesis' stages as hints. ``make eco-sim-compare`` finds no register of the routed
netlist that takes another next state than in files.synth in 16,384 random states. Both checks failed on the
netlists of an earlier patch, which had reused 8 nets of gates that layout had rebuilt under their names, so
that three judge registers of lane 1 took other data: the equivalence ended undecided (exit 2) after
17 minutes, with paired registers that differed in its runs, and the comparison named one of the three.

``signoff run signoff/zlbp_eco.toml --only timing,frozen`` passed all nine checks it ran on this layout
(21.5 minutes, 4 jobs). Its figures are given below, slack in ps in the functional mode.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup slack            +23.1       +158.4      +201.4
hold slack             +20.3       +13.3       +2.1
=====================  ==========  ==========  ==========

It counts 1,088 cells added, 331 removed, none resized or moved and 2,562 nets rerouted, fill left out.

3. Second Round
===============

3.1 Causes
----------

The first round missed two targets. Its new fill cells were 1,012, which the sign-off goal does not count
(``signoff`` 1.6d counts 1,088 cells added, fill left out) but which would take the ECO to 2,100 cells if fill
were counted. The scan ports' Liberty arcs moved by up to 17.0 ps at SS.

The fill came from the placement. A new cell took the start of a run of fill cells and removed every fill cell
that it touched, so the part of the last one that it did not cover was left as a gap, and so was the place of
every swept gate that no new cell filled exactly. The filler placement then closed 959 gaps in the patch
stage, and the repair added more.

The arc of ``scan_in[18]`` moved because its first register, ``g_lane[1].u_lane.u_queue.ratio_entry[2][13]``,
hangs on ``clockgate$_24``, whose leaf ``clkbuf_leaf_24_g_lane_1__u_lane__2832_`` took 15 gate copies: the leaf
search admitted no other leaf within 25 um and then kept the gate's own leaf. The leaf's load went from 17 pins
and 37.0 fF to 32 pins and 75.0 fF, and the register's clock from 302.4 ps to 324.9 ps at SS. The arcs of
``scan_out[18]`` moved by 3.6 ps through four new sinks on ``clkbuf_leaf_112_g_lane_0__u_lane__2832_``, which
drives the leaf of the chain's last register, a net that the first round's check did not see since it looked at
the leaf alone. The rest of ``scan_out[18]`` and all of ``scan_out[22]`` and ``scan_out[24]`` came from wires of
release 1.0 on the scan paths that the ECO left as they were, whose capacitance rose by up to 2.3 fF from new
cells and wires beside them (``report_checks -format full_clock_expanded``, SS, on both final databases):

::

    release 1.0:  4   13.3   47.9  516.6 ^ rebuffer10745/Y (INVx2_ASAP7_75t_SL)
    first round:  4   15.6   52.4  521.4 ^ rebuffer10745/Y (INVx2_ASAP7_75t_SL)

3.2 Fix
-------

The leaf search and the fill placement of section 1 are the fix. The scan arcs were measured by ``make
eco-view-compare`` after ``make eco-final`` of commit 07ed6de. The slack is the repair stage's, on extracted
wires. Cell counts come from ``signoff run signoff/zlbp_eco.toml --only frozen,goals --out
build/signoff/eco2_frozen`` and, for fill, from a comparison of the two DEFs.

=========================================  ==================  ==================  ==================
Figure                                     Release 1.0         First round         Second round
=========================================  ==================  ==================  ==================
cells_added (sign-off, fill left out)      --                  1,088               1,144
cells_removed, cells_resized, cells_moved  --                  331, 0, 0           331, 0, 0
nets_rerouted (sign-off)                   --                  2,562               2,559
hold buffers of the repair                 --                  73                  129
new fill cells                             --                  1,012               333
fill cells removed, resized                --                  1,534, 39           983, 452
setup at SS, worst (ps)                    +16.2               +10.9               +5.7
hold at SS, TT, FF, worst (ps)             +24.2, --, +8.3     +23.5, +13.8, +3.1  +23.9, +13.6, +2.1
clk mean arrival SS / TT / FF (ps)         273.8 / 213.5 /     274.3 / 213.8 /     274.4 / 213.9 /
                                           182.7               183.0               183.0
clk insertion, latest late, SS (ps)        324.9               326.6               328.7
clk skew, spread of registers, SS (ps)     54.3                55.3                54.7
largest scan_in arc change, SS (ps)        --                  17.0                9.8
largest scan_out arc change, SS (ps)       --                  11.1                9.9
clk clock tree arc change, SS (ps)         --                  1.7                 3.7
router violations                          0                   0                   0
=========================================  ==================  ==================  ==================

The arcs of every functional port group are within 2.4 ps of release 1.0's at each corner, the largest on
``nbrw_out`` at SS. ``make eco-equiv`` proved the routed netlist of this layout equal to the patched RTL (exit 0),
``make eco-sim-compare`` found no register that differs from files.synth in 16,384 random states, and ``make
eco-scan-shift`` passed all 36 chains.
``scan_in[18]``'s first register is now clocked at 305.1 ps at SS, 2.7 ps after release 1.0. The leaf of its
gate keeps its 17 pins, and ``scan_out[18]``, ``[22]`` and ``[24]`` are within 5 ps at every corner. Logic cells
and fill cells added are 1,477 together, under 1,500 also with fill counted.

Two further steps were tried and not kept. Pricing a place within 1 um of the wires of port paths and of port
registers' clock nets at 20 um more distance brought the largest ``scan_in`` change to 8.2 ps, but the copies moved and the
``clk`` clock tree arc changed by 11.1 ps, with ``scan_out[19]`` at 10.6 ps. Placing each copy halfway from its
leaf's buffer instead of its gate made the latest register 332.6 ps and hold at FF +0.7 ps.

4. Third Round
==============

The third round tried two changes to the patch stage on commit 5a6f3af, each laid out in a build folder of its
own (``build/eco3``, ``eco3b``, ``eco3c`` and ``eco3d``, in the order of the table below), from release 1.0's
final database through the views, with 4 threads. No layout of the third round was better on the scan arcs than the
second round's without being worse elsewhere, so none was kept. The
tried scripts are not committed.

The first change leaves out a copied gate that repeats a gate of release 1.0, the same symmetric function (AND,
OR, NAND, NOR, XOR, XNOR) on the same nets, and gives its loads that gate's net. The copy ``eco2228`` (AND4 of
``block_count[4]`` to ``[7]`` of lane 0) repeats ``_2099_`` with its inputs in another order, and it was the one
new load on ``scan_out[16]``'s last register that needed the split buffer. Eighteen copies repeat a gate in this
way, and reusing all of them made the setup repair insert about 110 buffers more, because the held gates of
release 1.0 cannot be sized. The last layout of the table reuses only the one on a port path.

The second change lowers the global router's capacity by 0.8 on M2 to M5 over the box of every wire of a scan
port path or a scan port register's clock net shorter than 40 um (97 of 313 nets), to keep new wires off them.
Incremental routing then left an overflow of 374, and the global router rerouted the nets around the congestion
with the new ones. A version by wire segment, at 0.5 on the segment's layer and the ones next to it, left an
overflow of 2,664. The wire of ``scan_in[18]`` from ``rebuffer6377`` to its first register runs 45 um on M5 to
M7, so the box version left it out. Its load rose from 5.98 fF to 7.18 fF, and the register's SI from 194.6 ps
to 203.1 ps at SS.

The table below gives the largest change at SS of each scan port over 5 ps, in ps, from
``scripts/compare_views.py`` against release 1.0's views. A port not named stays within 5 ps. Setup and hold are
the repair stage's, on extracted wires. Cells are counted from the two final DEFs.

=========================  ==============  ==============  ==============  ==============  ==============
Figure                     Round 2         Reuse all,      Reuse all,      Reuse all,      Reuse on port
                                           box guard       segment guard   no guard        path, box guard
=========================  ==============  ==============  ==============  ==============  ==============
scan_in[18]                9.44            9.82            7.63            5.87            8.51
scan_in[21]                9.78            5.97            9.53            5.94            7.88
scan_out[16]               9.93            --              --              --              --
scan_out[17]               6.71            5.71            7.85            --              5.11
scan_out[19]               5.32            --              5.10            7.89            --
other scan ports           --              --              [15], [28]      [18], [22]      --
view comparison failures   32              17              32              15              16
largest functional arc     2.44            2.56            2.38            2.55            2.30
setup at SS, worst         +5.7            +10.9           +14.0           +12.8           +7.3
hold at FF, worst          +2.1            +2.4            +2.2            +2.4            +1.8
hold at TT, worst          +13.6           +13.7           +13.6           +13.7           +13.1
logic cells added          1,144           1,232           1,287           1,261           1,143
new fill cells             333             422             493             488             337
clk mean arrival SS        274.4           274.5           274.4           274.5           274.4
clk skew / insertion SS    54.7 / 328.7    55.0 / 328.8    54.6 / 329.0    55.0 / 328.6    54.8 / 328.8
=========================  ==============  ==============  ==============  ==============  ==============

The last column removes the misses of ``scan_out[16]`` and ``scan_out[19]`` and halves the failures, but hold at
FF falls from +2.1 ps to +1.8 ps and the cells added with fill rise from 1,477 to 1,480, so it was not kept. The
two layouts with all gates reused differ only in the guard, and the guard moved the misses from ``scan_out[19]``
to ``scan_in[18]`` and ``scan_out[17]`` rather than lowering them, so it is no fix as it stands. Equivalence,
the random-state comparison, the scan shift and the sign-off were not run on any of these layouts. The reuse on
port paths alone, without the guard (``build/eco3f``), moved ``scan_in[21]`` by 10.33 ps, ``scan_in[18]`` by
8.07 ps, ``scan_out[24]`` by 7.05 ps and ``scan_out[17]`` by 6.02 ps at SS, with 25 failures, setup +6.8 ps at
SS and hold +2.2 ps at FF, so it was not kept either.

5. Fourth Round
===============

5.1 Cause
---------

The second round's whole sign-off failed its clock slew limit at TT (87.2 ps at
``u_regs.floor_min_value[0][4]``, 190 pins over 60 ps). Its leaf search let each FLOOR_MIN register take a leaf up to
200 um from its sibling, at most 3 new sinks a leaf. Lane 1, patched first, filled the five leaves near the RATIO
registers, so lane 0 went to ten leaves between y = 196 and 255 um, and its registers were placed beside their
siblings and cones, 66 to 107 um from those leaves' buffers. Even a short branch costs much at TT. In the second
round's layout, three FLOOR_MIN registers up to 19.5 um from ``clkbuf_leaf_9_clk`` raised that leaf's worst slew
from 36.9 ps to 49.8 ps and its registers' clock by 6 ps.

5.2 Change
----------

The fourth round starts from the second round's scripts (fill placement, leaf rules for the gate copies, refill)
and changes three things in the patch stage.

The new registers without a clock gate, which are the FLOOR_MIN registers, get one leaf buffer a bus
(``eco_leaf_0`` and ``eco_leaf_1``, ``BUFx12f_ASAP7_75t_SL``). Its leaf is found by the leaf search of section 1 from
the centre of the bus's siblings, and is ``clknet_leaf_8_clk`` for both buses, which reaches no port register and
has the lowest load for its drive within 25 um. The registers are placed beside their siblings as before, and the
buffer a quarter of the way from the leaf's buffer towards them. The existing leaves then take one buffer pin each
instead of 16 registers. A ``BUFx6f`` placed at the registers' centre made them the latest registers (332.0 ps at
SS) and moved the clk clock tree arc (``max_clock_tree_path``) by 6.8 ps. The ``BUFx12f`` there still moved it
by 5.4 ps, because its 18 um input branch was the slowest of the leaf, and the placement near the leaf's buffer
brought the arc to 3.7 ps. In a trial swap on the ``BUFx12f`` layout, a ``BUFx16f`` or ``BUFx24`` made the
registers later still (332.7 and 337.3 ps late at SS against 330.5 ps).

A copied gate that repeats a gate of release 1.0 on a port register's output, with the same symmetric function on
the same nets, is left out and its loads take that gate's net. This is the third round's reuse on port paths
(section 4). It leaves out one copy, ``eco2228``, whose split buffer on ``block_count[4]`` moved ``scan_out[16]``
by 9.9 ps.

The leaf search prices a leaf's distance from the new sink at one load unit per 10 um. Lane 1's queue gate copies
must leave their gates' leaf, which clocks ``scan_in[18]``'s first register, and the leaves near the gates also
drive buffers, so they are no candidates. With the load alone, 10 of the 15 copies took leaves whose buffers lay
65 to 98 um away, and the leaf of the copy of ``u_queue.clockgate$_29`` (``clknet_leaf_82_g_lane_1__u_lane__2832_``,
90 um) ran beside ``scan_in[21]``'s ``net6381`` (0.6 fF). With the distance priced, the farthest copy lies 71 um
from its leaf's buffer, and ``net6381`` gains 0.2 fF in all. Letting a leaf within 25 um take 6 new sinks instead of 3
changed none of these copies, since no candidate lies that near.

``make eco-clock-slew`` (``scripts/clock_slew.tcl``) is the new own check. It reads the final database and its
SPEF in the layout tool, one corner a session, and bounds the worst slew at any register's or clock gate's clock
pin, the skew (spread of the midway arrival) and the insertion (latest late arrival) of clk. Sign-off bounds the
slew at TT at 60 ps. The SS and FF bounds scale 60 ps by release 1.0's worst slew at that corner against TT's,
that is 82.8 ps and 48.7 ps. Release 1.0 passes with 72.0, 52.2 and 42.4 ps. On the second round's layout, rebuilt
from commit 6edfe14 byte for byte, the check failed at every corner, with 85.3 ps at TT on
``u_regs.floor_min_value[0][4]`` and 190 of 32,808 pins over, the pin and count of the sign-off run, 1.9 ps under
its figure. On the first round's layout, rebuilt from commit d15e2b1's scripts (``build/eco4r1``, the released
DEF byte for byte), it passed with 59.1 ps at TT on ``floor_min_value[1][14]`` and ``[0][8]``, where sign-off found
56.99 ps on the first of them. On the fourth round's layouts it read 52.2 ps, where sign-off found 50.3 ps, so
its figures lie within about 2 ps of sign-off's either way.

5.3 Results
-----------

Five layouts were made from release 1.0's final database through the views, each in a build folder of its own
(``build/eco4b`` to ``eco4f``), with 4 threads, one after the other as the changes above were added. The first
(``eco4b``) had the leaf buffers at the registers' centre in ``BUFx6f``. The second (``eco4c``) added the gate
reuse and the ``BUFx12f``, and the third (``eco4d``, commit b19aa58) placed the buffers near the leaf. The fourth
(``eco4e``) tried 6 new sinks on a near leaf, and the fifth (``eco4f``, commit 8de11f5) priced the distance and is
the kept layout. The second round's layout was rebuilt in ``build/eco4a`` and the first round's in
``build/eco4r1``, for the clock check. The table below holds three of them against the first and second rounds.
Scan arcs are the largest change at SS of each scan port over 5 ps, from ``make eco-view-compare``, with a port not
named within 5 ps. Slack is the repair stage's on extracted wires. Clock figures are from ``make eco-clock-slew``,
and cells from ``eco/frozen_except.py`` on the two final DEFs. First round figures are those of sections 2 and 8
(its other four ports are ``scan_in[32]``, ``scan_out[18]`` at 11.1 ps, ``[22]`` and ``[24]``), with its clock
figures from the rebuilt layout.

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         Round 1         Round 2         Reuse,          Buffer near     Kept: distance
                                                               BUFx12f         the leaf        priced
=============================  ==============  ==============  ==============  ==============  ==============
scan_in[18]                    17.0            9.44            5.91            --              --
scan_in[19]                    over 5          --              --              --              --
scan_in[21]                    over 5          9.78            8.75            7.98            5.21
scan_out[15]                   --              --              6.66            --              --
scan_out[16]                   over 5          9.93            --              --              --
scan_out[17]                   over 5          6.71            6.82            5.69            5.71
scan_out[19]                   over 5          5.32            --              --              5.80
other scan ports               four more       --              --              --              --
view comparison failures       62              32              18              12              7
clk clock tree arc, SS         1.7             3.7             5.4             3.7             3.3
largest functional arc         1.6             2.44            2.44            2.28            2.13
setup at SS, worst             +10.9           +5.7            +5.8            +10.1           +10.9
hold at SS, TT, FF, worst      +23.5, +13.8,   +23.9, +13.6,   +23.7, +14.3,   +23.8, +12.9,   +23.9, +14.1,
                               +3.1            +2.1            +2.8            +1.6            +2.5
clock pin slew SS / TT / FF    82.1 / 59.1 /   109.1 / 85.3 /  72.0 / 52.2 /   72.0 / 52.2 /   72.0 / 52.2 /
                               47.6            74.0            42.4            42.4            42.4
clk skew SS / TT / FF          55.3 / 34.8 /   54.7 / 36.3 /   55.9 / 36.8 /   54.7 / 34.8 /   54.7 / 34.8 /
                               32.9            32.9            32.9            32.9            32.9
clk insertion SS               326.6           328.7           330.5           328.7           328.3
clk mean arrival SS / TT / FF  274.3 / 213.8   274.4 / 213.9   274.3 / 213.9   274.3 / 213.9   274.2 / 213.8
                               / 183.0         / 183.0         / 183.0         / 183.0         / 182.9
logic cells added              1,088           1,144           1,152           1,151           1,136
new fill cells                 1,012           333             341             347             342
=============================  ==============  ==============  ==============  ==============  ==============

The first try (``eco4b``) left six scan ports over 5 ps, ``scan_out[16]`` at 9.73 ps the largest, with a skew at
SS of 57.2 ps. The fourth (``eco4e``) moved no gate copy but other routes, and left five ports over 5 ps
(``scan_out[19]`` at 8.59 ps, 21 failures) with hold at FF +3.3 ps, so it was not kept.

The kept layout holds the slew of every clock pin at release 1.0's figures, with the FLOOR_MIN registers no longer
among the worst, and leaves three scan ports over 5 ps, all at SS alone: ``scan_out[19]`` by 5.80 ps,
``scan_out[17]`` by 5.71 ps and ``scan_in[21]`` by 5.21 ps. Its insertion at TT and FF is 252.7 and 220.6 ps.
Logic and new fill cells are 1,478 together.

The ports left miss through wires that the ECO did not route. Their paths' wires are those of release 1.0, shape for
shape, but new or moved neighbours raised their capacitance. ``net6380`` of ``scan_in[21]`` lost ``_0990_`` and
``_0989_`` (1.1 fF) and gained ``eco_split_8_out`` and three nets of release 1.0 (1.4 fF), and ``load_slew6268``'s
output on ``scan_out[19]``'s path rose from 12.1 fF to 13.4 fF, 0.6 fF of it from ``u_regs._0114_``. The clock of
``scan_out[17]``'s register, ``u_regs.ratio_value[1][0]``, hangs on ``clknet_leaf_15_clk``, which no new sink loads
but whose wire the router changed (4.9 fF to 6.1 fF).

``make eco-equiv`` proved the routed netlists of the layouts of commits b19aa58 and 8de11f5 equal to the patched
RTL (EQUIVALENT, exit 0, about 45 s each), ``make eco-scan-shift`` passed all 36 chains on both, and the router left
no violation. ``make eco-compare`` on the kept layout reports two port margin misses, one fewer than the second
round (``pt_data`` setup at SS 5.4 ps higher, ``pt_valid`` hold at TT 5.6 ps lower), for the reason given in
section 8, while the Liberty arcs of both groups are within 0.22 ps.

``signoff run signoff/zlbp_eco.toml --only clocks,frozen,goals -j 4`` ran on the layouts of commits b19aa58
(``--out build/signoff/eco4_d``, 24 minutes) and 8de11f5 (``build/signoff/eco4_f``, 19 minutes), each as
``build/eco``. The figures below are from the second run. Its clocks check passed all 16 items, and its frozen
check all 6. The goals ``cells_added`` and ``cells_moved`` passed, but the goals check ended in error, because four
goals of the shared configuration (``bench_beam_cycles``, ``bench_max_latency_cycles``, ``latency_spread_cycles``
and ``die_area_um2``) take figures from checks that these runs left out. The first run gave the same verdicts.

=========================================  ==================  ==================
Figure                                     Sign-off            Own check
=========================================  ==================  ==================
clock pin slew at TT (ps)                  50.3                52.2
clk skew (ps)                              56.6                54.7 at SS
port skew at SS (ps, at most 34.7)         33.0                --
cells added, removed, resized, moved       1,136, 331, 0, 0    1,136, 331, --, 0
nets rerouted                              2,540               --
=========================================  ==================  ==================

The own check takes the skew as the spread of the midway arrival, as ``scripts/clock_report.tcl`` does, which lies
1.9 ps under sign-off's figure here. ``eco/frozen_except.py`` also counts 445 fill cells resized, which sign-off
leaves out.

Not run on the fourth round: the whole sign-off, ``make eco-sim-compare``, the pair (``make eco-pair``,
``eco-correlate``, ``eco-pair-budgets``) and the hand-off of its views. Release 1.1 stays the first round's layout,
and ``views/1.1`` its views, so a rebuild from this branch's scripts does not give the committed views.

6. The Fifth Round
==================

6.1 Cause
---------

The fourth round's kept layout was rebuilt from commit 8de11f5's scripts in ``build/eco4``, on release 1.0's
final database rebuilt in the same session, and gave the view comparison of section 5.3 to the hundredth of a
ps. Its three misses were traced at SS with ``scripts/port_paths.tcl`` on both final databases, and the loads of
the nets on their paths with ``eco/net_coupling.py`` on the two SPEF files. The table below gives the nets whose
load moved, in fF at SS, with the neighbours that made the change.

======================  ================  ===========  ==========  ==============================================
Net                     Path              Release 1.0  Round 4     Neighbours gained (+) and lost (-), fF
======================  ================  ===========  ==========  ==============================================
``net6380``             ``scan_in[21]``   11.77        12.33       ``eco_split_8_out`` +0.64, ``_0026_`` +0.33,
                                                                   ``net6208`` +0.31, ``_0990_`` -0.79,
                                                                   ``_0989_`` -0.30
``net7301``             ``scan_out[19]``  12.11        13.37       ``u_regs._0114_`` +0.56, ``_0021_`` +0.34,
                                                                   ``eco1631`` +0.33, ``net5034`` +0.28
``clknet_leaf_15_clk``  ``scan_out[17]``  4.90         6.12        ``u_regs._0107_`` +0.15, ``u_regs._0111_``
                                                                   +0.14, ``eco1890`` +0.13, wire moved
``net6517``             ``scan_out[17]``  10.22        10.76       ``u_regs._0110_`` +0.31
======================  ================  ===========  ==========  ==============================================

Every neighbour named is a new net or one of the 521 nets of release 1.0 whose pins the patch changed. The patch
destroyed the wires of those nets, and the router laid them anew, so the unchanged wires of the scan paths found
other neighbours. On ``scan_out[19]``'s path the stage after ``load_slew6268`` shows the change:

::

    release 1.0:   1   12.70  104.18   94.79  514.26 ^ load_slew6268/Y (BUFx2_ASAP7_75t_R)
    fourth round:  1   13.95  113.79   98.59  517.94 ^ load_slew6268/Y (BUFx2_ASAP7_75t_R)

``eco/wire_changes.py`` compares the wires of every net with the same pins in both final DEFs. It found 189 nets
of release 1.0 whose wires the router had moved to make way, 179 of them in the patch's detailed route and 10 in
the repair, and 4 of them clock nets. ``clknet_leaf_15_clk`` lost parts of its M3 and M4 wire between
x = 77 and 79 um and y = 163 and 168 um, where the patch had placed new cells of ``u_regs`` in the fill
(``eco2504`` lies under its M3 at x = 77.12 um). Its load rose from 17.13 to 18.35 fF at SS, and the clock of
``u_regs.ratio_value[1][0]`` from 283.6 to 286.2 ps.

6.2 Fix
-------

The fifth round changes the routing of the patch stage in two ways.

Clock nets and port path nets of release 1.0 that the patch leaves unchanged (5,645 nets) are held. The patch's
detailed route takes them first, so that they give way last, and runs without timing, so that the router keeps
other wires off them. The repair's routing takes them first as well. The new cones are timed and repaired in the
repair stage as before. The router's own options stand in a hook (Zumbrota-LBP Tools, section 5).

A net of release 1.0 whose pins the patch changes keeps its wire. The router trims it to the pins left and
extends it to the new ones. Of the 17,871 wire segments of the 521 such nets, 11,158 stay where they were,
against 4,755 in the fourth round, and ``check_wiring`` finds no open or dead end. The wires of 145 unchanged nets
of release 1.0 still move, 2 of them held (``clknet_leaf_9_clk`` and ``scan_en_buffer_0_678_out``), and
``clknet_leaf_15_clk`` keeps its wire.

Holding the nets alone (``build/eco5a``) brought ``scan_in[21]`` and ``scan_out[19]`` to about 1 ps. It left
``scan_out[17]`` at 5.02 ps, since ``clknet_leaf_15_clk`` still gave way, and made ``scan_out[23]`` 5.26 ps
faster, because ``net10212`` on its path lost ``_0987_`` and ``_0988_`` (1.58 fF), two reconnected nets of
release 1.0 that the router then kept away. Taking the held nets first in the repair as well (``eco5d``) changed
no arc. Two further tries were not kept:

- A placement cost of 10 um for a new cell under a held wire on M1 to M3 (``eco5b``) brought ``scan_out[17]`` to
  4.47 ps, but moved other new routes. ``u_regs.eco0537`` then ran beside ``net6149`` of ``scan_in[19]`` with
  1.64 fF (6.06 ps), the clk clock tree arc moved by 5.13 ps, hold at FF fell to +1.5 ps, and the new fill rose to
  426 cells, 1,568 cells added in all.
- A routing blockage on the free track each side of the held scan wires on M4 to M7, cut back from every wire
  there by the layer's spacing (``eco5c``), took the router to 3,165 violations in its first pass, mostly metal
  spacing on M4 and M5. It moved the wires of 2,102 unchanged nets, held ones among them, and the view
  comparison failed 98 times, up to 14.5 ps on ``scan_out[0]`` at FF.

6.3 Results
-----------

Each layout was made from release 1.0's final database through the views, in a build folder of its own, with 4
threads. The kept one is ``build/eco5e``, made with the scripts of commit 5dcc78a before their comments were
settled, and rebuilt from that commit in ``build/eco``, whose DEF, netlist, SPEF and three timing views are
byte-identical to it. Scan arcs are the largest change at SS of each port, from the view tables as ``make
eco-view-compare`` reads them, slack is the repair stage's on extracted wires, clock figures are from ``make
eco-clock-slew`` and cells from ``eco/frozen_except.py`` on the two final DEFs.

=============================  ==============  ==============  ==================  ==================
Figure                         Round 4, kept   Held nets       Held nets,          Kept: held nets,
                               (``eco4``)      (``eco5a``)     placement cost      kept wires
                                                               (``eco5b``)         (``eco5e``)
=============================  ==============  ==============  ==================  ==================
scan_in[19]                    4.15            0.67            6.06                0.92
scan_in[21]                    5.21            1.04            1.24                0.67
scan_out[17]                   5.71            5.02            4.47                4.56
scan_out[19]                   5.80            1.02            0.75                3.87
scan_out[23]                   3.37            5.26            5.00                0.96
largest scan_in, scan_out      5.21, 5.80      2.47, 5.26      6.06, 5.00          2.53, 4.56
view comparison failures       7               3               3                   0
clk clock tree arc, SS         3.27            3.61            5.13                2.96
largest functional arc         2.13            1.31            1.78                1.57
moved wires, same pins         189             180             190                 145
setup at SS, worst             +10.9           +6.6            +6.7                +6.3
hold at SS, TT, FF, worst      +23.9, +14.1,   +23.9, +14.0,   +23.8, +13.0, +1.5  +24.0, +13.7, +2.1
                               +2.5            +2.5
logic cells added              1,136           1,136           1,142               1,134
new fill cells                 342             336             426                 340
router violations              0               0               0                   0
=============================  ==============  ==============  ==================  ==================

The kept layout holds every port group's arcs within 5 ps of release 1.0's at each corner, and ``make
eco-view-compare`` passes without the pending list:

::

    scan_in      arc          144     2.53     2.26     2.03  scan_in[27] setup_rising fall_constraint
    scan_out     arc          144     4.56     3.16     2.27  scan_out[17] rising_edge cell_rise
    compare_views: pass

Its clock pin slew stays at release 1.0's figures, 72.0, 52.2 and 42.4 ps at SS, TT and FF, with a skew of
54.6, 34.8 and 32.9 ps and an insertion of 328.0, 252.7 and 220.6 ps. The mean clk arrival moves by 0.4 ps at
most. No start cell moved, and logic and new fill cells are 1,474 together. Setup at SS falls from +10.9 to
+6.3 ps, as it did with the held nets alone, since the patch is now routed without timing. The repair closes the
new cones' ends on release 1.0's margin as before. Hold at FF is +2.1 ps, under release 1.0's route margin of 5 ps as in every round. On
``build/eco5e``, ``make eco-equiv`` proved the routed netlist equal to the patched RTL (EQUIVALENT, exit 0),
``make eco-scan-shift`` passed all 36 chains, and ``make eco-check-route`` passed (no open, no router
violation, setup and hold met at SS and FF). The [frozen] table that ``eco/frozen_except.py`` writes for this
layout equals the committed one.

6.4 Sign-off
------------

``signoff run signoff/zlbp_eco.toml --only clocks,frozen,drc --out build/signoff/eco5 -j 4`` ran on the kept
layout as ``build/eco`` (commit 5dcc78a), in 32 minutes, beside the release run of the first round's layout.
All three checks passed, and the run ended SIGNOFF PARTIAL for the checks that it left out:

::

    PASS  frozen       6 of 6 items passed, 269 s
    PASS  clocks       16 of 16 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 1918 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others

Its figures are given below against the fourth round's sign-off run (section 5.3).

=========================================  ==================  ==================
Figure                                     Round 4             Round 5
=========================================  ==================  ==================
clock pin slew at TT (ps)                  50.3                50.3
clk skew (ps)                              56.6                56.5
port skew at SS (ps, at most 34.7)         33.0                32.9
cells added, removed, resized, moved       1,136, 331, 0, 0    1,134, 331, 0, 0
nets rerouted                              2,540               2,494
DRC violations                             not run             0
=========================================  ==================  ==================

The DRC deck judged 100 of the die's 496 windows, and 62,358 markers in 15 rules that stock blocks break too
were not judged.

This partial run was made before the fifth round was chosen for release 1.1. Its whole sign-off, goals, pair and
hand-off are those of the release run in the record of release 1.1 (Release 1.1: the Release Runs).

7. The Released Layout
======================

The whole sign-off of the second round's layout (commit 5a6f3af, ``signoff run signoff/zlbp_eco.toml``) failed
its clocks check at TT, where the first round's had passed:

::

    FAIL  clocks       14 of 16 items passed, 1854 s
            fail slew/func/TT: 87.239 ps (at most 60), u_regs.floor_min_value[0][4]$_DFFE_PP_/CLK; 190 of 32808 pins over

The second round's leaf search let a new register take a leaf whose buffer lies up to 200 um from its sibling,
and with at most 3 new sinks on a leaf, lane 0's FLOOR_MIN registers went to eight leaves of the ungated tree.
They were then placed in the fill near their cones, 74 to 107 um from those leaves' buffers, and the long new
branches slowed the edges of every register on the leaves. Moving each new sink, once placed, to the nearest leaf
within 30 um that reaches no port register found none for lane 0's registers and pushed gate copies to leaves
that clocked their registers later: the skew at SS rose to 66.9 ps against 60 ps. With too little time left for
a fourth round and its whole sign-off in that session, release 1.1 was first handed off as the first round's
layout (scripts of commit 57ade55, committed again as 51ffea9). Its whole sign-offs passed at both levels, and
``make signoff`` from a clean clone of commit f2ace48 passed too, with the scan misses of section 8 listed as
pending.

The fifth round (section 6) closes the scan bound and keeps every other figure of the first round or better
but setup, which stays met. Release 1.1 is therefore the fifth round's layout, built by the scripts of commit
5dcc78a. Its views are handed off in ``views/1.1``, and its whole sign-off at both levels and own checks are
recorded in Release 1.1: the Release Runs. The first round's layout is rebuilt by checking out commit f2ace48.

8. Misses and Open Items
========================

- The scan ports' arcs came within the 5 ps bound only in the fifth round, at 4.56 ps on ``scan_out[17]`` at SS,
  0.44 ps inside it. The first round moved ten of them by up to 17.0 ps.
- The wires of 145 unchanged nets of release 1.0 still move in the fifth round, two held ones among them
  (``clknet_leaf_9_clk`` and ``scan_en_buffer_0_678_out``). None of them is on a port path that the view
  comparison finds over 5 ps.
- Setup at SS in the repair stage falls from +10.9 ps (fourth round) to +6.3 ps, since the patch is routed
  without timing.
- ``make eco-compare`` finds the slack of ``pt_data`` at SS 5.5 ps lower and the hold margin of ``pt_valid`` at FF
  5.4 ps higher on the fifth round's layout, over its 5 ps bound, while the
  Liberty arcs of the group are within 0.2 ps. The output budget of ``scripts/port_margin.tcl`` is counted from
  the register at the mean arrival, which is another register after the ECO. The bound of the ECO is held on the
  Liberty arcs, by ``make eco-view-compare``. The miss is listed in signoff/pending.
- Hold at FF is +2.1 ps in the fifth round's repair stage and +1.3 ps in sign-off (+3.1 and +2.1 ps in the first
  round), under release 1.0's route margin of 5 ps.
- The minimum period in the SS view rises by 10.0 ps for ``clk`` and 8.8 ps for ``cfg_clk`` in the fifth round, which the view
  comparison reports without a bound.
- Chain 17 is 1,022 flip-flops long and chain 18 1,011, over the 1,000 that release 1.0 aimed at.
- The queue and judge registers take copies of their siblings' clock gates (38 gates), not the gates themselves:
  sharing them made the skew at SS 68.6 ps.
