==========================================
Whole Sign-off of the Macro, First Runs
==========================================

.. ============================================================================
.. signoff_whole.rst : whole sign-off runs of zlbp and their fixes
.. ============================================================================

1. First Run (commit a33218a)
=============================

The first whole run of the routed macro took 59 minutes on 4 jobs. It passed 23 checks and failed six:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 74 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  crossings    1 of 2 items passed, 413 s
           fail unlisted/func: 3427 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to ...
   FAIL  electrical   12 of 13 items passed, 894 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  power        3 of 4 items passed, 1116 s
           fail period/cfg_clk: the workload test=workload runs cfg_clk at 2 ns, and the mode func signs it
           off at 10 ns; pass the bench that period in power.workload
   FAIL  ir           (not run: the workload's power is not known)
   FAIL  record       runs/signoff.csv has no row for zlbp

Slack passed in both modes at SS, TT and FF (setup +18.0 ps at SS, hold +8.5 ps at FF), and so did DRC, LVS,
routing, gate-level simulation on both netlists, equivalence, coverage and mutants.

The fixes were:

- ``test_mode`` is a port of the fixed interface that the macro does not read, since ``scan_en`` drives the scan
  flip-flops and the clock gates' test enables. It is listed under ``[[allow]]`` with that reason.
- The crossings are listed: the two reset pins into their synchronizers, the request and acknowledge of the
  ring-to-core handshake as synchronized signals, and the request and response words as qualified by them.
- The buffer on ``rst_n`` had been put in at placement and taken out again by repair; it is now held by
  dont_touch.
- The workload case is generated with a 10 ns ring clock.
- The run is made with ``--record`` from now on.

2. Second Run (commit 44e64ef)
==============================

All checks but the static IR drop passed, with structure, crossings, electrical, power and rebuilt among them.
Power on the workload at TT is the same figure within the run's own reading. The drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1839 s
           fail drop/VDD: 6.0279 % (at most 2), 42.2 mV at g_lane[0].u_lane.u_fft.stage[3].u_stage.
                register_file.u_delay.u_rf.u_macro (6.34, 156.48)
           fail drop/VSS: 6.05 % (at most 2), 42.4 mV at g_lane[1].u_lane.u_fft.stage[2].u_stage.
                register_file_pair.u_delay.u_rf.u_macro (148.9, 126.24)

The standard cells next to the worst register file sit at 0.6895 V (1.5% drop), the register file's own
terminal at 0.6578 V. The segment currents of the run's drop analysis near that macro show the path: the M5
straps over the register file at x = 6.4 and 8.56 um feed horizontal M6 straps, which carry 2.6 to 2.8 mA for
7.4 um to the nearest VDD M7 strap at x = 15.96 um, then up to M8 and M9. The register files of the FFT's last
two stages stand in the outer columns at both die edges, away from the M7 straps, which run only at the mesh
pitch of 21.6 um.

The fix gives every SRAM its own M7 straps, 0.544 um wide at a pitch of 4.32 um, joined to the M6 straps below
and the M8 mesh above, in the SRAM grid of flow/pdn.tcl.

3. Third Run (commit 00a575f)
=============================

With M7 straps over every SRAM the drop fell to a third. The run was stopped after the drop check, with 19 checks
passed (slack, power, electrical, crossings, structure, rebuilt and LVS among them) and DRC, routing, macros,
gate-level simulation and mutants not yet reported:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1588 s
           fail drop/VSS: 2.2753 % (at most 2), 15.9 mV at g_lane[1].u_lane.u_fft.stage[3].u_stage.
                register_file.u_delay.u_rf.u_macro (148.9, 156.48)

.. list-table:: Static drop, worst point
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - second, commit 44e64ef
     - 6.03%
     - 6.05%
   * - third, commit 00a575f
     - under 2% (passed)
     - 2.28%

The worst point is the east register file of the last FFT stage, whose nearest VSS strap on M9 lies about 15 um
away along M8. M8 and M9 carry power alone, so their pitch is halved to 10.8 um, while M7 keeps 21.6 um in the
core for its signals.

4. Fourth and Fifth Runs (commits 431883b and c17a10b)
======================================================

The fourth run started on the layout with the denser mesh, and was stopped after its early checks, because the
project's clock report on the same layout failed:

.. code-block:: text

   skew, spread of registers          82.9 ps  limit   60  FAIL

The router's tree repair gave no better round. The tree builder's warning named the cause:

.. code-block:: text

   [WARNING CTS-0915] 1 clock net(s) may not reach the rails within a pulse, and timing does not show that.
   The worst is at clknet_0_g_lane_0__u_lane__2832_: slews of 213 and 208 ps, a pulse of 339 ps.

That net, the root behind lane 0's gate, drove four branch buffers and ten SRAM clock gates from y = 43 um to
303 um: moving the SRAM gates two levels up the tree had put them on the root. They now move one level, which
keeps them on local nets. The SRAM clocks are then 25 to 42 ps ahead of the registers' mean at SS instead of 34
to 84 ps, and the skew is 38.1 ps at SS, 34.7 at TT and 34.2 at FF. The fifth run is on that layout.

The fifth run (commit c17a10b, recorded in runs/signoff.csv) passed 28 checks, the drop among them, and failed
one item of one check:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1036 s
           fail hold/func/FF: -0.000143 ns (at least 0), scan_in[1] to g_lane[1].u_lane.u_ingest.line_i[85]$_DFF_P_/SI;
                1 of 68973 endpoints miss, by 0.000143 ns in all
   PASS  ir           2 of 2 items passed, 2003 s
   SIGNOFF FAIL zlbp (not signed off): 28 passed; failed: slack

.. list-table:: Fifth run, main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +27.9 ps
   * - Hold slack, worst
     - -0.14 ps at FF
   * - Mean clock arrival at the registers, SS
     - 266 ps
   * - Clock skew, clock slew at TT, port skew
     - 40.3 ps, 44.9 ps, 19.0 ps
   * - Static drop, VDD and VSS
     - 1.27%, 1.44%
   * - Power, workload at TT
     - 70.5 mW
   * - Placed cells, cell area
     - 122,866, 21,906 um2
   * - Router violations, wire length
     - 0, 787,482 um
   * - Mutants caught
     - 29 of 30, 18 of 20

The miss is the path from the scan input pin to the first flip-flop of chain 1, whose input delay is zero at
the pin in both modes. The layout's own extraction gave every hold end +8.1 ps or more, so the two extractions
differ by more than that on this short path. It is listed in signoff/pending; a delay cell on the input, placed
and routed by a scripted ECO on the routed database, is the fix for the next pass.

5. Sixth Run (commit f17b4c5)
=============================

The sixth run judged the layout with buffered data inputs, port registers at their pins and on clock branches of
their own, extraction with the cuts' resistance, the hold ECO stage at FF alone and the abstract with the pins'
own wire. Every check passed but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1157 s
   PASS  clocks       16 of 16 items passed, 2127 s
   FAIL  ir           1 of 2 items passed, 2404 s
           fail drop/VSS: 2.7529 % (at most 2), 19.3 mV at clkbuf_leaf_2_clk (58.806, 158.22)
   PASS  drc          3 of 3 items passed, 3283 s
   PASS  mutants      2 of 2 items passed, 3487 s
   SIGNOFF FAIL zlbp (not signed off): 29 passed; failed: ir

The hold miss of the fifth run is gone (hold +9.3 ps at FF). The drop's cause and fix are in the record Closure of
the Macro zlbp, section 6.

6. Seventh Run (commit 5b5676c)
===============================

With the M5 straps at 5.4 um the seventh run passed every check. It was started with ``--record``, which wrote
its figures to runs/signoff.csv.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1217 s        (VDD 1.12%, VSS 1.49%)
   PASS  slack        36 of 36 items passed, 625 s
   PASS  drc          3 of 3 items passed, 2998 s
   PASS  mutants      2 of 2 items passed, 3248 s
   figures: ... power_mw=70.31 period_ns=0.6944 setup_slack_ns=0.022756 hold_slack_ns=0.00837 ...
   SIGNOFF PASS zlbp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 54 minutes with 4 cores.

7. First Whole Run of the Pair on the Final Views (commit e619a22)
==================================================================

The pair's whole run, on the views of commit 5b5676c, the macro's seventh run present, took 32 minutes
on 8 cores. Levels, power (140.76 mW) and drop pass; four checks fail and slack is open:

.. code-block:: text

   OPEN  slack        35 of 36 items passed (output setup at SS -7.5 ps at u_west/nbrw_out[33])
   FAIL  lvs          6 of 7 items passed
           fail shorts: 16 shorts: net217 to net394, net218 to net395, net225 to net402, net303 to net686, ...
   FAIL  mutants      0 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught
   FAIL  drc          3 of 4 items passed
           fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (115.36, 315.25), (270.88, 315.25)
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL zlbp_pair (not signed off): 24 passed; failed: mutants, drc, lvs, record; open: slack

The run was not started with ``--record``, which its record check asks for. The shorts and the spacing markers
were not traced in this pass; each stands in signoff/pending.

8. Eighth Run (commit db56b7f)
==============================

The eighth run judged the layout whose outputs are repaired with 60 ps of setup margin for the level above
(constraints/zlbp_output_margin.sdc), with the abstract written at drawn size and the cuts near its edges
(runs/closure_pair.rst, section 4). It was started with ``--record`` on 8 cores and took 42 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        36 of 36 items passed, 554 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  ir           2 of 2 items passed, 2133 s        (VDD 1.12%, VSS 1.51%)
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  mutants      2 of 2 items passed, 2516 s        (29 of 30, 18 of 20)
   figures: ... power_mw=70.528 period_ns=0.6944 setup_slack_ns=0.026122 hold_slack_ns=0.008941 ...
   SIGNOFF PASS zlbp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against the seventh run, setup at SS rose from +22.8 to +26.1 ps and hold at FF from +8.4 to +8.9 ps. The
worst output setup at SS is +112.3 ps (``nbre_out[22]``), against the budget and without the layout's margin.

9. Second Whole Run of the Pair (views of db56b7f, started on commit 02db9db)
============================================================================

The pair's second whole run, on the views of commit db56b7f with the macro's eighth run present, was started
with ``--record`` on 8 cores and took 44 minutes. Every check passed but the record check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 12 s
   PASS  power        4 of 4 items passed, 91 s          (each zlbp counts with the 70.53 mW of its own run)
   PASS  ir           2 of 2 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  lvs          7 of 7 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 2453 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row zlbp_pair:record: remove the row
   figures: ... power_mw=141.2 period_ns=0.6944 setup_slack_ns=0.024804 hold_slack_ns=0.016151 ...
   SIGNOFF FAIL zlbp_pair (not signed off): 28 passed; failed: record

The row was taken out of signoff/pending a minute after the run began (commit cc7cb3e), after the run had read
the list. The run wrote its figures to runs/signoff.csv; the release run compares with them.
