Etesian-DIR integration
=======================

``dir_top`` is a hard block of 391.986 by 237.060 um in ASAP7 at 0.7 V. It
holds four copies of the hardened bank ``dir_bank`` (160.704 by 114.480 um),
placed R0 in the north row (``u_bank0`` west, ``u_bank1`` east) and MX in the
south row (``u_bank2``, ``u_bank3``), with the tracker logic and the ring node
in a west strip and the line buffer and memory channel in an east strip
(Etesian-DIR specification, "Die and partitions"). It runs on ``core_clk`` at
800 MHz and ``ring_clk`` at 100 MHz. The views handed off are those of
release 1.4, laid out anew from sources that carry the late change, the
status-2 fix, data zero in refused ring answers, the ring node's ready gated
by its reset, and a chain of five requests per miss (Etesian-DIR
specification, "Late change", "Status-2 dirty-marking fix", "Register ring
node" and "Miss table").
These notes give what the chip's integration needs beside the views
themselves. Ports, formats and protocols are in the Etesian-DIR interface.

Hand-off set
------------

``make handoff`` collects the views of both levels of release 1.4 into
``build/handoff``, and writes ``build/handoff/MANIFEST`` with
the SHA-256 of every file and the database or run that it came from.

===================================  ==========================================================
File                                 Content
===================================  ==========================================================
``bank/dir_bank.lef``                the bank's abstract, with its supply straps as pins
``bank/dir_bank_{ss,tt,ff}.lib``     the bank's timing model at each corner, timed on the bank's SPEF in the set, which the top was built and signed off on
``bank/dir_bank_budgets.csv``        the bank's port budgets, a row for each port and mode
``bank/dir_bank.v``                  the routed bank netlist
``bank/dir_bank.gds``                the bank's GDS
``top/dir_top.gds``                  the top's own GDS, with ``dir_bank`` an empty cell
``top/dir_top_flat.gds``             the top with the bank's GDS in its four instances
``top/dir_top.v``                    the routed top netlist, banks as ``dir_bank`` instances
``*/dir_*_{ss,tt,ff}.spef``          parasitics of each level, OpenROAD's extraction
``*/dir_*_{func,shift}.sdc``         standalone constraints of each level and mode
``figures.csv``, ``reports/``        hit latency and idle power of the design in the set, and the reports of this build they come from
===================================  ==========================================================

Each SPEF holds one level's own nets only. For flat timing, read the top's
file and the bank's under each instance (``read_spef -path u_bank0`` and so
on). ASAP7 has a single set of extraction rules, so the three corners' files
of a level are the same file. The line-buffer and bank SRAM macros have no
layout in the platform and keep their LEF abstracts in the GDS files.

The SPEF files are OpenROAD's extraction (``extract_parasitics``) of each
level's final DEF, with the platform's rules and via resistances. This is the
extraction that the sign-off runs and that the top's ECO stage judges slews
on. On the frozen bank and top the hand-off's files and the sign-off's are
the same line for line, but for the date. The layout tool's own extraction,
which the layout flow writes beside each final database, disagrees on long
nets, so it is not handed off. On the top with release 1.1's late change
it read one 4 kOhm net into a bank input at 276 ps of slew where the sign-off
read 322 ps, and it gave +29.6 ps of setup slack at SS where OpenROAD's
extraction of the same DEF gave +47.4 ps (the sign-off read +49.4 ps). Worst
hold was the same with either (+29.3 ps at SS, +9.6 ps at FF).

The bank's timing models in the set are written from the routed database
with the bank's SPEF of the set read in place of an extraction, one corner a
session. They are also the models that the top is built and signed off on, so the bank's Liberty, its SPEF and the top's sign-off rest on
one extraction (OpenROAD's). ``reports/views_difference.txt`` compares them,
for information, with models of the same routed bank timed on the layout
tool's own extraction. In the release 1.4 run the two differed by at most
17.5 ps at SS, 10.0 ps at TT and 6.8 ps at FF, each on ``rsp_data[21]``'s
clock to output, the set's models being the faster.

The SDC files are the project's constraints as the layout tool reads them on
the final layout at SS, TT and FF, written back out. They source no file and
name no installation path, so they need none of the sign-off's helpers. The
port delays count from the mean clock arrival at the registers, which the
written files hold as a ``-reference_pin`` on one register's clock pin. The
target checks each written SDC for ``source`` and ``/opt/``, reads it back in
a fresh session and requires the same slack and electrical report as the
original constraints. Note that the written files carry none of the comments
that the sign-off's exceptions check asks for beside every exception, so the
originals in ``constraints/`` stay the ones for sign-off.

Pins
----

``dir_top`` has 868 signal pins. The west and east edges take pins on M4 and
the south edge on M5. On the south edge pins stand only where no bank covers
the edge, so in the west strip, the vertical channel between ``u_bank2`` and
``u_bank3``, and the east strip. Exact places are in the top's DEF.

============  =====  =====  ===================================================================
Edge          Layer  Pins   Ports
============  =====  =====  ===================================================================
west          M4     116    ``trk_req_*``, ``trk_rsp_*``
east          M4     558    ``mem_rd_*`` in the north half between the line-buffer macros,
                            ``mem_cmd_*`` and ``mem_wr_*`` in the south half
south         M5     194    ``core_clk`` at the foot of the vertical channel, ``core_rst_n``,
                            ``ring_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
============  =====  =====  ===================================================================

The scan ports are placed after stitching, each on the free south-edge track
nearest its chain's end, so a chain's two ports need not stand together.

``dir_bank`` has 712 signal pins, all within the part of its edges beside the
logic, below the row of data macros along its north edge. Its clock, reset,
wake and test pins sit on its own south edge, which faces the horizontal
channel in both orientations.

============  =====  =====  ===================================================================
Edge          Layer  Pins   Ports, in order from south to north or west to east
============  =====  =====  ===================================================================
west          M4     109    ``rsp_valid``, ``rsp_data``, ``rsp_credit`` in the lower half,
                            ``req_valid``, ``req_data``, ``req_credit`` in the upper half
east          M4     580    victim controls in the lowest tenth, ``fill_data`` and
                            ``victim_data`` interleaved bit by bit over the middle, fill
                            controls and ``fetch_*`` in the top tenth
south         M5     23     ``tag_inject``, ``scan_en``, ``core_rst_n``, ``core_clk``, ``wake``,
                            ``test_mode`` within 6 um of the middle, and each scan chain's
                            ``scan_in`` and ``scan_out`` at its own eighth of the edge
============  =====  =====  ===================================================================

Bank corners sit on a 0.432 um grid in x, so that every M5 pin meets a
track of the top, and each bank is shifted by less than a pitch so that its M4
pins meet the top's M4 tracks too (Etesian-DIR specification, "Die and
partitions").

Clocks and modes
----------------

=============  ==========  ==========  ==============================================
Clock          func        shift       Source
=============  ==========  ==========  ==============================================
``core_clk``   1,250 ps    10,000 ps   south edge, one tree through the top and banks
``ring_clk``   10,000 ps   10,000 ps   south edge, ring node only
=============  ==========  ==========  ==============================================

The two clocks are asynchronous. The only crossings are the ring node's
request and acknowledge handshake and the reset synchronizers. Paths between
the clocks are bounded to one ``core_clk`` period with
``-ignore_clock_latency`` and have no hold check. Both modes use 35 ps of
setup and 10 ps of hold uncertainty, 5% on cell and net delays either way,
and 10% on the SRAM macros, whose Liberty is typical only.

=======  ===========  =============  ===========================================
Mode     ``scan_en``  ``test_mode``  Meaning
=======  ===========  =============  ===========================================
func     0            0              each clock gate follows its own enable
shift    1            1              every scan flop takes its scan input, and
                                     every clock gate is open
=======  ===========  =============  ===========================================

Each bank gates its whole tree at the root, and its timing model gives the
tree's insertion delay, which the top's tree balances against. The top's
boundary registers and the banks' registers therefore see nearly the same
clock, and the port budgets below count from that mean arrival.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each domain that they reset. Functional flops reset
synchronously, so the clocks must run while a reset is applied. The core
domain's functional reset falls as soon as ``core_rst_n`` falls, and a count
holds it for four edges after release, so a pulse of any length gives at
least four reset edges. Each core flop takes the reset at the first edge
that the assertion reaches in time (see below).

==============  ============================================================================
Reset alone     What it does
==============  ============================================================================
``core_rst_n``  empties the cache, dropping dirty lines, the miss tables, queues, line buffer,
                credits and registers. While it lasts ``trk_req_ready``, ``trk_rsp_valid``,
                ``mem_cmd_valid`` and ``mem_wr_valid`` are low, read beats are ignored and the
                ring node answers status 1. Outstanding requests get no response.
                ``trk_req_ready`` rises no earlier than six cycles after release. The
                tracker's and the memory controller's channel logic must be reset with it,
                so that credits restart on both sides.
``ring_rst_n``  clears the ring node only. The core domain runs on and keeps its registers.
                ``ring_in_ready`` falls with ``ring_rst_n``, through the synchronizer's
                asynchronous clear and an AND, and stays low while the reset lasts.
                ``ring_out_valid`` is a flop cleared at the first ring edge of the reset, so
                it can stay high up to one ring period after ``ring_rst_n`` falls. Packets
                that the node still holds after that edge are lost. An access that the core
                side has taken may still be performed, and its answer is lost.
==============  ============================================================================

A packet that the previous ring node offers at the ring edge where the reset
takes hold stays with that node when ``ring_rst_n`` falls at least this long
before the edge: the delay from ``ring_rst_n`` to ``ring_in_ready`` (about
0.4 ns at SS in the routed 800 MHz top) plus the previous node's own path
from its ready input to its registers. Asserting ``ring_rst_n`` in step with
``ring_clk``, as the constraints time it, closes this window (Etesian-DIR
interface, "Reset").

The constraints bound ``core_rst_n`` to 1,250 ps from the pin (1,000 ps at
1 GHz) and ``ring_rst_n`` to 10,000 ps, launched from ``ring_clk`` with 4 ns
of input delay, with no hold check, since release is left to the
synchronizers. The bounds time each reset to its synchronizers. Beyond them
the assertion goes on through the synchronizer flops' asynchronous clear,
which the timer follows only when told to (OpenSTA's
``sta_preset_clear_arcs_enabled``), and neither the layout nor the sign-off
does:

* ``ring_rst_n`` reaches the port ``ring_in_ready``. ``make reset-arcs`` times
  that path on the routed top with the clear arcs on, against the 10 ns bound
  less the port's 4 ns output delay, and the 800 MHz top meets it by
  +1,275.5 ps at SS (arrival 4,724.5 ps, 4 ns of it the input delay and 393 ps
  the path, against 6,000 ps required; release run). ``make reset-arcs-1ghz``
  does the same on the 1 GHz top, which meets it by +1,463.4 ps.
* ``core_rst_n`` reaches every core flop's synchronous reset and the top's
  clock-gate enables. These paths stay untimed. With the clear arcs on they
  would miss the 1,250 ps bound by up to 750 ps (the FETCHED counter of
  ``u_registers``, release run), which is harmless: a flop that the assertion reaches
  after the first edge takes the reset at a later one, because the
  functional reset stays low for several edges after ``core_rst_n`` rises.

The full sequence is in the Etesian-DIR specification, "Reset sequencing",
"Reset timing" and "Each reset alone".

Power
-----

The bank takes VDD and VSS on M5 straps, which are its supply pins. They are
0.12 um wide, 5.4 um apart for each net, and run the full height of the bank.
The bank has no supply on M6 or above. The top lands its M7 straps on every
other pair of the bank's straps through single via stacks every 5.4 um, and
keeps M6 over the banks for signals.

The top is fed from bumps with 16 um pads on its M9 mesh (1.6 um straps,
10 um apart for each net, one or two straps of each net under every pad).
VDD and VSS bumps alternate every 25 um along rows 50 um apart, starting at
(8.493, 21.030) um, which gives 40 VDD and 40 VSS bumps on this die. For
sign-off each bump is five feed points 3 um apart on each M9 strap of its
net under its pad.

The 3% of the supply allowed per rail is split between the levels, whose drops
add.

===========  =======  ====================================  ================================
Level        Share    Measured                              Run
===========  =======  ====================================  ================================
bank         1.0%     0.56% VDD, 0.57% VSS (estimate)       bank run 10, full sign-off
                                                            (release 1.4 run)
top          2.0%     1.08% VDD, 1.22% VSS at the via       top run 21, ``make top-ir``
                      stacks on the banks, at most 0.89%    (release 1.4 run)
                      at the top's own cells (estimate)
===========  =======  ====================================  ================================

The bank's share is measured from its M5 pins, with each SRAM macro drawing
its assumed power every cycle, which makes it an estimate. The top's share is
measured from the bumps with each bank's current spread over the via stacks
on its straps, as the bank's abstract gives them (run record "Top back end",
section "Runs 15 and 16: the 1.6:1 floorplan").

============  ==================  ==========================================
Power         mW                  Run
============  ==================  ==========================================
one bank      45.8 (estimate)     bank run 10, full sign-off (release 1.4 run)
whole block   197.6 (estimate)    top run 21, full sign-off (release 1.4 run)
============  ==================  ==========================================

Both power figures include the SRAM macros' typical-only power and are
estimates. The bank's timing model carries no power, so the top's figure
takes each bank from its own sign-off run.

The bank's timing model
-----------------------

The bank's Liberty is written from the routed database, one corner a session,
because with several corners loaded the fast view takes the slow corner's
clock to output and hides hold misses at the top. Each session reads the
extracted parasitics of the routed bank and a copy of the bank's SDC without
the ``set_driving_cell`` lines, which would otherwise be counted into every
arc. Derates are removed and the clock uncertainty is set to zero, so the
model is nominal and the top applies its own to it. The constraints are
those of the layout, so ``scan_en`` and ``test_mode`` are free and the model
has arcs for both modes. Every input has a setup and hold arc and every
output a clock-to-output arc against ``core_clk``, and the clock pin carries
the tree's insertion delay.

The model leaves out:

* the bank's internal paths, which its own sign-off covers,
* derates and uncertainty, which the top applies,
* power, so the bank's power comes from its sign-off run,
* corners of the wires, since ASAP7 has one set of extraction rules,
* the SRAM macros' own corners, since their Liberty is typical only.

Because of the last two, timing through the model is an estimate at SS and
FF where a macro is near. Flat timing across both levels (``make
flat-timing``) reads both netlists and both levels' parasitics and is the
check on the model. It runs twice, on OpenROAD's extraction of both levels
(the hand-off's) and on the layout tool's extraction of the top with the
bank's hand-off SPEF, and a miss in either fails it. On top run 21 (release
1.4 run) the two gave:

=====  ======  ========================  ========================
Mode   Corner  OpenROAD's extraction     Layout tool's (ps)
               (ps)
=====  ======  ========================  ========================
func   SS      +35.9 / +32.3             +21.3 / +32.3
func   FF      +375.8 / +10.3            +353.9 / +11.1
shift  SS      +5,087.4 / +32.3          +5,106.8 / +32.3
shift  FF      +5,495.9 / +10.3          +5,517.4 / +11.1
=====  ======  ========================  ========================

Each cell gives setup / hold.

Bank port budgets
-----------------

Every bank port is registered on both sides, so each path between a bank and
the top is one cycle shared between the levels. The budget is the top's
share, from the mean clock arrival at the bank's registers to the data at the
bank pin for an input, or from the bank pin to the far register's capture
edge less its setup for an output. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 10 fF. The derivation is in the
Etesian-DIR specification, "Bank port budgets".

=========================  ==========  ====================================  =============  =============
Group                      Edge        Ports                                 Input min/max  Output
                                                                             (ps)           min/max (ps)
=========================  ==========  ====================================  =============  =============
tracker                    west, M4    ``req_valid``, ``req_data``,          30 / 450       -20 / 450
                                       ``rsp_credit`` (in), ``req_credit``,
                                       ``rsp_valid``, ``rsp_data`` (out)
line buffer                east, M4    ``fill_valid``, ``fill_beat``,        30 / 550       -20 / 550
                                       ``fill_entry``, ``fill_data``,
                                       ``fill_credit``, ``victim_credit``
                                       (in), ``fetch_valid``,
                                       ``fetch_data``, ``fill_done``,
                                       ``victim_valid``, ``victim_beat``,
                                       ``victim_line``, ``victim_data``
                                       (out)
reset                      south, M5   ``core_rst_n``                        30 / 450
wake                       south, M5   ``wake``                              30 / 300
register ring              south, M5   ``tag_inject``                        30 / 650
test, func                 south, M5   ``scan_en``, ``test_mode``,           30 / 450       -20 / 450
                                       ``scan_in`` (in), ``scan_out`` (out)
test, shift                south, M5   the same                              30 / 4,000     -20 / 4,000
=========================  ==========  ====================================  =============  =============

In shift mode every functional port keeps its functional budget. The bank's
sign-off requires at least these maximum delays and at most these minimum
delays, with 300 ps as the least for any input. The top must not deliver an
input earlier than 30 ps after the bank's mean clock arrival. The output
minimum covers the hold time of the top's capture register, provided the top
has at least 30 ps of its own wiring in front of it.
``bank/dir_bank_budgets.csv`` lists every port with these values as written
in the bank's standalone SDC.

The top's own ports are budgeted the same way (Etesian-DIR specification,
"Port budgets"), with 5 fF loads.

=======================================  ===========  ===========
Ports                                    func (ps)    shift (ps)
=======================================  ===========  ===========
``trk_*``                                0 / 450      0 / 4,000
``mem_*``                                0 / 650      0 / 4,000
``ring_*``                               0 / 4,000    0 / 4,000
``core_rst_n``, ``scan_en``,             0 / 500      0 / 4,000
``test_mode``, scan chains 0 to 42
``ring_rst_n``, scan chain 43            0 / 4,000    0 / 4,000
=======================================  ===========  ===========

Scan
----

Scan uses mux-D flops (SDFH), which have only an inverted output, so a chain
may invert its data. There are 44 chains, each in one clock domain and at most
1,200 flops long. Every flop of the banks is on a chain, and only the top's
synchronizers stay off (see below).

=========  =============  ============================================
Chains     Clock          Flops
=========  =============  ============================================
0 to 31    ``core_clk``   eight chains a bank, bank b on 8b to 8b+7
32 to 42   ``core_clk``   the top's core domain
43         ``ring_clk``   the ring node
=========  =============  ============================================

The shift runs on the routed netlists found 5,827 scan flops in each bank and
32,630 in the whole block, every one of them on a chain (``make scan-shift``
and ``make scan-shift-top``, release 1.4 run). A bank's chains hold 724 to
729 flops, and the top's core chains 837 or 838.

To shift, hold both resets high, set ``test_mode`` and ``scan_en`` to 1, and
run both clocks at 100 MHz. Drive ``scan_in`` after a ``core_clk`` rising edge and sample
``scan_out`` before the next one. ``make scan-shift-top`` does this through
every chain of the routed top with random data and reports each chain's length
and polarity. It must fail with ``scan_en`` held low, and does (run record
"The flow's own checks, each seen to fail"). No capture patterns are
delivered.

Flops outside the chains
^^^^^^^^^^^^^^^^^^^^^^^^

Every flop of a bank is on a chain. The top keeps 14 plain flops, all
synchronizer stages, which the scan swap leaves alone by name:

.. list-table::
   :header-rows: 1
   :widths: 40 8 16 36

   * - Flops
     - Count
     - Clock
     - Why off the chains
   * - ``u_reset.u_sync``, ``u_ring_node.u_core_reset``,
       ``u_ring_node.u_ring_reset``
     - 6
     - both
     - reset synchronizers, with an asynchronous reset, for which the
       library has no scan flop
   * - ``u_registers.u_request_sync``, ``u_registers.u_known_up_sync``,
       ``u_ring_node.u_acknowledge_sync``, ``u_ring_node.u_core_running_sync``
     - 8
     - ``core_clk`` and ``ring_clk``
     - stages of the register handshake's synchronizers, kept plain so that
       each stage feeds only the next one and no chain can end on a first
       stage

ATPG should treat these 14 as non-scan cells. The reset synchronizers are
held by both resets being high in shift, and the handshake synchronizers
take their inputs from the other clock domain, so in capture they load
values that the pattern does not set.

Hit latency and idle power
--------------------------

==========================================  ===========  =================================================
Figure                                      Value        Run
==========================================  ===========  =================================================
hit latency, request accepted to response   9 cycles     top run 21, full sign-off bench (release 1.4 run)
idle power against full load                3.1%         ``make idle-power``, top run 21
idle standard-cell power                    1.075 mW     same
full-load standard-cell power               34.851 mW    same
==========================================  ===========  =================================================

The hit latency is that of a lookup or update whose line is present, with no
other request to its bank around it, against a bound of 10 cycles. Idle
power is the standard-cell power of both levels at TT with the clocks running
and no request for 2,000 cycles, against at most 15% of the power under the
sustained workload. The macros are left out of both windows. The four
figures are from top run 21 in the release 1.4 run (commit 9a9f800), and
the hand-off's ``figures.csv`` takes them from that run's own reports, the
top's sign-off's and the idle-power run's, each refused unless it read the
handed-off files. At 1 GHz the grade's top gives 9 cycles and 3.5% (1.529
and 43.903 mW) in the same run.

The 1 GHz grade
---------------

The 1 GHz grade hands off the same kinds of files for its own two levels,
built by ``make handoff-1ghz`` into ``build/handoff_1ghz`` beside the 800 MHz
set, with ``core_clk`` at 1.0 ns in both SDCs. The bank holds the 800 MHz
bank's outline (160.704 by 114.480 um), and its floorplan script places the
same pins and macros, so the two grades' banks stand in the same top
floorplan. The bank's models, its SPEF and the top's sign-off rest on one
extraction, as at 800 MHz. The pins, clocks, resets, scan chains and the
flops outside them are as above.

The bank's port budgets at 1 GHz come from the flat paths (Etesian-DIR
specification, "Speed grade at 1 GHz"). Minimums are as at 800 MHz, and shift
mode keeps the 800 MHz bank's budgets.

==============================  ==========  ===========  ===========
Group                           Edge        Input max    Output max
                                            (ps)         (ps)
==============================  ==========  ===========  ===========
tracker                         west, M4    300          570
line buffer                     east, M4    700          610
``fill_valid``, ``fill_beat``   east, M4    650
reset                           south, M5   350
wake                            south, M5   400
register ring                   south, M5   450
test, func                      south, M5   300          300
==============================  ==========  ===========  ===========

``fill_valid`` and ``fill_beat`` get 50 ps less than the other line-buffer
inputs, because they enable the fill registers' clock gates, whose clock
leads the registers' mean arrival by about 160 ps.

The top is timed against the bank's models, not against these budgets, and
it takes the time that the bank leaves. In the release 1.4 run the flat split
(``make bank-ports-1ghz``) read the top at 337.4 ps on the tracker inputs,
706.1 ps on the tracker outputs and 648.8 ps on the line-buffer outputs, 37,
136 and 39 ps over its share, while the bank stayed within its share
everywhere and every flat path met. A bank built
to the full budgets leaves the top those paths to close again, so every new
bank is timed flat with the top (``make flat-timing-1ghz`` and ``make
bank-ports-1ghz``).

In the release 1.4 run the top's own IR check with the grade's bank power
(56.2 mW) read 0.95% on VDD and 1.15% on VSS at the banks' supply
connections, with twice the 800 MHz top's via stacks over the banks. The
sign-off's own figure has the same single-node fault as on the 800 MHz tops
(see below).

Open items
----------

Open items stand in ``signoff/pending``, one row each. Two rows mark limits
of the sign-off command with a hardened bank (reasons starting with
``tool:``), and each has a check of the project's own in its place. They
hold for the tops of both grades.

.. list-table::
   :header-rows: 1

   * - Row
     - Open
     - Own check
     - Result
   * - ``dir_top*:ir``
     - sign-off draws each bank's whole current at one node, at the mean place
       of the bank's supply-pin shapes, and reads 3.80% (VDD) and 3.75% (VSS)
       there on the 800 MHz top and 3.82% and 3.73% on the 1 GHz top, and at
       most 0.89% and 0.77%, and 1.11% and 0.96%, elsewhere (release 1.4 run)
     - ``make top-ir`` and ``make top-1ghz-ir``, each bank's current spread
       over the via stacks on its straps
     - 1.08% VDD and 1.22% VSS, and 0.95% and 1.15%, against 2.0% (release 1.4
       run, estimate)
   * - ``dir_top*:lvs:wells``
     - the wells item counts the n-wells inside the bank's GDS but not its tap
       cells, and flags 1,564 on the 800 MHz top and 1,520 on the 1 GHz top
       (release 1.4 run); every other item of the check passes
     - ``tests/check_wells.py`` on the flat GDS, against the tap cells of the
       whole hierarchy
     - each of the 3,693 merged n-wells on one of 17,307 tap cells, on both
       tops (release 1.4 run)

The row ``mutant_gate_enables`` lists three of the mutants that survive the
sign-off's mutation check on every top, with the reason that each cannot be
seen at the ports; the others are proved equivalent at the bank's ports by
``make mutant-proofs`` (Etesian-DIR verification, "Mutation check").
