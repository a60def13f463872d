Throughput over long runs
=========================

The throughput target, one request per cycle sustained, is measured in every
sign-off by the bench's workload run over one 3,000-cycle window after 500
cycles of traffic, and that window gives 1,000 per 1,000 cycles on both
grades. To see whether that holds for any window, ``make workload-windows``
ran the same workload for 90,000 cycles after the 500 of traffic, on 40 seeds
(1 to 40) of each grade, with the bench patched to count the accepted
requests every 1,000 cycles and to record the banks' state at each stall
(``tests/workload_windows.patch``). The sources are those of release 1.4
(commit 9a9f800, unchanged since), in the four-state simulator, and the run
was made at commit 99bc0c6. All 80 runs passed their checks: no request was
lost or answered out of order.

=========================================  =====================  =====================
Figure                                     800 MHz                1 GHz
=========================================  =====================  =====================
requests accepted                          3,599,565 in 3.6 M     3,599,636 in 3.6 M
per 1,000 cycles                           999.88                 999.90
3,000-cycle windows short of 3,000         68 of 1,200            66 of 1,200
lowest 3,000-cycle window                  2,969                  2,970
lowest 1,000-cycle window                  969                    970
cycles with ``trk_req_ready`` low          435 in 117 episodes    364 in 122 episodes
longest episode                            26 cycles              30 cycles
memory reads and writebacks, whole runs    one request in 9.6     one in 9.6 and one
                                           and one in 16.4        in 16.4
=========================================  =====================  =====================

Over both grades that is 7,199,201 requests in 7,200,000 cycles (999.89 per
1,000), and 134 of 2,400 windows of 3,000 cycles (about one in 18) fall short,
by 31 at most. The release runs' window is one of the full ones, so the
figure of every sign-off is 1,000. The target holds as the mean of long runs,
and the documents now say so.

``trk_req_ready`` is registered from the steering queues, and it falls when
one bank's queue has no room. The patched bench records each bank's state at
the rising edge before every stalled cycle, and the summary names the first
of these states that holds for the bank without room:

=====================================================  =========  =========
State of the bank without room                         800 MHz    1 GHz
=====================================================  =========  =========
replaying the requests chained to a fill               38.6%      43.1%
eight responses outstanding (response credits out)     27.6%      26.6%
parked requests issued ahead of new ones               12.6%      7.4%
a request parked behind a full chain                   5.5%       6.6%
fill written, update hazard                            2.9%       1.4%
none of these                                          12.6%      14.8%
=====================================================  =========  =========

In each case a run of requests reaches one bank while that bank issues none
of them. Replays and released parked requests take the issue slot ahead of
new requests, as the bank's priority order says. With eight responses
outstanding, on average only 1.0 (800 MHz) and 1.7 (1 GHz) of them wait in
the merge's queue, and the rest belong to requests that wait in the bank for
a fill (2.4 and 2.1 miss entries open), so the merge itself is seldom what
holds the credits. A sixth request to a line being fetched parks, as the
interface allows ("Chain full on one fetch"), and holds the bank's younger
requests until the fill. The worst window (seed 27 at 800 MHz, cycles 72,316
to 72,347 of its run) is of the second kind: a run of requests filled bank
3's queue while the requests waiting for three of its fills held all eight
of its credits, and the merge's queue for it was empty.

The summary (``tests/workload_windows.py``) was run on four bad inputs and
failed on each: a log without one WINDOW line, a log without its EDGE lines
(a stall that no bank explains), a log that does not end in BENCH PASS, and a
folder without logs.

Not run or not covered: the two-state simulator, seeds beyond 40, sliding
windows (the windows are consecutive), and the routed netlists. Where two
states hold at once, a stalled cycle is counted under the first one in the
table's order only.
