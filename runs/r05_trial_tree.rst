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
