Run table
=========

Every run that reached a stage worth keeping, newest last. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty,
scan flops and clock gates in; before the clock tree the clocks are ideal and
hold is not meaningful. Overflow is the global router's, at placement or at
global routing. DRC counts are the router's own markers; none of these runs
was routed in detail.

=========================  ========  ==============  ========  =======  ========  ===============  =====  ================================
Run                        Level     Stage           WNS ps    TNS ps   Hold ps   Overflow         DRC    Area
=========================  ========  ==============  ========  =======  ========  ===============  =====  ================================
bank 512-bit buses         dir_bank  placement       +179      0        n/a       27% of bank      n/a    162.9 x 114.5 um, 54%
bank two-beat, 12 entries  dir_bank  placement       +37.8     0        n/a       19% of bank      n/a    164.2 x 114.5 um, 54.0%
top, bank v2 views         dir_top   placement       +78.5     0        n/a       0 (22.5% used)   n/a    die 390.9 x 237.1 um
bank 12 entries, ratio     dir_bank  routed          +172.7    0        +8.4 FF   2,462 short      0      140.4 x 133.9 um
1.25
bank 8 entries, CI flow    dir_bank  placement       +123.4    0        n/a       (not routed)     n/a    136.9 x 131.8 um, 54.0%
                                                                                                          (55.3% placed)
top, RTL v5, v2 views      dir_top   placement       -15.7     -15.7    n/a       not run          n/a    die 390.9 x 237.1 um
top, RTL v5, bank run 5    dir_top   placement       +70.1     0        n/a       not run          n/a    die 336.5 x 271.6 um, 89% with
views                                                                                                     banks and macros
bank 8 entries, run 5      dir_bank  routed,         +131      0        +7.3      2,237 short      0      136.9 x 131.8 um, 56.9%
                                     sign-off                                                             placed, 22,994 synth cells
top run 12, bank run 5     dir_top   routed,         +65.1     0        +6.2 FF   1,674 short      0      die 336.5 x 271.6 um, 44,651
views                                partial                                                              cells
                                     sign-off
bank run 6, outputs at     dir_bank  routed,         +137.7    0        +12.7     (see record)     0      136.9 x 131.8 um, 4,169 um2
200 ps, scan by leaf                 sign-off                                                             of cells, 1,069 hold buffers
top run 14, bank run 6     dir_top   routed, ECO,    +47.2     0        +9.9      2,986 short      0      die 336.5 x 271.6 um, 4,724
views                                full sign-off                                                        hold buffers
bank run 7, one row at     dir_bank  routed,         +168.1    0        +13.7     150 short        0      157.7 x 114.5 um, 53.9% at the
1.6:1                                full sign-off                                                        floorplan, 22,669 synth cells
top run 15, 1.6:1 die      dir_top   routed, ECO,    +61.3     0        +9.5      164 short        0      die 385.9 x 237.1 um, 1.628:1
                                     full sign-off
top run 16, ECO per mode   dir_top   release         +61.2     0        +9.5      164 short        0      die 385.9 x 237.1 um, 1.628:1
                                     sign-off
bank ECO run 1, late       dir_bank  ECO, full       +131.3    0        +13.7     (incremental)    0      3 of 26,752 instances changed
change                               sign-off
top run 16 on the ECO'd    dir_top   release         +49.4     0        +9.5      (as run 16)      0      one slew pin 2.4 ps over at SS
bank                                 sign-off                                                             (sign-off FAIL, mended after)
top run 17, ECO on         dir_top   release 1.1     +61.2     0        +9.5      (as run 16)      0      die 385.9 x 237.1 um, 1.628:1
OpenROAD extraction                  sign-off
top run 17 on the ECO'd    dir_top   release 1.1     +49.4     0        +9.5      (as run 16)      0      sign-off OPEN on the tool rows
bank                                 sign-off                                                             only; flat FF hold +7.5 ps
bank ECO run 2, skip,      dir_bank  ECO, flow       -37.4     n/a      +20.1     (incremental)    0      patch beside the tag column,
first placement                      report                                                               barring on b2_reserved's outputs
bank ECO run 3, skip       dir_bank  ECO, full       +165.1    0        +10.9     (incremental)    0      678 of 26,752 instances changed
                                     sign-off                                                             (2.53%), 17 new registers
top run 18 on bank ECO     dir_top   sign-off        +34.3     0        +8.7      (as run 17)      0      clocks FAIL: 87.2 ps at TT on one
run 3                                                                                                     line-buffer flop (limit 60)
top run 19 on bank ECO     dir_top   release 1.2     +34.3     0        +8.7      (as run 17)      0      leaf split in the ECO stage; OPEN
run 3                                sign-off                                                             on the tool rows only
bank ECO2 run 1, mark      dir_bank  ECO, flow       -264.4    -53,763  +10.9 FF  (incremental)    0      one OR5 on the tag stage's mark:
gated at the tag stage               report                                                               124 of 26,952 changed (0.46%)
bank ECO2 run 2, mark in   dir_bank  ECO, full       +160.0    0        +11.0     (incremental)    0      550 of 26,952 instances changed
the decision stage                   sign-off                                                             (2.04%), 17 registers on scan
top run 20 on bank ECO2    dir_top   release 1.3     +104.6    0        +10.8     (rebuilt)        0      bank views on OpenROAD's
run 2                                sign-off                                                             extraction; OPEN on tool rows
1 GHz bank run 1, release  dir_bank  placement       +35.0     0        n/a       (not read)       n/a    157.680 x 114.480 um held, 54.1%;
1.3's RTL, first budgets   1ghz                                                                           22,827 synth cells
1 GHz bank run 1           dir_bank  routed          +57.3     0        +7.6 FF   251 short        0      sign-off PASS but for the missing
                           1ghz                                                                           record (+66.3 / +7.5 ps)
1 GHz top run 1, LVT       dir_top   placement       -90.7     -1,803   n/a       (not read)       n/a    merge's round robin from
repairs                    1ghz                                                                           u_bank2/rsp_valid
1 GHz top run 1, LVT       dir_top   routed          -119.0    -4,860   +10.0 FF  1,502 short      0      entry gates from trk_rsp_ready;
repairs                    1ghz                                                                           flat -106.6 / -93.8 ps
1 GHz top run 2, SLVT in   dir_top   placement,      +0.1,     -14,419  +10.1 FF  (not read)       0      read data behind spare hold
repairs                    1ghz      routed          -72.1                                                buffers
1 GHz top run 3, grade     dir_top   placement,      +5.6,     -61.2    +10.3 FF  (not read)       0      last stage, first version; +3.9
RTL patch                  1ghz      routed          -13.8                                                with its rounds
1 GHz top run 4, via       dir_top   placement,      +24.1,    0        +8.1 FF   (not kept)       0      bank views on one extraction;
stacks x2                  1ghz      routed          +11.4                                                flat +10.9 / +17.3 ps
1 GHz bank run 2, budgets  dir_bank  routed,         +11.8     0        +7.3      212 short        0      SIGNOFF PASS, record written;
from the flat split        1ghz      sign-off                                                             23,592 synth cells, 55.9 mW
1 GHz top run 5 on bank    dir_top   routed,         +11.0     0        +9.5      631 short        0      OPEN on the tool rows only, record
run 2                      1ghz      sign-off
bank run 8, release 1.4    dir_bank  routed          n/a       n/a      n/a       (not read)       0      clock tree stage stopped: scan
sources                                                                                                   link through a CKINVDCx20
bank run 9, scan reorder   dir_bank  routed,         +71.1     0        +22.4     (not read)       0      fill_data[63] without its port
takes clock inverters                sign-off                                                             buffer (electrical failed)
bank run 10, port buffers  dir_bank  routed,         +170.8    0        +9.8      (not read)       0      160.704 x 114.480 um, 53.9%;
restored                             sign-off                                                             23,364 synth cells, SIGNOFF PASS
top run 21 on bank run 10  dir_top   routed,         +41.7     0        +1.9 FF   (not read)       0      die 392.0 x 237.1 um; OPEN on
                                     sign-off                                                             the tool rows only
1 GHz bank run 3, release  dir_bank  routed          -22.4     -22.4    +19.5     (not read)       0      u_fill_north_gate enable from
1.4 sources                1ghz                                                                           fill_beat at 700 ps
1 GHz bank run 4, fill     dir_bank  routed,         +51.5     0        +6.6      (not read)       0      outline of bank run 10, 54.3%;
enables at 650 ps          1ghz      sign-off                                                             24,819 synth cells, SIGNOFF PASS
1 GHz top run 6 on bank    dir_top   routed,         +14.6     0        +8.8 FF   (not read)       0      last stage -0.9 ps on the layout
run 4                      1ghz      sign-off                                                             tool's extraction
=========================  ========  ==============  ========  =======  ========  ===============  =====  ================================

Placement rows come from each level's placed-timing report
(``reports/3_place_timing.txt``, ``reports/3_3_timing_summary.txt``) with
estimated parasitics; the top's worst placed path with RTL v5 is a bank scan
output at the top's port. Routed rows come from the sign-off command: the
bank's full run (27 checks passed, ``record`` then had no row) and the top's
partial run (placement, grid, routing and slack passed; electrical and clocks
failed, see the top's run record). Overflow is the global router's shortfall
of tracks; detailed routing left no marker in the routed rows. The top's M6
use over ``u_bank1`` and ``u_bank3`` was 36.0% and 33.2% in run 12.
Bank run 6 and top run 14 come from full sign-off runs
(``runs/signoff_dir_bank.txt``, ``runs/signoff_dir_top.txt``); the top's
M6 use over ``u_bank1`` and ``u_bank3`` was 34.2% and 32.7% in run 14.
The run records beside this table give the causes and fixes.
Bank run 7, top runs 15 and 16 and the bank's ECO are on the 1.6:1
floorplan (run records "Bank floorplan at 1.6:1", "Top floorplan at 1.6:1",
"Top back end" and "Late change to victim choice"); top run 16 is the
release 1.0 run of ``make signoff`` and top run 17 that of release 1.1
(``runs/make_signoff.rst``). Run 17 differs from run 16 only in the ECO
stages, which judge slews on OpenROAD's extraction. Bank ECO runs 2 and 3
carry the late change of release 1.2 (the skip) on bank run 7, in the working
folder; top runs 18 and 19 are the top rebuilt on bank ECO run 3, run 18 in
the working folder and run 19 in the release 1.2 runs, after the top's ECO
stage learned to split a leaf whose register pins still missed behind its
largest buffer. The frozen levels of release 1.2 are bank run 7 and top run
17 again, built anew from the same sources. Bank ECO2 runs 1 and 2 carry
release 1.3's status-2 fix on bank ECO run 3 (run record "Status-2
dirty-marking fix"): run 1 gated the tag stage's mark and missed setup in
the flow's report, and run 2, with the mark in the decision stage, was signed
off in the working folder and again in the release 1.3 run, which also built
top run 20 on it and built the frozen and release 1.2 levels anew.

The 1 GHz rows are the grade's levels in the working folder (run record
"Speed grade at 1 GHz"); "1ghz" in the level column stands for
``dir_bank_1ghz`` and ``dir_top_1ghz``. Top runs 2 to 4 were built in folders
of their own beside run 1 and are not signed off; their routed figures are
the top's own timing on the layout tool's extraction after the last stage.
Top run 5 and bank run 2 are the levels' first full sign-offs.

Bank runs 8 to 10 and top run 21 are release 1.4's 800 MHz levels, laid out
anew from the sources with all three patches, and 1 GHz bank runs 3 and 4
and top run 6 the grade's on the same sources (run record "Ring node and
miss chain fixes"). Their routed rows before sign-off are the flow's own
reports; the sign-off rows are the working folder's first full runs, which
the release 1.4 run repeated (``runs/make_signoff.rst``). Bank run 9's
figures are the flow's report, before the sign-off found the missing port
buffer.
