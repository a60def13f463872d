Status-2 dirty-marking fix
==========================

Release 1.3 mends the dirty-marking erratum of the earlier banks
(Etesian-DIR specification, "Errata") and puts the late change's 17
registers on the scan chains, as one functional ECO on release 1.2's routed
bank. The RTL and test change is ``eco/status_dirty.patch``, applied after
``eco/late_change.patch`` to a copy of the sources (``make eco2-source``), so
the frozen and release 1.2 databases still rebuild from the sources as they
are. The figures below are from the build of commit ``505a06e`` in the
working folder (``make bank-eco2-all`` and the top's targets), whose sources
are those of release 1.3 (commit ``38a5e9c`` changes only how ``make
signoff`` calls make). Its sign-off of the bank is bank ECO2 run 2. The
release run repeats them (run record "make signoff from a clean checkout").

Cause
-----

The tag stage marked an update's line dirty as soon as the update matched a
way. When the decision stage then answered it with status 2, because another
way of the set held an uncorrectable tag, the update was not performed but
the mark stayed, and the line was later written back unchanged. The design
review of the fix found two more cases of the same kind: a mark made on a pass
that parked, with the retry answered with status 2 after a fill had brought a
bad tag into the set, and a mark on the wrong way when a single tag error made
the compare match another line.

First version: the flags at the tag stage
-----------------------------------------

The first patch gated the tag stage's mark with the four uncorrectable flags
(``b1_tag_uncorrectable == 0``). Its layout ECO put one OR5 on the mark net,
and the bank's own report at SS read::

   corner SS, setup slack into the dirty bits: 161.9 ps before, -264.4 ps after
   corner SS, setup slack at the four flags: 164.0 167.9 184.5 179.1 ps before,
                                             -209.8 -264.4 -260.5 -239.1 ps after

The flags come out of the tag check at 1,224 to 1,243 ps at SS, three of them
from the tag column 60 um away, while the mark net must settle by about
1,116 ps because some 280 ps of set and way decode follow it into the 256
dirty bits. No gate further down the decode had the time either, so that
version was dropped before sign-off.

Fix: the mark in the decision stage
-----------------------------------

The mark is now set by the decision stage for an update that it answers, so
only a performed update marks its line, and it is bypassed into the tag
stage's read of its set so that a victim judged in the next cycle sees it
(specification, "Status-2 dirty-marking fix"). The decision stage's inputs
are registers, so the flags are there in time.

``flow/bank/eco2.tcl`` retimes the bank's existing mark decode by one cycle
rather than building a new one. It finds the mark net as the single dominator
from ``b1_request_valid`` to the dirty bits' data inputs, and sorts the other
inputs of the 552 cells behind it by what they read:

* 39 set nets, which read only ``b1_request``'s set bits. The 53 cells that
  form them are copied onto ``b2_request``'s set bits (loaded from
  ``b1_request`` at every edge), each bit behind a buffer beside its flop, and
  the decode's 90 loads of those nets move to the copies.
* 19 way nets, which come from the tag compare. Each was evaluated from the
  cells' Liberty functions for a hit in each way (192 drawn samples and all
  six double hits): all are one-hot decodes of the hit way or their
  complements, and two hits give ``first_way``'s answer. They are driven from
  a decode of ``b2_hit``. Thirteen had buffer or inverter drivers and no other
  loads, so only those drivers' inputs change.
* the fill's registers and the dirty bits' own outputs, left as they are.

The mark itself (``answer && op == OP_UPDATE``), the hit way's decode and the
bypass into ``b2_line_dirty`` are a patch module synthesized alone
(``flow/bank/eco2_patch.sv``, 37 cells used). The old mark driver is left in
place without loads.

The same stage swaps the 17 ``u_wait_ways`` registers to scan flops of the
same drive (``SDFHx1``), places them again in fill space beside their old
places (moved by up to about 5 um), and splices them into chain 1 between
``u_miss_table.tag[95]`` and ``b2_request[18]`` in the order their placement
gives, which adds 23.0 um of wire. Their scan enable comes from the nets
that feed the nearest scan flops (at most 40 loads on a net).

From the ECO's report (``build/bank_eco2/reports/6_eco2.txt``)::

   set: 53 cells copied onto b2_request's set bits, behind 6 buffers, 90 loads of 39 set nets moved to the copies
   edit: 102 cells added, 163 cells of the bank reconnected (146 of the mark decode), the old drivers left in place
   scan: chain 1 (685 flops) takes the 17 registers of u_wait_ways ... 702 flops after
   corner SS, setup slack into the dirty bits: 161.9 ps before, 232.4 ps after
   corner SS, setup slack into b2_line_dirty: 381.9 ps before, 364.1 ps after
   corner FF, hold slack of the new scan paths, routed: worst 17.9 ps
   detailed route: 0 violations left

Changed instances
-----------------

``make bank-eco2-changes`` counts every instance that was added, removed,
moved, resized or reconnected, fill cells included, against release 1.2's
bank, and gives the total since the frozen bank beside it. The 3% limit
applies to each ECO. The total across both is given for information, and the
count's own line for it read FAIL against 3% in this run and in the release
1.3 run, although it judges nothing. From commit ``cbf1386`` the line is
printed as information (``--inform``), and fails only when the DEFs cannot
be read or nothing changed.

==========================  ========  ========  =====  =======  ===========  =================
Against                     Added     Removed   Moved  Resized  Reconnected  Changed instances
==========================  ========  ========  =====  =======  ===========  =================
release 1.2's bank (26,952  154       215       15     17       181          550 (2.041%)
signal-net instances)
the frozen bank (26,752)    570       421       0      10       168          1,169 (4.370%)
==========================  ========  ========  =====  =======  ===========  =================

A row counts an instance under each way it changed, and the last column once.
The count fails on a copy of the DEF with one component in 25 moved (12.6%)
and on the start DEF given as its own ECO, as it must.

Equivalence and simulation
--------------------------

The patched bank synthesized alone gives 22,571 cells with 5,495 registers.
``make bank-eco2-equiv`` proves the ECO'd netlist equal to the RTL with both
patches in 11 s. Release 1.2's netlist against the same RTL ends with no
answer after its 300 s budget, which the rule counts as not proved, and a
register-paired comparison of the two netlists finds the differences in the
dirty bits and ``b2_line_dirty`` only (109 points listed).

==================================  ============================  ============================
Run                                 Release 1.2 (RTL, netlist)    Release 1.3 (RTL, netlist)
==================================  ============================  ============================
``+test=status_dirty``              fails, 32 errors (8 a         passes on both
                                    failing case, every bank)
``+test=late_change`` and the run   pass                          pass on both
list, collide seed 2 included
collide, seeds 4 to 103             not rerun                     0 of 100 fail (RTL)
seven mutants of the changed lines  not applicable                all killed (RTL)
an eighth, the status-2 update      not applicable                killed (RTL, from commit
taken as a write                                                  ``cbf1386``)
==================================  ============================  ============================

From commit ``cbf1386`` the test has two more cases in every bank, lookups
one and two cycles behind the status-2 update, and release 1.2's RTL fails
it with 48 errors (``make eco2-previous``); its netlists have not been run
with them. The netlist column of release 1.3 is ``make eco2-netlist``: the routed top's
netlist with the ECO'd bank in all four places, 14 runs, all pass. A sweep of
seeds 4 to 400 ran only on the first version of the fix (the flags at the
tag stage), where 0 of 397 failed; on the final RTL seeds 4 to 103 were run.

Timing and power
----------------

=====================================  =================  =================
Figure                                 Release 1.2        Release 1.3
=====================================  =================  =================
bank, flow report, setup SS / FF (ps)  148.2 / 408.7      128.8 / 408.6
bank, flow report, hold SS / FF (ps)   19.0 / 10.9        18.8 / 10.7
bank sign-off, setup / hold (ps)       +165.1 / +10.9     +160.0 / +11.0
bank sign-off power (mW)               45.48              45.50
top, flow report, setup SS / hold FF   +21.4 / +8.8       +82.7 / +10.6
flat, func SS setup, layout tool's /   +21.4 / +33.7      +82.3 / +96.6
OpenROAD's extraction (ps)
flat, hold FF (ps)                     +8.8               +10.6
idle power against full load           3.3% (1.110 /      3.6% (1.194 /
                                       33.440 mW)         33.552 mW)
top IR drop, VDD / VSS                 1.32% / 1.58%      1.33% / 1.58%
=====================================  =================  =================

The release 1.2 column is the release 1.2 run. The bank's worst setup at SS
is now at ``u_wait_ways.kept_way[1]``, whose flop became a scan flop, and not
in the dirty logic. The top was built again on the new bank's views, which
now rest on OpenROAD's extraction, and its figures move by some tens of ps
from run to run, as before.

Scan chains
-----------

=======================  ===============  ===============
Figure                   Release 1.2      Release 1.3
=======================  ===============  ===============
scan flops, one bank     5,478            5,495
flops off the chains,    17               0
one bank
bank chain 1             685              702
scan flops, whole top    31,234           31,302
=======================  ===============  ===============

``make scan-shift-bank-eco2`` and ``make scan-shift-top-eco2`` shift random
data through every chain of the routed bank and of the routed top, and count
each chain's flops against the netlist's scan flops. Both pass and both fail
with the scan enable held low.

What was not run
----------------

No ATPG was run. DRC and LVS of the bank are the sign-off's. The way nets'
functions come from drawn samples, and the exactness of the retime rests on
the equivalence proof.
