=====================================
Release 1.1: the FLOOR_MIN ECO Layout
=====================================

.. ============================================================================
.. eco_flow.rst : the ECO on release 1.0's routed database
.. ============================================================================

1. Flow
=======

The ECO is made on release 1.0's routed database (``build/zlbp/final.odb``), whose scripts and results are left as
they are. The make targets below run in order, each from the results of the one before, with 4 layout threads.

=====================  ===================================================================  ==================
Target                 Step                                                                 Run time
=====================  ===================================================================  ==================
``eco-synth``          synthesis of the patched RTL with the project's script               26 s
``eco-patch``          unit table, and the cone patch for the database and the netlist      3 min 10 s
``eco-layout``         patch, scan stitch, placement in the fill, incremental routing       about 20 s
``eco-repair``         repair of the new cones' ends on extracted wires, fill               about 70 s
``eco-final``          netlist, DEF, SPEF and GDS by release 1.0's final stage              11 s
``eco-compare``        port groups and clock against release 1.0 at SS, TT and FF           50 s
``eco-arcs``           timing views of the ECO and their arcs against release 1.0's         35 s
``eco-frozen``         the [frozen] table of ``signoff/zlbp_eco.toml`` from the two DEFs    5 s
=====================  ===================================================================  ==================

A fresh synthesis maps 33 units differently from release 1.0, of which only 6 hold a changed or new register
(``build/eco/synth/units.txt``), so the ECO's synthesized netlist is release 1.0's with the same cone patch.
``eco/cone_patch.py`` finds the changed registers by simulating both netlists in 16,384 random states and again
with each bus at the cone ends counted through its low 12 bits. That found the 16 judge registers
``candidate[*].floor_q``. The 66 registers of the read data, the acknowledge error and the refused flag change
only for the FLOOR_MIN offsets, which the simulation did not hit, and are named in ``eco/eco.mk`` from the plan.
The cones of the 224 new and 82 changed registers are copied from the fresh netlist, reusing 187 nets of release
1.0's gates with the same function on the same nets, and the old data cones are swept.

The FLOOR_MIN registers load through the hold multiplexer that synthesis gave them, on ungated leaves, as the
RATIO registers beside them do, so no clock gate was added for them. Each new queue and judge register takes a
copy of its RATIO sibling's clock gate, with the same enable, the test enable on the same scan_en branch and the
same clock leaf, two drives stronger in SLVT. Sharing the gates themselves, which drive their registers without a
tree, made those registers 14 ps later and the skew at SS 68.6 ps. The FLOOR_MIN registers spread over the least
loaded leaves near their siblings, and no new sink goes on a leaf that clocks a port register, scan ports
included. The new flip-flops are ``SDFHx1``, each stitched behind its sibling in the sibling's chain.

2. Results
==========

The figures below are from the ECO run of commit fa9df10 (``build/eco``), with release 1.0's from its own
final database.

=========================================  ==================  ==================
Figure                                     Release 1.0         ECO
=========================================  ==================  ==================
setup at SS, worst / total (ps)            +16.2 / 0           +11.8 / 0
hold at SS, TT, FF, worst (ps)             +24.2, --, +8.3     +23.8, +15.1, +2.5
new cones' ends: setup SS, hold FF (ps)    --                  +12.8, +13.7
clk mean arrival SS / TT / FF (ps)         273.8 / 213.5 /     274.3 / 213.8 /
                                           182.7               183.0
clk insertion, latest late, SS (ps)        324.9               326.8
clk skew, spread of registers, SS (ps)     54.3                54.9
cells added, fill aside                    --                  1,081
cells removed (gates, fill)                --                  331, 1,522
cells resized (all fill), moved            --                  38, 0
nets rerouted by the patch                 --                  1,932
router violations                          0                   0
=========================================  ==================  ==================

Release 1.0's slack is its route stage's report; the ECO's is the repair stage's, in one session of the
three corners on extracted wires. Before the repair the copied cones missed setup at SS by 146.1 ps and hold at
FF by 4.2 ps. The Liberty arcs of every functional port group (adc, nbr, pt, ring and both resets) are within
2.3 ps of release 1.0's at each corner, the largest on ``nbrw_out`` at SS. The slack of the port groups in
``scripts/port_margin.tcl`` moves further, by up to 7.0 ps on ``pt_valid`` hold at TT, because the output
budget is counted from the register at the mean arrival, which moved by 0.5 ps to another register with another
common clock path. The data paths are the same to 0.2 ps.

3. Misses and Open Items
========================

- The arcs of ``scan_in[18]`` and ``scan_out[17]`` move by 18.1 and 9.6 ps at SS. The first register of chain 18
  is a queue RATIO register, whose leaf runs 14.6 ps later with the new loads of its neighbourhood, and the
  last of chain 17 a RATIO register of ``u_regs``. The minimum period of ``cfg_clk`` in the SS view rises by
  11.4 ps.
- Hold at FF is +2.5 ps, under release 1.0's route margin of 5 ps and over its ECO stage's 2 ps. The worst
  end is a scan input of a RATIO register of release 1.0, whose cells and nets the repair holds.
- Chain 17 is 1,022 flip-flops long and chain 18 1,011, over the 1,000 that release 1.0 aimed at.
- 1,004 new fill cells fill the gaps that the swept gates and the new cells left; with them 2,085 cells are
  added.
