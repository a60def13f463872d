Etesian-DIR design review
=========================

Before any design work, the plan was reviewed by readers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. Every fault was fixed in the
plan, which the specification now carries, and no requirement was eased.

Each high and medium finding names its own test. ``+test=NAME`` is a run of
the top-level testbench, ``make model`` runs the protocol models, and the
flow runs are named where a finding is physical. In the status column,
"passed" means that every testbench run named in the row passed in the
bench check of the top's sign-off configuration, which ran all eleven runs
in the simulator on the RTL of commit 4664a81, or, for finding 10, in the
top's global route after placement on the second bank abstract. The
protocol models have run since: ``make model`` finds no error in either
model, and each of the 23 variants with one rule switched off finds a
counterexample (Etesian-DIR specification, "Protocol models"). Where a row
names ``make model``, "passed" therefore also means that the variant
without the row's fix failed. The models also cover findings 5 and 6 and
second-review cases 1, 5 and 6. The idle-power run and the floorplan check
have not been run yet, and are marked planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two updates to entries 2m and 2m+1 of one line, a cycle apart. The
       second read the shared word before the first had reached the write
       buffer and wrote the old neighbour back, so the first update was
       lost. A lookup just behind an update saw the old entry.
     - high
     - The modify stage takes the newest copy of the word from B4, then the
       write buffer, which keeps its word after writing it, then the macro
       read.
     - ``+test=review`` (one entry and one word, gaps of 1 to 3 cycles,
       against the reference model), ``+test=collide``, ``make model``
     - passed, testbench and ``make model``
   * - 2
     - Two requests to an absent line in consecutive cycles. The second
       checked the miss table before the first had allocated, so the line
       was fetched twice, filled into two ways of one set, and answered out
       of order.
     - high
     - The pending check also compares with the allocating requests one and
       two stages ahead.
     - ``+test=review`` (lookup then lookup, hint then lookup, expecting one
       memory read and answers in order), ``+test=collide``, ``make model``
     - passed, testbench and ``make model``
   * - 3
     - Two misses to one set soon after reset both took invalid way 0. The
       second fill overwrote the first line and its chained updates without
       a writeback.
     - high
     - Victim choice takes the first invalid way that no miss entry
       reserves, else the least recently used unreserved way.
     - ``+test=review`` (two, then five, misses to one set within the fill
       latency after reset), ``make model``
     - passed, testbench and ``make model``
   * - 4
     - A miss that could not allocate (fifth line in a set with four ways
       reserved, all miss entries in use, no fill credit) had no defined
       action, and holding it in place blocked the replays that would have
       freed it.
     - high
     - Park it, with the younger requests behind it, in a retry queue. Hold
       the bank input, let fills and replays pass, retry, and drop hints.
     - ``+test=review``, ``+test=backpressure`` (full miss table and every
       way of a set reserved, slow memory), ``make model``
     - passed, testbench and ``make model``
   * - 5
     - Updates to two words of one macro, then lookups of that macro every
       cycle. The write buffer never drained and the second word had nowhere
       to go. With the response channel held off, responses already past the
       bank input had no place either.
     - high
     - A scoreboard at the bank input holds a request where the buffer must
       drain first, and every request reserves a response credit there.
     - ``+test=review`` (that sequence, 20 lookups, read-back),
       ``+test=backpressure`` (response hold-offs of 50 and 150 cycles in
       mid-traffic)
     - passed
   * - 6
     - An update to dirty line V waited in a write buffer while reads kept it
       there. V was evicted and L filled into its way, so lookups of L
       returned V's word, which was later written over L.
     - high
     - The victim read takes the newest words and clears the buffered words
       of its {way, set}, hits to V stop once it is chosen, the read waits
       for updates in flight, and the fill clears the buffer too.
     - ``+test=review`` (update V, then a fill into its way at gaps of 0 to 8
       cycles, with and without steady reads of the macro, checking write
       beats and lookups of L)
     - passed
   * - 7
     - An idle bank's root clock gate stayed closed through a core reset, so
       its valid bits survived and the first lookup after reset hit stale
       data.
     - high
     - Reset opens every root gate, and the synchronized reset is held for at
       least four cycles after the gates open.
     - ``+test=core_reset`` and ``+test=review`` (fill a bank, idle it,
       pulse the reset, look the line up in the first cycle after: a miss)
     - passed
   * - 8
     - Response credits returned to a bank while its clock was gated were
       lost, and its next request deadlocked the channel. Victim credits
       failed the same way.
     - high
     - Every credit counter runs on the ungated clock, and a returning credit
       wakes its bank.
     - ``+test=backpressure`` (1,000 rounds of burst, response hold-off and
       long idle, every counter back to its reset value, every request
       answered once), ``+test=review`` (100 rounds)
     - passed
   * - 9
     - The 148 x 109 um bank at 54% left 0.058 um2 per logic cell, below any
       real average. The top's own utilization was 80% or 28% depending on
       how the banks were counted.
     - high
     - Size the bank from its synthesized area at 54%, and report the top's
       own and the whole die's utilization beside the bank's. The bank is
       now 136.9 x 131.8 um at 54.0% (``MISS_ENTRIES`` 8), derived at a die
       ratio of 1.25 because the outline for 1.62 could not be routed (run
       record "Bank data-path band"). The die comes to 336.5 x 271.6 um,
       1.24:1, which misses the outline of about 1.6:1.
     - Flow runs of the bank and the top to global placement with the
       floorplan check, and the die-area goal at RTL freeze
     - floorplan check passed in CI (54.0%); the top's own area 52.7% and the
       die 55.6% (``tests/targets.py`` on the routed top); die outline missed
       (Etesian-DIR specification, Targets)
   * - 10
     - About 1,070 nets of each west bank's fill and victim buses cross the
       east bank on M6. With stock power straps they needed about 100% of the
       tracks.
     - medium
     - One fill bus per row of banks, top power over the banks on M7 with
       only via landings on M6, and fills and victims in two 256-bit beats,
       which the bank's first placement made necessary.
     - Top global route run, recording overflow and M6 use over ``u_bank1``
       and ``u_bank3``
     - passed: 36.0% and 33.2% of M6 used over ``u_bank1`` and
       ``u_bank3`` in the routed top on the final bank (77 and 72 tracks
       over the router's reserved capacity, none over the real one), and
       detailed routing left no marker (run record "Top back end")
   * - 11
     - About 5,000 capture flops at the bank and top boundaries stayed
       clocked while idle, which put idle power at 15 to 16% of full load.
     - medium
     - A clock gate for each wide capture group, enabled by the valid that
       comes with its data.
     - Idle-power run at TT on the activity of ``+test=workload`` followed by
       ``+test=idle`` (2,000 idle cycles)
     - planned
   * - 12
     - A register write taken as the core reset was asserted could be done
       after release yet answered with an error. A tag with an ECC error in
       the one-cycle compare had no outcome.
     - low
     - The write is answered with an error and not done. Tags are compared as
       read, and a request with a bad tag replays after the corrected tag is
       written back.
     - ``+test=review`` and ``+test=core_reset`` (ring write in the cycle the
       reset is asserted), ``+test=ecc`` (fill with an injected tag error)
     - passed

Second review
-------------

A later review worked six more cases through the plan. All six held against
the plan, and each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 32 30 22 12

   * - #
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - Update A, update B (another line in the same macro), a request to
       another macro, then a lookup of A, one a cycle. A is written to the
       macro just as B enters the buffer, after the lookup read the macro, so
       the lookup finds A in neither B4 nor the buffer and returns the old
       entry. An update of A's neighbour there writes the old A back.
     - The word that an update pushes out of the buffer is kept for one more
       cycle in a displaced register, a bypass source after the buffer. Fills
       and victim reads clear it.
     - ``+test=review`` (that sequence, ending with a lookup and with an
       update of the neighbour, then read-back), ``+test=collide``
     - passed
   * - 2
     - Line X is clean in the way that a miss to Y reserves. An update hits X
       during the fetch and sets it dirty, and Y's fill then overwrites it, so
       memory keeps the old X. An update already past the tag stage when X is
       judged clean does the same.
     - A clean victim's valid bit is cleared when its way is reserved. An
       update marks its line dirty in its tag stage, so a victim judged a
       cycle later is dirty, and a victim read waits for any update of its
       way still in flight.
     - ``+test=review`` (updates of X while its way is refilled),
       ``make model``
     - passed, testbench and ``make model``
   * - 3
     - Y takes the way of dirty line X. A lookup of X one cycle later misses
       and fetches it, and the fetch reaches the top before X's victim data,
       so the read overtakes the write and caches the old X.
     - A request to a line under eviction is parked until the victim has
       left the bank. A fetch never leaves the bank before a victim of the
       same line, and the top compares each fetch with every victim it has
       taken.
     - ``+test=review`` (lookups of X one to four cycles after the miss,
       memory model answering in command order), ``make model``
     - passed, testbench and ``make model``
   * - 4
     - All victim credits are in use, the fills come back while the
       controller withholds command credits, and the next miss parks for a
       victim credit. The credits return but nothing retries it, and the bank
       hangs with its input held.
     - Parked requests are also retried when a fill or victim credit
       returns, a miss entry frees or a victim leaves the bank.
     - ``+test=review`` and ``+test=backpressure`` (command credits withheld
       while fills return, which with one victim credit per bank holds one
       victim rather than eight), ``make model``
     - passed, testbench and ``make model``
   * - 5
     - An update of entry 0 checks only entry 0, so B4 carries a flipped bit
       of entry 1. A lookup of entry 1 forwarded from B4 gets a wrong entry
       with status ok, and a two-bit error is also reported ok. The write
       buffer forwards the same way.
     - Both entries of every word read are checked and corrected. Words in
       B4, the buffer and the displaced register are held as they will be
       stored, with a flag on any uncorrectable entry, whose stored bits are
       kept.
     - ``+test=review`` and ``+test=ecc`` (memory returns a line with one,
       then two, flipped bits in one entry, then an update of its neighbour
       and lookups of the entry at gaps of 1 to 3 cycles)
     - passed
   * - 6
     - A request to a set whose tag has two flipped bits waits for a
       correction that can never come. Invalid ways were checked too, and the
       tag macros hold random words at power-up, so most sets would hang the
       first request. With this code 31 of the 64 syndromes are
       uncorrectable, so about 93% of random four-way sets hold such a tag.
     - Only valid ways are checked. An uncorrectable valid tag invalidates
       the way and drops its line, and the request is answered uncorrectable
       with entry zero, unless its own line is being fetched, when it keeps
       its place behind the older requests of that line. A hint is dropped.
     - ``+test=review`` and ``+test=ecc`` (tag fault injection of two bits),
       ``+test=core_reset`` (tag macros not cleared at power-up)
     - passed

Review of the 1.6:1 floorplan
-----------------------------

The bank's one-row floorplan and the top's corner line buffer changed the
architecture after the first full pass, so they got the same review before
the closing runs: one reader with no part in them, given only the
requirements and the changed part of the specification, worked pin and wire
counts, timing across the bank boundary at SS, the top's M6 and the room for
the late change through the new floorplan. Eight findings came back, none
high. The layout runs named in the last column are the top flow and the
bank flow of commit ea6f61d (release 1.0) and their sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - 1
     - At the height of the west macro's lower edge a 5.98 um pin channel
       carries the west macro's 139 wires and about 106 of the east
       macro's, 245 against 218 derated tracks, and the pocket under the
       west macro only widens the mouth downwards (the neighbouring pair
       closes it), so the text's "sideways exit" was wrong.
     - medium
     - Text corrected ("Inside a bank"). The channels stay, because wider
       ones would take the bank under 54% or the die over 1.65:1.
     - The bank's global route lacks 150 tracks after repair, worst 150%,
       in those mouths, and detailed routing leaves no violation; sign-off
       routing passes.
   * - 2
     - The bank's input hold budget (30 ps) leaves out the clock offset
       that the setup budget charges, so an input launched beside the pin
       by a register 40 ps early could arrive at -10 ps.
     - medium
     - None in the budgets: the top's registers and the banks' clock pins
       share one balanced tree, and hold across the boundary is taken from
       flat timing.
     - Flat timing at FF: +9.8 ps hold in both modes, after the top's ECO
       gained its shift pass (run record "Flat timing across both levels").
   * - 3
     - The 10 fF output load of the bank's budgets is short of a west
       bank's east outputs, whose wires to the east strip run 166 um or
       more (about 40 fF).
     - medium
     - None in the budgets: the top's repair buffers those wires, and the
       bank's outputs are timed against the real load flat.
     - Flat timing at SS: +41.4 ps setup in ``func``; the top's sign-off
       passes slew and capacitance.
   * - 4
     - The top's route was not shown clean, the M6 table counted fewer
       crossing nets than the 580 that must cross, and the east strip's
       channel was said to carry all four banks' buses, although they
       meet the strip between the corner macros.
     - medium
     - Text corrected ("M6 over the east banks", "Line buffer and east
       strip").
     - The top's global route after its clock tree lacks 164 tracks after
       repair, and detailed routing leaves no violation; the top's sign-off
       passes routing.
   * - 5
     - The north banks' origin (122.58 um) is not on the top's M4 grid, so
       the script's alignment moves them and the centre channel is not
       exactly 8.1 um.
     - low
     - None: the floorplan script moves each bank by less than a pitch so
       that its pins meet the top's tracks, which the text already says.
     - ``tests/targets.py``: channels of 8.208 and 8.040 um, at most 12.
   * - 6
     - The line buffer was still said to stand on the centre line, and the
       bank's outline was derived for a 44 um east strip while the die uses
       52 um.
     - low
     - Text corrected; the bank keeps the outline derived for 1.6:1 with
       the 44 um strip, which puts the die at 1.628:1.
     - The top's sign-off goals: die 91,490 um2 and 1.628:1, inside both.
   * - 7
     - The outline closes only at 8 miss entries: the 12-entry table would
       need 18,808 um2 of bank, over the goal of 18,600.
     - low
     - The 8 entries are the chosen size ("Sizes of the bank's tables"),
       and the margin left for growth is now stated in "Bank outline".
     - The bank's sign-off: 18,051 um2, goal passes.
   * - 8
     - The "Top needs" figures of the bank port budgets use distances of the
       first floorplan (150 um where the far bank is 166 um or more away).
     - low
     - None; the budgets keep their margins at the new distances (the
       reader's worst case, 376 ps against 550 ps).
     - The top's sign-off slack, and flat timing at SS in both modes.

Review of the late change
-------------------------

The skip in victim choice (Etesian-DIR specification, "Late change") changed
the bank's architecture after sign-off, so it got the same review: one
reader with no part in it, given only the requirements, the changed sections
of the specification and the interface, the RTL change and the ECO's timing
paths at SS. The reader worked the cases cycle by cycle in a simulation of
the bank of their own, with simple models of the macros and the top, against
both the frozen and the changed RTL: every way barred, a reset in mid-park at
seven points, the update bypass, replays mixed with retries, the gated clock,
hints and queues without updates. Those cases showed no deadlock, lost or
duplicated response or wrong data. Six findings came back. The runs in the
last column are those of the run record "Late change to victim choice".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - 1
     - A retry entry took its way once, from the update's tag-stage hit. An
       update of E parked while E was still being fetched kept no way, E's
       fill landed during the park, and the retried request evicted E, which
       the update then fetched again. The same happened when the update's
       tag was being corrected.
     - high
     - The entry also keeps the pending miss entry and takes its way when
       that entry's fill replays, and keeps the way of a corrected tag. The
       first version of this fix never let go of the miss entry, so a later
       miss that reused it moved the kept way; the entry now lets go at the
       fill.
     - ``+test=late_change``, case "update filled while parked" (banks 1
       and 2), fails on the frozen RTL and passes on the patch. The collide
       runs at seeds 4 to 400 with the reference model's unchanged-write
       check failed on the first version (seeds 50, 234, 260 and 386) and
       pass on the patch (397 of 397).
   * - 2
     - An update of X that the bank accepted after the park, and still held
       in its request buffer, is not covered: the retried request evicted X
       and the update fetched X again. The interface said that every
       request behind the parked one kept its line.
     - high
     - Scope stated: the skip covers the updates parked with the request,
       which are the ones the pipeline has looked up. Covering the buffer
       would need its lines compared with the set's four tags. The
       interface and the specification now say so.
     - ``+test=late_change``, case "update of X buffered during the park"
       (every bank, X clean and dirty): one read of X, fetched 1, and a
       write of X only when X was dirty. It passes on the patch and on the
       frozen RTL.
   * - 3
     - The specification claimed that the release 1.1 term keeps the dirty
       bit exact, but an update answered with status 2 for an uncorrectable
       tag in another way still marks its line, which is then written back
       unchanged.
     - medium
     - Claim removed. The fault is an erratum of both releases
       (specification, "Errata") and an open item (``status_dirty``).
     - ``+test=status_dirty`` fails on the frozen and the patched RTL with
       one unchanged write a bank (``make status-dirty``).
   * - 4
     - The skip taps the tag compare that forms the data macros' address,
       and the issue term that enables the tag macros, and the ECO's report
       showed neither those paths nor hold at FF.
     - medium
     - The ECO reports the setup slack at every net that the patch reads
       before and after, buffers each far tap with less than 250 ps of
       slack beside its driver, and the bank's sign-off times every path
       at SS and FF.
     - ECO report and the ECO'd bank's sign-off (setup and hold at SS and
       FF).
   * - 5
     - The term on the dirty mark was said to stay from release 1.1, but
       the patch is against the frozen RTL, which never had it, so it was a
       new cell on the dirty path (worst slack there 172.5 to 155.0 ps).
     - low
     - With findings 1 and 2 settled, the term is not needed (a parked
       update either heads the queue or has its way barred), and the patch
       no longer has it.
     - Collide runs at seeds 4 to 400 without the term: 397 of 397 pass.
   * - 6
     - The specification gave the wrong reason why miss-table chains need
       no skip: a chain's way is reserved only until its fill, not until its
       replays are done.
     - low
     - Reason corrected: after the fill, the chain's replays are issued
       ahead of every retried or new request.
     - Reading of the RTL (``bank_miss_table``, issue priority).

Review of the status-2 fix
--------------------------

The fix of the erratum (Etesian-DIR specification, "Status-2 dirty-marking
fix") got the same kind of review. One reader with no part in it was given
only the specification, the interface and the change (the RTL diff and the
changed text of both documents, in the first version, which gated the tag
stage's mark with the uncorrectable flags) and worked the cases on paper,
cycle by cycle: the update's stages with a bad tag in another way, a status-2
update beside updates of the same line one and two cycles apart, beside a
fill into the same set, a tag correction, a victim choice and the replays of
a chain. No simulation was run for the review itself. Nine findings came
back. Two of the high ones rested on what the flags are and when the decision
stage reads them, which the documents did not say, and the RTL answers them.
The third medium finding, and the timing of the first version, led to the
fix that was built: the mark moved to the decision stage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - 1
     - If the uncorrectable flags counted invalid ways, a bad word left in a
       way after its invalidation (or after power-up) would hold back the
       mark of a later update that is performed, and the update would be
       lost.
     - high
     - No fault: the flags count valid ways only (``b1_tag_uncorrectable``
       is qualified by the valid bit), which the specification now says.
       With the mark in the decision stage it is set by ``answer`` alone.
     - Equivalence of the ECO'd bank with the patched RTL; every run of the
       sign-off's bench.
   * - 2
     - The bad way is invalidated at the edge that ends the tag stage of the
       update behind. If the decision stage judged that update on the new
       valid bits, it would be performed but unmarked.
     - high
     - No fault: the decision stage acts on the flags registered from the
       tag stage, so the update behind is answered with status 2 too. The
       specification now says so, among the outcomes that must not change.
     - ``+test=status_dirty``, update one cycle behind the status-2 update
       (every bank).
   * - 3
     - An update marked on a pass that parked (a correctable tag elsewhere in
       the set, or a park ahead of it) could be answered with status 2 on its
       retry, after a fill with fault injection 2 brought an uncorrectable tag
       into the set, and its line was written back unchanged.
     - medium
     - The mark moved to the decision stage and is set only for an update
       that is performed (``answer``), with a bypass into the tag stage's
       read of its set for the request behind.
     - ``+test=status_dirty``, mark across a park (every bank); fails on
       release 1.2's RTL.
   * - 4
     - The left-over case of a tag whose single error makes it read equal
       to the request's tag was described inexactly, missing from the Errata
       and reachable at will with fault injection 1.
     - medium
     - Mended by the same move: a line is marked only by a performed update.
       The Errata and the specification describe it as one of the three
       cases that release 1.3 mends.
     - ``+test=status_dirty``, tag alias under fault injection 1 (every
       bank); fails on release 1.2's RTL.
   * - 5
     - "A line that was dirty stays dirty and is written back once" is wrong
       when the uncorrectable tag is in the line's own way, which drops the
       line.
     - medium
     - Both documents now say "when the uncorrectable tag is in another
       way".
     - ``+test=status_dirty``, dirty line beside the status-2 update: one
       write with the earlier update's data (every bank).
   * - 6
     - Stale text: the tag check "only registered", the models' choice
       "equivalent to marking it in the tag stage", the late change's "one
       other case", the dropped-chain argument, "replay" for a retry, the RTL
       comment.
     - low
     - Each corrected for the decision-stage mark.
     - Reading of the documents.
   * - 7
     - The pipeline model was not run again, and no result of the new test
       was given.
     - medium
     - ``make model`` was run on this release's sources and passes. The
       model already marks on the performed update ("Choices made in the
       models"). The test results are in the run record.
     - ``make model``; run record "Status-2 dirty-marking fix".
   * - 8
     - No slack was given for the new path from the tag check into the dirty
       bits.
     - low
     - That path missed setup at SS by 264 ps in the first layout ECO,
       which is why the mark moved. The ECO now reports the slack into the
       dirty bits and into ``b2_line_dirty`` at SS and FF, and the ECO's
       changed cells do not touch the compare's path to the data macros.
     - ECO report and the bank's sign-off (setup and hold at SS and FF).
   * - 9
     - The documents did not say that a status-2 update is never a bypass
       source for the request behind it.
     - low
     - Stated in "Modify and output stages" (an update answered with status
       2 writes no word).
     - ``+test=status_dirty``, lookups one and two cycles behind the
       status-2 update (every bank): the first is answered with status 2
       too, so the output stage's rank is never reached, and the second and
       a later read-back find the entry unchanged. ``make eco2-mutants``
       kills a copy in which the modify stage takes the update as a write.

Review of the 1 GHz merge-queue change
--------------------------------------

The 1 GHz grade's one RTL change (Etesian-DIR specification, "Merge queue
entries written on every response") got the same review as the ECOs. One
reader was given only the specification, the interface and the patch, and
worked these cases on paper, cycle by cycle, with the count, both pointers,
push, pop, write and the entry written in each cycle: a response that goes
straight to T2 with its queue empty, one queued while the merge is busy, one
arriving in the cycle its queue pops, a tracker stall until the bank has used
all eight response credits and its release, two banks responding in the same
cycle, and the steering and fetch queues, whose write is their push. In each
the ports and every value read from a queue were the same as before. No
simulation was run for the review itself. Eight findings came back, none of
them a functional fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by, result
   * - 1
     - The claim that nothing at the ports changes rests on the cases
       worked by hand.
     - none
     - Compare the ports of both versions cycle by cycle.
     - ``make g1-merge-compare``: release 1.3's merge and the grade's side
       by side, same random inputs with the banks' credits modelled, every
       output in every cycle, 8 seeds of 200,000 cycles: equal. Five bad
       copies of the change each differ within 19 cycles.
   * - 2
     - The queue's new rules (a push comes with a write, a write at full
       only with a pop) are a comment, not a check.
     - low
     - Check the rules in the whole design, in every cycle.
     - ``make g1-queue-check``: all twelve queues of the top watched in the
       workload, back-pressure and collide runs at 1.0 ns: clean; five bad
       copies each break their rule. The RTL keeps no assertions, as
       before.
   * - 3
     - Another user of the queue with ``write`` left open would lose its
       data.
     - high if such a user exists
     - Connect ``write`` in every instance.
     - The queue has three users (merge, steering, memory channel), all
       connected by name in the patch; the whole bench passes at 1.0 ns
       (``make g1-sim``).
   * - 4
     - Every response now clocks one 43-bit entry, not only a queued one.
     - low
     - None needed; measure it.
     - Idle power of the 1 GHz top, run record "Speed grade at 1 GHz".
   * - 5
     - The specification still described the entry gates as opened by a
       push.
     - low
     - Describe the grade's write in its own section, since the 800 MHz
       part keeps the push.
     - Specification, "Speed grade at 1 GHz".
   * - 6
     - The T2 and T3 data gates also take ``trk_rsp_ready`` in their enable
       and are not changed.
     - medium
     - Read their paths at 1.0 ns.
     - They met setup in the routed top, sign-off and flat timing at SS
       (run record "Speed grade at 1 GHz").
   * - 7
     - ``rsp_valid`` now drives the eight entry gates of its queue directly,
       on a net from a bank output.
     - low
     - Read the slews and the paths from ``rsp_valid`` at 1.0 ns.
     - Sign-off electrical and timing checks of the 1 GHz top.
   * - 8
     - A register-matched equivalence check of the merge against release
       1.3 cannot pass, since unread entries hold other values.
     - low
     - Check the grade's netlist against the grade's RTL only, and cover
       the merge by the port comparison.
     - Sign-off equivalence of both 1 GHz levels against the grade's RTL;
       finding 1.

Review of the ring node and miss chain fixes
--------------------------------------------

The three fixes of release 1.4 (specification, "Register ring node" and
"Miss table"; the patch ``eco/ring_chain.patch``) were read by one reader who
had no part in them, with the specification, the interface, the top's
constraints, the patch and the patched sources. The reader worked the chain
at exactly five requests (count, write index, replay index and release), a
request that chains in the cycle of the fill, entries allocated by a hint
and by a miss, the park and retry of a sixth request, an ECC drop of a
replaying chain of five, the refuse and answer paths of the ring node, the
ring reset at every phase of ``ring_clk``, ``ring_out_valid`` at the reset
and the new AND in test mode, and ran the bench on a copy with two added
cases and cover lines. Every case of the miss table and of the refused
answers came out as required. Three findings came back.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by, result
   * - 1
     - With real delays a packet can still be lost: when ``ring_rst_n``
       falls less than the node's reset-to-ready delay plus the previous
       node's own ready path before an edge, the previous node still reads
       ready high there (shown with 0.2 ns of delay and the reset 0.1 ns
       before the edge; 0.3 ns passes).
     - medium
     - State the window. Asserting ``ring_rst_n`` in step with
       ``ring_clk``, as the constraints time it, closes it.
     - Interface, "Reset", and the integration notes' reset section.
   * - 2
     - The timer follows a flop's asynchronous clear to its output only
       when told to, so the path from ``ring_rst_n`` through the
       synchronizer to ``ring_in_ready`` is not timed by the layout or the
       sign-off, and neither are the core reset's paths behind its
       synchronizer.
     - medium
     - Time the ring path with those arcs on in a check of our own, and
       say in the constraints which paths stay untimed and why.
     - ``make reset-arcs`` (and ``reset-arcs-1ghz``): the path meets its
       bound, and the same run with the arcs off finds no path and fails.
       The core side's paths stay untimed, stated in the top's SDC files
       and the specification.
   * - 3
     - Text left stale: ports said to go straight to or from a flop,
       ``ring_out_valid`` said to be low during the reset, the protocol
       models' chain, the interface row's heading, the integration notes'
       reset bounds, and the test plan without the new tests.
     - low
     - Correct each.
     - Specification, interface, integration notes and test plan.
