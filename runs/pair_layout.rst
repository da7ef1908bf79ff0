==========================
Layout of the Abutted Pair
==========================

.. ============================================================================
.. pair_layout.rst : zlbp_pair from netlist to routed DEF and GDS
.. ============================================================================

1. Run
======

``zlbp_pair`` was laid out by the stages ``flow/pair_*.tcl`` on 4 threads, twice on the netlist of synthesis with
``zlbp`` read as a cell. The first run used provisional views of the placed macro (``build/zlbp/place.odb`` with a
stand-in clock tree, clocks ideal), the second the routed macro's views in ``build/zlbp/views``, which carry the
macro's own insertion delay. Sign-off ran ``--early`` on the placed DEF, and ``--only slack,electrical`` and ``--only
routing,grid,macros`` on the routed one. No DRC, LVS, power or drop run was made.

2. Floorplan
============

The two macros are placed at R0 and touch at x = 164.16 um. The margin round them is 8.64 um, the least common
multiple of the row height (0.27 um), the site (0.054 um) and the track pitches of M4 to M9 (0.048, 0.064 and
0.080 um), so that every macro pin lands on a track of the pair. The die follows from it:

=================  ==================================  ==============
Size               Derivation                          Value (um)
=================  ==================================  ==============
Die width          2 x 155.52 + 2 x 8.64               328.32
Die height         306.72 + 2 x 8.64                   324.00
West macro         origin                              (8.64, 8.64)
East macro         origin                              (164.16, 8.64)
=================  ==================================  ==============

Each port that reaches one macro pin sits on the die edge straight out from that pin, on its layer. The six ports
that reach both macros (clocks, resets, ``scan_en``, ``test_mode``) sit at the south centre, on the shared edge.

The margin grid has M1 and M2 rails, M5 and M7 straps, and M6 and M8 straps in the south and north bands only, so
that none crosses the side pins. Its M9 straps lie on the macros' own M9 supply pins and run from the south band
to the north band, which joins the margin grid and both macros into one net (``PSM-0040 All shapes on net VDD are
connected``). The router counts a wire over a macro's obstruction as a short even where a pin of the same net lies
under it, and the first route reported 28 of them:

.. code-block:: text

   violation type: Short
           srcs: net:VSS inst:u_west
           bbox = (13.0000, 8.6400) - (14.6000, 315.3600) on Layer M9

The abstract of the macro gives its M9 straps both as pins and as obstructions, and its M9 holds nothing else. The
pair therefore reads a copy of the abstract without the M9 obstructions (``build/pair/zlbp_abstract.lef``), which
is also the LEF that sign-off is given.

3. Abutted Pins
===============

The 105 nets between the macros (``nbre_*`` to ``nbrw_*`` and the ring) join two pins of 0.24 x 0.024 um on M4 or
M6 that share an edge at x = 164.16 um. The floorplan stage checks that both pins of each net lie on one layer,
with one span, and meet there. Routed as ordinary nets, and once marked special, these nets came out the same: the
global and the detailed router gave them no wire and reported nothing, with 0 markers. They stay ordinary nets,
and the route stage stops if any of them was wired. The pins alone close them: sign-off's routing trace finds no
open and no short on the provisional run, and its grid check finds each supply net in one piece. Extraction needs
a wire, so the route stage now draws one across the edge on each of them (section 9).

4. Clock Tree
=============

Each clock gets one ``BUFx16f_ASAP7_75t_R`` at its port, which drives both macro clock pins over branches of equal
length. The tree builder made two levels for the same two sinks, with 95 ps of latency against 65 ps, and every
picosecond of it comes off the output budgets, since the pair has no register of its own to count them from. At SS
after routing, ``clk`` reaches the macros in 42 to 50 ps, with 8 ps of skew including the derates.

5. Results
==========

The figures below are from ``route_timing.txt`` of each run and from the sign-off reports.

==========================  =====================  =====================
Figure                      Provisional views      Routed macro's views
==========================  =====================  =====================
Cells (no taps or fill)     1,012                  1,901
Hold buffers                246                    1,129
Setup WNS at SS (ps)        +32.3                  -271.0
Hold WNS at FF (ps)         +24.4                  -151.7
Router markers              0                      2
Sign-off slack              min_period -38.6 ps    26 of 36 items
Sign-off electrical         7 of 13 items          13 of 13 items
==========================  =====================  =====================

With provisional views the flow meets timing at SS, TT and FF. Sign-off's failures there come from the placed
macro itself: its view asks a minimum period over 694.4 ps, its ``scan_out`` pins switch in up to 0.77 ns, and its
``scan_en`` pins load 132 fF each (3.6 fF in the routed view).

With the routed macro's views the port budgets fail. The macro's clock tree is inside its view, so ``clk`` to
``nbre_out[26]`` takes 525 ps at SS, and an input such as ``nbre_in[12]`` has 136 ps of hold at the pin. The pair's
budgets count from the clock edge at its ports, because it has no register of its own, while the macro's count
from its mean register arrival, about 300 ps later. Hold repair put in 1,129 buffers and stopped with misses left.
The two router markers are M5 spacing to the macro's obstructions at the south edge (x = 68.14 um and its
counterpart at 223.66 um).

6. Third Run, on the Final Views
================================

The pair's stages were then run on the routed macro's views as ``make pair``, with the macro's GDS among them, and
without timing repair at the pair (commit 00a575f). The abstract is now written with shapes grown by one step and
closed beyond 2 um of the edge: the wider merge of the first abstract covered the south pins of ``scan_out[16]``
with an obstruction, which gave the two spacing markers.

==========================  =====================
Figure                      Final views
==========================  =====================
Cells (no taps or fill)     762 (756 port buffers)
Router markers              0
Setup WNS at SS (ps)        -337.1
Hold WNS at FF (ps)         -180.7
==========================  =====================

Both misses are the port budgets counted from the pair's clock pin. Across the abutment the views give setup
+68.7 ps at SS and hold +86.4 ps at FF (commit 46c5761). Flat timing of the two macros with their own netlists
and SPEF (``make pair-budgets``), which counts the budgets from their registers, passes hold at every corner and
setup at TT and FF, and misses setup at SS by 50.8 ps at the inputs and 1.2 ps at the outputs. The worst input is
``adc_i[37]``, whose path into the macro holds four hold buffers of 82 to 110 ps each at SS ahead of the ingest
register. The views and flat timing agree within 9.2 ps at SS, 8.1 at TT and 6.0 at FF on every boundary path
(``make correlate``).

7. Open Items
=============

- The pair's sign-off slack counts its port budgets from its clock pin (a 'tool:' row in signoff/pending).
- The ADC inputs of the macro carry up to four hold buffers, which the flat timing of the pair shows at SS.
- The whole sign-off run of the pair is listed in the runs table once it is made.

8. Whole Sign-off Run (commit 99cbecf)
======================================

The first whole run of the pair, on the macro's views of commit c17a10b, reported the lines below. The drop and
DRC had not reported when this record was written, and the macro's own run had ended in FAIL, which the levels
check reads.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 27 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
                u_west.cfg_rst_n (cfg_clk), rst_n (asynchronous) to u_west.rst_n (clk). ...
   FAIL  parasitics   0 of 3 items passed, 62 s
           fail SS: 105 of 1627 loaded nets have no or partial parasitics (unrouted or open?): _0001_, ...
   OPEN  slack        (output setup -304 ps at SS, hold -226 ps at SS, all on the pair's port budgets)
   FAIL  electrical   11 of 13 items passed, 64 s
           fail slew/func/SS: 2 pins over; worst u_west/nbre_in[8] 0.3565 ns (at most 0.2983)
   FAIL  power        3 of 4 items passed, 134 s
           fail period/cfg_clk: the workload test=workload runs cfg_clk at 1 ns, and the mode func signs it
                off at 10 ns
   FAIL  routing      5 of 8 items passed, 150 s
           fail rules/Lef58EolKeepOut/M4: 152 ... M5: 522 ... M6: 174

Bench, gate-level simulation, coverage, equivalence, the RTL check, LVS, grid, macros, clocks, constrained,
exceptions, sdc, placement, size and structure passed. Each failure stands in signoff/pending with its figure and
cause. The 105 abutted nets are the ones that touch at the shared edge: sign-off's trace finds them closed, but
extraction finds no wire on them, so they need a short wire across the edge. The end-of-line markers lie where
the pair's wires meet the macros' edge pins, next to the abstract's obstructions.

9. Reset Crossings, Abutment Wires and the 10 ns Workload
=========================================================

Three failures of the whole run were closed on the pair laid out on the macro's views of commit c17a10b, and
checked by partial sign-off runs, each in its own output folder.

The reset pins are listed as crossings of the scheme ``other`` (commit 637ad69). The reset scheme asks for a
flip-flop at each end, and the ends at the pair are the macros' reset pins:

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_east.rst_n, which is no flip-flop, rst_n reaches u_west.rst_n, which is
        no flip-flop

The two-flop synchronizers behind those pins pass as reset schemes in the macro's own run (commit c17a10b), so the
entries rest on that run, and sign-off prints them as listed and not verified. The shift mode has an entry of its
own, because every synchronizer's first stage is a scan flip-flop that takes its scan input there.

The route stage now gives each of the 105 abutted nets one segment on its pins' layer (M4 or M6) that covers both
pin shapes, from 163.92 to 164.40 um (commit ebcc29a). The path's end points are set in by half the wire width,
since a routed path extends that far past them. The router's check then runs again on the wires as written, and
``make pair-check`` reads its count. In a scratch session on the final database, a piece of ``_0002_`` drawn
40 nm above the bridge of ``_0001_`` on M6 gave 9 markers there (spacing and end-of-line keep-out), so the check
sees wires that a script draws. Sign-off's extraction gives each bridge 0.046 fF and 5.7 ohm at SS, and the
streamed GDS holds the bridges on the M6 and M4 layers.

The pair's workload is generated with the ring clock at 10 ns, as the macro's is (commit 285a97c). Loading both
window tables over the slower ring takes about 107,000 core cycles, and the run now lasts 117,085 core cycles
(81.3 us) against 21,463. It keeps its 278 events and 170 records. Sign-off's bench check passed all three runs
in 36 s, most of it the build.

The figures below come from the whole run of commit 99cbecf and from this command on commit 285a97c, with a copy
of the macro's whole-run report (commit c17a10b) under ``build/signoff/zlbp``:

.. code-block:: text

   signoff run signoff/zlbp_pair.toml --only crossings,parasitics,routing,electrical,power,ir \
     --out build/so_fix -j 2 -D zlbp_views=build/zlbp/views

==============================  ====================  =======================
Figure                          Commit 99cbecf        Commit 285a97c
==============================  ====================  =======================
Unlisted crossings, each mode   4                     0
Nets without parasitics         105 of 1,627          0 of 1,627
Router markers (route stage)    0                     0
Sign-off routing markers        848                   848
Worst slew at SS (ps)           356.5                 357.6 (limit 298.3)
Workload ring clock (ns)        1                     10
Power at TT (mW)                not judged            141.25
Static drop, VDD and VSS        not judged            0.237% and 0.253%
==============================  ====================  =======================

Of the 141.25 mW, 141.09 mW are the two macros at the 70.55 mW of their own run and 0.163 mW the pair's cells.
Sign-off counts a macro's own run only where that run's report stands under ``build/signoff/zlbp``, and without it
the same command gave 0.163 mW. The drop's limit at the pair is 1.0%. The pair's supply pins are its M9 straps,
which lie on the macros' own M9 pins, so the macros' current enters at the feed points and the drop shown is that
of the pair's own cells. The drop inside each macro (1.27% on VDD, 1.44% on VSS) is judged in the macro's run.

The end-of-line markers, the slew into ``u_west/nbre_in[8]`` and the port budgets stay open in signoff/pending.
The bridges moved no marker of sign-off's routing check, since none lies at the shared edge. On the bridged layout
``--only lvs,grid`` passed (LVS 7 of 7 items in 835 s, grid 7 of 7). DRC, slack, clocks and the level check were
not run again; the route stage's own timing at SS, TT and FF is unchanged.

10. Picture
===========

The routed pair on the views of commit c17a10b is drawn below (``make pair-picture``), each macro from its own
routed DEF of that commit. Cell density runs from dark (under 40%) to light (88% and over), averaged over about
8 um, with the SRAMs in orange and the pins in yellow, drawn 2 um deep so that their bands show. Wires and the
power grid are left out.

.. image:: pair_layout.png
   :width: 330
   :alt: routed zlbp_pair, two abutted macros
