Flat timing across both levels
==============================

``make flat-timing`` links the routed top (top run 14) with the routed bank
netlist in each of its four places, reads the top's extracted parasitics and
the bank's (the sign-off command's extraction of the signed-off bank, read
under each instance with ``-path``), propagates the clocks through both trees
and times the top's constraints, one mode and one corner a session. Derates
(5%) and uncertainties are the SDC's.

=====  ======  ===============  ===============
Mode   Corner  Setup slack ps   Hold slack ps
=====  ======  ===============  ===============
func   SS      +38.4            +25.1
func   FF      +387.4           +10.0
shift  SS      +5,013.2         +25.1
shift  FF      +5,502.9         +10.0
=====  ======  ===============  ===============

No endpoint fails, so TNS is zero in every run. The bank is the signed-off
bank run 6 with its scan chains ordered by clock leaf. The top's own routed
report after its ECO stage gives +35.9 ps setup at SS and +10.0 ps hold at
FF; flat timing agrees on hold and finds setup 2.5 ps better. (Top run 12
with bank run 5 gave +43.1 / +19.5 at SS and +349.2 / +5.1 at FF.)

The script was run once on a bad input: the same session with the core clock's
period cut to 1,000 ps in a copy of the SDC reported setup -206.9 ps and
stopped with an error, as it must.

Not covered: the typical corner. The top's parasitics here are the layout
tool's own extraction written by the top's flow, not the sign-off command's.
