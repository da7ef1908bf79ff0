=====================================
Zumbrota-LBP Beat Processor Macro
=====================================

.. ============================================================================
.. spec.rst : macro specification and datasheet
.. ============================================================================

1. Description
==============

Zumbrota-LBP (``zlbp``) is a two-lane FMCW lidar beat processor, hardened as one flat ASAP7 macro. The SoC abuts
eight instances in a row, one for each pair of optical phased-array receive apertures. Each lane takes one
aperture's 12-bit I/Q beat samples at 1.44 GHz, one per cycle with no back-pressure, and turns each beam of 1,024
samples into at most eight 64-bit point records. The processing is chirp correction, windowing, a 1,024-point
FFT, magnitude, peak search and ghost rejection against the floor of each bin and against the peaks of
neighbouring beams, including the beams of the adjacent apertures in the next instance.

The macro has two clocks. The core clock ``clk`` runs at 694.4 ps and carries all data. The configuration ring
runs on ``cfg_clk`` at 10 ns, asynchronous to ``clk``, and enters on the west edge and leaves on the east edge.

The sizing parameter is ``LANES`` (1 or 2, default 2). Every figure in this document is for ``LANES`` = 2 unless
stated.

1.1 Conventions
---------------

All numbers are two's complement unless called unsigned. ``sat16(v)`` clamps ``v`` to [-32768, 32767].
``>>`` is an arithmetic shift, so ``(v + 2^(k-1)) >> k`` rounds half up. Cycle numbers count rising edges of the
clock of the port concerned. A signal is "in cycle c" when it is sampled by the rising edge that ends cycle c.
An output "in cycle c" is the value that the output register holds between the edge that starts cycle c and the
edge that ends it.

1.2 Releases
------------

This document describes release 1.2. Release 1.1 added one register per lane, ``FLOOR_MIN``, which sets a minimum
for the floor of every bin (sections 3.4 and 5.3). With ``FLOOR_MIN`` at zero, its reset value, the floor rules are
those of release 1.0, which refuses the offsets of ``FLOOR_MIN``. Release 1.2 opens the record slots of each beam d
cycles later, d being its sample delay (4.1). In releases 1.0 and 1.1 the records leave in cycles S + 4,261 to
S + 4,268 whatever d, so their latency from the frame's last sample is 3,245 - d.

2. Data Path of One Lane
========================

Every lane runs a free pipeline at one sample per cycle. Nothing stalls, so every latency below is a constant.
A valid tag, a frame position (0 to 1,023) and a parameter-queue slot travel with each sample.

The table below gives each unit with its cycle count. S is the cycle of the beam's accepted strobe at the pins,
d its sample delay (2.1), n the frame position of a sample, t the FFT output index and k the natural bin number.

=====  ================  ==========================================================  ==============================
Step   Unit              Function                                                    Cycle of the result
=====  ================  ==========================================================  ==============================
1      ``zlbp_ingest``   pin registers, strobe check, 32-entry sample delay line     S + 34 + n
2      ``zlbp_cal``      table read and interpolation at the strobe                  ready before S + 34
3      ``zlbp_nco``,     phase and frequency accumulators, sine table, complex       S + 46 + n
       ``zlbp_rotator``  rotation, gain
4      ``zlbp_window``   window coefficient from the shared table, multiply          S + 52 + n
5      ``zlbp_fft``      1,024-point radix-2^2 SDF FFT, bit-reversed output          S + 1,115 + t
6      ``zlbp_mag``      I^2 + Q^2                                                   S + 1,119 + t
7      ``zlbp_specbuf``  ping-pong spectrum buffer, natural-order readout            S + 2,147 + k
8      ``zlbp_peak``     sorted top-eight local maxima                               S + 3,174 (list)
9      ``zlbp_ghost``    list exchange, floor and neighbour rules                    S + 4,256 (decision)
10     ``zlbp_stitch``   sub-bin offset, record format, slot window after d          S + d + 4,261 to S + d + 4,268
=====  ================  ==========================================================  ==============================

2.1 Ingest
----------

The ADC word of each lane (``adc_i``, ``adc_q``, ``adc_start``, ``adc_steer``) is registered at the pins. A beam
starts with ``adc_start`` high for one cycle. The steering code on ``adc_steer`` in that cycle belongs to the beam.
A strobe is accepted when all of the following hold:

* the core is out of reset and the lane is running (section 7),
* the lane is not clearing its floor table after a start,
* no strobe was accepted in the 1,023 cycles before (an accepted strobe in cycle S blocks cycles S + 1 to
  S + 1,023).

A strobe refused because of the clear or because it came early is counted in ``STROBES_IGNORED``. A strobe that
reaches a stopped lane is ignored without a count.

The beam's frame is the 1,024 samples that reach the pins in cycles S + d to S + d + 1,023, where d (0 to 31) is
the sample delay from the calibration table (2.2). A tapped delay line of 32 flip-flop stages aligns every frame
to the strobe, so frame sample n leaves the ingest in cycle S + 34 + n whatever d is. The lane therefore runs at a
fixed offset from the strobe up to the decision, and frames never overlap even when d changes from beam to beam.
Only the record slots move with d (section 4).

Beams may follow each other back to back (strobes 1,024 cycles apart) or with any gap. During a gap the lane
carries invalid samples and drains with its latency unchanged.

2.2 Calibration
---------------

Each lane has a calibration table of 256 words of 64 bits (one ``fakeram_256x64``). The fields of a word are listed
below.

=========  ======  ========================  =====================================
Bits       Width   Field                     Format
=========  ======  ========================  =====================================
[63:40]    24      frequency offset          signed, cycles of 2^24 per sample
[39:24]    16      chirp-rate trim           signed, added to the frequency each sample
[23:16]    8       sample delay              unsigned, bits [20:16] used, [23:21] ignored
[15:0]     16      gain                      unsigned Q2.14 (16,384 = 1.0)
=========  ======  ========================  =====================================

At an accepted strobe with steering code ``steer``, the unit reads word ``a = steer[9:2]`` and word
``min(a + 1, 255)``, and interpolates every field with ``f = steer[1:0]``::

    v = v0 + floor(((v1 - v0) * f + 2) / 4)

The frequency offset and the trim are interpolated as signed values, the delay (5 bits) and the gain as unsigned
values. The results are ready before the frame's first sample leaves the ingest.

2.3 NCO and rotator
-------------------

Each 12-bit sample x is widened to 16 bits as ``X = x * 16``. For the frame's samples n = 0 to 1,023 the NCO runs
two 24-bit accumulators, both modulo 2^24::

    phase(0) = 0,  freq(0) = F
    phase(n+1) = phase(n) + freq(n)
    freq(n+1)  = freq(n) + sign_extend(trim)

where F is the interpolated frequency offset. The table index is ``i = phase(n)[23:14]`` (10 bits, truncated).

The sine table is a quarter wave of 257 entries held in logic::

    Q(j) = min(32767, floor(32768 * sin(2 * pi * j / 1024) + 0.5)),  j = 0 to 256

and the full circle follows by symmetry with ``h = i[9:8]`` and ``j = i[7:0]``:

====  ================  ================
h     sin               cos
====  ================  ================
0     Q(j)              Q(256 - j)
1     Q(256 - j)        -Q(j)
2     -Q(j)             -Q(256 - j)
3     -Q(256 - j)       Q(j)
====  ================  ================

The rotator multiplies by exp(-j theta), with c = cos and s = sin from the table, rounds each component once and
saturates::

    yi = sat16((Xi * c + Xq * s + 2^14) >> 15)
    yq = sat16((Xq * c - Xi * s + 2^14) >> 15)

The gain g (Q2.14) follows::

    zi = sat16((yi * g + 2^13) >> 14)
    zq = sat16((yq * g + 2^13) >> 14)

The NCO and rotator take 12 cycles.

2.4 Window
----------

The window is symmetric and 1,024 points long. The shared window table (one ``fakeram7_256x32`` at the south
centre) holds its first half, T(0) to T(511), as unsigned Q1.15 coefficients: word j holds T(2j) in bits [15:0] and
T(2j+1) in bits [31:16]. Sample n uses ``w = T(n)`` for n < 512 and ``w = T(1023 - n)`` otherwise::

    wi = sat16((zi * w + 2^14) >> 15)
    wq = sat16((zq * w + 2^14) >> 15)

Both lanes read the table through one port. Each lane needs one word every two cycles, so the port serves the two
lanes in alternate cycles and each lane fetches its next word ahead of use. The window takes 6 cycles.

2.5 FFT
-------

The FFT is a 1,024-point radix-2^2 single-path delay-feedback pipeline with decimation in frequency: ten radix-2
stages in five pairs. Pair p (0 to 4) works on blocks of ``Np = 1024 / 4^p`` samples. On a block
x(0) to x(Np - 1) a pair computes:

1. First butterfly, for n < Np/2: ``y(n) = H(x(n) + x(n + Np/2))``, ``y(n + Np/2) = H(x(n) - x(n + Np/2))``.
2. Trivial factor, for 3Np/4 <= n < Np: ``y(n) = -j * y(n)``, that is (I, Q) becomes (Q, sat16(-I)).
3. Second butterfly within each half, for n < Np/4:
   ``z(n) = H(y(n) + y(n + Np/4))``, ``z(n + Np/4) = H(y(n) - y(n + Np/4))``.
4. Twiddle after pairs 0 to 3: with ``n = q * Np/4 + r`` (q = 0 to 3),
   ``z(n) = z(n) * W1024^(4^p * r * e(q))`` with e = (0, 2, 1, 3).
5. The next pair works on each quarter as a block of its own.

``H(v) = sat16((v + 1) >> 1)`` acts on I and Q separately, so every radix-2 stage scales by one half with rounding
half up. A twiddle ``W1024^k = exp(-2 pi j k / 1024)`` is held as Q1.15 ``c = floor(32768 cos(theta) + 0.5)`` and
``s = floor(32768 sin(theta) + 0.5)``, theta = -2 pi k / 1024, each clamped to [-32768, 32767]. The complex product
is formed exactly and each component is rounded once::

    re = sat16((zi * c - zq * s + 2^14) >> 15)
    im = sat16((zi * s + zq * c + 2^14) >> 15)

The output leaves in bit-reversed order: output index t carries bin ``k = bitrev10(t)``. Stage s (0 to 9) has a
feedback delay of 512 >> s samples. Stage 0 uses one ``fakeram_256x64`` and stage 1 one ``fakeram7_128x64``, each
holding two samples a word with reads and writes in alternate cycles. Stages 2 and 3 use one
``fakeregfile_64x64`` each. Stages 4 to 9 use 2,016 flip-flops. The feedback loop of every stage, registers
included, is exactly its delay. No address sequence reads and writes one word in the same cycle, because the
macro models leave read-during-write undefined.

The twiddle multipliers after pairs 0 to 2 are radix-4 Booth multipliers of three stages in the three-product
form, with the tables holding c, s and -(c + s). The twiddles after pair 3 are multiples of pi/8 only, so that
multiplier is a set of fixed shift-and-add rows selected by the index, with the same rounding.

With pos 0 of a frame at the FFT input in cycle T0, output index t leaves in cycle T0 + 1,063 + t: the 1,023-cycle
fill and 40 cycles of butterfly, rounding and multiplier registers.

2.6 Magnitude
-------------

``m = I^2 + Q^2`` as an unsigned 32-bit value. The largest sum is 2 x 32768^2 = 2^31, so the saturating result never
needs to clip. The unit takes 4 cycles.

2.7 Spectrum buffer
-------------------

Each lane has two ``fakeram_256x128`` buffers used in turn (ping-pong). Word w holds bins w, w + 256, w + 512 and
w + 768 in bits [31:0], [63:32], [95:64] and [127:96]. Four consecutive FFT outputs 4u to 4u + 3 carry bins with
the same low eight bits, so they fill one word, which is written once. While one buffer fills, the other is read in
natural order, one bin per cycle: each word is read four times. With the last magnitude (t = 1,023) at the input in
cycle T1, bin k leaves in cycle T1 + 5 + k.

2.8 Peak detector
-----------------

Bin k is a local maximum when ``m(k) > m(k-1)`` and ``m(k) >= m(k+1)``, with ``m(-1) = m(1024) = 0``. So a plateau
gives its lowest bin, and bins 0 and 1,023 can be peaks. The detector keeps the eight largest local maxima of the
beam, sorted by magnitude with the lower bin first among equal magnitudes. This is the same as sorting all local
maxima by (magnitude descending, bin ascending) and keeping the first eight. Each entry holds the bin (10 bits),
its magnitude m and both neighbours' magnitudes a = m(k-1) and c = m(k+1) (32 bits each). The list and its count
(0 to 8) are complete in cycle S + 3,174.

3. Ghost Rejection and the Neighbour Exchange
=============================================

3.1 Peak lists on the neighbour buses
-------------------------------------

Each beam's list leaves the lane as one header word followed by one word for each entry, one word a cycle, in list
order. The words of the 48-bit bus are listed below. The bus is zero in every other cycle.

========  =====================  ==============================
Bits      Header word            Peak word
========  =====================  ==============================
[47]      1 (valid)              1 (valid)
[46]      1 (first)              0
[45:42]   count (0 to 8)         0
[41:32]   0                      bin
[31:10]   0                      magnitude bits [31:10]
[9:0]     steering code          magnitude bits [9:0]
========  =====================  ==============================

Lane 0's list leaves on ``nbrw_out`` and the last lane's list on ``nbre_out``, with the header in cycle
H = S + 3,184 of the beam. With two lanes each lane's list also goes to the other lane through pipeline registers
across the centre line.

3.2 Which lists are neighbours
------------------------------

The neighbour lists of beam k of lane L are:

* the lane's own beam k-1, when beam k's strobe came at most 1,024 + G cycles after beam k-1's, with G = 32,
* the lane's own beam k+1, when its strobe came at most 1,024 + G cycles after beam k's,
* one list from each of the two cross-aperture sources, chosen as in 3.3.

With two lanes, lane 0's sources are lane 1 and ``nbrw_in``, and lane 1's sources are lane 0 and ``nbre_in``. With
one lane, the sources are ``nbrw_in`` and ``nbre_in``.

A list arrives in the cycle its header word reaches the lane: the cycle it is on ``nbrw_in`` or ``nbre_in``, or
cycle H + 2 for a list from the other lane of the same macro.

3.3 Selection of the cross-aperture list
----------------------------------------

Each lane keeps the last three lists from each cross-aperture source. Three are needed because the acceptance
window below spans 2,081 cycles and a source can send one list every 1,024 cycles. A list from a source qualifies
for beam k when

* its steering code equals beam k's steering code, and
* it arrived no earlier than H - 1,024 and no later than H + 1,056, where H is the cycle of beam k's own header.

Among qualifying lists the one whose arrival is nearest to H is used, and the earlier one wins a tie. A source with
no qualifying list is skipped for this beam and counted in ``SOURCES_MISSING``. A compliant source sends lists at
least 1,024 cycles apart, which the strobe rule of 2.1 ensures, so no qualifying list can be displaced before the
decision.

3.4 Decision
------------

Beam k is judged in cycle D = H + 1,072 (1,024 + G + 16 after its own header), so the next beam's list, due by
H + 1,056, is in. Each entry e of the beam's list (bin b, magnitude m) is accepted unless

* m is below the floor of bin b, or
* some peak of a neighbour list with bin b' where ``|b' - b| <= 1`` and magnitude M gives
  ``m < (R * M) >> 16``, where R is the beam's sidelobe ratio (unsigned 16-bit fraction).

The floor of bin b is the larger code (3.5) of the table's floor of bin b and the beam's floor minimum, the value of
``FLOOR_MIN`` captured with the beam's parameters (6.2). The table used for beam k is the table after the floor
passes of every earlier beam of the lane. Release 1.0 has no floor minimum and takes the table's floor alone.

A start clears the table to zero (6.1), so until the floors build up, every local maximum that no neighbour list
rejects is reported, noise included. In a quiet scene the decayed floors let noise peaks through again. The floor
minimum bounds the floor from below in both cases.

3.5 Floor
---------

Each lane keeps a recursive floor per bin in one ``fakeram_256x64``: word w holds bins 4w to 4w + 3 in bits
[15:0], [31:16], [47:32] and [63:48]. A floor is a 16-bit code: exponent E in bits [15:11] and mantissa F in
bits [10:0]. Its value is

* F when E = 0,
* (2048 + F) x 2^(E - 1) when E > 0.

The code order equals the value order. A value v (below 2^32) is encoded by truncation: v itself when v < 2,048,
else E = p - 10 and F = (v >> (p - 11)) - 2048, where p is the position of the leading one of v.

Once a beam, after its decision, one read-modify-write pass over all 256 words updates every bin:

1. Decay by the beam's shift s (0 to 15). Take the significand M (F when E = 0, 2048 + F otherwise) and
   ``M' = M - max(1, M >> s)``, or 0 when M = 0. The code keeps E when M' >= 2,048 (E > 0) or E = 0, becomes
   E = 0 with F = M' when E = 1, and becomes E - 1 with significand 2M' when E > 1 (s = 0 gives M' = 0 and code 0).
   So every step removes at least one unit and every floor reaches zero.
2. Raise each accepted bin to the larger code of its decayed floor and ``encode((R * m) >> 16)``.

The floor minimum never enters the table, and a bin is raised only by an accepted entry.

The pass makes 512 accesses on the single port and ends by S + 4,800. A start clears the table to zero in 256
cycles (section 7).

4. Point Records
================

Each accepted entry gives one 64-bit record on ``pt_data`` of its lane, with ``pt_valid`` high. The bits are listed
below.

========  ======  ==================================================
Bits      Width   Field
========  ======  ==================================================
[63:54]   10      steering code
[53]      1       lane (0 or 1)
[52:43]   10      bin
[42:37]   6       sub-bin offset, signed, in 1/64 bin
[36:5]    32      magnitude
[4:0]     5       beam sequence count
========  ======  ==================================================

The sub-bin offset is the parabolic vertex of the entry's three magnitudes a, m and c, with
``D = 2m - a - c`` (always above zero for a local maximum) and ``N = c - a``::

    offset = min(31, floor((64 * N + D) / (2 * D)))

The division rounds toward minus infinity. The result lies in -32 to 32 before the clamp, so only +32 saturates.

The records of a beam leave in list order in the last n of eight slot cycles, S + d + 4,261 to S + d + 4,268, where
n is the number of accepted entries and d the beam's sample delay. The window opens d + 5 cycles after the decision,
because the frame reaches the pins d cycles after the strobe's slot and the latency counts from the frame's last
sample (4.1). So the last record of every beam leaves in cycle S + d + 4,268. ``pt_valid`` and ``pt_data`` are zero
in every other cycle.

The beam sequence count of a lane counts accepted strobes from the core reset, modulo 32. The first beam after a
reset has count 0.

4.1 Latency and throughput
--------------------------

A lane completes one beam per 1,024 cycles. Back to back, the last records of two beams are 1,024 cycles apart plus
the change of d. The latency is counted from the frame's last sample at the pins (S + d + 1,023) to the beam's last
record (S + d + 4,268) and is 3,245 cycles for every d, against the limit of 3,300. The count is made up as
follows.

===================================  ============
Part                                 Cycles
===================================  ============
Ingest and delay line                34
NCO, rotator and gain                12
Window                               6
FFT fill                             1,023
FFT registers                        40
FFT output, bit-reversed order       1,023
Magnitude                            4
Spectrum buffer turnaround           5
Natural-order readout                1,023
Peak detector                        4
List send                            10
Wait for the next list (1,024 + G)   1,056
Decision                             16
Wait for the sample delay            d
Record slots                         12
Less S to the frame's last sample    -(1,023 + d)
Total                                3,245
===================================  ============

5. Configuration Ring
=====================

5.1 Packets
-----------

The ring carries bytes from ``ring_in`` (west) to ``ring_out`` (east) on ``cfg_clk``. Bit 8 is high for every byte
of a packet and bits [7:0] carry the byte. The ring is idle (all zero) between packets. A packet is 12 bytes in
consecutive cycles and starts with a byte that follows an idle cycle. The bytes are listed below.

======  ===================================================================
Byte    Content
======  ===================================================================
0       hop count: bit 7 done, bits [6:0] hops
1       command: bits [7:6] operation, bits [5:0] status (zero in requests)
2       address bits [15:8]
3       address bits [7:0]
4-11    data bits [7:0] in byte 4 up to bits [63:56] in byte 11
======  ===================================================================

The operations are write (0), read (1), fetch (2) and no operation (3).

Each instance forwards every byte two cycles later: ``ring_out`` in cycle r + 2 carries the byte of ``ring_in`` in
cycle r. A packet with done = 0 and hops = 0 is executed by this instance and leaves with byte 0 = 0x80. A packet
with done = 0 and hops > 0 leaves with hops - 1. A done packet passes unchanged. So identical instances need no
identity pins, and the n-th instance from the west executes a packet sent with hops = n - 1.

A write or a read is taken when its twelfth byte arrives. A fetch returns the result of the last write or read
that this instance took: it leaves with byte 1 replaced by the status below and bytes 4 to 11 by the read data
(zero after a write or with the error bit). The other bytes pass unchanged. The status and data that a fetch
returns are both those of the cycle after its byte 1 is on ``ring_in``.

======  =========  ===============================================================
Bit     Name       Meaning
======  =========  ===============================================================
[7:6]   operation  2 (fetch)
[5]     ready      the core has answered the last request
[4]     error      the core refused the request or was in reset
[3]     overrun    a request came while the previous one was still in progress
[2]     busy       a request is in progress
[1:0]   0
======  =========  ===============================================================

The overrun bit is cleared by the fetch that returns it. A request that arrives while the previous one is still in
progress is dropped.

5.2 Handshake to the core
-------------------------

A taken request crosses to the core through a four-phase handshake with two-flop synchronizers in each direction.
The address, data and operation are held stable while the request is high.

The ring side has three states, updated at every ``cfg_clk`` edge:

=========  ==========================================================================================
State      Action
=========  ==========================================================================================
IDLE       With the twelfth byte of a write or read on ``ring_in`` in cycle r, the request rises at the
           edge that ends cycle r + 1 and the state becomes REQ, provided the synchronized acknowledge is
           low. Ready is cleared. Otherwise the request is dropped and overrun is set.
REQ        When the synchronized acknowledge is high, the response (error bit and read data) is captured,
           ready is set, the request falls and the state becomes WAIT.
WAIT       When the synchronized acknowledge is low, the state becomes IDLE.
=========  ==========================================================================================

A write or read that completes in REQ or WAIT is dropped and sets overrun. Busy is high in REQ and WAIT.

The core side has three states, updated at every ``clk`` edge from the synchronized request:

=========  ==========================================================================================
State      Action
=========  ==========================================================================================
IDLE       When the synchronized request is high: in reset, or for a refused access, acknowledge with
           the error bit (state ACK). For a register, perform the access and acknowledge at this edge.
           For an allowed table access, start it (state ACCESS).
ACCESS     Five edges after the start, acknowledge with the read data. If the core reset becomes active
           first, abandon the access and acknowledge with the error bit.
ACK        The acknowledge is high and the response is held. When the synchronized request is low, the
           acknowledge falls (state IDLE).
=========  ==========================================================================================

So the acknowledge of a register access rises at the third ``clk`` edge after the request rose (two edges load the
synchronizer), and the ring captures the response at the third ``cfg_clk`` edge after the acknowledge rose. A core
reset never changes the core side while the synchronized request is high. With the synchronized request low, the
reset puts the core side in IDLE.

At the 10 ns ring clock, a fetch sent 10 ``cfg_clk`` cycles or more after the request's last byte finds the answer
of a register or table access ready. The ring is free again about 8 cycles after a request's last byte, so back-to-back packets of 12 bytes
with one idle byte between them never overrun.

5.3 Address map
---------------

Address bits [15:12] select the space and bits [11:0] the register or word. The data are 64 bits wide. Reads of
unused bits return zero.

=======  ===========================  =========  ==================================
Space    Contents                     Words      Access
=======  ===========================  =========  ==================================
0        registers                    below      any time out of reset
1        calibration table, lane 0    256 x 64   lane 0 idle
2        calibration table, lane 1    256 x 64   lane 1 idle
3        floor table, lane 0          256 x 64   lane 0 idle
4        floor table, lane 1          256 x 64   lane 1 idle
5        window table                 256 x 32   both lanes idle (bits [31:0])
=======  ===========================  =========  ==================================

The registers are listed below. Offset 0x010 holds lane 0's registers and 0x020 lane 1's.

=============  ====================  ======  ===========  ==============================================
Offset         Name                  Access  Reset        Content
=============  ====================  ======  ===========  ==============================================
0x000          ``ID``                R       see content  [31:0] 0x5A4C4250, [35:32] LANES
0x001          ``CONTROL``           RW      0            [0] run lane 0, [1] run lane 1
0x002          ``STATUS``            R, W1C  0x3          [0] idle lane 0, [1] idle lane 1,
                                                          [2] clearing lane 0, [3] clearing lane 1,
                                                          [8] refused (sticky, write 1 to clear)
0x010 + L*16   ``RATIO``             RW      0            [15:0] sidelobe ratio R
0x011 + L*16   ``DECAY``             RW      0            [3:0] decay shift s
0x012 + L*16   ``STROBES_IGNORED``   R, W    0            [15:0] count, saturating; a write clears it
0x013 + L*16   ``SOURCES_MISSING``   R, W    0            [15:0] count, saturating; a write clears it
0x014 + L*16   ``FLOOR_MIN``         RW      0            [15:0] floor minimum, a floor code (3.5)
=============  ====================  ======  ===========  ==============================================

``FLOOR_MIN`` is new in release 1.1. In release 1.0 the offsets 0x014 and 0x024 are unused, so an access to them
is refused.

An access to an unused offset (table words 256 to 4,095, spaces 6 to 15, a write to ``ID``), to lane 1's registers
or tables with ``LANES`` = 1, or to a table outside its access condition is refused. It is acknowledged with the
error bit and sets the sticky refused bit, and a refused write changes nothing. With ``LANES`` = 1 the lane 1 bits of
``CONTROL`` and ``STATUS`` read zero, so ``STATUS`` resets to 0x1.

6. Lane Control and Parameters
==============================

6.1 Start, stop and idle
------------------------

A lane is started by writing its run bit to 1 while the lane is idle. The start clears the floor table to zero in
the 256 cycles that follow the write, and the lane accepts strobes from the 257th cycle on. A strobe during the
clear is ignored and counted. ``RATIO``, ``DECAY`` and ``FLOOR_MIN`` keep their values, so the floor minimum holds
from the first beam after the start. A ``CONTROL`` write that would start a lane that is not idle is refused as a
whole. Writing 1 to a running lane leaves it running.

A lane is stopped by writing its run bit to 0. The lane then accepts no further strobe and finishes the beams in
flight. A lane is idle while its run bit is 0 and it is not clearing, from cycle S + 4,800 on, S being its last
accepted strobe, or at once if it has accepted none since the reset. By cycle S + 4,800 the beam's last record has
left and its floor pass has ended. After a reset every lane is stopped and idle.

6.2 Per-beam parameters
-----------------------

The sidelobe ratio, the decay shift and the floor minimum of a beam are the values that ``RATIO``, ``DECAY`` and
``FLOOR_MIN`` hold in the cycle after the beam's strobe. They are captured into a queue of five entries per lane,
one entry for each beam in flight (a beam lives 4,800 cycles, under five beam periods), together with the steering
code, the sample delay and the beam sequence count. So a write performed by the edge that ends cycle w lands in
every beam whose strobe is in cycle w or later, and no beam already in flight sees it.

6.3 Error counters
------------------

``STROBES_IGNORED`` counts strobes refused by a running lane (early or during the clear). ``SOURCES_MISSING``
counts, for each decision, every cross-aperture source that gave no qualifying list. Both saturate at 65,535. A
write clears a counter, and an increment in the same cycle as the write is lost. A refused strobe in cycle S is
counted in cycle S + 2, and a missing source in the decision cycle D.

6.4 Requests that meet
----------------------

Where two requests meet on one register, table or port, the outcome is fixed as follows.

* A ``RATIO``, ``DECAY`` or ``FLOOR_MIN`` write and a strobe: the rule of 6.2 decides by cycle.
* A ``CONTROL`` write that starts a lane and a strobe: a strobe in the cycle whose ending edge performs the write
  finds the lane stopped and is ignored without a count, a strobe in the 256 cycles after it is ignored and counted,
  and the lane accepts strobes from the 257th cycle on.
* A ``CONTROL`` write that stops a lane and a strobe: a strobe in the cycle after the write or later is ignored
  without a count.
* A table access and the lane's own use of that table: the access is refused unless the lane is idle, so the two
  never meet. The clear after a start is the lane's own use.
* Two requests to one instance through the ring: the second is dropped with overrun while the first is in progress.
* A fetch while a request is in progress: it returns busy with ready low, and the error bit and data of the previous
  answer.
* A counter write and an increment: the write wins (6.3).
* A ring request and a core reset: the request is acknowledged with the error bit (5.2).

7. Resets and Clocks
====================

7.1 Resets
----------

``rst_n`` resets the core domain and ``cfg_rst_n`` the ring domain. Both are active low and asynchronous at the pins.
Each is synchronized by two flip-flops of its own domain and then resets the domain's registers synchronously,
because the ASAP7 scan flip-flops have no asynchronous reset. A reset therefore needs a running clock.

With ``rst_n`` low from cycle c0 to cycle c1, the core registers take their reset values at the edge that ends cycle
c0 + 2, hold them until the edge that ends cycle c1 + 2, and run normally from then on. Inputs are accepted from
cycle c1 + 3, the second cycle after the first cycle with ``rst_n`` high. The same holds for ``cfg_rst_n`` in
``cfg_clk`` cycles.

Every functional clock gate is forced open while its domain's synchronized reset is active, so a reset reaches every
register whatever the enables were. The handshake synchronizers are not reset, because the core side must follow the
request through a core reset (5.2). A table write abandoned by a core reset leaves its word undefined, and a core
reset during a floor pass or during the clear after a start leaves the floor table undefined until the next start
clears it.

The minimum reset lengths are listed below.

=============  ==============  =====================================================================
Reset          Minimum length  Reason
=============  ==============  =====================================================================
``rst_n``      4 clk cycles    two synchronizer stages, the clock gate latch and one reset edge
``cfg_rst_n``  4 cfg_clk       the above, and time for the core to drop a held acknowledge
=============  ==============  =====================================================================

While the core domain is in reset the ADC, neighbour and ring-to-core ports accept nothing, requests from the ring
are acknowledged with the error bit, and ``pt_valid``, ``pt_data``, ``nbrw_out`` and ``nbre_out`` are zero. A core
reset clears every beam in flight, the lists held, the counters and the registers.

While the ring domain is in reset ``ring_out`` is zero, incoming bytes are dropped, and the core keeps its
configuration. A ring reset clears ready, error, overrun and the answer data. The ring side of the handshake waits
until the acknowledge has fallen before it takes a new request.

7.2 Clock gating
----------------

Clock gates (ASAP7 ICG cells with the test enable on ``scan_en``) sit behind a wrapper. Each lane has one gate for
its clock, enabled while the lane is running, clearing, not idle, or serving a table access. Each SRAM clock pin is
gated on access. Synthesis infers further gates for registers with an enable.

7.3 Scan
--------

Every flip-flop is scanned. Chains are stitched by placement, about 1,000 flip-flops each, with the ring-domain
flip-flops on a chain of their own. In the shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. The scan ports are in the RTL with the outputs tied low until the chains are stitched.

8. Floorplan and Clocking
=========================

8.1 Outline
-----------

The macro is about twice as tall (north to south) as it is wide, because the SoC abuts instances along the west and
east edges and each lane's data flows from the ADC pins on the south edge to the record pins on the north edge. The
two lanes are mirror images about the north-south centre line, with lane 0 on the west.

The 17 macros take the area below.

==========================  ===============  ======  =============
Macro                       Size (um)        Count   Area (um2)
==========================  ===============  ======  =============
``fakeram_256x128``         16.72 x 84.0     4       5,618
``fakeram_256x64``          16.72 x 42.0     6       4,213
``fakeram7_128x64``         16.72 x 21.6     2       722
``fakeregfile_64x64``       8.36 x 28.0      4       936
``fakeram7_256x32``         8.36 x 42.0      1       351
Total                                        17      11,841
==========================  ===============  ======  =============

The core area follows from the standard-cell area at 66% utilization of the area that the macros and their
keep-outs leave free, with the height about twice the width. The first synthesis fixes the cell area, and the
outline is recorded in the README with the run that set it.

8.2 Macro placement
-------------------

One lane's eight macros stack to about 344 um in a 16.72 um column, more than the die is tall, so each lane has two
columns. The outer column, at the die edge, holds in data-flow order from south to north the calibration table,
FFT stage 0, FFT stage 1 and the two register files, with the floor table at the north end. The inner column holds
the two spectrum buffers stacked from about mid-height to the north edge. The window table sits at the south centre
between the two lanes' window multipliers. Every macro's pin edge faces the logic that uses it. The channel in front
of a pin edge is sized for its pins and about three hold buffers each, and is never under 5 um.

8.3 Pins
--------

The ADC pins lie on the south edge under their lane and the record pins on the north edge above it, on M5. The
neighbour and ring pins lie on the west and east edges on M4 and M6, between the register files and the floor
table, next to each lane's ghost unit. Each east pin has the offset and layer of its west counterpart. The clock,
reset and test pins lie near the south centre on M5.

8.4 Clock tree
--------------

The core tree starts at the ``clk`` pin at the south centre and runs up a trunk on the centre line, with branches
into each lane. The insertion delay is planned at about 300 ps against the limit of 380 ps, and the skew at 40 ps
against 60 ps. SRAM clock pins are clocked about 50 ps ahead of their registers, which pays the macros' hold time
and gives the read path more room. The west and east port registers hang on one branch, with input registers never
later than output registers, and are never SLVT. The ring tree is small and runs at 10 ns.

The tree is built from SLVT buffers with a BUFx24 root, and every clock gate takes its SLVT cell, because each
register lies behind its lane's gate and most behind a unit gate too. Each SRAM's clock gate is then moved one
buffer level up the tree, which clocks the SRAMs early. The measured figures stand in the README.

8.5 Power
---------

Rails run on M1 and M2, straps on M5 and M6 every 10.8 um, M7 straps every 21.6 um, and the top mesh on M8 and
M9 every 21.6 um, with ``VDD`` and ``VSS`` pins on M9. Each SRAM has M5 straps every 2.16 um and M7 straps every
4.32 um of its own, so that its current rises to the mesh where it is drawn. The static IR drop within
the macro is held to 2% of the supply, leaving 1% for the grid of the level above. The analysis adds 3 mW for each
``fakeram_256x128`` and 2 mW for each other SRAM to the Liberty power.

9. Cell Budget
==============

The macro is planned at the size that its function takes after synthesis and layout. The requirements estimate
about 90,000 placed cells at ``LANES`` = 2 (Zumbrota-LBP requirements, item 9), and the plan estimated 96,000
synthesized cells (Zumbrota-LBP architecture, section 8). ``LANES`` stays at 2, the setting nearest to the
estimate (runs/cell_count.rst, section 4). No logic is added to reach a size and no function is left out to stay
under one, so the planned size is the measured one below.

9.1 Size by unit
----------------

The planned size of each unit of a lane is listed below beside the earlier estimate. The figures are counts of
logic cells, without fill, decaps and taps, made by ``scripts/cell_count.py`` (``make cell-count``, commit
b4a933a) on the synthesized netlist and the routed DEF and netlist of release 1.0's layout, commit db56b7f. A cell
that layout adds is counted with the unit whose cells it drives.

===========================================  ========  ===========  ===========  ===========  ===========
Unit                                         Estimate  Synthesized  Synthesized  Placed       Placed
                                             per lane  lane 0       lane 1       lane 0       lane 1
===========================================  ========  ===========  ===========  ===========  ===========
Ingest, sample delay, calibration            2,500     3,832        3,799        4,283        4,080
NCO, sine table, rotator, gain               7,500     6,595        6,609        6,851        6,868
Window                                       2,000     2,450        2,418        2,550        2,557
FFT                                          23,000    19,789       19,789       20,867       21,458
Magnitude, spectrum buffer, peak detector    4,600     5,376        5,360        5,847        6,088
Ghost unit, parameter queue, stitcher        6,200     13,973       13,881       15,507       15,875
Lane level, control and clock gate           none      1,682        1,729        1,707        1,753
Lane total                                   45,800    53,697       53,585       57,612       58,679
===========================================  ========  ===========  ===========  ===========  ===========

The shared logic, the cells that layout builds for the whole macro, and the totals are listed below.

=========================================================  ===========  ===========  ===========
Part                                                       Estimate     Synthesized  Placed
=========================================================  ===========  ===========  ===========
Shared logic (window table, ring, handshake, registers,    4,000        3,749        4,522
links, resets, top level)
Clock tree                                                 none         none         783
Clock buffers of the port registers                        none         none         36
``scan_en`` tree                                           none         none         750
Input pin buffers                                          none         none         175
Reset pin buffers                                          none         none         2
Macro                                                      96,000       111,031      122,559
=========================================================  ===========  ===========  ===========

9.2 Causes
----------

The macro is 15,031 synthesized cells above the plan and 32,559 placed cells above the requirements' estimate.
Three causes, each measured by the same script on the same layout, account for most of it.

Every ASAP7 flip-flop and scan flip-flop has an inverted output only. Where a reader cannot take the inverted
value, synthesis puts an inverter right behind the register. There are 12,718 such inverters, 5,778 in lane 0,
5,829 in lane 1 and 1,111 in the shared logic, or 11.5% of the synthesized cells. The estimate counted none.

Each lane keeps the last three lists from each cross-aperture source (3.3), where the plan kept two. The third
list is the fix of review finding S1 (doc/design_review.rst). A list holds 363 flip-flops, so the two sources of
a lane hold 2,178 list flip-flops, 726 of them for the third lists, and take 3,754 cells in lane 0 with their
selection logic. The ghost unit of lane 0 is listed below by part.

=================================  ===========  ==========
Part of the ghost unit, lane 0     Synthesized  Registers
=================================  ===========  ==========
Two cross-aperture sources         3,754        2,216
Judge, eight candidates            3,712        711
Floor pass, clear and table port   1,726        383
Own lists and list output          1,077        780
Floor table and unit level         85           11
Total                              10,354       4,101
=================================  ===========  ==========

Layout adds 13,486 cells and removes 1,958 synthesized ones, a net growth of 11,528 cells (10.4%). The additions
are listed below by kind.

====================================================  ======
Cells added by layout                                 Cells
====================================================  ======
Hold buffers and delay cells                          5,160
Repair buffers and inverters                          4,697
Logic rebuilt by repair in place of removed cells     1,341
Clock tree and the port registers' clock buffers      819
``scan_en`` tree                                      750
Tie cells                                             542
Input pin buffers                                     175
Reset pin buffers                                     2
====================================================  ======

The hold cells are the 5,160 named by the hold repair and one delay cell that another repair step placed.
Of these 5,161, 3,477 sit on scan paths alone, where their chain of buffers ends at a scan flip-flop's ``SI`` pin
or at ``scan_out``, 40 on both kinds, and 1,644 on functional paths alone. By the pins at the end of their
chains, 783 hold cells reach register ``D`` pins, 767 SRAM inputs and 64 edge outputs. A scan path joins
one flip-flop's output straight to the next one's scan input, so wherever the next flip-flop's clock arrives later
than the hold margin allows, the path needs delay. The 175 input pin buffers, one at every data input, and the 36
clock buffers of the port registers serve the ports and are counted with no unit.

On the earlier layouts the same synthesis placed to 122,866 cells (commit c17a10b) and 122,599 cells (commit
5b5676c), with 5,276 and 4,863 hold cells and 7,453 and 5,560 repair buffers and rebuilt cells, against 5,161 and
6,038 now. The placed count stays within 0.3% across these layouts while its parts move by hundreds of cells
(runs/cell_count.rst, sections 6 and 7).
