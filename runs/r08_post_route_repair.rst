Run 08: post-route repair on run 07's routed database
=====================================================

Run 08 develops the post-route repair stage (``flow/eco.tcl``, ``make eco``)
on the routed database of run 07 (``5_route.odb``, frozen RTL e15068e), on 8
threads.

Why the routed database missed setup by 1.145 ns
------------------------------------------------

Run 07 repaired timing last at global routing, to -0.030 ns, and missed setup
by 1.145 ns at sign-off. The sign-off command extracts the layout with the
kit's OpenRCX rules and writes one SPEF a corner; the three differ only in
their capacitance unit::

  fast_1p32V_m40C.spef   *C_UNIT 0.88 PF
  slow_1p08V_125C.spef   *C_UNIT 1.12 PF
  typ_1p20V_25C.spef     *C_UNIT 1 PF

The slow corner is timed at maximum RC and the fast corner at minimum RC (the
sign-off command's timing help, corners and parasitics). The flow's own
extraction (``6_final.spef``) and its estimates were nominal. Extracted in the
repair stage and scaled the same way, run 07's routed database read exactly
the sign-off figures; at nominal RC it read far less::

  ECO routed, extracted (nominal RC):        worst slack max -0.474, tns max -1.179
  ECO routed, extracted (1.12 / 0.88):       worst slack max -1.145, worst slack min 0.004,
                                             tns max -12.742, slew misses 1596, capacitance misses 592

So about 0.67 ns of the miss comes from the corner's capacitance scaling and
about 0.44 ns from the difference between estimated and routed wires. Two
fixes follow: the flow's estimates take the same scaling from placement on
(``flow/layer_rc.tcl``, commit fcf0b21), and the routed database gets a repair
round on its extracted parasitics.

Repairs on the extracted database
---------------------------------

With the extracted, scaled parasitics read for every net and the changed nets
estimated, the repairs gave (slow corner setup, worst hold over both
corners)::

  after repair_design      setup -2.418 ns, hold -0.117 ns, 2 slew and 18 capacitance misses
                           (449 resized, 308 buffers in 610 nets)
  after setup repair       setup -0.448 ns on one endpoint (RSZ-0062: unable to repair all)
  after hold repair        hold +0.100 ns (margin 0.1 ns)

The buffers that ``repair_design`` puts on the long nets first cost setup,
which the setup repair then wins back. It stopped at -0.448 ns on
``u_search/square_input[10]``, the squarer input of the preamble search (the
worst path of run 07's sign-off too: a control register's fanout, a 13-bit
absolute value and a long wire to the register). A second ``repair_timing``
call from there reached +0.071 ns, so the stage now repeats the setup repair
up to three times (commit 4c1794b).

Routing the repaired design again
---------------------------------

The first version removed and rerouted only the wires of the nets whose pins
had changed or moved (4,845 nets), with an incremental global route. The
detailed router stopped in its first pass::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(646.685, 612.78) end=(642.72, 613.2),
                   layer Metal2 on net net97
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2784.96, 1629.6) end=(2834.4, 1630.86),
                   layer Metal3 on net mon_out[10]

on 16 nets that the repair had not touched. Their wires in ``5_route.odb``
are orthogonal; each has a path that ends on a port or an SRAM pin with an
extension of 0, and the router reads that end back as a skewed segment to the
start of the next path (3,145 nets of run 07 have such an end). With those
nets' wires removed as well (8,090 nets in all), the router ran, but its first
pass stood at 251,398 violations at 30% and 489,080 at 60%, against 37,416 at
the end of the first pass of run 07's route from nothing. That route was
stopped.

The stage now removes every signal wire after the repairs and routes the
design again from a fresh global route, with the settings of the global
routing and routing stages. Since that route is followed by the antenna
rounds, the routing stage no longer runs its own (commit c340b9e): in run 07
they took 1 h 32 min.

How far the whole reroute got
-----------------------------

With every signal wire removed after the repairs, the global route converged
(0 overflow after 11 congestion iterations) and the detailed router's first
pass ran like run 07's route from nothing (about 20,000 violations at 70% of
the first pass). The machine stopped there; no antenna round, fill,
extraction or sign-off of run 08's database ran, and its build is lost. The
stage as committed in 7f7a822 runs whole for the first time in run 10.

Run 09: clean rebuild at c340b9e
--------------------------------

A fresh clone at c340b9e, built with ``make signoff`` into an empty build
folder, got as far as global routing before the same stop:

* synthesis and floorplan gave the same netlist and floorplan as run 07;
* placement: slow-corner setup -0.03 ns, TNS -0.12 ns, now with the
  corner-scaled wire estimates;
* clock tree and its repair: setup 0.00 ns, hold +0.05 ns;
* global routing with the Metal3 adjustment at 0.2: 0 overflow (at 0.25 an
  earlier try ended with 2); its ``repair_design`` took 21 minutes and added
  759 buffers.

Nothing after global routing ran; its figures are from the stage logs that
were read while it ran, and that build is lost too.
