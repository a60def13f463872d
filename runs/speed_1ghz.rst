Speed grade at 1 GHz
====================

The 1 GHz grade lays out release 1.3's function anew with ``core_clk`` at
1.0 ns (Etesian-DIR specification, "Speed grade at 1 GHz"). Every figure
below is from the working folder at SS (0.63 V, 100 C) with 5% OCV, 35 ps
setup uncertainty, scan flops and clock gates in; placement has ideal
clocks. The grade's sources, scripts and configurations are those of commit
``4ea0aa7`` unless a row says otherwise. Nothing here is from a clean
checkout: ``make signoff`` of the grade with the 800 MHz levels has not been
run yet.

Baseline: release 1.3's RTL at 1.0 ns
-------------------------------------

Synthesis of release 1.3's RTL, unchanged, for 1.0 ns, against the same RTL
synthesized for 1.25 ns:

==========  ======================  ======================  ==============
Level       1.25 ns                 1.0 ns                  SLVT at 1.0 ns
==========  ======================  ======================  ==============
bank        22,559 cells, 3,373.9   22,827 cells, 3,401.9   3.5% (808)
            um2                     um2 (+0.8%)
top         22,596 cells, 4,131.5   22,918 cells, 4,157.3   3.9% (885)
            um2                     um2 (+0.6%)
==========  ======================  ======================  ==============

The bank's floorplan derives its outline from the cells at 54%, and the 1.0 ns
cells made it 158.112 um wide, one 0.432 um column more than release 1.3's
157.680 um, which would have widened the die. The grade holds release 1.3's
outline instead, where the cells stand at 54.1%.

Both levels were placed on release 1.3's floorplans, the bank with port
budgets scaled from 800 MHz (tracker 300 ps, line buffer 400, reset 300, wake
250, ``tag_inject`` 450):

==========================  ============  =========  ====================================
Level and stage             WNS ps        TNS ps     Worst path
==========================  ============  =========  ====================================
bank, placed (derived       +14.4         0          tag macro to a data macro's address
outline)
bank, placed (held          +35.0         0
outline)
bank, routed                +50.9         0          hold +18.1 SS, +7.0 FF
top, placed, LVT repairs    -90.7         -1,802.9   ``u_bank2/rsp_valid`` through the
                                                     merge's round robin to
                                                     ``merge_data[10]``
top, routed, LVT repairs    -119.0        -4,860.1   ``trk_rsp_ready`` to a merge queue
                                                     entry's clock gate
flat, that routed top       -106.6 /                 the same gates and ``merge_data``;
                            -93.8                    FF hold +7.5
==========================  ============  =========  ====================================

The flat row is on the layout tool's and on OpenROAD's extraction, with the
routed 1 GHz bank in its four places (that bank had the buffer fix below, the
top's views came from the bank before it). The bank met 1.0 ns at once: its
tag compare and cycle 5 fit their 675 and 725 ps. The top did not, on two
paths that enter the merge in their cycle of arrival.

Fixes, in the order tried
-------------------------

=====================================  ========  ========  ========  ========  ==========================
Run (top unless named)                 Placed    Tree      Global    Final     Left
                                                           route     SS / FF
                                                                     hold
=====================================  ========  ========  ========  ========  ==========================
LVT repairs (baseline)                 -90.7     -178.1    -111.0    -119.0 /  entry gates, ``merge_data``
                                                                     +10.0
SLVT logic open to the repairs         +0.1      -39.3     -36.4     -72.1 /   read data behind nine hold
                                                                     +10.1     buffers (TNS -14,419)
the same, spare hold buffers out       --        --        --        -26.6 /   entry gates, ``merge_data``
(first version of the last stage)                                    +10.1
grade RTL patch (entry gates written   +5.6      -46.6     +8.3      -13.8 /   read data, entry gate of
on every response)                                                   +10.3     bank 1, ``merge_data``
last stage in rounds, with setup       --        --        --        +3.9 /    none
repair at 10 ps of margin                                            +10.3
twice the via stacks, bank views on    +24.1     +3.9      +21.0     +11.4 /   none
one extraction                                                       +8.1
bank budgets from the flat split,      +63.0     -0.4      -12.6     +11.4 /   none
bank and top built again (final)                                     +10.2
=====================================  ========  ========  ========  ========  ==========================

"Tree" and "Global route" are each stage's own figure after its repairs, and
"Final" is the routed top's timing after the ECO passes and the last stage,
on the layout tool's extraction.

Cell choice came first. At 800 MHz the top's layout repairs were barred from
SLVT. Opened to SLVT logic cells (flops, latches and clock gates stay LVT or
RVT), the placed top went from -90.7 to +0.1 ps. After the tree the merge
queues' entry gates still missed by 36 ps: their enable came from
``trk_rsp_ready`` (450 ps outside) through ``output_free``, ``merge_free``,
the grant and the push, and the gates' latches close about 180 ps before the
registers' mean with 85 ps of setup.

Then the routed top lost setup in its ECO passes. Each hold repair ran on the
clock tree of its moment, and the ECO's larger leaf buffers brought some
registers' clocks earlier afterwards, so hold buffers put in before stood on
paths with tens of ps of hold to spare at FF. The memory channel's read data
missed setup by 72 ps behind nine of them, with 57 ps of hold left at FF::

   mem_rd_data[80] (in)         1075.0  input external delay 650.0
   input238/Y                   1107.7
   hold19481/Y .. hold27066/Y   1391.8  nine BUFx2 and BUFx4, 30 ps each at SS
   u_line_buffer.read_data[80]  slack -72.1 (SS), hold +56.7 (FF)

The last stage (``flow/top_1ghz/trim.tcl``) takes such buffers out while
20 ps of hold stay at FF. Its first version removed 550 buffers and stopped at
-26.6 ps, because a net that takes over a buffer's loads carries no
parasitics until it is routed again, so the paths looked better than they
were. It now works in rounds with its own extraction between them, keeps
10 ps of setup in hand, and repairs setup with that margin before it
legalizes and routes the touched nets.

The entry gates were an RTL matter: their enable cannot leave the grant while
the entry is written on a push. The grade's patch writes the entry at the
write pointer on every response and leaves the pointers to push and pop
(specification, "Merge queue entries written on every response"). After it
the top met at placement with +5.6 ps and, with the last stage, at +3.9 ps
routed.

The IR check and the bank's views came last. The top's own IR check on the
first routed 1 GHz top read 1.65% on VDD and 1.95% on VSS at the banks' supply connections, with 55.7 mW a bank (the first routed 1 GHz top, LVT repairs) with release 1.3's grid, at the
limit of 2.0%. Doubling the via stacks over the banks brought it to
1.25% and 1.62% on the final top, with 55.9 mW a bank from its record. At the same time the top was built on bank views that all come
from one OpenROAD extraction, as release 1.3's are.

Bank port budgets
-----------------

``make bank-ports-1ghz`` splits, for each group of bank pins, the flat path
with the least slack through any bank (``func`` at SS, OpenROAD's extraction)
at the pin. On the levels built with the first budgets:

================  =========  =========  ========  ========
Group             Top ps     Bank ps    Slack     Budget
================  =========  =========  ========  ========
tracker in        264.6      455.7      244.7     300
tracker out       562.3      385.4      17.3      300
line buffer in    648.6      146.3      170.1     400
line buffer out   595.6      341.0      28.4      400
``core_rst_n``    325.6      159.1      480.3     300
``wake``          352.0      381.9      231.1     250
``tag_inject``    285.9      132.6      546.5     450
================  =========  =========  ========  ========

The top takes what the bank's timing models leave, so it used more than its
share on five groups while every pin met flat. The new budgets (tracker in
300, out 570, line buffer in 700, out 610, reset 350, wake 400, ``tag_inject``
450) put each group's split where the flat path has it, sharing small slacks.
The bank built on them met at +8.3 ps (SS) and +7.5 ps hold (FF), its worst
path now the enable of the fill capture gate from ``fill_valid``. On the top
built again on that bank the split reads:

================  =========  =========  ========  ========
Group             Top ps     Bank ps    Slack     Budget
================  =========  =========  ========  ========
tracker in        359.2      395.9      209.9     300
tracker out       703.0      224.6      37.4      570
line buffer in    625.2      172.7      167.1     700
line buffer out   646.1      272.8      46.2      610
``core_rst_n``    291.8      132.3      540.9     350
``wake``          298.1      388.6      278.3     400
``tag_inject``    339.5      153.2      472.2     450
================  =========  =========  ========  ========

The bank keeps within its share on every group. The top again takes more than
its share where the bank left time (tracker in by 59 ps, tracker out by
133 ps, line buffer out by 36 ps), because it is timed against the bank's
models, not its budgets. Every flat path meets. A bank built anew to the full
budgets would leave the top those paths to close again, which is for
integration to know (see the integration notes).

Final levels
------------

The final levels are bank run 2 and top run 5 (``runs/table.rst``), built
from the sources of commit ``4ea0aa7``, with every script of the grade run on
them in the working folder:

==========================================  =============================================
Check                                       Result
==========================================  =============================================
``dir_bank_1ghz`` sign-off                  SIGNOFF PASS, 28 checks; setup +11.8 ps,
                                            hold +7.3 ps, 55.9 mW, IR 0.69%; record rows
                                            written (``runs/signoff_dir_bank_1ghz.txt``)
``dir_top_1ghz`` sign-off                   SIGNOFF OPEN, 27 checks pass, ir and lvs open
                                            on their ``tool:`` rows; setup +11.0 ps, hold
                                            +9.5 ps, 241.2 mW; record rows written
                                            (``runs/signoff_dir_top_1ghz.txt``)
flat timing (``make flat-timing-1ghz``)     func SS +11.4 / +14.8 ps (layout tool's /
                                            OpenROAD's extraction), hold +24.3 ps; FF
                                            hold +7.3 ps; shift SS +5,232.3 ps, FF hold
                                            +7.3 ps
IR drop (``make top-1ghz-ir``)              1.25% VDD, 1.62% VSS at the banks' supply
                                            connections, 1.34% and 1.23% at the top's
                                            own cells
idle power (``make idle-power-1ghz``)       3.6%, 1.542 mW against 42.555 mW
targets, wells                              die 55.1%, top's own 50.0%, bank 56.4%
                                            routed; channels 8.208 and 8.040 um; SLVT
                                            5.6% of 151,075 cells; 0 of 3,693 n-wells
                                            untapped
scan shift                                  bank 8 chains, 5,495 flops; top 44 chains,
                                            31,302 flops; both fail with the enable low
reset check                                 passes, fails without a reset
merge change (``g1-sim``, ``g1-seeds``,     14 runs and 97 seeds pass at 1.0 ns; 8 of 9
``g1-mutants``, ``g1-queue-check``,         mutants killed, the ninth equivalent; queue
``g1-merge-compare``)                       rules clean, 5 bad copies caught; the two
                                            merges agree over 8 x 200,000 cycles
hand-off (``make handoff-1ghz``)            27 files in ``build/handoff_1ghz``; the
                                            bank's models against the layout tool's
                                            extraction differ by at most 10.8 ps (SS,
                                            rsp_data[13] clock to output), 7.0 ps at TT
                                            and 5.2 ps at FF
==========================================  =============================================

The sign-off's ir check draws each bank's whole current at one node on this
top too, and reads 3.94% (VDD) and 3.84% (VSS) at ``u_bank2``'s node, while
every other node stays within 1.09% and 1.55%. Its lvs wells item flags 1,496
n-wells inside the banks, which ``tests/check_wells.py`` finds on taps. Both
are the causes of the two ``tool:`` rows, whose reasons now give these
figures. The 1 GHz top's first sign-off run (before its record) gave the same
27 checks and figures.

Rebuilt from a clean clone
--------------------------

To see that the grade rebuilds from committed files, we cloned commit
``885b4c7`` (the grade's sources as in ``4ea0aa7``) into an empty folder and,
with an empty HOME, ran ``make bank-1ghz-all bank-1ghz-views``, ``make -k
g1-sim g1-seeds g1-mutants g1-queue-check g1-merge-compare``, ``make
top-1ghz-all`` and both sign-offs, in 50 minutes on eight threads. The
bank's final DEF was the same file as the working folder's, the top's last
stage gave the same rounds to the digit (+11.4 ps at SS), every check of the
grade's RTL passed, and both sign-offs compared their figures with
``runs/signoff.csv``: ``dir_bank_1ghz`` SIGNOFF PASS (record 18 of 18) and
``dir_top_1ghz`` SIGNOFF OPEN on the two ``tool:`` rows only (record 20 of
20). This is not ``make signoff``: the 800 MHz levels, the grade's scripts
and its hand-off set were not run there, and the lock check had no lock to
compare with outside the working folder.

What failed or was not run
--------------------------

* The bank's first sign-off on the new budgets failed its ``sdc`` check in
  the shift mode: the grade's port entries applied to both modes, while the
  shift mode keeps the 800 MHz bank's constraints with smaller budgets. The
  entries now name ``func``.
* The first sign-off run of the bank failed only its record check, since the
  level had no record yet. The record was written by the bank's next full run (bank run 2, SIGNOFF PASS), and the top's by its second full run.
* No flat timing was read at placement: the flat script reads routed
  netlists with their extraction, so the baseline's flat figure is from the
  first routed top.
* ``make signoff`` of all eight levels from a clean checkout has not been run
  with these sources; its new step graph was only read with ``make -n``.

Release 1.4
-----------

The figures above are the grade's first build, on release 1.3's function.
Release 1.4 lays the grade out again on the sources with the ring node and
miss chain fixes, on the 800 MHz bank's new outline of 160.704 by 114.480
um, with the fill enables budgeted at 650 ps, and ``make signoff`` of commit
``9a9f800`` built and signed off both levels with the 800 MHz part: the bank
SIGNOFF PASS (+51.5 / +6.6 ps) and the top SIGNOFF OPEN on the two ``tool:``
rows only (+14.6 / +8.8 ps). The run record "Ring node and miss chain fixes"
gives the causes and figures, and ``runs/make_signoff.rst`` the run.
