Idle power against full load
============================

``make idle-power`` runs the testbench's workload and idle runs on the routed
netlists of both levels (top run 17 and the signed-off bank run 7 in its four
places, the kit's cell models, random start), dumps the activity of each run's
own window, and takes the standard-cell power of both levels over each window
at the typical corner (TT, 0.7 V, 25 C) with each level's extracted
parasitics. Macros are left out, as the target asks.

=====================================  ===================  ================
Window                                 Span                 Standard cells
=====================================  ===================  ================
workload, a request offered every      2,315.0 to 6,203.8   33.210 mW
cycle (3,111 cycles)                   ns
idle, no request for 2,000 cycles      3,235 to 5,735 ns    1.175 mW
=====================================  ===================  ================

Idle power is 3.5% of full load, against at most 15%. Of the full-load
figure, sequential cells take 17.2 mW, the clock trees 9.2 mW and
combinational cells 6.8 mW; the macros add 109 mW, which the target leaves
out. The figures are from the run of ``make signoff`` for release 1.1
(commit feb9bcc), on the 1.6:1 floorplan; release 1.0's run (top run 16)
gave the same. On top run 17 rebuilt on the ECO'd bank, with the ECO'd
bank's netlist, ``make idle-power-eco`` gives 3.4% (1.120 against 32.998
mW). Release 1.0's run of that target (3.4%, 1.120 against 32.998 mW) had
the frozen bank's netlist with the ECO'd bank's parasitics. With top run 14 and bank run 6 on the
first floorplan the ratio was 4.2% (1.399 against 33.346 mW), and with top
run 12 and bank run 5 it was 3.9%. The workload run on the routed netlists gave 1,000 accepted requests per
1,000 cycles and passed, as on the RTL.

The ratio script (``tests/idle_ratio.py``) was run once on a bad input, the
workload's report given as the idle one, and failed at 100%, as it must.

Not covered: other seeds, and the idle power of the ring domain on its own.

Release 1.2: the frozen top gave 3.5% again (1.175 against 33.210 mW, release
1.2 run, commit f903d66, as in the first attempt on 0e802b6). The top on the
bank with the skip (top run 19, same run) gave 3.3%, 1.110 mW idle against
33.440 mW. The power run now
keeps the hashes of the netlists, parasitics and constraints it read
(``inputs.sha256``) and its ratio line, from which the hand-off's
``figures.csv`` takes the figure.
