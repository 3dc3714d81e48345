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

The second detailed route, on 14 threads, reached zero violations in 62
minutes (51,770 after the first pass, 16,708 after the second, 742 after the
fourth). The antenna repair that follows it found 86 violations. Each of its
rounds places diodes and routes again, and each second route starts from
thousands of violations again (7,107 after the first one's first pass), so a
round took 8 to 15 minutes::

  round   antenna violations found   router violations after the round
  1       86                         0
  2       11                         0
  3       7                          0
  4       1                          0
  5       1                          (last round of the stage)

After the fifth round two nets still broke the rule (``read_addr[22]`` on
Metal3, ratio 269.6, and ``u_loop/net3726`` on Metal4, ratio 236.8, against
200). The stage took 2 h 34 min in all. The final stage extracted 75,980 nets
and streamed the GDS in 10 minutes.

Final database
--------------

===================================  =====================================================
item                                 run 07
===================================  =====================================================
standard cells                       1.569 mm2 (fillers and 701 antenna diodes left out)
utilization                          53.7% (cells and macros over the 5.256 mm2 core)
clk skew, slow corner                0.475 ns (2.152 to 2.627 ns, mean 2.419 ns)
clk skew, fast corner                0.259 ns
SRAM clock pins, slow corner         2.189 to 2.320 ns
scan flush, final netlist            passes, 9 chains, 12,625 flops
four-state reset, final netlist      passes, no unknown control output
router violations                    0
antenna violations                   2 nets
===================================  =====================================================

The clock figures are from ``scripts/clock_report.py`` with the flow's
extracted parasitics (``6_final.spef``, nominal RC) read at both corners.

Sign-off
--------

The whole ``signoff run`` of this database (commit 72fea77's configuration,
with the kit's extra DRC rules left out as for a release over 10,000 cells)
passed lock, design, bench, size, coverage, structure, equiv, placement,
gatesim, mutants, grid, parasitics, macros, corners, power, exceptions, clocks,
constrained and sdc. It failed:

::

  FAIL  slack        setup/func/slow_1p08V_125C: -1.1451 ns, u_search/add_read to
                     u_search/square_input[10]; 59 of 25876 endpoints miss, by 12.74 ns in all
  FAIL  electrical   slew/func/slow_1p08V_125C: 1596 pins over; worst u_loop/_20865_/A2 6.186 ns
                     capacitance/func/slow_1p08V_125C: 592 pins over; worst
                     u_writer/g_buffer[2].pre_sample[14]/Q 936.2 fF (at most 300)
  FAIL  antenna      read_addr[22] (269.58), u_loop/net3726 (236.77)
  FAIL  crossings    u_core_reset.stage2 (clk) to u_ring_node.clk_reset_held (ring_clk) unlisted

The worst setup path ends in a ``sg13g2_xor2_1`` that drives 159 fF of routed
wire with a 2.0 ns slew, after a ``sg13g2_nand3_1`` into 92 fF. The flow's last
repair saw these nets through global-route parasitics (-0.030 ns), and the
sign-off's slow corner adds 12% to the extracted capacitance. The slew and
capacitance misses are the writer's descriptor registers driving buses of
up to 2 mm to the timing loop. Both call for a repair round on the routed,
extracted database (resizing and buffering, then an incremental route), which
this run did not reach.

The run then passed ir (VDD 0.57%, VSS 0.37%), drc (main rules, 3 of 3) and
lvs (11 of 11), failed rtl (235 registers unmatched through 49 registers that
synthesis merged or recoded) and ended::

  figures: ... cell_area_um2=1.5728e+06 wire_length_um=7.4326e+06 power_mw=92.301
           period_ns=8.68 setup_slack_ns=-1.1451 hold_slack_ns=0.004166 ...
  SIGNOFF FAIL coconut_btr (not signed off): 24 passed; failed: rtl, crossings,
  antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold passes by only 4 ps, against the flow's 0.05 ns margin after the tree.
