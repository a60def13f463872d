Etesian-DIR verification
========================

The testbench
-------------

We check ``dir_top`` at its ports and nowhere else. The testbench ``dir_tb``
drives the tracker channel, plays the memory controller and the two
neighbouring nodes of the register ring, and compares every response, memory
write and register read with the reference model in ``model/dir_ref_pkg.sv``.
It never looks inside ``dut``, so the same runs serve the RTL, the
synthesized netlist and the final netlist. Both were written from the
Etesian-DIR interface and the specification, not from the RTL.

The bench samples the block's outputs and drives its inputs at the falling
edge of ``core_clk`` (and of ``ring_clk`` on the ring side), so a transfer
seen there takes place at the next rising edge. The core clock period comes
from ``+period_ns``. The ring clock runs at 10 ns with an offset that keeps
its edges away from the core clock's. Traffic comes from the bench's own
random generator, seeded by ``+seed``, so a run gives the same requests in
every simulator.

The reference model
-------------------

The model treats the cache as transparent. Every entry of every directory
line has a 32-bit code word, which changes only when an update writes it or
when the bench flips bits of a line in memory before the block has read it.
The model applies requests in acceptance order, which is the order the
interface gives within a line, so the status and entry of every response are
known when its request is accepted. An update writes its entry with the
reserved bits zero. It rewrites the neighbouring entry of its 64-bit word
(2m+1 for 2m, and 2m for 2m+1) corrected when that entry has a correctable
error, and leaves an uncorrectable neighbour as it was. A lookup changes
nothing. After a core reset every line holds what memory holds. Where a test
has injected a two-bit tag fault, the next lookup or update of the line
expects status 2 with entry zero, changes nothing, and the line again holds
what memory holds.

The check code is built from its definition in Etesian-DIR interface, Check
code: the weight-3 columns, then the weight-5 columns. Every run compares the
resulting check masks with the table there and tries every single and double
error of a few words before it starts.

Each line keeps the images it has had since the oldest one that memory may
still legally hold. A victim write must carry one of these images, no older
than the newest image that an answered request has seen when the write
command is sent, and no older than the line's previous write. The data that
a read finds in memory, once every earlier write to its line has its beats,
must meet the same bound. A fetch that overtakes the write of a dirty copy
therefore fails as it is sent, before any lookup returns stale data.

A line is written back only when dirty. The model counts the updates
accepted for each line, and a write whose data equal what memory already
holds fails when no update of the line was accepted since its previous write
command (or since the core reset). Both conditions are needed. An update
accepted while the old copy of its line is still leaving is applied to the
next copy, so the count alone would blame a legal write, and an update may by
chance write back the value that memory holds.

The memory model starts every line as a hash of its address, coded as valid
code words with the reserved bits zero. It returns a command credit 2 to 8
cycles after each command unless a test withholds it, answers each read
with two beats in either order and interleaved with other reads, and keeps a
read behind every earlier write to its line until that write's beats are in.
Tests set the read latency (20 to 40 cycles unless stated), may give one line
a latency of its own, and may hold the read data of a line until they
release it. The model numbers the commands, so that a test can see whether a
line's write went out before its read.

Checks
------

These checks run in every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Fails when
   * - Response
     - Its id has no outstanding lookup or update, it overtakes an earlier request
       to its line, or its op, status, entry, bank, index or reserved bits differ
       from the model
   * - Fetched flag
     - It is 1 and no read of the line was sent since the last response of the
       line with the flag 0, or it is 0 and the line was not read from memory
       since the core reset
   * - Channel rules
     - ``trk_rsp_valid`` or ``ring_out_valid`` falls, or the data change, before
       the transfer
   * - Unanswered request
     - A lookup or update waits 20,000 cycles
   * - Memory command
     - It is sent without a credit, reuses a slot whose read or write beats are
       outstanding, or fetches a line whose read is outstanding
   * - Write beat
     - No write command waits for it
   * - Victim write and fetch
     - The data break the bound of the reference model above, or a write
       carries a clean line
   * - Ring packet
     - A packet for another node or a response changes on its way, or packets
       leave out of order
   * - Ring response
     - Its status or read data differ from the register model (counters within the
       counts at the request and at the answer)
   * - Ring answer time
     - A local access answered through the handshake (status 0 or 2) is seen
       fewer than 11 of the bench's ring cycles after its packet was taken (the
       ten edges of the handshake, plus the bench's falling-edge sampling)
   * - Core reset
     - ``trk_req_ready``, ``trk_rsp_valid``, ``mem_cmd_valid`` or ``mem_wr_valid``
       is high from the second falling edge after the reset is asserted, or
       ``trk_req_ready`` is high within five cycles of the release
   * - Ring reset
     - ``ring_in_ready`` or ``ring_out_valid`` is high from the second ring cycle
       of the reset
   * - Unknown value
     - A valid, ready or credit output is unknown after the reset has acted, or
       the data of a transfer hold an unknown bit
   * - Root clock gates (RTL only, ``make gate-idle``)
     - In a cycle of the idle run's window, the enable of a bank's root clock
       gate or of the top's steering, merge or line-buffer gate is not 0
   * - Ring handshake (RTL only, ``make ring-phase``)
     - Address, write flag or write data change at a ring edge while
       ``access_request`` is high, status or read data change at a core edge
       while ``access_acknowledge`` is high, or a run checks no edge of either

At the end of every run the bench waits until the block is idle, reads every
register and compares the counters exactly.

Runs
----

Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. Directed tests print a line starting with ``TEST``. The design
review findings and the second review's cases are those of Etesian-DIR design
review.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - What it does
     - Covers
   * - workload
     - 384 working lines (96 a bank) read in first, then a request offered in
       every cycle, of which 48% are lookups and 24% updates of the working
       lines, 4% bursts of two to four requests (updates and lookups) to one
       64-bit word of a working line, 6% hints on a stream of new lines in
       every fourth set, 13% lookups and updates of the last 12 stream lines,
       4% requests that miss on a new stream line, and 1% reserved ops. Memory
       reads return after 24 to 48 cycles and write credits after 2 to 6,
       and ``trk_rsp_ready`` stays high. The figure is measured over 3,000
       cycles after 500 cycles of traffic. The target is the mean of long
       runs, and a single window can fall a few tens of requests short
       (``make workload-windows``). In the release 1.4 run the whole
       run accepted 3,967 requests with 724 memory reads, 384 of them the
       working lines' first fetch, and 98 writebacks of dirty victims, so
       about one request in ten fetches a line and one in 36 evicts a dirty
       one
     - Throughput, power activity, ``FIGURE accepted_per_kcycle``
   * - latency
     - 64 isolated hits (lookups and updates, every bank, some after 400 idle
       cycles), each checked for fetched 0 and ``trk_rsp_valid`` in cycle 9
     - Hit latency of 9, ``FIGURE hit_latency_cycles``
   * - idle
     - Traffic, 2,000 cycles without requests, traffic. Any memory command or
       response in the window fails
     - Idle power window, ``FIGURE idle_start_ns`` and ``idle_end_ns``
   * - core_reset
     - A ring write taken as the core reset is asserted in mid-traffic, ring
       accesses during the reset (status 1), junk read beats, a lookup in the
       first cycle of ``trk_req_ready``, a two-cycle reset pulse, finding 7, and
       ring writes taken 1 to 26 ns before core resets of 2, 8 and 30 cycles
       (status 1, never performed)
     - Reset of the core domain alone, access in the first cycle after it, finding
       7, finding 12
   * - ring_reset
     - Node accesses back to back among heavy ring traffic, a ring reset in
       mid-traffic with ring reads in flight, a ring read presented through the
       reset and taken in its first ready cycle, then hits until the counters pass
       65,536
     - Reset of the ring domain alone, ring order, counter carries
   * - backpressure
     - Lookups in every cycle to one bank and to all banks with
       ``trk_req_ready`` never low, response hold-offs of 50 and 150 cycles in
       mid-traffic (``trk_req_ready`` must fall in the second), 20 misses to one bank with 300-cycle memory, six lines in
       one set, second review case 4, lines evicted dirty and looked up again
       while command credits come one at a time, eight 1,500-cycle fills of one
       bank beside fills of another, slow credits, and 1,000 rounds of burst,
       hold-off and idle, and the same 60-cycle hold-off under 30 back-to-back
       hits in each bank alone (banks 1 to 3 must accept and answer in the
       cycles of bank 0)
     - Request rate, response back-pressure, full miss table, every way
       reserved, fetch of a line queued as victim, line-buffer slots, command
       credits exhausted, credits used in the cycle they return, finding 8,
       case 4
   * - ecc
     - One and two bit errors in entries and check bits of a line, updates of
       their neighbours, eviction and fetch, a single error in every bit of even
       and odd entries of every bank, counters read and cleared, tag fault
       injection of one and two bits (also under a chain of lookups), the tag
       rewrite in every way, a correctable tag met as a fill issues, an
       uncorrectable tag beside a line being fetched, cases 5 and 6, the
       corrected lines read back from the macros once the write buffers hold
       other words, and a fill beside a dirty victim with a tag rewrite parked
       behind the miss (the fill's answer late by exactly the cycles that the
       issue rules give)
     - Correctable and uncorrectable entry and tag errors, cases 5 and 6
   * - review
     - Victim choice in every set, after touches and after fills alone,
       findings 1 to 8 and 12, cases 1 to 6, hint rules and register rules, a
       lookup of a dirty victim one to four cycles behind the miss that chose
       it with the miss in entries 0 to 2 (its parked match makes the way most
       recently used), and a fill beside a dirty victim at offsets -1 to 4 from
       the fill's readiness
     - Design review, victim choice, same entry, same word, same line, hints,
       registers
   * - collide
     - Random traffic on eleven lines in four sets, a fifth of their entries
       starting with bit errors, with random gaps, ready, hold-offs, memory
       latency and credit withholding (``+seed`` 1 to 3)
     - Every outcome where requests meet, at random
   * - models
     - The counterexamples of the protocol models as directed tests, each from an
       empty cache after a core reset, with held reads, latency sweeps and
       withheld credits
     - The rules that each model variant takes out, listed below
   * - ring_refused
     - Case A, with the core domain running: writes to the unlisted registers
       0x20 and 0xFC and a read of 0x20, each answered with status 2 and data
       zero, then SCRATCH read back as 0. Case B, with the core domain held in
       reset: writes to SCRATCH and to 0x20 and a read of SCRATCH, each
       answered with status 1 and data zero, then SCRATCH read back as 0 after
       the reset. Every answer is compared as a whole packet
     - Refused ring accesses (status 1 and 2), writes included
   * - ring_reset_edge
     - The bench plays the previous ring node: it offers packets that pass the
       node (requests for node 7 and responses) and holds each until the node
       takes it. A directed case offers one packet to the idle node with
       ``ring_rst_n`` falling 2 ns before the edge that would take it, and the
       packet must leave once. Then 80 ring resets at phases 0.25 ns apart over
       two ring periods, with packets back to back and the output always
       ready, and 160 at phases 0.125 ns apart with random output stalls and
       reset lengths. Every packet taken leaves ``ring_out`` once and
       unchanged, except those that a reset clears inside the node, no packet
       is taken at a ring edge with ``ring_rst_n`` low, ``ring_in_ready`` is
       low at every such edge, and all 241 resets are seen
     - The ring edge where a ring reset takes hold (Etesian-DIR interface,
       "Reset")
   * - chain_five
     - In every bank, with the line's read held until every request is in: a
       miss and five more requests to one line, lookups and updates in turn
       and back to back, of which the first five are chained (fetched 1) and
       the sixth waits (fetched 0), and a hint and five requests, of which
       four are chained and the fifth waits. No answer while the read is held,
       one read of the line, answers in acceptance order with memory's
       entries, and the updated entries read back
     - Etesian-DIR interface, "Chain full on one fetch"
   * - changes
     - The late-change, status-2, ring_refused, chain_five and ring_reset_edge
       tests one after the other, in one run
     - The tests of the three changes in the sign-off's lists, which allow
       twelve runs
   * - ring phase
     - The workload, core_reset, ring_reset and review runs on the RTL with the
       ring handshake check, each with the ring clock started 0 to 1.125 ns in
       steps of 0.125 ns (``+ring_offset_ns``, ``make ring-phase``). This moves
       the ring edges over one core period, including the phases where they
       meet core edges. Every other run uses 3.3 ns
     - The ring crossing at every phase of the two clocks

The directed cases of the review run, in order, and the three tag cases that
the ecc run adds. Cases that involve the bank run in every bank, because a
fault can sit in one copy only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Test
   * - Victim choice
     - Right after reset, four dirty lines in every set of every bank, their ways
       looked up in a random order, and one miss in each set. The dirty victim
       written to memory must be the way that the 3-bit tree gives (the root
       points away from the last way looked up, each pair away from its own last
       way)
   * - Victim choice after fills
     - After a core reset, four hints to new lines of every set of every bank,
       whose reads return 16 cycles apart in a random order, so that only the
       fills have touched the tree. A miss then evicts the way that the tree
       gives, which is checked by looking up the other three (fetched 0) and
       then the victim (fetched 1). Four more misses evict the clean set, and
       no write may follow
   * - Finding 1
     - Update of entry 2m followed by an update or lookup of 2m or 2m+1 at gaps of
       1, 2 and 3 cycles, idle or filled with requests to another bank, then read
       back
   * - Finding 2
     - Lookup then lookup, hint then lookup and update then update to one absent
       line at gaps of 1 to 3, with exactly one memory read. Chains of four
       requests on every miss entry, twice, all answered with fetched 1. A
       later request to the line of each of the first seven miss entries, which
       finds the line through the miss table alone. Eight requests on one
       fetch, the first four checked for fetched 1
   * - Finding 3
     - Two and then five updates of new lines of one set within the fill latency,
       first in the run, then read back
   * - Finding 4
     - 17 misses to one bank and five to one set with 200 to 300-cycle memory,
       behind them hits of every bank
   * - Finding 5
     - Updates to two words of one data macro, 20 lookups of that macro, read
       back, then a 50-cycle hold-off under 60 lookups
   * - Finding 6
     - An updated line of a full set evicted by four misses starting 1 to 9 cycles
       later, with and without lookups of its macro in every cycle, then the line
       looked up again
   * - Finding 7
     - A line updated in a bank that then idles 400 cycles, a 20-cycle core reset,
       the line looked up in the first cycle after release (fetched 1, data from
       memory)
   * - Finding 8
     - 100 rounds of burst, hold-off and idle (1,000 in the backpressure run)
   * - Finding 12
     - A ring write taken as the core reset is asserted (status 1, not performed),
       and a fill with a one-bit tag error followed by ordinary hits
   * - Case 1
     - Update A, update B of the same macro, a request to another macro, then a
       lookup or an update of the other entry of A, at gaps 1 to 3
   * - Case 2
     - A full set of clean lines, four misses that take every way, and updates of
       the clean lines during the fetches, looked up again afterwards. Four more
       misses then empty the set, and the updated entries are read back from
       memory
   * - Case 3
     - A miss that evicts a dirty line, followed 1 to 4 cycles later by lookups of
       every line of the set. Then, after a core reset each time and with reads
       answered in 2 to 8 cycles, a full set of set 5 with one dirty line in way
       0, 1, 2 or 3 as the victim and clean lines in the other ways. A miss
       evicts it, and a lookup or an update of the victim follows 1 to 4 cycles
       later (fetched 1). The victim must be written once, with its write
       command ahead of its new read, and both entries read back hit
   * - Case 4
     - Nine sets of dirty lines; the block spends its command credits on reads of
       another bank, eight dirty misses get one credit at a time until every fetch
       is out, the fills return, a ninth dirty miss follows and the credits come
       back 300 cycles later
   * - Case 5
     - A one or two bit error in entry 4 or 5 of a word, an update of the other
       entry, and a lookup of the erroneous one 1 to 3 cycles later
   * - Case 6
     - A fill with a two-bit tag error by a hint, then a lookup or an update of
       the line (status 2, entry zero, line dropped) and a lookup that fetches it
       again
   * - Tag rewrite
     - (ecc run) A fill with a one-bit tag error into every way of every bank,
       twice, with tags whose check bits are complements. The replay parks, the
       corrected tag is written back, and a later lookup hits
   * - Rewrite beside a fill
     - (ecc run) A hint leaves a correctable tag in a set whose other line is
       being fetched, and a lookup of the hinted line is offered at 21 offsets
       from the fetch's last read beat, in every bank. At one of them it meets
       the fill as the fill issues. The lookup must hit (fetched 0)
   * - Bad tag beside a pending line
     - (ecc run) In every bank, one line is fetched with a chain of one and
       another with a full chain, both for 1,500 cycles. A hint fills a third
       way with a two-bit tag error, and a lookup of each pending line follows.
       The first joins its chain (fetched 1), the second is parked and hits
       after the fill (fetched 0)
   * - Hints
     - A reserved op and a hint with hints disabled fetch nothing; three hints and
       a late hint to one line fetch it once
   * - Registers
     - ID after a write, unlisted and unaligned addresses (status 2, data zero),
       writes to counters, clearing CORRECTED and UNCORRECTABLE, SCRATCH and
       CONTROL

Protocol model cases
--------------------

The models run prints one ``TEST`` line for each counterexample of the
message model (M1 to M7) and the pipeline model (P1 to P15). The pipeline
model's counterexample of the late change (a retried lookup evicts clean X
while the update of X waits) is the first case of ``+test=late_change`` in the
patch, since the frozen design fails it (see "The late change"). Every case but
P15's first part starts with a core reset, so the cache is empty, and its
lines are new lines of set 5 of bank 0. A full set is made by four lookups,
which fill ways 0 to 3 in order, updates of entry 0 of the lines that must be
dirty, and lookups of the victim's pair partner and of a way in the other
pair, which leave the victim least recently used. A request accepted in
cycle c reaches the bank's issue in cycle c + 3, so the acceptance gaps below
are the gaps that the models used. The response, order and memory checks of
every run apply, and each case adds the checks in the table.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Case
     - Sequence
     - Added checks
   * - M1
     - One way free. Update of C with C's read held, a miss to A 0, 4 or 8
       cycles after C's read command, C's data released, then A's
     - C and A both hit afterwards, and C's update comes back from memory after
       four misses evict the set
   * - M2
     - Full clean set, B the victim. Miss to C with its read held, then an update
       of B, then C's data
     - The update misses (fetched 1) and is answered while C waits, and B hits
       afterwards
   * - M3
     - Full set, A dirty and the victim, reads answered one cycle after their
       command. Miss to C, lookup of A 1 to 4 cycles later
     - A written once, its write command ahead of its read, the lookup fetched 1
   * - M4
     - As M3 with B the victim, after every command credit was spent on reads of
       bank 1 and withheld. One credit goes to C's fetch, B is looked up once C
       is answered, and the credits come back one every ten cycles
     - B written once, its write ahead of its read. The run prints whether B's
       write was still queued when B was looked up (it was)
   * - M5
     - M4 with the credits returned back to back and B's read answered one cycle
       after its command
     - As M4, which holds the memory model to the read-behind-write order
   * - M6
     - Eight hints to new lines of eight sets with their reads held, a ninth miss,
       then the eight reads released together
     - The ninth is answered, and the eight lines hit afterwards
   * - M7
     - Full set, B dirty and the victim, the other three ways reserved by misses
       with held reads. Update of B.1, then a miss to C 1 to 3 cycles later,
       reads answered one cycle after their command
     - B written once with both updates, C present afterwards, B fetched again
   * - P1
     - Update of B.0, then a lookup of B.0 or B.1 at gaps 1 to 3
     - Fetched 0 throughout
   * - P2
     - One way free. Two lookups of C one cycle apart
     - One read of C, both fetched 1
   * - P3
     - One way free. Update of C, a miss to A 3 cycles later, read latency 2 to 8
     - C and A both hit afterwards
   * - P4
     - One way free. Six lookups of C in consecutive cycles, C's read released
       after the sixth is accepted
     - One read of C, the first five fetched 1
   * - P5
     - A clean and B dirty. Update of A.2m, update of B.2m, lookup of A.2m 4
       cycles later, for three macros
     - Both entries read back from the cache and, after eviction, from memory
   * - P6
     - Full set, A clean and the victim, B dirty. Miss to C, update of A one cycle
       later, read latency 1 to 4
     - A.0 read back. The run prints how often A was written and read
   * - P7
     - A dirty, B clean. Update of A.2m, update of B.2m, then a lookup of A.2m two
       cycles later, or a lookup of another macro and then of A.2m, for every
       macro
     - Every entry of A read back from memory after eviction
   * - P8
     - Full clean set, A the victim. Miss to C, update of A two cycles later,
       read latency 1 to 8
     - The update misses (fetched 1), A hits afterwards
   * - P9
     - Full clean set, A the victim. Miss to C with an update of A one cycle
       behind it, and, with the other ways reserved, an update of A one cycle
       ahead of the miss
     - In the second form A is written once and fetched again
   * - P10
     - Full set, A dirty and the victim. Miss to C, lookup of A two cycles later,
       read latency 1 to 7
     - A's write command ahead of its read, the lookup fetched 1
   * - P11
     - Seven sets of dirty lines, command credits spent on bank 1 and withheld,
       eight misses with dirty victims, each given a credit a few cycles after
       acceptance. Lookup of B and update of A one cycle apart, credits returned
       200 cycles later
     - Everything answered and read back. The run prints how many victims of
       bank 0 were held in the top
   * - P12
     - One way free. Hint of C, lookups of C 3 and 5 cycles later, read latency
       1 to 14
     - One read of C, the lookups in order
   * - P13
     - One way free. Lookups of C at gaps 2, 1, 1, 1 and 1 after the first,
       read latency 1 to 14
     - One read of C, all six in order
   * - P14
     - A single error in B.0, and a double error in B.0 of a dirty B, put in
       memory before B is fetched. Update of B.1, lookup of B.0 one cycle later
     - Status 1 (corrected) or 2 from the model, and B.0 as written back
   * - P15
     - First in the run, a miss in every set of every bank. Then a fill with a
       one-bit and with a two-bit tag fault by CONTROL, and a lookup of the line
     - Fetched 1 for every first miss, status 2 and entry zero for the two-bit
       fault

P14 and P15 were written for errors placed in the macros by a backdoor,
which the bench cannot use because it never reaches inside ``dut``. P14
therefore puts the error in memory, and the fill stores the code word as it
arrived, which leaves the data macro in the state the case needs. P15's
first form needs a double error in the tag of an invalid way. No port can
write such a tag, because fault injection acts on fills, and a fill makes its
way valid. The misses in every set before any fill meet the power-up tags
instead. In the two-state build these are zero, which is a valid code word,
and they are random in the four-state simulator and in the gate-level runs,
where some invalid ways start with a double error.

Running the bench
-----------------

``make sim`` runs every entry of the sign-off's list
(``designs/dir_top_800mhz.json``) on the sources in ``build/source/src`` in
the four-state simulator, with memories and registers started at random
values, and ``make sim-NAME`` runs the entries of one test (``make
sim-collide`` runs both seeds). ``make sim-twostate`` builds the bench
two-state as sign-off does and runs every entry. Logs go to ``build/sim``.
The commands themselves are in ``tools/sim.mk``. ``+trace`` prints every
transfer.

Mutation check
--------------

The sign-off mutation check changes one bit of the RTL at a time and runs
every run on it. The "Now" column is the draw of CI and of the release 1.0
run (commit ea6f61d), which are the same draw; the project's working folder
once drew differently. The release 1.1 run (commit feb9bcc) passed the
mutation check of every level too.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Draw
     - Bar
     - First draw
     - At freeze
     - Now
   * - Bank, all modules
     - 26 of 30
     - 25
     - 28
     - 28 (2 more proved equivalent)
   * - Bank, control logic
     - 14 of 20
     - 14
     - 18
     - 20
   * - Top, all modules
     - 26 of 30
     - n.a.
     - 27
     - 29
   * - Top, control logic
     - 14 of 20
     - n.a.
     - 16
     - 17

The directed tests that took the last counts up are in the review,
backpressure and ecc runs and in the ring answer time check:

* A lookup of a dirty victim one to four cycles behind its miss, in miss
  entries 0 to 2, catches way 1 never reported as stopped. The top's
  fetch-against-victim compare hides the early fetch in the data, but the
  parked match moves the way to most recently used, so the difference shows
  in the line that a later miss evicts.
* The fill beside a dirty victim, timed to the cycle, catches the fill
  reading another entry's victim flag and a victim read issued beside a tag
  rewrite. Both only move issue by a cycle or more, and the check holds the
  fill's answer to the exact delay that the issue rules give.
* Reading the corrected lines back from the macros catches a wrong syndrome
  constant. Earlier every lookup after a neighbour's update was served from
  the write buffer, which reports status 0 for any word it forwards.
* The stall in each bank alone catches a returned credit not usable in its
  own cycle, and the ring answer time catches a wrong step of the handshake's
  wait counter.

Six survivors are left, and none is seen at the ports in any run. Three are
proved equivalent, and the other three stand in ``signoff/pending`` with their
reasons:

* Bank 28, bit 1 of the bypass that clears a valid bit in the bank's tag
  stage, and top 102, the park in the tag stage for a request replayed from a
  chain whose line has left the set (coverage never reaches that arm: the two
  lines and one branch that line and branch coverage miss). Both are proved
  equivalent to the golden bank at the bank's ports by ``make
  mutant-proofs``, which Yosys solves. The first proof shows by one-step
  induction, under the bank's port rules (Etesian-DIR interface, "Ports of
  dir_bank"), 169 invariants of the golden bank. Among them, a request behind
  a bypassed clear of way 1 finds that way reserved or meets an uncorrectable
  tag, and the from-chain arm is never taken. The tag macros keep the words
  of one set, which can be any set, so these facts hold in every set, while
  the data macros return any word and each clock gate counts as an enable of
  the flops behind it. Each mutant is then set beside the golden bank with
  the same state when reset ends, and is shown to take the same next state
  in every state that the invariants allow, so the ports agree in every
  cycle. Runs from reset reach both cases (in 16 and 22 cycles), so neither
  fact holds for want of traffic. ``make mutant-proofs-selftest`` requires
  each proof to fail on a change that matters (fills that leave their way
  invalid, bit 1 of the bypass's valid bits stuck at 1, a stopped request
  that no longer parks). On the RTL of commit ea6f61d the proofs took 91, 99
  and 78 seconds on four threads, and they also pass on the late change's
  patched RTL. ``make signoff`` runs both targets after the bank's sign-off.
  Registers that no reset sets are taken as equal in both copies
  when reset ends, and the sign-off's mutation check still counts both as
  survivors.
* Bank 22, the reset value of a miss entry's victim-issued flag stuck at 1,
  is proved equivalent at the bank's ports by ``make mutant-proofs`` in the
  same way, except that the two copies are compared from power-up, because
  the change shows only in reset. The mutant's flag may read 1 where the
  golden bank's reads 0 until the entry's first allocation, and a further
  invariant shows that such an entry never has a pending victim, so the flag
  is never read there. On the RTL of commit 25ab3ab the proof took 178
  seconds (the first two 200 and 149 seconds and the invariants 112 seconds,
  on a machine shared with other runs), and its self-test fails when the
  allocation keeps the flag, and when the mutant's flag must equal the golden
  one. The first two proofs still start when reset ends.
* Top 17, 91 and 101: bank 3's wake, the memory channel's busy term and
  bank 2's victim term in its busy flag, each stuck at 1. They only hold a
  clock gate open (bank 3's, the line buffer's and bank 2's). ``make
  gate-idle`` checks on the RTL that the four root gates and the top's three
  region gates stay closed through the idle run's window. On RTL copies with
  each change the idle run passes and the gate check fails, with the gate
  open in all 2,000 cycles. The check cannot move into the bench, because
  sign-off's design check fails a bench that reaches inside ``dut``, and
  sign-off's mutation check runs only the bench, so the three still survive
  there.

Release 1.3's levels draw other numbers. In the bank's draw (bank ECO2 run
2) the only survivor is 25, the same victim-issued reset value as bank 22.
The top's draw on those banks (``--only`` run of the function checks on
commit 38a5e9c's sources) leaves 18, 91 and 102, the three gate-enable
mutants above, and 103, the chain park of the frozen draw's top 102. ``make
mutant-proofs PROOF_DESIGN=designs/dir_bank_eco2.json`` proves both, and the
bypass survivor, on release 1.3's RTL as well (in the working folder: the
invariants in 421 s, the three mutants in 140, 82 and 86 s on two threads).
No survivor lies in the logic that release 1.3 changes, whose own mutants
``make eco2-mutants`` makes (see "The status-2 fix"). ``make
mutant-proofs`` now runs on release 1.4's sources (the three patches
applied), where the invariants bound a miss entry's count by 5 when a miss
allocated the entry and by 4 when a hint did, and the replay count by 5. It
passes there, and ``make signoff`` runs it with its self-test.

Release 1.4's draws, in the first full sign-offs of its four levels: the
800 MHz bank leaves only 24, the victim-issued reset value again (bank 22
above), and the 1 GHz bank none;
both tops leave 18, 91 and 102, the three gate-enable mutants, and 103, the
chain park (release 1.4 run; the 800 MHz top's first draw in the working
folder left only the first three). On release 1.4's RTL copies with each of the
three gate-enable changes the idle run passes and ``make gate-idle`` fails,
with the gate open in all 2,000 cycles (in all four banks, 8,000 gate cycles,
for the victim term, which a copy of the RTL changes in every bank).

The ring handshake check is kept out of the bench for the same reason, and
the mutation check does not run it either. It was tried on two RTL copies in
the four runs of ``make ring-phase``, at the default offset. In the first the
node's address changes once the acknowledge is seen, and the check fails in
all four runs. In the second the core side reloads its answer on every gated
edge while the acknowledge is high, and the check fails in the workload and
ring_reset runs, where counters move under a read. The bench passes on both
copies, because the access has already been made and a counter read is only
held to the counts at the request and at the answer.

The late change
---------------

Releases 1.2 and 1.3 built the late change and the status-2 fix as layout
ECOs, with sign-off levels of their own. Release 1.4 applies both patches to
the sources and lays the design out anew, so those levels, and the targets
below that build or check them (``make eco-*``, ``make eco2-*``, ``make
bank-eco-netlist``, ``make status-dirty``), are no longer built. They run at
commit ea00a62. Both tests stay in the bench (see "Ring node and miss chain
tests").

The late change's test is part of the patch in ``eco/`` (Etesian-DIR
interface, "Update waiting behind a writeback"). ``+test=late_change`` builds
the interface's case in every bank, with a lookup and with an update of B,
and checks the memory commands of the case's lines in order (read C, write B,
read B and nothing for X), that the update of X has fetched 0 and that X keeps
the update. A second case closes every other way: B's way is stopped, X's
way is barred, and the two others are held by misses of E and F whose reads
the memory holds back. The request to B must send no read until E is
released and must then take E's way, so a later lookup of E misses. It runs
in bank 0 with a lookup of B and in bank 3 with an update of B. Two more
cases run in banks 1 and 2. In the first, an update of E is parked while E is
still being fetched, and E's fill and replay land during the park, so only
the way taken at the fill protects E (E stands in way 0, where a wrong way
bit shows). In the second, two updates wait in retry entries 1 and 2 for
lines in different ways, so that each entry's own way must survive the
other's. The two cases were written for two survivors of the ECO'd bank's
mutation check in ``bank_wait_ways`` (a fill's way bit stuck at 1, and the
kept ways shifted in every cycle), and fail on RTL copies with each.

A fifth case hands a kept way from entry 2 to entry 1. Misses to E, F and G
hold three ways with their reads held back and C takes B's way. A lookup of
B, a lookup of a new line H and an update of E then park together, so the
update is entry 2 and keeps E's miss entry. G's fill lets the request to B
evict G and leave the queue, and the lookup of H parks again at the head
with the update in entry 1. E's fill is released before G's, so that entry 2
takes E's way and hands it over, or after it, so that entry 1 takes the way
itself. H must not take E's way while B, C and F are held, and takes F's way
once F is filled. The case runs in every bank with both orders and with E in
way 0 and in way 3, so a kept way stuck at any value is seen. It was written
for three survivors of the release 1.2 run in the same shift: the ECO'd
bank's 102 (the kept way shifted in every cycle) and the top's 4 and 28
(kept_pending and kept_valid taken over from entry 2 with a term inverted,
in banks 1 and 3). RTL copies with each fail it, and the copy with 102 fails
the first case as well. In the sign-off's own draws, which changed only
kept_way of entry 2 for 102, the earlier cases reached none of the three.
None of them retires the head while entry 2 holds a way, and for 102 we
take it that each bar they need is read through the bypass in the cycle of
its capture, which leaves the stuck register unread (not traced). With
the new case in its own run, the sign-off's function checks on both ECO'd
levels catch all three in ``test=late_change``, and no mutant of
``bank_wait_ways`` survives. This was seen first in the working folder and
then in the release 1.2 run (commit f903d66), whose draws are the same.

The last case is the update that the skip does not cover (Etesian-DIR
interface, "Update waiting behind a writeback"). Eight misses to other sets
of the bank hold every miss entry with their reads, so a miss to Y in the
case's set parks, and an update of X accepted 8 cycles later waits in the
request buffer. After 100 cycles one read is released, Y evicts X, which is
least recently used, and the update fetches X again. The case checks one
read of X, a write of X only when an earlier update made X dirty (and ahead
of the read), fetched 1 for the update, and that X then holds the update. It
runs in every bank with X clean and dirty, and passes on the frozen RTL too,
because the frozen banks behave the same way there.

The sign-off configurations of the ECO'd bank and of the top on it run the
test as a run of its own (``+test=late_change``). The sign-off allows twelve
runs, so their lists leave out the third collide seed of the frozen levels'
lists, which ``make eco-sim`` still runs with the other eleven.

The reference model's clean-write check now counts only the updates that can
have been performed on the copy being written, so in random runs it fails a
victim write whose data equal memory's while an update of that line is
unanswered. On the frozen RTL 212 of the collide seeds 4 to 400 fail with it;
with only the release 1.1 dirty-mark term added to the frozen RTL, all 212
pass. It does not check reads: at the ports a clean X dropped and fetched
again looks the same as an eviction by a request ahead of the update, which
P8 expects, so only the directed test checks that X is not read.

``make eco-frozen`` and ``make eco-frozen-netlist`` require the test to fail
on the frozen RTL and on the frozen routed netlists, with the expected lines
only. There the bench stops at its limit of 25 errors in the case of an update
filled while parked, so the later cases are not reached. Run alone on the
frozen RTL, the handover case fails in every bank and the buffered case
passes. ``make eco-sim`` and ``make bank-eco-netlist`` run it and the whole
run list on the patched RTL and on the ECO'd netlist, where they pass. The
sign-off of the ECO'd bank and of the top rebuilt on it run the patched bench
(run record "Late change to victim choice").

The status-2 fix
----------------

``+test=status_dirty`` covers the erratum of the earlier banks and its fix
in release 1.3 (Etesian-DIR specification, "Status-2 dirty-marking fix").
It comes with the second patch, which also raises the bench's error limit
from 25 to 50 so that every bank is judged on release 1.2, and it is one of
the twelve runs of both release 1.3 benches. Every case runs in every bank:

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Case
     - What it does and checks
     - Release 1.2
   * - clean line
     - Update of clean X beside a double-error tag in another way: status 2, entry zero, X never written.
     - fails, X written once
   * - dirty line
     - X updated first, then the status-2 update and updates of other sets in the next cycles: X written once with the first update's data.
     - passes
   * - after the bad way
     - Status-2 update, then an update of X two cycles later, a lookup and a neighbour update: status 0, forwarded data, X written once.
     - passes
   * - one cycle behind
     - Two updates of X one cycle apart: both status 2, X never written.
     - fails, X written once
   * - two cycles behind
     - The second update is performed: X written once with its data.
     - passes
   * - lookup one cycle behind
     - Lookup of the entry one cycle behind the status-2 update: status 2 and entry zero too, then a read-back of the entry as it was, X never written.
     - fails, X written once
   * - lookup two cycles behind
     - The lookup hits and reads the entry as it was, and so does the read-back. X never written.
     - fails, X written once
   * - mark across a park
     - Update of X parked behind a full chain while a fill with fault injection 2 brings a bad tag into the set: status 2 on its retry, X never written.
     - fails, X written once
   * - tag alias
     - Fault injection 1: T filled, an update of T with tag bit 0 inverted matches T's way as read, parks for the rewrite and misses: T never written.
     - fails, T written once
   * - bypass, same set
     - Update of X, then a miss of the set one cycle behind whose victim can only be X's way: X written back once with the update's data.
     - passes
   * - bypass, other set
     - The same with the update in the next set: X dropped clean, the updated line written once.
     - passes

The reference model holds a line's expected status-2 answers
(``expect_set_fault``), so a dirty line keeps its data through them. On
release 1.2's RTL the test fails with 48 errors, 8 a failing case (``make
eco2-previous``), and the target fails on any other error or count. ``make
eco2-previous-netlist`` holds release 1.2's routed netlists to the same list.
It failed as listed with the 32 errors of the four older cases and has not
been run since the two lookup cases were added. ``make eco2-sim`` runs the test, the
late-change test and the whole run list on the patched RTL, and ``make
eco2-netlist`` on the ECO'd bank's netlist in each bank of the routed top.
``make eco2-mutants`` makes seven mutants of the changed lines (the mark
without ``answer`` or without the op test, the set or way taken from the tag
stage, the bypass removed or without its set compare, the dirty write
addressed by the tag stage's set), and the test kills each. Two of them are
killed by one case only (the bypass cases). An eighth mutant lets the modify
stage take an update answered with status 2 as a write (``b3_update``). It
changes X's word in the write buffer and the macro, so the lookup cases fail,
and so do three update cases (dirty line, after the bad way, two cycles
behind) in their answers and write-backs. A copy in which only the output
stage's rank forwards such an update passes the test, since the request one
cycle behind meets the same bad tag and is answered with status 2. ``make
status-dirty`` keeps the listed miss ``status_dirty`` for the frozen and
release 1.2 levels: the test must fail as listed there and pass on release
1.3.

A mark cannot be seen at the ports until its line is evicted, so the cases
end by evicting the set and count the writes. A second mark on a dirty line
cannot be seen at all. The park in the park case was confirmed only by a
probe in a scratch copy of the RTL, and on release 1.2 the timing cases fail
whatever the timing, since every status-2 update marks its line there.

Ring node and miss chain tests
------------------------------

Release 1.4's patch (``eco/ring_chain.patch``, applied after the two earlier
ones) adds ``+test=ring_refused``, ``+test=ring_reset_edge`` and
``+test=chain_five`` to the bench (see "Runs"). The copy's list runs each of
them alone. The sign-off's lists allow twelve runs, so they keep collide
seeds 1 and 2 and run the five tests of the three patches in
``+test=changes``.
``make source-sim`` runs every run of the copy's list, and the late-change
and status-2 tests, on the patched sources, and each must pass.

``make source-previous`` runs the three tests on release 1.3's RTL (the
first two patches) under the new bench and model. Each must fail, with its
listed lines only and with exactly the listed count:

================  =====  =============================================================
Test              Lines  Listed failure
================  =====  =============================================================
ring_refused      4      the four refused writes, answered with their write data
ring_reset_edge   50     the bench's limit, from ``ring_in_ready`` high or a packet
                         taken at an edge with ``ring_rst_n`` low, a packet taken that
                         never leaves ``ring_out``, packets still waiting after 400 ring
                         edges, and the directed packet lost
chain_five        4      the fifth request after a miss answered with fetched 0, one in
                         each bank
================  =====  =============================================================

The reads of ring_refused and the hint cases of chain_five pass on release
1.3.

The bench runs without delays, so ring_reset_edge shows the gated ready at
work but not the time that ``ring_rst_n`` needs before an edge (Etesian-DIR
interface, "Reset"). ``make reset-arcs`` times that path on the routed top,
and ``make reset-arcs-1ghz`` on the 1 GHz top, with the synchronizer's clear
arcs on (Etesian-DIR specification, "Reset timing"). With the arcs off it
must find no path and fail, and does.

The 1 GHz grade
---------------

The grade runs the released bench unchanged, with ``+period_ns=1.0``; its
sign-offs add that to every run, and the bench, gate simulation, coverage
and mutation checks of both 1 GHz levels run on the grade's sources (the
800 MHz sources with ``grade/1ghz.patch``). The patch changes only the merge
queues (Etesian-DIR specification, "Merge queue entries written on every
response"), and four targets check it besides the sign-offs:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Target
     - What it runs and checks
     - Bad inputs
   * - ``make g1-sim``
     - Every run of the copy's list at 1.0 ns, and the late-change and
       status-2 tests; each must end in BENCH PASS.
       ``make g1-seeds`` adds collide seeds 4 to 100.
     - (the bench's own)
   * - ``make g1-queue-check``
     - ``tests/merge_queue_check_tb.sv`` wraps the bench and watches all
       twelve queues of the top in every cycle after reset: no push without
       a write, no write at full without a pop, no pop from an empty queue,
       in the merge no response left unpushed while its queue holds entries,
       and the count in step with the pointers. Runs: workload,
       back-pressure (fills all four merge queues) and collide seed 3.
     - five copies of the change, each breaking one rule; each must fire
   * - ``make g1-merge-compare``
     - ``tests/merge_compare_tb.sv`` runs the 800 MHz merge (renamed at
       run time from the sources' copy) and the grade's side by side on the same
       random inputs, with each bank's eight response credits modelled and
       stalls of up to about 1,000 cycles, and compares every output in every
       cycle. 8 seeds of 200,000 cycles.
     - five copies; each must differ, and the copy that writes on push only
       (the 800 MHz merge's behaviour) must agree
   * - ``make g1-mutants``
     - Nine mutants of the changed lines, run with the workload, back-pressure
       and collide seed 4 at 1.0 ns.
     - eight must be killed; ``pushed_only`` is the 800 MHz merge's
       behaviour and must survive

What is not checked
-------------------

* In random traffic the fetched flag is only held to the memory reads, as
  above. It is exact in the directed tests that know whether the line is
  present.
* Hit latency is checked in the latency run alone, where hits are isolated.
* Responses of different lines may leave in any order, and nothing checks
  that order or the time a miss takes.
* A hint is only checked not to fetch a line twice, except in the directed
  hint tests. Hints dropped for a full miss table or a lacking credit are not
  told apart from hints that did their work.
* ``MISS_ENTRIES`` is not varied, because the bench overrides no parameter.
  Finding 4 sends 17 misses to one bank, beyond the largest accepted size
  and beyond the eight fill credits.
* Case 4 reaches its state only if the top sends fetches ahead of queued
  victims. The run prints how many of the eight victims were still held when
  the ninth miss came. The top takes fetches and victims in turn, so only one
  is held, and a bank's retry on a returning victim credit is exercised by
  back-to-back dirty misses instead (a bank holds one victim credit).
* A request that finds its line pending through the miss table alone is
  checked for miss entries 0 to 6 only. Seven waiting misses leave a bank one
  response credit, so a later request cannot reach a line in entry 7 or above
  before its fill.
* A dirty line dropped for an uncorrectable tag cannot be made, because
  fault injection corrupts a tag only at a fill. The dropped lines are clean.
* Scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) is held off
  and ``scan_out`` is not read. The data of a ring write's response with
  status 0, ring requests with a nonzero status field, and fault injection
  value 3 are not checked. The refused writes of ring_refused are checked
  with data zero.
* The merge comparison is random simulation, not a proof, keeps
  ``test_mode`` at 0, and compares the data in every cycle only because both
  versions start from unknown values. Every bad copy it caught differed in
  ``trk_rsp_data``; a difference in the control outputs was never provoked.
* Only the back-pressure run fills all four merge queues, so the rule on
  writes at full rests mostly on it.
* That ``trk_req_ready``, ``trk_rsp_valid`` and ``ring_out_valid`` come from
  flops cannot be seen at the ports.
* P6 and the first form of P9 do not end as the pipeline model expects. The
  model judges A dirty because an update of A is in the tag stage when the
  miss chooses A, and writes A back. In the RTL the update reads A's valid
  bit after the miss has cleared it, misses and fetches A again, and A is
  never written. The update still reaches A.0, so no data are lost, and the
  specification asks for the dirty mark only from an update that has passed
  the tag stage. The tests check the data and print the counts.
* P11 reaches its state only if the top holds seven victims of bank 0. Giving
  each fetch its own command credit still lets the top take the queued victim
  in turn, so the run holds one, as in case 4.
* M7 and the second form of P9 need the other three ways reserved. Without
  that, the update ahead of the miss makes its line the most recently used,
  and the miss chooses another victim.
