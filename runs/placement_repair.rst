===========================
Placement with Setup Repair
===========================

.. ============================================================================
.. placement_repair.rst : setup repair at placement
.. ============================================================================

1. Run
======

The netlist of commit 8a38f11 (36 scan chains) was placed with ``make synth floorplan place`` on 4 threads, once
with the flow as committed and then with setup repair added to the placement stage. Timing is at SS with ideal
clocks, 5% OCV derates and the uncertainties of the specification, from ``place_timing.txt``. Clock tree, hold
repair and routing were not run. SRAM figures rest on the typical-only fakeram views and are estimates.

2. Cause
========

Without repair the worst setup slack was -101.4 ps, in the ghost judge. The test of whether a neighbour peak lies
within one bin of a candidate subtracts the two 10-bit bins, and synthesis built that subtractor as a ripple of
full adders, followed by the 32-bit magnitude compare and the OR of both compare units. The report gives (names
shortened):

.. code-block:: text

   105.83  105.83 ^ u_ghost.u_judge.bin_inverted[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    45.90  220.17 ^ u_ghost.u_judge._3880_/CON (FAx1_ASAP7_75t_L)
    38.49  369.99 ^ u_ghost.u_judge._3886_/CON (FAx1_ASAP7_75t_L)
    58.23  524.20 v u_ghost.u_judge._4338_/Y (XNOR2x2_ASAP7_75t_R)
    69.69  717.91 v u_ghost.u_judge._6169_/Y (AO221x1_ASAP7_75t_L)
     0.05  733.02 ^ u_ghost.u_judge.hit_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  -101.41   slack (VIOLATED)

The beam age counter of the own lists followed at -74.9 ps (an 11-bit ripple increment with its saturation), and
the peak detector's compare of the candidate against the eight list entries at -60.0 ps (a 32-bit comparator of
14 gate levels). The FFT, rotator and window multipliers missed by 12 to 32 ps. None of these paths crosses the
die. Their two registers lie at most 62 um apart, and wire takes 45 to 164 ps of each path against 410 to 540 ps
of logic, so the floorplan is not the cause.

3. Fix
======

The placement stage now runs ``repair_timing -setup`` after the first legalization, with a setup margin of 15 ps
(about 2% of the period, kept for the skew of the tree to come), and legalizes again. Sizing, buffering, logic
rebuilding and threshold swaps are allowed. The dont-use list bars only flip-flops without a scan twin, latches and
drives under x1, so every threshold voltage of the buffers, inverters and logic is open to the repair. Hold is not
repaired, although the setup repair put in two hold buffers of its own accord, which left the hold figure as it
was.

The first pass ended at -79.0 ps in the judge, with the peak detector next at -47.6 ps. The repair had taken the
judge's miss for out of reach and stopped early. A layout hook, kept with the tools (Zumbrota-LBP Tools, section
5), has the repair go on after such a pass. It then rebuilt about 1,370 cones of logic, the judge's bin test among
them, and closed every end. The figures of the three runs are listed below.

=========================  ==============  ===============  ===============
Figure                     No repair       First pass       With the hook
=========================  ==============  ===============  ===============
Setup WNS at SS            -101.4 ps       -79.0 ps         +20.9 ps
Setup TNS at SS            -2,506.5 ps     -1,171.0 ps      0
Hold WNS at SS             -6.5 ps         -6.5 ps          -6.5 ps
Utilization                67.2%           67.3%            67.5%
Standard-cell area         22,817.5 um2    22,845.1 um2     22,936.5 um2
Cells, taps left out       127,064         127,573          128,646
SLVT share                 5.8%            6.7%             9.8%
LVT share                  13.7%           13.3%            11.9%
=========================  ==============  ===============  ===============

The worst setup slack of each group of endpoints, before repair and after it with the hook, is given below.

=================================================  ===========  ===========
Endpoints (both lanes)                             No repair    With hook
=================================================  ===========  ===========
Ghost judge, ``hit_q``                             -101.4 ps    +20.9 ps
Ghost own lists, beam age ``n_age``                -74.9 ps     +83.3 ps
Peak detector, ``insert_ahead``                    -60.0 ps     +40.2 ps
FFT twiddle product, ``u_cmult.result_*``          -31.6 ps     +35.8 ps
Ghost judge divider, ``remainder``                 -26.1 ps     +34.9 ps
Peak detector, ``current_rise``                    -25.2 ps     +36.0 ps
FFT butterflies                                    -25.2 ps     +31.1 ps
Ghost judge product, ``high``                      -24.2 ps     +42.5 ps
Window multiplier, first Booth stage               -18.3 ps     +36.1 ps
Ghost source A, ``selected``                       -16.9 ps     +31.9 ps
FFT twiddle, first Booth stage                     -16.6 ps     +31.5 ps
Rotator, first Booth stage                         -12.2 ps     +34.4 ps
Magnitude, first Booth stage                       +4.0 ps      +31.7 ps
=================================================  ===========  ===========

The placement stage now takes 81 s on 4 threads, 53 s of it in the repair. ``place_timing.txt`` also gives the
utilization, counted as the floorplan check counts it, and the cells of each threshold voltage. The placed layout
is shown in ``placement.png``.

4. Scan Chain Check
===================

After repair the floorplan check failed on every chain. Scan ports and chain links are timed in the functional
mode (the ports with 5% of the period), and the repair had put inverter pairs on them, which the check did not
follow. The
chains were whole. The check now follows inverter pairs as well as buffers, and only through an even number of
inverters, so that a chain never takes an inverted bit. It then passed with 35 core chains of 946 to 979
flip-flops and the ring chain of 252, all 34,484 scan flip-flops.

5. Remaining Paths
==================

The latest path is still the judge's bin test, now a ripple of ten MAJ cells, all SLVT after repair:

.. code-block:: text

    73.9   73.9 v u_ghost.u_judge.bin_inverted[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    40.0  193.9 v remap14384/Y (MAJx2_ASAP7_75t_SL)
    31.3  443.1 v remap15623/Y (MAJx2_ASAP7_75t_L)
    53.4  552.6 v remap15716/Y (OA211x2_ASAP7_75t_SL)
    10.5  610.9 ^ u_ghost.u_judge._6185_/Y (AOI21x1_ASAP7_75t_SL)
    20.9   slack (MET)

If the clock tree and routing take more than this, the judge can compare the neighbour bin with copies of each
candidate's bin plus and minus one, made when the candidates are loaded, in place of the subtraction. The cycle
counts stay as they are. The next paths, at +31 to +36 ps, are the FFT butterflies, the twiddle products and the
first Booth stages (458 ps of logic in the worst, ``u_fft.stage[7]`` of lane 0), the magnitude squares and the
ghost source selection.

Hold misses by 6.5 ps at the ADC pin registers, whose inputs have no minimum delay, against 8 ps of hold
uncertainty with ideal clocks. It is left to hold repair after the clock tree. The dont-use pattern for drives
under x1 also bars the hold buffers ``HB1xp67`` to ``HB4xp67``, so that repair can use only ``BUFx2`` and larger
unless the list changes.

6. Checks and Open Items
========================

``make check-floorplan`` passes (67.5% utilization), and ``make early`` gave PARTIAL with 5 of 5 items passed on
the repaired ``place.def``. Because the repair rebuilds logic, the placed netlist was also proved equal to the RTL
by hand, with ``scan_en`` held at 0, the scan outputs taken off and the taps left out, in about 2 minutes. The flow
itself proves only the synthesized netlist.

Not checked: timing in the shift mode and at the fast corner, congestion, the clock tree and routing. No RTL was
changed, so the testbench was not run again. Without the hook the stage keeps to OpenROAD's commands alone and
ends at -79.0 ps, which misses the target of -35 ps.
