Late change to victim choice
============================

The late change (Etesian-DIR specification, "Late change") is about a line
whose update still waits behind a queued writeback when victim choice takes
its way. We found the case in the frozen RTL with random collide runs and
then wrote it as a directed test. The RTL and test change is
``eco/late_change.patch``, which ``tools/eco.mk`` applies to a copy of the
sources, so the frozen database still rebuilds from the sources as they are.
The layout part will be added to this record later.

The case
--------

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
--------------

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
stage's ``park``. In the routed bank netlist the inverted mark enable is net
``_06493_`` (one OR gate with four loads), and the term that is low on a park
is net ``_13838_``, an AND2 that feeds the input gate of the
``b2_request_valid`` flop. Both names come from synthesis and were the same
in the two layout runs of the bank that we looked at. The ECO is an inverter
on ``_06493_`` and a NAND2 of its output with ``_13838_``, which takes over
the four loads, so two gates and no new flop. That ``_13838_`` is the park
term is read from its cone, and the equivalence check of the ECO netlist
against the patched RTL must confirm it. The two nets sit about 40 and 60 um
east of the spare clusters beside the tag column. A fresh synthesis of the
patched bank (``make eco-synth``) keeps 5,478 flops and gives 22,538 cells,
against 22,669 in the bank's own synthesis of the frozen RTL, because
synthesis restructures the logic around the term.

Results
-------

==================================  ========================  ========================
Run                                 Frozen                    Patched
==================================  ========================  ========================
``+test=late_change``, RTL          fails, 8 errors, 0.3 s    passes, 0.3 s
``+test=late_change``, netlists     fails, 8 errors, 3.6 s    after the layout ECO
run list (12 runs), RTL             not rerun                 all pass, 17 s in all
collide, seeds 4 to 400             6 of 397 fail, 7.8 min    0 of 397 fail, 9.5 min
==================================  ========================  ========================

The times are wall times of the four-state simulator with four threads, the
seed sweeps one run after another. The review run stays at about 4 s with the
new case in it. The new test and the review run also pass in the two-state
build with the options of ``make sim-twostate``.

Open
----

* The layout ECO, its timing (``park`` now reaches the enables of the 256
  dirty bits) and the count of changed instances are not done yet.
* The new test is not yet described in the Etesian-DIR verification, and the
  run list still has twelve entries, so the case runs inside the review run.
* An update answered with status 2 for an uncorrectable tag in another way of
  its set also marks its own way dirty without being performed. The same
  unchanged write can follow, and neither the bench nor this change covers it.
