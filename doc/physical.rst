Physical design
---------------

The layout follows the data flow from west to east. Samples enter on the west
edge into a column that holds the input registers, the matched filter and the
buffer writer. The eight burst buffers fill the centre in four rows, with the
write and read buses in two channels between them. The Farrow bank, the timing
loop and the symbol output fill the east column next to the symbol pins. A
north band holds the preamble search and the pass-through, and a south band
holds the slot table, the control logic, the ring node and the test pins. A CI
script holds the placed design to this plan (utilization, keep-outs, pin sides,
macro orientation, scan chains and routing layers).

Figures marked as estimates have not yet been measured by the flow.

Die and core
~~~~~~~~~~~~

The die outline is a 1.5:1 rectangle with its long side east-west, and the
utilization is the area of standard cells and macros over the core area, at
52% within one point on the final routed database, with fill cells left out
and antenna diodes counted. The placed design reads lower, since the tree, the
repairs and the diodes come later, so CI holds the placed design to 52% within
four points. The plan estimated 31,000 cells in 0.85 mm2. The design as built holds
about 58,300 logic cells, and the routed design of run 12 holds 1.600 mm2 of
standard cells after scan, the tree, timing repair and antenna diodes (fill
left out).

==========================================  ====================  ===========================================
item                                        area                  derivation
==========================================  ====================  ===========================================
eight buffer macros                         1.205 mm2             8 x 685.49 x 219.77 um
slot-table macro                            0.049 mm2             416.64 x 118.78 um
standard cells, routed (run 12)             1.600 mm2             measured
core at 52%                                 5.49 mm2              (1.255 + 1.600) / 0.52
==========================================  ====================  ===========================================

The buffer macro is ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and the slot-table
macro ``RM_IHPSG13_1P_256x32_c2_bm_bist``.

The die is 2,895 x 1,930 um (5.587 mm2, 1.50:1). The core is inset by 10.1 um
on the west and east, 11.3 um on the south and 13.5 um on the north and holds 5,989 sites of 0.48 um and 504 rows of 3.78 um,
2,874.72 x 1,905.12 um (5.477 mm2). With run 12's cells that is 52.1%.
Earlier runs used a die of 2,835 x 1,890 um, sized for 1.5 mm2 of cells,
which the routed design filled to 54.3%.

Regions
~~~~~~~

==============  ==================  =====================================================  ===========
region          size (um)           contents                                               cells (run 13)
==============  ==================  =====================================================  ===========
west column     620 x 1,165         input registers, matched filter, buffer writer          16,140
north band      1,857 x 370         preamble search in the western two-thirds               8,602
centre block    1,531 x 1,165       eight buffer macros, channels A and B, spine
east column     723 x 1,619         Farrow bank, timing loop, symbol output, from the       27,066
                                    south edge to the monitor pins
south band      2,151 x 370         slot-table macro, sequencer, arbiter, ring node,        5,571
                                    configuration, test pins
revision B      1,377 x 100         strip along the eastern half of the north edge,
                                    held to 30% density
==============  ==================  =====================================================  ===========

Cell counts are the synthesized instances of each unit that its guide holds
during global placement. Repair, tree and tie cells come on top. The west
column would be over-full with the preamble search as well, so the search sits
in the western two-thirds of the north band, next to the matched filter that
feeds it. The first pass-through register sits at the ``mon_in`` pins and the
second at the ``mon_out`` pins in the north-east.

The east column takes the eastern ends of both bands. Its units fill 45% of its
free area at the start of global placement (run 15), before repair cells.
Above the centre block, the part of the north band east of the preamble search
(x 1,927 to 2,161 um) and the corner east of it belong to no guide and hold
the second pass-through register and the pin buffers of the monitor outputs. Within the centre
block's height alone it held 28,900 cells at about 70% local density in run
12, while the south-east band and most of the north-east stayed nearly empty.
Revision B needs room for only about 260 instances near the north edge, so it
keeps a strip of 100 um held to 30% density, not the whole corner.

The writer's buses leave for both channels from the part of the west column
that lies between them. There the global route of run 12 met a usage of about
215 against a capacity of 25 and dropped a clock net's routing rule. The flow
holds the 240 um of the west column next to the centre block, from the middle
of channel A to the middle of channel B, to 45% density, so that the writer's
registers and their fan-out spread along the column.

Channels and spine
~~~~~~~~~~~~~~~~~~

The centre block is 1,531 um wide, which is two macro widths and a spine of
160 um between the columns. Its height of 1,165 um holds four macro heights,
the two channels of 130 um and 21 um between the backs of rows 1 and 2, with
the rows snapped to the row grid. The halos of its outer macros reach 20 um
into the neighbouring regions.

The spine is the only way north and south through the block. The SRAMs block
Metal2 and Metal4, and no vertical layer above them is free for signals. In run
14, with 40 um between the columns (all of it halo), the buses between the
writer and the timing loop crossed the block on Metal5 and took their
north-south jogs over the SRAMs, and the read addresses, which reach both
channels, did the same, so the global route never lost its overflow there.
The spine's rows are 120 um wide between the halos and hold a VDD and a VSS
stripe of TopMetal1 (100 um pitch), so that the grid reaches them. The spine
belongs to no placement guide, so that the units stay out of it during global
placement and only the block's own logic, clock and repair cells land there.
It gives about 330 tracks on each vertical layer. The ``clk`` pin sits at the
spine's south end, so the trunk runs up the spine, and the slot-table SRAM
(x 765 to 1,181 um) stands clear of it.

Each channel carries the buses of its four macros and holds the cells that
stand at their pins. The channels were 100 um wide up to run 12. The figures
below size them.

============================================  ============  ======================================
content of one channel                        figure        source
============================================  ============  ======================================
capture registers, tie cells, read mux        about 850     run 03 placement
hold delay cells on the SRAM inputs           about 210     53 for each buffer macro
bus nets along the channel, up to 1,500 um    about 120     write bus, read addresses, read data
repeaters on those nets                       460 to 610    one every 300 to 400 um
cell area                                     0.03 mm2      estimate
rows between the halos, 100 um channel        0.085 mm2     60 x 1,411 um
rows between the halos, 130 um channel        0.138 mm2     90 x 1,531 um
horizontal tracks on Metal3, 100 um channel   238           at 0.42 um
horizontal tracks on Metal3, 130 um channel   309           at 0.42 um
============================================  ============  ======================================

The cells alone fit a 100 um channel at about 35%. The wires do not: in run 11
the repair buffers that were legalized into the channels left the global route
with thousands of tracks of overflow over the block, and in run 12, whose
repair kept its buffers out of the block, the slew misses sat at the SRAM input
pins in the channels, up to 1.716 ns against 0.595 ns (``A_ADDR[7]`` of
``u_buffer_2_1``). At 130 um a channel has 30% more horizontal tracks on each
layer and 50% more rows for repeaters and delay cells, and the bands lose
30 um each, to 370 um. The halos stay at 20 um, the plan's minimum.

The write bus (32 data bits, 9 address bits and an enable for each macro) runs
east along both channels from the writer. The read addresses and enables run
west from the east column, and each channel returns one captured, multiplexed
word to the east, where the last 2:1 step is made.

Macros
~~~~~~

Every macro has its signal pins on one long edge, the south edge in R0. The
buffer macros form two columns and four rows, numbered from the south. Rows 0
and 1 hold the buffers of carriers 0 and 1 and face each other across channel
A. Rows 2 and 3 hold those of carriers 2 and 3 and face each other across
channel B. Rows 1 and 2 stand back to back.

==================  ===========  ===========  =========
macro               orientation  pins face    channel
==================  ===========  ===========  =========
buffer row 0        MX           north        A
buffer row 1        R0           south        A
buffer row 2        MX           north        B
buffer row 3        R0           south        B
slot table          MX           north        south band
==================  ===========  ===========  =========

Every macro sits on the manufacturing grid with a halo of 20 um on every side.
The rows are cut under each macro and its halo, so no standard cell lands
there. The read-data capture registers sit in the first rows outside the halo,
next to the ``B_DOUT`` pins.

Pins
~~~~

==============================  ===========================================  =====  ==========
edge and span                   ports                                        pins   layer
==============================  ===========================================  =====  ==========
west, middle                    ``smp_*``                                    20     Metal3
west, northern 300 um           ``mon_in``                                   129    Metal3
east, middle                    ``sym_*``                                    42     Metal3
east, northern 300 um           ``mon_out`` (base revision)                  129    Metal3
north, eastern end              ``mon_out`` (revision B)                     129    Metal2
south, centre                   ``clk``, ``rst_n``                           2      Metal2
south                           ``ring_*``, ``scan_*``, ``test_mode``        40     Metal2
==============================  ===========================================  =====  ==========

The monitor pins take the northern 300 um of their edges, so the pass-through
stays at the level of the north band, which is 370 um tall. Their 129 bits over
300 um give a pitch of 2.3 um, every fifth or sixth Metal3 track. Every data port is registered next to its pin with no
logic between pin and flop. The one exception is ``sym_ready`` (see Timing
budgets).

Power grid
~~~~~~~~~~

The grid has Metal1 followpins on every row, horizontal Metal5 stripes and
vertical TopMetal1 stripes. Signals route on Metal1 to Metal5. TopMetal2
belongs to the chip. The TopMetal1 stripes are the block's supply pins.

==========  ===========  =======  =========================================
layer       direction    width    pitch of each rail
==========  ===========  =======  =========================================
TopMetal1   vertical     4 um     100 um, VSS 50 um from VDD
Metal5      horizontal   2 um     98.28 um (26 rows), VSS 49.14 um from VDD
Metal1      horizontal   0.44 um  every row boundary (followpins)
==========  ===========  =======  =========================================

Metal5 runs parallel to the followpins, so each Metal5 stripe lies in the
middle of a row, between a VDD and a VSS rail, and joins the grid where the
TopMetal1 stripes cross it. Two other arrangements failed in run 06. A stripe
centred on a rail of its own net and joined to it along its length became a via
array as long as the core, which closed Metal2 to Metal4 to vertical routing,
and a stripe wide enough to cover rails of both nets cut off the other net's
via stacks to TopMetal1.

The SRAM supply pins are vertical Metal4 bars. ``VSS!`` runs the full height,
``VDD!`` fills a band next to the pin edge (47.0 um on the buffer macro,
38.8 um on the slot-table macro), and ``VDDARRAY!`` fills the rest beyond a
small gap. A macro grid of Metal5 stripes, 3 um wide with one pair every 30 um,
crosses every macro. A stripe of that pitch lands whole in any band of 33 um or
more (the pitch plus the width), so both supply bands of every macro get a VDD stripe in either
orientation. The kit's connection patterns miss ``VDD!``, ``VDDARRAY!`` and
``VSS!``, so the grid script connects the first two to VDD and the third to VSS
by name.

The block is fed where the chip's TopMetal2 straps cross its TopMetal1
stripes, not along the whole stripes. The chip's straps run east-west, one VDD
and one VSS strap every 100 um, with the VSS straps 50 um from the VDD straps.
The feed points of each rail therefore form a grid of 100 um by 100 um, 551
points a rail on the 2,895 x 1,930 um die, and the sign-off analysis feeds
the grid at these points alone (``make feed-points`` writes them from the
floorplan).

The requirements allow a static IR drop of 3% of the supply on each of VDD and
VSS. The drop in the chip's straps, from the pads to the feed points, adds to
the block's, so the budget is shared out: the block takes 1% of it, counted
from the feed points to every cell and macro, and leaves 2% to the chip. Both
revisions' sign-off configurations hold the block to its 1% on each rail.
Run 12 measured 0.592% on VDD and 0.384% on VSS at 92.17 mW with the feed
points of an older floorplan; releases 1.0.1 and 1.0.2 measure 0.214% and
0.097% in both revisions (runs 31 and 33, sign-off's check at 1%).

Clock tree
~~~~~~~~~~

The root of the ``clk`` tree is the ``clk`` pin at the centre of the south
edge. The farthest sinks are the north-west and north-east corners of the core,
3.3 and 3.4 mm away along the routes (1,386 or 1,489 um across and 1,905 um
up), with the trunk up the spine. About 12,600 sinks (run 13) need five levels at the fanout limit of 8,
because four levels reach only 8^4 = 4,096 sinks. Five buffer levels at about 0.3 ns each
in the slow Liberty model give 1.5 ns, and the repeated trunk adds 0.7 to
1.0 ns, so the insertion delay is estimated at 2.2 to 2.5 ns against a limit of
2.7 ns. To keep that margin, the
trunk is routed on Metal4 and Metal5 and driven by strong buffers. A double
width and spacing on the trunk's nets cost the global route more than it gave:
the router dropped the rule net by net under the overflow over the SRAM block
(runs 14 and 15), so the clock nets keep the default rule. A trial tree on the first placed design measures the real
margin.

==============================  =============  ==================
figure (slow corner)            limit          estimate
==============================  =============  ==================
skew over all sinks             0.6 ns
insertion delay                 2.7 ns         2.2 to 2.5 ns
fanout of a clock buffer        8
==============================  =============  ==================

Skew and insertion delay are measured over every sink, the SRAM clock pins
included. The SRAM clock pins may arrive up to 0.3 ns early, which helps the
read path and the hold of the SRAM inputs. The clock gates are
``sg13g2_slgcp_1``, instantiated by their wrapper, because the flow's don't-use
list holds that cell. The ``ring_clk`` tree serves only the ring node and its
scan chain.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 0.25 ns and hold uncertainty 50 ps, with 5% on-chip
variation at the slow corner (1.08 V, 125 C) and the fast corner. Each port
budget counts from the mean clock arrival at the block's registers, so the
clock's insertion delay is not part of it, and every minimum input and output
delay is 0 ns. The port
budgets are set in the Coconut-BTR interface, section Ports. The time left
inside the block is the period less the budget and the setup uncertainty:

===========================  ============  =============  ============  =============
ports                        budget func   inside func    budget B      inside B
===========================  ============  =============  ============  =============
``smp_*`` in                 3.3 ns        5.13 ns        4.2 ns        4.23 ns
``sym_*`` out                3.3 ns        5.13 ns        4.4 ns        4.03 ns
``sym_ready`` in             3.3 ns        5.13 ns        3.3 ns        5.13 ns
``mon_in``, ``mon_out``      3.8 ns        4.63 ns        3.8 ns        4.63 ns
``ring_*``                   20 ns         29.75 ns       20 ns         29.75 ns
===========================  ============  =============  ============  =============

The inside time of a registered port holds only the wire to the pin, the flop's
setup or clock-to-output, and the flop's clock offset from the mean arrival.
Revision B therefore needs no change to the logic.

``sym_ready`` is the one input that reaches logic before a flop. It selects
hold or load in the ``sym_*`` output registers and the skid buffer. With the
0.2 ns setup time of a flop at the slow corner, about 4.9 ns remain for the
pin's buffer, the fan-out to those registers and the select multiplexers, in
both revisions. The bank stops on the skid buffer's full flag, which is a
register, so ``sym_ready`` goes nowhere else.

The buffer macro's clock-to-output is 6.62 ns at the slow corner. Of the 8.68 ns
period, 1.81 ns remain after the uncertainty, and the 5% variation on the macro
takes another 0.33 ns. After the capture flop's setup about 1.3 ns remain for
the wire across the halo and the clock offset between macro and flop, so
``B_DOUT`` goes straight into a capture flop and nothing else shares that
cycle. An early SRAM clock adds up to 0.3 ns to this margin.

The SRAM address and data inputs need about 1 ns of hold at the slow corner
(0.85 to 1.05 ns) and 0.35 to 0.40 ns at the fast corner. A flop's
clock-to-output at the slow corner is about 0.3 ns, so delay cells are expected
on about 500 macro inputs: 53 on each buffer macro and 75 on the slot table,
whose bit mask is driven. They sit in the channels and the south band.

In scan shift both clocks run at 25 MHz (40 ns) and every port budget is 16 ns,
40% of the period. In functional mode a scan port that the constraints cover is
held to 40% of its clock period, 3.47 ns on ``clk`` and 20 ns on ``ring_clk``.

Neither sign-off mode times ``scan_en`` as data. The functional mode holds it
at 0 and shift mode at 1. The implementation flow leaves it free so that the
shift paths get hold repair, and gives it what a tester needs, one shift period
of 40 ns from a 16 ns budget: an input delay of 16 ns and a maximum delay of
40 ns from the port, so the tree from the port to each scan-enable pin has
24 ns less the uncertainty and the setup time. Up to run 12 the flow timed it
at the core clock's 40%, 3.47 ns into about 12,600 scan-enable pins, and spent
its repairs on those paths. No sign-off check times ``scan_en`` after the
flow, so a post-route change to its tree goes unchecked.

Paths between ``clk`` and ``ring_clk`` are bounded by a maximum delay of one
``clk`` period (8.68 ns) without clock latency, and their hold checks are
dropped. They run only into the request and acknowledge synchronizers and from
the address and data that the request holds still, which the ``clk`` side
captures only after the request has passed its two-flop synchronizer. The
asynchronous resets have the same bound, because they are asserted
asynchronously and released through their synchronizers.

Before routing starts, the worst setup slack of the placed design at the slow
corner, with scan flops, clock gates, variation and uncertainty, must be no
worse than -0.43 ns, 5% of the period.

Parasitics
~~~~~~~~~~

Sign-off extracts the routed layout with the kit's rules and times the slow
corner at maximum RC and the fast corner at minimum RC, with every capacitance
scaled by 1.12 and 0.88 (the sign-off command's timing help, corners and
parasitics). The flow's estimates follow the same corners: ``flow/layer_rc.tcl``
takes the platform's per-layer resistance and capacitance and scales the
capacitance by 1.12 at the slow and 0.88 at the fast corner, for placement, the
clock tree and global routing.

Run 07, which repaired on nominal estimates, reached -0.030 ns at global
routing and missed setup by 1.145 ns at sign-off. Extracted at the slow
corner's scaling, its routed database read exactly the sign-off figures
(-1.145 ns, 1,596 slew and 592 capacitance misses); at nominal RC it read
-0.474 ns. The rest of the gap lies between estimated and routed wires.

Repairs at global routing and after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing and electrical repair happen mostly before detailed routing. The clock
tree stage repairs setup and hold on placement estimates with the wire values
fitted to the extraction, with margins of 10% on slew and capacitance, 0.1 ns
on setup and 0.1 ns on hold. The hold margin was 0.05 ns up to run 12, which
left misses of up to 0.084 ns at the SRAM data inputs after routing. The global
routing stage makes no repair of its own: with the overflow that its first
route leaves in channel B, its incremental route after a repair ran on one
thread without an end (runs 10 and 15).

Antennas are repaired at global routing with diodes only, against a ratio
tightened by 25%. The stock step repairs most nets with jumpers, which live
only in the global route; with it, the detailed route broke the rule on 225
nets (run 16), and the routing stage's own antenna rounds, each with a
detailed route, then took over five hours for 225, 56 and 24 nets, their tails
at the east mouths of channels A and B, ending with 15 nets over the ratio.
With diodes only (759 at global routing), the detailed route still breaks the
rule on 198 nets (run 17), nearly all on the cumulative area ratio at Metal3
and Metal4. The cause (run 21's record, from run 20's databases): on the
global route, 200 of the 259 routed pin and layer pairs over the ratio were
protected, since the gate's Metal3 or Metal4 guide joins its driver's output
at that layer and the driver's diffusion raises the limit (to 12,648 or
more); the detailed router joins those gates to their drivers only on a
higher layer, so the long wire below counts against the plain limit of 200.
The global route sees no miss on these nets, so no margin there reaches them.
The routing stage writes its first route, and the post-route stage repairs
the antennas in rounds after its repair passes (below).

What the extracted routed database still misses is repaired by a short
post-route stage (``flow/extract.tcl`` and ``flow/eco.tcl``, ``make eco``).
The routed database is extracted in a session of its own, because
``extract_parasitics`` drops the detailed router's minimum-area patches from
the database in memory. The repair session reads the routed database again
with those parasitics, repairs slew and capacitance (10% margin), setup
(0.1 ns) and hold (0.1 ns), adds a buf_8 beside each driver and at the centre
of the loads that ``repair_design`` leaves over a limit (it plans repeaters on
the wire estimate, which long routed nets exceed: 0.41 pF and 0.35 ns of wire
delay into two SRAM address pins over 620 um in run 20), legalizes only the new and resized cells with
every other cell locked, removes the wires of the nets whose pins or cells
changed, and routes those nets with a global route of their own (it takes
only nets without wires, so the other nets keep theirs) and the detailed
router. An incremental global route around the repair stopped with GRT-0703 on
run 16's database, whose cells had moved after its global route, and the
global route of the changed nets may end a few tracks over capacity beside
the routed wires, which the detailed router resolves (run 18: 3 tracks; 419
nets routed in 9 minutes to one violation). Nets with a marker in the input's
detailed-route report are routed again too, and fill follows. The stage runs
such passes, each on the extraction of the last one's output after its
antenna rounds, until a pass finds nothing to repair, at most five. Each pass
times its new and changed nets on their placement estimate and the rest on
the extraction; the fill comes out before the estimate, since with
``remove_fillers`` after it ``repair_design`` stopped with EST-0104
(inconsistent parasitics state) on the outputs of the stage's own passes and
rounds (two probed; not on the routed database), and runs 20 and 21 therefore
timed the new nets of their second and later passes without wire (run 22's
record). Where the extracted database
misses nothing, antennas included, a pass keeps it as it is. A slew or
capacitance pin counts as a miss there when it lies over its limit less the
repair margin (``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN``, 10% of the limit),
since sign-off's own extraction can read more than the stage's: with only
pins over the limit counted, a clean build of main's design ended sign-off
with one pin at 305.3 fF against 300 fF, and with the margin run 36's fourth
pass mended a pin at 273.4 fF and sign-off read no pin over (run 36's
record). Run 21's passes,
without wire from the second on, read -0.271, -0.478, -0.745, -0.039 and
+0.052 ns on their inputs; run 22's, with the estimate, read -0.271, -0.415,
+0.080 and +0.101 ns, and the fourth found nothing to repair (48 minutes for
the stage, against about 78).

The mending step puts a buf_8 where ``repair_design`` leaves a driver over its
limit less the margin. Where the driver's loads spread farther than 300 um
(``ECO_MEND_SPLIT``), the wire is most of the load, and a buffer beside the
driver would drive the same wire: in run 21 one such net of about 1,000 um
from the east mouth of channel B met that in passes 3 to 5 and was sign-off's
one capacitance miss (321.7 fF). The buffer then stands half way from the
driver to the centre of the loads farther than half the farthest one, at the
nearest point of that line off the macros and their halos, and takes those
loads alone. Where the whole line runs over macros (a writer register west of
a macro row and its SRAM pins in the channel, or an SRAM data pin), it stands
beside the driver as before: run 22's passes put 10 buffers half way, and 38
stayed beside their drivers because the line ran over macros.

Each repair pass is followed by antenna rounds (``flow/antenna.tcl``), one
round a session, until no net is over the ratio or three rounds have run: the
round puts diodes on the nets over the ratio with every other cell locked
(``repair_antennas`` removes those nets' wires), global-routes the nets
without wires alone and routes them in detail. A round needs a session that
has run no global route: after one, ``repair_antennas`` left far more nets
without wires than it repaired (1,882 routed for 208 over the ratio inside
run 20's repair session), and the round fails when more than twice as many
nets lose their wires as it repairs. The second repair pass runs on the
extraction of the first rounds' output, since their reroute breaks timing and
electrical limits: one round on run 20's final database took 209 nets over
the ratio to 6, and sign-off then read 32 slew and 11 capacitance misses and
setup -0.129 ns (run 21's record).

Up to run 12 the post-route stage routed the whole design again after its
repair. Run 12 showed the cost: sign-off read setup -1.458 ns against run
07's -1.145 ns, clock skew 0.838 ns against 0.475 ns, and 19,093 minimum-area
markers, since that stage wrote its database after an extraction.

Revision B
~~~~~~~~~~

Revision B moves ``mon_out`` to the eastern half of the north edge and tightens
the ``smp_*`` inputs to 4.2 ns and the ``sym_*`` outputs to 4.4 ns. It is an
ECO on the routed base database with unchanged RTL, proved equivalent to it.
The clock tree stays frozen, so no clock buffer is added, moved or resized, and
re-placed flops join existing leaves. The SRAMs and all other pins stay in
place, and at most 4% of the instances may be added or moved, about 3,100 of
the 78,600 instances of run 12 (fill left out).

The base design is laid out for it:

* The ``smp_*`` and ``sym_*`` port registers sit at their pins, so the tighter
  budgets still leave 4.23 ns and 4.03 ns inside (see Timing budgets).
* The second pass-through register sits in the north-east corner, outside
  every placement guide. Revision B places the 129 ``mon_out`` pins at the
  eastern end of the north edge at the 2.3 um pitch of the base and moves that
  register next to them.
* A strip of 100 um along the eastern half of the north edge is kept free, so
  that moved flops and added buffers find room without displacing other cells.
* The clock leaves in the north-east keep at most 4 sinks each, half the
  fanout limit, so that re-placed flops can join them.

The change touches the 129 flops of the second register and their pin
buffers, about 260 instances or 0.33% of the design.
