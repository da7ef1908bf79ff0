================================
Zumbrota-LBP Design Review
================================

.. ============================================================================
.. design_review.rst : review findings, fixes and their tests
.. ============================================================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix in the specification, and the testbench run or flow run that covers it. The
runs are named as in the testbench (``+test=NAME``). The last column says whether the covering run has passed on
the RTL; where it has not, the row stays open. The testbench runs passed in the sign-off command's bench check and
in the four-state simulator. S2 is also covered by the four-state reset check (tests/xreset), which starts the
macro from an all-unknown state with its lanes stopped.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 7 30 13 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A ratio written 100 cycles after a strobe reached four beams already in flight through one shadow bank,
       so the output depended on the write's cycle.
     - high
     - Parameters are captured at each strobe into a five-entry queue per lane. A write lands in the first beam
       whose strobe comes at least one cycle after it (spec 6.2).
     - ``params``
     - passed on the RTL
   * - R2
     - A next strobe 1 to 100 cycles late made the decision wait or use a half-built list, so the latency grew.
     - high
     - The decision is at a fixed cycle, 1,072 after the beam's own header. The next beam's list is used only when
       its strobe came within 1,024 + G cycles, G = 32 (spec 3.2, 3.4).
     - ``gaps``
     - passed on the RTL
   * - R3
     - A 512-cycle window dropped cross-aperture lists of lanes running 600 cycles apart.
     - medium
     - The window is H - 1,024 to H + 1,056, the nearest list wins, a missing source is counted (spec 3.3).
     - ``offsets_near``, ``offsets_far``
     - passed on the RTL
   * - R4
     - A core reset right after acknowledging a ring read cleared the acknowledge and data, and the ring took zero
       as good data.
     - high
     - The core side never changes while the synchronized request is high. A request to a core in reset is answered
       with the error bit (spec 5.2).
     - ``reset_core``, ``reset_ring``
     - passed on the RTL
   * - R5
     - A table write right after a stop met the draining floor pass, and a quick restart's clear was overwritten.
     - medium
     - Table access and start are refused until the lane is idle, 4,800 cycles after its last strobe. Strobes
       during the clear are ignored and counted (spec 6.1).
     - ``tables``
     - passed on the RTL
   * - R6
     - The reset was called asynchronous but acts through a synchronizer, so records still left two edges after the
       pin fell, and nothing reset with the clock stopped.
     - medium
     - The specification states the exact reset cycles and a minimum length with the clock running (spec 7.1).
     - ``reset_core``, ``reset_ring``
     - passed on the RTL
   * - R7
     - A floor in units of 2^16 could not hold a raise of 50,000, and a decay of f - (f >> s) stuck above zero.
     - high
     - The floor is a 16-bit floating code with a decay that removes at least one unit (spec 3.5).
     - ``ghost_floor``
     - passed on the RTL
   * - R8
     - Neighbours 0, 1,000 and 999 gave an offset of +32, which wrapped to -32, and the divider did not fit.
     - low
     - The offset saturates at +31 and the divider runs during the wait for the next list (spec 4).
     - ``corners``
     - passed on the RTL
   * - R9
     - Across the abutment, derating on two trees and port registers 60 ps apart failed hold at FF.
     - high
     - Edge port registers on one branch, inputs never later than outputs, no SLVT, output budgets with 25 ps of
       hold after the clock.
     - hold at FF at the pair level; flat timing against the Liberty models
     - passed at the pair level (commit db56b7f): hold across the abutment +88.3 ps at FF in flat timing of the
       pair, and sign-off's slack of the pair met at every corner (release run, commit 36a8943); views and flat timing agree within 7.64 ps (own correlation); the latest edge input register comes
       2.4 ps before the earliest output register at SS, 2.6 at FF (own clock report; runs, Closure of the
       Macro zlbp, section 3). Release 1.2 (layout of commit e4a2e7a): hold across the abutment +74.17 ps at FF
       (own flat timing), sign-off's slack of the pair met, hold +18.3 ps (release run, commit d660e27), views and
       flat timing within 8.97 ps; open: the latest edge input register comes 2.1 ps after the earliest output
       register at SS and 4.9 ps at FF (own clock report, signoff/pending)
   * - R10
     - Seven complex twiddle multipliers brought the design to about 117,000 cells.
     - high
     - Radix-2^2 FFT with four twiddle multipliers a lane, Booth encoding.
     - first synthesis, cell count by unit (runs, cell count record)
     - open: 121,510 at first, 111,168 after the multiplier rework, above 105,000; the specification now plans
       the measured 111,031 synthesized and 122,559 placed cells (own cell count, commit db56b7f); release 1.2
       has 111,983 synthesized and 124,253 placed (own cell count, commit e4a2e7a)
   * - R11
     - The logic budget assumed SLVT flip-flops, and one stage could not hold a complex product tree.
     - high
     - Every multiplier has three stages, and the latency carries them.
     - placed timing at SS within 5% of the period; SLVT share in the placement report
     - passed after routing: setup +26.1 ps in sign-off's slack check (eighth whole run, commit db56b7f);
       SLVT 10.3% (own target check, commit db56b7f); release 1.2: setup +30.4 ps (release run, commit
       d660e27), SLVT 9.5% (own target check, commit e4a2e7a)
   * - R12
     - The SRAM Liberty charges every clock edge, far above the assumed power, and the drop split was inverted.
     - medium
     - Every SRAM clock is gated on access. The drop is split 2% in the macro and 1% above it.
     - power and drop checks at both levels
     - passed at the macro (eighth whole sign-off run, commit db56b7f): power 70.5 mW, drop 1.12% on VDD and
       1.51% on VSS, estimates on the assumed SRAM power. At the pair (release run, commit 36a8943, views of
       db56b7f): power 141.2 mW with the ring clock at 10 ns, drop 0.229% on VDD and 0.246% on VSS, within the
       1% left to the level above. Release 1.2 (release run, commit d660e27): 70.7 mW, drop 1.12% on VDD and
       1.29% on VSS at the macro; 141.5 mW and 0.24% and 0.26% at the pair
   * - R13
     - Two stacked spectrum buffers did not fit the north half as drawn.
     - medium
     - Both buffers are stacked in the inner column from mid-height to the north edge, pin edges toward their logic.
     - floorplan picture and congestion at the first placement; floorplan target script
     - passed: global route left a few gcells one track over capacity, and the detailed router none
       (runs, clock tree and routing record)
   * - S1
     - With the adjacent aperture 977 to 1,024 cycles ahead and back-to-back beams, its qualifying list was the third
       newest at the decision and was overwritten when only two lists were kept, so a ghost passed.
     - high
     - Each lane keeps the last three lists from each source (spec 3.3).
     - ``offsets_near`` (leads 976, 977 and 1,024)
     - passed on the RTL
   * - S2
     - A synchronous reset did not reach registers behind a closed clock gate, so stale valid tags survived a reset
       of any length and ``pt_valid`` could stay high.
     - high
     - Every functional clock gate is forced open while its domain's synchronized reset is active (spec 7.1).
     - ``reset_core`` (random start, lanes stopped, long reset, then traffic); four-state simulation
     - passed on the RTL
   * - S3
     - A core reset during an accepted table access cleared the access pipeline, so the acknowledge never came and
       the ring held its request for ever.
     - high
     - The core side abandons the access and acknowledges with the error bit, and holds the acknowledge until the
       request falls (spec 5.2).
     - ``reset_core`` (reset in each cycle of a table read)
     - passed on the RTL

2. Release 1.1 Findings
=======================

The plan of release 1.1, the ``FLOOR_MIN`` change made as an ECO on release 1.0's routed database, was reviewed in the
same way. Each finding below gives the failing case, its severity, the fix, and the run that covers it.

.. list-table:: Release 1.1 review findings
   :header-rows: 1
   :widths: 5 35 7 30 13 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Synthesis gives the load enable of ``FLOOR_MIN`` a clock gate of its own, outside the copied data cones.
       Hung on an existing gate, the register loads on the wrong enable. A copied gate without its test enable stays
       closed in shift, so its flip-flops hold and break their chains.
     - high
     - The gate is copied with its test enable on the ``scan_en`` tree and listed as a new cell in the ECO's frozen
       exceptions, or the register loads through a hold multiplexer on an ungated leaf. The queue and judge entries
       share the gates of the ``RATIO`` entries, which carry the same enables.
     - ``floor_min`` and ``tables`` on the ECO's netlists; scan shift through every chain of the ECO's netlist
     - passed: synthesis gave ``FLOOR_MIN`` a hold multiplexer, so no gate was added for it; the queue and judge
       registers take copies of their siblings' gates, since sharing the gates made the skew 68.6 ps. The ECO's
       sign-off bench and gatesim and its scan shift passed in the release run of commit 1a07cdb (runs/release_1.1.rst),
       and again in the release run with the release bars of commit 2d8e421 (section 5 of that record)
   * - E2
     - The scan swap runs at the floorplan, so flip-flops copied from a fresh synthesis arrive unscanned, and the
       scan shift check reads release 1.0's chain list.
     - high
     - The new flip-flops are swapped to scan flip-flops, their scan enables join the ``scan_en`` tree, and they are
       stitched into the 36 chains without reordering release 1.0's. The ECO writes its own chain list.
     - scan shift through all 36 chains of the ECO's routed netlist
     - passed, 36 of 36 chains, the longest 1,022 flip-flops, in the release run of commit 1a07cdb and in the
       release run with the release bars of commit 2d8e421
   * - E3
     - The router moves neighbouring wires and clock trunks, and a whole-design repair can put a delay cell on a port
       path or resize an output register, which moves an arc by more than 2 ps.
     - medium
     - Port registers, port buffers and their clock branches are held, and only the new cones' endpoints are
       repaired. The port arcs are measured after the ECO's route, against a bound of 5 ps, as is the mean core
       clock arrival.
     - the ECO's port arc measurement after routing; the view comparison with release 1.0
     - passed on the ECO's fifth round (commit 1a07cdb): every port group's arcs within 5 ps at each corner, the
       largest 4.56 ps (``scan_out[17]``, SS), and the mean arrival within 0.4 ps, in the release runs of commits
       1a07cdb and 2d8e421 (the second with the release bars). The first round moved the scan
       ports' arcs by up to 17.0 ps.
   * - E4
     - A fresh synthesis of the patched RTL can map units that did not change (the Booth multipliers, say) in
       another way, and an undecided point fails the equivalence check.
     - medium
     - The two syntheses are compared unit by unit. Where more than the changed units differ, the reference netlist
       is release 1.0's synthesis with the same cone patch, and the RTL comparison uses the patched RTL.
     - the unit comparison of the two syntheses; ``equiv`` and ``rtl`` of the ECO's sign-off; the own equivalence run
     - passed: 33 units map differently, so the reference netlist is release 1.0's synthesis with the cone patch;
       ``equiv`` and ``rtl`` passed in the release run of commit 1a07cdb, and the own run (``make eco-equiv``) proved
       that layout's routed netlist equivalent; ``equiv`` and ``rtl`` passed again in the release run with the
       release bars of commit 2d8e421
   * - E5
     - The macro's ``tables`` run and the pair's ``registers`` run expect offset ``0x014`` to be refused, so the
       patched model's case generators stop there. A pair laid out again repairs its own ports and hides a change that
       the row would see.
     - high
     - Both generators are patched, and the pair gets a design description on the patched RTL. The drop-in proof is
       release 1.0's routed pair, unchanged, on release 1.1's views: its whole sign-off, the correlation and the
       pair's flat budgets.
     - the pair's 1.1 sign-off on release 1.0's routed pair; correlation and flat budgets on release 1.1's views
     - passed in the release run of commit 1a07cdb: both generators are patched and the pair's bench passed on the
       patched RTL; correlation (7.64 ps) and the flat budgets passed; the pair's whole sign-off gave SIGNOFF PASS
       with 28 checks (on the first round's views, commit d15e2b1, as well), and with 29 under the release bars in the
       release run of commit 2d8e421, where correlation and the flat budgets passed again

3. Release 1.2 Findings
=======================

The findings below led to release 1.2, a new layout of the RTL with ``FLOOR_MIN`` and the record slots moved by
each beam's sample delay. Each gives the failing case, its severity, the fix, and the run that covers it.

.. list-table:: Release 1.2 review findings
   :header-rows: 1
   :widths: 5 35 7 30 13 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - Back-to-back beams of one lane with sample delays 0, 31 and 7 left their last records 3,245, 3,214 and 3,238
       cycles after their frames' last samples, since every unit after the ingest runs at a fixed offset from the
       strobe.
     - high
     - The parameter queue keeps each beam's sample delay d, and the stitcher opens the record window d cycles
       after the decision (spec 4, 4.1). The testbench counts the latency from the frame's last sample.
     - ``params`` (d = 0, 31 and 7 back to back) and the latency figure of every run at both levels
     - passed on the RTL, the synthesized and the routed netlist: latency 3,245 cycles in every run, spread 0
       (release run, commit d660e27); ``params`` failed on release 1.1's RTL
   * - L2
     - On the first layout of release 1.2 the hold repair on extracted wires left the neighbour inputs 27 to 40 ps
       of hold at FF, and their setup margin at SS fell to 23.9 ps against 60.
     - medium
     - The ECO stage at FF gives each delay cell on a neighbour input the smallest cell that keeps hold at FF within
       the route margin.
     - own port group check (``make targets``); sign-off slack
     - passed: ``nbre_in`` 72.3 ps and ``nbrw_in`` 87.2 ps at SS (own port group check, commit e4a2e7a); hold
       +3.5 ps at FF (release run, commit d660e27)
