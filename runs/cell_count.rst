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
