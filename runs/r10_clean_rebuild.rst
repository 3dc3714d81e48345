Run 10: clean rebuild with the post-route repair
================================================

Run 10 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of
commit 4f5bc70 (frozen RTL e15068e), with ``build/`` linked to an empty
folder, on 8 threads and 14 for detailed routing and the post-route repair.

Synthesis to clock tree
-----------------------

Synthesis, floorplan, placement and the clock tree ran in 27 minutes and gave
the same figures as run 09, the earlier clean rebuild of the same inputs:

* placement, slow corner with the corners' wire estimates: setup -0.03 ns,
  TNS -0.12 ns;
* after the clock tree and its repair: setup 0.00 ns, hold +0.05 ns.

Global routing: the incremental route that did not finish
---------------------------------------------------------

The first global route reached 0 overflow (after extra rounds; Metal3 47.6%,
Metal2 42.5%, Metal4 14.8%, Metal5 19.3% used). Pin access took 589 s and the
route 493 s. The stage's design repair on global-route parasitics then found
610 slew and 284 capacitance violations, resized 444 cells and inserted 759
buffers in 686 nets (1,042 s). The incremental route of the nets that this
changed had not finished after 70 minutes in the maze router
(``GlobalRouter::updateDirtyRoutes``), and to make room it dropped the
non-default rule of clock nets, clock trunks among them::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net_30
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_hub_3_1_net

That breaks the double-width rule that the clock tree plan sets for the
trunk. The repairs at global routing are also superseded: the post-route
repair makes them again on the extracted, corner-scaled wires and routes the
design again from nothing. So the global routing stage now skips its
incremental repair (``SKIP_INCREMENTAL_REPAIR = 1``).

The stopped stage's last lines (2 h 15 min after it started)::

  global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net_29
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net_32
  Terminated

Global routing without the incremental repair (commit 31866d4) was run in a
second build folder from run 10's clock-tree database (``4_cts.odb``), with
the committed inputs of 31866d4, while the first one was still running: pin
access, the route (0 overflow) and three rounds of antenna repair at global
route (18, 24 and 2 violations found, 43 diodes inserted), 1,371 s in all, no
GRT-0273. Its ``5_1_grt.odb`` was copied into run 10's build with the stage's
logs, the clean clone was brought to 31866d4, the global routing stamp was
written from that commit's inputs, and ``make signoff`` went on from detailed
routing. The stages before it have the same inputs at 4f5bc70 and 31866d4.
