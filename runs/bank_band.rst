Bank data-path band: fill and victim buses in two beats
=======================================================

The first placement of the bank (164 x 114 um at 54%, MISS_ENTRIES 12, 512-bit
fill and victim ports on the east edge) met placed timing at the slow corner,
but a trial global route at placement put 27% of the bank over capacity, up to
326% at the east mouth of the data-path band.

Cause. The eight data macros block M1 to M4 over their whole area, and M5 runs
vertically, so the only horizontal tracks between the two macro rows are M2 and
M4 in the 28 um band: about 580 M4 tracks and fewer on M2, which also carries
the rails. About 1,400 to 1,500 nets crossed the band west to east, 1,024 of
them fill and victim data bits.

Trials, each judged at global route:

============================================================================  ===============
Change                                                                        Over capacity
============================================================================  ===============
Plan as drawn, 28 um band, 512-bit buses                                      27% of the bank
Band 41 um                                                                    16%
Band 50 um                                                                    11%
Band 63 um                                                                    0
Data pins on the outer edges over the pin channels                            26%
Fill, victim and write-buffer bits fenced into the channels 50%, WNS -137 ps
Fill and victim as two 256-bit beats, 28 um band                              19%, peak 228%
============================================================================  ===============

A band of 63 um would break the 54% outline and the die's 1.6:1 shape, so we
took the plan's own fallback for the top's M6 (design review finding 10) one
level down: fills and victims cross the bank boundary as two 256-bit beats,
beat 0 for the north row of macros and beat 1 for the south row. That halves
those wires in the band and over the east banks, and it cut the bank's
capture registers by 256 flops. The top writes each beat straight into its
half of the line buffer, since the buffer already has one macro per half.

At the first real global route after the clock tree, the 19% proved real:
horizontal overflow over the whole band east of x = 80 um, and vertical at the
mouths of both pin channels. Three changes then made the bank route with no
violation left: 14 um pin channels, soft placement blockages over the
channels beside the macros (which keep logic out, so that only hold and clock
buffers land there), and a taller outline. We ran the final flow at three die
ratios, from which the bank's outline is derived (same cells, same 54%):

==========  ====================  ====================  ===================
Die ratio   Bank outline          Global route          Detailed route
==========  ====================  ====================  ===================
1.62        about 164 x 114 um    12,999 tracks short,  not run (stopped)
                                  17% of the bank
1.45        about 152 x 123 um    13,459 tracks short,  not run (stopped)
                                  worst 200%
1.25        140.4 x 133.9 um      about 2,400 short,    0 violations
                                  10% of the bank
==========  ====================  ====================  ===================

We took 1.25. The die then comes to about 1.24:1 against the requirements'
"about 1.6:1", which stays open with this cause: in a bank at 1.6:1 the band
between the macro rows is too low for the wires that must cross it on M2 and
M4. Lowering the crossing further would need the bank's read and write
multiplexers split per pin channel in the RTL.

Figures from the bank flow's runs in ``build/bank/``, ``build/probe162/bank/``
and ``build/probe145/bank/`` (global route reports), not from a sign-off run.
