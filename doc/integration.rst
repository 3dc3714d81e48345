Coconut-BTR integration notes
=============================

Coconut-BTR recovers symbol timing for four burst carriers of the DVB-RCS2
return link. It takes the channelizer's carrier-interleaved 8-bit I/Q samples
on the west edge, one per cycle of the 115.2 MHz core clock ``clk``, and
delivers indexed symbols to the demapper over valid/ready on the east edge. A
129-bit spectrum-monitor bus passes through the block on the same clock, and
configuration arrives over a byte-wide register ring on its own asynchronous
clock ``ring_clk``. The block is one flat level, ``coconut_btr``, on IHP
SG13G2. Without fill, the netlist of run 22 holds 77,956 instances: 76,895
cells, 1,052 antenna diodes and nine SRAM macros (revision B's, run 22b,
holds 77,974).

The behaviour at the ports is defined in the Coconut-BTR interface and the
Coconut-BTR specification, and these notes add what the chip has to provide.
Figures are marked with the run that measured them. Release 1.0 hands over
the layouts of run 22 and run 22b on the 2,895 x 1,930 um die. Run 22 is the
base revision (the post-route stage, final stage and a whole sign-off run on
run 21's routed database), and run 22b is revision B, an ECO on run 22's
database. Both sign-off runs end with SIGNOFF PASS, with setup slack
+0.101 ns and hold slack +0.083 ns, the worst over both modes and all three
corners, and no electrical or antenna miss. Run 23, a whole ``make signoff``
from a clean clone, repeated run 22's figures and signed off revision B
again. The README lists every open item. Figures marked run 12 were measured
on the earlier 2,835 x 1,890 um die.

Revisions
---------

Two revisions are handed over, because the chip's top-level floorplan
revision B still awaits approval. Revision B is an ECO on the routed base
database with the same RTL. Its clock tree is frozen, the SRAMs and every
other pin stay in place, and at most 4% of the instances are added or moved.
In run 22b the ECO added 2 instances and moved 258 (0.33%), and changed no
clock buffer.

=======================  ===============================  ===================================
item                     base                             revision B
=======================  ===============================  ===================================
``mon_out`` pins         east edge, northern 300 um,      eastern half of the north edge,
                         Metal3                           same bit order
``smp_*`` input budget   3.3 ns                           4.2 ns
``sym_*`` output budget  3.3 ns                           4.4 ns
everything else          as listed below                  as the base
=======================  ===============================  ===================================

Use each revision's own views. The pin list of revision B gives the new
``mon_out`` positions, and its list of changed instances names every
instance that the ECO added, moved, resized or removed, matched by name
against the base. In run 22b that list holds 18 added instances (the ECO's 2
buffers and the 16 antenna diodes of its antenna rounds) and 258 moved ones.

Hand-off views
--------------

``make handoff`` writes the views of the base into ``build/handoff/base/``,
and ``make handoff-b`` writes those of revision B into ``build/handoff/B/``.
Each is built from that revision's final database and the parasitics of its
sign-off run, and ``manifest.txt`` records the sources and a checksum of every
file. ``make handoff-check`` loads them as an integrator would, as the run
record Hand-off views on run 12's database describes in its section On run
22's database.

==================================  ==============================================================
file                                contents
==================================  ==============================================================
``coconut_btr.odb``, ``.gds``       routed database and GDS, SRAM layouts merged
``coconut_btr.lef``                 abstract: pins on their layers with their antenna data, every
                                    layer from Metal1 to TopMetal1 blocked outside the pins
``coconut_btr.v``                   netlist without supply pins, filler cells left out
``coconut_btr.pg.v``                the same netlist with supply pins
``coconut_btr_MODE_CORNER.lib``     timing view, one per mode (``func``, ``shift``) and corner
``coconut_btr_CORNER.spef``         parasitics of the sign-off extraction, one per corner
``coconut_btr_MODE_CORNER.sdc``     standalone constraints, one per mode and corner
``coconut_btr_pins.csv``            every pin with its edge, order along the edge, layer and
                                    position
``coconut_btr_scan_chains.txt``     scan chains in shift order, with the settings that shift needs
``view_accuracy*.csv``              the timing views' port slacks against the netlist's, at the
                                    two conditions
``changed_instances.csv``           revision B only: changed instances against the base
==================================  ==============================================================

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast``
(1.32 V, -40 C, SRAMs at -55 C). The SPEF files are the sign-off command's own
extraction with the kit's OpenRCX rules. They carry the corner scaling of the
capacitance in their ``*C_UNIT`` line (1.12 pF at the slow, 1 pF at the
typical and 0.88 pF at the fast corner), so your reader must honour that unit.

Each timing view is written by OpenSTA's ``write_timing_model`` in a session
with that corner's Liberty files and parasitics alone, from the standalone
constraints of its mode without their driving cells, so that no port driver
is counted into the arcs. The timer leaves the constraints' 5% on-chip
variation out of the views and gives each input a single setup and a single
hold value at an input slew of its own. Raw views therefore read more slack
at the inputs than the netlist with its parasitics: up to 0.254 ns for setup
and 0.125 ns for hold in run 12, and at the slow corner a median of 0.15 ns
for setup and 0.17 ns for hold on run 24's globally routed database, close to
what the variation inside the block costs each path (0.16 ns, measured by
timing the netlist with and without the derates). Their outputs were off by
-0.07 to +0.05 ns.

The views are therefore set against the netlist. Each raw view is timed under
a top that holds one block, with the standalone constraints of its mode and
corner, beside the netlist with its parasitics and the same constraints, at
two conditions: the constraints' own (``sg13g2_buf_4`` at every input, 20 fF
at every output) and a weaker one (``sg13g2_buf_1`` at every data input, 60 fF
at every output). Each input's setup and hold values are moved by the larger
of their two differences, so that they lie on the safe side at both. Each
output's delay tables are moved by the mean of its setup and hold
differences, linearly in the load between the two conditions, because one
arc serves both. ``make handoff-check`` then times every view again at both
conditions and fails where a port reads more than 20 ps better than the
netlist. ``view_accuracy.csv`` gives, for each mode, corner, direction and
side, the worst slack of the netlist and of the view and the most that a
view reads better or worse than the netlist.

The views stay on the safe side for drivers between ``sg13g2_buf_1`` and
``sg13g2_buf_4`` and loads up to 60 fF. At the constraints' own condition an
input can read up to about 0.1 ns less setup slack than the netlist (0.103 ns
at the slow corner, ``smp_q[0]``, on the final databases of both revisions
in run 24 with sign-off's extraction). The clock pins are
driven by ``sg13g2_buf_4`` at both conditions, so drive ``clk`` and
``ring_clk`` at least that strongly. Apply your own derates to the views'
delay arcs as to any cell: the check times the top with the constraints' 5%
derate.

The abstract gives every signal pin the gate and diffusion area that its net
reaches inside the block (``ANTENNAGATEAREA``, and ``ANTENNADIFFAREA`` where a
driver or an antenna diode is on the net) and the net's metal and cut area on
each layer inside the block (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``), as ``flow/lef_antenna.py`` writes them from the
final database. Your router can then check the antenna ratio of each net
that crosses the block's edge with the block's share included, and needs no
diode at the edge unless that check asks for one.

The standalone constraints source no file. Each is the sign-off constraints of
its mode as the timer resolved them on the final database, with every port
delay written as a plain number that counts from the clock edge at the
block's ``clk`` or ``ring_clk`` pin. Read with the netlist and the same
corner's SPEF, they gave exactly the sign-off slack of run 12 in both modes
at all three corners. On the databases of runs 22 and 22b they repeat
sign-off's worst setup slack of +0.101 ns (func mode, slow corner) and worst
hold slack of +0.083 ns (fast corner).

Pins
----

=======================  ==================================  ======  =========  ====================
edge                     ports                               pins    layer      span
=======================  ==================================  ======  =========  ====================
west                     ``smp_*``                           20      Metal3     y 906.8 to 1,020.6
west                     ``mon_in``                          129     Metal3     y 1,650.6 to 1,908.9
east                     ``sym_*``                           42      Metal3     y 905.1 to 1,022.3
east (base)              ``mon_out``                         129     Metal3     y 1,650.6 to 1,908.9
north (revision B)       ``mon_out``                         129     Metal2     x 2,566.6 to 2,873.8
south                    ``clk``, ``rst_n``                  2       Metal2     x 1,390.6, 1,400.6
south                    ``ring_*``                          20      Metal2     x 1,459.7 to 1,611.8
south                    ``scan_*``, ``test_mode``           20      Metal2     x 1,659.8 to 1,811.5
=======================  ==================================  ======  =========  ====================

Positions are pin centres in um from the die's lower left corner, as the
floorplan places them (the same in runs 20 to 23), and for revision B's
``mon_out`` pins as its ECO placed them in run 22b. The die is 2,895 x
1,930 um. Bit 0 of each bus lies at the south or west end of its span, in
both revisions. The pin list gives each pin's exact place.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other. Each is a port of
its own at the south edge, and the block's tree starts there. Paths between
the two clocks are bounded by one ``clk`` period without clock latency, and
their hold checks are dropped, because they run only through the ring's
four-phase handshake and its two-flop synchronizers.

==========  ========================  ==============  ==================
clock       period                    in shift mode   tree
==========  ========================  ==============  ==================
clk         8.68 ns (115.2 MHz)       40 ns           12,563 sinks
ring_clk    50 ns (20 MHz)            40 ns           79 sinks
==========  ========================  ==============  ==================

The insertion delay counts from the clock pin to each sink, the SRAM clock
pins included, with late arrivals and the 5% derate, on the final database
of run 22 with its sign-off run's extraction. Revision B's tree is the same,
and its clock report in run 22b read the same skew and insertion delay on its
own extraction. Run 23 repeated run 22's clock figures. The limits apply at
the slow corner: skew 0.6 ns and insertion delay 2.7 ns. Run 22 meets skew by
0.071 ns and insertion delay by 0.037 ns. The SRAM clock pins are hung
0.15 ns ahead of the registers that capture their read data.

==========  ======  =========  =========  =========  =========  ===================
clock       corner  earliest   mean       latest     skew       SRAM clock pins
            run 22
==========  ======  =========  =========  =========  =========  ===================
clk         slow    2.133 ns   2.386 ns   2.663 ns   0.529 ns   2.227 to 2.636 ns
clk         fast    0.984 ns   1.105 ns   1.283 ns   0.299 ns   1.014 to 1.243 ns
ring_clk    slow    0.572 ns   0.596 ns   0.617 ns   0.045 ns
ring_clk    fast    0.225 ns   0.244 ns   0.262 ns   0.038 ns
==========  ======  =========  =========  =========  =========  ===================

The port budgets count from the mean arrival that sign-off measures, midway
between early and late at each register. No release run recorded that mean.
The standalone constraints turn each budget into a plain delay for each corner,
as described under Port budgets. The timing views give the latency between
the clock pin and the registers as their clock tree arcs, so that the chip's
tree can allow for it.

Port budgets
------------

A budget is the part of the clock period that lies outside the block,
counted from the mean clock arrival at the block's registers. An input
budget is the latest arrival of the input after the clock edge, and an
output budget is the time that the receiver needs before the next edge.
Every minimum delay is 0. Every input is assumed to be driven by an
``sg13g2_buf_4`` and every output to drive 20 fF. The table gives the func
mode.

=================================================================  ====  ============  ============  ============
ports                                                              dir   clock         base          revision B
=================================================================  ====  ============  ============  ============
``smp_valid``, ``smp_sof``, ``smp_carrier``, ``smp_i``, ``smp_q``  in    ``clk``       3.3 ns        4.2 ns
``sym_ready``                                                      in    ``clk``       3.3 ns        3.3 ns
``sym_*`` outputs                                                  out   ``clk``       3.3 ns        4.4 ns
``mon_in``                                                         in    ``clk``       3.8 ns        3.8 ns
``mon_out``                                                        out   ``clk``       3.8 ns        3.8 ns
``ring_in_valid``, ``ring_in_data``                                in    ``ring_clk``  20 ns         20 ns
``ring_out_valid``, ``ring_out_data``                              out   ``ring_clk``  20 ns         20 ns
``scan_in[7:0]``, ``scan_out[7:0]``                                both  ``clk``       3.47 ns       3.47 ns
``scan_in[8]``, ``scan_out[8]``                                    both  ``ring_clk``  20 ns         20 ns
``rst_n``, ``ring_rst_n``                                          in    none          asynchronous  asynchronous
``scan_en``, ``test_mode``                                         in    none          held at 0     held at 0
=================================================================  ====  ============  ============  ============

The standalone constraints write each budget as a delay from the clock edge
at the block's clock pin. In run 12, on the earlier outline, a 3.3 ns input
budget read 5.870 ns at the slow corner, since the register nearest the mean
arrival was clocked 2.570 ns late there. The release's delays were not
recorded, so read them from the standalone constraints of your revision and
corner.

In the shift mode every data port has 16 ns, 40% of the 40 ns shift period.
The scan ports' figures in the func mode are 40% of their clock's period.
Every data port is registered at the pin with no logic before the flop,
except ``sym_ready``, which also selects hold or load in the ``sym_*`` output
registers (Coconut-BTR specification, Physical design, section Timing
budgets).

Resets and the first transfers
------------------------------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. Either can be asserted alone at any
time. A domain leaves reset at the second rising edge of its clock after its
reset pin rises, and its registers first load at the third (Coconut-BTR
specification, section Clocks, resets and test).

==================  ==========================================================================
reset               effect alone
==================  ==========================================================================
``rst_n``           Every ``clk`` register returns to its reset value: coefficients and gains
                    to their defaults, carriers disabled, drop counters 0, bursts in flight
                    discarded, ``sym_valid`` and ``mon_out`` 0. Reset does not clear the slot
                    table, but an ``rst_n`` during a slot-table access (an entry read at a
                    slot start, a result write-back or a ring access) can leave any entry
                    undefined. While the domain is in reset, samples are dropped and the ring
                    node answers every request with an error response.
``ring_rst_n``      The ring node is cleared. A frame in progress is lost without a response,
                    and ``ring_out_valid`` is 0. A request already handed to the ``clk``
                    domain is performed at most once, and the ``clk`` domain runs on.
==================  ==========================================================================

==================  ==========================================================================
port                first transfer after its domain's reset
==================  ==========================================================================
``smp_*``           The sample at the third rising ``clk`` edge after ``rst_n`` rises is
                    taken. A carrier starts no burst until its first ``smp_sof``, and every
                    carrier is disabled until the ring enables it.
``sym_*``           ``sym_valid`` stays 0 until the backward pass of a burst delivers its first
                    symbol. ``sym_ready`` has no effect while ``sym_valid`` is 0.
``mon_in``          Sampled from the third edge on. ``mon_out`` shows that sample from the
                    fourth edge and is 0 before.
``ring_in_*``       The node decodes the first frame that starts after it has left reset and
                    has seen ``ring_in_valid`` low. A frame already running is neither decoded
                    nor forwarded, and gets no response.
ring to ``clk``     An access sent right after ``rst_n`` is released gets an error response or
                    a normal one. It is performed at most once, and a normal response means
                    that it was performed. A request whose last byte arrives three
                    ``ring_clk`` cycles or more after ``rst_n`` rises gets a normal response.
==================  ==========================================================================

Reset does not clear the slot table, but an ``rst_n`` during a slot-table
access (an entry read at a slot start, a result write-back or a ring access)
can leave any entry undefined, so your software must write every entry of a
carrier again before it enables that carrier after ``rst_n`` (Coconut-BTR
interface, section Registers).

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``, one byte a cycle. A frame
is one unbroken run of ``ring_in_valid``, and frames are separated by at
least one idle cycle. Requests and responses have seven bytes.

=====  ==========================================================================
byte   contents
=====  ==========================================================================
0      header: bits 7:6 type, bits 5:4 zero, bits 3:0 hop count
1, 2   register address, high byte first
3..6   data, most significant byte first
=====  ==========================================================================

======  ==========================================================================
type    frame
======  ==========================================================================
0       read request (data bytes ignored)
1       write request
2       response: the address and the data read, or the request's data for a
        write (all 32 bits, also for a coefficient, which keeps 10)
3       error response: the address and zero data
======  ==========================================================================

A node takes a request whose hop count is 0 and does not forward it. It
forwards every other frame one ``ring_clk`` cycle later, with a request's hop
count reduced by one and a response unchanged. Its response starts within 20
ring cycles of the request's last byte. An access fails, with an error
response, when the address is not mapped, when a read-only register is
written or when the ``clk`` domain is in reset. A request of another length
than seven bytes is discarded without a response. The controller must wait
for the response before it sends the next frame. The register map is in the
Coconut-BTR interface, section Registers.

Supplies and IR drop
--------------------

The block has one supply, VDD and VSS, with no second domain. Its supply pins
are the vertical TopMetal1 stripes of its grid. TopMetal2 belongs to the chip,
and the block has no shape on it.

=====  =========  ==========  ======  ========  ===========================
pin    layer      direction   width   stripes   x of the first and last
=====  =========  ==========  ======  ========  ===========================
VDD    TopMetal1  vertical    4 um    29        30.08 and 2,830.08 um
VSS    TopMetal1  vertical    4 um    29        80.08 and 2,880.08 um
=====  =========  ==========  ======  ========  ===========================

Each rail's stripes are 100 um apart, and the VSS stripes lie 50 um east of
the VDD stripes. Each stripe runs the height of the core, which spans y 11.34
to 1,916.46 um, and the abstract gives its exact shape. Join the stripes from
your TopMetal2 straps with TopVia2 where the straps cross them. The sign-off
analysis feeds the block only at those crossings: one VDD and one VSS strap
every 100 um, running east-west, the VDD straps 25 um and the VSS straps
75 um above the core's lower edge. That gives 551 feed points a rail, on every
stripe, from y 36.34 to 1,836.34 um on VDD and from y 86.34 to 1,886.34 um on
VSS. Your straps must cross the stripes at least that densely.

The requirements allow a static IR drop of 3% of the supply on each rail,
shared between the levels because their drops add. The block takes 1% of it,
counted from those feed points to every cell and macro, and both revisions'
sign-off configurations hold it to that 1%. That leaves 2% to the chip: the
drop in your straps and pads, up to the feed points, must fit in it.
Sign-off's IR-drop check at 1%, in the whole sign-off runs of run 33
(release 1.0.2, SIGNOFF PASS in both revisions), gave a worst drop of
2.57 mV (0.214%) on VDD and 1.16 mV (0.097%) on VSS, at 90.85 mW on the base
and 91.30 mW on revision B (typical corner, sign-off workload) with these
feed points, as run 31 gave for release 1.0.1.

SRAM ties
---------

The nine SRAMs are the kit's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (eight burst
buffers) and ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (slot table). Their wrappers
tie the test and delay pins inside the block, so none of them reaches a port.

=================================  ==============================  ==============================
pins                               two-port buffers                single-port slot table
=================================  ==============================  ==============================
``A_DLY``, ``B_DLY``               1, as the datasheet asks        ``A_DLY`` 1
``A_BIST_*``, ``B_BIST_*``         0 (clock, enables, address,     ``A_BIST_*`` 0
                                   data and mask)
bit mask ``A_BM``, ``B_BM``        all 1                           driven: a result write-back
                                                                   writes bits 31:20 only
port A                             write only, ``A_REN`` 0,        read and write
                                   ``A_DOUT`` unused
port B                             read only, ``B_WEN`` 0,         none
                                   ``B_DIN`` 0
=================================  ==============================  ==============================

Because the BIST ports are tied off, the memories cannot be tested from the
chip. Memory test is out of scope for this block.

Scan and test mode
------------------

The block has full scan with nine chains, stitched by location after global
placement. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. A buffer
drives each ``scan_out`` and an ``sg13g2_buf_1`` takes each ``scan_in`` at its
pin. No chain crosses a clock domain, so there are no lockup latches, and no
chain inverts its data. Every scan flip-flop shifts on the rising edge.

=======  ============  ================  ====================
chain    clock         flops             port budget, func
=======  ============  ================  ====================
0 to 7   ``clk``       1,568 or 1,569    3.47 ns
8        ``ring_clk``  79                20 ns
=======  ============  ================  ====================

The flop counts are those of run 24's final databases of both revisions;
the chains were built the same way in runs 21 to 23.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets at 1, and
run ``clk`` and ``ring_clk`` at 25 MHz at most. ``scan_en`` is also the test
enable of every clock gate, so every register is clocked while it is high.
``test_mode`` takes ``rst_n`` and ``ring_rst_n`` to the flops directly,
around the reset synchronizers, so keep it at 1 through capture as well to
control the resets from the tester. In the func mode hold both at 0.
``scan_out`` has no meaning outside the shift mode and can be unknown after a
reset.

``coconut_btr_scan_chains.txt`` describes the chains of each revision as its
final database holds them: each chain's ``scan_in`` and ``scan_out`` port, its
clock and edge, its length, and its flip-flops in shift order from
``scan_in`` to ``scan_out``, with the shift settings above.
``scripts/scan_chains.py`` writes it by tracing the database's connectivity.
``make handoff-check`` compares it with the scan flush's own trace of the
hand-off netlist and, in simulation, reads every flip-flop's state after
shifting a pattern that gives each chain position its own code, so that a
swapped, missing or extra flip-flop fails the check. No test patterns are
handed over.

What was not checked
--------------------

* Both revisions are signed off by their sign-off runs on run 22's
  databases (runs 22 and 22b), and runs 23 and 24 signed both off again from
  an empty build folder with the same figures. The kit's extra DRC rules and
  density were not run.
* Both revisions' views were built, loaded and checked against their
  netlists on run 24's final databases (the run record Hand-off fixes on a
  rebuild of release 1.0). They were not used in a chip-level run.
* The timing views were set and checked at two driving and load conditions
  (above). Flat timing of a chip with this block was not run.
* The netlist with supply pins links in OpenROAD, with a warning for every
  supply connection, because the kit's Liberty has no supply pins. It was not
  simulated or compared by LVS outside the sign-off run.
* No ATPG was run. The chains were flushed on the final databases of runs 22,
  22b, 24 and 24b (all nine pass), and their description was checked against
  the flush on run 24's final databases of both revisions.
