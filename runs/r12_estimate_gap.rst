Run 12: estimated against extracted wires
=========================================

Run 12 (commit 4b6beff) met setup on the flow's estimates (-0.03 ns at
placement, 0.00 ns after the clock tree) and missed it on its routed,
extracted database. This record measures the gap net by net on the routing
stage's ``5_route.odb``, before the post-route repair, and says where it comes
from.

What was run
------------

``flow/estimate_gap.tcl`` loads a routed database with the slow and fast
libraries of ``flow/config.mk`` and the flow's wire RC (``flow/layer_rc.tcl``),
and reads ``constraints/coconut_btr_func.sdc`` with ``SCAN_ENABLE_FREE`` unset
and the clock tree propagated. It estimates the parasitics, extracts with the
platform's OpenRCX rules (``rcx_patterns.rules``, capacitance scaled 1.12 at
the slow corner as in the sign-off command's timing help, corners and
parasitics) and compares the two pictures. It measures the nets of the 300
worst setup paths of each picture, every net at an SRAM pin and every net
with a slew or capacitance miss after extraction, 6,135 nets in all. For each it
writes the estimated and extracted wire cap and resistance, the platform's
per-layer RC applied to the routed wires, the wire delay and the stage delay
(driver input to latest load), the half-perimeter of the pins, the global
route's and the routed length with length per layer, and where the wire runs.
``crosses`` and ``block`` mean that some or most of the routed length lies in
the SRAM block (the bounding box of the eight buffer SRAMs, x 630.24 to
2,041.49 um, y 393.12 to 1,497.41 um). ``crowd`` means some of it lies beside
the writer (x 400 to 500 um, y 950 to 1,030 um). ``outside`` is the rest.

It ran twice on run 12's ``5_route.odb``, once for each of the flow's two
estimates, on 2 threads and 2 to 3 minutes each::

  GAP_ODB=<results>/5_route.odb GAP_DIR=<build>/r12 \
    openroad -threads 2 -no_splash -exit flow/estimate_gap.tcl
  GAP_ESTIMATE=placement GAP_SPEF=<build>/r12/5_route_extracted.spef \
  GAP_ODB=<results>/5_route.odb GAP_DIR=<build>/r12_placement \
    openroad -threads 2 -no_splash -exit flow/estimate_gap.tcl

The script extracted the database once (75,885 nets, under a minute) and
saved the SPEF, and both runs read it back. ``5_route.odb`` still holds the global route's
guides, so ``estimate_parasitics -global_routing`` works on it. The global
route lengths of ``edge_post[437]``, ``edge_post[178]``, ``u_search/net3632``
and ``u_loop/_00848_`` read the same from ``5_1_grt.odb`` (5,587.2, 5,932.8,
424.8 and 14.4 um). The placement estimate is the one the flow repaired to
at placement and after the clock tree. Run 12 did no repair at global
routing, so the global route's estimate was never used to repair it.

Figures
-------

All figures are from run 12's ``5_route.odb`` (commit 4b6beff), slow corner,
functional constraints.

==============================  =============  ================  =========
figure                          placement      global route      extracted
                                estimate       estimate
==============================  =============  ================  =========
worst setup slack, ns           -0.090         -3.268            -0.707
TNS, ns                         -0.209         -243.986          -27.239
slew misses                     0              1,376             1,939
capacitance misses              32             490               629
==============================  =============  ================  =========

The extracted worst slack and misses repeat the post-route repair stage's
first reading of the same database (-0.707 ns, 1,939 and 629 misses,
``5_4_eco.log``). Its TNS of -31.631 ns differs, since that stage leaves
``scan_en`` free.

Wire cap per group of nets, in fF, and routed length against the pins'
half-perimeter:

=======================================  =========  ==========  =========  ==========  ==========
nets                                     placement  platform    extracted  routed /    routed /
                                         estimate   RC, routed             half-perim  half-perim
                                                                           median      p99
=======================================  =========  ==========  =========  ==========  ==========
on the estimate's worst paths (1,965)    37,913     38,474      39,257     1.04        1.75
at SRAM pins (2,787)                     37,736     50,889      54,581     1.00        2.81
with extracted misses (705)              180,151    306,000     380,880    2.00 (sum)
=======================================  =========  ==========  =========  ==========  ==========

"Platform RC, routed" applies the platform's per-layer values (capacitance
x 1.12) to each net's routed length per layer. The step from the estimate
to it is length and layer. The step from it to the extraction is RC per um.

Extracted RC per um against the platform's values, from a least-squares fit
over 5,731 signal nets (slow corner; the platform value in brackets)::

  Fit of the extraction over 5731 signal nets (cap x 1.12; platform value in brackets):
    Metal2   0.143 fF/um (0.189), 0.44 ohm/um (2.54)
    Metal3   0.211 fF/um (0.205), 0.44 ohm/um (1.54)
    Metal4   0.148 fF/um (0.186), 0.44 ohm/um (0.63)
    Metal5   0.226 fF/um (0.096), 0.44 ohm/um (0.68)
    per pin 1.52 fF, per via 20.12 ohm (platform 2.00)

The medians over nets that run four fifths on one layer read 0.186, 0.229,
0.180 and 0.251 fF/um for Metal2 to Metal5. Both readings put Metal5 at more
than twice the platform's value and the other layers within a quarter of it.
The fitted 20 ohm per via is the tech LEF's via resistance (20 ohm a cut),
and 0.44 ohm/um is near the 0.52 ohm/um of its 0.103 ohm per square on a
0.2 um wire. The placement estimate uses one signal value, 0.194 fF/um at the
slow corner, and the measured nets extract at 0.204 fF/um on average.

Where the extra stage delay sits, placement estimate against extraction,
summed over the measured nets (a sum over nets, not a path figure)::

  outside   2873 nets,   80 at SRAM pins, routed/half-perimeter median 1.05,  407 over 1.5, added   543483 ps in all
  crosses    193 nets,   35 at SRAM pins, routed/half-perimeter median 2.33,  176 over 1.5, added   243768 ps in all
  block      649 nets,  534 at SRAM pins, routed/half-perimeter median 1.01,   80 over 1.5, added   116892 ps in all
  crowd       26 nets,    0 at SRAM pins, routed/half-perimeter median 2.07,   15 over 1.5, added    27766 ps in all

The nets that gain the most, placement estimate against extraction (ps, fF,
um)::

  net                 added   wire  est_c  ext_c   hpwl  routed   block  sram place    layers
  edge_post[437]       3656   1865    290    938   1495    4537    1905     0 crowd    Metal2=781.3,Metal3=2247.0,Metal4=373.5,Metal5=1135.6
  edge_post[178]       3343   1466    294    928   1516    5199       0     0 outside  Metal2=1134.2,Metal3=3439.5,Metal4=152.1,Metal5=473.6
  write_data[17]       3338   1527    217    839   1118    4513     682     0 crosses  Metal2=1390.5,Metal3=2629.0,Metal4=31.0,Metal5=462.6
  desc_rot_q[79]       3334   1711    287    903   1480    4985       0     0 outside  Metal2=1070.5,Metal3=2582.3,Metal4=120.2,Metal5=1212.2

All 20 of that list are buses from the writer to the loop or the buffers
(``edge_post``, ``edge_pre``, ``desc_rot_i``, ``desc_rot_q``,
``write_data``), with a half-perimeter of 1,118 to 1,519 um and 4,079 to
5,526 um of routed wire. The pins of ``edge_post[178]``, for example, are
``u_writer`` flops at x 561 to 576 um and ``u_loop/_21191_/A2`` at x 2,066 um,
all at y 864 to 874 um, straight across the SRAM block.

Diagnosis
---------

The electrical misses come from detours around the SRAM block that the
global route already made and that the placement estimate cannot see. Of the
705 nets that miss slew or capacitance after extraction, 574 have a
half-perimeter of 1 mm or more, 538 are routed over 1.5 times their
half-perimeter, 53 reach an SRAM pin and only 6 are short and direct. Most
are the writer's buses to the loop, whose pins face each other across the
block at the same height. Routed, they run 1.85 m in all against 0.93 m of
half-perimeter, and the global route had 2.12 m for them. The detailed route
never ran longer than the global route on these nets (routed against global
route, median 0.89, at most 1.01). The placement estimate draws them straight
over the SRAMs, at 180 pF in all. Priced at the platform's RC on their routed
length and layers they come to 306 pF, and extracted to 381 pF. So about
two thirds of the gap on them is length and a third is RC per um and pins.
Metal5 extracts at 2.4 times the platform's value and Metal3 at about its
value. The misses sit on cells outside the block (1,678 of the 1,939 slew
misses, 609 of the 629 capacitance misses). Only 86 slew misses are at SRAM
pins and 173 at cells in the block.

The setup miss is a different matter. The worst path is the same in both
pictures (``u_search/handoff`` to ``u_search/divide_step[4]``, -0.090 ns
estimated, -0.707 ns extracted). It runs outside the block through 20 cells,
ten of them ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers with 4 to 8
loads each. Its 20 data nets have 663 fF estimated, 701 fF at the platform's
RC on their routed wires and 765 fF extracted, with 3,558 um routed against
3,001 um of half-perimeter. Their stage delays add 745 ps, of which a
smaller clock skew (launch 2.864 to 2.629 ns, capture 2.552 to 2.464 ns)
gives back about 150 ps. No detour, no SRAM and no long net is involved
here. Fifteen percent more cap on weak drivers is enough. About a third of
it is routed length over the estimate's Steiner tree, and the rest is RC per
um and the pins' own wiring (the fit gives 1.5 fF for each pin, which no
estimate carries).

The nets at SRAM pins extract at 1.45 times their placement estimate in
all (37.7 to 54.6 pF), with a median of 0.89. A few detoured ones carry
the sum (routed over half-perimeter 2.81 at the 99th percentile). Their stage
delay grows by a median of 1 percent and by 65 percent at the 90th
percentile (649 nets whose driver and loads are timed). The crowded area
beside the writer is crossed by 26 of the measured nets with stage figures,
and by 15 of the nets with misses. They are the same buses
(``edge_post[437]``, ``desc_rot_i[74]``, ``desc_rot_i[104]``), whose wires
pass there west of their writer pins on the way round, so the crowding there
is part of the detour.

The global route's estimate is no cure as it stands. It sees the detours
(1,376 slew and 490 capacitance misses) but reads -3.268 ns. Its lengths run
in whole gcells (2.67 m against 2.29 m routed over the measured nets), and
the platform's resistances are 1.4 to 5.8 times the extracted 0.44 ohm/um,
while its 2 ohm vias are a tenth of the LEF's 20 ohm. A repair at global
routing, as ``flow/config.mk`` now sets, would see the detoured buses, but it
would also chase wire resistance that is not there.

These figures point at two fixes. The buses between the writer and the loop
need a path across the block (tracks reserved over the SRAMs or in their
channels, or both ends placed on the same side), or buffering at placement
on their detoured length. The estimate needs the kit's Metal5 capacitance
and the kit's wire and via resistances. Neither was tried here.

What was not measured
---------------------

* ``4_cts.odb`` was not read. The placement estimate was taken on
  ``5_route.odb``, whose netlist adds the global route's antenna diodes and
  the fillers. With the functional constraints it reads -0.090 ns. The flow's
  0.00 ns after the clock tree used the implementation's constraints, which
  leave ``scan_en`` free.
* The functional constraints of the working tree differ from 4b6beff's only
  in the branch that leaves ``scan_en`` free, which is not taken here.
* The constraints are read once, after the first estimate, so the port
  budgets (counted from the tree's mean clock arrival) are the estimate's in
  both pictures.
* Why the global route sent the buses around the block rather than across it
  on Metal5 or through the channels was not read (no congestion map).
* The per-layer RC is a fit over the measured nets, not a reading of the
  rules file. Coupling capacitance is grounded, as in the flow's reading of
  the SPEF.
* The stage delay takes each pin's latest edge and the driver's latest path.
  It does not follow one path, so it is a per-net screen and not a slack
  budget.
* Hold and the fast corner were not compared, and ``6_final.odb`` was not
  used.
* The report's "SRAM net" class (misses on non-SRAM pins of nets that reach
  an SRAM) counted none. That was not cross-checked by hand.
