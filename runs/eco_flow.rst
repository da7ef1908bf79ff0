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
``eco-patch``          unit table, and the cone patch for the database and the netlist      3 min 40 s
``eco-layout``         patch, scan stitch, placement in the fill, incremental routing       about 20 s
``eco-repair``         repair of the new cones' ends on extracted wires, fill               about 70 s
``eco-final``          netlist, DEF, SPEF and GDS by release 1.0's final stage              11 s
``eco-compare``        port groups and clock against release 1.0 at SS, TT and FF           50 s
``eco-view-compare``   timing views of the ECO and their arcs against release 1.0's         35 s
``eco-frozen``         the [frozen] table of ``signoff/zlbp_eco.toml`` from the two DEFs    5 s
=====================  ===================================================================  ==================

A fresh synthesis maps 33 units differently from release 1.0, of which only 6 hold a changed or new register
(``build/eco/synth/units.txt``), so the ECO's synthesized netlist is release 1.0's with the same cone patch.
``eco/cone_patch.py`` finds the changed registers by simulating both netlists in 16,384 random states and again
with each bus at the cone ends counted through its low 12 bits. That found the 16 judge registers
``candidate[*].floor_q``. The 66 registers of the read data, the acknowledge error and the refused flag change
only for the FLOOR_MIN offsets, which the simulation did not hit, and are named in ``eco/eco.mk`` from the plan.
The cones of the 224 new and 82 changed registers are copied from the fresh netlist (737 gates). They reuse
179 nets of release 1.0's gates with the same function on the same nets whose outputs the routed netlist still
computes alike, and the old data cones are swept.

The FLOOR_MIN registers load through the hold multiplexer that synthesis gave them, on ungated leaves, as the
RATIO registers beside them do, so no clock gate was added for them. Each new queue and judge register takes a
copy of its RATIO sibling's clock gate, with the same enable, the test enable on the same scan_en branch and the
same clock leaf, two drives stronger in SLVT. Sharing the gates themselves, which drive their registers without a
tree, made those registers 14 ps later and the skew at SS 68.6 ps. The FLOOR_MIN registers spread over the least
loaded leaves near their siblings, and no new sink goes on a leaf that clocks a port register, scan ports
included. The new flip-flops are ``SDFHx1``, each stitched behind its sibling in the sibling's chain.

2. Results
==========

The figures below are from the ECO run of commit 57ade55 (``build/eco``), with release 1.0's from its own
final database.

=========================================  ==================  ==================
Figure                                     Release 1.0         ECO
=========================================  ==================  ==================
setup at SS, worst / total (ps)            +16.2 / 0           +10.9 / 0
hold at SS, TT, FF, worst (ps)             +24.2, --, +8.3     +23.5, +13.8, +3.1
new cones' ends: setup SS, hold FF (ps)    --                  +10.9, +13.7
clk mean arrival SS / TT / FF (ps)         273.8 / 213.5 /     274.3 / 213.8 /
                                           182.7               183.0
clk insertion, latest late, SS (ps)        324.9               326.6
clk skew, spread of registers, SS (ps)     54.3                55.3
cells added, fill aside                    --                  1,088
cells removed (gates, fill)                --                  331, 1,534
cells resized (all fill), moved            --                  39, 0
nets rerouted by the patch                 --                  1,939
router violations                          0                   0
scan shift, 36 chains                      pass                pass, longest 1,022
=========================================  ==================  ==================

Release 1.0's slack is its route stage's report; the ECO's is the repair stage's, in one session of the
three corners on extracted wires. Before the repair the copied cones missed setup at SS by 141.4 ps and hold at
FF by 3.8 ps. The Liberty arcs of every functional port group (adc, nbr, pt, ring and both resets) are within
1.6 ps of release 1.0's at each corner, the largest on ``nbre_in`` at SS. The slack of ``pt_data`` in
``scripts/port_margin.tcl`` moves by 5.5 ps at SS, because the output budget is counted from the register at
the mean arrival, which moved by 0.5 ps to another register with another common clock path. The data paths
are the same to 0.2 ps.

The equivalence script proves both the patched synthesized netlist (files.synth, ``make eco-equiv-synth``, 49 s)
and the routed ECO netlist with its chains stitched (``make eco-equiv``, 40 s) equal to the patched RTL, on
4 threads with the fresh synthesis' stages as hints. ``make eco-sim-compare`` finds no register of the routed
netlist that takes another next state than in files.synth in 16,384 random states. Both checks failed on the
netlists of an earlier patch, which had reused 8 nets of gates that layout had rebuilt under their names, so
that three judge registers of lane 1 took other data: the equivalence ended undecided (exit 2) after
17 minutes, with paired registers that differed in its runs, and the comparison named one of the three.

``signoff run signoff/zlbp_eco.toml --only timing,frozen`` passed all nine checks it ran on this layout
(21.5 minutes, 4 jobs). Its figures are given below, slack in ps in the functional mode.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
setup slack            +23.1       +158.4      +201.4
hold slack             +20.3       +13.3       +2.1
=====================  ==========  ==========  ==========

It counts 1,088 cells added, 331 removed, none resized or moved and 2,562 nets rerouted, fill left out.

3. Misses and Open Items
========================

- The arcs of ``scan_in[18]`` move by 17.0 ps at SS and those of ``scan_out[18]``, ``[22]`` and ``[24]`` by up to
  11.1 ps. The first register of chain 18 is a queue RATIO register, whose leaf runs later with the new loads of
  its neighbourhood. The minimum period of ``cfg_clk`` in the SS view rises by 11.0 ps.
- Hold at FF is +3.1 ps in the repair stage and +2.1 ps in sign-off, under release 1.0's route margin of
  5 ps and over its ECO stage's 2 ps. The worst
  end is ``steer_entry[3][0]`` of lane 0's queue, from ``seq_entry[2][2]``, both registers of release 1.0 near
  the new queue registers, whose cells and nets the repair holds.
- Chain 17 is 1,022 flip-flops long and chain 18 1,011, over the 1,000 that release 1.0 aimed at.
- 1,012 new fill cells fill the gaps that the swept gates and the new cells left; with them 2,100 cells are
  added.
