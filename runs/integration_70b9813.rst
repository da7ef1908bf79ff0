==========================================
Integration Run on a Clean Clone (70b9813)
==========================================

.. ============================================================================
.. integration_70b9813.rst : the test command on a clean clone
.. ============================================================================

1. Run
======

``.ci/run`` (``make ci``) was run on a fresh clone of commit 70b9813 with an empty ``HOME``, as CI runs it. It took
about 16 minutes. The layout stages reproduced the figures of the working build exactly (same thread count):
111,168 synthesized cells, 116,957 placed cells, setup WNS -12.1 ps and TNS -19.6 ps at SS, hold WNS -6.5 ps with
ideal clocks, utilization 67.4%, SLVT 9.4%. Clock tree, routing and the whole sign-off run were not part of it.

2. Report Lines
===============

The function checks of the sign-off command:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 17 s
   PASS  mutants      2 of 2 items passed, 450 s
           note: survivor 16 (all): rtl/zlbp_ghost_own.v:91: g_lane[1].u_lane.u_ghost.u_own.n_valid stuck at 1
           note: survivor 102 (control): rtl/zlbp_cal.v:38: u_reset_core.u_sync.second stuck at 1 in 'if (rst) begin' ...
           note: survivor 106 (control): rtl/zlbp_ghost_source.v:109: ... u_source_b.slot[1].allocate stuck at 0 ...

The early sign-off on the placed DEF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  sdc          21 of 21 items passed, 186 s
   SIGNOFF PARTIAL zlbp (not signed off): 5 passed

Equivalence of the synthesized netlist with the RTL ended with ``EQUIVALENT (exit 0)``, the four-state reset check
with 32 passed and 0 failed, and the floorplan check with ``check_floorplan: pass``.

3. Notes
========

The three surviving mutants are the ones that the testbench notes show to be unobservable at the ports (an always
valid flag whose readers also need a young age, an extra calibration read during reset that is overwritten before
use, and a slot count that the mutation check's all-ones start hides). The mutation check therefore caught 29 of 30
and 18 of 20.
