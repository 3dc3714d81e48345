Run 07: first routed database
=============================

The RTL of commit e15068e, frozen, went through the whole flow on the grid of
commit 5d58f39 (Metal5 stripes in the middle of the rows). Placement and the
clock tree ran on 8 threads, global routing on 8 and detailed routing on 14.

Placement and clock tree
------------------------

================================  ==========================================
item                              run 07
================================  ==========================================
placed setup slack (ideal)        -0.03 ns, TNS -0.05 ns
clk skew, slow corner             0.418 ns (2.079 to 2.497 ns)
clk insertion, slow corner        2.497 ns largest, 2.340 ns mean
SRAM clock pins, slow corner      2.079 to 2.232 ns
after post-tree repair            setup 0.00 ns, hold +0.05 ns, TNS 0
================================  ==========================================

Global routing
--------------

With the placement-stage layer adjustments (Metal2 0.65, Metal3 0.5) the
router still had 56,000 tracks of overflow after five congestion rounds, in the
rows of SRAMs and their channels. The sources were the descriptor buses from
the buffer writer in the west column to the timing loop in the east column
(``edge_post`` alone in 31,000 of the overflowed gcells), which cross the SRAM
block on Metal5 and in its channels, and the SRAM read buses. A scratch run on
the same database with 0.3, 0.25 and 0.1 had no overflow after eleven rounds
(111 s on 4 threads, 28% of the tracks used), so the pre-global-route hook
sets those figures (commit 36fb73e) and the placer keeps its own.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          720874        244664           33.94%             0 /  0 /  0
  Metal3          952283        386878           40.63%             0 /  0 /  0
  Metal4          940672        158366           16.84%             0 /  0 /  0
  Metal5         1143837        262380           22.94%             0 /  0 /  0

The stage's design repair inserted 630 buffers for 374 slew and 357
capacitance violations (794 s), and its timing repair took setup from
-0.678 ns (2,480 endpoints) to -0.030 ns (2 endpoints, TNS -0.1 ns) and
inserted 28 hold buffers, all with global-route parasitics. Antenna repair left
no violation at global route. The stage took 36 minutes.

Detailed routing
----------------

The first detailed route reached zero violations after 72 minutes (51,792
after the first pass, 16,732 after the second, 81 after the fourth). The
antenna repair that follows it found 87 violations and could not place its
diodes, because the filler cells that the pre-route hook had placed filled
every row::

  [WARNING DPL-0037] Use remove_fillers before detailed placement.
  [ERROR DPL-0036] Detailed placement failed.

The stage therefore wrote no database. Commit 703ed8d leaves the fillers to
the stock fill stage after routing, and detailed routing was run again from
the same global route.
