=====================================
Clock Tree and Routing, First Pass
=====================================

.. ============================================================================
.. clock_route_first.rst : clock tree, routing and timing of zlbp
.. ============================================================================

1. Runs
=======

The placed macro of commit 9bb0d7a was taken through the new stages ``flow/cts.tcl`` and ``flow/route.tcl`` on 4
threads. Slack is the flow's own figure at SS and FF with 5% OCV, the specification's uncertainties and the
functional constraints with the scan controls free. The clock figures are those of the tree builder's report.

2. Clock Tree
=============

The first tree missed the insertion limit by far. Its latency was 529 to 561 ps at SS against 380 ps. The
latest register's clock path showed why:

.. code-block:: text

     88.7  111.3 ^ clkbuf_0_clk/Y (BUFx4_ASAP7_75t_R)
     82.3  193.7 ^ clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_R)
     58.6  252.3 ^ g_lane[0].u_lane.u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_R)
     42.6  294.9 ^ clkbuf_0_g_lane_0__u_lane__2832_/Y (BUFx24_ASAP7_75t_R)
     ...
     33.8  579.8 ^ g_lane[0].u_lane.clockgate$_6/GCLK (ICGx2_ASAP7_75t_R)

Every register lies behind its lane's gate, and most behind a unit gate as well, so two gates and about eight RVT
buffers of 40 to 90 ps each stand in series. The stage now builds the tree from SLVT buffers with a BUFx24 root and
swaps the clock gates, which synthesis maps to RVT, to their SLVT twins. The sequential libraries of all three
flavours are read for that, with every LVT and SLVT flip-flop kept out by dont_use.

The architecture asks for the SRAM clock pins about 50 ps ahead of their registers. The tree builder balanced them
with the registers. The stage therefore moves each SRAM clock gate's clock input two buffer levels up the tree
after the tree is built, and repairs timing afterwards.

.. list-table:: Clock tree at SS
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Skew (ps)
     - Setup after repair (ps)
     - Hold buffers
   * - RVT buffers, RVT gates
     - 529 to 561
     - 31.6
     - -6.0
     - 4,162
   * - SLVT buffers and gates
     - 293 to 314
     - 21.3
     - +21.5
     - 2,818
   * - the same, SRAM gates two levels up
     - 311 to 336
     - 24.7
     - +7.4
     - 2,769

Measured on the routed macro by ``scripts/clock_report.tcl`` (commit a33218a), the SRAM clock pins are 34 to 84 ps
ahead of the registers' mean at SS, and the insertion is at most 364 ps at SS, 286 at TT and 248 at FF, with 37 to
43 ps of skew.

3. Routing
==========

Global routing left a few gcells one track over capacity in the ghost and spectrum-buffer logic of both lanes
(``capacity:3 usage:4``). The detailed router started with 9,688 violations and ended with none after five
iterations. Repair on extracted wires kept setup and hold met.

.. list-table:: Routed macro
   :header-rows: 1

   * - Commit
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Router violations
   * - cffeb94
     - +12.4
     - +22.2
     - +6.8
     - 0
   * - a33218a
     - +11.0
     - +29.0
     - +8.7
     - 0

4. Sign-off Timing
==================

``signoff run --only timing`` on the routed macro of commit cffeb94 passed slack in both modes at SS, TT and FF (36
of 36), clocks (16 of 16, port registers within the limit of the mean), constrained, exceptions and sdc. It failed
one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 602 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Both reset pins now get a buffer at placement. The layout tool's own check of the routed design also counted the
two synchronizer inputs behind the reset pins as unconstrained. The pins now have an input delay of zero, which
their bounded paths start from, and the check passes.
