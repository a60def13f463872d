The flow's own checks, each seen to fail
========================================

CI runs the bank's flow through placement and its placed timing, the
equivalence check of the placed netlist and the floorplan check. Each of the
project's checks there was run once on a bad input and failed, as it must.

==========================================  ==========================================  ===========================
Bad input                                   Check                                       Outcome
==========================================  ==========================================  ===========================
``set_false_path -to [get_pins              placed-timing stage                         stopped: ``STA-0363 pin
no_such_register/D]`` added to a copy of    (``flow/bank/timing.tcl``)                  'no_such_register/D' not
the bank's SDC                                                                          found``, make exit 2
One tag macro turned from MY to R0 in a     ``tests/check_floorplan.py``                FAIL ``orientation R0``
copy of the placed DEF                                                                  (run in every CI)
One data macro moved onto its neighbour in  ``tests/check_floorplan.py``                FAIL ``1 illegal macros``
a copy of the placed DEF
One AND gate turned into an OR in a copy    equivalence check (``make                   not equivalent, exit 1
of the placed netlist                       bank-equiv-selftest``)
==========================================  ==========================================  ===========================

The open-supply check of the floorplan stage (``check_power_grid`` on VDD and
VSS after the grid is built) reported both nets connected on the bank; it was
not run on a grid with a deliberate break. An unconstrained endpoint stops the
placed-timing stage through ``check_setup``, which was not run on a bad input
of its own either.
