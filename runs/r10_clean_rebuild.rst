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

Detailed routing
----------------

On 14 threads the router reached 0 violations in 1 h 19 min (57,491 after
the first pass, 19,722 after the second, 18,955 after the third, 0 after the
ninth stubborn-tiles pass). The routing stage no longer repairs antennas
(commit c340b9e), and fill took 14 s. So run 10 has a routed database,
``5_route.odb``, that the router reports clean.

Post-route repair
-----------------

Extracted with the kit's rules and the corners' capacitance scaling, the
routed database read (stage log, ``5_4_eco.log``)::

  ECO routed, extracted:
  worst slack max -0.707
  worst slack min -0.073
  tns max -31.631
  ECO routed, extracted: slew misses 1939, capacitance misses 629

The repairs, on those parasitics with the changed nets estimated from their
placement:

============================  ==========  =========  ========  ===============
after                         setup (ns)  hold (ns)  TNS (ns)  slew / cap pins
============================  ==========  =========  ========  ===============
routed, extracted             -0.707      -0.073     -31.631   1,939 / 629
repair_design (42 s)          -0.707      -0.238     -31.071   102 / 28
setup repair 1 (129 s)        -0.130      -0.238     -3.219    102 / 28
setup repair 2 (33 s)         -0.110      -0.238     -1.935    102 / 28
setup repair 3                -0.110      -0.238     -1.935    102 / 28
hold repair                   -0.110      +0.100     -1.935    102 / 28
last setup repair (39 s)      -0.110      +0.100     -1.935    102 / 28
============================  ==========  =========  ========  ===============

``repair_design`` found 674 slew, 276 capacitance and 1 fanout violations,
resized 409 cells and inserted 214 buffers. The worst endpoint after the
setup rounds is ``u_ring_node/req_wdata[3]`` on its scan-enable pin (SCE):
the implementation times ``scan_en`` free in the functional mode
(``SCAN_ENABLE_FREE``), so that the shift paths get hold repair in the same
run. Sign-off holds ``scan_en`` at 0 in the functional mode and times the
shift mode at a 40 ns period, so this endpoint does not bind there. The hold
repair found 1,607 endpoints under its 0.1 ns margin and inserted 648 hold
buffers. Which functional endpoints still fail, and
what the 102 slew and 28 capacitance pins are, was not read before the stage
stopped. In all the stage added 1,835 cells, resized 534 and removed 5, and
legalized them with the 75,598 unchanged cells locked.

The reroute's global route did not converge
-------------------------------------------

With the wires of 75,622 nets removed, the global route ran its 30 rounds of
congestion repair and did not remove the overflow. Its congestion reports
(``congestion_eco-N.rpt``) against those of the global routing stage:

================  ================  ==================  =================
report            gcells over       of them with no     overflow, tracks
                                    capacity (cap 0)
================  ================  ==================  =================
stage, round 10   307               289                 1,098
stage, round 15   5                 0                   196
repair, round 5   7,408             6,713               29,641
repair, round 10  3,488             3,143               12,813
repair, round 15  3,194             2,824               11,095
repair, round 20  2,924             2,625               6,128
================  ================  ==================  =================

Nearly all the overflow lies in gcells with no capacity on the layer in use,
inside x 600 to 1,200 um and y 400 to 1,400 um: over the SRAM block, on the
buses that cross it (``edge_post``, ``desc_rot_i``, ``desc_rot_q``,
``edge_pre``) and on buffers that the repair put on them. The stage's own
route of the same buses reached 0 overflow after pin access. The repair's
route ran without ``pin_access``; that is the difference in the set-up that
is known. Run 11 below tests it and other causes.

Run 11: why the repair's global route stalls
============================================

Run 11 takes run 10's routed database (``5_route.odb``) into separate build
folders and runs the repair stage, or parts of it, with one change each. The
repair stage of commit ed04bc1 also writes its repaired database before the
reroute (``5_4_eco_repaired.odb``), which the last probe reads. The stage's
repairs repeat run 10's figures exactly on the same thread count (setup
-0.110 ns, 1,835 cells added, 534 resized). Congestion reports of the global
route, gcells over capacity / of them with no capacity / tracks of overflow::

  what changed                              round 10                  round 15
  run 10, as committed                      3,488 / 3,143 / 12,813    3,194 / 2,824 / 11,095
  pin access before the route (ed04bc1)     3,481 / 3,141 / 19,237    3,054 / 2,714 / 11,774
  no repairs: the routed database's wires   344 / 325 / 933           5 / 0 / 195, and 0 overflow
    removed and routed again                                            at the end, in 7 min
  repairs without hold repair               3,556 / 3,232 / 18,588    (stopped)
    (249 cells added, 534 resized)
  all repairs, layer adjustments 0.2, 0.1,  2,031 / 1,821 / 10,770    1,660 / 1,429 / 9,872 (stopped)
    0.05, 0.05 (Metal2 to Metal5)

So the stage's reroute set-up is sound (the unrepaired database routes again
to 0 overflow), pin access is not the cause (the next commit takes it out of the stage
again, since it costs 397 s), and the 648 hold buffers are not the cause
either: the repairs of ``repair_design`` and the setup rounds alone stall the
route. Less derating only lowers the overflow.

What those repairs do to the placement: the legalization after them moved
the 783 new and resized cells (hold repair left out) by 67,908 um in all, up
to 260.6 um each, with every unchanged cell locked. ``repair_design`` puts a
wire buffer on the Steiner tree of a long net, and for the buses that cross
the SRAM block that point lies over an SRAM, so legalization drops the
buffer into the nearest rows, in the channels between the SRAM rows. The
buffers read back from the repaired database bear this out, for example::

  u_buffers/net8760: u_buffer_3_0/u_macro, u_buffer_2_0/u_macro, u_buffers/wire8762 (buf_8) at (986, 676)
  u_buffers/net8683: u_buffer_1_0/u_macro, u_buffer_0_0/u_macro, u_buffers/load_slew8685 (buf_8) at (883, 1202)

Both buffers sit in the channels between SRAM rows (rows at y 393 to 612,
714 to 934, 956 to 1,176 and 1,277 to 1,497 um), and the SRAM block's
channels hold 234 more cells after the repairs than before (4,234 against
4,000, 174 of the new ones repair buffers). Every net of such a buffer now
has to reach a pin inside the channels, beside the SRAM pins, where the
global route of the stage had no tracks to spare. That is the likely cause,
read from these figures; it is not yet proved by a route that converges.

What the next run should try, in this order: keep repair buffers out of the
SRAM block's channels (a placement blockage over the channels for the
repair's legalization, or the repair's buffering of nets that cross the
block done at placement, where the placer can make room); a die at the
specification's 52% utilization, which also gives the repairs room beside the
cells they change.

A probe of the first fix
------------------------

The last probe of run 11 ran the stage's repairs as committed and then
legalized the new and resized cells with a placement blockage over the whole
SRAM block (x 630 to 2,041 um, y 393 to 1,497 um), removed again after the
legalization, before the reroute's global route. With the default
displacement limit two buffers found no place (``u_loop/wire12624`` and
``wire12625``, DPL-0036); with a limit of 3,000 by 600 um the legalization
moved its cells 153,693 um in all, up to 570.2 um each, and the wirelength
estimate grew by 5%. The global route then converged::

  round 10    361 / 339 / 1,170
  round 15    363 / 351 / 589
  round 20    6 / 0 / 9
  final       0 overflow after 25 rounds, wirelength 10,335,218 um

This confirms the cause: the repair's cells inside the SRAM block stall the
reroute. The probe did not time the moved cells, which moved far from the
nets they repair, and did not go on to the detailed route. The stage's fix
still has to keep the repairs valid: legalize outside the SRAM block, repair
setup and hold again on the legalized placement, and legalize again, before
the reroute.
