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

5. After Layout (commit c17a10b)
================================

The routed macro of commit c17a10b, the layout of the fifth whole sign-off run, holds 122,866 placed logic cells
against 111,031 synthesized. ``scripts/cell_count.py`` (``make cell-count``) counted both by unit from the
synthesized netlist and the routed DEF and netlist, and traced every cell that layout added. It checks first that
the routed netlist holds exactly the DEF's logic cells. Its summary lines were:

.. code-block:: text

   synthesized logic cells       111,031
   placed logic cells            122,866
     kept from synthesis         107,835
     removed in layout             3,196
     added in layout              15,031
     net growth                  +11,835

An added cell is counted with the unit whose kept cells it drives, through other added cells, or with the unit
that drives it where it drives only ports. The clock tree, the ``scan_en`` tree and the reset pin buffers are
counted for the whole macro. Synthesis and layout of lane 0 by row of the plan are listed below, with the
inverters that sit right behind a register output in synthesis, and the hold cells among the added ones.

===========================================  ===========  =========  =========  =====  =====  =======  ======
Row, lane 0                                  Synthesized  Registers  Inverters  Added  Hold   Removed  Placed
===========================================  ===========  =========  =========  =====  =====  =======  ======
Ingest, sample delay, calibration            3,832        1,358      952        556    236    102      4,286
NCO, sine table, rotator, gain               6,595        1,150      590        517    53     235      6,877
Window                                       2,450        534        247        144    37     61       2,533
FFT                                          19,789       5,126      1,364      1,728  736    390      21,127
Magnitude, spectrum buffer, peak detector    5,376        1,990      685        618    280    56       5,938
Ghost unit, parameter queue, stitcher        13,973       5,427      881        2,647  959    648      15,972
Lane level, control, clock gate              1,682        26         1,059      88     17     52       1,718
Lane total                                   53,697       15,611     5,778      6,298  2,318  1,544    58,451
===========================================  ===========  =========  =========  =====  =====  =======  ======

Lane 1 places 58,201 cells and the shared logic 4,453. The cells that layout added are listed below by kind.

==================================  ======  ==========================================================
Kind                                Cells   Commonest cells
==================================  ======  ==========================================================
Hold buffers and delay cells        5,275   HB1xp67 4,529, HB2xp67 424, HB3xp67 238, HB4xp67 47
Repair buffers and inverters        4,339   INVx1 1,560, BUFx3 855, INVx2 557, BUFx2 544
Logic rebuilt by repair             3,114   INVx1 749, AO22x1 467, AO21x1 151, AND2x2 127
Clock tree                          1,009   BUFx4f 400, BUFx6f 390, BUFx12f 150, BUFx8 29
``scan_en`` tree                    750     BUFx10 515, BUFx4 119, BUFx8 76, BUFx2 27
Tie cells                           542     TIEHIx1 298, TIELOx1 244
Reset pin buffers                   2       BUFx2 2
Removed synthesized cells           -3,196  INVx1 739, AO32x1 537, AO221x1 177, INVx2 157
==================================  ======  ==========================================================

The hold cells are the 5,275 named by the hold repair (5,238 of them HB cells, 37 buffers) and one HB cell that
another repair step named. Each was traced forward through the buffers, inverters and delay cells that layout
added, to the pins at the end of its chain, and backward to the start of the chain. The paths are listed below.

=======================================  ======  ==================================================
Path of the hold cell                    Cells   Ends of the chains
=======================================  ======  ==================================================
Scan only (``SI`` pin or ``scan_out``)   3,755   3,798 chains end at ``SI`` pins
Scan and functional                      43
Functional only                          1,478   807 register ``D`` pins, 510 SRAM inputs, 74 logic
                                                 inputs, 137 edge outputs
=======================================  ======  ==================================================

The chains start at register outputs (4,398 cells), at logic (502), at the neighbour inputs (171), at the ADC
inputs (177) and at ``scan_in`` (28). So 71% of the hold cells serve the shift paths from one flip-flop's output
to the next one's scan input, which have no logic between them. The count of these depends on the order of the
chains, which are stitched by location (flow/scan.tcl) and not by the clock tree's leaves. A chain order that
follows the tree was not tried.

The specification's cell budget (Zumbrota-LBP Beat Processor Macro, section 9) now holds these counts as the
planned size, with the three causes. Not checked here: whether the 4,339 repair buffers could be fewer at other
repair settings, and the counts of a rebuilt layout, which ``make cell-count`` gives anew.
