.. ============================================================================
.. README.rst : testbench cases of release 1.1
.. ============================================================================

=======================
Release 1.1 Cases
=======================

These cases are generated. ``make eco-cases`` writes them with ``model/`` patched by ``eco/model.patch``,
``eco/gen_cases.patch``, ``eco/gen_pair_cases.patch`` and ``eco/check_cases.patch`` (a copy in ``build/eco/model``),
and ``make eco-cases-check`` regenerates them in the build folder and compares. Each folder is a run of the macro's
testbench, read through ``+cases=tests/cases/eco``, in the format of the release 1.0 cases (zlbp Testbench,
section 2).

With ``FLOOR_MIN`` at zero the patched model gives release 1.0's cases, so every run except the two below equals
its folder in ``tests/cases`` byte for byte, which ``make eco-cases-check`` confirms.

==============  =======  ========  ===========================================================================
Run             Cycles   HALF_CFG  Content
==============  =======  ========  ===========================================================================
tables          23,537   400       as in release 1.0, with offsets 0x015 and 0x01C in place of 0x014 among
                                   the refused addresses, and ``FLOOR_MIN`` of both lanes read at reset, then
                                   lane 0's written with 0xFFFF8421, read back as 0x8421 and cleared
floor_min       43,121   1000      a start with lane 0's minimum above the noise and lane 1's at zero, a
                                   minimum of 0xFFFF that rejects every peak, eight chained trials in each
                                   lane with the minimum one code above, on and below the table's code and
                                   the tone's, two where the larger code wins by its exponent against a
                                   larger mantissa, three tones whose minimums (0x87FF, 0x7401, 0x8000) set
                                   every bit of the minimum once at 1 and once at 0 where it decides, three
                                   beams back to back with alternating minimums, ``FLOOR_MIN`` written one
                                   cycle before, at and one cycle after a strobe in both lanes, floor words
                                   read back, and a restart with the minimums kept, which reject noise and
                                   a weak tone on a cleared table
==============  =======  ========  ===========================================================================
