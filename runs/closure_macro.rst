==========================
Closure of the Macro zlbp
==========================

.. ============================================================================
.. closure_macro.rst : hold, port registers, edge drive and margins
.. ============================================================================

1. Runs
=======

The fifth whole sign-off run of commit c17a10b failed one check, slack, on one hold end at FF. The layout was then
changed in several steps, each taken through the whole flow on 4 threads and judged by the project's own reports
and by sign-off's slack, clocks and electrical checks in output folders of their own. The sixth whole run, on
commit f17b4c5, passed every check but the static drop (section 6), and the grid was mended in commit 5b5676c.
The outputs were then repaired with a setup margin for the level above (section 7), which gave the final layout,
commit db56b7f. Its own figures are given below where they differ. The layout tool's run of a whole flow took
about five minutes.

2. Hold at FF on a Scan Input
=============================

Sign-off reported one hold end at FF in both modes, where the route stage's report had every end at +8.1 ps or
better:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: g_lane[1].u_lane.u_ingest.line_i[85]$_DFF_P_
     0.0000    0.1623 v input external delay
     0.0125    0.1748 v scan_in[1] (in)
     0.0281    0.2029 v hold16343/Y (HB2xp67_ASAP7_75t_R)
                0.2031   data required time
               -0.0001   slack (VIOLATED)

The same path was timed at FF alone with the layout's own SPEF and with sign-off's, and the layout's two-corner
session was compared with both. Three causes were found.

- The layout's sessions load SS and FF together, where the register taken for the mean arrival is the one nearest
  the mean at both corners. At FF alone a different register is taken, and on the shortest input paths hold moved
  by 5.3 ps (+8.1 ps in the two-corner session, +2.8 ps at FF alone with the same SPEF).
- The technology LEF gives the cut layers no resistance, so the layout's extraction gave every via zero, where
  sign-off gives each cut the platform's value. The clock tree runs on M4 to M7, and its capture branch came out
  about 3 ps faster than in sign-off's extraction (+2.8 ps against -0.3 ps on the worst end).
- The route stage's last report read the repair's working parasitics, since an extraction reaches the timer
  only through a SPEF. The stage now writes the SPEF and reads it back before its report.

The fix has three parts. Every stage that extracts gives the cuts the platform's resistance (``cut_resistance`` in
flow/settings.tcl). The layout's hold repair times each input against a minimum arrival 6 ps earlier than the
specification's (constraints/zlbp_flow.sdc), which covers the session difference at every port and chain start.
A new stage between routing and the final files, flow/eco.tcl, times FF alone on the extracted routed database,
as sign-off does, and mends what misses by the layout tool's repair on extracted wires; it passes the database on
unchanged where nothing misses.

=======================================  ====================  ========================
Figure                                   c17a10b               3a1f21e
=======================================  ====================  ========================
Hold at FF, sign-off                     -0.14 ps              +9.3 ps (f17b4c5)
Hold at FF, route stage                  +8.1 ps               +9.6 ps
Hold at FF alone, ECO stage              not run               +9.64 ps, nothing mended
Setup at SS, route stage                 +27.9 ps (sign-off)   +12.7 ps
=======================================  ====================  ========================

3. Port Registers and the Clock Tree
====================================

On c17a10b the ADC inputs carried up to four delay cells each, because their registers' branch came late at FF,
and the latest west or east input register was clocked 20.5 ps after the earliest output register at SS, against
the plan's rule that inputs come no later. The clock tree stage now gives every run of at most 12 input port
registers along an edge a BUFx12f of its own on the net one level up its branch, which passes the slower leaf
buffer by, and every run of neighbour output registers a BUFx6f below its leaf (flow/cts.tcl). The point records
have no hold budget past the clock and stay on the tree.

Five settings came before this one, each judged on the routed layout by the own clock report. The figures are
each group's register arrival against the mean at SS, midway between early and late:

==============================================================  =====================  =====================  ========
Setting                                                         Input registers (ps)   Output registers (ps)  Skew
==============================================================  =====================  =====================  ========
inputs straight onto the upper net, outputs on BUFx4f           -38.5 to +1.2          +7.3 to +48.5          87.0 ps
the same with a buffer at every data input, outputs on BUFx6f   -37.8 to -11.8         +3.5 to +28.9          66.7 ps
inputs on BUFx12f one level up                                  -19.0 to +4.2          +3.7 to +29.3          48.2 ps
point records left on the tree                                  -18.9 to +5.8          +6.8 to +27.7          46.6 ps
port registers moved to their pins                              -19.8 to +6.6          +2.2 to +23.4          44.3 ps
stronger output flip-flops (3a1f21e)                            -24.7 to -0.1          +2.2 to +28.5          53.2 ps
M5 straps at half the pitch (5b5676c)                           -24.2 to +0.4          +1.8 to +29.8          54.0 ps
outputs repaired with 60 ps of margin (final, db56b7f)          -24.3 to +0.5          +2.1 to +30.1          54.3 ps
==============================================================  =====================  =====================  ========

The specification allows registers on port paths 5% of the period (34.7 ps) from the mean at every corner, and
the skew over all registers 60 ps. An input register would need to be clocked about 16 ps ahead of the mean at FF
to meet hold without a delay cell, behind its pin buffer, and at SS that is some 24 ps, near both limits. The
inputs therefore still carry delay cells, two or three an input, and the neighbour outputs one each:

=============  =====================  =====================
Port group     Delay cells, c17a10b   Delay cells, 3a1f21e
=============  =====================  =====================
adc_i          68 (up to 4 a port)    52 (up to 3)
adc_q          64 (up to 4)           54 (up to 3)
adc_steer      45 (up to 4)           44 (up to 3)
nbrw_in        79 (up to 3)           96 (up to 3)
nbre_in        92 (up to 3)           109 (up to 3)
nbrw_out       66 (up to 3)           47 (1)
nbre_out       63 (up to 3)           47 (1)
pt_data        8 (1)                  0
scan_in        28 (up to 4)           42 (up to 4)
=============  =====================  =====================

At FF the west and east input registers now come 2.9 ps before the earliest output register, at SS 4.3 ps before
(own clock report, commit 3a1f21e; 2.4 ps at SS on 5b5676c and db56b7f, 2.6 ps at FF on db56b7f), so the plan's
rule holds. That inputs need no delay cell is not met.

4. Margin for the Level Above
=============================

Flat timing of two abutted instances on c17a10b missed setup at SS by 9.9 ps on the outputs, through three
delay cells in the macro (145 ps) and the pair's port buffer. Two more changes followed. After global placement
every register that serves one port, with the gates between it and its pin, moves to its pin; the point record
registers had lain 71 um from their pins on the median and up to 120 um, and now lie 3.1 um away on the median
(flow/place.tcl). Every output port register takes SDFHx3, whose clock-to-output set the last 4 ps of the pair's
output setup on the views. The Liberty tables later showed SDFHx3 to be slower than SDFHx1 at this load
(runs/output_registers.rst), so the flip-flop's own delay does not explain those 4 ps, which were not measured
again. The margin that each port group leaves to the level above is its setup slack at SS (scripts/port_margin.tcl,
commit 5b5676c):

==============  ==========  =============  ============
Port group      Direction   Setup at SS    Hold at SS
==============  ==========  =============  ============
adc_i           in          150.6 ps       74.6 ps
adc_q           in          148.1 ps       72.7 ps
adc_start       in          173.7 ps       67.8 ps
adc_steer       in          149.5 ps       71.1 ps
nbrw_in         in          73.5 ps        59.5 ps
nbre_in         in          83.4 ps        63.6 ps
nbrw_out        out         38.3 ps        97.5 ps
nbre_out        out         55.0 ps        83.8 ps
pt_valid        out         80.1 ps        90.1 ps
pt_data         out         39.5 ps        71.4 ps
==============  ==========  =============  ============

The pair's port buffers and edge wire took 51 to 94 ps at SS on these paths. Flat timing of the pair meets setup
at SS by +21.0 ps at the inputs and +8.7 ps at the outputs on commit 3a1f21e, and by +23.7 and +3.5 ps on commit
5b5676c, and every figure at TT and FF (make pair-budgets). Sign-off's slack check of the pair on the views met
every item on 3a1f21e and misses output setup at SS by 7.5 ps on 5b5676c (runs/closure_pair.rst). On that path
the output register is SDFHx1, which repair chose in place of the SDFHx3 given at placement, and a delay cell
of 78 ps at SS sits between its inverter and the pin, where hold at FF alone would be met by 15.5 ps without it.
Keeping the SDFHx3 by dont_touch (lifted for the tree) was tried and made the pair miss by 56 ps, so it was
left out. The port group check was seen to fail with MARGIN=50 at nbre_out (37.8 ps on commit 795842f). The
outputs were then given a margin of their own (section 7).

5. Edge Drive
=============

On c17a10b the pin of ``nbre_in[8]`` loaded 15.3 fF in the views, against the 4 fF that the neighbour's output is
timed with, and sign-off's electrical check of the pair read a slew of 356 ps there against 298 ps. Every data
input now drives a BUFx4 placed at its pin (flow/place.tcl). The edge inputs load at most 0.93 fF at FF
(scripts/check_edge_caps.py, 0 of 105 over 4 fF at SS, TT and FF), and sign-off's electrical check of the pair
passes on the new views.

6. Static Drop
==============

The sixth whole run (commit f17b4c5) passed 29 checks and failed the drop on VSS:

.. code-block:: text

   fail drop/VSS: 2.7529 % (at most 2), 19.3 mV at clkbuf_leaf_2_clk (58.806, 158.22)

The eleven points over 2% lie on one VSS rail from x = 58.27 to 61.02 um, at the west end of a row that starts at
the halo of the lane 0 spectrum buffer's SRAM. The core grid's M5 straps at 10.8 um pitch stop at the macro's
halo, so that rail's nearest strap stood 10 um east, and a clock buffer at its end drew its current along the
M1 and M2 rails alone. Earlier layouts had no strong cell there. The M5 pitch was halved to 5.4 um (commit
5b5676c). The layout's own drop analysis (analyze_power_grid at TT with one input activity, which gives 6 times
the workload's power) read 16.7% on VSS before and 8.0% after, and 9.7% on VDD after; scaled to the workload's
power that is about 2.8% and 1.3%, in line with sign-off's 2.75% before. Sign-off's figure on 5b5676c is in the
runs table.

7. Output Margin for the Level Above
====================================

The views of commit 5b5676c failed the pair's slack check at SS by 7.5 ps on 3 of 437 output ends
(``u_west/nbrw_out[33]``), and a ``pt_data`` end missed by 5.1 ps. Behind a macro output the pair puts a
``BUFx4_ASAP7_75t_R`` port buffer driving 10 fF and an edge wire, which took 46 to 53 ps at SS. The macro kept
only 38.3 ps on ``nbrw_out`` and 39.5 ps on ``pt_data`` (section 4), because repair met the budget of 350 ps
and no more. It sized output registers down and set hold delay cells before the pins wherever the budget
allowed.

The clock tree, route and ECO stages now read ``constraints/zlbp_output_margin.sdc`` after the flow constraints.
It sets the output delay of ``nbrw_out``, ``nbre_out``, ``pt_valid`` and ``pt_data`` to the budget plus 60 ps
(``output_setup_margin``), so repair works against a required time 60 ps earlier. Sign-off and the timing views
keep the specification's budgets. ``make targets`` reads the same value and runs the port group check with
``MARGIN`` = 60, so every port group must keep 60 ps of setup at SS, TT and FF.

The port group check at SS (``scripts/port_margin.tcl``) and the other figures are listed below before and after.
The flat figures are from ``make pair-budgets``, and the pair's slack check is timed on the macro's views, so its
figures are estimates.

===========================================  ==================  ==================
Figure at SS unless named                    5b5676c             db56b7f
===========================================  ==================  ==================
``nbrw_out`` setup, macro                    38.3 ps             80.9 ps
``nbre_out`` setup, macro                    55.0 ps             81.0 ps
``pt_valid`` setup, macro                    80.1 ps             144.0 ps
``pt_data`` setup, macro                     39.5 ps             92.6 ps
``nbrw_in`` setup, macro                     73.5 ps             74.7 ps
``nbre_in`` setup, macro                     83.4 ps             81.2 ps
``adc_steer`` setup, macro                   149.5 ps            128.5 ps
Least output hold, macro, FF                 13.5 ps             10.2 ps
Hold cells before the edge outputs           96                  64
Pair's outputs, flat setup                   +3.51 ps            +33.68 ps
Pair's inputs, flat setup                    +23.68 ps           +26.66 ps
Pair's slack check, setup                    -7.5 ps             +24.8 ps
Macro sign-off setup                         +22.8 ps            +26.1 ps
Macro sign-off hold, FF                      +8.4 ps             +8.9 ps
===========================================  ==================  ==================

The macro's figures of db56b7f are from ``make targets`` (build/targets/port_margin_*.log), run before the check
asked for the margin, and the check run again on the same database with ``MARGIN`` = 60 gave the same figures and
passed at all three corners. With ``MARGIN`` = 100 it failed at SS on five groups:

.. code-block:: text

   nbrw_in        in     48         74.7         57.2  FAIL setup under 100
   nbre_in        in     48         81.2         51.6  FAIL setup under 100
   nbrw_out      out     48         80.9         88.9  FAIL setup under 100
   nbre_out      out     48         81.0         77.7  FAIL setup under 100
   pt_data       out    128         92.6         67.7  FAIL setup under 100
   port_margin: 5 failures

The hold ECO stage found the worst hold at FF alone at +8.62 ps and mended nothing (``eco_timing.txt``). Repair
still chose ``SDFHx1`` for 56 of the 96 neighbour output registers (routed netlist), and the hold cells before
the edge outputs fell from 96 to 64 (own cell count, runs/cell_count.rst, section 7). The input groups were not
asked for more than their budget in layout, and the ADC inputs lost up to 21 ps of setup in the new layout while
keeping more than 60 ps.

8. Not Done or Not Checked
==========================

- Inputs keep two or three delay cells each (section 3).
- The input hold margin of 6 ps covers the difference measured on the shortest paths of c17a10b only.
- Estimates of the clock tree at placement differed from the routed arrivals by up to 20 ps on the new port
  branches, so the branches were judged on routed layouts only.
- The 60 ps output margin is sized on the pair's own port buffer and wire. A level above with a weaker buffer or
  a longer wire behind an output times it anew from the views.
- The layout's commit and the pair's record give 48.1 ps for ``pt_data`` at SS on 5b5676c, where the port group
  check of section 4 gave 39.5 ps for the group. No stored report of that layout was found to settle which
  figure a bit of the pair's missing path kept, and the table above uses the group's least.
