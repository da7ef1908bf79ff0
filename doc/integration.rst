=====================================
Zumbrota-LBP Integration Datasheet
=====================================

.. ============================================================================
.. integration.rst : abutment, clocks, resets, scan, power and views of zlbp
.. ============================================================================

1. Description
==============

``zlbp`` is a hardened ASAP7 block that the SoC abuts eight times in a row, west to east, with no wire between
neighbours. Each instance takes two ADC lanes on its south edge and sends point records out of its north edge.
Its west and east edges carry the neighbour-list buses and the configuration ring, whose pins meet those of the
next instance where the two outlines touch. Two clocks enter at the south centre, ``clk`` at 694.4 ps and the
ring clock ``cfg_clk`` at 10 ns. The level above supplies the clock trees up to the clock pins, the two resets,
the scan controls, the ADC words, the ring host and the power grid down to the macro's M9 straps.

This datasheet gives what the level above needs to close two or more abutted instances without touching the
macro. It describes release 1.2, the layout of commit e4a2e7a. Section 15 gives what changed against release
1.1, and section 14 records release 1.1. The behaviour at the ports is in the interface description (Zumbrota-LBP
Interface) and the function in the specification (Zumbrota-LBP Beat Processor Macro). Every measured figure names
the run and commit that made it, and section 13 lists them together for the next layout.

2. Outline and Abutment
=======================

The outline and the abutment rules are listed below, from the abstract ``views/zlbp.lef`` and the pair's layout
(runs/pair_layout.rst).

==========================  ===========================================================================
Item                        Value
==========================  ===========================================================================
Outline                     155.52 um (west to east) by 306.72 um (south to north)
Abutment pitch              155.52 um, so instance n of the row sits at x = x0 + n * 155.52 um
Row of eight                1,244.16 um by 306.72 um
Orientation                 R0 for every instance, so that each east pin meets its west partner
Placement step              8.64 um in x and y for the origin of every instance
Pin shapes                  on the outline, 0.24 um deep, on M4 and M6 (west, east) and M5 (south, north),
                            each with the macro's own wire of its net behind it within 2 um, at drawn size
Supply pins                 M9 straps, ``VDD`` and ``VSS``, section 8
Obstructions                in detail at drawn size within 2 um of the outline, closed beyond, on M1 to M8
                            but not M9, and the 1,006 cuts of that band on V2 to V6
==========================  ===========================================================================

The placement step is the least common multiple of the row height (0.27 um), the site (0.054 um) and the track
pitches of M4 to M9 (0.048, 0.064 and 0.080 um), so that every pin of every instance lands on a track of the
level above. The abutment pitch is 18 such steps. The pair places its instances 8.64 um inside its die, as
drawn below from its routed DEF on the views of commit e4a2e7a (``make pair-picture``), with cell density from
dark to light, SRAMs in orange and pins in yellow. Its die is 328.32 um by 324.00 um.

.. image:: ../runs/pair_layout.png
   :width: 330
   :alt: two abutted zlbp instances, routed

Abutted pins join by touching at the shared edge. Touching pins alone give extraction nothing to annotate, so the
pair's route stage lays on each of the 105 nets between two instances (48 list bits each way and the 9 ring bits)
one segment on the pins' layer that covers both pin boxes at the shared edge (``flow/pair_route.tcl``,
runs/pair_layout.rst). A level above that abuts the instances must do the same. Only the box on the edge counts,
because each pin of the abstract also holds the macro's own wire behind it.

The abstract keeps every shape at its drawn size. The wires of neighbouring edge pins lie as little as 72 nm
apart, and a merge of even one step joined them, so that a pin took in the wire of another net and a router of
the level above wired to it. The cuts of the macro within 2 um of the outline are given as obstructions on their
own layers, so that the level above keeps its vias at the cut spacing from them (section 12).

3. Pins
=======

The tables below and those of appendix A are generated from ``views/zlbp.lef`` by ``scripts/pin_tables.py``
(``make pin-tables``), and are not edited by hand. Offsets are those of the pin's centre, from the instance's
south-west corner. The check that each east pin sits straight across from its west partner is
``scripts/check_pins.py``, which found no mismatch among the 210 edge pins of the abstract of commit e4a2e7a
(``views/zlbp.lef``, in ``make targets``).

.. begin generated pin groups

.. Generated by scripts/pin_tables.py from the abstract of zlbp; do not edit.

Every pin is a rectangle on the edge. Its sizes are listed below, width along the edge and depth into the macro.

=====  ==========  ==========  ====
Layer  Width (um)  Depth (um)  Pins
=====  ==========  ==========  ====
M4     0.024       0.240       106
M5     0.024       0.240       278
M6     0.032       0.240       104
=====  ==========  ==========  ====

The south edge holds 148 pins. They are listed below by bus, in order of x.

=====================  ===  =====  =====  ==================
Pins                   Dir  Layer  Count  Offset x (um)
=====================  ===  =====  =====  ==================
adc_i[0] to [11]       in   M5     12     20.412 to 30.732
adc_q[0] to [11]       in   M5     12     31.692 to 41.964
adc_steer[0] to [9]    in   M5     10     42.924 to 51.372
adc_start[0]           in   M5     1      52.284
scan_in[0] to [17]     in   M5     18     57.996 to 75.468
scan_out[0] to [17]    out  M5     18     58.524 to 75.948
scan_en                in   M5     1      76.476
rst_n                  in   M5     1      77.004
clk                    in   M5     1      77.484
cfg_clk                in   M5     1      78.012
cfg_rst_n              in   M5     1      78.540
test_mode              in   M5     1      79.020
scan_in[18] to [35]    in   M5     18     79.548 to 96.972
scan_out[18] to [35]   out  M5     18     80.076 to 97.500
adc_start[1]           in   M5     1      103.212
adc_steer[19] to [10]  in   M5     10     104.172 to 112.620
adc_q[23] to [12]      in   M5     12     113.532 to 123.852
adc_i[23] to [12]      in   M5     12     124.764 to 135.084
=====================  ===  =====  =====  ==================

The north edge holds 130 pins. They are listed below by bus, in order of x.

====================  ===  =====  =====  =================
Pins                  Dir  Layer  Count  Offset x (um)
====================  ===  =====  =====  =================
pt_valid[0]           out  M5     1      20.364
pt_data[0] to [63]    out  M5     64     21.180 to 72.348
pt_data[127] to [64]  out  M5     64     83.148 to 134.364
pt_valid[1]           out  M5     1      135.132
====================  ===  =====  =====  =================

The west edge holds 105 pins. They are listed below by bus, in order of y.

==========================  ===  =====  =====  ==================
Pins                        Dir  Layer  Count  Offset y (um)
==========================  ===  =====  =====  ==================
nbrw_in[0] to [47]          in   M4     48     172.044 to 251.436
nbrw_out[0] to [47]         out  M6     48     172.880 to 252.240
ring_in[0] to [8], every 2  in   M4     5      253.116 to 259.836
ring_in[1] to [7], every 2  in   M6     4      253.968 to 259.024
==========================  ===  =====  =====  ==================

The east edge holds 105 pins. They are listed below by bus, in order of y.

===========================  ===  =====  =====  ==================
Pins                         Dir  Layer  Count  Offset y (um)
===========================  ===  =====  =====  ==================
nbre_out[0] to [47]          out  M4     48     172.044 to 251.436
nbre_in[0] to [47]           in   M6     48     172.880 to 252.240
ring_out[0] to [8], every 2  out  M4     5      253.116 to 259.836
ring_out[1] to [7], every 2  out  M6     4      253.968 to 259.024
===========================  ===  =====  =====  ==================

.. end generated pin groups

4. Row Ends
===========

Between two instances every neighbour and ring pin is joined by abutment. At the two ends of the row the outer
pins are tied off or driven by the level above, as listed below.

==================  ============================  ============================  ==================================
Port                West end of the row           East end of the row           Between two instances
==================  ============================  ============================  ==================================
``nbrw_in[47:0]``   tie to 0                      abutted                       from the west neighbour's
                                                                                ``nbre_out``
``nbrw_out[47:0]``  leave open                    abutted                       to the west neighbour's
                                                                                ``nbre_in``
``nbre_in[47:0]``   abutted                       tie to 0                      from the east neighbour's
                                                                                ``nbrw_out``
``nbre_out[47:0]``  abutted                       leave open                    to the east neighbour's
                                                                                ``nbrw_in``
``ring_in[8:0]``    driven by the ring host       abutted                       from the west neighbour's
                                                                                ``ring_out``
``ring_out[8:0]``   abutted                       to the ring host, or open     to the east neighbour's
                                                                                ``ring_in``
==================  ============================  ============================  ==================================

A neighbour input tied to 0 carries no list, because bit 47 (valid) is low. The lane next to it then counts a
missing source in ``SOURCES_MISSING`` for every beam, which is expected at the ends of the row. An input tied to
any other value can present lists that were never sent.

The ring host drives ``ring_in`` of the west end on ``cfg_clk``, all zero when idle, with packets of 12 bytes and
at least one idle byte between packets (interface description, section 7). Instance n, counting from 0 at the
west end, executes a packet sent with hops = n. Each instance forwards a byte two ``cfg_clk`` cycles later, so a
byte leaves the east end of a row of eight 16 cycles after it entered. Read data come back only on a fetch, which
leaves the row on ``ring_out`` of the east end, so a host that reads must take that port.

The outputs are in a known state during reset, as listed below. The neighbour and ring input registers have no
reset, and their words are masked inside the macro during the reset and one cycle after it.

=====================================  ======================  =======================================
Output                                 Value                   While
=====================================  ======================  =======================================
``nbrw_out``, ``nbre_out``             0                       core domain in reset (``rst_n``)
``pt_valid``, ``pt_data``              0                       core domain in reset
``ring_out``                           0                       ring domain in reset (``cfg_rst_n``)
``scan_out``                           last flip-flop's value  always
=====================================  ======================  =======================================

5. Clocks
=========

5.1 Core clock
--------------

The level above brings ``clk`` to the ``clk`` pin of each instance, on M5 at x = 77.484 um of the south edge
(x = x0 + n * 155.52 + 77.484 um in the row). From that pin the macro's own tree reaches its 32,624 registers
and 17 SRAM clock pins. Its insertion delay at each corner is listed below, from the project's clock report
(``make targets``, build/targets/clock_*.log) on the routed macro of commit e4a2e7a. Early and late carry the 5%
derates of the constraints, and midway is free of them.

=================================================  ===============  ===============  ===============
Arrival at the registers (ps)                      SS               TT               FF
=================================================  ===============  ===============  ===============
Earliest, early                                    250.7            198.0            169.2
Mean, midway                                       291.8            228.0            194.6
Latest, late (limit 380)                           342.8            271.7            234.9
Skew, spread of the registers (limit 60)           49.5             40.7             37.1
SRAM clock pins against the mean                   -46.0 to -11.7   -32.7 to -6.8    -25.1 to -4.1
Latest west or east input register less earliest   +2.1             +1.7             +4.9
west or east output register
=================================================  ===============  ===============  ===============

The registers behind the ports are clocked apart from the others on purpose. Each run of up to 12 input port
registers (ADC and neighbour inputs) hangs on a ``BUFx12f`` buffer of its own one level up its branch, and each
run of neighbour output registers on a ``BUFx6f`` buffer below its leaf (``flow/cts.tcl``, 37 buffers in all).
The ADC sample and steering registers are clocked before the mean, which pays their hold, the neighbour input
registers close to it, and the neighbour outputs after it, so that their hold past the clock needs fewer
delay cells. The point record, ring and scan registers stay on the tree. Every port register that serves one
port was moved to its pin after global placement, and every output port register was given the ``SDFHx3``
flip-flop there (``flow/place.tcl``, 408 ports). Setup repair sizes them again. In the routed netlist of commit
e4a2e7a the 96 neighbour output registers are 42 ``SDFHx1``, 23 ``SDFHx2``, one ``SDFHx3`` and 30 ``SDFHx4``,
and their setup margin is kept by the layout's own output margin (section 9). The arrival of each group's
registers against the mean midway arrival is listed below, from the same clock report.

===================  ===========  =====  ================  ================  ================
Port registers (ps)  Clock        Ports  SS                TT                FF
===================  ===========  =====  ================  ================  ================
``adc_i``            ``clk``      24     -21.1 to -12.6    -14.7 to -7.0     -11.5 to -3.4
``adc_q``            ``clk``      24     -15.7 to -8.3     -11.0 to -4.0     -8.6 to -1.2
``adc_start``        ``clk``      2      -5.3 to +1.0      -6.1 to +1.8      -7.2 to +2.4
``adc_steer``        ``clk``      20     -15.2 to -8.5     -10.4 to -4.2     -8.0 to -1.4
``nbrw_in``          ``clk``      48     -7.1 to +1.3      -2.8 to +5.3      -0.5 to +8.0
``nbre_in``          ``clk``      48     -11.8 to +7.7     -3.1 to +10.9     +2.6 to +13.0
``nbrw_out``         ``clk``      48     +9.4 to +19.4     +9.2 to +18.9     +8.2 to +19.3
``nbre_out``         ``clk``      48     +5.6 to +28.4     +9.4 to +26.1     +12.4 to +25.2
``pt_valid``         ``clk``      2      -3.6 to +8.4      +0.0 to +9.3      +2.6 to +10.1
``pt_data``          ``clk``      128    -6.1 to +8.5      -1.8 to +9.3      +0.9 to +10.1
``scan_in``          ``clk``      35     -8.6 to +9.5      -5.4 to +7.2      -7.8 to +5.7
``scan_out``         ``clk``      35     -9.5 to +9.6      -6.4 to +7.3      -7.9 to +7.4
``ring_in``          ``cfg_clk``  9      -7.2 to -6.8      -4.7 to -4.4      -3.6 to -3.4
``ring_out``         ``cfg_clk``  9      -6.8 to -6.6      -4.0 to -3.6      -2.6 to -2.0
``scan_in[35]``      ``cfg_clk``  1      -9.3              -6.4              -5.1
``scan_out[35]``     ``cfg_clk``  1      +1.3              +1.0              +0.9
===================  ===========  =====  ================  ================  ================

The latest west or east input register is clocked after the earliest output register, by 2.1 ps at SS, 1.7 ps at
TT and 4.9 ps at FF. Hold across the abutment, below, has far more margin than that.

To balance the row, the level above reaches the eight ``clk`` pins at the same time, each with the same tree below
it. A register of the level above that exchanges data with the macro sees the macro's registers one mean insertion
later than the ``clk`` pin, 291.8 ps at SS and 194.6 ps at FF. That insertion changes by 97.2 ps from SS to FF, so
a register of the level above that is balanced against it at one corner is off at the others by the difference
between that change and the change of its own branch. The timing views carry this insertion in their clock arcs, so
a timer that reads them sees it at each corner.

Across the abutment the sending instance's output register and the receiving instance's input register are clocked
by two trees. The flat timing of the pair (``make pair-budgets``, ``build/budgets/*.log``), with the macros read
from the hand-off netlist and SPEF of commit e4a2e7a and the pair routed on the views of that commit, gives the
margins below. In it one buffer drives both ``clk`` pins. Any skew of the level above's tree between the ``clk``
pins of two neighbours comes off them.

===============================  ==========  ==========  ==========
Across the abutment (ps)         SS          TT          FF
===============================  ==========  ==========  ==========
Setup slack                      +254.45     +392.29     +468.55
Hold slack                       +180.90     +114.82     +74.17
===============================  ==========  ==========  ==========

The macro's own budgets give the neighbour outputs 25 ps of hold after the clock and ask 0 ps of the neighbour
inputs (section 9), so hold across the abutment is met by budget alone for a skew of up to 25 ps between
neighbours. Setup rests on the measured margin, because the two budgets of 350 ps add up to more than the
period.

5.2 Ring clock
--------------

``cfg_clk`` runs at 10 ns and is asynchronous to ``clk``. Its pin is on M5 at x = 78.012 um of the south edge.
Its tree reaches 252 registers, with a mean midway arrival of 168.2 ps at SS, 132.5 ps at TT and 114.2 ps at FF,
a latest late arrival of 184.0, 144.4 and 124.0 ps, and a spread over the registers of 12.0, 8.3 and 6.5 ps (own
clock report, commit e4a2e7a). The ring budgets are half the period on each side of an instance, so the skew of
the level above's ring tree between neighbours only has to stay within the 25 ps of hold that ``ring_out`` keeps
after the clock. The two clocks need no phase relation. Every crossing between them inside the macro passes a
two-flop synchronizer or a word held under a handshake (specification, section 5.2).

5.3 Clocks in shift
-------------------

In the shift mode both clocks run at 10 ns (100 MHz), through the same pins and trees (section 7).

6. Resets
=========

``rst_n`` resets the core domain and ``cfg_rst_n`` the ring domain. Both are active low and asynchronous at the
pins, and each enters a two-flop synchronizer of its own domain behind a buffer at the pin. The reset then acts
synchronously, so its clock must run. The lengths are listed below (specification, section 7.1).

=============  ================================  =====================================================
Reset          Minimum length, clocks running    Inputs accepted from
=============  ================================  =====================================================
``rst_n``      4 ``clk`` cycles                  the third ``clk`` cycle after the first high cycle
``cfg_rst_n``  4 ``cfg_clk`` cycles, with        the third ``cfg_clk`` cycle after the first high cycle
               ``clk`` running as well
=============  ================================  =====================================================

The order at power-up is:

1. Start ``clk`` and ``cfg_clk``, with ``rst_n`` and ``cfg_rst_n`` low.
2. Hold both resets low for at least their minimum lengths.
3. Release ``rst_n`` once ``cfg_rst_n`` has been low for 4 ``cfg_clk`` cycles, then release ``cfg_rst_n``. Until
   the ring reset acts, the ring's registers hold their power-up values and can raise a request, which a core still
   in reset answers with the error bit.
4. Send the first ring packet once both domains accept inputs, and configure each instance as the interface
   description gives it (section 7 there).

A core reset alone clears the beams in flight, the lists, the counters and the registers, so the registers must be
written again after it. The tables keep their contents, but for a word whose write the reset abandoned and a floor
table whose pass or clear it cut, which is undefined until the next start. A ring reset alone keeps the core's
configuration. All instances of the row may share both reset nets. Each instance releases within one cycle of the
others, depending on where the release falls in the cycle, which matters to no lane because a lane starts only on
its own ``CONTROL`` write. The path from each reset pin to its synchronizer is bounded to one period of its clock
inside the macro, and the level above has no timing to meet on it beyond the minimum length.

7. Scan
=======

Every flip-flop of the macro is a scan flip-flop. The chains are stitched by location within each clock domain, as
listed below from ``build/zlbp/scan_chains.txt`` of the routed macro of commit e4a2e7a (``flow/scan.tcl``).

============  ===========  =============  ================
Chains        Clock        Length         Flip-flops
============  ===========  =============  ================
0 to 33       ``clk``      933 each       31,722
34            ``clk``      902            902
35            ``cfg_clk``  252            252
All 36                                    32,876
============  ===========  =============  ================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. At 100 MHz the longest chain loads in 933 cycles, 9.33 us,
and all 36 chains of an instance shift at once. A level above that joins chain k of the eight instances into one
chain has chains of 7,464 flip-flops, 74.6 us a load, and must keep chain 35 of every instance on ``cfg_clk``
apart from the others. The controls are listed below.

=============  ==============  ==============  ==========================================================
Pin            Functional      Shift           Use inside the macro
=============  ==============  ==============  ==========================================================
``scan_en``    0               1               scan enable of every flip-flop and test enable of every
                                               clock gate, through a tree of 757 buffers
``test_mode``  0               1               none, the pin belongs to the fixed interface and has no load
``scan_in``    not used        tester data     chain inputs, ``scan_in[35]`` on ``cfg_clk``
``rst_n``,     section 6       1               held inactive in shift by the project's shift test
``cfg_rst_n``
=============  ==============  ==============  ==========================================================

In shift the budgets of ``scan_in`` and ``scan_out`` are half the 10 ns period on each side, with no hold
required past the clock. The project's scan test (``make scan-shift``) shifted 1,189 cycles through all 36
chains of the routed netlist of commit e4a2e7a (``build/zlbp/final.v``, simulated without cell delays), and
every chain passed. The timing models are of the functional mode only, so the level above times its scan
network from these budgets, or from the macro's netlist and SPEF with the handed-off ``zlbp_shift.sdc``
(section 10).

8. Power
========

The supply pins are straps on M9 that run from y = 2.151 um to 304.569 um, as listed below from the abstract.

=======  =======  ===========  ===========================================
Net      Straps   Width (um)   Strap left edges (um)
=======  =======  ===========  ===========================================
``VDD``  14       1.60         9.76 + k * 10.8, k = 0 to 13
``VSS``  14       1.60         4.36 + k * 10.8, k = 0 to 13
=======  =======  ===========  ===========================================

The level above joins each instance on M9 only, with straps of its own laid on these pins as the pair does.
Because 155.52 um is not a multiple of 10.8 um, the straps of the next instance sit 4.32 um off the pitch of
the first, so the straps of the level above follow each instance rather than one pitch across the row. The
macro's M8 mesh runs between its outer M9 straps and ends inside the outline, so it does not continue into the
next instance. The abstract gives the M9 straps as pins only. An obstruction that lies within a supply pin is the
pin's own metal and is left out of the abstract (``flow/abstract_pins.tcl``), so M9 carries no obstruction, and
the level above reads the abstract as it is handed off and lays its straps on the pins, as the pair does.

The drop analysis of the macro adds the SRAM power that the requirements assume to the Liberty power, as listed
below (signoff/zlbp.limits.toml).

========================  ======  ===========  ==========
SRAM                      Count   Each (mW)    Total (mW)
========================  ======  ===========  ==========
``fakeram_256x128``       4       3            12
Every other SRAM          13      2            26
========================  ======  ===========  ==========

The static drop and the power of the macro are listed below, from the sign-off ir and power checks of the release
run of release 1.2 (commit d660e27, the layout of commit e4a2e7a), on the workload at TT with the ring clock at
10 ns and ideal supplies at the 14 pin shapes of each net. Both rest on the assumed SRAM power and are estimates.

==================================  ===========================================================
Figure                              Value
==================================  ===========================================================
Drop on ``VDD``                     1.12% (7.86 mV), at the register file of lane 0's FFT stage 3
                                    at (6.3, 156.5) um
Drop on ``VSS``                     1.29% (9.04 mV), at the clock buffer at (58.8, 185.8) um
Limit in the macro                  2% of the supply
Left to the level above             1% of the supply, 7.0 mV at 0.70 V, on each rail
Power, workload at TT               70.7 mW, of it SRAMs 50.4, registers 10.7, clock 5.9, logic 3.6
Current at 0.70 V                   about 101 mA an instance, 808 mA for a row of eight
==================================  ===========================================================

The 1% is counted from the supply of the level above to the M9 pins of each instance, with every instance of the
row drawing its current at once.

9. Port Budgets
===============

The macro was closed against the budgets below (``constraints/zlbp_common.sdc``), and the level above must meet
them at each edge. Each budget counts from the mean arrival of the port's clock at the macro's registers, 291.8
ps after the ``clk`` pin at SS (section 5.1). An input budget is the time after that edge by which the level
above must have the data at the pin (max), and before which it must not change (min). An output budget (max) is
the time that the path beyond the pin may take before the next edge, so the macro has its data at the pin by the
period less that time. A negative min is the time after the edge for which the macro holds the old value.

================================  ======  ===========  ==========  =========  ========================
Ports                             Edge    Clock        Max (ps)    Min (ps)   Counterpart
================================  ======  ===========  ==========  =========  ========================
``adc_*`` in                      south   ``clk``      280         0          ADC interface above
``nbrw_in``, ``nbre_in``          west,   ``clk``      350         0          neighbour's outputs
                                  east
``nbrw_out``, ``nbre_out``        west,   ``clk``      350         -25        neighbour's inputs
                                  east
``pt_valid``, ``pt_data`` out     north   ``clk``      350         0          record sink above
``ring_in``                       west    ``cfg_clk``  5,000       0          host or neighbour
``ring_out``                      east    ``cfg_clk``  5,000       -25        host or neighbour
``scan_in``, ``scan_out``, shift  south   own chain's  5,000       0          tester
``scan_in``, ``scan_out``,        south   own chain's  34.7, ring  0          none, idle
functional                                             chain 500
``rst_n``, ``cfg_rst_n``          south   none         one period  none       bounded inside the macro
================================  ======  ===========  ==========  =========  ========================

Each input was timed with a ``BUFx4_ASAP7_75t_R`` driving it, and each output into 4 fF at the west and east edges
and 10 fF elsewhere in the functional mode (10 fF everywhere in shift). A weaker driver or a heavier load than
these is timed anew from the views.

Every data input (``adc_*``, ``nbrw_in``, ``nbre_in`` and ``ring_in``, 175 pins) drives one ``BUFx4_ASAP7_75t_R``
placed at its pin (``flow/place.tcl``), and nothing else. Its capacitance in the timing views is therefore that of
the buffer and its short wire. The largest of the 105 west and east inputs is that of ``nbrw_in[29]``, 0.79 fF at
SS, 0.81 fF at TT and 0.86 fF at FF, against the 4 fF into which the neighbour's outputs are timed
(``scripts/check_edge_caps.py`` in ``make targets``, on the views of commit e4a2e7a). The largest of all 175 is
that of ``adc_q[8]``, 0.84 fF at SS and 0.91 fF at FF in the same views. The scan inputs, ``scan_en``, the
resets and the clocks have no such buffer.

The slack that the macro leaves at each port group, at the budgets above, is listed below from the project's port
group check (``scripts/port_margin.tcl`` in ``make targets``, ``build/targets/port_margin_*.log``) on the routed
macro of commit e4a2e7a with its own extraction. It is the time by which an input may reach the pin later than
its budget, or an output's path beyond the pin may be longer than its budget, before the macro's own register
fails. The level above can spend it on its port buffers and edge wire.

=============  ====  =====  ========  ========  ========  =======  =======  =======
Ports          Dir   Count  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=============  ====  =====  ========  ========  ========  =======  =======  =======
``adc_i``      in    24     115.7     210.2     262.4     75.4     41.3     23.4
``adc_q``      in    24     111.7     207.5     260.5     83.6     50.9     29.3
``adc_start``  in    2      92.3      191.4     242.2     80.5     54.4     37.7
``adc_steer``  in    20     114.1     209.2     261.8     82.8     50.3     26.6
``nbrw_in``    in    48     87.2      168.7     210.5     60.4     28.7     9.8
``nbre_in``    in    48     72.3      161.1     208.9     68.0     30.2     8.8
``ring_in``    in    9      4,515.9   4,577.5   4,609.5   62.3     33.6     19.2
``nbrw_out``   out   48     90.9      162.0     200.7     62.7     34.4     14.9
``nbre_out``   out   48     92.5      162.8     200.3     55.4     31.1     16.1
``pt_valid``   out   2      142.2     193.5     225.0     77.5     55.6     35.2
``pt_data``    out   128    96.7      172.7     207.3     66.2     41.6     27.8
``ring_out``   out   9      4,472.7   4,552.8   4,598.1   83.4     46.0     23.5
=============  ====  =====  ========  ========  ========  =======  =======  =======

The figures are in ps. Each output was timed into the loads given above (4 fF and 10 fF), so an output that the
level above loads less has a little more.

Every output group of the core clock (``nbrw_out``, ``nbre_out``, ``pt_valid`` and ``pt_data``) keeps at least
60 ps of setup at SS, TT and FF beyond its budget for the level above's port buffer and edge wire. In the pair a
``BUFx4_ASAP7_75t_R`` driving 10 fF took 46 to 53 ps at SS with its wire behind a macro output. The layout's
clock tree, route and ECO stages therefore repair these outputs against a required time 60 ps earlier than their
budget (``constraints/zlbp_output_margin.sdc``), and ``make targets`` runs the port group check with that margin
(``MARGIN``, read from the same file), so it fails if any port group keeps less setup at any corner. The margin
is the layout's own. The budgets above, the timing views and sign-off keep the specification's 350 ps. On the
layout of commit e4a2e7a the least setup of an output group is 90.9 ps (``nbrw_out``, SS) and of an input group
72.3 ps (``nbre_in``, SS), and the check with ``MARGIN`` = 60 passed at all three corners.

The neighbour inputs have the least setup room of all inputs, so their hold is repaired only on extracted wires.
The ECO stage then gives each delay cell on those paths the smallest delay cell that keeps the input's hold at FF
within the 5 ps route margin (``flow/eco.tcl``). On the layout of commit e4a2e7a it changed 109 cells, and the
neighbour inputs keep 8.8 ps of hold at FF beyond their budget.

The flat timing of two abutted instances (``make pair-budgets``, ``build/budgets/*.log``), with the macros read
from the hand-off netlist and SPEF of commit e4a2e7a and the pair routed on the views of that commit (section
5.1), gives the slacks below at the pair's own ports, with its port buffers between them and the macros.

===========================  ==========  ==========  ==========
Pair's ports (ps)            SS          TT          FF
===========================  ==========  ==========  ==========
Setup, inputs                +22.54      +128.39     +185.70
Setup, outputs               +42.87      +127.11     +173.41
Hold, inputs                 +86.55      +48.62      +23.20
Hold, outputs                +85.78      +46.18      +22.81
===========================  ==========  ==========  ==========

Every item is met in flat timing. The smallest margin at the pair's ports is the input setup at SS, +22.54 ps.

10. Views
=========

The hand-off views are listed below. ``make views`` writes them from the routed macro into
``build/zlbp/views/``, ``make targets`` writes the clock files there, and ``make hand-off`` copies the abstract,
the timing models and the clock files into ``views/``, where sign-off holds them equal to the ones just built
(views/README.rst). The committed views are those of release 1.2, the layout of commit e4a2e7a.

=====================  =========================================================  ===================
File                   Content                                                    Committed
=====================  =========================================================  ===================
``zlbp.lef``           abstract at drawn size with outline, pins with their own   ``views/``
                       wire, and obstructions in detail within 2 um of the edge,
                       the cuts of that band among them
``zlbp_ss.lib``        timing model at SS (0.63 V, 100 C)                         ``views/``
``zlbp_tt.lib``        timing model at TT (0.70 V, 25 C)                          ``views/``
``zlbp_ff.lib``        timing model at FF (0.77 V, 0 C)                           ``views/``
``zlbp_clock_ss.tcl``  mean early, midway and late register arrival of ``clk``    ``views/``
                       and ``cfg_clk`` at SS, from the clock report
``zlbp_clock_tt.tcl``  the same at TT                                             ``views/``
``zlbp_clock_ff.tcl``  the same at FF                                             ``views/``
``zlbp.gds``           layout of the routed macro, standard cells merged, SRAM    no, built
                       cells empty
``zlbp.v``             routed netlist, scan chains stitched, without taps, fill   no, built
                       and decaps
``zlbp_ss.spef``       parasitics of the routed macro, one file a corner, all     no, built
``zlbp_tt.spef``       three of the same extraction                               no, built
``zlbp_ff.spef``                                                                  no, built
``zlbp_func.sdc``      functional constraints as written on the routed macro,     no, built
                       with each port budget's reference register
``zlbp_shift.sdc``     scan shift constraints, written the same way               no, built
=====================  =========================================================  ===================

The pair shows how a level above reads them (``flow/pair_setup.tcl``, ``flow/pair_gds.py``). It reads the kit's
technology and cell LEFs and then the abstract as it is handed off, and reads the timing model of each corner
after the kit's Liberty. Its GDS merge takes the macro's GDS in place of the abstract. The models are
written without a driving cell on the inputs, so the level above's own drivers count. For flat timing, the
macro's netlist and the SPEF of the corner are read below each instance (``read_spef -path``), and the macro's
SRAM derate of its own constraints is applied, because the pair's constraints leave it to the views
(``scripts/correlate.tcl``). The pair's constraints read the clock file beside the timing model of their corner,
so that its port budgets count from the macros' registers.

On every boundary path of the pair the models of commit e4a2e7a agree with flat timing within 8.97 ps at SS,
7.65 ps at TT and 5.64 ps at FF on 1,928 paths a corner (``make correlate`` on the pair routed on those views,
``build/correlate/report.txt``), against the limit of 15 ps. The largest difference at each corner is on the
setup of a scan input (``u_west/scan_in[26]`` at SS, ``u_east/scan_in[21]`` at TT and ``u_west/scan_in[19]`` at
FF). The models of commit 3a1f21e had agreed within 7.24, 6.30 and 4.66 ps on the
pair built from the hand-off files alone (runs/closure_pair.rst, section 3).

11. What the Views Leave Out
============================

The views leave out the items below, which the level above must allow for.

- The SRAMs have typical timing views only. The macro times them at SS, TT and FF alike from that one view,
  derated by 10% early and late against 5% for the cells, so every path of the macro that touches an SRAM is an
  estimate. Every port has a register next to its pin (interface description, section 3), so no boundary path of
  the models passes an SRAM.
- The kit has no layout of its SRAMs. The 17 SRAM cells of ``zlbp.gds`` are therefore empty, and the level above
  merges its own SRAM layout into them. The macro's DRC has checked no SRAM geometry.
- The kit has one set of extraction rules. The three SPEF files are one extraction, with the platform's
  resistance on every cut, and the timing models and clock files of every corner were written from it, so the
  wires of the macro have the same resistance and capacitance at SS, TT and FF.
- The timing models are of the functional mode. Shift-mode timing of the scan ports is not in them, and the level
  above takes it from ``zlbp_shift.sdc`` with the netlist and SPEF (section 7).
- The models hold no power and no crosstalk. The power and the drop of section 8 are estimates on the assumed
  SRAM power, and glitch power is left out of the workload's activity.
- For ``rst_n`` and ``cfg_rst_n`` the models' setup arcs include the clock latency that the macro's bound on the
  reset paths leaves out, so they are pessimistic by about that latency. In the correlation on the views of
  commit e4a2e7a that is up to 263 ps and 149 ps at SS. These paths are not judged in the correlation.
- The abstract gives the obstructions in detail only within 2 um of the outline, so the level above cannot route
  over the macro.
- The crossings of the reset pins into the macro's synchronizers are proved in the macro's own sign-off, but not
  listed in any view, so the level above lists them for its own crossing check.

12. Open Items at Two Abutted Instances
=======================================

The pair's whole sign-off runs on the views of commit c17a10b (commit 99cbecf) and of commit 5b5676c (commit
e619a22) left the items below open. Each was closed at its cause since, and checked by partial sign-off runs of
the pair on the views of release 1.0's layout, commit db56b7f, or by the macro's own runs, as listed
(runs/closure_pair.rst). The pair's partial runs read the macro as its abstract and timing views, so their slack
is an estimate and their LVS stops at the macro's pins. The pair's
second whole run on the views of commit db56b7f (started on commit 02db9db) passed 28 checks, every one but its
record check, which failed only on a pending row that the run read before the row was taken out.

========================================  ==================================  ==================================
Item                                      Whole run of the pair               Views of commit db56b7f
========================================  ==================================  ==================================
Setup at the pair's outputs, SS           views of c17a10b: -9.9 ps in flat   the macro repairs its outputs with
                                          timing, in the pair's port          60 ps of margin (section 9); flat
                                          buffers; views of 5b5676c: slack    timing +33.68 ps; sign-off's slack
                                          missed by 7.5 ps on 3 of 437        check of the pair passed, setup
                                          output ends                         +24.8 ps, hold +16.2 ps
Shorts in the pair's LVS                  views of 5b5676c: 16, pair wires    abstract at drawn size (section
                                          joined to another net's wire that   2); sign-off's lvs check of the
                                          the abstract's grown shapes had     pair passed, 0 shorts
                                          taken into a pin
V5 spacing at the north pins              views of 5b5676c: 2 markers         the 1,040 cuts near the edges are
                                          (V5.S.1-2-3), the pair's via 32 nm  obstructions of the abstract;
                                          from the macro's own, which the     sign-off's drc check of the pair
                                          abstract did not show               passed, on 218 of the die's 1,089
                                                                              windows
Mutants caught by the pair's bench        views of 5b5676c: 22 of 30 and 12   29 of 30 and 18 of 20 with three
                                          of 20 control mutants               new runs (partial run, commit
                                                                              c02f943, runs/pair_mutants.rst)
Parasitics of the abutted nets            views of c17a10b: 105 nets join     a bridge wire on each; sign-off's
                                          pins that touch and carry no wire   parasitics check passed
Slew at an abutted input, SS              views of c17a10b: 356 ps at         a buffer at every data input pin;
                                          ``nbre_in[8]`` of the west          sign-off's electrical check
                                          instance against 298 ps, with the   passed
                                          receiving pin's view as the load
End-of-line markers at the edge pins      views of c17a10b: 848 on M4, M5     pins carry their own wire (commit
                                          and M6, from the pins' own wire     e972b34); sign-off's routing
                                          given as obstructions               check passed
Reset pins as crossings                   views of c17a10b: not listed in     listed into the macros' own
                                          the pair's configuration            synchronizers; sign-off's
                                                                              crossings check passed
Hold at FF on ``scan_in[1]``              views of c17a10b: -0.14 ps inside   the macro's eighth whole run
                                          the macro, from the pin to the      (commit db56b7f) meets hold at
                                          first flip-flop of chain 1          every corner, +8.9 ps at FF
                                          (macro's fifth whole run)
========================================  ==================================  ==================================

The slack, electrical, routing, lvs, parasitics and crossings checks of the pair were one partial run, and drc
another, both on the views of commit db56b7f (runs/closure_pair.rst, section 4).

The measures in the right-hand column are part of the flow and the abstract, and carry over to the views of
release 1.2: the abstract at drawn size with the 1,006 cuts near its edges as obstructions, a bridge wire on each
of the 105 abutted nets, a buffer at every data input pin, pins with their own wire and the reset pins listed as
crossings. On those views, commit e4a2e7a, the pair was routed again, and the whole sign-off of the pair in the
release run of release 1.2 (commit d660e27) passed 28 checks, slack (setup +21.4 ps at SS, hold +18.3 ps at FF),
lvs, drc (218 of the die's 1,089 windows), parasitics, electrical, routing, crossings, mutants and levels among
them. The macro's own run in it met hold at every corner, +3.5 ps at FF.

13. Figures and Their Runs
==========================

The measured figures of this datasheet come from the runs below. Unless a row says otherwise they are of release
1.2, the routed macro of commit e4a2e7a, whose views are committed with it. When the macro is laid out again,
each row is read anew from its source.

==========================================  ===================================================  ====================
Figures                                     Source                                               Commit
==========================================  ===================================================  ====================
Outline, pins, supply straps, edge cuts     ``views/zlbp.lef``, ``scripts/pin_tables.py``        e4a2e7a
(2, 3, 8)                                   ``--check``, ``scripts/check_pins.py``
Pair picture (2)                            ``make pair-picture``, runs/pair_layout.png          e4a2e7a
Insertion, skew, SRAM clock pins, port      own clock report, ``build/targets/clock_*.log``      e4a2e7a
registers, ring clock (5.1, 5.2)
Port clock buffers (5.1), ``scan_en`` tree  own cell count, ``make cell-count``,                 e4a2e7a
(7)                                         ``build/cell_count/report.txt``
Output registers' flip-flops (5.1)          routed netlist ``build/zlbp/final.v``                e4a2e7a
Port group slack and its margin (9)         own port group check with ``MARGIN`` = 60 in         e4a2e7a
                                            ``make targets``,
                                            ``build/targets/port_margin_*.log``
Delay cells trimmed (9)                     ECO stage, ``build/zlbp/eco_trim.txt``               e4a2e7a
Abutment and pair port slacks (5.1, 9)      own flat timing of the pair, ``make pair-budgets``,  e4a2e7a
                                            ``build/budgets/*.log``
Input capacitance (9)                       ``scripts/check_edge_caps.py`` on                    e4a2e7a
                                            ``build/zlbp/views/zlbp_*.lib``
Scan chains (7)                             ``build/zlbp/scan_chains.txt``                       e4a2e7a
Scan shift (7)                              own scan shift, ``make scan-shift``                  e4a2e7a
Drop and power (8), hold (12)               sign-off ir, power and slack checks, release run,    d660e27
                                            build/signoff/zlbp/report.json; estimates
Correlation (10), reset arcs (11)           own correlation, ``make correlate``,                 e4a2e7a
                                            ``build/correlate/report.txt``
Open items (12)                             pair's whole runs, partial sign-off runs of the      99cbecf and e619a22,
                                            pair on the views (estimates),                       partial runs on
                                            runs/closure_pair.rst; the pair's whole run in the   db56b7f; d660e27
                                            release run of release 1.2
Output drive (15)                           ``max_capacitance`` in ``views/zlbp_*.lib`` and      e4a2e7a and 1a07cdb
                                            ``views/1.1/zlbp_*.lib``
==========================================  ===================================================  ====================

14. Release 1.1
===============

Release 1.1 was release 1.0 with one change of function, made as an ECO on release 1.0's routed macro: a register
``FLOOR_MIN`` in each lane, which sets a minimum for the floor of every bin (Zumbrota-LBP Beat Processor Macro,
sections 3.4 and 5.3). Its reset value is zero, at which a release 1.1 macro behaves exactly as release 1.0.
Release 1.0 refuses the offsets 0x014 and 0x024, so a read of ``FLOOR_MIN`` tells the two apart: release 1.0
answers with the error bit, release 1.1 with the register's value. The outline, the pins, the supply straps, the
clocks, the resets and the port budgets are those of release 1.0, and a level above that closes on release 1.0's
views closes on release 1.1's without a change. The items below are what the level above saw change. The
handed-off constraints kept every budget, and named as each budget's reference the register at the mean arrival of
the ECO's layout, which is another register than in release 1.0.

14.1 Views
----------

The views of release 1.1 are kept in ``views/1.1/``. They were written from the ECO's layout by ``make
eco-views``, which runs at commit 0eabafd, and the own view comparison (``make eco-view-compare``,
``scripts/compare_views.py``) held them to release 1.0's, as listed below for the layout of commit 1a07cdb.

=====================================  ==========================  ===========================================
Item                                   Bound                       Release 1.1 against release 1.0
=====================================  ==========================  ===========================================
Outline, pins and their shapes         equal                       equal
Liberty arcs of the functional ports   5 ps at each corner         at most 1.6 ps (``nbre_out``, SS)
Liberty arcs of the scan ports         5 ps at each corner         at most 4.6 ps (``scan_out[17]``, SS)
Mean ``clk`` arrival, SS / TT / FF     5 ps                        274.2 / 213.8 / 182.9 ps, +0.4 / +0.3 /
                                                                   +0.2 ps
``clk`` insertion, SS / TT / FF        at most 380 ps              328.0 / 252.7 / 220.6 ps
``clk`` skew, SS / TT / FF             at most 60 ps               54.6 / 34.8 / 32.9 ps
Minimum period in the SS view          none                        ``clk`` 10.0 ps and ``cfg_clk`` 8.8 ps
                                                                   longer, both within their periods
=====================================  ==========================  ===========================================

The scan ports moved most, because new clock loads and wires lay near the end registers of some chains. Their
largest change, 4.6 ps on ``scan_out[17]``, was inside the bound, and in shift their budgets are 5 ns on each
side.

14.2 Scan
---------

The 224 flip-flops that the ECO added were scan flip-flops, each stitched into the chain of the register of
release 1.0 beside it, right behind that register, so the order of release 1.0's flip-flops was kept. Six chains
grew, as listed below from ``build/eco/scan_chains.txt``, and the others kept release 1.0's lengths (924
flip-flops in chains 0 to 33, 916 in chain 34 and 252 in chain 35).

=======  ===========  ===========
Chain    Release 1.0  Release 1.1
=======  ===========  ===========
17       924          1,022
18       924          1,011
19       924          932
20       924          926
22       924          952
24       924          925
All 36   32,584       32,808
=======  ===========  ===========

The longest chain of release 1.1 loads in 1,022 cycles, 10.22 us at 100 MHz. A level above that joins chain 17
of eight instances has 8,176 flip-flops in it. The project's scan test passed all 36 chains of release 1.1's
routed netlist (``make eco-scan-shift``, commit 1a07cdb), and tester patterns of release 1.0 do not serve release
1.1.

15. Release 1.2
===============

Release 1.2 keeps the function of release 1.1 and changes the timing of the records. ``FLOOR_MIN`` is as in
release 1.1 (section 14), so a read of it still tells release 1.0 apart. Release 1.2 is a new layout of the whole
macro from synthesis, commit e4a2e7a, by the flow of release 1.0 with the one addition of section 15.2. The
outline, the pins, the supply straps, the clocks, the resets and the port budgets are those of releases 1.0 and
1.1, and the pin tables of section 3 are unchanged. The timing models, the clock files and the scan chains are
new, so a level above that closed on release 1.1's views must be timed again on those of release 1.2. The items
below are what it sees change.

15.1 Record timing
------------------

The records of the beam with strobe S leave in the last n of the cycles S + d + 4,261 to S + d + 4,268, where n
is the number of accepted entries and d the beam's sample delay (0 to 31). The latency from the frame's last
sample at the pins, in cycle S + d + 1,023, to the beam's last record is 3,245 cycles for every d. The last
records of two beams of a lane sent back to back are 1,024 cycles apart plus the change of d between them
(interface description, section 5). In releases 1.0 and 1.1 the records left in cycles S + 4,261 to S + 4,268
whatever d, so their latency from the frame's last sample was 3,245 - d. A record sink that takes records on
``pt_valid`` needs no change. One that waits a fixed time after the strobe must add d.

15.2 Layout and views
---------------------

The ECO stage of the flow, on the routed database, now also gives each delay cell on a neighbour input path the
smallest delay cell that keeps the input's hold at FF within the 5 ps route margin (section 9). The views of the
new layout are committed in ``views/`` (section 10). The clock figures are listed below against those of release
1.1 (section 14.1).

===================================  ===========================  ===========================
Item                                 Release 1.1                  Release 1.2
===================================  ===========================  ===========================
Mean ``clk`` arrival, SS / TT / FF   274.2 / 213.8 / 182.9 ps     291.8 / 228.0 / 194.6 ps
``clk`` insertion, SS / TT / FF      328.0 / 252.7 / 220.6 ps     342.8 / 271.7 / 234.9 ps
``clk`` skew, SS / TT / FF           54.6 / 34.8 / 32.9 ps        49.5 / 40.7 / 37.1 ps
===================================  ===========================  ===========================

The mean arrival is 17.6 ps later at SS and 11.7 ps later at FF, well beyond the 5 ps that held release 1.1 to
release 1.0, so the level above reads the new clock files beside the new timing models. The port budgets count
from that arrival (section 9).

Some neighbour outputs are driven by smaller cells than in release 1.1, so their ``max_capacitance`` in the
timing models is lower. ``nbre_out[35]``, for example, now takes at most 23.04 fF, against 92.16 fF in release
1.1's view. Of the 96 neighbour outputs, 22 have a ``max_capacitance`` of 23.04 fF and 18 one of 46.08 fF,
against 21 and one in release 1.1. The least ``max_capacitance`` of any output is 23.04 fF, well above the 4 fF
and 10 fF into which the outputs are timed. The port group check at the budgets of section 9 passed at every
corner with its 60 ps output margin, and the flat timing of the pair met every item (sections 5.1 and 9), so those
budgets hold for release 1.2.

15.3 Scan
---------

The chains are stitched anew by location (section 7). Release 1.2 has 36 chains, the longest of 933 flip-flops,
against 1,022 in release 1.1. Tester patterns of release 1.0 or 1.1 do not serve release 1.2.

15.4 Sign-off
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d660e27 rebuilt the layout of commit e4a2e7a
byte for byte and gave SIGNOFF PASS for the macro (29 checks) and for the pair on its views (28 checks), and every
own check passed. Its drop and power are those of section 8, and its hold at FF is +3.5 ps (section 12).

Appendix A. Pin List
====================

.. begin generated pin list

.. Generated by scripts/pin_tables.py from the abstract of zlbp; do not edit.

The pins of the south edge are listed below, west to east.

=============  ===  =====  =============
Pin            Dir  Layer  Offset x (um)
=============  ===  =====  =============
adc_i[0]       in   M5     20.412
adc_i[1]       in   M5     21.372
adc_i[2]       in   M5     22.284
adc_i[3]       in   M5     23.244
adc_i[4]       in   M5     24.156
adc_i[5]       in   M5     25.116
adc_i[6]       in   M5     26.028
adc_i[7]       in   M5     26.988
adc_i[8]       in   M5     27.948
adc_i[9]       in   M5     28.860
adc_i[10]      in   M5     29.820
adc_i[11]      in   M5     30.732
adc_q[0]       in   M5     31.692
adc_q[1]       in   M5     32.604
adc_q[2]       in   M5     33.564
adc_q[3]       in   M5     34.476
adc_q[4]       in   M5     35.436
adc_q[5]       in   M5     36.348
adc_q[6]       in   M5     37.308
adc_q[7]       in   M5     38.220
adc_q[8]       in   M5     39.180
adc_q[9]       in   M5     40.092
adc_q[10]      in   M5     41.052
adc_q[11]      in   M5     41.964
adc_steer[0]   in   M5     42.924
adc_steer[1]   in   M5     43.836
adc_steer[2]   in   M5     44.796
adc_steer[3]   in   M5     45.708
adc_steer[4]   in   M5     46.668
adc_steer[5]   in   M5     47.628
adc_steer[6]   in   M5     48.540
adc_steer[7]   in   M5     49.500
adc_steer[8]   in   M5     50.412
adc_steer[9]   in   M5     51.372
adc_start[0]   in   M5     52.284
scan_in[0]     in   M5     57.996
scan_out[0]    out  M5     58.524
scan_in[1]     in   M5     59.052
scan_out[1]    out  M5     59.532
scan_in[2]     in   M5     60.060
scan_out[2]    out  M5     60.588
scan_in[3]     in   M5     61.116
scan_out[3]    out  M5     61.596
scan_in[4]     in   M5     62.124
scan_out[4]    out  M5     62.652
scan_in[5]     in   M5     63.132
scan_out[5]    out  M5     63.660
scan_in[6]     in   M5     64.188
scan_out[6]    out  M5     64.668
scan_in[7]     in   M5     65.196
scan_out[7]    out  M5     65.724
scan_in[8]     in   M5     66.204
scan_out[8]    out  M5     66.732
scan_in[9]     in   M5     67.260
scan_out[9]    out  M5     67.740
scan_in[10]    in   M5     68.268
scan_out[10]   out  M5     68.796
scan_in[11]    in   M5     69.276
scan_out[11]   out  M5     69.804
scan_in[12]    in   M5     70.332
scan_out[12]   out  M5     70.860
scan_in[13]    in   M5     71.340
scan_out[13]   out  M5     71.868
scan_in[14]    in   M5     72.396
scan_out[14]   out  M5     72.876
scan_in[15]    in   M5     73.404
scan_out[15]   out  M5     73.932
scan_in[16]    in   M5     74.412
scan_out[16]   out  M5     74.940
scan_in[17]    in   M5     75.468
scan_out[17]   out  M5     75.948
scan_en        in   M5     76.476
rst_n          in   M5     77.004
clk            in   M5     77.484
cfg_clk        in   M5     78.012
cfg_rst_n      in   M5     78.540
test_mode      in   M5     79.020
scan_in[18]    in   M5     79.548
scan_out[18]   out  M5     80.076
scan_in[19]    in   M5     80.604
scan_out[19]   out  M5     81.084
scan_in[20]    in   M5     81.612
scan_out[20]   out  M5     82.140
scan_in[21]    in   M5     82.620
scan_out[21]   out  M5     83.148
scan_in[22]    in   M5     83.676
scan_out[22]   out  M5     84.156
scan_in[23]    in   M5     84.684
scan_out[23]   out  M5     85.212
scan_in[24]    in   M5     85.692
scan_out[24]   out  M5     86.220
scan_in[25]    in   M5     86.748
scan_out[25]   out  M5     87.228
scan_in[26]    in   M5     87.756
scan_out[26]   out  M5     88.284
scan_in[27]    in   M5     88.764
scan_out[27]   out  M5     89.292
scan_in[28]    in   M5     89.820
scan_out[28]   out  M5     90.348
scan_in[29]    in   M5     90.828
scan_out[29]   out  M5     91.356
scan_in[30]    in   M5     91.884
scan_out[30]   out  M5     92.364
scan_in[31]    in   M5     92.892
scan_out[31]   out  M5     93.420
scan_in[32]    in   M5     93.900
scan_out[32]   out  M5     94.428
scan_in[33]    in   M5     94.956
scan_out[33]   out  M5     95.436
scan_in[34]    in   M5     95.964
scan_out[34]   out  M5     96.492
scan_in[35]    in   M5     96.972
scan_out[35]   out  M5     97.500
adc_start[1]   in   M5     103.212
adc_steer[19]  in   M5     104.172
adc_steer[18]  in   M5     105.084
adc_steer[17]  in   M5     106.044
adc_steer[16]  in   M5     106.956
adc_steer[15]  in   M5     107.916
adc_steer[14]  in   M5     108.828
adc_steer[13]  in   M5     109.788
adc_steer[12]  in   M5     110.748
adc_steer[11]  in   M5     111.660
adc_steer[10]  in   M5     112.620
adc_q[23]      in   M5     113.532
adc_q[22]      in   M5     114.492
adc_q[21]      in   M5     115.404
adc_q[20]      in   M5     116.364
adc_q[19]      in   M5     117.276
adc_q[18]      in   M5     118.236
adc_q[17]      in   M5     119.148
adc_q[16]      in   M5     120.108
adc_q[15]      in   M5     121.020
adc_q[14]      in   M5     121.980
adc_q[13]      in   M5     122.892
adc_q[12]      in   M5     123.852
adc_i[23]      in   M5     124.764
adc_i[22]      in   M5     125.724
adc_i[21]      in   M5     126.636
adc_i[20]      in   M5     127.596
adc_i[19]      in   M5     128.508
adc_i[18]      in   M5     129.468
adc_i[17]      in   M5     130.428
adc_i[16]      in   M5     131.340
adc_i[15]      in   M5     132.300
adc_i[14]      in   M5     133.212
adc_i[13]      in   M5     134.172
adc_i[12]      in   M5     135.084
=============  ===  =====  =============

The pins of the north edge are listed below, west to east.

============  ===  =====  =============
Pin           Dir  Layer  Offset x (um)
============  ===  =====  =============
pt_valid[0]   out  M5     20.364
pt_data[0]    out  M5     21.180
pt_data[1]    out  M5     21.996
pt_data[2]    out  M5     22.812
pt_data[3]    out  M5     23.628
pt_data[4]    out  M5     24.444
pt_data[5]    out  M5     25.260
pt_data[6]    out  M5     26.076
pt_data[7]    out  M5     26.844
pt_data[8]    out  M5     27.660
pt_data[9]    out  M5     28.476
pt_data[10]   out  M5     29.292
pt_data[11]   out  M5     30.108
pt_data[12]   out  M5     30.924
pt_data[13]   out  M5     31.740
pt_data[14]   out  M5     32.556
pt_data[15]   out  M5     33.372
pt_data[16]   out  M5     34.188
pt_data[17]   out  M5     35.004
pt_data[18]   out  M5     35.820
pt_data[19]   out  M5     36.636
pt_data[20]   out  M5     37.404
pt_data[21]   out  M5     38.220
pt_data[22]   out  M5     39.036
pt_data[23]   out  M5     39.852
pt_data[24]   out  M5     40.668
pt_data[25]   out  M5     41.484
pt_data[26]   out  M5     42.300
pt_data[27]   out  M5     43.116
pt_data[28]   out  M5     43.932
pt_data[29]   out  M5     44.748
pt_data[30]   out  M5     45.564
pt_data[31]   out  M5     46.380
pt_data[32]   out  M5     47.196
pt_data[33]   out  M5     47.964
pt_data[34]   out  M5     48.780
pt_data[35]   out  M5     49.596
pt_data[36]   out  M5     50.412
pt_data[37]   out  M5     51.228
pt_data[38]   out  M5     52.044
pt_data[39]   out  M5     52.860
pt_data[40]   out  M5     53.676
pt_data[41]   out  M5     54.492
pt_data[42]   out  M5     55.308
pt_data[43]   out  M5     56.124
pt_data[44]   out  M5     56.940
pt_data[45]   out  M5     57.756
pt_data[46]   out  M5     58.524
pt_data[47]   out  M5     59.340
pt_data[48]   out  M5     60.156
pt_data[49]   out  M5     60.972
pt_data[50]   out  M5     61.788
pt_data[51]   out  M5     62.604
pt_data[52]   out  M5     63.420
pt_data[53]   out  M5     64.236
pt_data[54]   out  M5     65.052
pt_data[55]   out  M5     65.868
pt_data[56]   out  M5     66.684
pt_data[57]   out  M5     67.500
pt_data[58]   out  M5     68.316
pt_data[59]   out  M5     69.084
pt_data[60]   out  M5     69.900
pt_data[61]   out  M5     70.716
pt_data[62]   out  M5     71.532
pt_data[63]   out  M5     72.348
pt_data[127]  out  M5     83.148
pt_data[126]  out  M5     83.964
pt_data[125]  out  M5     84.780
pt_data[124]  out  M5     85.596
pt_data[123]  out  M5     86.412
pt_data[122]  out  M5     87.228
pt_data[121]  out  M5     88.044
pt_data[120]  out  M5     88.860
pt_data[119]  out  M5     89.676
pt_data[118]  out  M5     90.492
pt_data[117]  out  M5     91.308
pt_data[116]  out  M5     92.124
pt_data[115]  out  M5     92.892
pt_data[114]  out  M5     93.708
pt_data[113]  out  M5     94.524
pt_data[112]  out  M5     95.340
pt_data[111]  out  M5     96.156
pt_data[110]  out  M5     96.972
pt_data[109]  out  M5     97.788
pt_data[108]  out  M5     98.604
pt_data[107]  out  M5     99.420
pt_data[106]  out  M5     100.236
pt_data[105]  out  M5     101.052
pt_data[104]  out  M5     101.868
pt_data[103]  out  M5     102.684
pt_data[102]  out  M5     103.452
pt_data[101]  out  M5     104.268
pt_data[100]  out  M5     105.084
pt_data[99]   out  M5     105.900
pt_data[98]   out  M5     106.716
pt_data[97]   out  M5     107.532
pt_data[96]   out  M5     108.348
pt_data[95]   out  M5     109.164
pt_data[94]   out  M5     109.980
pt_data[93]   out  M5     110.796
pt_data[92]   out  M5     111.612
pt_data[91]   out  M5     112.428
pt_data[90]   out  M5     113.244
pt_data[89]   out  M5     114.012
pt_data[88]   out  M5     114.828
pt_data[87]   out  M5     115.644
pt_data[86]   out  M5     116.460
pt_data[85]   out  M5     117.276
pt_data[84]   out  M5     118.092
pt_data[83]   out  M5     118.908
pt_data[82]   out  M5     119.724
pt_data[81]   out  M5     120.540
pt_data[80]   out  M5     121.356
pt_data[79]   out  M5     122.172
pt_data[78]   out  M5     122.988
pt_data[77]   out  M5     123.804
pt_data[76]   out  M5     124.572
pt_data[75]   out  M5     125.388
pt_data[74]   out  M5     126.204
pt_data[73]   out  M5     127.020
pt_data[72]   out  M5     127.836
pt_data[71]   out  M5     128.652
pt_data[70]   out  M5     129.468
pt_data[69]   out  M5     130.284
pt_data[68]   out  M5     131.100
pt_data[67]   out  M5     131.916
pt_data[66]   out  M5     132.732
pt_data[65]   out  M5     133.548
pt_data[64]   out  M5     134.364
pt_valid[1]   out  M5     135.132
============  ===  =====  =============

The pins of the west and east edges are listed below, south to north. Each west pin stands beside the east pin at
its offset, which is the pin of the next instance to the west that it meets.

=============  =====  ============  ============
Offset y (um)  Layer  West pin      East pin
=============  =====  ============  ============
172.044        M4     nbrw_in[0]    nbre_out[0]
172.880        M6     nbrw_out[0]   nbre_in[0]
173.772        M4     nbrw_in[1]    nbre_out[1]
174.608        M6     nbrw_out[1]   nbre_in[1]
175.452        M4     nbrw_in[2]    nbre_out[2]
176.272        M6     nbrw_out[2]   nbre_in[2]
177.132        M4     nbrw_in[3]    nbre_out[3]
178.000        M6     nbrw_out[3]   nbre_in[3]
178.812        M4     nbrw_in[4]    nbre_out[4]
179.664        M6     nbrw_out[4]   nbre_in[4]
180.492        M4     nbrw_in[5]    nbre_out[5]
181.328        M6     nbrw_out[5]   nbre_in[5]
182.172        M4     nbrw_in[6]    nbre_out[6]
183.056        M6     nbrw_out[6]   nbre_in[6]
183.900        M4     nbrw_in[7]    nbre_out[7]
184.720        M6     nbrw_out[7]   nbre_in[7]
185.580        M4     nbrw_in[8]    nbre_out[8]
186.384        M6     nbrw_out[8]   nbre_in[8]
187.260        M4     nbrw_in[9]    nbre_out[9]
188.112        M6     nbrw_out[9]   nbre_in[9]
188.940        M4     nbrw_in[10]   nbre_out[10]
189.776        M6     nbrw_out[10]  nbre_in[10]
190.620        M4     nbrw_in[11]   nbre_out[11]
191.504        M6     nbrw_out[11]  nbre_in[11]
192.300        M4     nbrw_in[12]   nbre_out[12]
193.168        M6     nbrw_out[12]  nbre_in[12]
194.028        M4     nbrw_in[13]   nbre_out[13]
194.832        M6     nbrw_out[13]  nbre_in[13]
195.708        M4     nbrw_in[14]   nbre_out[14]
196.560        M6     nbrw_out[14]  nbre_in[14]
197.388        M4     nbrw_in[15]   nbre_out[15]
198.224        M6     nbrw_out[15]  nbre_in[15]
199.068        M4     nbrw_in[16]   nbre_out[16]
199.952        M6     nbrw_out[16]  nbre_in[16]
200.748        M4     nbrw_in[17]   nbre_out[17]
201.616        M6     nbrw_out[17]  nbre_in[17]
202.476        M4     nbrw_in[18]   nbre_out[18]
203.280        M6     nbrw_out[18]  nbre_in[18]
204.156        M4     nbrw_in[19]   nbre_out[19]
205.008        M6     nbrw_out[19]  nbre_in[19]
205.836        M4     nbrw_in[20]   nbre_out[20]
206.672        M6     nbrw_out[20]  nbre_in[20]
207.516        M4     nbrw_in[21]   nbre_out[21]
208.336        M6     nbrw_out[21]  nbre_in[21]
209.196        M4     nbrw_in[22]   nbre_out[22]
210.064        M6     nbrw_out[22]  nbre_in[22]
210.876        M4     nbrw_in[23]   nbre_out[23]
211.728        M6     nbrw_out[23]  nbre_in[23]
212.604        M4     nbrw_in[24]   nbre_out[24]
213.456        M6     nbrw_out[24]  nbre_in[24]
214.284        M4     nbrw_in[25]   nbre_out[25]
215.120        M6     nbrw_out[25]  nbre_in[25]
215.964        M4     nbrw_in[26]   nbre_out[26]
216.784        M6     nbrw_out[26]  nbre_in[26]
217.644        M4     nbrw_in[27]   nbre_out[27]
218.512        M6     nbrw_out[27]  nbre_in[27]
219.324        M4     nbrw_in[28]   nbre_out[28]
220.176        M6     nbrw_out[28]  nbre_in[28]
221.004        M4     nbrw_in[29]   nbre_out[29]
221.840        M6     nbrw_out[29]  nbre_in[29]
222.732        M4     nbrw_in[30]   nbre_out[30]
223.568        M6     nbrw_out[30]  nbre_in[30]
224.412        M4     nbrw_in[31]   nbre_out[31]
225.232        M6     nbrw_out[31]  nbre_in[31]
226.092        M4     nbrw_in[32]   nbre_out[32]
226.960        M6     nbrw_out[32]  nbre_in[32]
227.772        M4     nbrw_in[33]   nbre_out[33]
228.624        M6     nbrw_out[33]  nbre_in[33]
229.452        M4     nbrw_in[34]   nbre_out[34]
230.288        M6     nbrw_out[34]  nbre_in[34]
231.132        M4     nbrw_in[35]   nbre_out[35]
232.016        M6     nbrw_out[35]  nbre_in[35]
232.860        M4     nbrw_in[36]   nbre_out[36]
233.680        M6     nbrw_out[36]  nbre_in[36]
234.540        M4     nbrw_in[37]   nbre_out[37]
235.408        M6     nbrw_out[37]  nbre_in[37]
236.220        M4     nbrw_in[38]   nbre_out[38]
237.072        M6     nbrw_out[38]  nbre_in[38]
237.900        M4     nbrw_in[39]   nbre_out[39]
238.736        M6     nbrw_out[39]  nbre_in[39]
239.580        M4     nbrw_in[40]   nbre_out[40]
240.464        M6     nbrw_out[40]  nbre_in[40]
241.308        M4     nbrw_in[41]   nbre_out[41]
242.128        M6     nbrw_out[41]  nbre_in[41]
242.988        M4     nbrw_in[42]   nbre_out[42]
243.792        M6     nbrw_out[42]  nbre_in[42]
244.668        M4     nbrw_in[43]   nbre_out[43]
245.520        M6     nbrw_out[43]  nbre_in[43]
246.348        M4     nbrw_in[44]   nbre_out[44]
247.184        M6     nbrw_out[44]  nbre_in[44]
248.028        M4     nbrw_in[45]   nbre_out[45]
248.912        M6     nbrw_out[45]  nbre_in[45]
249.708        M4     nbrw_in[46]   nbre_out[46]
250.576        M6     nbrw_out[46]  nbre_in[46]
251.436        M4     nbrw_in[47]   nbre_out[47]
252.240        M6     nbrw_out[47]  nbre_in[47]
253.116        M4     ring_in[0]    ring_out[0]
253.968        M6     ring_in[1]    ring_out[1]
254.796        M4     ring_in[2]    ring_out[2]
255.632        M6     ring_in[3]    ring_out[3]
256.476        M4     ring_in[4]    ring_out[4]
257.296        M6     ring_in[5]    ring_out[5]
258.156        M4     ring_in[6]    ring_out[6]
259.024        M6     ring_in[7]    ring_out[7]
259.836        M4     ring_in[8]    ring_out[8]
=============  =====  ============  ============

.. end generated pin list
