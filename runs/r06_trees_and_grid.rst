Run 06: reset and scan-enable trees, core grid, clock tree with repair
=====================================================================

Run 05's tree missed setup by 0.94 ns after repair. Its report on that database
named three causes::

  u_search/bank[0].ring_q[273]/RESET_B   recovery   -0.52   core_rst_n through 12 buf_1 levels
  u_ring_node/req_wdata[19]/SCE          max_delay  -1.20   scan_en through the same kind of chain
  u_buffers/captured[103]/D              setup      -0.99   SRAM B_CLK 2.709 ns, capture CLK 2.534 ns

The placement-stage design repair had buffered the two nets of about 12,700
loads each (the core reset and ``scan_en``) as chains of ``sg13g2_buf_1``
twelve levels deep, with 0.6 to 0.8 ns slews. The SRAM clock pins aimed at
0.15 ns ahead of the tree's latest entry, and the registers that capture the
read data hang on an earlier hub, so the read path lost 0.17 ns where it
should gain up to the 0.3 ns that the physical plan allows.

Fixes, all in the flow (commit f872838 and 8efe110):

* ``flow/fanout_trees.tcl`` (after detailed placement) takes the buffers off
  the reset and ``scan_en`` nets and builds four-level trees bottom up: the
  loads are halved into groups of at most eight, each group gets a buffer at
  its centre (``buf_4`` at the leaves, ``buf_8`` and ``buf_16`` above), and
  design repair then fixes the slew of the top levels.
* Each SRAM clock pin aims 0.25 ns ahead of the mean clock of the registers
  that capture its read data, found by walking the netlist from its DOUT pins.
* The core grid gets its horizontal Metal5 stripes. A 4 um stripe over rails of
  both nets cut off the TopMetal1 via stacks of the other net and pdngen
  stopped with ``PDN-0179 Unable to repair all channels``. Stripes of 2 um,
  each centred on a followpin of its own net and joined to it, passed the grid
  check, and this run used them.

The whole flow was run again from synthesis on the unchanged RTL (commit
8efe110, 8 threads).

==================================  ===============  ======================
item                                run 05           run 06
==================================  ===============  ======================
placed setup slack (ideal clocks)   -0.09 ns         -0.00 ns (TNS -0.01)
placed utilization                  49.0%            49.8% (cells 1.362 mm2)
reset recovery at placement         +0.25 ns         +4.1 ns
clk skew, slow corner               0.399 ns         0.459 ns
clk insertion, slow corner          2.583 ns         2.599 ns (mean 2.373)
SRAM clock pins, slow corner        2.185-2.481 ns   2.140-2.227 ns
clock buffers and gates             4,741            4,952 and 131 gates
setup after post-tree repair        -0.94 ns         0.00 ns (TNS 0)
hold after post-tree repair         +0.03 ns         +0.05 ns
post-tree repair time               621 s            37 s
==================================  ===============  ======================

Clock figures are from ``scripts/clock_report.py`` on ``4_cts.odb``, with
clock wires estimated on Metal4 and Metal5. The early sign-off run on the
placed database passed (sdc 23/23, constrained 19/19, exceptions 3/3) and the
layout check passed with chains of 1,568 to 1,569 flops. All timing here uses
placement parasitics.

Global routing of this database was stopped in its sixth congestion iteration.
Its report (``congestion-5.rpt``) held 20,000 overflowed gcells, 390,000 tracks
of vertical overflow against 32,500 horizontal, and 17,800 gcells with no
vertical capacity at all, in rows every 49 um across the whole core::

  violation type: Vertical congestion
    comment: capacity:0 usage:2 overflow:2

The Metal1-to-Metal5 connection along each stripe had become one via array as
long as the stripe (252 arrays, the longest 2,814 um), and its Metal2 to Metal4
landing shapes closed those layers to vertical routing. Run 07 moves the
stripes into the middle of the rows, where they join only the TopMetal1
stripes.
