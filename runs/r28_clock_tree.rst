Run 28: the clock tree stage for release 1.1
============================================

Run 25.9's tree is now the flow's clock tree stage, and this run fixed what
it left open on the global route: a trunk net straight across the east SRAM
column, sinks hung one level above the leaves of their tree, and entries and
SRAM clock pins moved onto nets that they reach only over the SRAMs. The
leaves of the north edge's eastern half keep spare fanout for revision B's
re-placed flops.

Each run took release 1.0's placed database (run 24's ``3_place.odb``)
through ``make cts`` alone on 4 threads. Run 28.0 (commit ea53306, run 25's
patch applied) wrote a database byte-identical to run 25.9's, run 28.1 is
commit 09059e3 and run 28.2 is commit 930ec03, whose stage wrote the same
database again when run once more. Each database was
then measured with run 25's probe: the flow's fitted wire values at the slow
corner, once on the placement estimate and once after a global route set up
as the flow sets it. Power is OpenSTA's ``report_power`` at the typical
corner with its default activity (every clock net, gated ones too, toggling
at the clock rate, inputs at 0.1 a cycle), summed over the clock cells; it
compares trees and is about twice sign-off's figure for the same tree
(release 1.0: 83.3 mW here against 40.5 mW). Nothing was routed in detail,
so the project's clock report, which needs the extracted parasitics, was not
run.

Causes and fixes
----------------

**Sinks above the leaves.** The stock builder hangs a few sinks of a hub's
or a gate's tree on a branch one level above its leaves. With the buffers
sized for their load a level takes about 0.25 ns, and these sinks set both
ends of the skew. In run 25.9 on the global route, ``clock_hub_1_1``
spread its 267 sinks from 2.048 ns (``u_buffers/captured[64]``, two levels
below the hub) to 2.405 ns (three levels), and the latest ``mon_out``
register of ``clock_hub_4_7`` sat three levels down at 2.596 ns against
2.307 ns for its hub's two-level sinks. 53 sinks on 48 nets under 14 entries
were shallow. The stage now gives each shallow leaf a buffer for every level
that it lacks. ``clock_hub_1_1`` then spread 0.143 ns on the global route.

**Straight trunk run across the east column.** ``clock_trunk_net_46`` ran
straight north at x 2,034 um from channel A to channel B over two SRAM rows.
Metal4 is blocked there, so the global route took it round the column (93.6
to 217.3 fF). A vertical trunk wire that crosses a keep-out now goes through
the nearest clear column like any other. A detour through a column now has
one buffer half way up it instead of one at each corner, so it adds no
stage (run 25.10 checked straight runs too, with a buffer at each corner and
other changes, and its sinks came 0.1 ns later). The run now climbs the
column at x 2,181 um through a buffer at y 741 um, and the net from that
buffer to the branch reads 121.5 fF estimated and 152.7 fF on the global
route.

**Moves across the SRAMs.** The balance moves a late entry onto an earlier
net within 600 um, and hangs each SRAM clock pin on the net nearest its
aim, by distance alone. In run 28.1 the padding moved ``clock_hub_3_2`` (in
channel B) onto the net of ``clock_hub_4_2`` above the top SRAM row (87.9 fF
estimated, 228.1 fF on the global route) and the four search banks' gates
onto a trunk net in channel B. A net may now take an entry only if a wire
can run north or south at one of its ends without crossing a keep-out, and
an SRAM pin pays 1 ns for a net that cannot. The stage's estimate then sees
the search banks as they are: the target arrival rose from 2.204 to
2.380 ns, and the global route's skew fell from 0.450 to 0.380 ns.

Over the whole trunk, the global route's wire exceeded the estimate by
+501 fF in run 25.9 and by +199 fF in run 28.2.

**Spare fanout for revision B.** Leaves driven from the north edge's eastern
half, within 300 um of the core's top (x from 1,447 um, y from 1,616 um), that
are not behind a clock gate keep at most four sinks and are sized for four
more clock pins and 300 um more wire (0.08 pF). Gated leaves there are
filled as elsewhere, since a re-placed pass-through register joins only an
ungated leaf. The band holds 79 ungated leaves with 297 sinks and 335 free
loads (run 25.9: 50 leaves, 93 free).

Runs
----

Sinks are given as earliest to latest arrival (skew) in ns at the slow
corner, over every sink, the SRAM clock pins included.

====  ===========================================  =======================  =======================  ==========
run   change                                       fitted estimate          global route             power, mW
====  ===========================================  =======================  =======================  ==========
28.0  run 25.9 in the flow                         2.001 to 2.470 (0.469)   2.048 to 2.598 (0.550)   41.3 / 43.1
28.1  shallow leaves deepened, vertical runs       1.993 to 2.402 (0.409)   2.129 to 2.579 (0.450)   42.6 / 44.5
      through clear columns, spare fanout band
28.2  no move across the SRAMs (kept)              2.220 to 2.530 (0.310)   2.292 to 2.672 (0.380)   42.5 / 44.4
28.3  branch point in the clear column nearest     2.047 to 2.457 (0.410)   2.114 to 2.644 (0.531)   44.1 / 46.0
      its parent (reverted)
28.4  branch point in the column of the shortest   1.999 to 2.390 (0.391)   2.123 to 2.727 (0.604)   42.1 / 44.0
      way to its farthest end (reverted)
====  ===========================================  =======================  =======================  ==========

Runs 28.3 and 28.4 moved a branch point that some of its ends reach only
round the SRAMs into a clear column, which shortened the search banks' way
(their gates were fed from channel B round the west end of the top SRAM
row, 660 um out of their way) and lowered the target to 2.244 and 2.229 ns.
But the new branch points sent long horizontal trunk nets over the SRAM
columns (``clock_trunk_net_44``, 197.3 to 306.9 fF), which the global route
lays on the crowded Metal5 above the macros at about 1.5 times their
estimate, and the skew on the global route grew. Both were reverted. Run
28.4's change is kept as ``runs/probes/r28_branch_point.patch`` against
commit 930ec03.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's tree is run 25.0, the release's files on the same placement.

===============================================  ==========================  ==========================
item (tree stage, slow corner unless said)       release 1.0 (run 25.0)      run 28.2
===============================================  ==========================  ==========================
sinks on clk                                     12,563                      12,563
buffers driving the tree                         3,671 buf_16, 291 buf_4     233 buf_16, 818 buf_8,
                                                                             2,243 buf_4, 70 delay cells
dummy loads of the builder                       710                         710
leaf nets, sinks per leaf                        2,880, 4.36                 2,186, 5.75
levels from the clock pin to a sink              10 to 13                    9 to 14
sinks, fitted estimate                           2.141 to 2.615 (0.474)      2.220 to 2.530 (0.310)
sinks, global route                              2.285 to 2.757 (0.473)      2.292 to 2.672 (0.380)
registers alone, global route                    2.285 to 2.757 (0.472)      2.344 to 2.672 (0.328)
clock slew at a sink, typical, global route      0.089 ns at most            0.114 ns at most
clock wire, typical, global route                112.8 pF                    104.0 pF
clock cell power, typical, default activity      83.3 / 85.5 mW              42.5 / 44.4 mW
setup / hold after the stage's repair            +0.10 / +0.10 ns            +0.10 / +0.10 ns
hold buffers inserted by the stage's repair      346                         1,388
===============================================  ==========================  ==========================

At the kit's fanout limit of 8, the 12,563 sinks need five levels of
buffering below a single driver (8 to the fourth power is 4,096). The tree has
9 to 14 because the trunk crosses up to 2.9 mm with repeaters every 900 um,
the hub and gate trees below it are built by the stock builder, and the
balance pads the early entries. Run 28.2's sinks sit at these levels:

======  =====  =====  =====  =====  =====  =====
level   9      10     11     12     13     14
sinks   808    2,179  2,314  4,905  1,956  401
======  =====  =====  =====  =====  =====  =====

Revision B trial
----------------

Each of the 129 ``mon_out`` registers was moved under its revision B pin on
the north edge, where run 25's trial put them (x 2,566.56 um plus 2.4 um a
bit, in the rows below the pin buffers), and joined the nearest ungated leaf with a free load, its own leaf
counted without it, as revision B's ECO picks them. No ECO was run.

==============================================  ========================  ========================
item                                            fitted estimate           global route
==============================================  ========================  ========================
leaves taken                                    28 (27 buf_8, 1 buf_4)    28
leaf fanout after the joins                     8 at most                 8 at most
leaf driver from the register                   104 um mean, 173 at most  same
moved registers                                 2.434 to 2.510 ns         2.550 to 2.634 ns
clock slew at them, typical / slow              0.065 / 0.101 ns          0.069 / 0.109 ns
leaf load against its size's limit              56% at most               61% at most
all sinks with the moved registers              2.220 to 2.530 (0.310)    2.294 to 2.661 (0.368)
==============================================  ========================  ========================

Every moved register found an ungated leaf with a free load, and no leaf
went over the load of its size. The moved registers' clock edge stays under
sign-off's 0.15 ns at the typical corner, and they arrive inside the tree's
own spread, so the skew stays within 0.5 ns. Their latest arrival on the
global route, 2.634 ns, is over the 2.55 ns aimed at, as is the base tree's
(below).

What failed or stayed open
--------------------------

* The insertion delay on the global route, 2.672 ns, is over the 2.55 ns
  aimed at for release 1.1. Its latest sinks are the search banks' (2.62 to
  2.67 ns), whose gates are fed from channel B round the top SRAM row and
  whose own trees have five levels for 680 sinks. Both attempts at a better
  branch point (runs 28.3 and 28.4) lost more on the global route than they
  gained.
* The estimate still reads some horizontal trunk nets over the SRAM columns
  at about two thirds of their global-route capacitance, and the gap moves
  from run to run with the congestion around them (above the macros only
  Metal5 is left to them, beside the grid's stripes; the routes were not read
  layer by layer): ``clock_trunk_net_12`` read 229 fF estimated
  and 313, 230 and 332 fF on the global routes of runs 28.1 to 28.3.
* The earliest sinks on the global route are SRAM clock pins (from
  2.292 ns), which lead the registers by design.
* The stage's hold repair inserts more buffers on the sized trees: 346 on
  release 1.0's tree, 1,013 in run 25.9 (28.0) and 1,388 in run 28.2, whose
  first pass reads ``u_search/bank[0].ring_i[119]`` as its last endpoint.
  Their area and power were not counted here, and which clock arrivals cause
  them was not traced.
* Not run: detailed routing, extraction, sign-off, the project's clock
  report, the fast corner, revision B's ECO, and power with the workload's
  activity. The database for the die derived again at 52% does not exist
  yet; the tree was built on release 1.0's placement.
