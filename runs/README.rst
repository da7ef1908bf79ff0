=================
Zumbrota-LBP Runs
=================

.. ============================================================================
.. README.rst : table of flow and sign-off runs
.. ============================================================================

Every run that decided something is listed below, failed runs too, with the stage it reached and its figures. Slack
is at SS with 5% OCV and the uncertainties of the specification. A record of each run that decided something stands
beside this file under the run's name.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - placement_first
     - 2bbba76
     - placement
     - -123.9
     - -7,745
     - -6.5
     - not routed
     - not routed
     - not recorded
     - no timing repair, 24 scan chains
   * - placement_repair
     - 8a38f11
     - placement
     - -101.4
     - -2,507
     - -6.5
     - not routed
     - not routed
     - 22,818
     - no timing repair, 36 scan chains
   * - placement_repair
     - 8a38f11 with the repair, no hook
     - placement
     - -79.0
     - -1,171
     - -6.5
     - not routed
     - not routed
     - 22,845
     - repair stopped after its first pass
   * - placement_repair
     - 08c7386
     - placement
     - +20.9
     - 0
     - -6.5
     - not routed
     - not routed
     - 22,937
     - SLVT 9.8%, utilization 67.5%
   * - placement_fft
     - 0d5bf92
     - placement
     - +13.7
     - 0
     - -6.5
     - not routed
     - not routed
     - 21,442 (synthesis)
     - FFT rework; 114,327 cells synthesized, 120,382 placed; SLVT 10.0%
   * - placement_trim
     - 069d3d7
     - placement
     - -12.1
     - -19.6
     - -6.5
     - not routed
     - not routed
     - 21,277
     - 111,168 cells synthesized, 116,957 placed; SLVT 9.4%, utilization 67.4%
   * - pair_layout
     - 2ec0dec
     - routed pair, provisional views
     - +32.3
     - 0
     - +24.4 (FF)
     - not recorded
     - 0 markers
     - not recorded
     - 1,012 cells of the pair; views of the placed macro
   * - pair_layout
     - d802294
     - routed pair, routed macro's views
     - -271.0
     - not recorded
     - -151.7 (FF)
     - not recorded
     - 2 markers
     - not recorded
     - 1,901 cells; port budgets count from the ports' clock edge
   * - clock_route_first
     - cffeb94
     - routed macro
     - +12.4
     - 0
     - +6.8 (FF)
     - a few gcells one track over
     - 0
     - not recorded
     - first tree of RVT buffers 529 to 561 ps; SLVT tree 311 to 336 ps
   * - signoff_whole_first
     - a33218a
     - whole sign-off of the macro
     - +18.0
     - 0
     - +8.5 (FF)
     - a few gcells one track over
     - 0
     - 21,959
     - SIGNOFF FAIL: structure, crossings, power, ir, electrical, record; 23 checks passed
   * - pair_routed
     - d065613
     - routed pair, macro of 44e64ef
     - -333.2
     - not recorded
     - -179.6 (FF)
     - not recorded
     - 0 markers
     - not recorded
     - 762 cells; no repair at the pair; flat budgets from the registers: setup -17.7 ps at SS outputs, hold met
   * - signoff_whole_fifth
     - c17a10b
     - whole sign-off of the macro
     - +27.9
     - 0
     - -0.14 (FF)
     - a few gcells one track over
     - 0
     - 21,906
     - SIGNOFF FAIL on one hold end at FF; 28 checks passed; drop 1.44%, power 70.5 mW, skew 40 ps
   * - signoff_pair_first
     - 99cbecf
     - whole sign-off of the pair
     - -304.0
     - not recorded
     - -225.6 (SS)
     - not recorded
     - 848 end-of-line markers
     - not recorded
     - crossings, parasitics, electrical, power and routing failed; slack open on its tool row; DRC and drop had not reported
   * - abstract_pins
     - e972b34
     - routed pair on the abstract with its pins' own wire
     - -302.5
     - not recorded
     - -167.4 (FF)
     - not recorded
     - 0 markers, sign-off routing 0
     - not recorded
     - sign-off's 848 end-of-line markers came from the pins' own wire given as obstructions; routing, grid and macros pass
   * - pair_layout (section 9)
     - 285a97c
     - partial sign-off of the pair
     - -304.4
     - not recorded
     - -225.4 (SS)
     - not recorded
     - 0 markers; 848 in sign-off
     - not recorded
     - slack from the route stage; crossings, parasitics, power and ir pass (141.25 mW, drop 0.253%); electrical and routing open
   * - timing_handoff
     - 1c70fb1
     - pair's slack on the routed views, budgets from the macros' registers
     - -20.7
     - -68.0
     - +17.3 (FF)
     - no new layout
     - no new layout
     - not recorded
     - 35 of 36 slack items met; flat budgets -9.9 ps at SS outputs; correlation within 7.3 ps
   * - closure_macro (sections 2 to 5)
     - 795842f
     - routed macro, port registers at their pins and on branches of their own
     - +22.5 (route stage)
     - 0
     - +10.5 (FF, route stage)
     - none
     - 0
     - not recorded
     - pair flat budgets met at SS (+23.6 / +2.3 ps); pair's sign-off slack -4.0 ps at ``nbre_out[35]``
   * - closure_macro (section 4)
     - 3a1f21e
     - routed macro, stronger output flip-flops
     - +12.7 (route stage)
     - 0
     - +9.6 (FF, route stage)
     - none
     - 0
     - not recorded
     - pair's sign-off slack and electrical met; flat budgets +21.0 / +8.7 ps at SS
   * - signoff_whole (section 5)
     - f17b4c5
     - sixth whole sign-off of the macro
     - +22.0
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 21,683
     - SIGNOFF FAIL on the drop alone: VSS 2.75% at a rail end 10 um from the nearest M5 strap
   * - signoff_whole (section 6)
     - 5b5676c
     - seventh whole sign-off of the macro, M5 straps at 5.4 um
     - +22.8
     - 0
     - +8.4 (FF)
     - none
     - 0
     - 21,677
     - SIGNOFF PASS, 29 checks; drop 1.12% VDD, 1.49% VSS; power 70.3 mW; pair's sign-off slack -7.5 ps at SS
   * - signoff_whole (section 7)
     - e619a22
     - first whole sign-off of the pair on the views of 5b5676c
     - -7.5
     - -17.1
     - +19.9 (FF)
     - none
     - 2 (V5 spacing)
     - 78.6 (pair's own cells)
     - SIGNOFF FAIL: LVS 16 shorts, DRC 2 markers, mutants 73% and 60%; 24 checks pass, levels included
   * - pair_mutants
     - c02f943
     - partial sign-off of the pair: lock, design, bench, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 29 of 30 (96.7%) and 18 of 20 (90%), against 22 and 12 on b4a933a; three new runs; the check
       passes on 80de954 once the stale pending row is dropped
   * - signoff_whole (section 8)
     - db56b7f
     - eighth whole sign-off of the macro, outputs repaired with 60 ps of margin, abstract at drawn size
     - +26.1
     - 0
     - +8.9 (FF)
     - none
     - 0
     - 21,776
     - SIGNOFF PASS, 29 checks; drop 1.12% VDD, 1.51% VSS; power 70.5 mW
   * - closure_pair (section 4)
     - db56b7f
     - partial sign-off of the pair on the views of db56b7f: slack, electrical, routing, lvs, parasitics,
       crossings; then drc alone
     - +24.8
     - 0
     - +16.2
     - none
     - 0
     - not recorded
     - LVS 0 shorts (was 16), DRC 0 markers (was 2); flat budgets +26.7 / +33.7 ps at SS
   * - signoff_whole (section 9)
     - 02db9db
     - second whole sign-off of the pair, views of db56b7f
     - +24.8
     - 0
     - +16.2
     - none
     - 0
     - 78.4 (pair's own cells)
     - 28 checks pass (LVS, DRC, mutants 29/30 and 18/20, levels); record failed on a stale pending row
   * - release_1.0
     - 36a8943
     - release sign-off of the macro and of the pair from a clean clone, and the own checks
     - +26.1 (macro), +24.8 (pair)
     - 0
     - +8.9 (macro, FF), +16.2 (pair)
     - none
     - 0
     - 21,776 (macro)
     - SIGNOFF PASS at both levels with --release: 30 checks at the macro, 29 at the pair, record included
   * - output_registers
     - 72672ac
     - rebuild of the macro on a new machine (views equal to the committed ones); flip-flops of the output port
       registers counted after each step
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not recorded
     - setup repair after the tree sizes SDFHx3 to SDFHx1 or SDFHx4; SDFHx3 is the slowest of the four at the port
       buffer's load
   * - pair_mutants (section 6)
     - 975f8a0
     - pair's mutants check alone, then proofs of the three survivors on their units (``make mutant-proofs``)
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not recorded
     - 29/30 and 18/20 as before; 96 proved by the equivalence checker, 32 and 105 by induction, with rules
       between units argued
   * - release_1.0 (section 3)
     - 72672ac
     - ``make signoff`` as one command from a clean clone on a new machine: both levels rebuilt and signed off,
       then the own checks
     - +26.1 (macro), +24.8 (pair)
     - 0
     - +8.9 (macro, FF), +16.2 (pair)
     - none
     - 0
     - 21,776 (macro)
     - SIGNOFF PASS at both levels (30 and 29 checks), own checks pass, exit 0 in 1 h 57 min; figures equal
       to the release runs
   * - release_1.0 (section 4)
     - 72672ac
     - sign-off DRC alone with other draws of windows: macro seeds 2 and 3, pair seed 2
     - not timed
     - not timed
     - not timed
     - none
     - 0 outside the stock rules
     - not recorded
     - 100 more windows of the macro's 496 in each draw, 218 more of the pair's 1,089
   * - release_1.0 (section 5)
     - b8e48c3
     - sign-off function checks alone at both levels (lock, design, bench, coverage, mutants, gatesim) after the
       testbenches were folded into one include
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not recorded
     - all pass at both levels with the release's figures: coverage 98.2/97.3% and 97.3/95.4%, mutants 29/30
       and 18/20 at each level
   * - eco_flow
     - 57ade55
     - release 1.1's FLOOR_MIN ECO on release 1.0's routed database: patch, incremental route, repair of the
       new cones, final outputs
     - +10.9
     - 0
     - +3.1 (FF)
     - none left after incremental global route
     - 0 router violations
     - not recorded
     - 1,088 cells added without fill, 331 gates and 1,534 fill cells removed, no start cell moved; skew 55.3 ps;
       functional port arcs within 1.6 ps; scan arcs of chain 18 move by up to 17.0 ps
   * - eco_flow, second round
     - 07ed6de
     - the same, with new sinks kept off every clock net that reaches a port register, and new cells ending on
       fill edges
     - +5.7
     - 0
     - +2.1 (FF)
     - none left after incremental global route
     - 0 router violations
     - not recorded
     - 1,144 cells added without fill and 333 fill cells, 331 gates removed, no start cell moved; skew 54.7 ps;
       functional port arcs within 2.4 ps; scan arcs of five chains move by up to 9.9 ps; its whole sign-off
       failed clock slew at TT (87.2 ps against 60 ps, 190 pins), so release 1.1 is the first round's layout
   * - eco_flow, fourth round
     - 8de11f5
     - the second round's scripts with a leaf buffer a bus for the FLOOR_MIN registers, gate reuse on port paths
       and the leaf search pricing distance (build/eco4b to eco4f)
     - +10.9
     - 0
     - +2.5 (FF)
     - none left after incremental global route
     - 0 router violations
     - not recorded
     - 1,136 cells added without fill and 342 fill cells; clock pin slew at release 1.0's figures; three scan
       ports over 5 ps (scan_out[19] 5.80 ps at SS); sign-off clocks and frozen pass; not handed off
   * - eco_flow, fifth round
     - 5dcc78a
     - the same, with release 1.0's clock and port path nets routed first and the wires of reconnected nets kept
     - +6.3
     - 0
     - +2.1 (FF)
     - none left after incremental global route
     - 0 router violations; sign-off drc pass
     - not recorded
     - 1,134 cells added without fill and 340 fill cells, 331 gates removed, no start cell moved; every port
       group's arcs within 5 ps (scan_out[17] 4.56 ps at SS); sign-off clocks, frozen and drc pass; release 1.1
   * - release_1.1, macro
     - 51ffea9
     - whole sign-off of zlbp_eco on the ECO's first round, ``--record``
     - +23.1
     - 0
     - +2.1 (FF)
     - none
     - 0
     - 21,913
     - SIGNOFF PASS, 30 checks; 1,088 cells added, 331 removed, none moved; drop 1.52%; 70.7 mW
   * - release_1.1, pair
     - 51ffea9
     - whole sign-off of zlbp_pair_eco on release 1.0's routed pair DEF with release 1.1's views, stopped at 26
       minutes
     - not reached
     - --
     - --
     - none
     - not reached
     - not recorded
     - 25 checks passed, none failed (LVS, slack, gatesim, drop among them); DRC, mutants, levels and record
       not reached
   * - release_1.1, pair
     - d15e2b1
     - whole sign-off of zlbp_pair_eco on the same DEF and views, ``--record``
     - +24.0
     - 0
     - +16.2 (FF)
     - none
     - 0
     - 78 (pair's own cells)
     - SIGNOFF PASS, 28 checks; drop 0.25%; 141.5 mW; mutants 29/30, 18/20
   * - release_1.1, first round (section 4)
     - f2ace48
     - ``make signoff`` as one command from a clean clone on a new machine: release 1.0 and the ECO rebuilt,
       both levels signed off, then the own checks
     - +23.1 (macro), +24.0 (pair)
     - 0
     - +2.1 (macro, FF), +16.2 (pair)
     - none
     - 0
     - 21,913 (macro)
     - SIGNOFF PASS at both levels (31 and 29 checks), figures equal to the recorded runs; own checks pass but
       the view comparison (62 scan-port misses, listed in signoff/pending); exit 0 in 2 h 16 min
   * - release_1.1 (section 2)
     - 1a07cdb
     - ``make signoff SIGNOFF_FLAGS=--record`` as one command from a clean clone on a new machine: release 1.0
       and the ECO's fifth round rebuilt, both levels signed off with ``--record``, then the own checks
     - +18.1 (macro), +24.8 (pair)
     - 0
     - +1.3 (macro, FF), +16.1 (pair)
     - none
     - 0
     - 21,916 (macro)
     - SIGNOFF PASS at both levels (30 and 28 checks) with --record; every own check passes, the view comparison among them (4.56 ps at most); exit 0 in 2 h 14 min
   * - release_1.1 (section 5)
     - 2d8e421
     - ``make signoff SIGNOFF_FLAGS=--release`` as one command from a clean clone: release 1.0 and the ECO's
       fifth round rebuilt, both levels signed off under the release bars, then the own checks
     - +18.1 (macro), +24.8 (pair)
     - 0
     - +1.3 (macro, FF), +16.1 (pair)
     - none
     - 0
     - 21,916 (macro)
     - SIGNOFF PASS at both levels with --release (31 and 29 checks, record included); every own check passes;
       exit 0 in 2 h 15 min
   * - release_1.1 (section 6)
     - 2d8e421
     - ``make signoff-1.0`` in the same clone after section 5: whole sign-off of release 1.0's macro and pair,
       then release 1.0's own checks
     - +26.1 (macro), +24.8 (pair)
     - 0
     - +8.9 (macro, FF), +16.2 (pair)
     - none
     - 0
     - 21,776 (macro)
     - SIGNOFF PASS at both levels (30 and 29 checks, record included); own checks pass; exit 0 in 1 h 52 min
   * - release_1.1 (section 7)
     - 2d8e421
     - sign-off DRC alone with other draws of windows: release 1.1's macro seeds 2 and 3, pair seed 2
     - not timed
     - not timed
     - not timed
     - none
     - 0 outside the stock rules
     - not recorded
     - 3 of 3 items passed in each draw
   * - release_1.2 (section 2), run 1
     - 4916f3a with the RTL of b0645d2
     - layout to GDS and views, own checks; sign-off slack and electrical alone
     - +22.3 (flow), +25.7 (sign-off)
     - 0
     - +7.1 (flow, FF), +5.5 (sign-off)
     - none
     - 0 (router)
     - 22,157
     - port group check fails: setup at SS 23.9 ps (``nbre_in``) and 28.8 ps (``nbrw_in``) against 60 ps, the
       inputs' delay cells 27 to 40 ps over the route margin at FF
   * - release_1.2 (section 2), run 2
     - run 1 with the hold repairs of placement and global route kept off the neighbour inputs (in e4a2e7a)
     - layout to GDS and views, own checks
     - +21.9 (flow)
     - 0
     - +5.0 (flow, FF)
     - none
     - 0 (router)
     - 22,160
     - the repair on extracted wires overshoots the same way: ``nbre_in`` 23.6 ps, ``nbrw_in`` 38.8 ps
   * - release_1.2 (section 2), trim
     - e4a2e7a
     - run 2 with the ECO stage's trim of the neighbour inputs' delay cells, to GDS and views; own checks; pair
       layout, flat budgets and correlation; sign-off slack, electrical, power and ir alone
     - +21.9 (flow), sign-off in section 4
     - 0
     - +4.5 (ECO stage, FF)
     - none
     - 0 (router)
     - 22,157
     - 109 delay cells made smaller; port groups 72.3 ps (``nbre_in``) and up at SS; every own check passes;
       the latest edge input register 2.1 ps after the earliest output register at SS (plan's rule missed)
   * - release_1.2 (section 2), output branches
     - e4a2e7a with BUFx4f on the output port branches (not committed)
     - layout to GDS and views, own targets
     - +22.1 (flow)
     - 0
     - +5.0 (ECO stage, FF)
     - none
     - 0 (router)
     - 22,158
     - inputs still after outputs (+1.8, +1.5, +6.0 ps), skew 53.0 ps, ``nbre_in`` 65.7 ps: not taken
   * - release_1.2 (section 2), input branches
     - 90c1245 with BUFx16f on the input port branches (not committed)
     - layout to GDS and views, own targets
     - not read
     - not read
     - +5.0 (ECO stage, FF)
     - none
     - not read
     - not recorded
     - inputs further after outputs (+4.6, +5.3, +8.0 ps), skew 45.2 ps, ``nbre_in`` 66.0 ps: not taken
   * - release_1.2 (section 4)
     - d660e27
     - ``make signoff SIGNOFF_FLAGS=--record`` as one command from a clean clone: layout of the macro and the pair
       rebuilt, both levels signed off, then the own checks
     - +30.4 (macro), +21.4 (pair)
     - 0
     - +3.5 (macro, FF), +18.3 (pair)
     - none
     - 0
     - 21,955 (macro)
     - SIGNOFF PASS at both levels (29 and 28 checks); every own check passes; exit 0 in 2 h 10 min
   * - release_1.2 (section 4.4)
     - e49bb94
     - ``make signoff SIGNOFF_FLAGS=--release`` as one command from a clean clone, beside an integration run
     - +30.4 (macro), +21.4 (pair)
     - 0
     - +3.5 (macro, FF), +18.3 (pair)
     - none
     - 0
     - 21,955 (macro)
     - SIGNOFF PASS at both levels under the release bars (30 and 29 checks, record included); every own check
       passes; exit 0 in 2 h 40 min
