================================
First Synthesis and Placement
================================

.. ============================================================================
.. placement_first.rst : first full-size synthesis, floorplan and placement
.. ============================================================================

1. Run
======

The RTL of the working tree at commit 2bbba76 was synthesized at the slow corner and taken through the floorplan and global placement
with ``make place``, then checked with ``make check-floorplan`` and ``make early``. Clocks are ideal, and timing
repair, clock tree and routing were not run. SRAM figures rest on the typical-only fakeram views and are estimates.

2. Results
==========

The figures of the run are listed below.

===========================  ===========================  ===========================
Figure                       Value                        Source
===========================  ===========================  ===========================
Synthesized cells            121,745                      ``synth/results.txt``
Registers                    34,484                       ``synth/results.txt``
Area with macros             31,278 um2                   ``synth/results.txt``
SLVT and LVT at synthesis    0.7% and 15.9%               ``synth/cells_by_unit.txt``
Die                          158.98 x 315.36 um (1.98:1)  ``floorplan.txt``
Utilization at floorplan     66.0% of the free core       ``floorplan.txt``
Utilization after placement  67.1% of the free core       ``make check-floorplan``
Setup WNS and TNS at SS      -123.9 ps and -7,745 ps      ``place_timing.txt``
Hold WNS at SS               -6.5 ps                      ``place_timing.txt``
Core scan chains             23 of 1,489 flip-flops       ``scan_chains.txt``
Ring scan chain              1 of 252 flip-flops          ``scan_chains.txt``
Early sign-off               PARTIAL, 5 of 5 passed       ``make early``
===========================  ===========================  ===========================

The largest units per lane are the FFT (23,445 cells), the ghost unit (10,330) and the rotator (5,100). The count
is above the 105,000 at which the architecture reworks the multiplier and table structure.

The latest path ends in the last stage of a twiddle multiplier (``u_fft.stage[7].rotation.u_twiddle.u_cmult``),
where one full adder's sum output takes 206 ps into its load (arrival 755 ps against 632 ps required). The ghost
unit's judge follows within a few picoseconds. Timing repair, which was not run here, sizes such drivers. Before
the functional scan budget was reduced, the scan outputs led the list at -251 ps, because a chain's last
flip-flop can lie 300 um from the south-centre pins.

3. Floorplan Check
==================

The check passes on the placed design. To show that it catches a fault, the layer of ``nbre_out[5]`` was changed
from M4 to M5 in a copy of ``place.def``, and the check was run on that copy. It ended with exit code 1:

.. code-block:: text

   FAIL pin nbre_out[5] is on the east edge on M5, not on the east edge on M4/M6
   FAIL nbrw_in[5] (M4 at 181.344) and nbre_out[5] (M5 at 181.344) are not straight across
   check_floorplan: 2 failures

4. Open Items
=============

The chains hold about 1,490 flip-flops each with the 24 scan ports of the RTL. About 35 ports would give chains
of 1,000. The setup miss in the ghost judge needs a pipeline stage or repair, which was not run here.
