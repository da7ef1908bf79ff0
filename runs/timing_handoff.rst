===============================
Timing Reports for the Hand-off
===============================

.. ============================================================================
.. timing_handoff.rst : clock, correlation and pair budget runs
.. ============================================================================

1. Runs
=======

The own clock report, the correlation and the flat budgets of the pair were run by ``make targets correlate
pair-budgets`` with the scripts of commit 1c70fb1, on the routed macro and pair built from the sources of commit
c17a10b (``final.odb`` sha256 fa0343b5, pair ``final.v`` sha256 1be2d8f9, views equal to the committed ones). The
pair's slack and constraints were judged by ``signoff run signoff/zlbp_pair.toml --only slack --out
build/so_slack -j 2 -D zlbp_views=build/zlbp/views``, and by the same with ``--only sdc,clocks,exceptions,constrained``
and ``--only electrical``. No whole sign-off run and no layout run was made.

2. Insertion Delay
==================

The clock report gives the figures below in ps, from the rising edge at the clock port, which the macro's
functional constraints drive with a ``BUFx4``. Mean and spread are midway between early and late, and the latest
arrival is the latest late one.

========  ======  ========  ========  ========  ===========  ===========  =================
Clock     Corner  Earliest  Mean      Latest    Latest late  Spread       SRAM clock pins
========  ======  ========  ========  ========  ===========  ===========  =================
clk       SS      242.5     262.0     280.6     306.3        38.1         -42.4 to -24.6
clk       TT      186.0     203.5     220.7     241.1        34.7         -32.9 to -16.4
clk       FF      156.4     173.3     190.6     208.2        34.2         -27.7 to -9.5
cfg_clk   SS      148.5     161.5     164.7     178.0        16.2         none
cfg_clk   TT      113.7     123.5     126.0     136.1        12.2         none
cfg_clk   FF      95.9      104.0     106.2     114.7        10.3         none
========  ======  ========  ========  ========  ===========  ===========  =================

Insertion (380 ps) and skew (60 ps) of ``clk`` pass at every corner. The port registers lie against the mean of
their clock as listed below (earliest and latest, ps). Every group found registers on each of its clocks.

============  ========  =========  ===============  ===============  ===============
Group         Clock     Registers  SS               TT               FF
============  ========  =========  ===============  ===============  ===============
adc_i         clk       24         -7.8 to +3.6     -6.6 to +6.5     -5.8 to +8.3
adc_q         clk       24         -7.7 to +3.3     -6.6 to +6.2     -5.7 to +8.2
adc_start     clk       2          -10.3 to -9.6    -9.6 to -6.6     -8.4 to -4.7
adc_steer     clk       20         -16.2 to +2.0    -12.7 to +5.1    -10.8 to +7.3
nbrw_in       clk       48         -19.3 to -12.8   -17.4 to -11.0   -16.7 to -10.4
nbre_in       clk       48         -18.1 to +1.1    -15.5 to -1.0    -15.4 to -3.1
ring_in       cfg_clk   9          -12.8 to -11.9   -9.7 to -8.9     -8.0 to -7.3
scan_in       clk       35         -16.4 to +16.4   -11.7 to +14.3   -9.5 to +13.0
scan_in       cfg_clk   1          -12.9            -9.4             -7.6
nbrw_out      clk       48         -19.4 to -8.6    -17.5 to -9.0    -16.9 to -9.3
nbre_out      clk       48         -18.6 to +4.4    -16.5 to +1.4    -16.4 to -1.1
pt_valid      clk       2          -16.1 to -3.0    -9.6 to -3.0     -6.0 to -3.1
pt_data       clk       128        -17.5 to -2.1    -14.2 to +0.1    -13.6 to +2.5
ring_out      cfg_clk   9          -13.0 to -11.6   -9.5 to -8.6     -7.8 to -7.0
scan_out      clk       35         -13.9 to +17.6   -10.1 to +14.3   -8.6 to +13.1
scan_out      cfg_clk   1          -11.6            -8.6             -7.0
============  ========  =========  ===============  ===============  ===============

The latest west or east input register is 20.5 ps (SS), 16.5 ps (TT) and 13.8 ps (FF) later than the earliest
output register.

3. Correlation
==============

Every boundary path of the pair, the worst setup and hold path through each macro pin, was timed flat and on the
macro's timing views, with the budgets counted from the clock ports in both. The summary of
``build/correlate/report.txt`` is below (slack in ps).

======  =====  ==========  ===========  =========  ==========  ====================================
Corner  Paths  Setup flat  Setup model  Hold flat  Hold model  Largest difference
======  =====  ==========  ===========  =========  ==========  ====================================
SS      1928   -303.83     -304.42      -227.93    -225.41     -7.27, ``u_west/scan_in[24]`` setup
TT      1928   -124.73     -125.49      -187.23    -184.87     -6.43, ``u_west/scan_in[22]`` setup
FF      1928   -30.09      -30.40       -169.51    -167.73     -4.51, ``u_west/ring_in[6]`` setup
======  =====  ==========  ===========  =========  ==========  ====================================

The check passes at every corner against its 15 ps. The scan inputs and the ring inputs differ most, by up to
7.3 ps, the ADC inputs by at most 1.4 ps.

4. Port Budgets of the Pair
===========================

The pair's registers all lie in the macros, which sign-off reads as timing views. The command counted the port
budgets from the mean arrival at a level's own registers and found none, so every port path counted from the clk
pin, while the macros' registers see the clock about 310 ps later at SS. The constraints now count them, once
the tree is built, from the virtual clocks ``clk_registers`` and ``cfg_clk_registers``. Their source latency is
the mean arrival at the two macros' clock pins plus the macro's mean early and late register arrival of the
corner (``views/zlbp_clock_CORNER.tcl``), as the level above will see the macros' registers. The budgets of the
specification are unchanged. The command's effective constraints and the flat mean over the 64,664 ``clk``
registers of both macros (``make pair-budgets``) compare as below (ps, early and late).

========  ======  ===============  ===============
Clock     Corner  Command          Flat mean
========  ======  ===============  ===============
clk       SS      283.3 / 336.1    284.8 / 336.5
clk       TT      219.0 / 258.2    220.5 / 259.3
clk       FF      185.8 / 218.1    186.9 / 219.1
cfg_clk   SS      207.7 / 242.1    190.6 / 222.4
cfg_clk   TT      159.2 / 184.9    150.5 / 175.1
cfg_clk   FF      134.3 / 156.0    130.0 / 150.9
========  ======  ===============  ===============

The ring clock is 17 to 20 ps late at SS. In the macro's own constraints a ``BUFx4`` drives the ``cfg_clk`` port,
and the output of the first tree buffer switches 58 ps after the port, where flat in the pair it switches 40 ps
after the macro's pin. Past that buffer the two agree. The ring budgets are 5 ns, and the worst hold of any port is
57.8 ps at SS.

The worst slack of each kind in the functional mode is listed below (ps), before on the sign-off run of commit
99cbecf and now.

=====================  ===================  ===============  ===============  ===============
Item                   Before, SS           SS               TT               FF
=====================  ===================  ===============  ===============  ===============
setup, inputs          not recorded         +56.5            +148.1           +187.2
setup, outputs         -304.0               -20.7            +93.2            +154.8
hold, inputs           -225.6               +57.8            +33.7            +17.3
hold, outputs          not recorded         +76.7            +48.1            +23.5
=====================  ===================  ===============  ===============  ===============

35 of 36 items of the slack check pass, the shift mode too. Flat timing of the pair (``make pair-budgets``) gives
the figures below.

=============  ==========  ==========  ==========
Item           SS          TT          FF
=============  ==========  ==========  ==========
setup in       +58.94      +147.45     +188.47
setup out      -9.92       +99.67      +160.15
setup abut     +112.80     +314.13     +418.81
hold in        +59.89      +32.93      +17.55
hold out       +86.00      +50.49      +25.40
hold abut      +200.84     +124.65     +78.18
=============  ==========  ==========  ==========

Both miss output setup at SS at ``nbrw_out[21]``, whose path runs through three hold buffers after its register
in the macro (145 ps) and the pair's port buffer (52 ps). The command's -20.7 ps lies 10.8 ps below flat timing.
Flat, the budget counts from one register near the mean, whose early arrival is 287.8 ps, 4.5 ps after the
virtual clock's, and the timer credits 6.1 ps of clock path that this register shares with the launching one. A
virtual clock shares no path with any register, as the level above's registers share only its own root.

.. code-block:: text

                    0.0000    0.6944    0.6944   clock clk_registers (rise edge)
                              0.2833    0.9777   clock network delay (ideal)
                             -0.0200    0.9577   clock uncertainty
                              0.0000    0.9577   clock reconvergence pessimism
                             -0.3500    0.6077   output external delay
                                        0.6077   data required time
                                       -0.6284   data arrival time
                                       -0.0207   slack (VIOLATED)

The ``sdc`` check needed ``[[timing.clock]]`` entries for the two virtual clocks, which give the uncertainty
and period of the clocks they stand for, and then passed with ``clocks``, ``exceptions`` and ``constrained``.
``electrical`` is unchanged (its open slew row). The pending row of the slack check is no longer a tool row. It
holds the 20.7 ps miss, which waits for a change to the macro's flow.

5. Failing Inputs
=================

Each new part was seen to fail once (scripts/README.rst, section 4): a copy of ``final.odb`` with every
``ring_in`` load cut (``9 of 9 ports of ring_in reach no register``), the SS flat table against a model made from
the TT view at SS (1,651 failures, largest +236.55 ps), a model table without one line, two tables of different
corners, and a views folder without its clock file, where the constraints stop at the missing file.

6. Not Run and Weaknesses
=========================

- No whole sign-off run and no layout run of the pair. The pair's own stages load several corners in one
  session, where one latency can't serve, so their reports still count the budgets from the clock pins (route
  report: setup -304.4 ps at SS, hold -167.7 ps at FF).
- The stage sums of the pair list ``zlbp_pair_func.sdc`` but neither ``zlbp_pair_common.sdc`` nor the clock files,
  so a change to those alone does not redo the stages.
- Sign-off holds the committed abstract and timing models equal to the built ones, but not the clock files.
- The virtual clocks take no credit for a shared clock path, so the command's output setup is up to 11 ps below
  flat timing, and its ring clock latency is up to 20 ps late at SS.
