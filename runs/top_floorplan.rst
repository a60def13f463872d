Top floorplan at 1.6:1
======================

The top's floorplan script derives the die from the bank's abstract, so the
new bank of 157.68 x 114.48 um (run record "Bank floorplan at 1.6:1") gave a
die of 377.9 x 237.1 um with the first pass's settings: a 44 um east strip
with the two line-buffer macros stacked on the centre line.

First run
---------

The global-route trial after placement read no shortfall (M6 over
``u_bank1`` 40.9%, fullest eighth 59.5%), but the route after the clock tree
stopped:

::

   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 133% near (346.6, 149.3) um.
   [WARNING GRT-1285] 1954 nets must cross the edge of the area from (332.9, 122.5) to (344.9, 164.7) um,
   but at these settings the router counts 1776 tracks across it

The trial had been run without the quarter of every layer that the real
route holds back for the detailed router, so it could not show this. It now
runs with the same reserve.

Cause. In the new bank the east pins stand only beside the bank's logic,
which lies along the die's centre line in both rows, so the 580 east pins of
each bank now fill 61.5 um of its edge instead of most of its height. Both
east banks' pins, the line-buffer macros' 1,046 pins and the line buffer's
capture registers met in the same 47 um of the strip's height. The congestion
report, binned in 6 um squares, showed the shortfall in the strip from
y = 66 to 180 um, and along the centre channel east of x = 230 um, where the
placer had put the line buffer's victim capture and fill row registers
(about 600 of the crowded cells' nets are theirs or their repair buffers').

Trials
------

Each was run through the clock tree with the flow's settings and then
globally routed with the real route's reserve (tracks short before repair,
from the congestion report):

=====================================================  ==========  ========  =====
Floorplan                                              Horizontal  Vertical  Total
=====================================================  ==========  ========  =====
44 um strip, macros on the centre line (first run)     3,080       4,027     7,107
52 um strip, macros on the centre line                 1,482       1,623     3,105
44 um strip, macros in the corners                     1,944       625       2,569
44 um strip, corners, soft blockage on centre channel  340         2,243     2,583
52 um strip, corners, soft blockage on centre channel  68          114       182
=====================================================  ==========  ========  =====

With the macros in the north-east and south-east corners they face the east
banks' macro rows, which have no pins, and the middle of the strip is free for
the capture registers. The soft blockage over the centre channel keeps those
registers where their wires run north to south. The 18.75 um channel of the
52 um strip then takes the buses of all four banks. The die becomes 385.9 x
237.1 um, 1.628:1 and 91,489 um2, inside the goal's 1.5 to 1.7 and under its
94,000 um2. The last row was taken into the flow.

The trial flows and outputs were kept outside the repository.
