Etesian-DIR interface
=====================

Etesian-DIR is the directory cache of a memory home agent. This page gives
everything that can be seen at the ports and registers of ``dir_top`` and of
its bank partition ``dir_bank``: the signals, the formats, the order of
transfers and the outcome wherever two requests meet on one address or
resource. The pipeline and the floorplan are in the specification.

All times are in cycles of ``core_clk`` unless a port belongs to the ring.
Cycle 0 of a request is the cycle in which ``trk_req_valid`` and
``trk_req_ready`` are both high.

Ports of dir_top
----------------

====================  =====  =====  ==========  ================================================
Port                  Dir    Bits   Clock       Use
====================  =====  =====  ==========  ================================================
core_clk              in     1                  core clock, 800 MHz (1 GHz in the 1 GHz grade)
core_rst_n            in     1      async       core reset, active low
ring_clk              in     1                  register ring clock, 100 MHz, asynchronous
ring_rst_n            in     1      async       ring reset, active low
trk_req_valid         in     1      core_clk    request valid
trk_req_ready         out    1      core_clk    request ready, driven from a flop
trk_req_data          in     64     core_clk    request, format below
trk_rsp_valid         out    1      core_clk    response valid, driven from a flop
trk_rsp_ready         in     1      core_clk    response ready
trk_rsp_data          out    48     core_clk    response, format below
mem_cmd_valid         out    1      core_clk    command to the memory controller
mem_cmd_write         out    1      core_clk    1 for a write (victim), 0 for a read (fetch)
mem_cmd_addr          out    28     core_clk    directory line address (request address bits 31:4)
mem_cmd_slot          out    6      core_clk    line-buffer slot of the command
mem_cmd_credit        in     1      core_clk    returns one command credit
mem_wr_valid          out    1      core_clk    write data beat
mem_wr_data           out    256    core_clk    write data, beat 0 then beat 1
mem_rd_valid          in     1      core_clk    read data beat
mem_rd_slot           in     6      core_clk    slot of the read command that the beat answers
mem_rd_beat           in     1      core_clk    0 for entries 0 to 7, 1 for entries 8 to 15
mem_rd_data           in     256    core_clk    read data
ring_in_valid         in     1      ring_clk    packet from the previous ring node
ring_in_ready         out    1      ring_clk    ready flop ANDed with the ring reset synchronizer's
                                                output, so also a path from ring_rst_n
ring_in_data          in     48     ring_clk    packet, format below
ring_out_valid        out    1      ring_clk    packet to the next ring node, from a flop
ring_out_ready        in     1      ring_clk
ring_out_data         out    48     ring_clk
scan_en               in     1                  scan shift enable, 0 in functional mode
test_mode             in     1                  clock gates open, 0 in functional mode
scan_in               in     44                 scan chain inputs
scan_out              out    44                 scan chain outputs, tied low in the RTL
====================  =====  =====  ==========  ================================================

The tracker ports are on the west edge, the memory ports on the east edge,
and the ring, scan and test ports on the south edge. Scan chains are numbered
as follows: bits 8b+7 to 8b serve bank b (``u_bank0`` to ``u_bank3``), bits
42 to 32 the top's core domain and bit 43 the ring domain. Every chain lies in
one clock domain and holds at most 1,200 flops. In shift mode (``scan_en`` 1,
``test_mode`` 1) both clocks run at 100 MHz.

Request format
--------------

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
63:62    op        0 lookup, 1 update, 2 hint, 3 reserved (dropped, no response)
61:54    id        returned in the response
53:22    address   memory line address (32 bits)
21:0     new       for an update: state (21:20), presence (19:4), owner (3:0)
=======  ========  ==============================================================

Within the address, bits 3:0 select the entry in its directory line, bits 5:4
the bank, bits 11:6 the set and bits 31:12 are the tag. The directory line
address is address bits 31:4.

An entry has 26 data bits, stored with 6 check bits of a (32,26) Hsiao
SEC-DED code as a 32-bit code word:

=======  ==========  ===============================================
Bits     Field       Meaning
=======  ==========  ===============================================
31:26    check       check bits
25:22    reserved    written as zero
21:20    state       0 I, 1 S, 2 M/E, 3 reserved
19:4     presence    one bit per node
3:0      owner       owning node
=======  ==========  ===============================================

Check code
----------

Entries and tags use one (32,26) Hsiao SEC-DED code. Data bit j (0 to 25) has
the column c(j) below, and check bit i is the XOR of the data bits whose column
has bit i set. The columns are the 20 weight-3 vectors of six bits followed by
the six weight-5 vectors, each group in increasing order of its bit positions.

=======  ========================
Check    Data bits covered (mask)
=======  ========================
0        26'h1f003ff
1        26'h2f0fc0f
2        26'h3771c71
3        26'h3bb6592
4        26'h3ddaaa4
5        26'h3eed348
=======  ========================

The syndrome is the stored check bits XOR the check bits computed from the
stored data. A zero syndrome is a clean word. A syndrome of odd weight is a
single error, corrected: weight 1 names a check bit, weight 3 or 5 the data bit
with that column. A nonzero syndrome of even weight is uncorrectable. An
entry's code word is {check, data} with the check bits in 31:26.

A tag code word in a 64x28 tag macro holds the 20-bit tag in bits 19:0, two
spare bits (21:20) written as zero, and the six check bits in 27:22, computed
over the 26 data bits {4'b0, spare, tag}.

Response format
---------------

=======  ========  ==================================================================
Bits     Field     Meaning
=======  ========  ==================================================================
47:40    id        the request's id
39:38    op        the request's op
37:36    status    0 ok, 1 corrected, 2 uncorrectable, 3 unused
35:10    entry     26 data bits of the entry (before the update, for an update)
9        fetched   1 when the line was fetched from memory for this request
8:7      bank      bank that answered (address bits 5:4)
6:3      index     entry index (address bits 3:0)
2:0      reserved  zero
=======  ========  ==================================================================

Every lookup and every update gets exactly one response. A hint gets none.

Register ring packet
--------------------

=======  ========  ===============================================================
Bits     Field     Meaning
=======  ========  ===============================================================
47       response  0 for a request, 1 for a response
46       write     1 for a write
45:44    status    in a response: 0 ok, 1 error (core domain in reset), 2 no such
                   register, and 0 in a request
43:40    node      ring node number (this block is node ``RING_NODE``, default 4)
39:32    register  byte address of a 32-bit register (bits 1:0 zero)
31:0     data      write data in a request, read data in a response
=======  ========  ===============================================================

A request whose node is this block's is answered: the node performs the access
and sends the response packet downstream in its place. Every other packet,
responses included, is passed downstream unchanged, in order. The response
to a write carries the write data, and a refused access (status 1 or 2)
carries data zero.

Registers
---------

=========  ===============  ======  ===============================================
Address    Name             Access  Content
=========  ===============  ======  ===============================================
0x00       ID               RO      0x45444952
0x04       CONTROL          RW      bit 0: hints enabled (reset 1); bits 2:1: tag
                                    fault injection (0 none, 1 one bit, 2 or 3 two bits);
                                    bits 31:3 read as zero
0x08       SCRATCH          RW      32 bits, reset 0
0x0C       RESPONSES        RO      responses sent, wraps at 2^32
0x10       FETCHED          RO      responses with the fetched flag set
0x14       CORRECTED        RW      responses with status corrected, cleared by any write
0x18       UNCORRECTABLE    RW      responses with status uncorrectable, cleared by any write
=========  ===============  ======  ===============================================

The registers are in the core domain and are reset by ``core_rst_n`` only. A
read of an address not listed answers status 2 with data zero. A write to it
changes nothing and also answers status 2. A write to a read-only register
answers status 0 and changes nothing.

With tag fault injection set to 1 or 2, every fill in every bank writes its
tag code word with bit 0, or bits 0 and 1, inverted. It exists to test the tag
check.

Tracker channel
---------------

The request and response channels are valid/ready channels. A transfer takes
place in a cycle in which valid and ready are both high. Once valid is high, it
stays high and the data stay stable until the transfer. ``trk_req_ready`` and
``trk_rsp_valid`` come from flops.

The block accepts a request every cycle while every bank's queue has room.
Responses from different banks can leave out of order and are told apart by
their id. Requests to one line are answered in the order in which they were
accepted. A hit (a lookup or update whose line is present, with no other
request to the same bank and no other bank's response in the merge in the
cycles around it) has ``trk_rsp_valid`` high in cycle 9.

A lookup returns the entry. An update writes the new state, presence and owner
(reserved bits zero) and returns the entry as it was before. A hint fetches its
line when the line is neither present nor being fetched. A hint is dropped when
its line is present or pending, when the bank's miss table is full or has no
way left in the set, when a fill or victim credit is lacking, when its set
holds a tag with an error (the tag is not rewritten for a hint), when hints are
disabled in CONTROL, or when op is 3.

Update answered with status 2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An update that is answered with status 2 for an uncorrectable tag is not
performed, and it does not
change whether its line is dirty, on that pass or on an earlier one that
parked. When the uncorrectable tag is in another way, a line that was clean
stays clean and is dropped on eviction without a write, and a line that was
dirty stays dirty and is written back once, with the data of the updates
performed before. Other updates of the set, before and after, mark their
lines as usual. Likewise, a line is written back only if an update of it was
performed, also when a correctable tag error made another request's tag
compare equal to its own.

Take bank 0 with a clean line X in way 1 of a set and a valid way 2 whose tag
has become uncorrectable. An update of X is answered with status 2 and entry
zero, and way 2 is invalidated. X is then evicted by misses to the set. The
memory channel shows:

=====  ========  =====================================
Order  Required  Banks of releases 1.2 and earlier
=====  ========  =====================================
1                write X, with X unchanged
=====  ========  =====================================

No command for X is required. The banks of release 1.3 (Etesian-DIR
specification, "Status-2 dirty-marking fix") meet the rule.

Memory channel
--------------

A command is sent only while the block holds a command credit. The block holds
``MEM_CREDITS`` (8) credits after a core reset, spends one on each command and
gets one back for each cycle in which ``mem_cmd_credit`` is high. A write
command is followed by its two write beats on ``mem_wr_valid``, beat 0 (entries
0 to 7, with entry 0 in bits 31:0) and then beat 1. Beats follow the order of
the write commands and may come in the command's cycle or later, with idle
cycles between them. A read command is answered by two read beats, tagged with
its slot, in either order and at any time, and beats of different reads may
interleave. The block accepts a read beat in every cycle. The controller keeps
a read behind every earlier write to the same line, and must not send a beat
for a slot with no outstanding read.

Victims are written to memory in the order in which the banks evicted them. A
fetch (a read) of a directory line that is still queued as a victim waits until
that victim's write command has been sent.

Reset
-----

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain.

A ``core_rst_n`` reset clears the cache (every line invalid, dirty data
dropped), the miss tables, the line buffer, the credits and the registers. It
also resets the controller's and the tracker's channel logic, so the
controller's command credits restart at ``MEM_CREDITS`` and no beat of an
earlier command arrives afterwards. While the core domain is in reset,
``trk_req_ready``, ``trk_rsp_valid``, ``mem_cmd_valid`` and ``mem_wr_valid``
are low and read beats are ignored. ``trk_req_ready`` rises no earlier than
six cycles after ``core_rst_n`` rises, and a request accepted in its first
cycle is served normally (a miss, since the cache is empty).

A ``ring_rst_n`` reset resets the ring node alone. An access that the core
side has already taken when the ring reset is asserted may still be performed,
and its answer is lost; software must not reset the ring with an access of
this node outstanding. The core domain keeps running, and its registers keep
their values. ``ring_in_ready`` falls as soon as ``ring_rst_n`` is asserted,
without waiting for a ring edge, and stays low while the ring domain is in
reset. The first ring edge of the reset clears the packet buffer and
``ring_out_valid``, and the packets that the node still holds after it are
lost. Until that edge ``ring_out_valid`` can still be high, up to one ring
period after ``ring_rst_n`` falls. A packet accepted in the first cycle in
which ``ring_in_ready`` is high again is handled normally.

A packet that the previous node offers at the ring edge where the reset takes
hold stays with that node when ``ring_rst_n`` falls at least this long before
the edge: the node's delay from ``ring_rst_n`` to ``ring_in_ready`` (about 0.4
ns at SS in the routed 800 MHz top) plus the time that the previous node needs
from its ready input to its own registers. When ``ring_rst_n`` falls closer to
the edge, that packet can be lost too. Asserting ``ring_rst_n`` in step with
``ring_clk``, as the constraints time it (launched from ``ring_clk`` with at
most 4 ns of input delay), closes this window.

While the core domain is in reset, a ring request for this node is answered
with status 1 and is not performed. A request that the node has taken when the
core reset is asserted is also answered with status 1 and is not performed,
even if the core reset ends before the answer leaves, unless the reset is
asserted in the last four ``ring_clk`` cycles before the answer leaves the
node, or while the answer waits for ``ring_out_ready``. Such an access was
performed before the reset and is answered normally (a read carries the value
from before the reset), and a packet on ``ring_out`` stays unchanged until it
is taken. A request for this node that the node takes within four
``ring_clk`` cycles after ``core_rst_n`` rises may also be answered with
status 1.

Where requests meet
-------------------

================================  ===============================================================
Case                              Outcome
================================  ===============================================================
Same entry, back to back          Each request sees the result of every earlier one in acceptance
                                  order, at any gap. Two updates both take effect in order.
Same 64-bit word (entries 2m and  As for one entry. An update never changes its neighbour entry,
2m+1)                             except that a correctable error in the neighbour is corrected.
Same line, one absent             One fetch, except as under "Every way of a set reserved". The
                                  missing request and up to four later
                                  requests are chained and answered in acceptance order after
                                  the fill, with fetched 1.
Chain full on one fetch           A fetch for a miss chains the missing request and four later
                                  requests, and a fetch for a hint chains four requests. Later
                                  requests to the line wait and are answered after the chained
                                  ones, in acceptance order, with fetched 0. A request that
                                  waits for a response credit until after the fill also has
                                  fetched 0.
Same set, different lines         Independent. A line that is evicted is written back if dirty.
Hint then request to the line     The request chains on the hint's fetch, with fetched 1.
Full miss table                   The missing request and every younger request of that bank wait
                                  until an entry frees. Nothing is lost or reordered for a line.
                                  A request of a line whose fill completes while it waits hits,
                                  with fetched 0.
Every way of a set reserved       As a full miss table. The waiting miss evicts a way once it has
                                  been filled, which may be the way of a line just fetched.
                                  Requests of that line that waited behind the miss then fetch it
                                  again, with fetched 1.
No fill or victim credit          As a full miss table. The request is retried when a credit
                                  returns, whether or not a fill is outstanding.
Line-buffer slots                 Fills and victims share 64 slots. Each bank has 8 fill slots
                                  and up to 8 queued victims, so a bank never waits for another
                                  bank's slots.
Fetch of a line queued as victim  The read is sent after the victim's write and returns the
                                  victim's data.
Request to a line being evicted   It waits until the victim has left the bank, then misses and
                                  fetches the line after the write.
Hint of a line being evicted      Dropped, or the line is fetched after the victim's write.
                                  Either may happen.
Response back-pressure            Requests keep being accepted while the banks have response
                                  credits, and then ``trk_req_ready`` falls. No response is lost.
Command credits exhausted         Fetches and victims queue in the line buffer, and the banks park
                                  misses once their fill or victim credits run out.
Reset of the core domain alone    Outstanding requests are dropped without responses. The ring
                                  answers status 1 meanwhile.
Reset of the ring domain alone    Tracker and memory traffic go on unaffected.
Access in the first cycle after   Served normally, except as "Reset" says for the ring after a
a reset ends                      core reset.
Correctable entry error           Status 1, corrected data. A lookup leaves the stored word as it
                                  is, and an update writes the word back corrected.
Uncorrectable entry error         Status 2, entry as read. An update writes its new entry, and an
                                  uncorrectable neighbour keeps its stored bits.
Correctable tag error             The tag is rewritten corrected and the request replays. The
                                  response is ordinary.
Uncorrectable tag of a valid way  The way is invalidated and its line dropped, dirty or not. The
                                  request is answered with status 2 and entry zero (an update is
                                  not performed), and a hint is dropped. A request whose own line
                                  is being fetched keeps its place in that line's chain instead.
                                  If the replay of a chain finds such a tag, every chained request
                                  may be answered with status 2, or normally after a new fetch;
                                  the order is free. Tags of invalid ways are not checked. An
                                  update answered with status 2 leaves its line's dirty mark as
                                  it was (see "Update answered with status 2").
================================  ===============================================================

Update waiting behind a writeback
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A request that finds its line being evicted, or a miss that lacks the victim
credit, waits in its bank until the victim has left. Later requests to that
bank wait behind it and keep their order. The two that the bank had already
issued behind it wait with it, and one of them may be an update of a line X
of the same set, present or being fetched. While that update waits, X is
never chosen as a victim: the waiting request, and any request retried ahead
of the update, evicts another way. The update then hits X, and X holds the
update and is written back when it is evicted later. If every other way of
the set is reserved by a miss, the waiting request waits until one of those
misses has been filled and evicts that way.

An update that the bank accepted later and still holds in its request buffer
is not covered. X may then be evicted by the waiting request, and the update
fetches X again (fetched 1). X is written to memory only if an update of X was
performed before.

Take bank 0 with A, B, X and D in the four ways of a set, B dirty and least
recently used, and A and D clean. A lookup of a new line C, a lookup of B and
an update of X are accepted in three consecutive cycles. C evicts B, the
lookup of B waits until B has left and then evicts A or D, and the update of X
hits. The memory channel shows these commands in this order:

=====  ========  ==============================
Order  Required  Frozen banks
=====  ========  ==============================
1      read C    read C
2      write B   write B
3      read B    read B
4                write X, with X unchanged
5                read X
=====  ========  ==============================

There is no command for X at all. The responses of C and B have fetched 1,
and the update of X has fetched 0. The frozen banks evict X for the lookup of
B, write it back before it was updated, and fetch it again for the update.
The banks with the late change in their layout (Etesian-DIR specification,
"Late change") meet the rule.

Ports of dir_bank
-----------------

Every port of the bank is registered on the bank side and on the top side.
Nothing crosses the boundary combinationally, so transfers between top and
bank use credits rather than ready signals.

=============  ====  ====  =================================================================
Port           Dir   Bits  Use
=============  ====  ====  =================================================================
core_clk       in    1     bank clock, gated by the bank at the root of its tree
core_rst_n     in    1     synchronized core reset, active low, sampled on the clock
wake           in    1     high while a request, fill or credit for this bank is on its pins, and in reset
req_valid      in    1     request from the top's queue for this bank
req_data       in    62    op 61:60, id 59:52, tag 51:32, set 31:26, index 25:22, new 21:0
req_credit     out   1     one request buffer entry freed (6 after reset)
rsp_valid      out   1     response
rsp_data       out   43    id 42:35, op 34:33, status 32:31, entry 30:5, fetched 4, index 3:0
rsp_credit     in    1     one response credit returned (8 after reset)
fetch_valid    out   1     fetch of a line into the line buffer
fetch_data     out   30    tag 29:10, set 9:4, miss entry 3:0
fill_credit    in    1     one fill credit returned (8 after reset)
fill_valid     in    1     one beat of a fill of a fetched line
fill_entry     in    4     miss entry that the fill answers
fill_beat      in    1     0 for entries 0 to 7, 1 for entries 8 to 15
fill_data      in    256   entry 8k in bits 31:0 to entry 8k+7 in bits 255:224 of beat k
fill_done      out   1     the fill register is free for the next fill (1 credit after reset)
victim_valid   out   1     one beat of a dirty line evicted
victim_line    out   26    tag 25:6, set 5:0
victim_beat    out   1     as fill_beat
victim_data    out   256   as fill_data
victim_credit  in    1     one victim credit returned (1 after reset)
tag_inject     in    2     tag fault injection from CONTROL
scan_en        in    1
test_mode      in    1
scan_in        in    8
scan_out       out   8     tied low in the RTL
=============  ====  ====  =================================================================

The bank sends a fetch only while it holds a fill credit, and a victim only
while it holds a victim credit. The top returns a fill credit when it has sent
the fill and freed its slot. A bank holds one victim credit after reset, and
the top returns it once the victim has left the top's capture register for a
line-buffer slot and fewer than eight of that bank's victims are queued for
memory. The top sends a fill to a bank only while it holds
that bank's single fill-register credit, which ``fill_done`` returns.

Fills and victims cross the boundary as two 256-bit beats, beat 0 first, so
that the bank's data-path band and the top's M6 over the east banks carry half
the wires. The two beats of a fill can be apart by idle cycles, but no other
fill for that bank comes between them. The bank sends the two beats of a
victim in consecutive cycles. The bank writes a fill to its macros only once
both beats are in.

A bank never sends a fetch for a line in the cycle in which, or before, it
sends that line as a victim, and the top compares each fetch with every victim
that it has taken, so a fetch never overtakes a victim of the same line.

The 1 GHz grade
---------------

The 1 GHz grade (``dir_top_1ghz`` on ``dir_bank_1ghz``) runs ``core_clk`` at
1.0 ns and has the same ports, formats, credits and orders as above, with the
same cycle counts: a hit is answered in cycle 9. Its one RTL change, inside
the top's response merge, changes nothing that can be seen at a port. The
top's port delays are those of the 800 MHz part, so the neighbours keep the
same time outside (450 ps for ``trk_``, 650 ps for ``mem_``, 4 ns for
``ring_``, 500 ps for the reset, scan and test ports), and the top keeps the
rest of the shorter cycle.
