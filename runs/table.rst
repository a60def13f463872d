Run table
=========

Every run that reached a stage worth keeping, newest last. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty,
scan flops and clock gates in; before the clock tree the clocks are ideal and
hold is not meaningful. Overflow is the global router's, at placement or at
global routing. DRC counts are the router's own markers; none of these runs
was routed in detail.

=====================  ========  ==============  ========  =======  ======  ==============  =====  ==============================
Run                    Level     Stage           WNS ps    TNS ps   Hold    Overflow        DRC    Area
=====================  ========  ==============  ========  =======  ======  ==============  =====  ==============================
bank 512-bit buses     dir_bank  placement       +179      0        n/a     27% of bank     n/a    outline 162.9 x 114.5 um, 54%
bank two-beat, 12      dir_bank  placement       +37.8     0        n/a     19% of bank     n/a    164.2 x 114.5 um, 54.0% (55.2%
                                                                                                   placed), 25,163 cells
top, bank v2 views     dir_top   placement       +78.5     0        n/a     0 (22.5% used)  n/a    die 390.9 x 237.1 um; top rows
                                                                                                   46.6%, die 91.0%
=====================  ========  ==============  ========  =======  ======  ==============  =====  ==============================

The bank's figures come from ``build/bank/reports/3_place_timing.txt`` and its
trial global route; the top's from ``build/top/reports/3_3_timing_summary.txt``
and ``4_groute_m6.txt`` (M6 over ``u_bank1`` 42.4% and over ``u_bank3`` 32.8%
of capacity, no overflow). Both trial routes are estimates, not detailed
routes. The run records beside this table give the causes and fixes.
