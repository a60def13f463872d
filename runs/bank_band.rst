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

==========================================================  ================
Change                                                      Over capacity
==========================================================  ================
Plan as drawn, 28 um band, 512-bit buses                    27% of the bank
Band 41 um                                                  16%
Band 50 um                                                  11%
Band 63 um                                                  0
Data pins on the outer edges over the pin channels          26%
Fill, victim and write-buffer bits fenced into the channels 50%, WNS -137 ps
Fill and victim as two 256-bit beats, 28 um band            19%, peak 228%
==========================================================  ================

A band of 63 um would break the 54% outline and the die's 1.6:1 shape, so we
took the plan's own fallback for the top's M6 (design review finding 10) one
level down: fills and victims cross the bank boundary as two 256-bit beats,
beat 0 for the north row of macros and beat 1 for the south row. That halves
those wires in the band and over the east banks, and it cut the bank's
capture registers by 256 flops. The top writes each beat straight into its
half of the line buffer, since the buffer already has one macro per half.

Still open. The two-beat bank is 19% over capacity at placement, now along
both sides of the two pin channels rather than in the band. This may be how
the global router counts pin access at the macros' edges; the first detailed
route will tell. If it is real, the next steps are wider pin channels or
fewer cells in them.

Figures from the bank flow's trial routes (``build/bank/``), not from a
sign-off run.
