================================
Zumbrota-LBP Interface
================================

.. ============================================================================
.. interface.rst : ports, port timing and observable behaviour
.. ============================================================================

1. Overview
===========

The ``zlbp`` macro has five interfaces: the ADC lanes on the south edge, the point records on the north edge, the
neighbour-list buses on the west and east edges, the configuration ring from west to east, and the clock, reset and
test pins at the south centre. Vectors are packed per lane with lane 0 in the low bits. The figures below are for
``LANES`` = 2. The formats, rounding and cycle counts behind these ports are in the specification, Zumbrota-LBP Beat
Processor Macro, sections 2 to 7. This description is of release 1.2. Release 1.1 added the register ``FLOOR_MIN``
(section 8) and left the ports as they are in release 1.0. Release 1.2 keeps them and moves each beam's records by
its sample delay d (section 5). In releases 1.0 and 1.1 the records leave in cycles S + 4,261 to S + 4,268 whatever
d, so their latency from the frame's last sample is 3,245 - d.

2. Ports
========

The ports are listed below by interface.

===============  ====  ======  ==========  ==========  ==============================================================
Port             Dir   Width   Clock       Edge        Function
===============  ====  ======  ==========  ==========  ==============================================================
``adc_i``        in    24      clk         south, M5   I sample of each lane, 12 bits a lane
``adc_q``        in    24      clk         south, M5   Q sample of each lane
``adc_start``    in    2       clk         south, M5   beam strobe of each lane, one cycle
``adc_steer``    in    20      clk         south, M5   steering code of each lane, read with the strobe
``pt_valid``     out   2       clk         north, M5   record valid of each lane
``pt_data``      out   128     clk         north, M5   64-bit point record of each lane, zero when not valid
``nbrw_in``      in    48      clk         west, M4/6  list from the west neighbour (its ``nbre_out``)
``nbrw_out``     out   48      clk         west, M4/6  lane 0's list to the west neighbour
``nbre_in``      in    48      clk         east, M4/6  list from the east neighbour (its ``nbrw_out``)
``nbre_out``     out   48      clk         east, M4/6  last lane's list to the east neighbour
``ring_in``      in    9       cfg_clk     west, M4/6  ring byte from the west, bit 8 marks packet bytes
``ring_out``     out   9       cfg_clk     east, M4/6  ring byte to the east
``clk``          in    1       -           south       core clock, 694.4 ps
``cfg_clk``      in    1       -           south       ring clock, 10 ns, asynchronous to ``clk``
``rst_n``        in    1       async       south       core reset, active low
``cfg_rst_n``    in    1       async       south       ring reset, active low
``scan_en``      in    1       -           south       scan shift enable, also the clock gates' test enable
``test_mode``    in    1       -           south       test mode, high in the shift mode
``scan_in``      in    36      clk/cfg     south       scan chain inputs
``scan_out``     out   36      clk/cfg     south       scan chain outputs, low until the chains are stitched
===============  ====  ======  ==========  ==========  ==============================================================

The west and east pins pair straight across: ``nbre_out[i]`` with ``nbrw_in[i]``, ``nbre_in[i]`` with
``nbrw_out[i]`` and ``ring_out[i]`` with ``ring_in[i]`` share offset and layer, so abutted instances connect
without routing. The supplies ``VDD`` and ``VSS`` are M9 straps, which the level above joins on M9, because
the macro's M8 mesh ends inside the outline (Zumbrota-LBP Integration Datasheet, section 8).

3. Port Timing
==============

Every port has a register next to its pin, with only buffers or delay cells between them. The budgets below count
from the mean clock arrival at the macro's registers. The west and east port registers hang on clock buffers of
their own, the input registers near the mean arrival and the output registers after it (Zumbrota-LBP Integration
Datasheet, section 5.1).

=================  ===========  =========  =========  ==================================================
Ports              Clock        Min (ps)   Max (ps)   Note
=================  ===========  =========  =========  ==================================================
``adc_*`` in       clk          0          280        input delay
``nbr*_in``        clk          0          350        input delay
``nbr*_out``       clk          -25        350        output delay, 25 ps of hold after the clock
``pt_*`` out       clk          0          350        output delay
``ring_in``        cfg_clk      0          5,000      input delay, 50% of the ring period
``ring_out``       cfg_clk      -25        5,000      output delay
=================  ===========  =========  =========  ==================================================

Each input is driven by a ``BUFx4_ASAP7_75t_R``. The neighbour and ring outputs drive 4 fF (the abutted
neighbour's input), the other outputs 10 fF.

4. ADC Interface
================

Each lane takes one sample a cycle with no back-pressure. A beam starts with ``adc_start`` high for one cycle (cycle
S), and ``adc_steer`` in that cycle is its steering code. The frame is the 1,024 samples in cycles S + d to
S + d + 1,023, where d is the calibrated sample delay (0 to 31). A strobe within 1,023 cycles of the lane's last
accepted strobe, or during the clear after a start, is ignored and counted in ``STROBES_IGNORED``. A strobe to a
stopped lane or during a core reset is ignored. Samples outside every frame are not used.

5. Point Records
================

A lane's records for the beam with strobe S leave in cycles S + d + 4,261 to S + d + 4,268, in the last n of these
eight cycles, where n (0 to 8) is the number of accepted peaks and d the beam's sample delay. ``pt_valid`` is high
with each record and ``pt_data`` is zero in every cycle without one. The record format is in the specification,
section 4. The events of one beam are listed below.

=====================================  =====================
Event                                  Cycle
=====================================  =====================
Strobe at the pins                     S
Last sample of the frame at the pins   S + d + 1,023
List header on the neighbour bus       S + 3,184
Decision                               S + 4,256
Last record                            S + d + 4,268
Latency (last sample to last record)   3,245 cycles
Beam period, back to back              1,024 cycles
=====================================  =====================

6. Neighbour Buses
==================

Lane 0's list leaves on ``nbrw_out`` and the last lane's on ``nbre_out``: a header word in cycle S + 3,184 and one
word per peak in the cycles after it, in list order. The bus is zero otherwise. A list from ``nbrw_in`` or
``nbre_in`` is taken in the cycle its header word is on the pins. The receiving lane keeps the last three lists of
each source. A list is used for a beam when its steering code matches and its header came no earlier than 1,024
cycles before and no later than 1,056 cycles after the beam's own header. Word formats and selection are in the
specification, section 3.

An instance at the end of the row has its outer ``nbrw_in`` or ``nbre_in`` tied to zero. Its lane then counts a
missing source for every beam, which is expected.

7. Configuration Ring
=====================

The ring forwards every byte from ``ring_in`` to ``ring_out`` two ``cfg_clk`` cycles later, and executes packets
whose hop count reaches zero (specification, section 5). The host sends packets of 12 bytes with at least one idle
byte between them. A write needs no answer. A read is followed by a fetch to the same instance, sent 10 or more cycles
after the read's last byte, which returns the status and the data.

The sequence to configure one instance n (counting from 0 at the west end of the row) is:

1. Write the window table (space 5) and each lane's calibration table (spaces 1 and 2) with hops = n while the
   lanes are idle.
2. Write ``RATIO``, ``DECAY`` and, from release 1.1 on, ``FLOOR_MIN`` of each lane.
3. Write ``CONTROL`` with the run bits. The start clears the floor table in 256 cycles.
4. Send strobes and samples.

To change the tables, stop the lanes (``CONTROL`` = 0), wait until ``STATUS`` shows both lanes idle (4,800 cycles
after the last strobe), and write them. An access refused because a lane was not idle sets the refused bit of
``STATUS`` and returns the error bit in the fetch status.

8. Registers
============

The address map is in the specification, section 5.3. The table below gives what software sees.

=====================  ==============================================================================
Register               Behaviour seen at the ring
=====================  ==============================================================================
``ID``                 reads 0x5A4C4250 with ``LANES`` in bits [35:32]
``CONTROL``            run bits; a start while not idle is refused and the bit stays 0
``STATUS``             idle and clearing per lane, sticky refused bit cleared by writing 1
``RATIO``, ``DECAY``   apply to beams whose strobe is in the cycle of the write edge or later
``FLOOR_MIN``          minimum floor code of every bin, applied to beams as ``RATIO`` is and kept through a start.
                       New in release 1.1. Release 1.0 refuses offsets 0x014 and 0x024.
``STROBES_IGNORED``    counts early strobes and strobes during the clear, saturating, cleared by a write
``SOURCES_MISSING``    counts missing cross-aperture sources per decision, saturating, cleared by a write
=====================  ==============================================================================

9. Outcomes Where Requests Meet
================================

Every case in which two requests can meet on one address or resource has a fixed outcome, given in the
specification, section 6.4. No case is left to the order of arrival except through the cycle rules stated there.
A ``FLOOR_MIN`` write meets a strobe as a ``RATIO`` write does.

10. Resets
==========

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and act two to three edges later. The minimum lengths are
4 ``clk`` cycles and 4 ``cfg_clk`` cycles with the clock running. With ``rst_n`` low from cycle c0 to c1, the
outputs are zero from cycle c0 + 3, and inputs are accepted from cycle c1 + 3. While the core is in reset the ADC,
neighbour and ring-to-core ports accept nothing, ring requests are answered with the error bit, and ``pt_valid``,
``pt_data``, ``nbrw_out`` and ``nbre_out`` are zero. While the ring is in reset, ``ring_out`` is zero and the core
keeps its configuration.
