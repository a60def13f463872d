Top back end: clock tree, routing, GDS merge and partial sign-off
=================================================================

The top is taken from the placed database (3_2_place) through the clock trees,
repair at the slow and fast corners, global and detailed routing, fill and the
GDS merge. Until the routed bank views exist, every run below uses a snapshot of
the placed bank views (v2, 164.16 by 114.48 um) in build/top/bank_views, so the
figures that depend on the bank (clock balance, hold at the bank pins, slew at
its outputs) are provisional.

Run 1: clock trees (cts.tcl, first version)
-------------------------------------------

The tree builder balanced the four bank clock pins as sinks with the latency of
their timing view, which is 0 ps on the placed views. The line-buffer SRAMs were
taken off the clock net before the tree was built and hung on the nearest leaf
afterwards.

=========================  =====================================
Figure                     Value
=========================  =====================================
core_clk sinks, buffers    9,227, 852
core_clk latency, skew     399.0 to 414.6 ps, 15.6 ps (tree)
ring_clk sinks, buffers    113, 31 (latency 279 ps)
Bank pins against mean     +0.6 to +6.4 ps
scan_en tree               9,326 loads, 428 buffers, fanout <= 46
SS setup / hold            +37.8 / +33.1 ps
FF setup / hold            +375.2 / +10.0 ps
Hold buffers               4,718
=========================  =====================================

Run 2: routing stage, first try (route.tcl)
-------------------------------------------

Repair on the global-route parasitics ran away. ``repair_design`` reported
15,854 slew and 3,875 capacitance misses where the placement estimate had
12, and put in 57,394 buffers. Detailed placement then stopped::

    [INFO RSZ-9972] Found 9516 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 57394 buffers in 36990 nets.
    [ERROR DPL-0036] Detailed placement failed, 11229 sites short

The cause was the router's own repair of nets that it takes to be exposed to
crosstalk, most of them running over the banks. No limit of ours asks for that.
We turned these repairs off in the routing stage (a setting of the router's
own, kept in tools/top_route_hook.tcl). A fresh global route of the same
database, timed without any repair, read SS setup -82.9 ps at a clock gate
enable (u_buffer_gate), so the runaway was not a timing problem.

==========================  ===========  ===========
Figure                      Run 2        Run 3
==========================  ===========  ===========
Buffers from repair_design  57,394       210
SS setup after GR repair    -2,556.7 ps  +22.2 ps
SS hold after GR repair     n/a          +35.8 ps
FF hold after GR repair     n/a          +9.1 ps
==========================  ===========  ===========

Run 4: routed bank views (bank outline 140.40 by 133.92 um)
-----------------------------------------------------------

At 16:41 the bank wrote views from its routed database, with a new outline.
We took a snapshot of them and of the bank's GDS into build/top/bank_views and
ran the top again from synthesis. The floorplan follows the abstract, so the die
became 343.386 by 275.940 um.

Before that run, a detailed route of the old floorplan (probe, 300 s) had left
16 markers in two places. South-edge pins that the floorplan places before the
power grid sat on or beside M5 straps::

    violation type: Short
        srcs: net:scan_out[26] net:VSS
        bbox = (351.4560, 0.0000) - (351.4800, 0.0840) on Layer M5

and the upper line-buffer macro's corner pin rd_out[0] could not be reached
cleanly because the lower macro abutted it (Short with the lower macro's
obstruction at y 118.61). scan_stitch.tcl now moves every south-edge M5 pin that
crowds a strap to the nearest clear track (13 pins in this run), and the
floorplan puts the two macros two rows apart. Detailed routing of run 4 then
ended with no marker in 104 s.

The clock tree balanced the banks against the latency that their views give
(max_clock_tree_path 260.4 ps at SS, at the smallest slew of the table):

=========  ===========  ==========  ================  ==============
Bank       Pin (ps)     Inside      Bank registers    Against mean
=========  ===========  ==========  ================  ==============
u_bank0    159.0        260.4       419.4             -10.1
u_bank1    153.8        260.4       414.1             -15.3
u_bank2    158.7        260.4       419.1             -10.4
u_bank3    154.5        260.4       414.9             -14.6
=========  ===========  ==========  ================  ==============

The mean late arrival at the top's 9,223 core_clk registers was 429.5 ps
(421.8 to 466.1). scan_en reached its 9,326 loads through 450 buffers, with a
largest fanout of 47.

Our own routed report (final_timing.tcl) first read setup +109.8 ps at SS and
hold -53.0 ps at FF, but it had timed the design with no wires at all. The
extraction reaches the timer only through a SPEF file, which the script did not
write and read back::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

final_timing.tcl now writes and reads a SPEF for its corner. The figures of this
run are therefore sign-off's (partial run 1, below).

Partial sign-off run 1 (build/top/so_partial, on run 4)
--------------------------------------------------------

=============  =======  =====================================================
Check          Verdict  Detail
=============  =======  =====================================================
placement      PASS     4 of 4
grid           PASS     7 of 7
routing        PASS     6 of 6
electrical     FAIL     slew: 157 pins at SS, 60 at TT, 40 at FF; one
                        capacitance miss (_26884_/Y, 46.19 fF against 46.08)
slack          FAIL     setup func SS -275.4 ps (2 ends); hold func FF
                        -13.0 ps (9 ends), TT -2.1 ps (2 ends); the same in
                        shift
=============  =======  =====================================================

Two causes stand behind almost all of it. The worst setup path, the worst slew
(rebuffer5573/A, 0.79 ns) and the capacitance miss are one net: an INVx1 in the
line buffer drives write data pin wd_in[68] of the upper macro through a 46 fF
detour::

    fail setup/func/SS: -0.27536 ns (at least 0), u_line_buffer.capture_written[2]$_DFFE_PP_/QN to u_line_buffer.g_macro[0].u_sram.u_ram/wd_in[68]
    fail slew/func/SS: 157 pins over; worst rebuffer5573/A 0.7895 ns (at most 0.32), _26884_/Y 0.7416 ns (at most 0.32)

It came from the global router's last incremental pass, which found an overflow
of 19,306 over the adjusted capacity after the first repair and rerouted round
the mouths of the macros (routed estimate SS setup -235.0 ps, FF hold -21.8 ps
afterwards). The other slew misses are the bank's own outputs, whose view gives
0.33 to 0.47 ns at any load (u_bank3/fetch_data[6] 0.4727 ns at TT).

Run 5 added a hold-only second round with a margin of 20 ps, chosen from the
wireless report. It put in 5,884 more hold buffers and left SS setup at -30.5 ps
on the routed estimate. We stopped it during detailed routing, since the margin
had been read off a wrong figure.

Run 6 repeats the whole repair (electrical, setup with 5 ps, hold with 5 ps) on
the rerouted design before the final incremental pass.

Runs 6 to 8: the last incremental pass of the global router
------------------------------------------------------------

Run 6 repeated the whole repair on the rerouted design. After extraction (now
through a SPEF) it met hold at both corners but missed setup at SS, because the
last incremental pass rerouted once more round the overflow that the first pass
had left::

    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 18962. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO GRT-9010] 4750 gcell edges exceed the adjusted capacity by 6188 tracks; all have free tracks.

That overflow is counted against the capacity that the layer adjustment of 0.25
leaves (the platform's value, which route.tcl had taken over). Every edge still
had free tracks, and the detailed router of run 4 had cleared the same kind of
guides in 104 s. The global-route trial of the placement flow had no adjustment
and routed clean. Run 7 (build/top/run7) and run 8 (build/top, the same scripts)
therefore route globally without it.

===============================  ==========  ==========  ==========
Figure                           Run 4       Run 6       Run 7/8
===============================  ==========  ==========  ==========
GR overflow after repair         3,412       6,188       0
GR SS setup / FF hold (ps)       -235 / -22  -80 / +5    +50 / +11
Extracted SS setup (ps)          -275 (SO)   -118.5      see below
Extracted FF hold (ps)           -13 (SO)    +3.0        see below
M6 usage u_bank1 / u_bank3       41.8/32.7%  n/a         36.4/29.7%
M6 fullest eighth u_bank1/3      54.1/44.6%  n/a         46.9/33.7%
M6 overflow u_bank1 / u_bank3    886/69 adj  n/a         0 / 0
Nets crossing u_bank1 / u_bank3  585/481     n/a         581/481
===============================  ==========  ==========  ==========

(SO: partial sign-off run 1; adj: over the adjusted capacity.)

The detailed router could not clear the guides of run 7/8, which leave no
tracks in hand: 123,075 markers after its first pass and 16,316 after 720 s,
against none after 104 s with the adjustment. Both runs were stopped, and
route.tcl went back to the adjustment of 0.25 (run 9, which repeats run 6
exactly: the same figures at every stage).

Partial sign-off run 2 (build/top/so_partial_run6, on run 6)
------------------------------------------------------------

=============  =======  =====================================================
Check          Verdict  Detail
=============  =======  =====================================================
placement      PASS     4 of 4; 39,518 cells, 6,549.9 um2, 89.8% of the die
grid           PASS     7 of 7
routing        PASS     6 of 6; 890,705 um of wire, 523,381 vias, no marker
slack          FAIL     41 of 42; setup func SS -96.1 ps, one end
electrical     FAIL     slew only: 124 pins at SS, 50 at TT, 32 at FF
clocks         FAIL     14 of 16; clock-pin slew at TT 82.4 ps (limit 60),
                        15 pins
=============  =======  =====================================================

Hold is met in every mode and corner (worst +2.2 ps at FF, +14.5 ps at TT,
+24.7 ps at SS). Setup is met at TT (+267.3 ps) and FF (+367.2 ps). The one
setup miss is the fetch stage's victim compare in the memory channel, the path
that has been the top's longest since synthesis::

    fail setup/func/SS: -0.096065 ns (at least 0), u_mem_channel.g_bank[1].u_queue.read_pointer[0]$_DFFE_PP_/QN to u_mem_channel.stage_blocked$_DFF_P_/D

It is some 25 cells deep and loses about 100 ps to routed wires against the
global-route estimate. Of the 124 slew misses at SS, 51 are the banks' own
outputs (fetch_data 37, rsp_data 12, victim_data 2; worst u_bank2/fetch_data[6]
0.495 ns against 0.32) and 48 the inputs of the buffers that they drive. About
25 are the top's own, up to 0.386 ns, none at FF. Port skew is 30.1 ps against
62.5 and the clock latency 418 ps.

The bank's views changed again at 17:37 (outline 136.944 by 131.76 um), and
sign-off reads them from build/bank/views. A partial run on run 9 against those
new views failed to extract (the top's wires no longer met the bank's pins)::

    [WARNING ODB-0395] cannot order _09338_
    [ERROR STA-1670] .../parasitics/SS.spef line 899180, syntax error

Run 10 takes a snapshot of the new views and runs the top again from the
floorplan.

Run 10: bank views of 17:37 (outline 136.944 by 131.76 um)
----------------------------------------------------------

The die became 331.9 by 271.6 um. Placement stopped at first, because a column of
taps (every 24.948 um from the west edge) now fell into the 4 um keep-out in
front of the line-buffer macros::

    [WARNING DPL-9532] 12 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_491_1_5951.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan now removes taps inside that keep-out (12 here); the end caps of
the same rows stand 2.7 um away.

=================================  ===============  ===============
Figure                              Run 6/9          Run 10
=================================  ===============  ===============
Bank outline (um)                  140.40 x 133.92  136.944 x 131.76
core_clk register mean (SS, ps)    429.5            509.5
Bank registers against mean (ps)   -10.1 to -15.3   -17.3 to -28.0
GR overflow (adjusted), whole die  6,188            1,133
M6 usage u_bank1 / u_bank3          41.8 / 33.1%     35.3 / 33.5%
M6 fullest eighth u_bank1 / 3      54.8 / 46.0%     49.0 / 42.5%
M6 overflow u_bank1 / u_bank3       1,564 / 226      29 / 2
Nets crossing u_bank1 / u_bank3    585 / 481        540 / 485
Detailed route                     0 in 176 s       0 in 34 s
Own report SS setup / hold (ps)    -118.5 / +19.8   +10.2 / +20.1
Own report FF setup / hold (ps)    +351.2 / +3.0    +337.0 / +5.0
Slew misses, own report SS / FF    127 / n.a.       58 / 16
=================================  ===============  ===============

The M6 figures are from the router's guides (m6_usage.tcl) and count overflow
over the adjusted capacity. With the real capacity both east banks have
tracks to spare, and the detailed router left no marker.

Partial sign-off run 4 (build/top/so_partial, on run 10)
--------------------------------------------------------

placement, grid, routing and slack passed (slack 42 of 42: setup and hold met in
both modes at SS, TT and FF). electrical failed on slew alone: 59 pins at SS, 24
at TT and 16 at FF. Of the 59, 29 are the banks' own outputs (rsp_data 21,
victim_line 8; worst u_bank0/rsp_data[31] 0.428 ns against 0.32) and 28 the
inputs of the buffers they drive. Three are the top's own, at SS only
(rebuffer7935/A 0.361 ns, _27169_/Y 0.357 ns, rebuffer2950/A 0.356 ns).

Reading the routed picture of run 10 we found core_clk at x = 296.2 um on the
south edge, beside u_bank3 in the east strip, not at the mouth of the vertical
channel (151.4 um). The new pass that moves south-edge pins off the M5 straps
had moved it, because the channel's one strap pair stands at its centre and the
other pins that the floorplan put into the channel mouth took the clear tracks.
The clock pin now goes first, to the nearest track of its channel that is clear
of the straps (151.308 um), and the pins that crowd it move instead (run 12).

Run 12 and partial sign-off run 5 (build/top/so_partial)
---------------------------------------------------------

With the clock pin back in the channel mouth, the top registers' mean late
arrival fell from 509.5 to 433.9 ps, and the banks' registers stand 11.1 to 12.5
ps ahead of it (pin 149.9 to 151.3 ps plus 271.5 ps inside, at the smallest slew
of the view's table, so a few picoseconds nearer in fact).

=====================================  ==================================
Figure (run 12)                        Value
=====================================  ==================================
Die                                    336.474 x 271.620 um
scan_en tree                           9,326 loads, 456 buffers, fanout <= 44
GR overflow (adjusted capacity)        1,674 tracks, die; u_bank1 48, u_bank3 19
M6 usage u_bank1 / u_bank3              36.0% / 33.2% (fullest eighth 49.2% / 40.4%)
Nets crossing u_bank1 / u_bank3 on M6  551 / 483
Detailed route                         0 markers, 40 s
Own report SS setup / hold             +43.1 / +19.5 ps
Own report FF setup / hold             +364.3 / -12.3 ps (trk_rsp_data ports)
=====================================  ==================================

Sign-off, partial run 5:

=============  =======  =====================================================
Check          Verdict  Detail
=============  =======  =====================================================
placement      PASS     4 of 4
grid           PASS     7 of 7
routing        PASS     6 of 6
slack          PASS     42 of 42, both modes, SS, TT and FF
electrical     FAIL     slew: 59 pins at SS, 26 at TT, 16 at FF
=============  =======  =====================================================

(The clocks check is given at the end of this section.)

Our own FF report put 10 trk_rsp_data outputs 9 to 12 ps short of hold, where
sign-off passes them. Our script reads the port budgets against a reference
register with derates on both sides, which sign-off's own treatment evidently
does not repeat, so we take sign-off's verdict here but have not traced the
difference.

Of the 59 slew misses at SS, 56 are the banks' rsp_data (20) and victim_line
(8) outputs and the 28 buffers they drive; rsp_data reaches 0.428 ns at SS and
0.389 ns at FF. The top's own are one net at SS, _25169_/Y driving
load_slew9008/A at 0.548 ns, and _25082_/A at 0.322 ns.

=============  =======  =====================================================
Check          Verdict  Detail
=============  =======  =====================================================
clocks         FAIL     14 of 16; clock-pin slew at TT 77.3 ps against 60,
                        11 pins (u_line_buffer.capture_present[0] worst)
=============  =======  =====================================================

Sign-off's figures for run 12: setup +65.1 ps at SS, +267.9 at TT, +366.9 at
FF; hold +19.0 at SS, +9.7 at TT, +6.2 at FF; clock latency 403.6 ps, skew
58.5 ps, port skew 38.5 ps (limit 62.5); 44,651 placed cells, 7,016.6 um2, 90.3%
of the die with the banks; 806,459 um of wire, 496,704 vias, no router marker.

Open after run 12
-----------------

* Slew at the banks' outputs (rsp_data, victim_line) is the bank's view. We
  have not tried to hide it with top-side cells, because the view gives these
  transitions at any load.
* One net of the top's own (_25169_) misses slew at SS by 0.23 ns, on a wire
  that the estimate at global route did not show. The flow has no repair after
  detailed routing.
* Eleven register clock pins of one leaf in the line buffer reach 77 ps at TT.
  The global router took the non-default rule off several clock nets in its
  incremental passes (GRT-0273), and this leaf probably lost its spacing or
  took a detour. We have not looked at the wire.
* 44,651 cells against the 34,000 of the limits file (synthesis gave 22,602).
  13,833 of them are hold buffers, 6,225 of which came at the clock-tree stage,
  mostly on scan paths and the line-buffer SRAM inputs.
* Not run here: drc and lvs (the GDS), antenna (the kit has no rules), ir and
  power, and every function and logic check.

Bank output slew, one trial
---------------------------

The slew misses at the banks' outputs come from inside the bank, not from
the top's wiring. In the bank's slow view, ``victim_line[10]`` shows 473 ps of
transition at the smallest load and 42 fF on the pin: its register stands in
the bank's south-west corner, beside the tag macros that feed it, about 125
um from its pin on the east edge, and the net carries no repeater. We tried
``buffer_ports`` with BUFx6f on the bank's outputs (a scratch build, not
kept): the bank still routed with no violation (SS +148.9 / +11.2 ps), but only
170 of its 364 outputs took the buffer and ``victim_line[10]`` at the top rose
to 576 ps. The fix has to bring the output registers to their pins (a
placement region along the east edge for the fetch, victim and fill-done
registers, and along the west edge for the response registers) or repeat the
long nets inside the bank; it is open.

Runs 13 and 14: the banks' outputs, an ECO stage and scan chains by leaf
------------------------------------------------------------------------

The bank's outputs were slow because nothing inside the bank limited the
transition at a port: repair sees no load pin there. The bank's layout
constraints now hold every output to 200 ps, which leaves the top's wire to its
first cell the rest of the library's 320 ps. On the bank's global route that
put 51 buffers on 45 nets and took the outputs over 250 ps from 18 to none
(worst ``victim_line[11]``, 563 ps before). Sign-off judges the whole net at the
top, so the limit stands in the layout only.

Detailed routing still leaves a few wires that the global-route estimate did
not foresee, so the top got an ECO stage on the routed database
(``flow/top/eco.tcl``). It extracts the routed top, times it at SS, TT and FF,
repairs slew and capacitance, steps up the leaf buffer of any register clock
pin over 55 ps at TT (one size a round, up to four rounds), repairs setup and
hold with margins of 0 and 3 ps, legalizes only new and resized cells, and
routes again only the nets that they touch. Both levels also got clusters of
spare gates for later metal changes (nine in the bank, twelve in the top).

Run 13 (bank run 6 without the scan reorder) then carried 14,091 hold buffers.
Of the 6,200 hold-buffer chains, 4,726 ended on a scan input: chains stitched by
location before the tree hop between leaves, and the leaves' skew turns the
short QN-to-SI link into a hold miss. After the tree, each chain is now walked
leaf by leaf (``flow/common/scan_reorder.tcl``), and run 14 is the result.

=======================================  ===================  ===================
Figure                                   Run 13               Run 14
=======================================  ===================  ===================
Leaf changes along the top's chains      not reordered        940 (7,503 before)
Hold buffers, tree stage                 5,441                2,574
Hold buffers, global route               8,530                2,180
Hold buffers in the final database       14,091               4,724
ECO: slew misses before / after          7 / 0                2 / 0
ECO: clock pins over 55 ps at TT         6 / 0                4 / 0
ECO: SS setup before / after (ps)        +42.8 / +30.6        +1.2 / +35.9
ECO: FF hold before / after (ps)         +6.1 / +10.0         +6.6 / +10.0
M6 use over u_bank1 / u_bank3            35.7% / 33.6%        34.2% / 32.7%
M6 overflow (adjusted) u_bank1 / 3       44 / 12              216 / 127
Detailed route and ECO markers           0 / 0                0 / 0
=======================================  ===================  ===================

The ECO figures are from ``reports/6_eco.txt``, on our own extraction. In run
14 the setup miss before the ECO (+1.2 ps at SS) was a line-buffer path that
the ECO's setup repair took back to +35.9 ps. The M6 overflow counts tracks
short of the adjusted capacity (a quarter held back), and the detailed router
left no marker over either bank. The first build of run 14 used a version of
the reorder that moved a functional output's buffer to a chain's new end; the
scan shift test caught it and the build was discarded (see the flow checks
record).

Full sign-off of run 14
-----------------------

``signoff run signoff/dir_top.toml --record`` ran every check on run 14 with
bank run 6 (``runs/signoff_dir_top.txt``). The first full run found three
things that the partial runs had never looked at: the clock-domain crossings
were not listed, the IR drop read 9.6%, and ``lvs`` flagged 1,972 n-wells
without a tap. The crossings are now listed (the ring node's handshake and the
reset synchronizers, 8 of 8 items pass). The other two are the command's
limits with a hardened block:

* ``ir`` draws each bank's 45.5 mW at one node in the bank's centre. In the
  voltage report only the four bank nodes are low (0.633 V, 9.5%); the lowest
  of the other 310,000 nodes are 1.30% (VDD) and 1.12% (VSS). Our own analysis
  (``make top-ir``) spreads each bank's current over the 312 via stacks a rail
  where the top's grid lands on the bank's M5 straps and reads 1.56% (VDD) and
  1.80% (VSS) at their feet, and at most 1.44% at the top's own cells, against the top's
  share of 2%. The bank's own drop (0.57% in its run) comes on top.
* ``lvs`` counts the n-wells inside the bank's GDS but not the tap cells
  inside it; every flagged well lies inside a bank. ``tests/check_wells.py``
  finds each of the 4,761 merged n-wells of the top's GDS on one of its
  20,340 tap cells. The bank's own run passes its wells.

The bump plan changed between the two runs. With VSS bumps only in the middle
of the VDD squares, the south-west corner lay 60 um from a ground bump and our
analysis (its sinks then on the M7 straps, without the via stacks) read 2.65%
there. VDD and VSS now alternate every 25 um along rows 50 um apart, so both
rails reach every edge.

=================================  ==========================================
Figure (run 14, sign-off)          Value
=================================  ==========================================
Verdict                            SIGNOFF OPEN: 27 passed; open ir, lvs
Setup, func (SS / TT / FF)         +47.2 / +313.5 / +392.0 ps
Hold, func (SS / TT / FF)          +25.5 / +14.3 / +9.9 ps
Shift setup SS / hold FF           +5,033 / +9.9 ps
Clock latency, skew, port skew     415.8 ps, 51.4 ps, 18.9 ps
Clock-pin slew at TT               47.7 ps (limit 60)
Placed cells, cell area            35,285, 6,214.1 um2 (bank cells not
                                   counted); 114,522 over all levels
Wire, vias                         792,387 um, 463,500; no router marker
Power                              196.3 mW (191 mW of it the banks and
                                   line-buffer macros)
DRC                                0 judged markers on 191 of 952 windows
Mutants                            90% and 80% caught
=================================  ==========================================

What is still open
------------------

* The two ``tool:`` rows above, each with our own check in its place.
* The die outline (1.24:1 against about 1.6:1), from the bank's data-path
  band (``runs/bank_band.rst``).
* DRC ran on a fifth of the windows (191 of 952), as the command chooses;
  nothing inside the SRAMs is checked.
* Mutants that survive at the top: the ring node's age counter, one
  syndrome constant of the tag check, the wake and busy terms of clock gates,
  one credit return in the steering and the bank's unreached chain branch.

Further DRC draws
-----------------

The drc check runs the deck on a sample of windows, and ``--seed`` draws
another sample. Beside the full runs (seed 1) we ran the check alone with
other seeds on the same GDS files (``signoff run ... --only drc --seed N``):

=========  =================  =======================  ==========================
Level      Seeds              Windows a draw           Result
=========  =================  =======================  ==========================
dir_bank   1 to 7             40 of 196                pass in every draw
dir_top    1 and 2            191 of 952               pass in both draws
=========  =================  =======================  ==========================

The draws overlap, so the bank's seven cover at most 280 window draws of its
196 windows and the top's two at most 382 of 952; we have not counted the
windows that no draw reached. The markers that stock blocks also break (about
13,000 to 14,500 a bank draw, 139,000 to 143,000 a top draw) are not judged.

Runs 15 and 16: the 1.6:1 floorplan
-----------------------------------

The top was floorplanned afresh on the one-row bank (157.68 x 114.48 um, run
record "Bank floorplan at 1.6:1") with the line-buffer macros in the corners
and a 52 um east strip (run record "Top floorplan at 1.6:1"). The die is
385.938 x 237.060 um, 1.628:1. Every stage of the flow ran unchanged but for
the floorplan, the global-route trial's reserve and one fix in the scan pin
mover: it had moved the top's supply pins, which the grid now makes with
their lower edge on the die's edge, so two strap ends under the south-east
macro became pins with no wire (``Port Not Drawn`` on VDD and VSS, the only
two markers of that detailed route). Supply pins are now left alone.

============================================  ==============  ==============
Figure                                        Run 14          Run 15
============================================  ==============  ==============
die                                           336.5 x 271.6   385.9 x 237.1
global route after repair, tracks short       2,986           164
detailed route markers                        0               0
M6 use over ``u_bank1`` / ``u_bank3``         34.2 / 32.7%    28.9 / 28.9%
ECO: SS setup, FF hold (flow, after)          n/a             +41.5 / +9.8 ps
============================================  ==============  ==============

The full sign-off of run 15 (commit 84e6d43) was OPEN only on the two
``tool:`` rows: setup +61.3 ps, hold +9.5 ps, 196.3 mW, the goals on die
area and aspect passed. Flat timing then missed hold by 2.0 ps at FF in shift
mode (``trk_req_data[38]`` into ``u_steer.input_data[38]``), because flat
timing counts the ports from the mean clock arrival over both levels'
registers, about 12 ps before the top's own in shift mode. In run 16 (commit
ea6f61d, release 1.0) the ECO stage runs once under each mode's constraints, and the shift pass holds the core
domain's inputs to 15 ps more hold (441 cells added or resized, 809 nets
rerouted). Flat timing then reads +9.8 ps at FF in both modes.

The two ``tool:`` rows were checked against run 15, and run 16's sign-off
gave the same figures. The ir check puts each
bank's whole current on one node, at the mean place of the bank's 619 supply
pin shapes (78.6, 41.2 um inside the bank, 16 um off its centre): the drop
there is 3.89% (VDD) and 3.82% (VSS), every other node of the top stays within
0.91% and 1.25%, and ``make top-ir`` reads 1.32% (VDD) and 1.58% (VSS) at the
banks' supply connections and 1.13% and 0.94% at the top's own cells. The lvs
wells item reports 1,536 n-wells without a tap, at places inside the banks
such as (255.1, 181.1) um in ``u_bank1`` (the report lists five of them), and
``tests/check_wells.py`` finds all 3,693 merged n-wells on one of the 17,307
tap cells.

Run 17: the ECO judges slews on OpenROAD's extraction
-----------------------------------------------------

The top rebuilt on the ECO'd bank (run 16's flow on the ECO'd bank's timing
model) failed the sign-off's electrical check on ``u_bank0/fill_data[66]``,
322.3 ps against a 319.9 ps limit at SS, while the ECO stage had read no slew
miss. The net runs from a line-buffer register through a BUFx12f over about
4 kOhm of wire to the bank's pin. On the same DEF the layout tool's own
extraction gave that pin 276 ps; the sign-off's SPEF, read in the same
session, gave 322 ps, and so did OpenROAD's extraction with the platform's
via resistances set in the database (``flow/top/extract.tcl``). Reading the
layout tool's extraction from the DEF instead of its database, or setting
the via resistances there, changed nothing, and the net's total resistance
(4,054 against 4,081 ohm) and capacitance (50.5 against 51.2 fF) differ by
under 2%, so the difference lies in how the two extractors lay out the
resistors. A 2% slew margin in ``repair_design`` had not helped.

Each ECO stage now reads OpenROAD's SPEF of its start DEF before it repairs
(about 40 s a stage), and writes its database and DEF before its own last
extraction, which drops the router's patches. On the ECO'd top the first
stage then counted one slew miss and mended it; on the frozen top it counted
none.

====================================================  ==============  ==============
Figure (flow, first ECO stage)                        Frozen banks    ECO'd banks
====================================================  ==============  ==============
slew misses before, OpenROAD's extraction             0               1
SS setup / FF hold after (layout tool's extraction)   +41.7 / +9.8    +29.6 / +9.6
====================================================  ==============  ==============

In the run of ``make signoff`` for release 1.1 (commit feb9bcc) the frozen
top gave SIGNOFF OPEN on the two ``tool:`` rows only, setup +61.2 ps, hold
+9.5 ps, 196.3 mW, and the top on the ECO'd bank the same verdict with setup
+49.4 ps, hold +9.5 ps, 196.1 mW and electrical 13 of 13 (``runs/signoff_dir_top.txt``,
``runs/signoff_dir_top_eco.txt``). The ``tool:`` rows read as in run 15:
3.89% / 3.82% at the bank's single current node, 1,536 n-wells in the
banks' GDS flagged; ``make top-ir`` read 1.32% / 1.58% and
``tests/check_wells.py`` 0 of 3,693 on both tops.

On the ECO'd top the layout tool's extraction gives +29.6 ps setup at SS,
and OpenROAD's extraction of the same DEF +47.4 ps, nearer the sign-off's
+49.4 ps; hold is the same with either. The written SPEFs (``final/``, the
hand-off set and flat timing) are still the layout tool's.

Runs 18 and 19: the top on the bank with the skip
-------------------------------------------------

Release 1.2's bank ECO (run record "Late change to victim choice") rewrote
the bank's timing views, so the top was rebuilt on them with the same
scripts (``make top-eco-all``). Run 18, in the working folder, came out with
226 um2 more of the top's own cells than run 17 on the release 1.1 ECO, setup
+34.3 ps and hold +8.7 ps in its sign-off, and failed one check there::

   FAIL  clocks       14 of 16 items passed, 1168 s
           fail slew/func/TT: 87.2 ps (at most 60), u_line_buffer.fill_credit[1]$_DFF_P_/CLK; 2 of 9336 pins over

The leaf ``clknet_leaf_28_core_clk`` carries a line-buffer SRAM, which the
tree builder leaves out and the clock tree stage hangs on the nearest leaf,
and two line-buffer flops, and runs 124 um from its BUFx16f. The ECO stage's
report showed the two flop pins over its 55 ps at TT (83.5 and 73.1 ps), but
its only remedy was a larger leaf buffer, and the BUFx16f is the largest of
its list. The stage now moves register pins that still miss behind the
largest buffer to a new BUFx8 beside them, driven by the leaf. On run 19 it
split that one leaf, and its report showed no register pin over 55 ps; a
partial sign-off of the working folder's top (clocks, slack, electrical)
then passed all three, setup +34.3 ps and hold +8.7 ps. On the frozen top no
pin misses behind a largest buffer, and its final DEF is the same byte for
byte. Run 19's full sign-off is that of the release 1.2 run (run record
"make signoff from a clean checkout").
