===============================
Closure of the Pair zlbp_pair
===============================

.. ============================================================================
.. closure_pair.rst : the pair's sign-off failures, class by class
.. ============================================================================

1. Runs
=======

The whole sign-off run of the pair on commit 99cbecf failed crossings, parasitics, electrical, power and routing,
and its slack stood on a 'tool:' row. Each class was closed at its cause and checked by partial sign-off runs in
output folders of their own. The pair's figures below come from the pair laid out on the views of commit 3a1f21e
(committed in f17b4c5), unless a row names another commit.

==================  ================================================  ================================================
Class               Cause                                             Fix
==================  ================================================  ================================================
crossings           the reset pins reach both macros' reset pins,     [[crossing]] entries of the scheme ``other``,
                    4 unlisted in each mode                           resting on the macro's own run (637ad69)
parasitics          the 105 abutted nets touch at the shared edge     one segment on each net's layer over both pin
                    and carry no wire                                 boxes, written by the route stage (ebcc29a)
electrical          slew 356 ps at ``u_west/nbre_in[8]``: the         a buffer at every data input pin of the macro,
                    neighbour's input pin loaded 15.3 fF              so each edge input loads at most 0.93 fF
power, ir           the pair's workload ran the ring clock at 1 ns    the workload generated with the ring at 10 ns
                                                                      (285a97c)
routing             848 end-of-line markers: the abstract gave each   the views stage takes each pin's own wire into
                    pin's own wire as an obstruction                  the pin (runs/abstract_pins.rst)
slack               budgets counted from the pair's clock pin         budgets against virtual clocks that carry the
                                                                      macros' register arrival
                                                                      (runs/timing_handoff.rst); output setup then
                                                                      missed by 20.7 ps, closed in the macro
                                                                      (runs/closure_macro.rst, section 4)
==================  ================================================  ================================================

2. Slack
========

With the budgets counted from the macros' registers, sign-off's slack check of the pair missed output setup at SS,
first by 20.7 ps at ``nbrw_out[21]`` (views of c17a10b), then by 4.0 ps at ``nbre_out[35]`` (views of 795842f):

.. code-block:: text

   fail output_setup/func/SS: -0.004031 ns (at least 0), u_east/nbre_out[35] to nbre_out[35];
        1 of 437 endpoints miss, by 0.004031 ns in all

With the stronger output flip-flops of commit 3a1f21e the slack and electrical checks of the pair pass:

.. code-block:: text

   signoff run signoff/zlbp_pair.toml --only slack,electrical -D zlbp_views=build/zlbp/views --out build/so_pair9
   slack        36 of 37 items passed (the 37th: the pending row, under which nothing failed)
   electrical   13 of 14 items passed (the 14th: the pending row, under which nothing failed)

Both rows left signoff/pending. The grid change of commit 5b5676c moved the layout, and on its views the slack
check misses again:

.. code-block:: text

   fail output_setup/func/SS: -0.007499 ns (at least 0), u_west/nbrw_out[33] to nbrw_out[33];
        3 of 437 endpoints miss, by 0.01711 ns in all

The macro's side of that path is described in runs/closure_macro.rst, section 4; the row is back in
signoff/pending with its figure. Flat timing of the two macros with their routed netlists and SPEF (make
pair-budgets) is listed below, in ps, on the views of commit 3a1f21e, and meets setup at SS on 5b5676c by
+23.7 ps at the inputs and +3.5 ps at the outputs.

======  ============  =============  ============  ============  =============
Corner  Setup inputs  Setup outputs  Setup across  Hold inputs   Hold outputs
======  ============  =============  ============  ============  =============
SS      +21.00        +8.66          +233.41       +81.75        +91.92
TT      +119.42       +104.80        +381.11       +55.53        +51.37
FF      +175.31       +158.11        +459.83       +34.77        +21.38
======  ============  =============  ============  ============  =============

3. The Pair from the Hand-off Views Alone
=========================================

The 14 hand-off files of the macro (LEF, Liberty and SPEF at each corner, GDS, netlist, constraints of both modes
and the register arrival of each corner) were copied into a folder of their own, and the pair was built from
them with a macro build folder that does not exist:

.. code-block:: text

   make pair pair-check pair-budgets correlate PAIR=build/pair_handoff \
     PAIR_VIEWS=/var/cache/zlbp/handoff_only BUILD=build/no_macro_build

Synthesis, floorplan, placement, tree, routing with 0 router markers, the GDS merge, the flat budgets above and
the correlation all ran; no file of the macro's build was read. The correlation of the Liberty views against flat
timing gave at most 7.24 ps at SS, 6.30 at TT and 4.66 at FF, on 1,928 boundary paths a corner, against 15 ps.

4. Final Views: Shorts, Cuts and Output Setup
=============================================

The pair's first whole run on the views of commit 5b5676c (runs/signoff_whole.rst, section 7) failed LVS with
16 shorts and DRC with 2 V5 spacing markers, and its slack missed output setup at SS by 7.5 ps.

Shorts. Each short joined a pair net to a neighbouring edge pin's net inside the macro. The pair's wire to
``nbrw_in[34]`` ended with a via on an M4 wire at y = 229.344 um (macro coordinates), which the abstract gave as
part of that pin's port, while the macro's GDS shows it as the M4 wire of ``nbrw_out[33]``, 72 nm below the
pin's own. Written with shapes grown by one step, the abstract had bridged that gap, and the pin metal step
(flow/abstract_pins.tcl) then took the other net's wire into the pin; ``adc_i[9]`` had taken the M5 wire of
``scan_out[1]`` the same way. The abstract is now written at drawn size, where touching shapes on a layer are one
net.

Cuts. The markers lay between a via that the pair's router set on a north pin and the macro's own V5 under the
same pin, 32 nm apart. The abstract had no cut layers, so the router could not see it. The views stage now adds
each of the 1,040 cuts outside the closed core (2 um from the edges) to the obstructions on its layer.

Output setup. The pair's port buffer and wire took 46 to 53 ps at SS behind outputs that kept 38.3 ps
(``nbrw_out[33]``, with a hold delay cell of 78 ps that FF alone does not need) and 48.1 ps
(``pt_data[110]``) in the macro; the ``pt_data`` group's least was 39.5 ps. Layout now repairs the core clock's outputs against a required time 60 ps earlier than their budget
(constraints/zlbp_output_margin.sdc, read by the clock tree, route and ECO stages), and ``make targets`` asks every
port group for that margin. Sign-off's own figures use the specification's budgets.

Partial sign-off runs of the pair on the views of commit db56b7f (slack, electrical, routing, lvs, parasitics
and crossings in one run, drc alone in another) gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   FAIL  lvs          7 of 8 items passed       (the 8th: the pending row, under which nothing failed)
   FAIL  slack        36 of 37 items passed     (the same)
   figures: ... setup_slack_ns=0.024804 hold_slack_ns=0.016151
   FAIL  drc          3 of 4 items passed       (the same)

The table gives each class before and after, in the same windows of the DRC deck.

==================  ==============================  ==============================
Item                Views of 5b5676c                Views of db56b7f
==================  ==============================  ==============================
LVS shorts          16                              0
V5 spacing markers  2                               0
Slack, setup at SS  -7.5 ps (3 of 437 ends)         +24.8 ps
Slack, hold         +19.9 ps                        +16.2 ps
Macro ``nbrw_out``  38.3 ps of setup at SS          80.9 ps
Macro ``pt_data``   39.5 ps of setup at SS          92.6 ps
Flat outputs, SS    +3.5 ps                         +33.7 ps
Flat inputs, SS     +23.7 ps                        +26.7 ps
==================  ==============================  ==============================

The macro's figures are from the own port group check (``make targets``), the flat ones from ``make
pair-budgets``. The model correlation on the new views stays within 7.64 ps at SS, 6.68 at TT and 4.53 at FF,
on 1,928 boundary paths a corner.

5. Not Done or Not Checked
==========================

- The reset crossings into the macros are listed with a reason and not verified at the pair.
- The pair's drop of 0.253% is that of its own cells, because its supply pins lie on the macros' M9 pins.
- The pair's own route report counts the budgets from the clk pin, because its stages load three corners in one
  session, and is printed only; ``make pair-budgets`` judges the pair's slack in CI.
