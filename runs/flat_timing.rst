Flat timing across both levels
==============================

``make flat-timing`` links the routed top with the routed bank netlist in
each of its four places, reads the top's extracted parasitics and the bank's
(the sign-off command's extraction of the signed-off bank, read under each
instance with ``-path``), propagates the clocks through both trees and times
the top's constraints, one mode and one corner a session. Derates (5%) and
uncertainties are the SDC's. The figures below are from the release run of
``make signoff`` (commit ea6f61d, release 1.0): top run 16 with bank run 7, on the 1.6:1
floorplan.

=====  ======  ===============  ===============
Mode   Corner  Setup slack ps   Hold slack ps
=====  ======  ===============  ===============
func   SS      +41.4            +31.4
func   FF      +394.7           +9.8
shift  SS      +5,124.8         +31.4
shift  FF      +5,555.5         +9.8
=====  ======  ===============  ===============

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
