====================================
End-of-Line Markers at the Edge Pins
====================================

.. ============================================================================
.. abstract_pins.rst : sign-off's routing markers traced to the abstract
.. ============================================================================

1. Runs
=======

The pair's whole sign-off run (commit 99cbecf, on the macro's views of commit c17a10b) failed its routing check on
848 end-of-line keep-out markers, while the layout tool's router had reported none on the same layout. That layout
and its LEF were checked again by the layout tool's ``drt::check_drc`` and by the open router's
``drt::check_drc``, which sign-off runs, both on 4 threads. The macro's views were then written again by
``flow/views.tcl`` of commit 9d7c299 from the macro's routed build of commit c17a10b, which was not rebuilt, and
the pair was laid out on them by ``make pair`` and checked by ``signoff run signoff/zlbp_pair.toml --only
routing,macros,grid`` at commit e972b34.

2. Cause
========

Both checkers hold the same rule of the technology LEF (``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048
CORNERONLY`` on M4 and M5, 0.05 with 0.03225 on M6, which the layout tool's own rule report lists as held). They
differ on the abstract's shapes. The abstract writer gives every wire of the macro as an obstruction, the wire
of each pin's own net too, and at every edge pin that wire runs on past the 0.24 um pin box. At ``nbrw_in[0]``
the pin is ``RECT 0 172.032 0.24 172.056`` and the obstruction over it ``RECT 0 172.032 0.245 172.056``, the
wire's end with its via landing. Sign-off's checker reads the obstruction as foreign metal, so the pair's wire,
merged with the pin, ends at 0.24 um with an obstruction in both corners of its keep-out. The layout tool's
checker reported none on the same DEF and LEF, so it takes an obstruction over a pin of the same block as part of
that pin; this is read from the counts, since its documentation was not found to say so. The markers are lines of
zero area at the inner ends of the wired pins, two a pin:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:net190 inst:u_west
           bbox = (8.8800, 180.6720) - (8.8850, 180.6720) on Layer M4

The 105 abutted pins carry no wire at the pair, and gave no markers.

3. Fix
======

The views stage now runs ``flow/abstract_pins.tcl`` after the abstract writer. Every obstruction that overlaps or
touches a signal pin on its layer, and all that touch those in turn within 2 um of the edge, becomes part of that
pin's port, clipped to the part beyond the pin box. An obstruction within a supply pin is left out, which also
removes the M9 obstructions over the supply straps that the pair used to strip from a run-time copy. On the
macro's routed build, 564 obstructions went into 383 signal pins as 449 shapes, reaching from 5 nm to 1.76 um past
the pin box, and 28 M9 obstructions were left out. The pair now reads the hand-off abstract as it is.

4. Results
==========

The figures before the fix are from the layout of the pair's whole run; the line with the new abstract on that
layout's unchanged wires shows that the abstract alone made the markers.

===============================================  ===================  ===================  ===================
Check                                            Layout of 99cbecf    Same wires, new      Layout of e972b34
                                                                      abstract
===============================================  ===================  ===================  ===================
Layout tool's router, markers at the route       0                    not routed           0
Layout tool's ``drt::check_drc``                 0                    not run              0
Open router's ``drt::check_drc``, M4 / M5 / M6   152 / 522 / 174      0                    0 (sign-off)
Sign-off routing, rules                          848                  not run              0
Sign-off routing, shorts                         0, on the copy       not run              0
Sign-off grid and macros                         passed               not run              passed
Setup WNS at SS / hold WNS at FF (ps)            -304.4 / -167.7      not timed            -302.5 / -167.4
Signal wire length (um)                          not recorded         not routed           7,561.8
===============================================  ===================  ===================  ===================

On the layout of 99cbecf the layout tool's checker also warned that the two macros' pins or obstructions meet at
the shared edge. That warning is gone on the layout of e972b34, where the
abutted pins' own wire is no longer given as obstructions.

The timing views are unchanged by the fix (the three Liberty files compare equal), and so is the slack at the
pair, which misses on its port budgets as before (signoff/pending). ``scripts/check_pins.py`` passes on the new
abstract with 488 pins, and sign-off's ``rebuilt`` check of the macro passes with the committed abstract.

5. Not Checked
==============

The pair's DRC and LVS on its GDS, the drop, and its timing checks were not run on the new layout, nor a whole
sign-off run of either level.
