==========================
Output Registers of zlbp
==========================

.. ============================================================================
.. output_registers.rst : why repair resizes the output port registers
.. ============================================================================

1. Runs
=======

The placement stage gives every output port register ``SDFHx3`` after moving it to its pin, and the routed
macro keeps that flip-flop on only 35 of the 226 output registers. The macro was rebuilt from commit 72672ac on
a new machine (``make views pair``, 4 threads), and its LEF and Liberty views came out equal to the committed
ones, so the layout is that of commit db56b7f. A script read the output port registers' flip-flops from each saved database of that build, and
a copy of the clock-tree stage with the same count after its setup repair and after its hold repair was run from
the same placement on 4 threads. The script and the copy were not committed.

The table below gives the flip-flops of the output port registers after each step.

==================  =======  ==========  ==========  ==========  ==========
Step                Group    SDFHx1      SDFHx2      SDFHx3      SDFHx4
==================  =======  ==========  ==========  ==========  ==========
tree built          nbrw_out 3           1           44          0
tree built          nbre_out 0           0           48          0
tree built          pt_data  21          9           95          3
setup repair        nbrw_out 34          3           11          0
setup repair        nbre_out 22          5           21          0
setup repair        pt_data  66          20          3           39
hold repair, final  (all)    as after setup repair
==================  =======  ==========  ==========  ==========  ==========

The two ``pt_valid`` registers go from ``SDFHx3`` to one ``SDFHx1`` and one ``SDFHx4``. Nothing after the tree
stage's setup repair changes a port register, neither routing, nor the hold stage at FF, nor the final stage.
The repair's summary of that step:

.. code-block:: text

   [INFO RSZ-0051] Resized 30725 instances: 4580 up, 0 up match, 2683 down, 23462 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends
   fail: most of these are on paths that met.

2. Cause
========

``SDFHx3`` is not the faster flip-flop at the load that an output register drives, which is one port buffer or
inverter a few microns away. The SS Liberty of the RVT sequential cells gives these clock-to-output delays at an
input slew of 10 ps:

=========  ====================  ====================  ====================
Cell       QN load 1.44 fF       QN load 2.88 fF       D capacitance
=========  ====================  ====================  ====================
SDFHx1     80.4 / 82.1 ps        93.0 / 95.1 ps        0.510 fF
SDFHx2     81.2 / 89.7 ps        90.0 / 99.2 ps        0.478 fF
SDFHx3     88.5 / 103.6 ps       95.8 / 111.3 ps       0.478 fF
SDFHx4     below the table       69.6 / 73.2 ps        0.528 fF
=========  ====================  ====================  ====================

Each pair is rise and fall. At 1.44 fF the ``SDFHx3`` is 8 to 21 ps slower than the ``SDFHx1``, so setup repair
sizes the critical output registers to ``SDFHx4`` and the others down to ``SDFHx1``, which is also smaller. The
registers that keep ``SDFHx3`` sit on outputs with slack to spare. The repair's choice is the right one, and the
premise of the swap at placement, that the larger flip-flop has the shorter clock-to-output, is wrong for this
load. It also explains the earlier trial recorded in runs/closure_macro.rst, section 4, where keeping the
``SDFHx3`` by ``dont_touch`` made the pair miss output setup by 56 ps.

3. What Follows
===============

The layout is not changed in this pass. The output margins of the signed-off layout stand as measured (nbrw_out
80.9 ps, pt_data 92.6 ps at SS against the 60 ps asked, commit db56b7f). The swap at placement costs nothing in
the result, because repair undoes it where it matters, but it names the wrong flip-flop. The change that follows
from the table is to give output registers ``SDFHx4``, or none, at placement. A faster clock-to-output also
takes hold margin from the neighbour outputs, which must hold 25 ps past the clock, so that change needs its own
run of the flow, the port group report and a whole sign-off of both levels. It was not made.

4. Not Checked
==============

The delays above are read from the Liberty tables, not timed on the layout's paths. Which single move of the
repair changed each register (sizing for slack or for area) was not logged.
