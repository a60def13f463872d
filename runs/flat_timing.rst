Flat timing across both levels
==============================

``make flat-timing`` links the routed top (top run 12) with the routed bank
netlist in each of its four places, reads the top's extracted parasitics and
the bank's (the sign-off command's extraction of the signed-off bank, read
under each instance with ``-path``), propagates the clocks through both trees
and times the top's constraints, one mode and one corner a session. Derates
(5%) and uncertainties are the SDC's.

=====  ======  ===============  ===============
Mode   Corner  Setup slack ps   Hold slack ps
=====  ======  ===============  ===============
func   SS      +43.1            +19.5
func   FF      +349.2           +5.1
shift  SS      +5,262.6         +19.5
shift  FF      +5,599.2         +5.1
=====  ======  ===============  ===============

No endpoint fails, so TNS is zero in every run. The worst setup path at SS is
the same one the top's own routed report gives (+43.1 ps), and the worst hold
at FF (+5.1 ps) is 1.1 ps under the top's partial sign-off, which timed the
bank from its Liberty view.

The script was run once on a bad input: the same session with the core clock's
period cut to 1,000 ps in a copy of the SDC reported setup -206.9 ps and
stopped with an error, as it must.

Not covered: the typical corner, and the top's full sign-off run, which would
extract the top afresh; the top's parasitics here are the router's own
extraction written by the top's flow.
