Bank back end: clock tree, routing and sign-off
===============================================

The bank now goes from the placed database to a routed and filled database,
its GDS, its views and routed timing reports, in about five minutes from
synthesis. The runs below decided the floorplan and the clock tree. Each figure
names the run that gave it, every run used 4 threads, and the RTL changed twice
underneath (noted where it did).

Run 1: global route on the original outline
-------------------------------------------

The bank was 164.160 x 114.480 um (25,175 cells) with 10 um pin channels. After
the clock tree (SS setup +49.9 ps, hold +8.1 ps, FF hold +6.6 ps, 1,283 hold
buffers), the first real global route showed that the 19% seen at placement was
real::

   [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill,
   up to 200% near (124.3, 73.0) um.
   M2  307446  111418  36.24%  5 / 0 / 10688
   M4  336434  167190  49.69%  4 / 0 / 10624
   Total                       9 / 9 / 30958

The congestion map showed horizontal overflow over the whole band east of
x = 80 um and vertical overflow at the mouths of both pin channels. The macros
block M1 to M4, so the 30 um band between the macro rows is the only way across
the bank on M2 and M4. About 800 nets cross x = 100 um there (453 of them with
a macro pin), against about 900 derated horizontal tracks, before any local
wiring.

Fencing the west pair's slices of the fill, victim and write-buffer registers
into the band over the west pair made it worse (50% of the die over, 63,765
tracks short), because the write buffer feeds 8:1 muxes and its words then
crossed the band too. The fence was dropped.

Run 2: taller outline
---------------------

The outline was derived with a die ratio of 1.25 in place of 1.62. At the same
53.9% that gives a bank of 140.400 x 133.920 um and a band of 50 um. Global
routing then lacked 5,970 tracks on 2,762 gcells, worst 150% (10% of the die),
and SS setup after the tree rose to +153.9 ps. Channels of 12 um gave no gain
(6,011 short). Detailed routing left 1,182 violations after 183 s, 920 of them
at the mouths of the second channel, whose 10 x 22 um held 257 buffers (mostly
hold buffers on macro inputs) and 111 flops with their muxes.

Run 3: pin channels
-------------------

==========================================  ============  ==================
Variant (same netlist)                      Global route  Detailed route
==========================================  ============  ==================
channels 14 um                              7,191 short   about 6,000 left
channels 14 um, soft blockages beside the   5,780 short   3 left
macros
==========================================  ============  ==================

The soft blockages decide it, since global placement then keeps logic out of
the channels and detailed placement puts only hold and clock buffers there. The
three violations left were M4 spacing from a tag macro's ``rd_out[0]`` wire, 48
nm above the macro's lower edge, to the obstruction of the abutting tag macro
below. The tag macros now stand 0.54 um apart, and the next route closed with no
violation (global route 2,421 short; SS setup +118.6 ps, hold +19.7 ps; FF
setup +390.5 ps, hold +3.7 ps).

Run 4: SRAM clock buffers
-------------------------

With each SRAM clock pin hung on the nearest leaf net, the 25 fF pin slowed the
leaf, and the routed SS report showed the SRAMs clocked late::

    239.40         network latency u_req_buffer.entry[0][45]$_DFFE_PP_/CLK
           325.06  network latency g_data[7].u_data.u_ram/clk
            85.66  skew

Each SRAM now gets a buffer of its own (the leaf buffer's master) beside its
clock pin, fed from the net that feeds the nearest leaf buffer.

======================================  ==============  ==============
Figure                                  On the leaf     Own buffer
======================================  ==============  ==============
hold buffers added after the tree       not recorded    505
SRAM latency at SS, latest              325.1 ps        302.5 ps
routed SS setup / hold                  +118.6 / +19.7  +172.7 / +20.2
routed FF setup / hold                  +390.5 / +3.7   +382.7 / +8.4
global route, tracks short              2,421           2,462
detailed route                          0 left          0 left
======================================  ==============  ==============

The sign-off groups slack, electrical, clocks, placement, routing and grid all
passed on this database (setup 0.180 ns, hold 0.0083 ns, skew 16 ps, latency
268 ps at SS). A whole sign-off run on it failed only in mutants, power and ir
(the workload fails on the RTL as well, with "response 0800ba2a5d00 has id 8,
which no outstanding lookup or update has"), gatesim, record (no row in
runs/signoff.csv), and drc, where M4.S.2 marked 28 places at the SRAMs' pins.
Those markers came from the SRAMs' LEF abstract, which the GDS then carried: its
M4 supply stripes end 24 nm from some signal pins. The SRAMs are now empty cells
with their outline, as in the platform's own flow, and lvs passes with them as
black boxes.

Run 5: new RTL, fourth column
-----------------------------

The RTL changed (25,403 cells, 6,282 flops, bank 141.696 x 133.920 um), and the
same floorplan lacked 6,733 tracks, all horizontal, over the band beside the
fourth macro column (x 100 to 118 um). Detailed routing left 38 violations after
937 s, and a second call on that database did not converge (38, 23, then 41 to
48). Facing west, the fourth column sent its 512 data wires across the band over
itself to the registers in the east strip.

The fourth column now faces east onto that strip, and a 6 um soft-blocked lane
beside its pins keeps the logic off them. On a trial with the east-facing column
alone, global routing lacked 1,133 tracks and detailed routing stalled at 3 to 4
violations at macro 3's pin corner. With the lane as well, on the RTL as it
stood at the time (23,006 cells, 5,478 flops, bank 136.944 x 131.760 um):

======================================  =============
Figure                                  Run 5 final
======================================  =============
hold buffers after the tree             742
SS setup / hold after the tree          +91.4 / +8.9
global route, tracks short              2,237
detailed route                          0 left, 96 s
routed SS setup / hold (func)           +111.4 / +19.7
routed FF setup / hold (func)           +388.1 / +7.4
hold buffers in the final database      1,485
======================================  =============

Sign-off of run 5
-----------------

``signoff run signoff/dir_bank.toml --out build/bank/so_full`` on that database
passed 27 checks and failed only ``record``, which needs a row in
``runs/signoff.csv`` from a run with ``--record``::

   figures: synth_cells=22994 die_area_um2=18044 cell_area_um2=4202.4 wire_length_um=3.313e+05
   power_mw=45.498 period_ns=1.25 setup_slack_ns=0.1312 hold_slack_ns=0.007309
   SIGNOFF FAIL dir_bank (not signed off): 27 passed; failed: record

Its other figures are a clock skew of 24.9 ps, a latency of 276 ps at SS, an IR
drop of 0.57% (3.99 mV) and no router violation. drc ran on 40 of the die's 196
windows, and passed with the SRAMs as black boxes. A second ``make bank-all``
from the floorplan on the same netlist gave the same DEF and LEF (2 min 56 s).

Not checked
-----------

The drc deck saw a fifth of the die, and nothing inside the SRAMs is checked.
The register clock skew reads 70 ps at SS in
``report_clock_latency`` (244 to 314 ps). Hold repair at global route adds
about 730 buffers, most on scan shift paths that meet hold by less than the
5 ps margin. The floorplan's margin against RTL changes is small: one change
took global routing from 2,462 to 6,733 tracks short before the fourth column
was turned.

Run 6: outputs held to 200 ps, spare gates, scan chains by leaf
----------------------------------------------------------------

The top's partial sign-off had found the bank's outputs slow at the top
(``rsp_data`` and ``victim_line`` up to 0.43 ns against 0.32). Their registers
stand up to 125 um from the pins, and repair left the nets alone because a port
is no load pin with a limit. The layout's constraints now hold every output to
200 ps. Two other changes went into the same run: nine clusters of ten spare
gates with their own tie cells, and the scan chains walked leaf by leaf once
the tree is built (leaf changes along the chains 2,587 before, 273 after).

=======================================  ==============  ==============
Figure                                   Run 5           Run 6
=======================================  ==============  ==============
outputs over 250 ps on the global route  18              0
hold buffers in the final database       1,485           1,069
routed SS setup / hold, func (ps)        +111.4 / +19.7  +125.4 / +41.3
routed FF setup / hold, func (ps)        +388.1 / +7.4   +400.8 / +12.8
sign-off setup / hold (ps)               +131.2 / +7.3   +137.7 / +12.7
sign-off cell area (um2)                 4,202.4         4,169.1
sign-off power (mW)                      45.50           45.53
=======================================  ==============  ==============

The routed figures are from ``reports/6_route_timing_*.txt``, the sign-off
figures from the full run with ``--record`` (``runs/signoff_dir_bank.txt``),
which passed 27 checks. A build of run 6 with the reorder but without the
scan-only climb to the chain's output moved a functional buffer and was
discarded; the scan shift test failed on it. The run used eight threads,
which is the flow's default from now on.
