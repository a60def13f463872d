make signoff from a clean checkout
==================================

We cloned the repository at commit ``22e4814`` into an empty folder and ran
``make signoff`` with an empty HOME and nothing but the tools on the path. It
rebuilt both levels from the RTL to GDS, ran the full sign-off of the bank and
then of the top, and the project's own scripts after them. It took 56.5
minutes on eight layout threads and exited 0.

=======================================  ==========================================
Step                                     Result
=======================================  ==========================================
Bank layout, final DEF and netlist       bit for bit those of bank run 6
Top layout, final DEF and netlist        bit for bit those of top run 14
Bank sign-off                            SIGNOFF PASS, 27 checks, record matches
Top sign-off                             SIGNOFF OPEN, 27 checks pass; ir and lvs
                                         open on their ``tool:`` rows
Reset check (four-state)                 pass, and fails without a reset
Scan shift, bank and top                 pass (5,478 and 31,234 flops), and each
                                         fails with the scan enable held low
Targets (utilization, channels, SLVT)    pass
Wells of the merged GDS                  pass, 0 of 4,761 n-wells without a tap
Top IR drop, banks' current spread       1.56% VDD, 1.80% VSS (limit 2%)
Flat timing, func SS and FF              +38.4 / +25.1 ps and +387.4 / +10.0 ps
Flat timing, shift SS and FF             +5,013.2 / +25.1 ps and +5,502.9 / +10.0 ps
Idle power                               4.2% of full load (1.399 / 33.346 mW)
=======================================  ==========================================

The ``lock`` check had nothing to compare in the clone's folder and was
marked not applicable there; in the project's working folder it passes.
