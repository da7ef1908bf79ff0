=========================
Cell Count and Lane Count
=========================

.. ============================================================================
.. cell_count.rst : cells by unit against the plan, and LANES
.. ============================================================================

1. Runs
=======

Each count below is from ``make synth`` (synthesis at the slow corner, registers kept by name and polarity, clock
gates inferred), read from ``synth/cells_by_unit.txt``. Placed counts are from ``place_timing.txt`` after timing
repair, with tap cells left out. The first synthesis was of commit 2bbba76 and the second of commit 0d5bf92, after
the FFT multiplier rework, and the third of commit 069d3d7 after the stitcher and magnitude trim. The count for ``LANES`` = 1 was made from a copy of the RTL of commit 08c7386 with the
default of ``LANES`` changed to 1.

2. Cells by Unit
================

The cells of one lane and of the shared logic are listed below against the estimate of the plan (the architecture
document, section 8).

===========================================  ========  =================  ==================  ==============
Unit                                         Plan      First synthesis    After FFT rework    After trim
===========================================  ========  =================  ==================  ==============
Ingest, sample delay, calibration            2,500     3,946              3,979               3,804
NCO, sine table, rotator, gain               7,500     6,636              6,646               6,574
Window                                       2,000     2,471              2,450               2,466
FFT                                          23,000    23,445             19,857              19,789
Magnitude, spectrum buffer, peak detector    4,600     5,897              5,830               5,367
Ghost unit, parameter queue, stitcher        6,200     14,797             14,825              13,926
Lane glue (lane level, control, gate)        -         1,762              1,670               1,705
Lane total                                   45,800    58,954             55,257              53,631
Shared logic                                 4,000     3,754              3,810               3,772
Design, ``LANES`` = 2                        96,000    121,510            114,310             111,151
===========================================  ========  =================  ==================  ==============

The lane is 7,800 cells above the plan after the rework and the trim. Two causes account for most of it. Every
ASAP7 scan flip-flop has an inverted output only, so each of the 33,400 registers costs an inverter wherever its reader cannot
absorb the inversion (23,088 INVx1 cells in the first synthesis). The ghost unit holds about 3,400 bits of
neighbour lists, twice what the plan counted, because each cross-aperture source keeps three lists.

3. Rework
=========

The first synthesis gave 121,510 cells, above the 105,000 at which the plan reworks the multiplier and table
structure. The FFT's last twiddle multiplier became fixed shift-and-add rows (its twiddles are multiples of pi/8),
the other three fold the rounding constant into a Booth row and take -(c + s) from their tables, and the delay
lines lost their write-word registers. That saved 3,600 cells a lane. Then the stitcher took the record's bins
and magnitudes from the ghost unit, which holds them anyway, in place of two banks of its own, and the magnitude
unit squares with a folded squarer, which saved another 1,600 cells a lane. The count is still above 105,000.

4. Lane Count
=============

The counts for both lane settings are listed below.

=====================  ============  ==========  ======================
``LANES`` and commit   Synthesized   Placed      Distance from 90,000
=====================  ============  ==========  ======================
2, commit 069d3d7      111,168       116,957     26,957
2, commit 0d5bf92      114,327       120,382     30,382
1, commit 08c7386      61,130        not placed  about 25,600 (est.)
=====================  ============  ==========  ======================

The placed estimate for one lane scales the synthesized count by the growth that two lanes showed in placement
(5.3%). One lane after the rework and the trim would synthesize to about 55,800 cells (half of the two-lane count,
as at commit 08c7386) and place to about 58,800, 31,200 from 90,000, against 26,957 for two lanes. So two lanes come
nearer to 90,000, and ``LANES`` stays at 2, the planned value, which keeps all 17 SRAMs. The count above the plan
stays open.

5. After Layout (commit 5b5676c)
================================

The routed macro of commit 5b5676c, the final layout, holds 122,599 placed logic cells against 111,031
synthesized. Its flow buffers every data input at its pin, moves the port registers to their pins after global
placement and gives the output ones a stronger flip-flop, hangs the input port registers and the neighbour output
registers on clock buffers of their own, extracts with the platform's via resistance and has a hold ECO stage at FF
alone. ``scripts/cell_count.py`` (``make cell-count``, with the kinds of commit d358480) counted both by unit from
``synth/zlbp.v``, ``final.v`` and ``final.def`` of that build, and traced every cell that layout added. It checks
first that the routed netlist holds exactly the DEF's logic cells. Its summary lines were:

.. code-block:: text

   synthesized logic cells       111,031
   placed logic cells            122,599
     kept from synthesis         109,888
     removed in layout             1,143
     added in layout              12,711
     net growth                  +11,568

An added cell is counted with the unit whose kept cells it drives, through other added cells, or with the unit
that drives it where it drives only ports. The clock tree, the port registers' clock buffers, the ``scan_en`` tree
and the reset and input pin buffers are counted for the whole macro. Synthesis and layout of lane 0 by row of the
plan are listed below, with the inverters that sit right behind a register output in synthesis, and the hold
cells among the added ones.

===========================================  ===========  =========  =========  =====  =====  =======  ======
Row, lane 0                                  Synthesized  Registers  Inverters  Added  Hold   Removed  Placed
===========================================  ===========  =========  =========  =====  =====  =======  ======
Ingest, sample delay, calibration            3,832        1,358      952        423    192    11       4,244
NCO, sine table, rotator, gain               6,595        1,150      590        332    37     58       6,869
Window                                       2,450        534        247        146    53     26       2,570
FFT                                          19,789       5,126      1,364      1,352  500    138      21,003
Magnitude, spectrum buffer, peak detector    5,376        1,990      685        471    181    17       5,830
Ghost unit, parameter queue, stitcher        13,973       5,427      881        1,798  734    244      15,527
Lane level, control, clock gate              1,682        26         1,059      69     4      39       1,712
Lane total                                   53,697       15,611     5,778      4,591  1,701  533      57,755
===========================================  ===========  =========  =========  =====  =====  =======  ======

Lane 1 places 58,562 cells and the shared logic 4,536. The cells that layout added are listed below by kind.

==================================  ======  ==========================================================
Kind                                Cells   Commonest cells
==================================  ======  ==========================================================
Repair buffers and inverters        4,981   INVx1 1,740, INVx2 917, BUFx2 874, BUFx3 629
Hold buffers and delay cells        4,863   HB1xp67 4,347, HB2xp67 352, HB3xp67 113, BUFx2 25
Clock tree                          783     BUFx6f 422, BUFx12f 171, BUFx4f 154, BUFx16f 16
``scan_en`` tree                    750     BUFx5 512, BUFx3 186, BUFx8 52
Logic rebuilt by repair             579     INVx1 57, AND2x2 49, AO21x1 44, AO22x1 44
Tie cells                           542     TIEHIx1 298, TIELOx1 244
Input pin buffers                   175     BUFx4 175
Port registers' clock buffers       36      BUFx12f 24, BUFx6f 12
Reset pin buffers                   2       BUFx2 2
Removed synthesized cells           -1,143  INVx1 329, INVx2 116, BUFx2 94, BUFx4 70
==================================  ======  ==========================================================

The hold cells are the 4,863 named by the hold repair, 4,827 of them HB cells and 36 buffers. The hold ECO stage
found the worst hold at FF on the routed database at +9.60 ps, above its margin of 2 ps (``eco_timing.txt``), and
added no cell. Each hold cell was traced forward through the buffers, inverters and delay cells that layout added,
to the pins at the end of its chain, and backward to the start of the chain. The paths are listed below.

=======================================  ======  ==================================================
Path of the hold cell                    Cells   Ends of the chains
=======================================  ======  ==================================================
Scan only (``SI`` pin or ``scan_out``)   3,271   3,316 cells reach ``SI`` pins
Scan and functional                      45
Functional only                          1,547   744 reach register ``D`` pins, 728 SRAM inputs,
                                                 96 edge outputs, 24 logic inputs
=======================================  ======  ==================================================

The chains start at register outputs (3,887 cells), at logic (582), at the neighbour inputs (202), at the ADC
inputs (131), at ``scan_in`` (43) and at ``ring_in`` (18). So 67% of the hold cells serve the shift paths from one
flip-flop's output to the next one's scan input, which have no logic between them. The chains are still stitched
by location (flow/scan.tcl) and not by the clock tree's leaves, and a chain order that follows the tree was not
tried.

6. Before and After the Final Layout
====================================

The counts of the layout of commit c17a10b, the fifth whole sign-off run, are listed below beside those of the
final layout, both by the same script. Synthesis did not change between them.

==========================================  ===========  ===========  ==========
Figure                                      c17a10b      5b5676c      Change
==========================================  ===========  ===========  ==========
Synthesized logic cells                     111,031      111,031      0
Placed logic cells                          122,866      122,599      -267
Added in layout                             15,031       12,711       -2,320
Removed in layout                           3,196        1,143        -2,053
Hold cells                                  5,276        4,863        -413
Hold cells on scan paths only               3,755        3,271        -484
Hold cells on both kinds of path            43           45           +2
Hold cells on functional paths only         1,478        1,547        +69
Repair buffers and inverters                4,339        4,981        +642
Logic rebuilt by repair                     3,114        579          -2,535
Clock tree and port clock buffers           1,009        819          -190
Input pin buffers                           none         175          +175
Lane 0 placed                               58,451       57,755       -696
Lane 1 placed                               58,201       58,562       +361
Shared logic placed                         4,453        4,536        +83
==========================================  ===========  ===========  ==========

The placed count is 0.2% lower, but its parts moved. Repair rebuilt 2,535 fewer cells and removed 2,053 fewer
synthesized ones, and layout adds 413 fewer hold cells and 642 more repair buffers and inverters. On the
functional paths the hold cells into register ``D`` pins fell from 807 to 744, into logic from 74 to 24 and into
the edge outputs from 137 to 96, while those into SRAM inputs rose from 510 to 728.

The same script on the layout of commit 795842f, two flow changes before the final one (stronger output
flip-flops, then the M5 strap pitch), gave 122,904 placed cells with 3,737 rebuilt and 3,638 removed, and 4,388
hold cells. So the rebuilt, removed and hold counts move by hundreds to thousands between layouts of nearly the
same flow, while the placed total stays within 0.3%. No count was made on the layouts in between, and the share of
each change in these differences was not measured.

Not checked here: whether the repair buffers could be fewer at other repair settings, how many of them serve the
port registers now placed at their pins, and the counts of a rebuilt layout, which ``make cell-count`` gives anew.

7. Layout with the Output Margin (commit db56b7f)
=================================================

The final layout, commit db56b7f, repairs the core clock's outputs against 60 ps of extra setup margin from the
clock tree on (constraints/zlbp_output_margin.sdc, runs/closure_macro.rst, section 7). Synthesis is unchanged.
``make cell-count`` (``scripts/cell_count.py`` of commit b4a933a) on that build gave:

.. code-block:: text

   synthesized logic cells       111,031
   placed logic cells            122,559
     kept from synthesis         109,073
     removed in layout             1,958
     added in layout              13,486
     net growth                  +11,528

The counts are listed below beside those of commit 5b5676c, both by the same kinds.

==========================================  ===========  ===========  ==========
Figure                                      5b5676c      db56b7f      Change
==========================================  ===========  ===========  ==========
Placed logic cells                          122,599      122,559      -40
Added in layout                             12,711       13,486       +775
Removed in layout                           1,143        1,958        +815
Hold cells                                  4,863        5,161        +298
Hold cells on scan paths only               3,271        3,477        +206
Hold cells on both kinds of path            45           40           -5
Hold cells on functional paths only         1,547        1,644        +97
Hold cells into edge outputs                96           64           -32
Repair buffers and inverters                4,981        4,697        -284
Logic rebuilt by repair                     579          1,341        +762
Clock tree and port clock buffers           819          819          0
Input pin buffers                           175          175          0
Lane 0 placed                               57,755       57,612       -143
Lane 1 placed                               58,562       58,679       +117
Shared logic placed                         4,536        4,522        -14
==========================================  ===========  ===========  ==========

Of the 5,161 hold cells, 5,160 are named by the hold repair and one is a delay cell that another repair step
placed. Their chains end at 3,517 ``SI`` pins, 783 register ``D`` pins, 767 SRAM inputs, 70 logic inputs and 64
edge outputs (32 on ``nbrw_out``, 31 on ``nbre_out``, 1 on ``ring_out``), where a chain may reach several. The
hold ECO stage found the worst hold at FF at +8.62 ps and added no cell (``eco_timing.txt``). With the margin,
fewer hold cells sit before the edge outputs, and repair rebuilds more logic and removes more synthesized cells.
The placed total moved by 40 cells, well within the spread of section 6, and the share of the margin in the other
differences was not separated from that of a new placement.

The specification's cell budget (Zumbrota-LBP Beat Processor Macro, section 9) holds the counts of commit
db56b7f.
