Etesian-DIR specification
=========================

The design
----------

A memory home agent keeps the coherence state of every 64-byte memory line
in DRAM, beside the data, and reads it on every coherent request. Etesian-DIR
is a cache of that directory. It holds recently used directory entries on
chip, so that most lookups and updates of the tracker are answered in a few
cycles instead of a DRAM access, and it prefetches directory lines on hints.
A processor has eight of these caches, one per memory controller. The scheme
follows the directory cache that sits in front of the in-memory coherence
tags of a large ccNUMA server ("ccNUMA architecture as implemented by Sun
Microsystems", section "Cache coherence"), and the entries follow the
snoop-filter entries of a scalable server chipset, which hold a presence
vector with one bit per node, the state M/E, S or I, and ECC bits ("Intel 870
scalable server components", sections "Scalability Port Switch" and "Error
detection and handling"). That chipset also interleaves its snoop filter over
four units by address, as we do with our banks.

The block is ``dir_top``. It contains four copies of the hardened bank
partition ``dir_bank`` (``u_bank0`` to ``u_bank3``) and the top's own logic:
steering and response merge on the tracker side, a 64-line buffer and the
memory-channel logic on the memory side, and a node of the register ring.
Each bank is four-way set associative with 64 sets, so it holds 256
directory lines of 16 entries. The whole block holds 1,024 directory lines,
which cover 16,384 memory lines (1 MiB of memory).

The tracker sends three kinds of request, one per cycle at most:

* A lookup returns the entry of one memory line.
* An update writes a new state, presence vector and owner into the entry and
  returns the entry as it was.
* A hint asks for the directory line to be fetched into the cache ahead of
  use. It gets no response.

Take a lookup of memory line address ``0x0001_2345``. Bits 3:0 give entry 5
of its directory line, bits 5:4 give bank 0, bits 11:6 give set 13, and bits
31:12 give the tag ``0x00012``. The directory line address is ``0x0001234``.
Bank 0 reads the four tags of set 13, finds the line in one way, and reads
data macro 2, which holds entries 4 and 5 of every line. Entry 5 is checked,
formatted and returned to the tracker nine cycles after the request was
accepted. If no way holds the line, the bank allocates a miss entry, the top
reads the directory line from memory into its line buffer, and the bank
writes it into the chosen way and then replays the lookup.

The ports, formats, registers and everything that can be seen at them are
given in the Etesian-DIR interface. This document describes how the block
produces that behaviour, how it is built and how big it is. Figures marked
"estimate" rest on the planned cell counts or on the SRAM macros'
typical-only Liberty, and are replaced as synthesis and extraction give real
ones.

Formats
-------

The request, response, entry, check code, tag code word, ring packet and the
bank's port formats are defined in the Etesian-DIR interface (sections
"Request format", "Check code", "Response format", "Register ring packet" and
"Ports of dir_bank"). Three internal layouts are added here.

Data macro m of a bank holds entries 2m and 2m+1 of every line, at address
{way, set} (way in address bits 7:6). The 64-bit word is {entry 2m+1, entry
2m}, each a 32-bit code word, which is exactly bits 64m+63 to 64m of the
512-bit line with entry 0 in bits 31:0. Beat 0 of a fill or a victim
therefore carries the words of macros 0 to 3 and beat 1 those of macros 4 to
7, each unchanged.

Line-buffer macro 0 holds beat 0 (entries 0 to 7) and macro 1 holds beat 1
(entries 8 to 15) of every slot, at address slot. The 256 bits have the
layout of ``mem_rd_data`` and ``mem_wr_data``.

A miss entry holds the line (tag and set), the reserved way, whether a
dirty victim must leave that way first and the victim's tag, whether the
fill has arrived, and a chain of up to five requests, each with its op, id,
index and new entry data, in arrival order. An entry allocated by a miss
starts its chain with the missing request and takes four later ones, so the
chain is full at five. An entry allocated by a hint starts with an empty
chain and is full at four.

Bank pipeline
-------------

Hit path
^^^^^^^^

The hit path is fixed cycle by cycle. Cycle 0 is the cycle of the transfer
on the tracker channel. Every register below captures at the end of the
cycle on its line, and the work listed is done in that cycle.

=====  =====================  =============================================================
Cycle  Register at its end    Work in the cycle
=====  =====================  =============================================================
0      T0 (top input)         port to flop
1      T1 (top steer)         bank select, per-bank credit check and queue
2      B0 (request buffer)    flight from the top to the bank's pins
3      B1 (tag stage)         issue: choose the work, set to the tag macros, miss match
4      B2 (decision stage)    tag compare, {way, set} to one data macro, tag check
5      B3 (modify stage)      decision, data macro output, check and correct both entries
6      B4 (output stage)      newest-word bypass, update and encode, response
7      T2 (top merge)         four bank responses to one
8      T3 (top output)        ``trk_rsp_valid`` is high in cycle 9
=====  =====================  =============================================================

We name the bank's stages by the cycle that a request spends in each: the
issue (cycle 3), the tag stage (cycle 4), the decision stage (cycle 5), the
modify stage (cycle 6) and the output stage (cycle 7). ``rsp_valid`` and
``rsp_data`` come straight from the output stage, so a hit that finds the
request buffer empty is answered at the bank's pins in cycle 7 and leaves
the top in cycle 9, one cycle inside the bound of 10.

Every output pulse of the bank comes from a flop. All but ``victim_valid``
last one cycle:

================  ==========================================================
Output            High in the cycle after
================  ==========================================================
``req_credit``    a request leaves the request buffer for the tag stage
``rsp_valid``     its request's modify stage (cycle 7 for a hit)
``fetch_valid``   an allocation in the decision stage
``victim_valid``  a victim read in the decision stage, and in the next cycle
                  (``victim_beat`` 0, then 1)
``fill_done``     the cycle in which the fill is written
================  ==========================================================

The pipeline never stalls behind the issue. Every hold happens at the issue,
and a request that cannot finish in the decision stage is taken out of the
pipeline (parked) rather than held there. Because the stages behind the issue
always advance, the scoreboard and the pending check below can count cycles
exactly.

Issue
^^^^^

One operation leaves the issue per cycle. The sources, highest priority
first, are:

1. a tag rewrite after a correctable tag error,
2. a victim read of a dirty line,
3. a fill,
4. a replay of a request chained on a fill,
5. a parked request from the retry queue,
6. the oldest request in the request buffer.

A source goes when no higher one is able to go. Requests (sources 4 to 6)
also wait while a victim read or a fill is ready but held by the scoreboard,
so that the buffer it waits for can drain, and a replay that is held keeps
retries and new requests back. Which request source is next is decided from
flops alone, so that its set index reaches the tag macros early. The cycle
after a fill issues is left empty, because the fill writes its tag in that
cycle. A victim read does not issue in the cycle after another one, because
each victim occupies the victim pins for two cycles. When a second victim
read is ready then, that cycle stays empty too. With the single victim credit
of the interface a second victim cannot be read that early, but the rule
keeps the victim register safe if the bank is given more credits.

A request reads all four tag macros at its set, and so does a hint. A lookup
or update taken from the request buffer reserves a response credit at the
issue and waits while the bank holds none. The bank holds eight, one for
each place in the top's response queue for that bank, so a response never
waits inside the bank. Retries and replays already hold their credit. When a
request leaves the request buffer, ``req_credit`` is high in the next cycle.
In the same cycle the line {tag, set} is compared with every miss entry, and
the match vector goes with the request.

Tag stage
^^^^^^^^^

The four tag code words arrive 218 ps after the edge. Each is compared with
the request's tag, and only ways whose valid bit is set can match. The
matching way forms the data-macro address {way, set} for macro index[3:1],
and that macro's chip enable is the match itself. Nothing else sits in this
path. The tag check of all four words runs beside the compare and is only
registered.

Until release 1.2, an update that matched a way marked the line dirty at the
end of this cycle. From release 1.3 the decision stage marks it, once the
update is performed (see "Status-2 dirty-marking fix"). Either way a victim
judged in the next cycle already sees the mark. The stage also reads the
valid, dirty and LRU bits of its set as they will be after this edge's
writes, the decision stage's dirty mark included, and the reserved and
stopped ways of the set, so that the decision stage needs no second look-up.

Decision stage
^^^^^^^^^^^^^^

The data macro's word arrives and both of its entries are checked and
corrected, whichever one the request wants. The request then gets exactly
one outcome. The rules apply in this order, and a hint is dropped wherever a
lookup or update would be parked:

==============================================================  ===============================================
Condition                                                       Outcome
==============================================================  ===============================================
replay of a chain whose line was dropped                        answered status 2, entry zero
uncorrectable tag in a valid way, line not pending or a replay  those ways are invalidated, answered status 2,
                                                                entry zero (hint dropped)
uncorrectable tag in a valid way, line pending (no replay)      those ways are invalidated, then chained or
                                                                parked by the pending rules below
a valid way of the set holds a correctable tag                  parked, corrected tag rewritten (hint dropped
                                                                without a rewrite)
match on a way stopped for a dirty victim                       parked until the victim leaves
match on an unreserved way                                      hit, goes on to the modify stage (hint dropped);
                                                                an update marks its line dirty (release 1.3)
match on a reserved way, or no match                            treated as a miss, rules below
replay without a hit                                            parked (not expected to happen)
line pending, entry still waiting, chain not full               chained (hint dropped)
line pending, entry filled or chain full                        parked until the fill and its replays end
line absent, entry, way and credits available                   entry allocated, fetch sent
line absent, anything lacking                                   parked
==============================================================  ===============================================

A match on a reserved way belongs to a line that has just been chosen as a
clean victim, so the line is already gone. Allocation needs a free miss
entry, an unreserved way, a fill credit, and a victim credit when the chosen
way holds a dirty line. The LRU tree is updated for every request that
matches a way here, parked or not, since it only guides replacement. A
request that parked on a full chain hits when it is retried, so its fetched
flag is 0.

Modify and output stages
^^^^^^^^^^^^^^^^^^^^^^^^

A request reads its macro before the updates just ahead of it have written
their words, so the modify stage takes the newest copy of its 64-bit word, by
this rank:

1. the output stage, when it holds an update of the same {macro, way, set},
2. the write buffer of that macro, when it holds the word,
3. the word displaced from that buffer in the previous cycle,
4. the word read from the macro, checked and corrected in the decision
   stage.

Forwarded words have been written back, so a corrected entry in them reports
status 0 from then on, while an uncorrectable entry keeps status 2 through a
flag that travels with the word. A lookup answers the selected entry. An
update answers the entry as it was, encodes {4'b0000, new state, presence,
owner} into its half of the word, and keeps the other half as selected. The
neighbour is therefore written back corrected when it had a single error,
and with its stored bits unchanged when it was uncorrectable. Answers with
status 2 from the decision stage carry entry zero and change nothing. An
update so answered writes no word, so it is never a source for the ranks
above.

The output stage drives ``rsp_valid`` and ``rsp_data`` in the format of the
Etesian-DIR interface (section "Ports of dir_bank"). The fetched flag is 1
for a request answered from a replay of its chain. An update's word moves
into the write buffer of its macro at the next edge.

Write buffer and scoreboard
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each data macro has a one-word write buffer with its {way, set}, the word and
an uncorrectable flag per entry. The buffer writes its word into the macro in
any cycle in which the tag stage holds no lookup or update of that macro, no
fill and no victim read. The macro's chip enable is low in a cycle with
neither a read nor such a write. After the write the word stays in the
buffer as a bypass source until the next update of that macro replaces it.
The replaced word is kept for one more cycle in a displaced-word register,
one for the whole bank, since only one word enters the buffers per cycle.

A read that starts in cycle t sees every write up to edge t+1 and reaches
the modify stage in cycle t+2. A word written later is either still in the
buffer then, or was replaced at edge t+2 and is the displaced word. One cycle
of displaced word is therefore enough, provided that a word is never
replaced before it has been written. For example, take update A, update B
(another line, same macro), a request to another macro and a lookup of A,
accepted in cycles 0 to 3. A is written at the end of cycle 8 as B enters
the buffer, and the lookup read the macro at the end of cycle 7, so in its
modify stage (cycle 9) only the displaced register still holds A.

The scoreboard at the issue guarantees that no word is replaced unwritten.
An update in the modify stage in cycle t enters its buffer at edge t+2, so
the buffer must not hold an unwritten word in cycle t+1, or must write it in
cycle t+1. The rule is this. In cycle t the issue holds any operation that
reads macro m in cycle t+1 (a lookup or update of macro m, a fill or a victim
read) when the modify stage holds an update of macro m and the buffer of
macro m will hold an unwritten word in cycle t+1, either because the output
stage holds an update of macro m, or because the buffer holds an unwritten
word that is not written in cycle t.

A held operation loses one cycle. Back-to-back updates to one macro, or an
update followed by reads of that macro every cycle, therefore cost at most
one cycle each. Other macros are not affected.

A fill clears every buffered and displaced copy of its {way, set}, so that
no word of the old line is forwarded to the new one or written over it. A
victim read does the same, which saves the write of a dead word.

Miss table
^^^^^^^^^^

The miss table has ``MISS_ENTRIES`` entries (8 by default, 8 to 16
accepted).

================  ====  ===========================================================
Field             Bits  Meaning
================  ====  ===========================================================
valid             1     entry in use
tag, set          26    line being fetched
way               2     way reserved for the fill
victim pending    1     a dirty victim is in this way and has not left the bank
victim issued     1     its victim read has been issued
victim tag        20    tag of that victim
filled            1     the fill has been written and the chain is replaying
seeded            1     allocated by a miss, whose request is first in the chain
count             3     requests chained, 0 to 5
chain             5x36  op, id, index and new entry of each chained request
================  ====  ===========================================================

An entry reserves its way from allocation until its fill is written. A way
is stopped while it is reserved and its dirty victim has not left. The entry
number goes out with the fetch (``fetch_data`` bits 3:0) and returns with
the fill. ``fetch_valid`` is high in the cycle after the allocation, and the
fill credit is spent then.

The line match at the issue sees the table as it is then, but two requests
ahead may still allocate before this one decides: the one in the tag stage
and the one in the decision stage. Instead of comparing with those two
directly, the match vector is corrected at each allocation. When the
decision stage allocates entry e, the requests in the tag stage and at the
issue get bit e set exactly when their line equals the allocated one. Every
change of an entry's line happens at an allocation, so the vector that
reaches the decision stage is exact once it is qualified with the entry's
valid bit. For example, two lookups of an absent line in cycles 3 and 4 send
one fetch, and the second is chained behind the first.

Victim choice
^^^^^^^^^^^^^

The victim is the first invalid way that no entry reserves, else the least
recently used of the unreserved ways. The LRU tree has three bits per set.
Bit 0 points at the less recently used half (0 for ways 0 and 1), bit 1 at
the less recently used of ways 0 and 1 (0 for way 0), and bit 2 likewise for
ways 2 and 3. Using way w turns every bit on its path away from w. When the
half that bit 0 points at has no unreserved way, the other half is taken,
and within a half a reserved way gives way to its partner. With no
unreserved way the request is parked. The tree is reset to zero and is
updated by fills and by tag-stage matches.

A clean victim is dropped at allocation: its valid bit is cleared at that
edge. Its line is then simply absent, and a later request to it misses and
fetches it again, which is safe because memory holds the same entries. A
dirty victim stays valid until its line is read out, and its way is stopped
until the victim leaves the bank (see below). Requests that match a stopped
way are parked until then.

Dirty victims
^^^^^^^^^^^^^

A victim read issues in the cycle after its allocation unless the scoreboard
holds it. It reads all eight data macros at {way, set} in its tag stage. In
the decision stage each word is replaced by its buffered or displaced copy
when one exists, and the line with {victim tag, set} goes into the victim
register. The register is split by row, like the macros. Its north half
holds macros 0 to 3 (entries 0 to 7) and is sent as beat 0, and its south
half holds macros 4 to 7 (entries 8 to 15) and is sent as beat 1.
``victim_beat`` selects the half that drives ``victim_data``, so the two
beats go out in the two cycles after the decision, with ``victim_line`` held
in both. The victim credit was spent at allocation, so a victim costs one
credit for its two beats.

=====  ==========================================================================
Cycle  Victim of a line decided in cycle t
=====  ==========================================================================
t      decision stage, words merged with the write buffer
t+1    beat 0 on the pins, valid bit clear, way still stopped, retry event
t+2    beat 1 on the pins, the earliest decision that misses on the line
t+3    earliest fetch of the same line
=====  ==========================================================================

The valid bit is cleared at the edge that loads the victim register, but the
way stays stopped, and the fill of its entry stays held, for one cycle more,
until beat 0 is on the pins. A request that read its tags before the valid
bit was cleared therefore still finds the way stopped, is parked, and is
retried by the victim leaving. Without that extra cycle, a request in the tag
stage in cycle t would miss in cycle t+1 and send its fetch in cycle t+2,
together with beat 1. With it, the bank sends a fetch for the line no earlier
than the cycle after beat 1, so the top has the whole victim before it sees
the fetch.

No update of the victim line is before the write buffer when its read reaches
the decision stage. The requests behind the allocating one are stopped at the
decision stage, so no update of the line commits after it. An update that
committed before it was in the modify stage or later when the line was
allocated, so it has reached the write buffer before the victim read, which
issues no earlier than the next cycle, reaches the decision stage. Entries are
not corrected on this path. Words go out as stored, so a stored error reaches
memory unchanged and is found again at the next fill.

A request to the line now misses and fetches it. Its fetch leaves the bank
after the victim, and the top holds a fetch behind any victim of the same
line, so the read returns the evicted data.

Fills and replays
^^^^^^^^^^^^^^^^^

A fill arrives as two beats, beat 0 first, which may be apart by idle
cycles. The fill register is split by row like the victim register. Beat 0
(``fill_beat`` 0, entries 0 to 7) goes into the north half, which feeds
macros 0 to 3, and beat 1 into the south half, which feeds macros 4 to 7. The
entry number is taken from beat 0 only, since beat 0 always comes first.
Beat 1 sets the fill-waiting flag, so a fill never issues with one half
missing. It issues once its entry's victim has left the bank, no other chain
is replaying, and no scoreboard hold applies to any macro. The cycle after it
issues, it writes the tag macro of its way (the encoded tag, with the fault
injection of CONTROL) and all eight data macros, sets the valid bit, clears
the dirty bit, makes the way most recently used, clears any buffered word of
its {way, set}, and ends the reservation. ``fill_done`` is high in the
following cycle, and the top can then send beat 0 of the next fill.

At the same edge the entry's chain is copied into a replay buffer, together
with a request that chains on the entry in that very cycle. After that edge
no request can join the entry, because a request that finds it filled is
parked. The chained requests then issue one per cycle from the cycle after
the tag write, in arrival order and ahead of retries and new requests. They
read the new tag and the new data and are answered with the fetched flag
set. The entry is released when its last replay has passed the decision
stage, or at once when the chain is empty (a hint).

A request that read its tags before the fill was written reaches the
decision stage no later than the fill's write cycle, and then still finds
the entry waiting, so it is chained. Every later request reads the new tag.

Two rules keep a fill in step with the requests of its line:

* Once a fill has issued, only replays may issue until the fill has passed
  the tag stage. A request issued just ahead of the fill read the old tags
  and chains on the entry only in the cycle after the fill issued, and a
  request issued just behind the fill would read the new tag and could be
  answered ahead of it. The bank keeps the rule
  by leaving the cycle after a fill issues empty and by issuing replays
  ahead of retries and new requests.
* A fill waits in the fill register until the dirty victim of its way has
  been read out. Memory may answer a fetch at once, and a fill written
  earlier would overwrite a victim that still waits for an update in
  flight. The bank keeps the rule because a fill issues only once its
  entry's victim has left the bank, which is later than the read.

Retry queue
^^^^^^^^^^^

A lookup or update that the decision stage cannot finish is parked together
with every younger request between the issue and the decision stage that
came from the request buffer or the retry queue, which keeps the order per
line. Parked requests from the request buffer go into the retry queue in age
order. Requests that came from the queue stay in it, since an entry leaves
the queue only when it passes the decision stage, and a replay that parks
stays in its replay buffer. Issue from the queue and from the replay buffer
is rewound to their oldest unfinished request. While the queue holds a
request that has not been issued, the request buffer does not issue, which
holds the bank's input.

A park must not flush the replays behind it. Those replays were chained
before the fill was written, so they are older than any request of their
line that can park, and a replay moved into the retry queue would be answered
after the next replay of its own line. This rule is checked by the
testbench's ``+test=models`` run.

The queue is retried from its head, in order, after any of these events:

* a miss entry is released, after its fill and replays,
* a fill credit or a victim credit returns,
* a victim leaves the bank (beat 0 on the pins),
* a tag rewrite is issued.

An event in the same cycle as a park wins, so a resource that frees while a
request is deciding is never missed. Note that returning credits must
trigger a retry on their own, because a bank that is parked for a victim
credit may have no fill outstanding at all. The queue needs three entries.
Requests from the request buffer issue only when every queued request has
issued, so after a park the queue holds at most the three requests that
were between the issue and the decision stage.

ECC on entries and tags
^^^^^^^^^^^^^^^^^^^^^^^

Entries and tags use the (32,26) Hsiao code of the Etesian-DIR interface
(section "Check code"). Data bits 0 to 19 take the twenty columns of weight
three and bits 20 to 25 the six of weight five, so every odd syndrome is a
single error and every even nonzero one a double error. A single error is
corrected wherever it lies, check bits included, so a corrected code word can
be written back as it is.

Tags use the same code, but the compare uses the tags as read, because it
must form the data-macro address in one cycle. The tag code word is the entry
code with data bits 25 to 22 fixed at zero, so a syndrome that points at one
of those bits is taken as uncorrectable. CONTROL's fault injection 1 inverts
macro bit 0 of every fill's tag (a single error), and 2 inverts bits 0 and 1
(a double error). The value 3 acts as 2.

Only ways whose valid bit is set are checked. The tag macros hold random
words after power-up, and with this code 31 of the 64 syndromes are
uncorrectable, so nearly every set would otherwise hold one. For a valid
way:

* A correctable tag parks the request, the corrected word is written back
  by the next issue slot, and the request is retried from the retry queue or
  its replay buffer. Its response is ordinary.
* An uncorrectable tag invalidates that way, whatever line it held and
  whether or not it was dirty. The request that found it is answered with
  status 2 and entry zero, and a hint is dropped. The rule is per set, since
  a corrupt tag may have been any line of it. When the way belongs to a chain
  that is replaying, the rest of that chain is answered with status 2 and
  entry zero too, so that every request chained on such a fill gets the same
  answer. The dropped line's memory copy is stale if it was dirty, and the
  tracker learns of it only through this status and the UNCORRECTABLE
  register.

A request whose line is pending in the miss table is the exception. Older
requests of its line wait in the entry's chain, and an error answer at once
would overtake them, against the order of answers per line. Its line is
being fetched, so it was in none of the corrupt ways. The corrupt ways are
invalidated as usual, and the request chains or parks like any request to a
pending line. It is answered after the fill from the new tag, normally unless
that tag is bad too.

Sizes of the bank's tables
^^^^^^^^^^^^^^^^^^^^^^^^^^

=========================  =========  ==============================================
Item                       Size       Reason
=========================  =========  ==============================================
miss entries               8 (8-16)   ``MISS_ENTRIES``
chain per entry            5          interface, "Chain full on one fetch". The
                                      missing request and four later ones, or
                                      four after a hint.
request buffer             6          interface. Four entries covered the credit
                                      loop through the top, but lost 2 cycles in
                                      3,000 of the sustained workload while the
                                      bank served victims, fills and replays.
retry queue                3          requests between the issue and the decision
write buffer               8 words    one per data macro, plus one displaced word
response credits           8          interface
fill credits               8          interface
victim credits             1          interface, one capture register per bank
                                      at the top
fill register              1          interface, two 256-bit halves
victim register            1          two 256-bit halves, one per beat
=========================  =========  ==============================================

With six request entries the bank synthesizes to 22,994 cells and 5,478
flops at 8 miss entries and to 25,391 cells and 6,282 flops at 12, against
the planned 24,000 cells (run record "First synthesis and the size of the
miss table"). Eight entries come nearest, so ``MISS_ENTRIES`` is 8. More
would serve little but hints, because seven misses waiting on fills already
hold seven of the bank's eight response credits. These synthesis figures
were taken with four chained requests per entry. The fifth chain place adds
37 flops to each entry (its request and the seeded flag) and 36 to the
replay buffer, 332 flops at 8 entries. With it the bank synthesizes to 23,376
cells and 5,827 flops, against 22,559 cells and 5,495 flops with four places
(release 1.3). An entry holds 236 flops, 180 of them in its five chained
requests, and two match bits in the pipeline go with it. Of the flops at 8
entries the miss table holds about 1,900, the write buffer 690, the fill and
victim registers 1,060, the valid, dirty and LRU bits 700, and the request
buffer about 370.

Top
---

The top's own logic sits around the four banks. On the west side it takes
requests from the tracker, steers each to its bank and merges the four
streams of responses back into one. On the east side it keeps the 64-slot
line buffer between the banks and the memory controller, turns fetches into
read commands and victims into write commands, and sends filled lines back
to the banks. The register ring node and the register file sit in the
south-west corner. Everything except the ring node runs on ``core_clk``.

The top talks to a bank only through flops on both sides, so every transfer
between them uses credits rather than a ready signal. The top holds six
request credits per bank, one for each place in the bank's request buffer,
each bank holds eight response credits and eight fill credits, and each bank
starts with one victim credit. The figures below assume the interface's widths
and ``MEM_CREDITS`` of 8.

Steering and per-bank queues
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

T0 captures ``trk_req_data`` at the end of cycle 0. Its 64 flops have their
own clock gate, enabled by the transfer, so they are clocked only when a
request is taken. In cycle 1 the steering logic looks at T0:

* A hint is dropped when CONTROL bit 0 is clear, and op 3 is always dropped,
  because the interface lists it as a hint that is never fetched.
* Otherwise address bits 5:4 select the bank, and the request is reformatted
  to the bank's 62-bit ``req_data`` by leaving those two bits out.

Each bank has a queue of four requests and its own T1 register, which drives
the bank's ``req_valid`` and ``req_data``. A request goes straight from T0 to
T1 when the bank's queue is empty and a request credit is available, and
otherwise joins the queue. The queue's head moves to T1 whenever a credit is
available. A credit is available when the count is not zero or when a
``req_credit`` pulse arrived in the previous cycle, so a bank that returns
its credits promptly can take a request in every cycle. One busy bank never
holds requests for the others.

``trk_req_ready`` is a flop. It is high in the next cycle only if every queue
can take one more request, of any bank, on top of its fill level in the next
cycle and the request accepted in this cycle. The next fill level is the
count after this cycle's push and pop, both of which come from flops (T0,
the credit counter and the registered credit pulse). The request accepted
now is decoded from ``trk_req_data`` bits 27:26 (address bits 5:4) with
``trk_req_valid`` and ``trk_req_ready``, so only its own bank pays for it. A
bank has room when its next fill level plus that request comes to three or
less. A request that will be dropped as a hint is still counted, which only
costs margin.

The queue can never overflow. Take a request accepted in cycle c for bank b.
It is in T0 in cycle c+1 and, at worst, is pushed at the end of that cycle.
Ready in cycle c was computed in cycle c-1 from the fill level of cycle c and
the request accepted in c-1, which is the only request that can be pushed at
the end of cycle c. The fill level at the start of c+1 is therefore at most
that sum, at most 3, and the push at the end of c+1 leaves at most 4. With no
request accepted in c nothing is pushed in c+1, and pops only help.

With addresses spread over the banks the queues stay nearly empty, and the
top accepts one request per cycle as long as no bank runs out of request
credits. A bank serves victims, fills and replays ahead of new requests, and
one that holds new requests back for several cycles can use up its request
credits and then the top's four queue entries. ``trk_req_ready`` then falls
until the bank returns a credit. With four credits a bank this happened on
the sustained workload once in about 3,000 cycles, for two cycles, so the
request buffer and the credits were raised to six.

Response merge
^^^^^^^^^^^^^^

A bank's response appears at its pins in cycle 7 of a hit. In that cycle a
round-robin choice, starting after the last winner, picks one bank for T2.
Each bank offers the head of its own queue of eight, or its pins when the
queue is empty, so a lone hit passes the queue without losing a cycle. A bank
that loses puts its response into its queue. T2 adds the bank number, and T3
drives ``trk_rsp_valid`` and ``trk_rsp_data`` from flops and holds them until
``trk_rsp_ready``. A hit therefore leaves in cycle 9.

A bank gets a response credit back (``rsp_credit``) in the cycle after its
response enters T2. A bank sends a response only with a credit and holds
eight, so no queue can hold more than eight, and nothing is lost however long
``trk_rsp_ready`` stays low. The banks stop issuing when their credits run
out, their request buffers fill, and ``trk_req_ready`` falls.

The response is formed from the bank's 43 bits as follows.

=======  ============================  ==========================
Bits     Field                         From
=======  ============================  ==========================
47:10    id, op, status, entry         ``rsp_data`` 42:5
9        fetched                       ``rsp_data`` 4
8:7      bank                          the winning bank's number
6:3      index                         ``rsp_data`` 3:0
2:0      reserved                      zero
=======  ============================  ==========================

Line buffer
^^^^^^^^^^^

The line buffer holds 64 slots in two ``sram_line`` macros. Macro k holds
beat k of every slot (entries 8k to 8k+7), and the slot number is the
address. A slot serves either a fill or a victim. Each bank has eight fill
slots (its fill credits) and at most eight victims in the line buffer, which
add up to 64, so a free slot always exists when one is needed and no bank
waits for another bank's slots.

Slots come from a 64-bit free vector. A victim takes the lowest free slot and
a fetch the highest. Both can therefore allocate in the same cycle, and they
never pick the same slot, because the credits leave at least two slots free
whenever both ask.

=============  ===============================  ===============================
Use            Taken                            Freed
=============  ===============================  ===============================
fill           when its read command is sent    when its second fill beat is
                                                read
victim         when its first beat is written   when its second write beat is
               into the line buffer             read
=============  ===============================  ===============================

A fill slot records its bank and miss entry when the read command goes out,
through a clock gate per slot, and two flags record which read beats have
arrived.

Each macro is single-port and serves one access per cycle, granted in this
order:

1. the write of a read beat from memory,
2. the write of a beat of a captured victim, oldest capture first,
3. the read of a fill beat,
4. the read of a write beat for memory.

Read beats come first because the memory channel cannot hold them back. Each
is captured in a register gated by ``mem_rd_valid`` and written in the next
cycle, into the macro named by ``mem_rd_beat`` at the slot named by
``mem_rd_slot``. Beats of different reads may interleave freely. A macro's
chip enable is high only in a cycle with one of these accesses, and a read's
data is used only in the following cycle.

Victims and victim credits
^^^^^^^^^^^^^^^^^^^^^^^^^^

A bank sends a victim as two beats in consecutive cycles, beat 0 first, with
its line (tag and set) on both. Each bank has a capture register of two
256-bit halves and the line, 538 flops, and each half has its own clock gate,
enabled by ``victim_valid`` with the matching ``victim_beat``. Beat k is
written into macro k when that macro is free, so the two halves may go in
the same cycle or in different cycles, and a victim takes its slot with the
first of them. When two victims would both take a slot in the same cycle, the
one on macro 1 waits a cycle, since only one free slot is offered.

Victims are ordered by the arrival of their first beat, and victims whose
first beats arrive together by bank number. A six-bit age matrix keeps this
order among the four capture registers, and each macro serves the oldest
victim that has a beat for it. An older victim therefore never finishes after
a younger one, and at most one victim finishes per cycle. When its second
beat is written, the victim joins the victim queue with its line address
({tag, set, bank}) and slot, and its capture register is free again.

A capture register holds one victim, so a bank must never send a victim
while its previous one is still being written, and the line buffer can be
slow to take a victim, because read beats come first and may keep a macro
busy for many cycles. The victim credits enforce this. A bank holds one
victim credit after reset. The top counts, for each bank, the credits that
the bank holds and its victims in the line buffer (from the first beat until
the second write beat has been read). It returns a victim credit only when
the bank holds none, its capture register is empty, and it has fewer than
eight victims in the line buffer. A bank therefore sends its next victim only
after the previous one is written, and up to eight victims per bank can still
wait for memory. The top takes the number of credits after reset as the
parameter ``VICTIM_CREDITS``, which must equal the bank's own. With more than
one, a bank's first victims could come back to back, and one that arrives
while the previous one waits for a macro would overwrite it.

Fills
^^^^^

A fill is ready once both beats of its slot have arrived and its bank's fill
register is free. The top holds one fill-register credit per bank, spends it
when the fill's first beat is read and gets it back with ``fill_done``. One
fill is in progress at a time. It is chosen a cycle ahead among the ready
slots, lowest slot first, and held until its second beat is read, which keeps
the 64-slot search off the macros' address and enable. The search leaves out
the slot of the fill in progress whenever there is one, not only when its
second beat is read in this cycle. The result is loaded only in that cycle or
when no fill is in progress, so the choice is the same, and the macro
arbitration stays out of the search. Beat 0 is read from macro 0 and beat 1
from macro 1, each when that macro is free, so the two
beats may be apart by idle cycles, but no other fill comes between them.

A beat leaves two cycles after its read, from a 256-bit register per row of
banks (``u_bank0`` and ``u_bank1`` share one, ``u_bank2`` and ``u_bank3``
the other), with the bank's own ``fill_valid``, ``fill_beat`` and
``fill_entry``. The slot frees when the second beat is read, and the fill
credit (``fill_credit``) goes back with the second beat.

Memory channel and credits
^^^^^^^^^^^^^^^^^^^^^^^^^^

A bank's fetches (``fetch_valid`` with tag, set and miss entry) wait in a
queue of eight per bank, one entry for each fill credit. The queues feed a
single fetch stage, round robin over the banks. In the stage the fetch's
line is compared with every victim that has not yet had its write command:
the four capture registers and the uncommanded entries of the victim queue.
A matching fetch waits in the stage until that write command has been sent.
Because a bank never sends a fetch for a line before it sends that line as a
victim, the victim is always among those compared, and the read follows the
write, which the controller then orders.

The comparison is made one cycle ahead and its result (``stage_blocked``) is
a flop, so that the command choice and everything behind it (the command
credit, the slot allocation and the 64 slot clock gates) start from flops.
The flop is loaded with the comparison of the fetch that will be in the stage
in the next cycle (the queue head chosen now, or the fetch already there)
against the state that the victims will have then:

* each capture register's line and pending flag after this cycle's victim
  beats and any finished victim,
* the victim queue's uncommanded entries after this cycle's push and write
  command.

A victim pushed into the queue in this cycle comes from the capture register
of its bank, so its line is compared there rather than after the push
multiplexer, which keeps the victim arbitration short in front of the
compare. The flag runs on the free clock, since a capture register can fill
while the region's clock is stopped. The stage behaves at the ports exactly
as it did with the compare inside the stage.

The victim queue has 32 entries, eight for each bank, and three pointers.
Entries between the command pointer and the write pointer wait for their
write command, and entries between the beat pointer and the command pointer
wait for their write beats.

One command goes out per cycle, and only while the top holds a command
credit. A read (the fetch stage, when it is not held) takes the slot offered
for fetches. A write (the head of the victim queue) takes its victim's slot.
When both are ready they take turns. The top starts with ``MEM_CREDITS``
credits, spends one per command and gets one back for each cycle of
``mem_cmd_credit``. The command's address is {tag, set, bank}.

Write beats follow the write commands in order. For the victim at the beat
pointer, beat 0 is read from macro 0 and beat 1 from macro 1, each when its
macro is free, and each leaves on ``mem_wr_valid`` and ``mem_wr_data`` two
cycles after its read. The victim's slot frees when beat 1 is read.

Register ring node
^^^^^^^^^^^^^^^^^^

The node runs on ``ring_clk``. A one-packet buffer takes a packet from the
ring while it is empty. ``ring_in_ready`` is a flop that is high exactly
then, ANDed with the output of the node's ``sync_reset`` for ``ring_rst_n``.
A packet for another node, or any response, moves on to the output
register unchanged. A request for this node (``RING_NODE``, default 4) is
turned into its response inside the buffer and then moves on in the same
way, so packets leave in the order in which they came.

A local access crosses to the core domain through a four-phase handshake:

1. The ring side raises ``access_request``. The address, the write flag and
   the write data come straight from the packet buffer, which does not
   change while the request is high.
2. The core side sees the request through a ``sync_bit``, performs the
   access once, holds the status and read data in flops, and raises
   ``access_acknowledge``.
3. The ring side sees the acknowledge through a ``sync_bit``, waits two more
   edges, copies the held answer into the packet and lowers the request.
4. The core side lowers the acknowledge when it sees the request low. The
   ring side starts no new access until its synchronized acknowledge is low.

A write answers with its own write data and a read with the register's
value. An address outside the register map answers status 2. Every refused
access, with status 1 or 2, carries data zero, writes included. The core side
holds zero as the answer's data for an address outside the map, and the node
clears the data field when it answers status 1 itself.

The ring side follows the core domain's reset through a ``sync_reset`` of
its own fed by ``core_rst_n`` and a ``sync_bit`` behind it
(``core_running``). The reset synchronizer catches even a short pulse, and
the bit synchronizer keeps its asynchronous assertion away from the node's
logic. ``core_running`` is low from at most two ring edges after
``core_rst_n`` falls until four ring edges after it rises, long after the
core domain has left its own reset. These rules then give the behaviour that
the interface asks for:

* While ``core_running`` is low, a request for this node is answered with
  status 1 at once and is not performed. A pending access is ended the same
  way, and its request is lowered.
* An access starts only three ring edges after its packet was taken, so that
  a core reset asserted in between has reached ``core_running``.
* The answer waits two edges after the acknowledge is seen, so that a core
  reset asserted before the acknowledge was sampled ends the access with
  status 1. A reset asserted in the last four ``ring_clk`` cycles before the
  answer leaves the node, or while the answer waits for ``ring_out_ready``,
  is not seen: the access was performed before it and is answered normally,
  and a packet on ``ring_out`` stays unchanged until it is taken.
* After its own reset the core side takes no access until it has seen the
  ring side's view (``core_known_up``, the same ``core_running``) go low and
  then high with no request pending. An access that the node took before the
  reset, and whose request may still be high when the core domain leaves its
  reset, is therefore never performed.

Both core-side synchronizers are left without reset, since what they carry
across a core reset is exactly what this arming needs. The held answer is
not reset either, so that a core reset never changes it while the ring side
copies it.

These rules rest on the ring clock being much slower than the core clock (10
ns against 1.25 ns). The core domain's reset ends at most about 9 ns after
``core_rst_n`` rises, against at least 30 ns for ``core_running``, and the
core side sees a change of the request or of ``core_known_up`` within about
2.5 ns, against the 10 ns before the ring side acts on it.

==========================  ===========  ============  ================================
Signal                      From         To            Scheme
==========================  ===========  ============  ================================
``access_request``          ring         core          two-flop ``sync_bit``
``core_known_up``           ring         core          two-flop ``sync_bit``
address, write, write data  ring         core          held while the request is high
``access_acknowledge``      core         ring          two-flop ``sync_bit``
status, read data           core         ring          held while the acknowledge is
                                                       high
``core_rst_n``              input        ring          ``sync_reset``, then
                                                       ``sync_bit``
==========================  ===========  ============  ================================

The ring reset synchronizer asserts its output asynchronously, so
``ring_in_ready`` falls as soon as ``ring_rst_n`` falls. The packet buffer
and ``ring_out_valid`` are cleared at the first ring edge of the reset, where
the ready flop alone would still be high, and a packet handed over at that
edge would be dropped. With the AND such a packet stays with the previous
node and is offered again once ``ring_in_ready`` rises after the reset,
provided that ``ring_rst_n`` falls early enough before the edge for the low
ready to reach the previous node. The Etesian-DIR interface ("Reset") gives
that margin, and "Reset timing" below times the path.

Registers
^^^^^^^^^

The register file is in the core domain and is reset by the core reset
only. CONTROL bit 0 enables hints, and CONTROL bits 2:1 also load a register
per bank that drives its ``tag_inject``. The four response counters count a
response in the cycle after it leaves ``trk_rsp`` and are built as two 16-bit
halves with a registered carry, so that no adder is wider than 16 bits. A
read adds a carry that is still on its way. A write to CORRECTED or
UNCORRECTABLE clears it, and a response counted in the same cycle leaves the
count at 1.

Sizes of the top's storage
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first synthesis of the top alone (banks as boxes, flat, at the slow
corner) gave 23,130 cells, of which 9,320 are flops. The flops are mostly
storage that the interface sizes.

=============================  ==========================  =========
Group                          Size                        Flops
=============================  ==========================  =========
victim capture                 4 x (512 + 26)              2,152
response queues                4 x 8 x 43                  1,376
victim queue                   32 x 34                     1,088
request queues and T1          4 x 5 x 62                  1,240
fetch queues and stage         4 x 8 x 30 + 32             992
slot state                     64 x 9                      576
fill rows                      2 x 256 + 20                532
read beat capture              256 + 7                     263
write data                     256                         256
T0, T2, T3                     64 + 45 + 48                157
registers and counters                                     about 240
credits, pointers, ring node                               about 450
=============================  ==========================  =========

The plan's figure of 17,000 cells for the top was an estimate that left out
the response queues, the victim queue and the fetch queues (3,456 flops
above), and the inverters behind flops whose only output is QN (about 2,300
cells). Counting them, the planned size of the top is 23,000 cells, against
the limit of 34,000 cells. Synthesis of commit 22d31de gives 22,596 cells,
9,336 of them flops.

Memories
--------

=====================  =====  ========  ================================================
Macro                  Count  Where     Use
=====================  =====  ========  ================================================
``fakeram7_64x28``     16     4 a bank  tag code words of one way, address set
``fakeram_256x64``     32     8 a bank  entries 2m and 2m+1, address {way, set}
``fakeram7_64x256``    2      top       line buffer, one beat of each slot, address slot
=====================  =====  ========  ================================================

All 50 macros are single-port and sit behind the ``sram_tag``, ``sram_data``
and ``sram_line`` wrappers. Read data is valid only in the cycle after a read,
and the simulation models give unknown values after a write or an idle
cycle, so nothing may use a macro's output at any other time. A macro's chip
enable is low in every cycle in which it is not accessed.

==================  ===========================================  ==========================================
Macro               Read                                         Written
==================  ===========================================  ==========================================
Tag (one way)       every request, replay and retry, at its      a fill (the reserved way) in its tag
                    issue                                        stage, a tag rewrite at its issue
Data (macro m)      a lookup or update of entries 2m or 2m+1,    the write buffer at an edge without other
                    and every victim read, in the tag stage      use, and every fill, in the tag stage
Line buffer         a write beat or a fill beat (one macro)      a read beat or a victim beat (one macro)
==================  ===========================================  ==========================================

Valid and dirty bits (256 of each per bank) and the tree bits are flip-flops,
so that a reset empties the cache at once and no update ever writes a tag
macro.

Clocks, resets and power
------------------------

Clocks
^^^^^^

``core_clk`` runs at 800 MHz (1.25 ns) and ``ring_clk`` at 100 MHz (10 ns),
asynchronous to each other. The only crossings are the ring node's handshake
and the reset synchronizers. There is no divided clock. In scan shift both
clocks run at 100 MHz.

Root clock gates
^^^^^^^^^^^^^^^^

Each bank gates its whole clock tree at the root with one clock gate. Its
enable is the OR of three terms:

* ``wake`` from the top, high in every cycle in which a transfer to the bank
  is on its pins (``req_valid``, ``fill_valid``, ``rsp_credit``,
  ``fill_credit`` or ``victim_credit``) and while its reset is low,
* the bank's registered busy flag,
* the sampled reset being low, so that the gate opens during reset and the
  gated logic is reset too.

``wake`` comes from a top flop loaded from the next values of those outputs,
and it goes to the gate's enable straight from the bank's port, because a
bank whose gate is closed cannot sample anything. The busy flag is set for a
cycle after any of these: ``wake``, a credit pin, a returned credit, a retry
event, a request in the request buffer, a retry queue able to issue, a
replay, a pending tag rewrite, a victim read not yet issued, a waiting fill,
any pipeline stage, an unwritten word in the write buffer, or an output
pulse. A bank that waits only for a fill, for credits or for an idle tracker
is therefore gated, and whatever ends the wait arrives with ``wake``. This
includes a bank that holds beat 0 of a fill and waits for beat 1, since the
top raises ``wake`` with every beat.

The top gates three regions at the root, each with one clock gate whose
enable is the region's activity or the reset.

=============  ===============================================  =====================================
Region         Enable                                           Contents
=============  ===============================================  =====================================
steering       T0 valid, a queue not empty, a ``req_valid``     queue pointers, T1 data
merge          a ``rsp_valid``, a queue not empty, T2 or T3     queue pointers, T2 and T3 data,
               valid                                            round-robin pointer
line buffer    a read beat, a capture register in use, a fill   slot state, age matrix, fetch
               chosen or in flight, a fetch arriving or         queues, fetch stage, victim queue,
               queued, the fetch stage, a victim without its    command and read-pipeline data
               command or beats
=============  ===============================================  =====================================

Capture clock gates
^^^^^^^^^^^^^^^^^^^

Wide registers have clock gates of their own, enabled by the valid that
arrives with their data. In a bank these are:

======================  ===================================
Register                Enable
======================  ===================================
request buffer payload  ``req_valid``
fill register, north    ``fill_valid`` with ``fill_beat`` 0
fill register, south    ``fill_valid`` with ``fill_beat`` 1
victim register         a victim read in the decision stage
======================  ===================================

At the top they are T0, each victim capture half, the read-beat capture, the
write data, each row's fill register, T2 and T3, each T1 register, and every
queue entry, with one gate per entry so that a push writes one entry without
a multiplexer in front of its flops. The register file has a gate enabled by
an access, a response leaving or the reset. Where the enable comes from a
port or a boundary flop in the same cycle as the data, the path ends at the
gate's latch, whose clock arrives earlier than the flops' by the gated
subtree. Every clock gate takes ``test_mode`` on its test enable.

What runs while idle
^^^^^^^^^^^^^^^^^^^^

With no requests the gates close, and only these flops stay on the free
clock:

* in a bank, the reset sample, the credit counters and the registered credit
  pulses, the busy flag, the request buffer's pointers, the fill-waiting
  flag, the retry queue's armed flag, the valid flag of every pipeline stage,
  and the output pulses ``req_credit``, ``fetch_valid``, ``victim_valid``,
  ``victim_beat`` and ``fill_done``,
* at the top, the valid flops (T0, T1, T2, T3, the fetch stage and its
  blocked flag, the capture registers' beat flags, the read and write
  pipelines), the credit counters
  and registered credit pulses (request, memory command, fill register and
  victim credits), the fill choice, the core side of the ring handshake, the
  reset flops and the ``wake`` flops,
* the ring domain.

Every credit counter is among them, so that a credit returned to a gated
bank or region is counted, and a returning credit that can start work raises
the enable of its bank or region. Tag macros are enabled only by a request's
read, a fill or a rewrite, and data and line-buffer macros only in a cycle
with an access. Gating at the flops alone would leave the clock trees and
about 5,000 capture flops running, which is why the idle target needs both
the root gates and the capture gates.

Reset sequencing
^^^^^^^^^^^^^^^^

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own domain (``sync_reset``). Functional flops
are scan flops without asynchronous reset, so they reset synchronously and
need clock edges while the reset is held.

``core_rst_n`` passes through a ``sync_reset``, and a count then holds the
functional reset low for four more edges. The functional reset is the AND of
the counted flop and the synchronizer's output, so it falls as soon as
``core_rst_n`` falls, without waiting for an edge, and every flop is reset at
the first edge that the assertion reaches in time (see "Reset timing" below).
Every root clock gate is open while the reset is low, so the gated logic sees
at least four reset edges however short the pulse. The sequence after
``core_rst_n`` rises is this:

====  ===============================================================
Edge  Event
====  ===============================================================
2     the synchronizer releases
6     the count reaches four
7     the functional reset rises
8     the banks' ``core_rst_n`` flops rise, ``wake`` falls and
      ``trk_req_ready`` rises
====  ===============================================================

Each bank's ``core_rst_n`` comes from its own flop, and ``wake`` is high while
it is low, so the bank's gate is open through its reset. The bank samples
it with one flop on ``core_clk``, and every functional flop of the bank uses
that sample as a synchronous reset. After a reset every line is invalid, the
miss table, write buffer, queues and pipeline are empty, and the bank holds 8
response, 8 fill and 1 victim credit. A request accepted in the first cycle
of ``trk_req_ready`` reaches the bank well after the bank has left its
reset, and is served as a miss. Read beats and credits that arrive during
the reset are ignored, since their flops are held in reset.

The macros are not reset. Tag, data and line-buffer contents are used only
after a fill, a victim or a read beat has written them, and the tag check
looks only at valid ways.

``ring_rst_n`` passes through its own ``sync_reset`` and resets only the
ring node. The synchronizer's output also gates ``ring_in_ready`` (see
"Register ring node").

Reset timing
^^^^^^^^^^^^

The constraints time each reset from its pin to its synchronizers, within
one period of the faster clock that it meets: 1,250 ps for ``core_rst_n``
(1,000 ps at 1 GHz) and 10 ns for ``ring_rst_n``, which they launch from
``ring_clk`` with 4 ns of input delay. Release is left to the synchronizers,
so there is no hold check. Beyond a synchronizer the assertion goes on
through the flop's asynchronous clear, and the timer follows a clear to the
flop's output only when told to (OpenSTA's variable
``sta_preset_clear_arcs_enabled``), which neither the layout nor the
sign-off does.

On the ring side that path ends at a port: ``ring_rst_n`` reaches
``ring_in_ready`` through the synchronizer's clear, the AND and the output
buffers. ``make reset-arcs`` times it on the routed top with the clear arcs
on, under the 10 ns bound less the 4 ns output delay of ``ring_in_ready``
(``make reset-arcs-1ghz`` on the 1 GHz top). On the 800 MHz top it meets the
bound by 1,275.5 ps at SS, with an arrival of 4,724.5 ps, 4 ns of it the input
delay and 393 ps the path from the pin, against 6,000 ps required, and on the
1 GHz top by 1,463.4 ps (release run). With the arcs off the check finds no
path and fails, as it must.

On the core side the functional reset reaches every core flop's synchronous
reset and the top's clock-gate enables, and these paths stay untimed. Timed
with the clear arcs on, they would miss the 1,250 ps bound by up to 750 ps,
at the FETCHED counter of ``u_registers`` (release run). This is harmless: a flop that the
assertion reaches after the first edge takes the reset at a later one, since
the functional reset stays low until the sequence above ends.

Each reset alone
^^^^^^^^^^^^^^^^

A core reset alone empties the cache (dirty lines are dropped), the miss
tables, the queues, the line buffer, the credits and the registers. The
tracker's and the controller's channel logic are reset with it, so credits
restart on both sides and no beat of an earlier command arrives afterwards.
While it lasts, ``trk_req_ready``, ``trk_rsp_valid``, ``mem_cmd_valid`` and
``mem_wr_valid`` are low, read beats are ignored, and the ring node answers
status 1. Requests outstanding at the reset get no response. A request
accepted in the first cycle of ``trk_req_ready`` is served normally, as a
miss.

A ring reset alone clears the ring node. The core domain runs on, and its
registers keep their values. ``ring_in_ready`` falls with ``ring_rst_n`` and
stays low through the reset. ``ring_out_valid`` is a flop, cleared at the
first ring edge of the reset, so it can stay high up to one ring period after
``ring_rst_n`` falls. The core side of an access in progress finishes the
handshake on its own: a write that the core side had already seen is
performed, and its answer is lost. After the reset the node raises no
request until it has seen the acknowledge low. A packet taken in the first
cycle of ``ring_in_ready`` is handled normally.

Scan
----

Scan uses mux-D flops (SDFH). They have only a QN output and no asynchronous
reset, which is why functional flops reset synchronously. Flops are swapped
for scan flops after the floorplan and the chains are stitched by location
after the first global placement, so ``scan_out`` is tied low in the RTL.

There are 44 chains, numbered as in the Etesian-DIR interface (section
"Ports of dir_top"): eight per bank, eleven for the top's core domain and one
for the ring domain. A chain never mixes the two clock domains, holds at most
1,200 flops, and never ends on a synchronizer's first stage. Reset
synchronizers keep their asynchronous reset and stay off the chains. In
shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is open, and
both clocks run at 100 MHz. ``scan_en`` gets its own buffer tree.

The chain counts follow from the first synthesis. A bank has 5,478 flops
at its default of 8 miss entries, about 685 a chain, and 5,827 with five
chain places per miss entry, about 730 a chain. The top has 9,320
flops, nearly all in the core domain, in its response queues, victim capture
registers, row fill registers, request and fetch queues and slot state. They
would not fit the seven chains of 1,200 (8,400 places) that were first
planned, and eleven chains take about 850 each. The top's scan ports are
placed after stitching, each on the south-edge track nearest its chain's
end, because a port placed before stitching left one chain's last stage 76
ps short in shift mode.

Floorplan and clocking
----------------------

Die and partitions
^^^^^^^^^^^^^^^^^^

The die holds the four banks as a 2 by 2 block, a west strip for the
tracker logic and the ring node, and an east strip for the line buffer and
the memory channel. The banks' outline sets almost everything else, so the
floorplan script reads it from the bank's abstract and derives the die from
it. The bank is 160.704 by 114.480 um (see "Bank outline").

Bank corners sit on a grid of 0.432 um in x, which is a whole number of sites
(0.054 um) and of M5 pitches (0.048 um), so that every bank pin on M5 meets
one of the top's tracks. The script then moves each bank by less than one
pitch so that its M4 pins meet the top's M4 tracks too, which matters for
the mirrored south banks.

============================  ==========  ============================================
Part                          Width (um)  Reason
============================  ==========  ============================================
west strip                    10.368      10 um on the 0.432 um grid
``u_bank0``, ``u_bank2``      160.704     bank abstract
vertical channel              8.208       8 um on the 0.432 um grid
``u_bank1``, ``u_bank3``      160.704     bank abstract
east strip                    52.0        line-buffer macro (33.25 um) and an 18.75 um channel
die                           391.986     sum, on the site grid
============================  ==========  ============================================

In y the die is two bank heights and an 8 um centre channel, rounded up to
whole rows of 0.27 um: 114.48 + 8.10 + 114.48 = 237.06 um. The banks stand
flush with the north and south edges. The die is therefore 392.0 by 237.1
um, 1.654:1 and 92,924 um2. Both channels stay under the 12 um limit. The
north banks (``u_bank0`` west, ``u_bank1`` east) are placed R0 and the south
banks (``u_bank2`` west, ``u_bank3`` east) MX. With the origin at the
south-west corner:

=======================  ==================  ==================
Region                   x (um)              y (um)
=======================  ==================  ==================
west strip               0 to 10.4           0 to 237.1
``u_bank2`` (MX)         10.4 to 171.1       0 to 114.5
``u_bank0`` (R0)         10.4 to 171.1       122.6 to 237.1
vertical channel         171.1 to 179.3      0 to 237.1
``u_bank3`` (MX)         179.3 to 340.0      0 to 114.5
``u_bank1`` (R0)         179.3 to 340.0      122.6 to 237.1
horizontal channel       10.4 to 340.0       114.5 to 122.6
east strip               340.0 to 392.0      0 to 237.1
=======================  ==================  ==================

::

   +------+-----------------+--+-----------------+--------+
   | west | u_bank0  R0     |  | u_bank1  R0     | east   |
   | strip| data macros N   |  | data macros N   | strip  |
   |      | logic below     |  | logic below     | line   |
   | trk_ +-----------------+  +-----------------+ buffer |
   | pins |   horizontal channel: clock, reset,  | mem_   |
   |      +-----------------+  +-----------------+ pins   |
   |      | logic above     |  | logic above     |        |
   | ring | data macros S   |  | data macros S   |        |
   +------+-----------------+--+-----------------+--------+
     ring_, scan and test pins south, core_clk enters
     below the vertical channel

Each bank has its tracker pins on its west edge and its fill, victim and
fetch pins on its east edge, both in the part of the edge beside its logic.
Its clock, reset, wake, tag-injection and scan pins sit on its own south
edge, which faces the horizontal channel in both orientations because MX
turns the south banks over. Each bank's row of data macros therefore lies
along the die's north or south edge, and its logic along the centre channel,
so the top's wires to the banks run in the middle half of the die. The two
line-buffer macros stand in the north-east and south-east corners (see "Line
buffer and east strip").

Inside a bank
^^^^^^^^^^^^^

Every macro has its signal pins on its west edge on M4, blocks M1 to M4, and
takes power on M4 straps.

The eight data macros stand in one row along the bank's north edge. The
logic below them spans the bank's whole width, so every M2 and M4 track of
its 62 to 72 um carries the west-to-east traffic: the fill and victim data
from the east edge, the words read from the macros and the write buffer's
words. An earlier floorplan with two rows of four and a band between them
left only that band for the crossing and did not route at this outline (see
"Wiring across the bank").

The macros stand in back-to-back pairs, MY on the west and R0 on the east,
that share one pin channel. Pair p holds macros p and p + 4, which take the
same 64 bits of both fill beats, so each pair's fill and victim bits come
from one stretch of the port. The four channels are (160.704 - 8 x 16.72) /
4 = 6.74 um wide. Each carries the 2 x 139 pin wires of its pair. A pin wire
starts on M4 inside the channel, and M4 and M6 cannot take it over a macro
(the macro blocks M4, and the bank stops at M5), so it runs north to south on
M3 or M5 within the channel's width. The east macro of each pair therefore
stands 10 um lower than the west one. Below the west macro the channel's
mouth then widens to the whole 22.7 um pocket under that macro, which the
east macro of the pair to its west closes off at its far side. With the pair
level, global routing lacked about 3,100 vertical tracks in the channels'
mouths. At the height of the west macro's lower edge a channel still carries
the west macro's 139 wires and about 106 of the east macro's, 245 in all,
against about 246 derated tracks. Release 1.3's bank, with channels of 5.98
um and 218 tracks, had the last shortfall of its global route there, and
detailed routing closed it.
Soft blockages keep global placement out of the channels (from the lower
macro's edge up), where detailed placement puts the macro inputs' hold
buffers. Rows stop 1.5 um (x) and 1.0 um (y) short of every macro.

The four tag macros stand in a column 6 um in from the bank's west edge,
centred on the logic's height, placed MY so that their pins face east to the
input registers, the tag compare, the miss table and victim choice. The gap
to the west edge lets the tracker's wires pass the column. The tag macros
stand two rows (0.54 um) apart, because the wire of ``rd_out[0]``, 48 nm above
a macro's lower edge, broke the spacing to the obstruction of a macro
abutting below. Two clusters of spare gates for the late change stand 3 um
east of the tag column, 6 um above and below its middle, beside victim
choice, on top of the nine clusters spread over the logic.

The pins are placed by group, below the lower macros' edge (62.5 um) on the
west and east edges. On the west edge, on M4, the requests stand north of
the logic's middle and the responses south of it. On the east edge, on M4,
the fill and victim data bits are interleaved over the middle 80% of that
stretch, with the fill and fetch controls to the north and the victim's
controls to the south. On the south edge, on M5, the clock, reset, wake,
tag-injection, scan-enable and test pins stand in the middle, where all four
banks meet the centre channel alike, and each scan chain's ports stand at its
own eighth of the edge.

Line buffer and east strip
^^^^^^^^^^^^^^^^^^^^^^^^^^

The two line-buffer macros (33.25 by 46.8 um) stand in the north-east and
south-east corners, flush with the east edge, placed R0 so that their pins
face west. There they face the east banks' macro rows, which have no pins,
and the middle 143 um of the strip is left to the line buffer's capture
registers, the memory channel and the wires between them and the banks'
fill and victim pins, which all stand beside the centre line. The 18.75 um
between the macros' pins and the east banks carries the fill and victim
wires of all four banks. The memory pins stand on the east edge between the
macros, read beats in the north half and commands and write beats in the
south half. The macros block only M1 to M4, so wires pass over them on M5 to
M7.

The strip was 44 um, with the macros stacked on the centre line, in the
first pass, where the banks' east pins spread over most of each bank's
height. With the banks of this floorplan those pins, the macros' 1,046 pins
and the capture registers all met in the same 47 um of height, and the top's
global route after its clock tree lacked about 7,000 tracks there. Moving
the macros to the corners and keeping global placement out of the centre
channel with a soft blockage brought that to about 2,600 tracks, and the
wider strip to 182 (run record "Top floorplan at 1.6:1").

Layers
^^^^^^

=========  ===================================================================
Layer      Use
=========  ===================================================================
M1, M2     cell rails
M1 to M5   bank signals, and the bank's supply straps and pins on M5
M2 to M7   top signals, and over the banks on M6 and M7 only
M7         top supply straps over the banks, landing on the banks' M5 straps
M8, M9     top power mesh, fed from bumps
=========  ===================================================================

Power grid
^^^^^^^^^^

Inside a bank, followpin rails on M1 and M2 join M5 straps at a 5.4 um
pitch, which are also the bank's supply pins. The macros' M4 straps connect
to the M5 straps above them. The bank has no M4 straps of its own. They
were tried and dropped, because they blocked the via stacks from the rails up
to M5 and took tracks from M4, the bank's main horizontal routing layer.

At the top the grid is this:

=========  ===============================================  ==========================
Layer      Top's own area                                   Over a bank
=========  ===============================================  ==========================
M1, M2     rails along the rows                             none (the bank's own)
M5         straps, 5.4 um pitch, joined to the rails        the bank's supply pins
M6         straps, 10.8 um pitch                            via landings only
M7         straps, 10.8 um pitch                            straps on the bank's M5
                                                            straps, every other pair
M8, M9     mesh, 1.6 um straps, 10 um pitch per net         same mesh
=========  ===============================================  ==========================

The mesh is fed from bumps with 16 um pads, in rows 50 um apart. Along a
row the pads stand every 25 um and alternate between VDD and VSS, and each
row starts with the other net, so each rail has a pad every 50 um along a
row. The rows are centred on the span of the M9 straps and the columns on
the die. The mesh pitch of 10 um puts one or two straps of each net under
every bump. For sign-off each bump is five feed points 3 um apart on each M9
strap of its net under its pad, with 40 VDD and 40 VSS bumps on this die. Over the
banks only via landings are left on M6, so nearly all of M6 there is free for
the top's signals (see "Sizes and margins").

Clock trunk
^^^^^^^^^^^

``core_clk`` enters at the south edge below the vertical channel (x about
151.4 um) and runs about 135.8 um up the channel on M7 to the die centre. There it
branches along the horizontal channel to the four bank clock pins, which sit
near the inner corners of the banks, and to the top's regions. Each bank's
tree starts at its root gate behind its clock pin. The top's branches are
balanced against the banks' insertion delay so that the boundary registers
on either side of every partition port see nearly the same clock.
``ring_clk`` enters on the south edge near the ring node and stays in the
south-west corner.

The top's first clock-tree run, on the placed views of the second bank
abstract, gave ``core_clk`` 9,227 sinks behind 852 buffers, with a latency
of 399 to 415 ps and a skew of 15.6 ps. The bank's clock pins came within
0.6 to 6.4 ps of the mean of the top's registers, with the bank's own tree
not yet in its views. ``ring_clk`` has 113 sinks behind 31 buffers and a
latency of 279 ps.

Sizes and margins
-----------------

Bank outline
^^^^^^^^^^^^

The macros set the bank's height and most of its area. From the macros' LEF
sizes:

===================  =====  ===============  ==========
Macro                Count  Size (um)        Area (um2)
===================  =====  ===============  ==========
``fakeram7_64x28``   4      14.63 x 6.0      351.1
``fakeram_256x64``   8      16.72 x 42.0     5,617.9
total                                        5,969.0
===================  =====  ===============  ==========

At 54% utilization the bank's area is (cell area + 5,969.0) / 0.54, and the
die's shape sets the bank's.

The plan's outline, 155 x 111 um (17,205 um2, a band of 27 um), was an
estimate. It left 0.54 x 17,205 - 5,969.0 = 3,321.7 um2 for 24,000 cells, or
0.138 um2 a cell, which was optimistic.

Synthesis gives the cell area (at the slow corner, before the scan swap,
port buffers and repair). The scan swap then replaces every flop with an
SDFH flop, which adds 1.35 x 0.27 - 1.08 x 0.27 = 0.0729 um2 a flop if they
are all of size x1 (estimate). With fills and victims in two beats and a
request buffer of four, the three accepted sizes of the miss table gave
this:

==============  ======  =====  ===========  ===========  ==========
``MISS_``       Cells   Flops  Synthesized  After scan   Area at
``ENTRIES``                    (um2)        swap (um2)   54% (um2)
==============  ======  =====  ===========  ===========  ==========
8               22,023  5,352  3,290.9      3,681.1      17,871
12              25,281  6,156  3,738.6      4,187.4      18,808
16              28,554  6,960  4,201.0      4,708.4      19,773
==============  ======  =====  ===========  ===========  ==========

The first RTL, with 512-bit buses, was about 150 um2 larger at each size
(3,904.9 um2 at 12 entries). The request buffer of six brought the bank to
22,994 cells and 5,478 flops at the default of 8 entries.

The bank's floorplan script derives the outline from the synthesized
netlist, with every flop counted at the size of its scan twin, at 54%. It
takes the die as the 10.368 um west strip, two banks, the 8.208 um channel and
a 44 um east strip wide, and two banks and the 8.1 um channel high. The top's
east strip was later widened to 52 um for its routing (see "Line buffer and
east strip"), which puts the die at 1.654:1 rather than 1.6:1; the bank was
kept, since narrower pin channels would not route. For a die
ratio r = 1.6 the bank's width w and height h must meet 62 + 2w = r (2h + 8)
with w h the bank's area, so 1.6 h^2 - 24.6 h - A = 0. The script snaps the
height to 2.16 um (an even number of rows) and rounds the width up to 0.432
um, so that tracks, sites and rows repeat the same way in every copy of the
bank.

At 8 entries the netlist holds 3,940.2 um2 of cells with its flops counted
as scan flops, so the bank needs (3,940.2 + 5,969.0) / 0.54 = 18,350 um2.
Then h = 115.1 um, which snaps to 114.480 um, and the width rounds up to
160.704 um. The bank is 160.704 by 114.480 um (18,397 um2) at 53.9%, under
the goal of 18,600 um2. Release 1.3's netlist, with four chain places per
miss entry, held 3,765.8 um2 and gave 157.680 by 114.480 um. Each further
100 um2 of cells adds 185 um2 to the bank, about 1.6 um of width. The goal
leaves 203 um2 of bank, or about 110 um2 of cells, for growth. The 12-entry
miss table would need 18,808 um2 and break the goal, which is one more reason
for the 8 entries chosen in "Sizes of the bank's tables". The first pass
shaped its bank for a die of 1.25:1 (136.944 by 131.760 um), because its band
between two rows of macros did not route at 1.6:1.

Die outline and the top's utilization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The die width is the west strip, two banks, the channel and the east strip,
and its height is two banks and the channel:

===========  ================  ========================
Outline      Plan (estimate)   Current bank
===========  ================  ========================
bank         155 x 111 um      160.704 x 114.48 um
die width    10 + 155 + 8      10.368 + 160.704 + 8.208
             + 155 + 44        + 160.704 + 52.0
             = 372 um          = 391.986 um
die height   111 + 8 + 111     114.48 + 8.10 + 114.48
             = 230 um          = 237.06 um
ratio        1.62              1.654
area         85,560 um2        92,924 um2
===========  ================  ========================

Die widths are rounded up to the site grid. The ratio lies inside the goal's
1.5 to 1.7 and the area under its 94,000 um2.

The east strip is the line-buffer macro's width, 33.25 um, plus a channel of
18.75 um (see "Line buffer and east strip").

The four banks take 4 x 18,397 = 73,590 um2 (79.2% of the die) and the
line-buffer macros 3,112 um2 (3.3%). The top's own rows and their
utilization are measured on the top's placement (see "Targets").

M6 over the east banks
^^^^^^^^^^^^^^^^^^^^^^

Over a bank the top routes on M6 (west to east) and M7 (north to south)
only. M6 has a pitch of 0.064 um (ASAP7 technology LEF), so a bank 114.48 um
tall has 1,788 M6 tracks across it. The top's power leaves only via landings
on M6 there, a stack from each M7 strap down to the bank's M5 strap every
5.4 um. Stock straps on M6 would have taken 0.736 um of every 4.32 um, or 17%
of the tracks.

Everything that a west bank has on its east edge crosses its east neighbour.
From the interface's bank ports, with fills and victims in two 256-bit beats,
that is 580 nets: ``fill_data`` (256, shared with the east bank),
``victim_data`` (256), ``victim_line`` (26), ``fetch_data`` (30),
``fill_entry`` (4), and ``fill_valid``, ``fill_beat``, ``fill_credit``,
``fill_done``, ``victim_valid``, ``victim_beat``, ``victim_credit`` and
``fetch_valid`` (8). That is 32% of the tracks before any other top wire.
Because every bank's east pins stand beside its logic, next to the centre
channel, these wires crowd the half of each east bank nearer the centre line.
The top's global route after its clock tree and repair gave this (top flow
on the bank of commit 9457915):

=============  ========  ======  ==============  =========
Bank           Crossing  M6 use  Fullest eighth  Shortfall
=============  ========  ======  ==============  =========
``u_bank1``    376       28.9%   50.1%           9
``u_bank3``    359       28.9%   48.3%           29
``u_bank0``    102       9.3%    15.5%           0
``u_bank2``    113       11.6%   20.4%           3
=============  ========  ======  ==============  =========

A crossing net has global-route guides over at least nine tenths of the
bank's width, so the 580 nets that must cross are not all counted: a net
that drops into the centre channel before the far end of the bank, or that
turns on M7, falls below that share. M6 use is the guides' length over the
bank divided by its tracks times its width, so it includes wires that turn
over the bank. The shortfall is over the router's derated capacity (a
quarter held back). The whole die lacked 164 tracks at that route, and
detailed routing left no violation.

The same pins stand on the bank's east edge on M4 (pitch 0.048 um), in the
61.5 um beside the bank's logic. At one pin on every second track the 580
pins need 580 x 0.096 = 55.7 um, which is why the east pins take 90% of that
stretch.

The crossing wires themselves are short in time. The longest, about 190 um
on M6 (11.9 ohm and 0.176 fF per um in the platform's RC table), has a
distributed delay of 0.38 x 2.25 kohm x 33.5 fF = 29 ps, and no repeater is
needed over the banks.

Wiring across the bank
^^^^^^^^^^^^^^^^^^^^^^

Inside a bank the data macros block M1 to M4, and M5, the bank's top layer,
runs north to south. Wires that run west to east use M2 (pitch 0.036 um) and
M4 (pitch 0.048 um) wherever no macro stands: 27.8 + 20.8 = 48.6 tracks per
um of height, or 36.5 after the router's reserve of a quarter.

About 900 nets must cross the bank's middle from west to east: the fill and
victim data from the east pins to their macros, the words read from all
eight macros to the decision stage's multiplexer, and the write buffer's
eight words with their two lookups. With two rows of macros they all shared
the band between the rows, 30 um at this outline, or about 1,100 tracks
before the band's own wiring, and global routing lacked 9,000 to 13,000
tracks in the trials (run record "Bank floorplan at 1.6:1"). Moving the wide
ports below their columns or writing the multiplexers column by column left
about 900 nets across the band, because the shared stages between the two
pin channels draw every column's words.

With one row of macros the logic is 62 to 72 um high over the bank's whole
width, about 2,300 tracks, and horizontal overflow vanished. The load moved
to the pin channels instead: each carries 278 pin wires north to south, and
a 6.74 um channel has 6.74 x (27.8 + 20.8) x 0.75 = 246 vertical tracks on
M3 and M5 after the reserve. The staggered pairs give each channel a second
exit under its west macro on M2 and M4, 10 um high, about 360 more tracks.
The bank of commit 22d31de then lacked 114 tracks at global route after
repair (worst 150%, in the mouths of the two eastern channels), and detailed
routing left no violation.

IR drop
^^^^^^^

The limit is 3% of the 0.7 V supply per rail, 21 mV. Because the drops of
the two levels add, it is split: 1.0% (7 mV) inside a bank, from its M5
supply pins to any cell or macro, and 2.0% (14 mV) at the top, from the bumps
to the bank pins and to the top's own cells. Each macro is taken as active
every cycle.

=========  ===============================  ==========  ==========
Level      Macros                           Power (mW)  At 0.7 V
=========  ===============================  ==========  ==========
bank       8 x 2 mW + 4 x 0.5 mW            18          25.7 mA
top        2 x 2 mW                         4           5.7 mA
die        4 x 18 + 4                       76          108.6 mA
=========  ===============================  ==========  ==========

The current of a bank's cells flows from the bumps through the mesh, the
top's M7 straps and via stacks to the bank's M5 straps, and from there
through the bank's own grid, which is why the two drops add. The bank's
share is measured with its M5 pins as the source.

A first estimate at the top's placement used 43 mW in each bank, 2 mW in
each line-buffer macro and the top's cells at an activity of 0.2, 194 mW in
all:

===================================  =============  ==============
Top's own cells                      Banks at 0 mW  Banks at 43 mW
===================================  =============  ==============
median drop                          2.6 mV         4.0 mV
99% of cells under                   4.7 mV         5.7 mV
worst cell (root gate in channel)    10.5 mV        12.2 mV
===================================  =============  ==============

The estimate puts each bank's current into one point, which makes the drop
at that point (about 93 mV) meaningless and pulls the mesh around it down, so
the right-hand column is pessimistic. Even so every cell of the top stays
under its 14 mV. The worst one is a root clock gate in the horizontal channel
between the banks, where wider M8 and M9 straps are the remedy if sign-off
finds less margin. The bank's own drop has not
been analysed yet.

Hit latency
^^^^^^^^^^^

Counting the registers of the hit path from the transfer in cycle 0: T0 and
T1 in the top (2), B0 at the bank's pins (1), B1 and B2 beside the tag and
data macros' input latches (2), B3 and B4 (2), and T2 and T3 in the top (2).
That is 9 registers, so ``trk_rsp_valid`` is high in cycle 9, one cycle
inside the bound of 10. Every partition port is registered on both sides,
and the boundary costs nothing extra because T1 and T2 are the top's side
and B0 and B4 the bank's. A hit that finds requests ahead of it in its
bank's queue, request buffer or the merge waits there, which is the
contention that the bound leaves out.

Tag compare in one cycle
^^^^^^^^^^^^^^^^^^^^^^^^

In cycle 4 the tag macros' outputs are compared with the request's tag, the
hit way is encoded, and {way, set} must reach the data macros' address pins
before the next edge. The macros' Liberty gives 218 ps from clock to output
and 50 ps of setup on every input.

========================================  =========
Item                                      ps
========================================  =========
period                                    1,250
setup uncertainty                         -35
tag macro clock to output                 -218
data macro address setup                  -50
left for compare, encode, mux and wires   947
========================================  =========

The compare is 20 XNORs and a 21-input AND per way (with the valid bit),
then a 4-to-2 encode and the address mux, about eight gate levels. The
farthest data macro's pin channel is about 100 um from the tag column. Both
fit in 947 ps with a wide margin at typical speed. The macro figures are the
same at every corner because the macros' Liberty is typical only, so the
figure is an estimate until the slow-corner analysis is done. The same
Liberty asks for 50 ps of hold on every macro input, so a path into a macro
needs 60 ps or more with the 10 ps hold uncertainty, and the pin channels
hold the buffers for that.

Cycle 5 has the same shape: 1,250 - 35 - 218 = 997 ps less the flop setup for
the word select and two ECC checks and corrections.

In the bank's placement with the two-beat RTL (slow corner, ideal clocks),
the worst setup slack was +23 to +89 ps depending on the placement draw. The
tightest path was not the tag compare but the modify stage's bypass: the
match of B3's {macro, way, set} against the write buffers, the choice of the
newest word and the update into B4. The top's placement with the second bank
abstract and its slow-corner view met setup by 78.5 ps. After the clock
trees, global routing and repair, still on the placed bank views, it met
setup at SS by 22.2 ps and hold by 35.8 ps at SS and 9.1 ps at FF. At
placement it had 14 slew misses, 9 of them on the nets of bank output pins,
where the bank's views give transitions of 320 to 560 ps, which is still
open.

Port budgets
^^^^^^^^^^^^

The top's ports are budgeted with input and output delays that belong to the
neighbour, and every port but ``ring_in_ready`` goes straight to or from a
flop. ``ring_in_ready`` is the ready flop ANDed with the ring reset
synchronizer's output, so it also has a path from ``ring_rst_n`` through the
synchronizer's asynchronous clear, which "Reset timing" times.

==========  ===========  =======  ==========================================
Ports       Period (ns)  Budget   Left inside the block
==========  ===========  =======  ==========================================
``trk_``    1.25         450 ps   1,250 - 450 - 35 = 765 ps less flop timing
``mem_``    1.25         650 ps   1,250 - 650 - 35 = 565 ps less flop timing
``ring_``   10           4 ns     10 - 4 - 0.035 = 5.965 ns less flop timing
==========  ===========  =======  ==========================================

The tightest is ``mem_rd_valid``, which enables the read-data capture gate in
the same cycle. That path ends at the gate's latch, whose clock comes earlier
than the capture flops' by the gated subtree (about 100 ps, estimate), so
about 400 ps remain for the wire from the east-edge pin. The capture gates
therefore sit at the east edge beside the ``mem_`` pins, and the T0 gate at
the west edge beside ``trk_req_valid``.

Bank port budgets
^^^^^^^^^^^^^^^^^

Every port of ``dir_bank`` is registered on both sides, so each path between
a bank and the top is one full cycle (1,250 ps) shared between the two
levels. The budget is the top's share: from the mean clock arrival at the
bank's registers to the data at the bank pin for an input, or from the bank
pin to the far register's capture edge less its setup for an output. The
bank keeps the rest, less 35 ps of setup uncertainty. The bank needs little
of the cycle at its pins, because an input goes through a port buffer to its
capture register or clock gate and an output leaves a register through a
port buffer, about 60 to 150 ps at the slow corner. The top therefore gets
most of the cycle, and more where its wires are longest.

The top's share is built from these estimates at SS (0.63 V, 100 C) with the
5% derate. The clock offset assumes that the top balances its tree to the
latency in the bank's timing views.

==========================================  =========
Item                                        Delay
==========================================  =========
clock to output of a top register (LVT)     75 ps
repeated M6 or M7 wire, per 100 um          55 ps
clock offset, top register to bank mean     40 ps
setup of a top capture register             35 ps
==========================================  =========

=====================  =====================================================  =======  =======  ==========
Group (edge)           Ports                                                  In max   Out max  Top needs
=====================  =====================================================  =======  =======  ==========
tracker (west)         ``req_valid``, ``req_data``, ``rsp_credit`` (in),      450 ps   450 ps   215 ps
                       ``req_credit``, ``rsp_valid``, ``rsp_data`` (out)
line buffer (east)     fill beats and credits (in), fetches, ``fill_done``    550 ps   550 ps   260 to
                       and victim beats (out)                                                   320 ps
reset (south)          ``core_rst_n``                                         450 ps            180 ps
wake (south)           ``wake``                                               300 ps            180 ps
register ring (south)  ``tag_inject``                                         650 ps            310 ps
test (south)           ``scan_en``, ``test_mode``, ``scan_in`` (in),          450 ps   450 ps
                       ``scan_out`` (out)
=====================  =====================================================  =======  =======  ==========

Every input has a minimum delay of 30 ps and every output -20 ps. The input
minimum is the fastest clock to output of a top register at FF (about 18 ps)
with its port buffer and a few um of wire, so the top must not deliver a bit
earlier than 30 ps after the bank's mean clock arrival. The output minimum
leaves the top's capture register its hold time behind at least 30 ps of its
own input wiring.

The groups are derived as follows.

* Tracker. The steering and merge registers sit in the west strip, and the
  far bank's west pins are about 175 um away (the strip, one bank and the
  channel). The top needs 75 + 100 + 40 = 215 ps on an input and 100 + 35 +
  40 = 175 ps on an output. The budget of 450 ps leaves the bank 765 ps from
  pin to register, which ``req_valid`` needs, because it enables the request
  capture gate, whose clock arrives ahead of the mean by the depth of the
  tree behind it.
* Line buffer. The fill and victim buses run 150 to 200 um from the line
  buffer to the west banks and cross the east banks on M6. With 60 ps for
  detours the top needs 75 + 110 + 40 + 60 = 285 ps (about 320 ps at 200 um).
  The budget is 550 ps, and the bank keeps 665 ps for its fill and victim
  registers, which stand in the logic next to these pins.
* Reset. ``core_rst_n`` comes from the top's reset flops near the mouth of
  the centre channel and is registered at the bank's south pin, so 450 ps is
  ample for 100 to 190 um of wire.
* Wake. ``wake`` drives the enable of the root clock gate through one OR
  gate. The gate's clock arrives ahead of the registers' mean by the whole
  tree behind it (150 to 250 ps once the tree is built), so wake gets 300 ps,
  and the top should place its wake flops near the bank's clock pin in the
  centre channel.
* Register ring. ``tag_inject`` comes from CONTROL in the south-west corner,
  up to about 350 um from the far bank. It changes only on a register write,
  but it is a core-domain path and is timed as one, with 650 ps for the top.
* Test. ``scan_en`` and ``test_mode`` come from the die's south pins. They are
  held at 0 by case analysis in functional sign-off and at 1 in shift
  sign-off. The layout flow times them at 450 ps, so that the scan enable gets
  its buffer tree to about 6,000 scan flops and shift paths get hold repair.
  In shift mode (10 ns) scan data have 4,000 ps on each side.

Inputs are driven by ``BUFx4_ASAP7_75t_R``, the top's port-side buffer, and
outputs see 10 fF: about 50 um of M6 (0.18 fF per um) and one buffer input
before the top's first repeater. The timing views are written without the
driving cell, so that it is not counted into every arc of the model. The
bank's sign-off configuration holds these figures as its port entries.

Idle power
^^^^^^^^^^

Idle power is the standard-cell power at TT, 0.7 V and 25 C, with the clock
running and no request for 2,000 cycles, and it must be at most 15% of the
power under the sustained workload. Of about 31,000 flops (estimate), only
about 100 stay clocked while idle, plus the root and capture gates, the clock
trunk up to them, and the ring domain at an eighth of the core clock rate.
Leakage does not fall with the clock, so the idle figure is set mostly by
leakage, and the SLVT share (at most 32% of cells) matters here as well as for
timing. SLVT cells are used only where a path needs them.

Protocol models
---------------

The ordering and replay rules of this block are model-checked with two
Murphi models at the smallest size at which requests collide. ``make model``
generates each verifier with rumur (4 threads, stuttering deadlock
detection) and runs the message model, the pipeline model and the pipeline
model with one injected memory error. Each must end with "No error found",
and the target fails when rumur is not installed. Every model checks
ownership (a line in one way at most, one miss entry per line), data (every
answer and every copy written to memory is the newest), the order of answers
for one line, exactly one answer per lookup and update, and freedom from
deadlock.

Each rule that a model depends on is a constant in it. ``make
model-variants`` runs every model once more with one of these constants
switched off, and each such variant must find a counterexample, which shows
that the rule is needed and gives a directed test for it.

Message model
^^^^^^^^^^^^^

The message model holds the tracker, one bank, the top and the memory
controller, with every message between them in an ordered channel, and a
message that its receiver does not expect is an error. The bank serves one
request at a time, atomically. A dirty victim is marked at allocation and
read out by a separate step, so that every order of victim read, fetch,
fill and memory command is explored. The top keeps victims in a queue that
drains in order and sends a fetch only when no queued victim has its line.
The controller performs commands in any order except that nothing passes an
earlier write to the same line, and credits return at any later time. A run
starts from every legal cache content, with each way empty, clean or dirty.

It leaves out the other three banks, which share only the memory channel
and are kept apart by their own credits, the line buffer's slot numbers, the
two beats of a fill, a victim or a write (one message each), entry and tag
errors, and the pipeline's timing.

Pipeline model
^^^^^^^^^^^^^^

The pipeline model is one bank, one rule firing per clock cycle, with its
tags, valid and dirty bits, data macros, write buffers, displaced word,
scoreboard, miss table and retry queue, and only the stalls and bypasses
given in this document. Its stages are named by the register that holds the
operation: ``B0`` is the issue, ``TAG`` the tag stage, ``DATA`` the decision
stage, and ``B3`` and ``B4`` the modify and output stages. Fills, victim
reads and tag rewrites pass through the same stages as requests. A run
starts from every legal cache content with an empty pipeline, and the top
sends a fill in any cycle after the fetch. Besides the checks above, an
update must find its line still valid in its way when it reaches ``B4``, a
write buffer must never replace an unwritten word, only valid lines may be
dirty, and no fetch of a line may be outstanding when that line's victim
leaves the bank.

The fault run starts with one error in the memories: a single or double
error in the tag of any way, valid or not, a single error in an entry of a
valid line, or a double error in an entry of a dirty line. Entries carry a
fault state through the pipeline, so that a wrong answer with status 0, and
a corruption re-encoded without correction, are caught.

The pipeline model leaves out the set index (all lines share one set), the
other banks, the top's pipeline, the memory channel, response credits and
back-pressure (all of which the message model covers), chains longer than
two, runs of four or more requests, errors that appear after the start, and
the tag fault injection of CONTROL.

Sizes and results
^^^^^^^^^^^^^^^^^

==========================  ========  ========  ==========
Item                        Messages  Pipeline  Faults
==========================  ========  ========  ==========
lines, all in one set       3         3         3
ways                        2         2         2
data macros                           2         2
miss entries                2         2         2
requests in a chain         2         2         2
requests in a run           4         3         2
top's request queue         1         1         1
response credits            2
fill credits                1         2         2
victim credits              1         1         1
memory command credits      2
injected errors                                 1
==========================  ========  ========  ==========

Lines, data macros and the two entries of a word are symmetric, and requests
are any mix of lookup, update and hint. Compared with the design, the models
leave out two of the four ways, all but two of the miss entries and of the
eight data macros, the third to fifth request of a chain (a hint's entry
and a miss's have the same capacity in the models), and the widths of the
data, which is a version number per line or entry. ``make model``
measured this on the 15-core machine:

====================  ===========  ===========  ========
Run                   States       Rules fired  Time
====================  ===========  ===========  ========
message model         5,594,180    23,120,171   182 s
pipeline model        6,414,449    13,429,091   105 s
fault run             1,268,381    2,276,978    17 s
====================  ===========  ===========  ========

Generating and compiling the three verifiers adds about 40 s each, and the
whole target took about 6 minutes. The pipeline model at four requests and
the fault run at three were stopped after 600 s with tens of millions of
states explored and the queue still growing, so both were cut to the sizes
above. Every one of the 23 variants found its counterexample. The figures
are from the run with the late change, on a machine that other jobs loaded
heavily; the whole target with its variants took 34 minutes there. Before
the change the pipeline model explored 6,016,283 states in 89 s on the same
machine.

The pipeline model includes the late change to victim choice. A request
counts as queued from its park until it leaves the decision stage without
parking. A queued request does not choose a way whose line an update queued
behind it waits for, and it parks when no other way is open. An added
invariant requires that no victim, written back or dropped, is such a line.
The model bars lines rather than the ways that retry entries 1 and 2 keep, so
it does not check that the kept ways cover every waiting line. A scratch
copy that kept ways as the first version of the patch did broke the invariant
in two cases, an update whose own tag was being corrected and an update whose
line was filled during the park, which the patch now covers ("Late change").
With three requests the queue never holds two requests behind the one being
retried, so barring by the last entry and a set with every way barred are not
reached in the model.

Choices made in the models
^^^^^^^^^^^^^^^^^^^^^^^^^^

Writing the models forced some choices that this document had left open.
Three of them are new rules of the pipeline, and the models found them:

* Once a fill has issued, only replays may issue until it has passed the tag
  stage (see "Fills and replays").
* A park must not flush the replays behind it (see "Retry queue").
* A fill waits until the dirty victim of its way has been read out (see
  "Fills and replays").

The others follow rules that this document already gives, or simplify them
where the difference does not matter:

* The scoreboard is the minimal one of "Write buffer and scoreboard", and it
  compares macros, not ways. A scoreboard that held whenever two updates of
  a macro were in flight would hide the need for the displaced word.
* A request to a line under eviction parks and is retried when the victim
  leaves, and then fetches the line behind the victim. A hint to such a line
  is dropped.
* The retry events are those of "Retry queue". The message model shows that
  a returning fill credit must retry too, since the top may return it after
  the fill has been written and its replays are done.
* A miss entry is freed when its fill and its last replay have passed the
  decision stage, so that its way stays reserved until then.
* When a request ahead that was to allocate its line drops out instead (a
  hint without resources), the request behind it finds no entry in the
  decision stage and allocates itself.
* The model sets the dirty bit when an update's word enters the write
  buffer, and judges a victim dirty when an update of it is in any stage
  from the tag stage on, without a tag error. This is equivalent to the
  decision stage's mark of release 1.3 with its bypass, and not to the tag
  stage's mark of the earlier releases ("Errata").
* In the model the fill writes its tag at the end of its issue cycle and
  replays may issue directly behind it. The bank's empty cycle after a fill
  is stricter and keeps the same order.
* An uncorrectable tag, the victim's words going out as stored, and the
  check of both entries of every word follow "ECC on entries and tags" and
  "Dirty victims".

Counterexamples
^^^^^^^^^^^^^^^

Each variant and the rule that it takes out are listed below, with the
length of the trace in steps (the start state and every rule fired, which in
the pipeline model is a clock cycle or an accepted request). Each case is
written as a directed test at the ports for the testbench's ``+test=models``
run. Because the search runs in four threads, a rerun may report another
trace of the same length.

.. list-table::
   :header-rows: 1
   :widths: 22 44 22 8

   * - Rule taken out
     - Counterexample
     - Design rule
     - Steps
   * - message model, victim choice
     - Two misses to a set with one invalid way both reserve it, and the
       second fill overwrites the first line and its update.
     - "Victim choice", review finding 3
     - 18
   * - message model, clean victim
     - An update hits a clean line whose way is reserved, and the fill then
       overwrites it, so memory keeps the old line.
     - "Victim choice", second review case 2
     - 11
   * - message model, line under eviction
     - A request to a dirty victim's line misses and fetches it before the
       victim is read out, so the fill carries the old line.
     - "Dirty victims", second review case 3
     - 19
   * - message model, retry on credits
     - A miss parks for the only fill credit, which the top returns after the
       fill. Nothing retries it and the bank hangs.
     - "Retry queue", second review case 4
     - 14
   * - message model, fetch behind victim
     - The top sends a line's read while its write is still in the victim
       queue, and memory returns the old line.
     - "Memory channel and credits"
     - 20
   * - message model, fill after victim
     - A fill arrives before the dirty victim of its way is read and
       overwrites it.
     - "Fills and replays" (new)
     - 9
   * - message model, controller order
     - The controller performs a read ahead of an earlier write to the same
       line.
     - Etesian-DIR interface, "Memory channel". The testbench's memory model
       must keep this order.
     - 22
   * - pipeline model, output-stage bypass
     - A lookup one cycle behind an update of the same entry takes the
       macro's word and returns the old entry.
     - "Modify and output stages", review finding 1
     - 10
   * - pipeline model, pending check ahead
     - Lookups of an absent line one cycle apart both allocate, in two ways.
     - "Miss table", review finding 2
     - 8
   * - pipeline model, victim choice
     - Two misses reserve the same invalid way, and an update replayed into
       the first line lands after the second fill has rewritten the tag.
     - "Victim choice", review finding 3
     - 14
   * - pipeline model, park
     - A lookup that finds the chain full is held in the decision stage,
       holds the fill behind it, and the bank hangs.
     - "Retry queue", review finding 4
     - 9
   * - pipeline model, scoreboard
     - Updates of two lines in one macro and a lookup leave a buffered word
       no cycle to be written before the next one replaces it.
     - "Write buffer and scoreboard", review finding 5
     - 11
   * - pipeline model, victim read
     - A victim read takes the macro's word while an update of the line is
       still in the modify stage, and the update is lost.
     - "Dirty victims", review finding 6
     - 13
   * - pipeline model, displaced word
     - Update A, update B of the same macro, then a lookup of A, which finds
       A's word neither in the output stage nor in the buffer.
     - "Write buffer and scoreboard", second review case 1
     - 13
   * - pipeline model, clean victim
     - An update hits a clean line after its way has been reserved, and the
       fill writes the way while the update is in the output stage.
     - "Victim choice", second review case 2
     - 11
   * - pipeline model, update in flight
     - An update already past the tag stage when its line is judged clean
       writes a line that is gone.
     - "Tag stage", second review case 2
     - 10
   * - pipeline model, line under eviction
     - A request to a dirty victim's line fetches it, and the fill enters
       while the victim is still in the modify stage.
     - "Dirty victims", second review case 3
     - 12
   * - pipeline model, retry on credits
     - A miss parks for the victim credit, the credit returns, and nothing
       retries it.
     - "Retry queue", second review case 4
     - 22
   * - pipeline model, fill closes the chain
     - A lookup issued behind a fill reads the new tag and is answered ahead
       of an older lookup that chains a cycle later.
     - "Fills and replays" (new)
     - 15
   * - pipeline model, replays go on
     - A lookup parks on a full chain while the first replay is behind it.
       The replay is flushed and answered after the second.
     - "Retry queue" (new)
     - 16
   * - pipeline model, skip waiting
     - A lookup of B parks on its stopped way and an update of clean X is
       flushed behind it. When B has left, the retried lookup evicts X while
       the update of X still waits.
     - "Late change"
     - 16
   * - fault run, entry check
     - An update corrects only its own entry and writes the neighbour's
       single error back with valid check bits.
     - "ECC on entries and tags", second review case 5
     - 10
   * - fault run, tag check
     - A request stops on a double error in an invalid way's tag and waits
       for a rewrite that cannot correct it.
     - "ECC on entries and tags", second review case 6
     - 7

Late change
-----------

After the first sign-off, victim choice is to skip also a way whose line
still has updates chained behind a queued writeback. It lands as an ECO in
each bank, beside the tag macros, with the outline, the pins and the macro
placement kept. The changed instances must stay under 3% of the bank's.
Releases 1.2 and 1.3 built this change and the status-2 fix as such ECOs.
Release 1.4 applies both to the sources and lays both grades out anew, so
the ECO levels are no longer built.

In this design an update waits behind a queued writeback in one way. A
request that meets a stopped way (its line's dirty victim is still being
written out) parks, and the requests behind it in the tag stage and at issue
park with it, in the retry queue, until the victim has left. One of them can
be an update of a line X of the same set, present or still being fetched.
When the parked request is retried and misses, its victim choice must not
take X's way. Other parks (no credit, a closed miss entry, a tag being
rewritten) hold the queue in the same way, and the skip applies to them too.
The miss table holds no further case. Requests chained on a miss entry wait
for that entry's own line, whose way is reserved until its fill, and after
the fill the entry's replays are issued ahead of every retried or new
request, so no victim choice can take that way before they are done.

Requests that the bank accepted after the park and still holds in its request
buffer are not parked, and the skip does not cover them. An update of X
among them can find X evicted by the retried request and fetch it again (one
read of X, and a write only if X had been updated before). Covering them
would need the buffered lines compared with the four tags of the set, which
is the cost that the skip was designed to avoid.

Take bank 0 with A, B, X and D in the four ways of a set, B dirty and least
recently used. A lookup of C evicts B, a lookup of B and an update of X follow
in the next two cycles and park behind B's writeback. Once B has left, the
lookup of B misses and evicts A or D by the LRU of the ways that are left, the
update of X hits, and X is written back only when it is evicted later. The
interface ("Update waiting behind a writeback") gives the order at the ports.

The skip uses what the pipeline already knows. The update's own tag-stage
result names X's way, so each retry entry behind the head keeps a way rather
than its line being compared with the set's four tags (``bank_wait_ways``):

* A request from the input that parks in the tag stage reaches the decision
  stage's registers one cycle later, and one parked at issue two cycles
  later, while that stage is empty. If it is an update, its retry entry keeps
  the unreserved way that it hits, else the way whose tag is being corrected,
  which may hold its line. If its line is still being fetched, the entry keeps
  the miss entry and takes that entry's way when its fill replays. Entry 0 is
  the request being retried, so only entries 1 and 2 keep a way, and a
  capture in the cycle in which the head is back in the tag stage is passed
  on directly.
* When a retried request is in the tag stage, the ways kept by the entries
  behind it whose set matches its own are barred. The barred ways, less any
  way it hits, join ``b2_reserved`` at its data input, so the decision stage
  treats them as reserved for victim choice and decides hits as before.
* Input requests are never barred, because no queued request is ever behind
  one, and chain replays never allocate.

When every way of the set is reserved or barred, the request parks, as it
already did when all four ways were reserved, and is retried on the next fill
with its replays, returned credit, victim leaving or rewritten tag. It cannot
wait on an update that waits behind it. Only entries 1 and 2 bar, each at most
one way, so a set with no open way has at least two ways reserved by the miss
table, and those entries are completed by fills and replays, which are issued
ahead of the retry queue and never wait on it. A hint is dropped there, as
anywhere else that it would wait.

Release 1.1 added a term to the dirty mark instead (``mark_dirty`` got ``&&
!park``), so that a parked update marked nothing and X was dropped clean and
fetched again. With the skip that term is not needed, and the patch does not
have it. A tag-stage update that a park takes out is then either the head of
the queue or an entry whose way is barred, so its line stays until it passes
the tag stage again. An early mark is still written back unchanged when that
later pass is not performed, which is the erratum below.

The ECO adds the skip's logic as a synthesized netlist of 166 cells, 17 of
them registers, in the fill space beside the tag column. Each input whose
driver stands far from there and whose paths have less than 250 ps of setup
slack is taken through a buffer beside that driver, and the four gates that
join the barred ways to ``b2_reserved``'s data inputs stand beside those
flops, so that no tight path gets a long wire. The new registers share one
leaf of the bank's gated clock and are not on a scan chain in release 1.2.
Release 1.3 puts them on one. The ECO, its test and its sign-off are recorded
in the run record "Late change to victim choice".

Status-2 dirty-marking fix
--------------------------

Release 1.3 mends the erratum below with a second ECO on the bank of release
1.2, and puts the late change's registers on the scan chains in the same
step. As for the late change, the outline, the pins and the macros stay, and
the changed instances must stay under 3% of the bank's, counted against
release 1.2's bank.

An update that is answered with status 2 leaves its line's dirty mark as it
was, and its line gets no write-back from it. More generally, a line is
marked only by an update that is performed. The mark is therefore decided in
the decision stage, on the update's outcome:

.. code-block:: systemverilog

   mark_dirty = answer && b2_request.op == OP_UPDATE   // dirty[b2 set][hit_way]

``answer`` is the decision table's hit row. It comes from the stage's own
registers (the registered tag flags, ``b2_hit``, the reserved and stopped
ways, the dropped-chain flag), so it settles early in the cycle, and the
flags that the tag stage could not have in time are there. We first gated
the tag stage's mark with the uncorrectable flags instead, but the flags come
out of the tag check late in the cycle and about 280 ps of set and way decode
follow the mark into the 256 dirty bits, so that path missed setup at SS by
264 ps. In the decision stage the same decode runs from registered inputs.

A victim judged in the next cycle must still see the mark. The request behind
is then in the tag stage, reading the bits of its set as they will be after
this edge, and the decision stage's mark is bypassed into that read when the
sets match, as fills and LRU updates are. A fill's clear and a mark never
meet on one way, since a performed update hits an unreserved way and a fill
writes a reserved one.

These outcomes must not change:

* When the uncorrectable tag is in another way, a line that is dirty before
  the status-2 update keeps its mark and is written back once, with the data
  of the updates performed before. (An uncorrectable tag in the line's own
  way drops the line, dirty or not, as "ECC on entries and tags" says.)
* A status-0 update still marks its line, in the same set and in the same
  cycles. Once the bad way is invalidated, the next update of the set hits,
  marks its line and is written back once on eviction. An update one cycle
  behind the status-2 update reads the tags before the bad way is
  invalidated and is answered with status 2 too.
* An update that finds a bad tag while its own line is pending chains or
  parks, and marks its line when it is replayed after the fill.
* An update parked for a correctable tag, or behind another park, marks its
  line on the retry that performs it. With the late change its way cannot be
  chosen as a victim meanwhile.

Marking on the outcome also mends two cases of the same kind that the review
of this change found. An update marked on a pass that parked could be
answered with status 2 on its retry, when a fill with fault injection 2 had
brought an uncorrectable tag into the set meanwhile. And a correctable tag
could make the compare match the wrong line, because the compare uses the
tags as read: with fault injection 1 a filled tag reads with one bit
inverted, so an update of the line with that tag in the same set matched the
filled line's way, marked it, parked for the rewrite and then went
elsewhere, and the filled line was later written back unchanged.

The late change's 17 registers (``u_wait_ways``) become scan flops in the
same ECO. They are swapped for SDFH flops of the same drive and spliced into
the bank's ``core_clk`` chain whose flops lie nearest, between two
neighbouring flops of that chain, in the order their placement gives. The
chain stays under 1,200 flops and in one clock domain. After the ECO only the
reset synchronizers stay off the chains.

The pipeline model ("Pipeline model") sets a dirty bit when an update is
performed, and judges a victim dirty while an update of it without a tag
error is in the tag stage or later. That is the fixed mark, so the model
needed no change. It was run again on this release's sources (``make
model``) and passes (5,594,180, 6,414,449 and 1,268,381 states in the
message, pipeline and fault runs). It does not model the tag stage's early
mark of the earlier releases, fault injection, or errors that appear after
the start, so the fix is checked by ``+test=status_dirty`` with its
neighbouring cases and by equivalence of the ECO'd bank with the patched RTL.

Speed grade at 1 GHz
--------------------

The 1 GHz grade is the same function laid out with ``core_clk`` at 1.0 ns,
as two levels of their own: ``dir_bank_1ghz`` and ``dir_top_1ghz``, the top
on four copies of the bank. Everything else of this specification holds for
it unchanged: the ports and their cycle counts, ``ring_clk`` at 100 MHz, scan
shift at 100 MHz, the outlines (the bank holds the 800 MHz bank's 160.704 x
114.480 um, so the die is the 800 MHz die, 391.986 x 237.060 um), the top's
port delays (they are the neighbours' logic and wires, which a faster core
does not shorten), the IR split, the idle bound, the SLVT share and
``MISS_ENTRIES`` 8. Both grades build from the same sources. The grade's RTL
is the 800 MHz RTL with one patch of its own, described below, and its
layout runs the 800 MHz scripts with a few settings of its own
(``flow/bank_1ghz``, ``flow/top_1ghz``).

Budgets at 1.0 ns
^^^^^^^^^^^^^^^^^

The macros have typical views only, and the constraints derate their delays
by 10% either way, so every budget that a macro bounds counts the tag read
as 240 ps (218 ps in the view) and the data macro's setup as 50 ps.

==========================================  ========  ========
Item                                        800 MHz   1 GHz
==========================================  ========  ========
period less setup uncertainty               1,215 ps  965 ps
tag compare, encode, mux and wires          925 ps    675 ps
cycle 5 (word select, two ECC checks)       975 ps    725 ps
``trk_`` ports, 450 ps outside              765 ps    515 ps
``mem_`` ports, 650 ps outside              565 ps    315 ps
==========================================  ========  ========

The ``trk_`` and ``mem_`` rows are what the top keeps inside, less the
flop's own timing. The bank's tag compare and cycle 5 met their budgets with
release 1.3's RTL and cells: the bank's worst setup path at SS after routing
was not a macro path but the fill capture gate's enable (below).

Bank port budgets
^^^^^^^^^^^^^^^^^

At 1.0 ns the budgets of "Bank port budgets" no longer fit, and we derive
them again from the flat paths. We first built both levels with budgets
scaled from the 800 MHz ones, then timed the routed top with the routed bank
in its four places (``make bank-ports-1ghz``, flat, ``func`` at SS, OpenROAD's
extraction of both levels) and split the flat path with the least slack
through each group of bank pins at the pin. Both parts count from the mean
clock arrival, so top, bank and slack add up to 965 ps. The new budget lies
between what the top used and what the bank needs, with the slack shared
where it is small.

================  =========  =========  ========  ======================  =====================
Group             Top (ps)   Bank (ps)  Slack     First budget            1 GHz budget
================  =========  =========  ========  ======================  =====================
tracker in        264.6      455.7      244.7     300                     300
tracker out       562.3      385.4      17.3      300                     570
line buffer in    648.6      146.3      170.1     400                     700
fill enables                                      400                     650
line buffer out   595.6      341.0      28.4      400                     610
``core_rst_n``    325.6      159.1      480.3     300                     350
``wake``          352.0      381.9      231.1     250                     400
``tag_inject``    285.9      132.6      546.5     450                     450
scan and test                                     300                     300
================  =========  =========  ========  ======================  =====================

Two groups differ most from 800 MHz. The bank's responses (``rsp_valid``,
``rsp_data``) enter the merge's round robin and its 43-bit multiplexer in the
cycle of their arrival, so the top needs most of the cycle after the bank's
output register. And the line buffer's beats cross the east banks on M6 to
the west column's east pins, about 200 um, so the top takes up to 700 ps of
the fill inputs and the bank keeps 265 ps. With the first budgets every pin
still met timing flat, but the top used more than its share on five groups
and the bank's own run could not have told. After the bank was built again
on the new budgets, the split on the levels of release 1.3's function was
within the bank's share on every group, while the top took more than its
share on three of them (tracker in by 59 ps, tracker out by 133 ps, line
buffer out by 36 ps) where the bank left the time, since the top is timed
against the bank's models and not its budgets. On release 1.4's levels the
split reads the same three groups 37, 136 and 39 ps over the top's share,
and every flat path meets (release run).

The fill enables (``fill_valid`` and ``fill_beat``) have a budget of their
own, 650 ps, and the other line-buffer inputs keep 700 ps. These two enable
the fill registers' clock gates, whose clock leads the registers' mean
arrival by about 160 ps, so their path in the bank ends that much earlier. At
700 ps the bank of release 1.4 missed setup on the enable of
``u_fill_north_gate`` by 22.4 ps.

Cells
^^^^^

Synthesis maps for 1.0 ns with the same threshold order as at 800 MHz: LVT
first, which also gives every flop, then RVT, then SLVT for the late paths.
On release 1.3's function, with the final port budgets, the bank had 23,592
cells, 3.5% of them SLVT, and 3,433.6 um2 of cells, 1.8% more than the 800
MHz synthesis of the same RTL (22,559 cells, 175 SLVT), and the top had
22,539 cells, 2.9% SLVT, and 0.5% more area than at 800 MHz. With five chain
places the bank synthesizes to 24,652 cells at 1 GHz, against 23,376 at
800 MHz, and they fill the 800 MHz bank's outline at 54.3%. The derivation
in "Bank outline" would make the bank wider, so the 1 GHz floorplan holds the
800 MHz bank's outline instead, as long as the cells stay within 53 to 55%.

At 800 MHz the top's layout repairs were barred from SLVT. At 1 GHz they may
take SLVT logic cells, while flops, latches and clock gates stay LVT or RVT.
With LVT alone the top's placement missed setup at SS by 91 ps, on the merge
paths from the banks' ``rsp_valid``, and with SLVT it met at placement.
The share of SLVT over both levels is 5.6% of 151,075 cells (``tests/targets.py`` on the final levels), against the limit of 32%.
SLVT's leakage does not bind here: the idle figure is set by the clock that
still runs (3.6%, 1.542 mW against 42.555 mW at full load, on the final top).

Merge queue entries written on every response
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is the grade's only RTL change (``grade/1ghz.patch``, applied after
the three patches of the sources). In the 800 MHz RTL each entry of a bank's
overflow queue in the merge has its own clock gate, enabled by the queue's
push at the write pointer. The push depends on the grant, and the grant on
``trk_rsp_ready`` (450 ps outside) and the round robin over all four banks,
so at 1.0 ns the enables reached the gates' latches too late, whose clock
leads the registers' mean by about 180 ps and whose setup at SS is 85 ps.
The routed top missed setup there by 119 ps with LVT repairs and by 36 ps with
SLVT.

The queue now has a write input apart from push. A write loads the entry at
the write pointer, and push and pop move the pointers and the count as
before. The merge writes every response that arrives from its bank
(``write = rsp_valid[bank]``), and push still decides whether the pointer
moves past it. The entry gates then depend only on the bank's ``rsp_valid``
and the queue's own pointer. A response that goes straight to T2 writes the
entry at the write pointer without a push, which happens only while its queue
is empty, so the copy lies past the count, is never read, and is written again
by the next response. The steering and fetch queues write on their push, as
before. Nothing at the ports changes, and the interface is the same. Under
load one 43-bit entry is clocked for every response instead of every queued
one, which costs some power under load, which was not measured apart from the rest, and nothing while idle.

The pipeline model ("Pipeline model") covers the bank only and keeps the
merge as an abstract list bounded by the response credits, so it needed no
new run. The change was reviewed ("Review of the 1 GHz merge-queue change" in
the design review) and is checked by the bench at 1.0 ns, a watch of the
queue rules in the whole design, a comparison of the two merges' outputs in
every cycle, and mutants of the changed lines (Verification, "The 1 GHz
grade").

Layout
^^^^^^

The bank holds the 800 MHz bank's outline and has its floorplan, pins,
macros and grid. One step was added: the timing-driven placement took the
buffer off one input port (``fill_data[63]``), and the placement now puts a
buffer back on every input that lost its own.

The top has the 800 MHz top's floorplan and adds two things:

* Twice the via stacks where its M7 straps land on the banks' M5 straps
  (every 2.7 um along a strap instead of 5.4 um). At 1 GHz a bank draws
  55.9 mW (its sign-off) (45.5 mW at 800 MHz). With the 800 MHz grid the top's own IR
  check read 1.65% on VDD and 1.95% on VSS at the banks' supply connections (the first routed 1 GHz top, 55.7 mW a bank), and with the denser stacks 1.25% and 1.62% (the final top, 55.9 mW a bank), within
  the top's 2.0%.
* A last setup stage on the routed database (``flow/top_1ghz/trim.tcl``).
  Hold is repaired after the tree, at global route and in both ECO passes, on
  the clock tree of each moment, and the ECO's larger leaf buffers later move
  some registers' clocks earlier. Buffers put in before then stand on paths
  that keep tens of ps of hold at FF and miss setup at SS: the memory
  channel's read data (650 ps outside) missed by up to 72 ps behind nine of
  them. The stage takes out, on each path under 10 ps of setup slack, the
  hold buffer that leaves the most hold at FF, while 20 ps of hold remain
  there (more than the shift pass's 18 ps on core inputs), repairs setup with
  10 ps of margin and routes only the touched nets, in up to three rounds.

Macro power and IR drop
^^^^^^^^^^^^^^^^^^^^^^^

Each macro is taken as active every cycle, so its power scales with the
clock: 2.5 mW a 256x64 or 64x256 macro and 0.625 mW a 64x28.

=========  ===================================  ==========  ==========
Level      Macros                               Power (mW)  At 0.7 V
=========  ===================================  ==========  ==========
bank       8 x 2.5 mW + 4 x 0.625 mW            22.5        32.1 mA
top        2 x 2.5 mW                           5           7.1 mA
die        4 x 22.5 + 5                         95          135.7 mA
=========  ===================================  ==========  ==========

Standard-cell power scales the same way, so the bank's 45.5 mW was expected
to become about 57 mW, and the top's own drop on VSS (1.58% at 800 MHz) about
2.0%, at its limit before any SLVT swap. The bank's own drop stays within its
1.0% (0.68% on VDD and 0.69% on VSS in its sign-off).

Targets of the 1 GHz grade
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each figure is from the release run (commit 9a9f800), with the scripts on the
same build.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Target
     - Limit
     - Measured
   * - setup, each level and flat
     - 0 or more at SS, 35 ps uncertainty, OCV
     - bank +51.5 ps, top +14.6 ps (sign-offs); flat +12.2 ps on the layout
       tool's extraction and +22.3 ps on OpenROAD's, ``func`` at SS
   * - hold, each level and flat
     - 0 or more at SS and FF, 10 ps uncertainty
     - bank +6.6 ps, top +8.8 ps (sign-offs); flat +3.1 ps on the layout
       tool's extraction and +3.8 ps on OpenROAD's, at FF in both modes
   * - throughput and hit latency
     - 1,000 per 1,000 cycles; at most 10 cycles
     - 1,000 as the mean of long runs (999.90 per 1,000, ``make
       workload-windows``), and 1,000 and 9 cycles in the bench at 1.0 ns of
       both sign-offs
   * - outlines
     - bank at most 18,600 um2; die at most 94,000 um2, 1.5 to 1.7
     - the 800 MHz part's: 18,397 um2 at 54.3% (floorplan); 92,924 um2 at
       1.654:1
   * - channels
     - at most 12 um
     - 8.208 and 8.040 um
   * - SLVT share
     - at most 32% of cells
     - 3.6% of 154,104
   * - static IR drop
     - 1.0% bank, 2.0% top
     - bank 0.69% (sign-off); top 0.95% VDD, 1.15% VSS (``make
       top-1ghz-ir``); the sign-off's own top figure is open on its
       ``tool:`` row
   * - idle power against full load
     - at most 15%
     - 3.5% (1.529 mW against 43.903 mW)
   * - scan
     - every flop but the synchronizers
     - 5,827 flops a bank, 32,630 in all, every chain shifted
   * - cells
     - at most 48,000 a bank and 34,000 at the top
     - 24,819 and 22,744 (synthesis)

Errata
------

The banks of the frozen design and of releases 1.0 to 1.2 have one known
fault, which the late change does not mend. The tag stage marks an update's
line dirty on a pass on which the update may not be performed, and the line
is then written back with its data unchanged. The data stay correct, but a
write goes to memory that the interface does not allow. It happens when the
update is answered with status 2 because another way of its set has an
uncorrectable tag, which "ECC on entries and tags" says changes nothing, and
in the two further cases of "Status-2 dirty-marking fix". ``+test=status_dirty``
shows one such write in each bank, on the frozen RTL and on the RTL with the
late change, and the miss is listed in the open items (``status_dirty``) for
those levels. Release 1.3 mends all three cases. Those levels are no longer
built.

Releases 1.0 to 1.3 and the first build of the 1 GHz grade have three more
faults, which release 1.4 mends ("Register ring node", "Miss table"):

* A refused ring write (status 1 or 2) answers with its write data instead of
  data zero.
* The ring node takes a packet at the ring edge where its own reset takes
  hold, and the packet is lost, because ``ring_in_ready`` is still high from
  its flop while the buffer is cleared.
* A miss chains only three later requests, because the missing request takes
  the first of four chain places and the entry closes at four. The fourth
  later request waits for the fill and its replays and is answered with
  fetched 0.

``+test=ring_refused``, ``+test=ring_reset_edge`` and ``+test=chain_five``
fail on release 1.3's RTL in exactly these cases (``make source-previous``).

Targets
-------

Each measured figure names the run that gave it. "Release run" is ``make
signoff`` from a clean checkout of commit 9a9f800, release 1.4 (run record
"make signoff from a clean checkout"), whose 800 MHz levels are bank run 10
and top run 21, laid out anew with all three changes. The 1 GHz grade's
figures are in "Targets of the 1 GHz grade".

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 22 16

   * - Target
     - Limit
     - Design figure
     - Measured by
     - Measured
   * - setup in ``func`` and ``shift``, each bank in context, the top, flat
     - slack 0 or more at SS, 0.63 V, 100 C, 35 ps uncertainty, OCV
     -
     - sign-off timing, flat timing script
     - bank +170.8 ps, top +41.7 ps (sign-off, release run), flat +21.3 ps
       on the layout tool's extraction and +35.9 ps on OpenROAD's, in
       ``func`` at SS (release run)
   * - hold in ``func`` and ``shift``, as above
     - slack 0 or more at SS and FF, 10 ps uncertainty
     -
     - sign-off timing, flat timing script
     - bank +9.8 ps, top +1.9 ps at FF, on a path from ``scan_in[43]`` into
       the ring node (sign-off, release run), flat +10.3 ps at FF in both
       modes (release run)
   * - throughput
     - one request per cycle sustained (1,000 per 1,000 cycles)
     - one per cycle
     - ``+test=workload``: a request offered every cycle, 72% lookups and
       updates of 384 working lines, 4% bursts to one word, 6% hints, 17%
       requests of new stream lines, 1% reserved ops; memory latency 24 to
       48 cycles, write credits back after 2 to 6; 3,000 cycles measured
       (Etesian-DIR verification, "Runs")
     - 1,000 as the mean of long runs (999.89 per 1,000 over 7.2 million
       cycles, ``make workload-windows`` on release 1.4's sources); about
       one 3,000-cycle window in 18 falls short, the lowest at 2,969. The
       bench of every sign-off of the release run gives 1,000, and about one
       request in ten fetches a line
   * - hit latency without contention
     - at most 10 cycles
     - 9 cycles
     - ``+test=latency``
     - 9 cycles, as above
   * - utilization of each bank at the floorplan
     - 54%
     - 53.9% on 160.704 x 114.480 um
     - floorplan check
     - 53.9% at the floorplan (floorplan check in CI), 56.0% routed; the
       top's own area 50.5% and the die 54.8% (``tests/targets.py``, release
       run)
   * - channels between partitions
     - at most 12 um
     - 8 um
     - ``tests/targets.py``
     - 8.208 um and 8.040 um (release run)
   * - die outline
     - a rectangle of about 1.6:1, long west to east; die at most 94,000
       um2, width over height 1.5 to 1.7; bank at most 18,600 um2
     - 391.986 x 237.060 um, 1.654:1
     - sign-off goals
     - die 92,924 um2 at 1.654:1, bank 18,397 um2; goals pass (release run)
   * - SLVT share
     - at most 32% of cells
     -
     - ``tests/targets.py``
     - 0.2% of 149,558 cells, four banks and the top (release run)
   * - static IR drop per rail
     - 3% (1.0% bank, 2.0% top)
     -
     - sign-off power grid, ``make top-ir``
     - bank at most 0.57% (sign-off); top 1.08% VDD, 1.22% VSS at the banks'
       supply connections (``make top-ir``, release run); the sign-off's own
       top figure is open on a ``tool:`` row
   * - idle power against full load
     - at most 15%
     -
     - ``make idle-power``
     - 3.1% (1.075 mW idle against 34.851 mW), release run
   * - cells
     - 24,000 a bank and 23,000 at the top, planned (see "Sizes of the top's
       storage")
     -
     - synthesis
     - 23,364 a bank and 22,669 at the top, synthesis before scan and repair
   * - ECO changed instances
     - under 3% of the bank's
     -
     - ``tests/eco_changes.py``
     - late change 678 of 26,752 (2.534%) and status-2 fix 550 of 26,952
       (2.041%) in the ECOs of releases 1.2 and 1.3 (release 1.3 run); release
       1.4 lays the bank out anew

With four request credits per bank the throughput fell one request in 1,000
cycles short of the target. In the workload run a bank that serves victims,
fills and replays ahead of new requests sometimes used up its credits and the
top's queue for it, and ``trk_req_ready`` fell for about two cycles in 3,000
(see "Steering and per-bank queues"). With six the bench check accepts 1,000
requests in 1,000 cycles.

A single window falls short when a run of requests reaches one bank while
that bank issues none of them. Most often the bank is replaying the requests
chained to a fill, which go ahead of new requests, or requests that wait for
fills hold all eight of its response credits. A sixth request that meets a
line being fetched parks and holds the bank's younger requests until the
fill.
