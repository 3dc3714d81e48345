Run 12: clean rebuild to a whole sign-off run of the repaired database
======================================================================

Run 12 is ``make -k signoff SIGNOFF_ARGS="--record -j 12"`` in a fresh clone
of commit 4b6beff (frozen RTL e15068e), with ``build/`` linked to an empty
folder, on 8 threads and 14 for detailed routing and the post-route repair.
A first start of the same run was lost when its machine stopped during the
post-route repair's second round; the figures below are those of the second
start, which repeated the first one's figures wherever both reached.

Synthesis to detailed routing
-----------------------------

Synthesis, floorplan, placement and the clock tree took 11 minutes on this
machine and gave the same figures as runs 09 and 10:

* placement, slow corner with the corners' wire estimates: setup -0.03 ns,
  TNS -0.12 ns;
* after the clock tree and its repair: setup 0.00 ns, hold +0.05 ns
  (112 hold buffers).

Global routing took 13 minutes, 0 overflow (Metal2 41.9%, Metal3 47.2%), total
wirelength 10,129,615 um. The detailed route took 37 minutes on 14 threads
(18,955 violations after the third pass, 0 at the end), and left 124 nets over
the antenna ratio, which the routing stage leaves to the post-route repair.

Post-route repair
-----------------

Extracted with the kit's rules and the corners' capacitance scaling, the
routed database read the same as run 10's (stage log, ``5_4_eco.log``)::

  ECO routed, extracted:
  worst slack max -0.707
  worst slack min -0.073
  tns max -31.631
  ECO routed, extracted: slew misses 1939, capacitance misses 629

The stage now makes two rounds of repair, legalization outside the SRAM block
and timing of the legalized placement (commits 4f2399d, 0c9e801, 4b6beff).
The SRAM block is the bounding box of the eight buffer SRAMs, x 630.24 to
2,041.49 um and y 393.12 to 1,497.41 um. Setup and hold are the worst over
the slow and fast corners that the stage loads, from the stage log:

==========================================  ========  ========  =======  =============
step                                        setup ns  TNS ns    hold ns  slew / cap
==========================================  ========  ========  =======  =============
routed, extracted                           -0.707    -31.631   -0.073   1,939 / 629
round 1, after ``repair_design``            -0.707    -31.071   -0.238   102 / 28
round 1, after three setup repairs          -0.110    -1.935    -0.238   102 / 28
round 1, after hold and last setup repair   -0.110    -1.935    +0.100   102 / 28
round 1, legalized and timed again          -0.656    -21.075   +0.022   103 / 29
round 2, after setup repairs                -0.057    -0.505    +0.022   103 / 29
round 2, after hold repair                  -0.057    -0.505    +0.100   103 / 29
round 2, legalized and timed again          -0.272    -15.175   +0.072   103 / 29
==========================================  ========  ========  =======  =============

The first legalization moved the round's cells 153,572 um in all, up to
570.2 um each (4,928 nets timed again from placement); the second moved its
cells 1,263.5 um in all, but one of them 374.8 um, and the worst slack fell by
0.215 ns, on ``scan_en`` paths (see below; which move cost it was not read). In all the stage added 1,857 cells, resized 542, moved 471 and
removed 8. The worst endpoint after the setup rounds is a scan-enable pin
(``u_ring_node/ring_out_data[5]`` SCE), which the implementation times free
and sign-off holds at 0 in the func mode.

The reroute's global route
--------------------------

With every signal wire removed, the global route kept a few gcells over at the
clock tree's non-default rule after 25 rounds (``congestion_eco-25.rpt``: 11
gcells, 969 tracks; four of them beside the writer, near x 425 to 496 um,
y 1,000 to 1,022 um, with a usage of about 215 against a capacity of 25, on
clock nets that carry the double width and spacing rule). After its 30 rounds
it dropped that rule on one clock net and then reached 0 overflow::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tree_net_952
  Total          3827476       1157435           30.24%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:11:14

``clock_tree_net_952`` is one of the 1,317 nets that drive clock cells; it
keeps the default width and spacing. The global route of the routing stage
met the same gcells (usage 212 against 23 at round 15) and cleared them
without dropping a rule. Antenna repair at the global route inserted 211, 35
and 14 diodes in three rounds (578, 54 and 14 violations found).

What the setup figures of the stage are made of
-----------------------------------------------

Three probes ran the stage's repairs again from run 12's routed database in a
second build folder, on one thread, while run 12 went on; each repeated the
stage's figures above to the last digit up to the second legalization.

* The path report after the second legalization (slow corner, three paths of
  each path group): the five violating paths it shows all start at the
  ``scan_en`` port, through its fanout tree, into
  scan-enable pins (``u_ring_node/req_wdata[18]`` SCE at -0.272 ns, against a
  ``max_delay`` of 8.68 ns into ``ring_clk`` flops; ``u_arbiter/in_pass[3]`` at
  -0.216 ns). The third endpoint of the clk group, the first whose worst path
  does not start at ``scan_en`` (``u_loop/sel_position[12]`` to
  ``u_loop/s0_samples_i[25]``), meets setup by 0.015 ns; other paths into the
  endpoints that ``scan_en`` leads were not listed. The implementation leaves ``scan_en`` free, so that shift paths get
  hold repair; sign-off holds it at 0 in the func mode and times the shift
  mode at its own period. So the stage's -0.272 ns is a ``scan_en`` figure of
  the implementation's constraints, and the functional paths, as far as
  listed, were met on the stage's estimates.
* A third round of the same repairs (``ECO_PLACE_ROUNDS=3``): its setup repair
  took the worst slack from -0.272 to -0.478 ns, on the same ``scan_en``
  endpoints (``u_ring_node/req_wdata[11]``); the probe was stopped there. A
  third round is no fix while the stage repairs ``scan_en`` paths that
  sign-off does not time in the func mode.
* A last round that only sizes cells (``repair_timing -skip_buffering
  -skip_gate_cloning``, twice): -0.550 ns before its legalization, -0.219 ns
  and TNS -13.233 ns after it (max displacement 64.3 um), again on the
  ``scan_en`` endpoints.

Electrical (a fourth probe, run the same way, that stops after
``repair_design``): after it, on the extracted routed database, the pins
still over the slew limit are mostly the buffer SRAMs' input pins (limit
0.595 ns at the slow corner): ``A_ADDR`` and ``A_DIN`` of
``u_buffer_2_1`` (``A_ADDR[7]`` at 1.716 ns), ``u_buffer_2_0``/``u_buffer_3_0``
and ``u_buffer_0_0``/``u_buffer_1_0``, where one net serves a face-to-face
pair, and a few wire buffers and loop cells on the buses across the block
(``u_buffers/u_buffer_3_1/wire8597`` at 3.526 ns against 2.507 ns). Those pins
lie in the channels between the SRAM rows, and the repair's buffers may not
stand there, so the last stretch of each net stays long.

The reroute's detailed route and antennas
-----------------------------------------

The detailed route of the reroute took 47.5 minutes on 14 threads (59,037
violations after the first pass, 0 at the end). It left 127 nets over the
antenna ratio, against 1 at its global route; five rounds of diodes and
rerouting brought them to 29, 8, 4, 1 and 0, each round's route ending at 0
violations. The stage then extracted the result::

  ECO after the post-route repair:
  worst slack max -1.458
  worst slack min -0.075
  tns max -18.430
  ECO after the post-route repair: slew misses 417, capacitance misses 265

Final stage and sign-off
------------------------

The final stage took 5 minutes. The whole sign-off run took 15 minutes with
``-j 12`` and ended::

  SIGNOFF FAIL coconut_btr (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The checks that did not pass, in the command's words (shortened):

* antenna: ``nothing fails under the pending row coconut_btr:antenna:nets:
  remove the row``. The nets' antenna check passes; the pending row of run 07
  goes.
* slack: setup at the slow corner in the func mode -1.458 ns (72 of 25,876
  endpoints, 8.636 ns in all), worst ``u_search/srch_offset[2]`` to
  ``u_writer/g_buffer[4].pre_sample[5]``; hold -0.067, -0.084 and -0.075 ns at
  the slow, typical and fast corners in both modes (1, 2 and 8 endpoints),
  worst ``u_writer/write_data[9]`` to ``A_DIN[9]`` of
  ``u_buffers/u_buffer_3_1``. Setup at the typical and fast corners and in the
  shift mode passes (+2.789, +3.562 and +6.863 ns).
* electrical: 415 slew and 265 capacitance pins over at the slow corner
  (worst ``u_loop/_21119_/B_N`` 7.325 ns against 2.507 ns;
  ``u_writer/g_buffer[2].post_low[21]`` Q into 1,006 fF against 300 fF), and
  ``clock_gate_hub_0_1_18/X`` drives 9 clock buffers against 8. That net has
  the same nine loads in the routing stage's database: the clock tree stage
  built it so.
* clocks: 4 of 12,625 clock pins over 150 ps of slew at the typical corner
  (253.97 ps at ``u_writer/g_buffer[6].post_low[11]`` CLK). The command's
  clock figures: skew 0.798 ns, mean clk arrival 2.447 ns at the slow corner.
* routing: 15,534 Min Area markers on Metal2, 2,392 on Metal3, 1,167 on
  Metal4, and 11 Metal2 spacing markers (``u_buffers/net8432`` at 1,647.8,
  1,207.7 um).
* drc: 4 of M2.b (Metal2 space or notch, 0.21 um), one of them at the same
  place as the routing check's spacing markers.

Passed: lock, design, bench, size, coverage, structure, equiv, crossings,
placement, gatesim, grid, power (92.17 mW), parasitics, macros, corners,
mutants, exceptions, constrained, sdc, ir (VDD 0.592%, 7.10 mV; VSS 0.384%,
4.61 mV), rtl, lvs, goals.

The project's own checks on the final database (``make final-checks``):

* clock report: FAIL, skew 0.838 ns (limit 0.6) and insertion delay 3.105 ns
  (limit 2.7) at the slow corner, latest sink
  ``u_writer/g_buffer[1].rot_q[2]`` CLK; ``clock_gate_hub_0_1_18_net`` drives
  9 pins against 8. Run 07's final database read 0.475 and 2.627 ns.
* layout check: PASS; utilization 54.3% (cells 1.600 mm2 without 497,236
  fillers and 880 antenna diodes, macros 1.255 mm2, core 5.256 mm2); eight clk
  chains of 1,568 to 1,569 flops (0.06%) and one ring_clk chain of 79.
* scan flush through all nine chains: PASS.
* four-state reset: PASS (601 clk and 105 ring_clk samples, 0 errors).

Diagnosis
---------

The post-route repair, as committed at 4b6beff, leaves a worse database than
run 07's, which had no such stage (-1.145 ns, routing and drc clean, clock
skew 0.475 ns):

1. Minimum-area patches are missing from the stage's saved routes. The
   router's checker (``drt::check_drc``) over the window x 10 to 40 um,
   y 260 to 390 um finds 584 markers in ``5_4_eco.odb`` and in
   ``6_final.odb``, and none in the routing stage's ``5_route.odb``; the
   stage's own detailed routes each reported 0 violations. Where they are lost
   (the stage's repeated detailed routes in one session, or its global route
   in the same session) is not yet known. The steps that follow the route do
   not lose them: on ``5_route.odb`` the same window reads 0 markers after
   ``remove_fillers``, ``filler_placement``, ``global_connect`` and
   ``extract_parasitics`` in turn (probe, one session). On the flow's small
   example design for this kit, a detailed route, antenna repair and a second
   detailed route, then every signal wire removed and a global and detailed
   route again in the same session, the router's checker found 0 markers
   after each step: the loss does not show at that size. A detailed
   route of ``5_4_eco.odb`` in a session of its own, to see whether the router
   would restore them, stopped while reading the saved wires, as in run 08::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2824.8, 908.04) end=(2834.4, 908.88), layer Metal3 on net sym_slot[4]
     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2736, 1614.48) end=(2834.4, 1614.9), layer Metal3 on net mon_out[2]

   six such wires in all, each on a port net at the east edge: the router
   cannot read back the saved routes of those nets, so it cannot be run again
   on the saved database to mend it.
2. The reroute detours wires and clock nets around the crowded gcells beside
   the writer (x 400 to 500 um, y 950 to 1,030 um), where its global route
   kept four gcells at about 215 against 25 until it dropped the clock rule on
   one net. The worst setup path runs through exactly there: ``_2298_``
   (nand3_1) at 412.8, 1,020.6 um, the hold cell ``hold13928`` at 491.0,
   952.6 um, and the flop at 591.4, 1,175.6 um (moved 172 um by the stage's
   legalization after a resize), with 173 and 179 fF of wire. The latest clock
   sink is in the same area.
3. The repair's setup figures (the stage's -0.272 ns) were ``scan_en`` paths;
   the worst functional endpoint listed met on estimates (+0.015 ns), and
   after the reroute sign-off reads -1.458 ns. Its hold figure (+0.100 ns) rested on the same
   estimates.

So the stage's cure (legalization outside the SRAM block, then a whole
reroute) moves the damage elsewhere: the reroute changes every net's route,
not only the repaired ones, and its estimates do not foresee the detours. What
the next run should try: keep the routing stage's wires for every net the
repair does not touch, with the repairs confined to where they can be routed
(the ECO notes of the sign-off command's closing help describe a round that
destroys only the changed nets' wires); find where the patches are lost before
any further reroute; and do the buffering of the buses across the SRAM block
at placement, where the placer can make room, since that is where the
electrical misses sit.

A probe of a repair that keeps wires
------------------------------------

The next step named above was probed once on run 12's databases, in a second
build folder: ``5_4_eco_repaired.odb`` (the stage's repaired and legalized
database, which still holds the routing stage's wires) with the wires removed
from every net that is new, has another pin count than when routed, or has a
new, resized or moved cell (5,111 nets), from every port net, and then a
global route and a detailed route of the rest in one session.

* With the SRAM pins' nets kept, the router stopped while reading them, 42
  nets in all, every one ending on an SRAM pin::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(652.635, 612.78) end=(652.8, 613.2), layer Metal2 on net net29
    Error: incr.tcl, 35 DRT-1010

* With the wires of the 3,037 SRAM pin nets removed too (8,502 nets in all),
  the global route took 70 s, but the detailed route read 1,098,088
  violations after its first pass and still 1,070,980 at 70% of the second,
  against 59,037 and 22,877 for the stage's route from nothing. The probe was
  stopped there.

A second start of the same probe ran the router for two passes only
(1,098,088 and 1,045,850 violations) to write its report. The report holds
exactly 10,000 markers of each of three kinds (it seems to stop there): shorts, Min Area and
Metal spacing, mostly on Metal2 (16,356 of the 30,004 kept) and Metal3
(10,720). The router's checker over the window of the first diagnosis
(x 10 to 40 um, y 260 to 390 um) then read 390 markers: 191 Min Area, 181
shorts and 18 spacing, the shorts Metal2 and Metal3 via-sized squares between
a routed net and its neighbours (``fanout_tree_net_4389`` against six others
along y 282.14 um).

So keeping wires, as tried here, does not route in the time a route from
nothing takes. Run 08 saw the same: 489,080 violations two thirds into the
first pass. Whether the kept wires read back whole was not checked.
