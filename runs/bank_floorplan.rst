Bank floorplan at 1.6:1: three concepts
=======================================

The first pass signed the bank off at 136.9 x 131.8 um, which put the die at
1.24:1 against the specification's rectangle of about 1.6:1 (run record "Bank
data-path band"). Every trial there kept two rows of four data macros, whose
only west-to-east passage is the band between the rows on M2 and M4, so they
count as one concept. We tried three more, each at the bank outline that a
1.6:1 die needs (157.68 x 114.48 um at 53.9%, derived in the specification,
"Bank outline"), and judged each at the bank's global route after the clock
tree, from the congestion report binned over the bank, the placed timing and
the layout picture. Only the one that routed globally was routed in detail.

Concepts
--------

**Wide ports below their columns (two rows kept).** The fill and victim data
pins moved from the east edge to the south edge, each column's 64 bits of
both buses under that column, so that they reach their macros straight up on
M5 over the south row. Global routing lacked 11,696 tracks (4,590 gcells, worst
200%), all of it horizontal in the band between the two pin channels. The
fill and victim registers did move beside their channels, but 910 nets still
crossed the band at x = 100 um: 447 from unnamed logic, 128 macro read words of
columns 2 and 3, 126 repair buffers and 89 write-buffer words. The wide ports
were not the band's main load; the read multiplexer and the write buffer's
lookups were.

**Read and write-buffer multiplexers split per column (RTL, with the pins
above).** The three 8-to-1 word selections (the decision stage's read, the
write buffer's lookup for the modify stage and its displaced word) were written
column first: each column picks its north or south word, and only the chosen
column's word passes on. Global routing still lacked 9,357 tracks (worst 157%),
with 896 nets across x = 100 um and 1,018 across x = 120 um. The write-buffer
words of columns 0 and 1 were placed between the two channels (median x = 100
to 108 um), pulled towards the shared stages, so their macro wires crossed the
band anyway. Holding each column pair's registers to the band beside its
channel with placement regions made it far worse (75,663 tracks short, with
the grouped cells piled against the macro columns). The RTL change was
dropped.

**One row of eight along the north edge.** The logic then spans the bank's
whole width under the row, and all M2 and M4 tracks of its 72 um carry the
west-to-east traffic. The macros stand in back-to-back pairs, pair p holding
macros p and p + 4 (the same 64 bits of both fill beats), and the four shared
pin channels are 5.98 um wide. Horizontal overflow fell to 382 tracks, but
the channels lacked 3,043 vertical tracks at their mouths (3,147 in all, 3,425
after repair), where all 278 pin wires of a pair must leave through 6 um.

Staggered pairs
---------------

The east macro of each pair was then placed 10 um lower than the west one, so
that the channel also opens westwards under the west macro, where M2 and M4
can take wires out sideways. That was the only change.

=======================================  ============  ============  =====  ===================
Trial (157.68 x 114.48 um unless noted)  Tracks short  After repair  Worst  Clock-tree setup SS
=======================================  ============  ============  =====  ===================
Two rows, wide ports below columns       11,696        not run       200%   +164.6 ps
Same, multiplexers split per column      9,357         9,288         157%   +203.1 ps
One row, level pairs                     3,147         3,425         150%   +106.1 ps
One row, pairs staggered 10 um           438           274           142%   +70.7 ps
One row, pairs staggered 14 um           1,268         1,117         150%   +162.4 ps
Staggered 10 um, die ratio 1.65          214           214           125%   +175.4 ps
=======================================  ============  ============  =====  ===================

At 14 um the lower macro's exposed edge pulled vertical wires along the pair's
abutment (a column of overflow from y = 68 to 96 um), so 10 um stays. A die of
1.65:1 widens the channels by 0.55 um and routes a little better, but 1.6:1
already routes in detail and is nearer the specification's shape. The trial of
the staggered row at 1.6:1 routed in detail with no violation.

The final bank flow adds two spare clusters beside the tag column for the late
change and the RTL of commit 22d31de (indexed reads written as a match on each
entry). Its global route lacked 152 tracks, 114 after repair (worst 150%, in
the mouths of the two eastern channels), and detailed routing left no
violation. The flow's routed timing at that run: setup +159.3 ps at SS,
+417.4 ps at FF, hold +2.7 ps at SS and +8.5 ps at FF (flow reports, before
sign-off's extraction).

Figures are from the bank flow's global-route congestion reports of each
trial, binned in 4 um squares; the trial flows and their outputs were kept
outside the repository and are not part of the build.
