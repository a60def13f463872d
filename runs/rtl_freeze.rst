RTL freeze
==========

The RTL of both levels is frozen at commit ``b86089c`` (Bank: miss table of 8
entries), the last commit that changed ``rtl/``. From here on an RTL change
needs a reason from a report, a review finding or a failing test, named in its
commit message, and this record gets a line for it.

The first full pass through layout and sign-off called for no RTL change. Its
misses were all in the layout: slew at the banks' outputs (fixed in the
bank's layout constraints), clock-pin slew on one leaf of the top's tree
(fixed by the top's ECO stage) and the top's supply feed (given as bump
locations).

State at the freeze
-------------------

=====================================  ===========================  ==============================
Figure                                 dir_bank                     dir_top (with its four banks)
=====================================  ===========================  ==============================
Line coverage (at least 90%)           99.58% (477 of 479)          99.79% (965 of 967)
Branch coverage (at least 90%)         99.51% (203 of 204)          99.76% (423 of 424)
Testbench runs                         12, all pass                 12, all pass
Mutants caught (CI run before freeze)  28 of 30, 18 of 20           27 of 30, 16 of 20
Mutants caught after new tests         29 of 30, 20 of 20           29 of 30, 17 of 20
=====================================  ===========================  ==============================

Coverage is from the sign-off command's coverage check on the twelve bench
runs (``signoff run ... --only coverage``, outputs ``build/cov_bank`` and
``build/cov_top``); CI runs the same check on every commit from now on. The
mutant figures are from the last CI run before the freeze.

Uncovered at both levels is one branch of the bank's tag-stage decision
(``dir_bank.sv``, the ``from_chain`` arm): a request retried from a miss chain
that finds neither a hit nor a pending entry for its line. No bench run reaches
it, and we have not shown whether it can be reached at the ports.

Known and left as they are
--------------------------

* A bank mutant that never reports way 1 as stopped while its victim leaves
  survives at both levels. At the top the fetch-against-victim compare appears
  to mask it; this is argued from traces, not proved.
* The protocol model expects a write-back where the RTL, with an update one
  cycle behind the miss that picked its clean line, finds the valid bit
  already cleared, misses and fetches the line again. Data stay right.
* Synthesis warns of array reads past the end in the bank. The
  indices are guarded and the reads are never used.
