Run 25: clock tree sizing and trunk shape, probes at the tree step
===================================================================

These probes prepare the power recovery of the next release. Each run took
run 24's placed database (byte-identical clock stage on 3 threads to run 24's
on 8) through the clock tree stage only, with ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl`` changed one step at a time. None of it is in the flow;
the best variant (run 25.9) is ``runs/probes/r25_clock_tree.patch`` against
release 1.0's files. Nothing was routed, so no figure here is a routed one.

Each variant was measured by a probe script at the slow and typical corners
with the flow's fitted wire values (``flow/layer_rc.tcl``), once on the
placement estimate and once after a global route set up as the flow sets it.
Power is OpenSTA's ``report_power`` at the typical corner with default
activities (every clock net, gated ones too, toggling at the clock rate,
inputs at 0.1 a cycle), so it only compares the variants: release 1.0's tree
reads 83 to 85 mW here against sign-off's 40.5 mW for the clock network.

A fault of the stage's own estimate
-----------------------------------

``pre_cts.tcl`` called ``set_wire_rc -clock -layers {Metal4 Metal5}`` without
a corner, which replaced the fitted clock wire values with lower ones. On
release 1.0's tree the stage saw its sinks at 1.885 to 2.239 ns (skew
0.354 ns), the fitted values give 2.141 to 2.615 ns (0.474 ns) and sign-off's
extraction gave 2.133 to 2.663 ns (0.529 ns). The line is gone from run 25.5
on, so the stage balances on the fitted values.

Runs
----

Sinks are given as earliest to latest arrival (skew) in ns at the slow corner.

====  ==================================================  ==============  ========================  ========================  ===========
run   change                                              leaves, sinks   fitted estimate           global route              power, mW
====  ==================================================  ==============  ========================  ========================  ===========
0     release 1.0 (3,671 buf_16, 291 buf_4 pads)          2,880, 4.36     2.141 to 2.615 (0.474)    2.285 to 2.757 (0.473)    83.3 / 85.5
1     branch buffer at the box point nearest its parent   2,881, 4.36     2.030 to 2.464 (0.434)    not measured              84.5
2     buffers sized for their load                        2,880, 4.36     2.077 to 2.600 (0.523)    2.199 to 3.046 (0.847)    43.4 / 45.4
3     leaves filled                                       2,156, 5.83     2.135 to 2.575 (0.441)    not measured              39.2
5     fitted wires in the stage, strong latest trees      2,155, 5.83     2.126 to 2.559 (0.433)    2.170 to 2.857 (0.687)    41.2 / 43.1
6     no dummy loads (reverted)                           2,024, 6.21     2.101 to 2.602 (0.500)    not measured              37.2
7     root buffer drives the first four groups            2,155, 5.83     1.958 to 2.384 (0.426)    2.058 to 2.750 (0.693)    41.8 / 43.8
8     trunk wires through clear columns                   2,156, 5.83     2.098 to 2.556 (0.457)    2.191 to 2.851 (0.660)    41.8 / 43.7
9     repeaters along the L-shaped route                  2,156, 5.83     2.001 to 2.470 (0.469)    2.048 to 2.598 (0.550)    41.3 / 43.1
10    straight vertical runs checked too (reverted)       2,154, 5.83     2.063 to 2.580 (0.517)    2.113 to 2.738 (0.625)    41.8 / 43.6
====  ==================================================  ==============  ========================  ========================  ===========

Setup and hold at the stage stayed at +0.10 to +0.11 and +0.10 ns in every
run; on the global route run 25.9 read -0.86 and +0.06 ns (release 1.0:
-0.86 and +0.09 ns).

What the runs showed
--------------------

* Run 25.1: the mean path from the root to the hubs fell from 2,853 to
  1,811 um and the insertion delay by 0.15 ns.
* Run 25.2: sizing halved the estimated clock power (leaves ``sg13g2_buf_4``
  up to 0.09 pF, ``buf_8`` to 0.18, ``buf_16`` to 0.36; nets above the leaves
  ``buf_8`` to 0.12 and ``buf_16`` to 0.24 pF). A resized cell drops its
  nets' wire estimate, so the wires are read first. On the global route the
  search banks' trees came 0.45 ns later than estimated.
* Run 25.3: leaves of one parent that fit in one were joined (236 joins,
  leaves with 8 sinks from 551 to 808, clock wire 94.6 to 90.1 pF).
* Run 25.5: the trees of the entries within 0.1 ns of the latest get strong
  buffers back (338 buffers), for about 2 mW.
* Run 25.7: on the global route the trunk nets that cross the SRAM block
  doubled their capacitance (``clock_trunk_net_26`` 158.6 to 338.8 fF), since
  Metal4, the clock's only vertical layer, is blocked over the SRAMs and the
  repeaters stood on the diagonal at the SRAMs' edges.
* Run 25.9: repeaters along an L-shaped route through a clear column, with
  corner buffers only for detours; the trunk's excess capacitance on the
  global route fell from +837 fF (run 25.7) to +501 fF.

Revision B: each of the 129 ``mon_out`` registers, placed under its new pin,
took the nearest ungated leaf with a free load in a trial: 29 leaves (18
``buf_4``, 11 ``buf_8``), the leaf driver 160 um away on average and 241 um
at most (release 1.0: 28 ``buf_16`` leaves, 162 and 239 um). Most of those
leaves lie just south of the 100 um strip that was sized with the join
margin, so the margin should cover the northern 300 um. No ECO was run.

Still open: the global route's skew (0.550 ns against 0.5 ns aimed at) comes
from a straight vertical trunk net across the east SRAM column
(``clock_trunk_net_46``, 93.6 to 217.3 fF) and spreads of up to 0.36 ns
inside single hub trees (``clock_hub_1_1``, 267 sinks). The cell area falls
by about 0.11 mm2 (about 2 points of utilization), so the die is to be
derived again at 52%. Not run: detailed routing, extraction, sign-off, the
fast corner and a power estimate with the workload's activity.
