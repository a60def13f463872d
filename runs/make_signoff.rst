make signoff from a clean checkout: releases 1.4, 1.3, 1.2, 1.1 and 1.0
========================================================================

Release 1.4
-----------

Release 1.4 is commit ``9a9f800``. We cloned the repository at that commit
into an empty folder beside the working one and started ``make signoff`` at
07:11 with an empty HOME and an empty ``build/``. It now runs four levels,
both levels of both grades, each laid out anew from the sources with all
three patches; the ECO levels of releases 1.2 and 1.3 are no longer built.
The 800 MHz sign-offs run in one lane, the 1 GHz grade's in a second, and the
builds and scripts in a third, six cores to each sign-off.

It exited 0 after 67 minutes. For its first 35 minutes the machine was
shared with the working folder's sign-off of the 1 GHz top and that top's
scripts. Every step
passed. Both banks' record checks compared their figures with the rows that
the working folder's first full runs had written and passed, and both tops'
runs wrote their rows, which equal the working folder's to the digit. Later
commits change only records, documents and the two ``tools/`` manifests.

=======================================  ==================================================
Step (release 1.4 run, ``9a9f800``)      Result
=======================================  ==================================================
Builds                                   800 MHz bank 3 min, 1 GHz bank with its views 5
                                         min, 800 MHz top 4 min, 1 GHz grade's tests and
                                         top 10 min
Bank sign-off (bank run 10)              SIGNOFF PASS, 29 checks, record matches; +170.8 /
                                         +9.8 ps, 45.8 mW; mutants survivor 24 (the
                                         victim-issued reset)
Top sign-off (top run 21)                SIGNOFF OPEN, 27 checks pass, its record rows
                                         written; ir and lvs (wells alone) open on their
                                         ``tool:`` rows; +41.7 / +1.9 ps, 197.6 mW;
                                         survivors 18, 91, 102 and 103
1 GHz bank sign-off (1 GHz bank run 4)   SIGNOFF PASS, 29 checks, record matches; +51.5 /
                                         +6.6 ps, 56.2 mW; no mutant survives
1 GHz top sign-off (1 GHz top run 6)     SIGNOFF OPEN, 27 checks pass, its record rows
                                         written; ir and lvs (wells alone) open; +14.6 /
                                         +8.8 ps, 242.4 mW; survivors 18, 91, 102, 103
The change's tests                       17 runs of the copy pass (``make source-sim``);
                                         on release 1.3's RTL ``ring_refused`` fails with
                                         its 4 listed lines, ``ring_reset_edge`` with 50,
                                         ``chain_five`` with 4 (``make source-previous``)
Reset check, root gates, ring phase,     pass, each also failing on its bad input; mutant
scan shift, outline, mutant proofs       proofs and their self-test pass
1 GHz grade's tests                      17 runs at 1.0 ns, 97 collide seeds, 9 mutants as
                                         listed, queue rules (5 bad copies fail), merge
                                         compare: pass
800 MHz top's scripts                    targets (bank 56.0% routed, top's own 50.5%, die
                                         54.8%, channels 8.2 and 8.0 um, SLVT 0.2% of
                                         149,558), wells (0 of 3,693), scan shift (5,827
                                         and 32,630 flops), IR 1.08% / 1.22%, flat timing
                                         func SS +21.3 / +35.9 ps setup, FF +11.1 / +10.3
                                         ps hold, idle power 3.1% (1.075 / 34.851 mW),
                                         reset arcs +1,275.5 ps: all pass
1 GHz top's scripts                      targets (SLVT 3.6% of 154,104), wells, scan
                                         shift, IR 0.95% / 1.15%, flat timing func SS
                                         +12.2 / +22.3 ps, FF hold +3.1 / +3.8 ps, bank
                                         port split, idle power 3.5% (1.529 / 43.903
                                         mW), reset check, reset arcs +1,463.4 ps: all
                                         pass
Hand-off sets                            27 files each; the 800 MHz bank's models against
                                         those on the layout tool's extraction in
                                         ``reports/views_difference.txt``; ``figures.csv``
                                         from this run's reports (9 cycles, 3.1%)
=======================================  ==================================================

The two ``tool:`` rows were checked again on this run's reports. The ir
check read 3.80% (VDD) and 3.75% (VSS) at the single node of ``u_bank2`` on
the 800 MHz top and 3.82% and 3.73% on the 1 GHz top, while every other node
stayed within 0.89% and 0.77%, and 1.11% and 0.96% (from the check's voltage
files of the working folder's runs, whose figures this run repeated). The lvs
check now keeps only its wells item open: it listed 1,564 and 1,520 n-wells
without a tap inside the banks, every other item passed on both tops, and
``tests/check_wells.py`` found every one of the 3,693 merged n-wells on a
tap.

Release 1.3
-----------

Release 1.3 is commit ``38a5e9c``. We cloned the repository at that commit
into an empty folder beside the working one and started ``make signoff`` at
03:02 with an empty HOME and an empty ``build/``. It now runs six levels: the
frozen design, release 1.2 (the late change) and release 1.3 (both changes),
each rebuilt from the RTL to GDS and signed off in full. The sign-offs run
one at a time on eight cores in one lane, and the builds and the project's
scripts in another beside them.

It exited 0 after 226.2 minutes. The two lanes shared the machine with a
CI run of the same commit for about 18 minutes, which slowed the frozen top's
sign-off (49 minutes). Every level's record check compared its figures with
``runs/signoff.csv`` and passed, except release 1.3's top, whose first full
run wrote its rows. The frozen and release 1.2 levels gave release 1.2's
figures to the digit, and release 1.3's bank those of its first sign-off in
the working folder. Later commits change only records, documents, a
``tools/`` excerpt and the figures quoted in the open items' reasons.

=======================================  ==================================================
Step (release 1.3 run, ``38a5e9c``)      Result
=======================================  ==================================================
Bank sign-off (bank run 7)               SIGNOFF PASS, 29 checks, record matches
Top sign-off (top run 17)                SIGNOFF OPEN, 28 checks pass (record matches); ir
                                         and lvs open on their ``tool:`` rows
Reset check, root gates, ring phase,     pass, each also failing on its bad input; mutant
scan shift, outline, mutant proofs       proofs and their self-test pass
Frozen top's scripts                     targets, wells, scan shift (31,234 flops), IR
                                         1.32% / 1.58%, flat timing, idle power 3.5%: pass
Late change: tests, listed miss, ECO     as in release 1.2: the new test fails on the
                                         frozen design and passes on the patch and its
                                         netlist, 678 instances changed (2.534%), proved
                                         equal; ``status_dirty`` fails as listed on the
                                         frozen and release 1.2 RTL and passes on 1.3's
ECO'd bank sign-off (bank ECO run 3)     SIGNOFF PASS, 30 checks, +165.1 / +10.9 ps,
                                         record matches
Top on it (top run 19)                   SIGNOFF OPEN, 28 checks pass (record matches);
                                         +34.3 / +8.7 ps, 196.5 mW; its scripts pass
Status-2 fix: tests                      ``+test=status_dirty`` fails on release 1.2's RTL
                                         and netlists with the 32 listed errors, passes
                                         with the run list on the patched RTL and on the
                                         ECO'd netlist; 7 of 7 mutants killed
Second ECO on release 1.2's bank         550 of 26,952 instances changed (2.041%), 1,169
                                         since the frozen bank; abstract unchanged; proved
                                         equal to the patched RTL (11 s); release 1.2's
                                         netlist not proved equal, and differs only in the
                                         dirty bits
Bank with both changes (bank ECO2        SIGNOFF PASS, 30 checks, frozen 7 of 7, record
run 2)                                   matches; +160.0 / +11.0 ps, 45.50 mW; mutants
                                         29 of 30 (survivor 25, the victim-issued reset)
                                         and 20 of 20
Top on it (top run 20)                   SIGNOFF OPEN, 27 checks pass, its record rows
                                         written; ir and lvs open on their ``tool:``
                                         rows; +104.6 / +10.8 ps, 196.5 mW; survivors
                                         18, 91, 102 and 103
Its scripts                              bank scan shift (5,495 flops, chain 1 702), top
                                         scan shift (31,302 flops), targets (die 55.0%,
                                         top's own 49.9%, SLVT 0.2% of 146,696 cells),
                                         wells (0 of 3,693), IR 1.33% / 1.58%, flat timing
                                         func SS +82.3 / +96.6 ps setup, FF +10.6 / +10.6
                                         ps hold, shift SS +5,093.0 / +5,109.1, idle power
                                         3.6% (1.194 / 33.552 mW): all pass
Hand-off set                             27 files in the manifest; the bank's models are
                                         the ones the top was built and signed off on;
                                         against models of the same bank on the layout
                                         tool's extraction at most 18.1 ps (SS, setup of
                                         ``fill_credit``); ``figures.csv`` from this
                                         run's reports (9 cycles, 3.6%)
=======================================  ==================================================

The two ``tool:`` rows were checked again on this run's reports. The ir
check read 3.89% (VDD) and 3.82% (VSS) at the single node of ``u_bank2`` on
all three tops, while every other node stayed within 0.91% and 1.25% on the
frozen top, 0.89% and 1.25% on the top of release 1.2 and 0.90% and 1.25% on
the top of release 1.3 (from the check's voltage files). The lvs wells item
listed 1,536 n-wells without a tap inside the banks on all three tops, and
``tests/check_wells.py`` found every one of the 3,693 merged n-wells on a
tap.

Release 1.3, first attempt (commit 505a06e, stopped)
----------------------------------------------------

The first run was on commit ``505a06e`` and was stopped at 03:02, 49 minutes
in. Its frozen bank had passed sign-off (29 checks, record matches), every
build up to the top on release 1.2's banks had passed, and one step had
failed: the simulation of release 1.3's bank netlist in the routed top
(``eco2-netlist``) found no netlist. The step's own make had taken a free job
slot of the two lanes and started that simulation beside the ECO that writes
the netlist. Other steps give make several targets in the same way, some of
which share a source copy. Commit ``38a5e9c`` runs each step's make with
``-j1``, and the run was started again from a clean checkout.


Release 1.2
-----------

Release 1.2 is commit ``f903d66``. We cloned the repository at that commit
into an empty folder beside the working one and ran ``make signoff`` once
with an empty HOME and an empty ``build/``. It took 159.3 minutes on eight
layout threads, with nothing else running on the machine, and exited 0. It
rebuilt both levels from the RTL to GDS, ran the full sign-off of each level
and every script of the project, and built the hand-off set. The clone sits
where the sign-off finds the lock, so the ``lock`` check passed at every
level this time.

Against the first attempt (below), the commit adds the mended names of the
top's split clock leaf, the late-change test as a run of its own in the ECO'd
levels' benches with two more cases, the hand-off's bank models timed on the
set's own SPEF, and notes for integration. No RTL changed, and the frozen and
ECO'd levels gave the same figures as before to the digit. Every level's
record check compared its figures with ``runs/signoff.csv`` and passed.

=======================================  ==================================================
Step (release 1.2 run, ``f903d66``)      Result
=======================================  ==================================================
Bank sign-off (bank run 7)               SIGNOFF PASS, 29 checks, record matches
Top sign-off (top run 17)                SIGNOFF OPEN, 28 checks pass (record matches); ir
                                         and lvs open on their ``tool:`` rows
Reset check, root gates, ring phase,     pass, each also failing on its bad input
scan shift, floorplan and outline
Mutant proofs and their self-test        MUTANT PROOFS PASS (three proofs), MUTANT PROOFS
                                         SELFTEST PASS (five bad inputs fail)
Targets, wells, top scan shift           pass: die 54.8%, top's own 50.1%, 8.2 and 8.0 um,
                                         SLVT 0.2% of 146,164 cells; 0 of 3,693 n-wells
                                         untapped; 31,234 flops
Top IR drop, banks' current spread       1.32% VDD, 1.58% VSS (limit 2%)
Flat timing, layout tool's / OpenROAD's  func SS +41.4 / +56.5 ps setup, FF +9.8 / +9.5 ps
extraction                               hold; shift SS +5,124.8 / +5,139.1, FF +9.8 / +9.5
Idle power                               3.5% of full load (1.175 / 33.210 mW)
Late change, new test on frozen design   fails on the RTL and on both netlists, with the
                                         expected lines only
Late change, patched RTL                 new test and 12 runs pass
Listed miss ``status_dirty``             fails as listed on the frozen and the patched RTL
ECO on the frozen bank                   678 of 26,752 instances changed (2.534%); the
                                         count fails on a DEF with many cells moved and on
                                         the frozen DEF; abstract unchanged; proved equal to
                                         the patched RTL (13 s), the frozen netlist proved
                                         not equal (107 s); new test and 12 runs pass on
                                         its netlist
ECO'd bank sign-off                      SIGNOFF PASS, 30 checks, frozen 7 of 7, record
                                         matches; setup +165.1 ps, hold +10.9 ps; mutants
                                         28 of 30 and 20 of 20, none surviving in
                                         ``bank_wait_ways``
Top on the ECO'd bank (top run 19)       SIGNOFF OPEN, 28 checks pass (record matches); ir
                                         and lvs open on their ``tool:`` rows; setup
                                         +34.3 ps, hold +8.7 ps, 196.5 mW; no mutant
                                         surviving in ``bank_wait_ways``
Its scripts                              targets (die 55.1%, top's own 50.7%, SLVT 0.2% of
                                         148,124 cells), wells (0 of 3,693), scan shift
                                         (31,234 flops), IR 1.32% / 1.58%, flat timing
                                         func SS +21.4 / +33.7 ps setup, FF +8.8 / +8.8 ps
                                         hold, shift SS +5,131.7 / +5,147.1, FF +8.8 /
                                         +8.8; idle power 3.3% (1.110 / 33.440 mW): all
                                         pass
Hand-off set                             27 files in the manifest; bank models on the
                                         set's SPEF, 18.1 ps at most from the flow's
                                         models (SS, setup of ``fill_credit``);
                                         ``figures.csv`` from this run's reports (9
                                         cycles, 3.3%)
=======================================  ==================================================

The two ``tool:`` rows were checked again on this run's reports. The ir
check read 3.89% (VDD) and 3.82% (VSS) at the single node of ``u_bank2`` on
both tops, while every other node stayed within 0.91% and 1.25% on the frozen
top and 0.89% and 1.25% on the ECO'd one (from the check's voltage files).
The lvs wells item listed 1,536 n-wells without a tap inside the banks on both
tops, and ``tests/check_wells.py`` found every one of the 3,693 merged n-wells
on a tap.

The survivors of the top's draw on the ECO'd banks are 18, 91, 102 and 103:
the three gate-enable mutants of the frozen top under new numbers, and the
chain park proved equivalent by ``make mutant-proofs`` (frozen top 102).

Release 1.2, first attempt (commit 0e802b6, failed)
----------------------------------------------------

The first release run was on commit ``0e802b6``. We cloned the repository at that commit
into an empty folder and ran ``make signoff`` once with an empty HOME and an
empty ``build/``. It took 161.8 minutes on eight layout threads, on a
machine that other runs shared for its first hour, and exited with make's
error status 2 at its end. It rebuilt both levels from the RTL to GDS and ran every
step of release 1.1, the late change now being the skip in victim choice,
with three mutant proofs, flat timing on both extractions and the listed
miss ``status_dirty`` added.

Every step passed but one: the sign-off of the top rebuilt on the ECO'd bank.
That top's ECO stage had split one clock leaf (run record "Top back end",
runs 18 and 19), and named the new buffer and its net alike. Every netlist
reader of the sign-off then stopped on a cell and a signal of one name (rtl,
structure, crossings, equiv, power and gatesim ended in ERROR), and the SPEF
lost that net's parasitics. Commit ``7e63cb1`` gives the two different
names, and the release was run again on the final commit (above).

=======================================  ==================================================
Step (release 1.2 run)                   Result
=======================================  ==================================================
Bank sign-off (bank run 7)               SIGNOFF PASS, 28 checks, record matches
Top sign-off (top run 17)                SIGNOFF OPEN, 27 checks pass (record matches); ir
                                         and lvs open on their ``tool:`` rows
Reset check, root gates, ring phase,     pass, each also failing on its bad input
scan shift, floorplan and outline
Mutant proofs and their self-test        MUTANT PROOFS PASS (three proofs), MUTANT PROOFS
                                         SELFTEST PASS (five bad inputs fail)
Targets, wells, top scan shift           pass: die 54.8%, top's own 50.1%, 8.2 and 8.0 um,
                                         SLVT 0.2%; 0 of 3,693 n-wells untapped; 31,234
                                         flops
Top IR drop, banks' current spread       1.32% VDD, 1.58% VSS (limit 2%)
Flat timing, layout tool's / OpenROAD's  func SS +41.4 / +56.5 ps setup, FF +9.8 / +9.5 ps
extraction                               hold; shift SS +5,124.8 / +5,139.1, FF +9.8 / +9.5
Idle power                               3.5% of full load (1.175 / 33.210 mW)
Late change, new test on frozen design   fails on the RTL and on both netlists, with the
                                         expected lines only
Late change, patched RTL                 new test and 12 runs pass
Listed miss ``status_dirty``             fails as listed on the frozen and the patched RTL
ECO on the frozen bank                   678 of 26,752 instances changed (2.534%); the
                                         count fails on a DEF with many cells moved and on
                                         the frozen DEF; abstract unchanged; proved equal to
                                         the patched RTL (12 s), the frozen netlist proved
                                         not equal (127 s); new test and 12 runs pass on
                                         its netlist
ECO'd bank sign-off                      SIGNOFF PASS, 28 checks, frozen 7 of 7; setup
                                         +165.1 ps, hold +10.9 ps; its record rows written
                                         by this run
Top on the ECO'd bank (top run 19)       sign-off FAIL: ERROR in six netlist readers and
                                         parasitics missing on one net, from the split
                                         leaf's names (above)
Its scripts                              targets (die 55.1%, top's own 50.7%), wells (0 of
                                         3,693), scan shift (31,234 flops), IR 1.32% /
                                         1.58%, flat timing func SS +21.4 / +33.7 ps setup,
                                         FF +8.8 / +8.8 ps hold, shift SS +5,131.7 /
                                         +5,147.1, FF +8.8 / +8.8; idle power 3.3%
                                         (1.110 / 33.440 mW): all pass. The hand-off
                                         set stopped, since it takes its figures from
                                         that top's sign-off report, which the failed
                                         run did not write
=======================================  ==================================================

The frozen levels' figures are those of release 1.1 to the digit, since
their sources did not change and the flow repeats exactly. The ``lock``
check had nothing to compare in the clone's folder and was marked not
applicable there.

The top with commit ``7e63cb1``, rebuilt in the working folder on the same
ECO'd bank, gave SIGNOFF OPEN with 27 checks passed and only ir and lvs open
on their ``tool:`` rows (3.89% / 3.82% at a bank's single current node, 1,536
n-wells inside the banks' GDS), setup +34.3 ps, hold +8.7 ps, 196.5 mW, clocks
16 of 16 (``runs/signoff_dir_top_eco.txt``). Its scripts gave the same
figures as the release run's above. Its hand-off set was built from it
(``make handoff``), with ``figures.csv`` taken from that sign-off's report and
the idle-power run.


Release 1.1 (superseded)
------------------------

Release 1.1 is superseded by release 1.2, because its late change was not
the one that the requirements state: it kept the frozen victim choice and
only stopped the waiting update's line from being written back unchanged,
where victim choice must skip that line's way (run record "Late change to
victim choice").

Release 1.1 is commit ``feb9bcc``. We cloned the repository at that commit
into an empty folder and ran ``make signoff`` once with an empty HOME and an
empty ``build/``. It rebuilt both levels from the RTL to GDS, ran the full
sign-off of the bank and of the top, the bank's scripts and the mutant proofs,
then the late change: its expected failures on the frozen design, the ECO on
the frozen bank with its checks, the ECO'd bank's sign-off, the top rebuilt on
the ECO'd bank and its sign-off, every script of the project on both tops, and
the hand-off set. It took 119.1 minutes on eight layout threads and exited 0.
Every level's record check compared its figures with ``runs/signoff.csv`` and
passed.

=======================================  ==================================================
Step                                     Result
=======================================  ==================================================
Bank sign-off (bank run 7)               SIGNOFF PASS, 28 checks, record matches
Top sign-off (top run 17)                SIGNOFF OPEN, 27 checks pass (record matches); ir
                                         and lvs open on their ``tool:`` rows
Reset check (four-state)                 pass, and fails without a reset
Root gates and ring handshake (RTL)      pass; ring phase 40 of 40 runs
Bank scan shift                          8 chains, 5,478 flops; fails with the scan
                                         enable held low
Floorplan and abstract inside outline    pass, and fails on a strap and on a pin 20 nm
                                         outside
Mutant proofs and their self-test        MUTANT PROOFS PASS, MUTANT PROOFS SELFTEST PASS
Targets (utilization, channels, SLVT)    pass: die 54.8%, top's own 50.1%, 8.2 and
                                         8.0 um, SLVT 0.2%
Wells of the merged GDS                  pass, 0 of 3,693 n-wells without a tap
Top scan shift                           44 chains, 31,234 flops; fails with the scan
                                         enable held low
Top IR drop, banks' current spread       1.32% VDD, 1.58% VSS (limit 2%)
Flat timing, func SS and FF              +41.4 / +31.4 ps and +394.8 / +9.8 ps
Flat timing, shift SS and FF             +5,124.8 / +31.4 ps and +5,555.5 / +9.8 ps
Idle power                               3.5% of full load (1.175 / 33.210 mW)
Late change, new test on frozen design   fails on the RTL and on both netlists (8
                                         errors each, the expected lines only)
Late change, patched RTL                 new test and 12 runs pass
ECO on the frozen bank                   3 of 26,752 instances changed (the count fails
                                         on a DEF with many cells moved and on the
                                         frozen DEF as its own ECO); abstract unchanged;
                                         proved equal to the patched RTL (6 s); the
                                         frozen netlist not proved equal (no answer in
                                         269 s, as expected); new test and 12 runs pass
                                         on its netlist
ECO'd bank sign-off                      SIGNOFF PASS, 29 checks, frozen 7 of 7, record
                                         matches
Top on the ECO'd bank, sign-off          SIGNOFF OPEN, 27 checks pass (record matches);
                                         ir and lvs open on their ``tool:`` rows
Its scripts                              targets (die 54.7%, top's own 49.5%), wells (0
                                         of 3,693), scan shift (31,234 flops), IR 1.32% /
                                         1.58%, flat timing func +29.6 / +29.3 ps (SS),
                                         +381.4 / +7.5 ps (FF), shift +5,103.3 / +29.3 ps
                                         (SS), +5,541.8 / +7.5 ps (FF), idle power 3.4%
                                         (1.120 / 32.998 mW): all pass
Hand-off set                             24 files with their manifest; the bank's
                                         netlist is the ECO'd one; every written SDC
                                         stands alone and reads back to the same slack
=======================================  ==================================================

The ``lock`` check had nothing to compare in the clone's folder and was
marked not applicable there; in the project's working folder it passes.

Two sign-off figures of the top on the ECO'd bank differ from the layout
flow's own: the flow's extraction gives +29.6 ps setup at SS in flat timing,
where the sign-off reads +49.4 ps on the top alone (its extraction, the bank
as its timing model). Flat timing's FF hold on that top is +7.5 ps, 2.3 ps
less than on the frozen banks, from the ECO'd bank's netlist and parasitics.

The hand-off set's ``figures.csv`` takes its figures from the run records as
committed at the release commit, which then named top run 16 (the frozen top
before this release) for both the hit latency (9 cycles, the same in every
run) and the idle power (3.5%, the frozen top; the ECO'd top's is 3.4%).

Since release 1.0 the release commit changed the flow in three ways, each
from a fault that release 1.0's run showed (run record "Late change to victim
choice", section "Sign-off"): flat timing and idle power on the ECO'd top no
longer hand the bank's own rules the ECO's folder, the ECO count fails on an
unchanged database, and the top's ECO judges slews on OpenROAD's extraction.
It also runs the mutant proofs.

Release 1.0 (superseded)
------------------------

Release 1.0 is commit ``ea6f61d``. We cloned the repository at that commit
into an empty folder and ran ``make signoff`` once with an empty HOME and an
empty ``build/``. It rebuilt both levels from the RTL to GDS, ran the full
sign-off of the bank and of the top, then the late change: its expected
failures on the frozen design, the ECO on the frozen bank with its checks, the
ECO'd bank's sign-off, the top rebuilt on the ECO'd bank and its sign-off,
every script of the project on both tops, and the hand-off set. It took
104.5 minutes on eight layout threads, and exited with an error at its end
because one sign-off failed (the top on the ECO'd bank, below).

=======================================  ==================================================
Step                                     Result
=======================================  ==================================================
Bank sign-off (bank run 7)               SIGNOFF PASS, 28 checks, record matches
Top sign-off (top run 16)                SIGNOFF OPEN, 27 checks pass (record matches); ir
                                         and lvs open on their ``tool:`` rows
Reset check (four-state)                 pass, and fails without a reset
Root gates and ring handshake (RTL)      pass; ring phase 40 of 40 runs
Abstract inside its outline              pass, and fails on a pin 20 nm outside
Scan shift, bank and top                 pass (5,478 and 31,234 flops), and each
                                         fails with the scan enable held low
Targets (utilization, channels, SLVT)    pass: die 54.8%, top's own 50.1%, 8.2 and
                                         8.0 um, SLVT 0.2%
Wells of the merged GDS                  pass, 0 of 3,693 n-wells without a tap
Top IR drop, banks' current spread       1.32% VDD, 1.58% VSS (limit 2%)
Flat timing, func SS and FF              +41.4 / +31.4 ps and +394.7 / +9.8 ps
Flat timing, shift SS and FF             +5,124.8 / +31.4 ps and +5,555.5 / +9.8 ps
Idle power                               3.5% of full load (1.175 / 33.210 mW)
Late change, new test on frozen design   fails on the RTL and on both netlists (8
                                         errors each, the expected lines only)
Late change, patched RTL                 new test and 12 runs pass
ECO on the frozen bank                   3 of 26,752 instances changed; abstract
                                         unchanged; proved equal to the patched RTL;
                                         new test and 12 runs pass on its netlist
ECO'd bank sign-off                      SIGNOFF PASS, 29 checks, frozen 7 of 7, record
                                         matches
Top on the ECO'd bank, sign-off          SIGNOFF FAIL: electrical, u_bank0/fill_data[66]
                                         322.3 ps against 319.9 ps at SS; ir and lvs
                                         open on their ``tool:`` rows; 25 checks pass
Its scripts                              targets, wells (0 of 3,693), scan shift (31,234
                                         flops), IR 1.58% VSS, flat timing func +29.6 /
                                         +29.3 ps (SS), +381.4 / +8.4 ps (FF), shift
                                         +8.4 ps hold at FF, idle power 3.4% (1.120 /
                                         32.998 mW): all pass
Hand-off set                             24 files with their manifest; every written
                                         SDC stands alone and reads back to the same
                                         slack
=======================================  ==================================================

The ``lock`` check had nothing to compare in the clone's folder and was
marked not applicable there; in the project's working folder it passes. The
record check compared every level with ``runs/signoff.csv``, but for the top
on the ECO'd bank, whose first full run this was: ``make signoff`` records a
configuration's figures when the file has none for it, so that level's
figures were written rather than compared, and were then committed.

Commits after the release touch only run records, documents, the proofs of
two surviving mutants (``make mutant-proofs``, not part of ``make signoff``)
and the list of open items.

The one failure was mended after the release: the top's ECO stage now keeps
2% of each slew limit in hand (commit 5f8a86a), and on the ECO'd top rebuilt
with it a partial sign-off run passes the electrical (13 of 13) and slack (42
of 42) checks. Neither its full sign-off nor a new ``make signoff`` has been
run. The hand-off set's hit-latency figure is taken from the top's sign-off
record as committed at the release commit, which then still named top run 14.

Found after the release, when the working folder's top on the ECO'd bank
came out byte-identical to the frozen top: ``make flat-timing-eco`` and
``make idle-power-eco`` passed ``BANK_BUILD=build/bank_eco`` to the bank's
make rules, which then took the ECO's folder for their own and rebuilt the
frozen bank into it (final DEF, database and netlist; the GDS and the views
stayed). In the release 1.0 run this happened after both ECO sign-offs, so
their verdicts stand, but that run's flat timing and idle power "with ECO"
ran on the frozen bank's netlist (with the ECO'd bank's parasitics), and its
hand-off set carried the frozen bank's netlist, SPEF and SDC beside the ECO'd
abstract, timing model and GDS (its manifest names the frozen DEF's hash,
3ae8d5d3). The partial sign-off after the slew fix had also run on a top
built from the frozen bank's views, so it showed nothing about the fix; the
full sign-off of the real ECO'd top with that fix failed the same pin again
(322.3 ps), and the fix that release 1.1 carries is the extraction above.
