Run 05: trial clock tree
========================

The run-03 placement (commit 17dec14) got a trial clock tree built by the
clock hooks under development (a Metal4 and Metal5 trunk from the clk pin at
the south centre, the SRAM clock pins moved onto the register tree, the stock
builder below the trunk with leaves of 8 sinks at most, then branch
balancing). ``scripts/clock_report.py`` measured it over every sink, with
placement parasitics:

========  ======  =========  =========  =========  ========  ===============  =======  ======
clock     corner  min (ns)   mean (ns)  max (ns)   skew      SRAM pins (ns)   buffers  levels
========  ======  =========  =========  =========  ========  ===============  =======  ======
clk       slow    2.199      2.422      2.640      0.441     2.199 to 2.413   4,289    17
clk       fast    0.980      1.094      1.252      0.272     0.980 to 1.077   4,289    17
ring_clk  slow    0.460      0.471      0.484      0.024                      19       2
========  ======  =========  =========  =========  ========  ===============  =======  ======

11,793 register pins and 17 SRAM clock pins are on clk, and 130 clock gates
are in the tree. Both targets hold (skew 0.6 ns, insertion 2.7 ns) with little
margin on insertion. Run 02's stock tree had put the SRAM pins on a macro tree
3.3 ns late against the registers.

Earlier tries of the same session read 0.920 ns and 1.192 ns of skew with the
SRAM pins balanced too early. The committed hooks are a later version than this
trial. Their full tree step with post-tree repair had not finished when this
was written: repair was at -1.0 ns of setup on the SRAM read-data capture
registers, whose clock now arrives after the macros'. Not run: hold repair,
routing of the tree, the fast-corner hold check.

The committed hooks were then run whole (ORFS do-cts, 15 min 38 s on 4
threads, same placement): clk insertion 2.185 to 2.583 ns (mean 2.428) and
skew 0.399 ns at the slow corner, 0.987 to 1.172 ns and 0.185 ns at the fast
corner; SRAM clock pins 2.185 to 2.481 ns; ring_clk skew 0.054 ns; worst clock
fanout 8; clock-pin slew at most 84 ps at typical; 53 north-east leaves with at
most 4 sinks. The tree holds 4,741 buffers, inverters and delay cells. After
the post-tree repair, setup misses by 0.94 ns (TNS -441 ns over 1,726
endpoints; an SRAM read capture and the reset and scan_en fanout chains) and
hold is +0.03 ns. All figures rest on placement parasitics, not routed SPEF.
