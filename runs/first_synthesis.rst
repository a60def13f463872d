First synthesis and the size of the miss table
==============================================

The bank was synthesized at the three accepted sizes of the miss table, from the
first complete bank RTL, at the slow corner with LVT flops and an LVT, RVT and
SLVT logic mix, registers kept by name, before scan flops, port buffers and
repair (``make bank-counts``, results in ``build/bank/counts/``).

============  ======  ======  ==============  ======
MISS_ENTRIES  cells   flops   cell area um2   SLVT
============  ======  ======  ==============  ======
8             23,186  5,680   3,437.9         1.6%
12            26,168  6,488   3,904.9         1.9%
16            29,551  7,296   4,387.9         2.0%
============  ======  ======  ==============  ======

Each miss entry costs about 750 cells and 202 flops, most of them in its four
chained requests. On these counts 8 entries came nearest the planned 24,000
cells per bank (3.4% under).

The bank's first placement then showed that 512-bit fill and victim buses
cannot cross its data-path band (global routing 27% over capacity), so fills
and victims became two 256-bit beats (see the run record on the bank band).
That took out most of a 512-bit capture register, and the counts moved
(``make bank-counts`` on the two-beat RTL):

============  ======  ======  ==============
MISS_ENTRIES  cells   flops   cell area um2
============  ======  ======  ==============
8             22,269  5,352   3,296.8
12            25,163  6,156   3,725.1
16            28,428  6,960   4,198.4
============  ======  ======  ==============

On that RTL 12 entries came nearest (4.8% over, against 7.2% under for 8).
The bank's request buffer then grew from four to six entries, because the
sustained workload lost two cycles in 3,000 with four (see the design's
throughput in the run table), and the counts moved once more
(``tools/synth.tcl`` on the RTL with six request entries):

============  ======  ======
MISS_ENTRIES  cells   flops
============  ======  ======
8             22,994  5,478
12            25,391  6,282
============  ======  ======

Eight entries come nearest (4.2% under, against 5.8% over for 12), as they
did at the first synthesis, so ``MISS_ENTRIES`` is 8 as the bank's default.
Note also that a bank holds eight response credits, and seven misses waiting
on fills already hold seven of them, so entries past eight would serve only
hints. The top instantiates the bank without overriding the parameter, so all
four copies are the one hardened block.

The top's own logic came to 22,639 cells and 9,782 flops in its first
synthesis, against 17,000 cells in the plan and a ceiling of 34,000. Most of
the flops are the wide capture registers that the plan asks for (victim
capture from four banks, two fill rows, memory read and write data) and the
per-bank response and request queues. The 9,668 core-domain flops do not fit
seven chains of 1,200, so the top has eleven core-domain chains (see the
scan numbering in the interface).

