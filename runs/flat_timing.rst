Flat timing across both levels
==============================

``make flat-timing`` links the routed top with the routed bank netlist in
each of its four places, reads the top's extracted parasitics and the bank's
(the sign-off command's extraction of the signed-off bank, read under each
instance with ``-path``), propagates the clocks through both trees and times
the top's constraints, one mode and one corner a session. Derates (5%) and
uncertainties are the SDC's. The figures below are from the run of ``make
signoff`` for release 1.1 (commit feb9bcc), on the 1.6:1 floorplan: top run
17 with bank run 7, and ``make flat-timing-eco``, top run 17 rebuilt on the
ECO'd bank with the ECO'd bank's netlist and the parasitics of its sign-off.

=====  ======  ===================  ===================  ===================  ===================
Mode   Corner  Setup ps, frozen     Hold ps, frozen      Setup ps, ECO        Hold ps, ECO
=====  ======  ===================  ===================  ===================  ===================
func   SS      +41.4                +31.4                +29.6                +29.3
func   FF      +394.8               +9.8                 +381.4               +7.5
shift  SS      +5,124.8             +31.4                +5,103.3             +29.3
shift  FF      +5,555.5             +9.8                 +5,541.8             +7.5
=====  ======  ===================  ===================  ===================  ===================

Release 1.0's run (commit ea6f61d, top run 16) gave the same figures on the
frozen banks but +394.7 ps setup at FF. Its "ECO" column (+8.4 ps hold at FF)
had in fact run on the frozen bank's netlist (run record "Late change to
victim choice", section "Sign-off"), so the +7.5 ps here is the first flat
figure of the ECO'd bank.

No endpoint fails, so TNS is zero in every run. Top run 15, whose ECO stage
repaired hold under the functional constraints only, missed hold by 2.0 ps at
FF in shift mode on ``trk_req_data[38]`` into ``u_steer.input_data[38]``:
here the port delays count from the mean clock arrival over both levels'
registers, which in shift mode lies about 12 ps before the top's own, so the
top's own timing saw +9.8 ps on the same path. The ECO stage now also runs
under the shift constraints and holds the core domain's inputs to 15 ps more
hold (run record "Top back end"). On the first floorplan (top run 14 with
bank run 6) flat timing gave +38.4 / +25.1 ps at SS and +387.4 / +10.0 ps at
FF in ``func``.

The script was run once on a bad input: the same session with the core clock's
period cut to 1,000 ps in a copy of the SDC reported setup -206.9 ps and
stopped with an error, as it must. The 2.0 ps miss above also stopped the
target, as it must.

Not covered: the typical corner. The top's parasitics here are the layout
tool's own extraction written by the top's flow, not the sign-off command's.
On the ECO'd top that extraction gives +29.6 ps setup at SS where OpenROAD's
extraction of the same DEF gives +47.4 ps (top alone, bank as its timing
model; working folder at commit feb9bcc); hold is the same with either.

Release 1.2: both extractions
-----------------------------

Flat timing now runs twice: on the layout tool's extraction of the top (with
the sign-off's of the bank), as above, and on OpenROAD's extraction of both
levels, which is the hand-off's and equals the sign-off's but for its date.
A miss in either fails the target. In ps, setup / hold:

=====  ======  =====================  =====================  =====================  =====================
Mode   Corner  Frozen, OpenROAD's     Frozen, layout tool's  Late change,           Late change, layout
                                                             OpenROAD's             tool's
=====  ======  =====================  =====================  =====================  =====================
func   SS      +56.5 / +31.0          +41.4 / +31.4          +33.7 / +34.0          +21.4 / +31.5
func   FF      +394.4 / +9.5          +394.8 / +9.8          +377.6 / +8.8          +377.9 / +8.8
shift  SS      +5,139.1 / +31.0       +5,124.8 / +31.4       +5,147.1 / +34.0       +5,131.7 / +31.5
shift  FF      +5,561.4 / +9.5        +5,555.5 / +9.8        +5,562.0 / +8.8        +5,555.8 / +8.8
=====  ======  =====================  =====================  =====================  =====================

The frozen columns are the release 1.2 run's (commit f903d66) and equal
release 1.1's on the layout tool's extraction. The late change's columns are
top run 19 on bank ECO run 3 in the same run. The first attempt (commit
0e802b6) gave the same figures on the top whose split clock leaf had one name
for cell and net. The skip's ECO costs
20.0 ps of setup at SS on the layout tool's extraction and 22.8 ps on
OpenROAD's, and 1.0 ps of hold at FF.
