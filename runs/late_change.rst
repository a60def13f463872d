Late change to victim choice
============================

The late change (Etesian-DIR specification, "Late change") makes victim
choice skip a way whose line still has an update waiting behind a queued
writeback. The RTL and test change is ``eco/late_change.patch``, which
``tools/eco.mk`` applies to a copy of the sources, so the frozen database
still rebuilds from the sources as they are. The routed bank takes the change
as a layout ECO. Release 1.2 carries the skip. Release 1.1 carried a smaller
change that made the choice harmless instead; it is kept below as superseded.

Release 1.2: the skip
---------------------

The patch adds ``bank_wait_ways``: retry entries 1 and 2 keep the way that
their update was waiting for, and a retried request's barred ways join
``b2_reserved`` at its data input (specification, "Late change"). It drops the
release 1.1 term on the dirty mark. A fresh synthesis of the patched bank
(``make eco-synth``) gives 22,633 cells with 5,495 flops, against 22,669 and
5,478 for the frozen RTL.

Its review (design review, "Review of the late change") found that an update
whose line was filled, or whose tag was corrected, during the park kept no
way. The fix keeps the pending miss entry and takes its way at the fill. Its
first version never let go of the miss entry: the new unchanged-write check
of the reference model then failed collide seeds 50, 234, 260 and 386, where a
later miss reused the entry, moved the kept way and let the line be written
back unchanged. The entry now lets go at the fill.

==================================  ========================  ========================
Run (simulator, one thread a run)   Frozen RTL                Patched RTL
==================================  ========================  ========================
``+test=late_change``               fails, 22 errors          passes
run list (12 runs)                  not rerun                 all pass
collide, seeds 4 to 400             212 of 397 fail           0 of 397 fail
``+test=status_dirty``              fails, 8 errors           fails, 8 errors (listed)
==================================  ========================  ========================

The patched column is one sweep of 411 runs, seven at a time, in 4.3 minutes.
``make eco-frozen`` and ``make eco-frozen-netlist`` see the new test fail on
the frozen RTL and on the frozen routed netlists of both levels with the
expected lines only, and ``make bank-eco-netlist`` runs it and the run list on
the routed top with the ECO'd bank in all four places, where all pass.

Layout ECO
^^^^^^^^^^

``flow/bank/eco.tcl`` works on a copy of the frozen, routed bank. The skip's
logic is synthesized alone (``flow/bank/eco_patch.sv``, whose inputs are the
registers' inverted outputs, since every flop of the bank has only QN) and
turned into a cell list by ``flow/bank/eco_patch.py``. The script finds park
by its structure, as in release 1.1, and every other input by register name.
It places each new cell in a run of fill cells that it takes out, legal by
construction, and routes only the nets whose pins changed. Fill goes back
into the leftover gaps.

The first placement put every cell in the room beside the tag column and
joined the barred ways to the flops' outputs. The flow's report at SS then
read -37.4 ps (worst setup, from 153.1), on this path::

   Fanout    Cap   Slew  Delay   Time   Description
     9   14.0  109.1  158.1  387.7 v b2_hit[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     6    5.6  104.7   91.6  479.4 ^ late_change__086_/Y (INVx1_ASAP7_75t_R)
     5   10.5   91.2   88.7  568.0 ^ late_change__087_/Y (OA21x2_ASAP7_75t_R)
     ...
                            1427.9   data arrival time
                             -37.4   slack (VIOLATED)

Every path that read ``b2_reserved`` now went about 45 um west to the room
and back through an inverter and an OA21, and the copy of park that the
patch read carried the same long wire. Three changes followed, in one run: the
hit exclusion moved to the tag stage and the barred ways into
``b2_reserved``'s data input, so the decision stage reads its flops as
before; the four gates at that input stand beside those flops; and every
input whose driver stands far away and whose paths have less than 250 ps of
slack is taken through a buffer beside its driver. The worst setup slack then
read 147.3 ps. The sign-off's timing later showed the two registers of the
park capture on different clock leaves with 7.6 ps of hold at FF, so the new
registers now share the leaf nearest them.

The ECO of the release's patch, from ``build/bank_eco/reports/6_eco.txt``:

* 166 cells of the skip, 17 of them registers, and 34 buffers at taps; 232
  fill cells taken out and 442 instances added in all (the new cells and
  the fill that closes the gaps); 275 nets routed again, with no violation
  left.
* ``tests/eco_changes.py``: 678 changed instances, 2.534% of the bank's
  26,752 on signal nets, against the limit of 3% (``make bank-eco-changes``;
  a copy with one component in 25 moved fails with 13.2%, and so does the
  frozen DEF given as its own ECO).
* The abstract is byte for byte the frozen one (``make bank-eco-views``).
* The ECO'd netlist is proved equal to the patched RTL in 12 s, and the
  frozen netlist is proved not equal, with a trace, in 127 s
  (``make bank-eco-equiv``, ``make bank-eco-equiv-frozen``).

======  ===================  ======  =====
Corner  Figure (flow, ps)    Frozen  ECO
======  ===================  ======  =====
SS      worst setup slack     153.1  148.2
SS      worst hold slack       19.9   20.0
FF      worst setup slack     407.0  407.0
FF      worst hold slack       13.7   10.9
======  ===================  ======  =====

The worst setup path at SS now runs through the copy of park that the patch
reads through its buffer (148.3 ps, 175.3 before).

Sign-off
^^^^^^^^

In the working folder the ECO'd bank gave SIGNOFF PASS with 29 checks
(``signoff run signoff/dir_bank_eco.toml``): setup +165.1 ps, hold +10.9 ps,
45.48 mW, the frozen table's seven items with the 17 new registers excepted
from the clock tree item, and a mutation check that passed with four
survivors, two of them in ``bank_wait_ways`` (a fill's way bit stuck at 1,
and the kept ways shifted in every cycle). The two cases added to the test
for them fail on RTL copies with each change. A partial run before the
registers shared one clock leaf had shown 7.6 ps of hold at FF on the path
between the two park-capture registers, and one before their names were
escaped had found their pins without parasitics.

The top rebuilt on this bank (top run 18) failed the clock slew check at TT
on one leaf, which the top's ECO stage now splits (run record "Top back
end"). Flat timing on that top, with the ECO'd bank in its four places, gave
+21.4 ps setup at SS and +8.8 ps hold at FF in ``func`` on the layout tool's
extraction, and +33.7 and +8.8 ps on OpenROAD's; its idle power is 3.3% of
full load (1.105 against 33.435 mW).

In the release 1.2 run (commit 0e802b6) the ECO repeated to the instance:
678 changed instances, equal to the patched RTL in 12 s, the frozen netlist
not equal in 127 s, and SIGNOFF PASS with 28 checks, setup +165.1 ps and hold
+10.9 ps (``runs/signoff_dir_bank_eco.txt``). The top rebuilt on it there
failed its sign-off on the split leaf's names (run record "make signoff from
a clean checkout"); with the names mended, the working folder's top on the
same bank is recorded there and in ``runs/signoff_dir_top_eco.txt``. Its
flat timing and idle power, the same in both, are +21.4 / +8.8 ps (layout
tool's extraction) and +33.7 / +8.8 ps (OpenROAD's), and 3.3% (1.110 against
33.440 mW).

The release 1.2 run on commit f903d66 repeated the ECO and its figures to the
digit and signed off the top on the ECO'd bank as well: SIGNOFF PASS for the
bank (30 checks, the lock and record checks now compared) and SIGNOFF OPEN on
the two ``tool:`` rows only for the top (28 checks, setup +34.3 ps, hold
+8.7 ps, 196.5 mW). Its ECO'd benches run ``+test=late_change`` as a run of
its own, with a case that hands a kept way from entry 2 to entry 1 and one
for an update left in the request buffer. The three survivors of the first
attempt in ``bank_wait_ways`` (bank 102, top 4 and 28) were caught in that
run, and the draws left no other survivor there.

===========================================  ================  =================
Mutants of ``bank_wait_ways``                First attempt     Release 1.2 run
===========================================  ================  =================
bank 102, kept way of entry 2 never loaded    survived          caught
top 4, kept_pending's shift term inverted     survived          caught
top 28, kept_valid's shift inverted           survived          caught
===========================================  ================  =================

Release 1.1: the dirty mark (superseded)
----------------------------------------

Release 1.1 did not skip the way. It kept the frozen victim choice and added
``&& !park`` to the dirty mark, so that X was dropped clean and fetched
again (one read of X). That met the interface's rule as it was then written,
but not the requirement as stated, which the release 1.2 patch replaces. The
record of that change follows as it was.

The case
^^^^^^^^

A miss evicts dirty line B. A lookup of B one cycle behind the miss hits the
stopped way and is parked, and an update of the clean line X one cycle behind
the lookup is in the tag stage at that moment, so it is parked with it. The
tag stage has already marked X dirty, although the update has not been
performed. Once B has left, the lookup of B is retried, misses and takes X's
way, which its parked match left least recently used. X is judged dirty, read
out and written to memory unchanged. The waiting update then meets the
stopped way, parks again and fetches X once the write has gone out. No data
are lost and no order is broken, but a clean line goes to memory, which the
Etesian-DIR interface forbids (section "Update waiting behind a
writeback").

In random runs the reference model catches this only when the waiting update
was accepted before the previous write of its line, since it counts accepted
updates. With the collide run at seeds 4 to 400 (``make eco-seeds-frozen``),
6 of 397 seeds failed on the frozen RTL (36, 76, 169, 197, 304 and 370),
all with this error, here from seed 36::

   ERROR 14176.250 ns cycle 11342: victim write of line 0100614, which had no update since it was filled: a clean line was written back

The directed test (``+test=late_change``, also in the review run after the
patch) builds the case in every bank, with a lookup and with an update of B,
and counts the writes of X itself. On the frozen RTL (``make eco-frozen``) and
on the routed netlists of both levels (``make eco-frozen-netlist``, with three
successive builds of the top and two of the bank as the build folder held
them) it fails in all eight cases with the same lines::

   ERROR 547.500 ns cycle 439: late change, bank 0, lookup of B: line 0100314 written 1 times to memory, expected 0
   ERROR 1072.500 ns cycle 859: late change, bank 0, update of B: line 0100814 written 1 times to memory, expected 0
   ...
   ERROR 4238.750 ns cycle 3392: late change, bank 3, update of B: line 0102617 written 1 times to memory, expected 0
   BENCH FAIL (8 errors)

The RTL change
^^^^^^^^^^^^^^

An update now marks its line dirty only when no park takes it out in the same
cycle. The tag stage's mark enable gets the term ``!park``, so the parked
update marks the line when it passes the tag stage again on its retry. X is
then judged clean, dropped without a write, and fetched again by the waiting
update (fetched 1).

This keeps the frozen victim choice and removes its wrong writeback, which is
the only part of the case that breaks a rule of the interface. Skipping X's way outright
would save the one read as well, but it needs the lines of the waiting
requests compared with the four tags of the set, or the tag-stage hit of the
request right behind fed into the allocation. The first is far more than the
spare gates beside the tag column, and the second is a late path that covers
only part of the case.

The change needs two existing signals, the mark enable and the decision
stage's ``park``, and two gates in the netlist (see "Layout ECO" below). A
fresh synthesis of the patched bank (``make eco-synth``) keeps 5,478 flops and
gives 22,538 cells, against 22,669 in the bank's own synthesis of the frozen
RTL, because synthesis restructures the logic around the term.

Results
^^^^^^^

==================================  ========================  ========================
Run                                 Frozen                    Patched
==================================  ========================  ========================
``+test=late_change``, RTL          fails, 8 errors, 0.3 s    passes, 0.3 s
``+test=late_change``, netlists     fails, 8 errors, 3.6 s    passes, 4.2 s
run list (12 runs), RTL             not rerun                 all pass, 17 s in all
run list (12 runs), netlists        not rerun                 all pass, 91 s in all
collide, seeds 4 to 400             6 of 397 fail, 7.8 min    0 of 397 fail, 9.5 min
==================================  ========================  ========================

The times are wall times of the four-state simulator with four threads, the
seed sweeps one run after another. The patched netlists are the routed top's
with the ECO'd bank in all four banks (``make bank-eco-netlist``). The review
run stays at about 4 s with the new case in it. The new test and the review
run also pass in the two-state build with the options of ``make
sim-twostate``.

Layout ECO
^^^^^^^^^^

The change is made on a copy of the frozen, routed bank (``make bank-eco``,
``flow/bank/eco.tcl``), with two spare gates of the cluster beside the tag
column. No cell is added, moved or resized, and only the nets whose pins
changed are routed again. Synthesis names its gates and nets afresh in every
run, so the script finds both signals by their structure around registers
that keep their names:

* The mark enable is the last net that every path from ``b1_request_valid``
  to the 256 dirty bits passes. Its cone must read both op bits of
  ``b1_request``, and it must reach no register but the dirty bits.
* Park is the last net on the way from ``b2_request_valid`` back to its own
  input that reads neither the reset register nor ``b1_request_valid``, and
  it must also reach the input of ``b1_request_valid``. Its copies behind
  buffers and inverters are collected with their polarities.

Polarities come from the Liberty functions of the cells on the way. In this
layout the mark enable is the output of an OR4 (``_23544_``) and active low.
Its inputs are the inverted valid bit, the two op bits and the hit term, and
its loads stand about 63 um east of the spare clusters.

Our first plan put an inverter and a NAND2 on the enable's output. Then the
hit term, which comes late from the tag compare, would travel to the spares
and back, and a first version of the script built that way left 22.0 ps of
setup slack at SS. The term goes in on the OR4's valid input instead, which
holds the enable off whenever it is 1. A NOR2 of the inverted valid bit with
park and an inverter behind it drive that pin with
``!b1_request_valid || park``, so only park and the valid bit make the trip
and the hit term keeps its own path. The first plan also named the AND2 ahead
of ``b2_request_valid`` as the park term, but that gate carries the reset as
well. Park is taken from the copy that arrives first (``rebuffer4513``, 822 ps
at SS).

==========================  ======================  ========================================
Instance                    Cell                    Change
==========================  ======================  ========================================
``_23544_`` (mark enable)   ``OR4x2_ASAP7_75t_L``   pin B from the inverted valid bit to
                                                    ``late_change_valid``
``spare_tag_0_nor2x1_2``    ``NOR2x1_ASAP7_75t_L``  inputs from the tie cell to the inverted
                                                    valid bit and park, output
                                                    ``late_change_gated``
``spare_tag_0_invx2_4``     ``INVx2_ASAP7_75t_L``   input ``late_change_gated``, output
                                                    ``late_change_valid``
==========================  ======================  ========================================

``tests/eco_changes.py`` compares the frozen and the ECO'd DEF and counts an
instance once for each addition, removal, move, resize or new connection. It
finds 3 changed instances, 0.011% of the bank's 26,752 instances on signal
nets, against the limit of 3% (Etesian-DIR specification, "Late change").
A copy of the ECO'd DEF with one component in 25 moved by one site fails with
2,863 (10.7%), as ``make bank-eco-changes`` shows each time. The router
rerouted nine nets, the five whose pins changed and four neighbours. The new
net into the OR4 is 74 um long, mostly on M4, and park's copy grew from 3 to
45 um. Detailed routing left no violations, both supply nets are connected,
and the bank's abstract is byte for byte the frozen one
(``make bank-eco-views``).

Timing from the flow's own report at each corner (``make bank-eco-timing``,
the same report on the frozen copy and on the ECO), in ps:

======  ===================  ======  =====
Corner  Figure               Frozen  ECO
======  ===================  ======  =====
SS      worst setup slack     153.1  118.7
SS      worst hold slack       19.9   19.9
FF      worst setup slack     407.0  407.0
FF      worst hold slack       13.7   13.7
======  ===================  ======  =====

No figure has a negative total. The worst setup path at SS now runs from the
miss table through park and the two spares into the dirty bits (from
``build/bank_eco/reports/6_eco_paths.txt``)::

   Fanout    Cap   Slew  Delay   Time   Description
        3   12.2   68.7   38.2  840.3 v rebuffer4513/Y (INVx2_ASAP7_75t_R)
        1    1.4   43.0   30.5  870.8 ^ spare_tag_0_nor2x1_2/Y (NOR2x1_ASAP7_75t_L)
        1   14.5   75.5   38.4  909.2 v spare_tag_0_invx2_4/Y (INVx2_ASAP7_75t_L)
        4    3.1   32.7   87.1  996.2 v _23544_/Y (OR4x2_ASAP7_75t_L)
                   16.5    0.0 1277.8 ^ u_line_state.dirty[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                118.7   slack (MET)

Before the change the worst paths through the enable and through that copy
of park had 172.5 and 175.3 ps of slack.

The equivalence checker proves the ECO'd netlist equal to the patched RTL in
8 s (``make bank-eco-equiv``, the job of the bank's own check with the patched
synthesis as hints). The same job on the frozen netlist ends without an
answer after 276 s of its 300 s budget (``make bank-eco-equiv-frozen``),
because the dirty bits that differ reach a port only many cycles later. It
counts as not equal there, and the new test on the frozen netlists shows the
difference. ``signoff/dir_bank_eco.toml`` holds the ECO's own sign-off
configuration, with the patched sources (``designs/dir_bank_eco.json``), the
patched synthesis and a ``[frozen]`` table that keeps the ports, clock tree,
placement, base layers, pins, pin order and outline of the frozen DEF. Its
partial run (``--only frozen,equiv,rtl,slack,routing,grid``, in
``build/bank_eco/so_partial``) passed all six checks, with 0 cells added,
removed, resized or moved, setup slack 131.3 ps (168.1 ps recorded for the
frozen bank) and hold slack 13.7 ps. A run with ``--only design,bench``
passed too.

Sign-off
^^^^^^^^

In the run of ``make signoff`` for release 1.1 (commit feb9bcc) the ECO'd
bank gave SIGNOFF PASS with 29 checks, the frozen table's seven items among
them (no cell added, removed, resized or moved), setup +131.3 ps and hold
+13.7 ps (``runs/signoff_dir_bank_eco.txt``). The top rebuilt on its views
gave SIGNOFF OPEN with 27 checks passed and only the two ``tool:`` rows open,
setup +49.4 ps, hold +9.5 ps, 196.1 mW (``runs/signoff_dir_top_eco.txt``).
Flat timing of that top with the ECO'd bank's netlist in its four places
gave +29.6 ps setup at SS and +7.5 ps hold at FF in both modes, and its idle
power is 3.4% of full load (run record "make signoff from a clean
checkout").

Two faults stood between release 1.0 and that result:

* The top on the ECO'd bank failed the electrical check in release 1.0 on
  one pin, ``u_bank0/fill_data[66]``, at 322.3 ps against its 319.9 ps limit
  at SS. A 2% slew margin in the top's ECO (commit 5f8a86a) did not mend it:
  the layout tool's extraction of that 4 kOhm net read 276 ps, 14% under the
  limit, where the sign-off's extraction, and OpenROAD's with the platform's
  via resistances, read 322 ps. The net's total resistance and capacitance
  agree within 2% between the two; how the resistors are laid out does not.
  The top's ECO stages now read OpenROAD's SPEF of their start DEF
  (``flow/top/extract.tcl``); on the ECO'd top the first stage then counted
  one slew miss and mended it, and on the frozen top it found none. A
  partial sign-off of both tops in the working folder (electrical and slack)
  passed before the release run.
* ``make flat-timing-eco`` and ``make idle-power-eco`` handed the bank's own
  make rules the ECO's folder, which rebuilt the frozen bank over the ECO'd
  database (final DEF, database and netlist). In release 1.0 this came after
  both ECO sign-offs, but it made that run's flat timing and idle power "with
  ECO" and its hand-off netlist the frozen bank's; in the working folder it
  came earlier, so the slew fix above was first judged on a top built from
  the frozen bank's views. The targets now name the ECO'd bank's netlist
  alone, the bank's rules stop with an error on the ECO's folder, and the ECO
  count, which the hand-off now waits for, fails on an unchanged database
  (each seen to fail once: the error on ``build/bank_eco`` and
  ``build/bank_eco/``, the count on the overwritten working folder and on the
  frozen DEF given as the ECO).

Open
^^^^

* The run list has twelve entries, the sign-off's maximum, so the case also
  runs inside the review run; it is described in the Etesian-DIR
  verification ("The late change"). For the release 1.2 run that follows
  0e802b6, the ECO'd levels' lists run ``+test=late_change`` in place of the
  third collide seed, and the review run no longer calls it.
* An update answered with status 2 for an uncorrectable tag in another way of
  its set also marks its own way dirty without being performed. The same
  unchanged write can follow, and neither the bench nor this change covers it.
* The change makes the choice of the waiting update's way harmless instead of
  barring the way in victim choice (Etesian-DIR specification, "Late
  change").
