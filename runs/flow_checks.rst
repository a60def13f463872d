The flow's own checks, each seen to fail
========================================

CI runs the bank's flow through placement and its placed timing, the
equivalence check of the placed netlist and the floorplan check. Each of the
project's checks there was run once on a bad input and failed, as it must.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Outcome
   * - A false path to a pin that does not exist, added to a copy of the bank's SDC
     - placed-timing stage (``flow/bank/timing.tcl``)
     - stopped on STA-0363 (pin not found), make exit 2
   * - One tag macro turned from MY to R0 in a copy of the placed DEF
     - ``tests/check_floorplan.py``
     - FAIL, orientation R0 (run in every CI)
   * - One data macro moved onto its neighbour in a copy of the placed DEF
     - ``tests/check_floorplan.py``
     - FAIL, 1 illegal macro
   * - ``u_bank1`` moved 10 um east in a copy of the routed top's DEF
     - ``tests/targets.py`` (utilization, channels, SLVT share)
     - FAIL, vertical channel 18.208 um against at most 12
   * - Both resets left deasserted from the unknown start (``+no_reset``)
     - four-state reset check (``make reset-check``, ``tests/reset_x_tb.sv``)
     - FAIL, 2,249 unknown samples of the control outputs; with the resets
       applied the same run passes over 2,000 idle cycles
   * - Scan enable held low while the patterns are shifted (``+no_shift``)
     - scan shift simulation of the routed bank (``make scan-shift``,
       ``tests/scan_shift_bank_tb.sv``)
     - FAIL; with the enable high all eight chains pass, 685 flops in
       seven and 683 in one, 5,478 in all, equal to the netlist's scan
       flops, each chain inverting
   * - Scan enable held low, in the stricter version of the bank's test
     - ``make scan-shift``
     - FAIL, six chains never known, two with data that do not repeat the
       input, 0 flops against 5,478 (the older test had passed six chains
       as one-flop chains of unknown polarity)
   * - Scan enable held low while shifting through the routed top
     - ``make scan-shift-top`` (``tests/scan_shift_top_tb.sv``)
     - FAIL, 43 chains never known, 0 flops against 31,234
   * - The first version of the post-tree scan reorder, which took any port
       behind a chain's last flop as its scan output
     - ``make scan-shift`` on the bank built with it
     - FAIL, chain 5 held 674 flops, not 685, and changed polarity: a
       functional output's buffer had been moved to the new chain end
   * - The same first version, run on the bank's pre-reorder tree database
     - the reorder's own check that every functional input keeps its source
       (``flow/common/scan_reorder.tcl``)
     - stopped, 14 functional inputs lost their source
   * - One bump point moved by 1 um in a copy of the top's sign-off
       configuration
     - ``flow/top/power_sources.py --check``
     - FAIL, the power sources do not match the grid DEF
   * - The tap cells removed from the bank in a copy of the top's merged GDS
     - ``tests/check_wells.py``
     - FAIL, 3,144 of 4,801 n-wells without a tap; on the real GDS 0 of
       4,761 (20,340 tap cells)
   * - One bump point per rail in a copy of the top's sign-off configuration
     - the top's own IR drop check (``make top-ir``, ``flow/top/ir.tcl``)
     - FAIL, far over the 2% share; no report left as the make target
   * - One AND gate turned into an OR in a copy of the placed netlist
     - equivalence check (``make bank-equiv-selftest``)
     - not equivalent, exit 1

The open-supply check of the floorplan stage (``check_power_grid`` on VDD and
VSS after the grid is built) reported both nets connected on the bank; it was
not run on a grid with a deliberate break. An unconstrained endpoint stops the
placed-timing stage through ``check_setup``, which was not run on a bad input
of its own either.
