Ring node and miss chain fixes (release 1.4)
============================================

Release 1.3 and the 1 GHz grade shared three faults of the RTL. A refused
ring write answered with its write data, the ring node took a packet at the
ring edge where its own reset took hold and lost it, and a miss chained only
three later requests. The mends, their tests and the new layout of both
grades are one change, ``eco/ring_chain.patch``, applied after the late
change's and the status-2 fix's patches to the copy that both grades build
(``make source``). The figures below are from the working folder on the
sources of commit ``230dbda`` and its first full sign-offs, unless a line
names the release run; the release 1.4 run (commit ``9a9f800``) repeated
every sign-off figure of the four levels to the digit (``runs/make_signoff.rst``).

Causes and mends
----------------

==============================  ====================================  ==============================================
Fault                           Cause                                 Mend
==============================  ====================================  ==============================================
refused ring write answers      the registers loaded the answer with  the answer takes the write data only with
with its data                   the write data whatever the status,   status 0; the node clears the data field when
                                and the node's refuse path kept it    it answers status 1
packet lost at the ring edge    ``ring_in_ready`` was a flop with a   ``ring_in_ready`` is the ready flop ANDed with
of the node's own reset         synchronous reset, still high at the  the synchronizer's output, which falls with
                                first edge, where the buffer cleared  ``ring_rst_n``
only three requests chained     the missing request took the first    five chain places and a per-entry flag that
after a miss                    of four places and the entry closed   closes an entry at five after a miss and at
                                at a count of four                    four after a hint
==============================  ====================================  ==============================================

The chain adds 37 flops to each of the 8 miss entries and 36 to the replay
buffer. The 800 MHz bank synthesizes to 23,376 cells and 5,827 flops, against
22,559 and 5,495 for release 1.3.

Tests on release 1.3's RTL
--------------------------

The change's three tests (``ring_refused``, ``ring_reset_edge``,
``chain_five``) go into the patch's bench. ``make source-previous`` runs them
on release 1.3's RTL under that bench, and each fails with its listed lines
only::

   ERROR 233.750 ns cycle 188: ring_refused case A, write to unmapped register 20: answered e42089abcdef, expected e42000000000
   ERROR 703.750 ns cycle 564: ring_refused case B, write to SCRATCH in a core reset: answered d40813579bdf, expected d40800000000
   BENCH FAIL (4 errors)
   ERROR 138.300 ns cycle 111: ring_reset_edge: ring_in_ready 1 at the ring edge 2.000 ns after ring_rst_n fell
   ERROR 138.300 ns cycle 111: ring_reset_edge: packet 071012345678 taken at the ring edge 2.000 ns after ring_rst_n fell
   BENCH FAIL (50 errors, stopped)
   ERROR 240.000 ns cycle 193: chain after a miss, bank 0: request 4 (entry 4) answered with fetched 0, expected 1
   BENCH FAIL (4 errors)

On the mended RTL every run of the copy's list passes in the four-state
simulator (``make source-sim``, 17 runs), and the formal invariants, now
bounding a seeded entry's count by five, hold with the three mutant proofs
(``make mutant-proofs``).

Two things failed on the way. The sign-off's bench list takes at most twelve
runs, and three new tests made fifteen, so the sign-off lists run the late
change's, the status-2 fix's and the three new tests in one run,
``+test=changes``. Then the first full bank sign-offs failed bench, coverage,
mutants and gatesim in that run's ring test, which had passed in the
four-state simulator::

   fail run/test=changes: BENCH FAIL (50 errors, stopped), after: ERROR 72048.300 ns cycle 72048:
     ring_reset_edge: 0 packets not taken and 1 taken but not out after 400 ring edges

A trace in the sign-off's two-state simulator showed the node right (the
packet taken at 198.3 ns and out at 218.3 ns) and the test wrong in two
places: its previous node sampled at the rising edge, in a race with the
design's own updates, and it dropped a packet that had left by the slice
``edge_inside[found + 1:$]``, which left the queue unchanged there when it
reached past the last entry. The previous node now samples 1 ps before each
edge and pops the packets one by one; both simulators pass all three tests at
1.25 and 1.0 ns. The design review also found that protocol-model cases P4 and
P13 no longer parked a request on a full chain with five lookups, so they now
send six.

Layout
------

Both grades are laid out anew from the patched sources. The bank's outline is
derived at 54% from the larger netlist, 160.704 by 114.480 um (18,397 um2,
53.9% at the floorplan) against release 1.3's 157.680 by 114.480, the die
follows at 391.986 by 237.060 um (92,924 um2, 1.654:1), and the 1 GHz bank
holds the 800 MHz bank's outline (54.3%). Three stages needed a fix:

* The 800 MHz bank's clock tree stage stopped in the scan reorder:
  ``b1_request[14]$_DFF_P_/SI is driven through _29257_, not a buffer or
  inverter``. Synthesis had used a clock inverter (``CKINVDCx20``) on a flop's
  QN that also served the scan link. The reorder and the floorplan check now
  take ``CKINV`` cells as inverters on a link.
* The 800 MHz bank's first sign-off failed ``electrical``: ``port_buffers: 1
  ports meet logic with no buffer or pad between: fill_data[63]``, the same
  port that timing-driven placement had stripped at 1 GHz. The 1 GHz
  placement's restore of input port buffers moved into the bank's placement
  for both grades.
* The 1 GHz bank missed setup at SS by 22.4 ps, from ``fill_beat`` through an
  inverter and an AND to the enable of ``u_fill_north_gate``. The gate sits at
  the root of the tree, clocked at 91.8 ps, while the port budget counts from
  the registers' mean arrival of 251.9 ps, so at 700 ps of input delay the
  bank had 54 ps of logic and 73 ps of the gate's setup in 250 ps. The two
  fill enables now have their own budget of 650 ps (specification, "Speed
  grade at 1 GHz"); the other line-buffer inputs keep 700 ps.

===============================  =============  =============  =========================
Level, stage                     Setup (ps)     Hold (ps)      Note
===============================  =============  =============  =========================
1 GHz bank, routed, 700 ps       -22.4          +19.5 SS       fill enables at 700 ps
1 GHz bank, routed, 650 ps       +46.2          +15.2 SS       fill enables at 650 ps
800 MHz bank, routed             +159.7         +20.5 SS       port buffer restored
800 MHz top, routed              +21.3          +11.2 FF       layout tool's extraction
1 GHz top, routed, last stage    -0.9           +8.8 FF        layout tool's extraction
1 GHz top, sign-off timing       +14.6          +8.8 FF        sign-off's extraction
===============================  =============  =============  =========================

The 1 GHz top's last stage took 166 and then 15 spare hold buffers off
setup-critical paths in two rounds and judged setup at +10.0 ps on OpenROAD's
extraction, while the flow's own report on the layout tool's extraction read
-0.9 ps at ``u_line_buffer.read_data[195]``, behind a line-buffer macro read.
The sign-off's timing on its own extraction, which OpenROAD's follows, met it
by 14.6 ps.

Reset timing
------------

The design review's second finding was checked on the routed 800 MHz top. The
timer follows a flop's asynchronous clear to its output only when told to, so
by default it finds no path from ``ring_rst_n`` to ``ring_in_ready``. With the
clear arcs on, the path meets its bound (``make reset-arcs``, release run)::

   4000.00 4331.49 v input external delay
    125.47 4490.24 ^ u_ring_node.u_ring_reset.rst_n_sync$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      0.86 4724.48 v ring_in_ready (out)
   1275.52   slack (MET)

The 1 GHz top meets it by 1,463.4 ps.

``make reset-arcs`` now runs this check on each grade's top and must fail with
the arcs off. With the arcs on, the core reset's paths behind its synchronizer
miss the 1,250 ps bound by up to 750 ps on the release run's top (732 ps on
the first build, at ``u_mem_channel``'s queue counts);
they stay untimed, as the top's constraints and the specification ("Reset
timing") say, because a flop that the assertion reaches late takes the reset
at a later edge.

What was not checked
--------------------

The window that real delays leave at an asynchronous ring reset (interface,
"Reset") was shown by the review with 0.2 ns of delay and is documented, not
closed. The core reset's paths behind its synchronizer are not timed.
