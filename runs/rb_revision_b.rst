Run rb: revision B on run 12's routed database
==============================================

Revision B was taken as an ECO (``eco/revision_b.tcl``) from run 12's routed
database (commit 4b6beff, die 2,835 x 1,890 um), with three threads. The ECO
placed and repaired the design as planned, but its detailed route did not
converge, so this run has no routed revision B database, GDS or whole sign-off
run. The checks below ran on the ECO's database before routing
(``6_0_revision_b_placed.odb``).

What the ECO did
----------------

The 129 ``mon_out`` pins went to the north edge on Metal2, from x 2,506.08 to
2,813.28 um, bit 0 westmost. Their pitch is 2.40 um (five Metal2 tracks), the
base group's 2.015 um rounded up to whole tracks, and the last pin keeps the
base group's 21.42 um from the north-east corner. The 129 registers of the
second pass-through stage and their 129 pin buffers were moved under the pins
and legalized with every other cell locked (258 cells, largest move 53 um from
the target). 120 registers joined a clock leaf near their new place. Four stayed
on their old leaf, 340 to 440 um away, because each was the last register of
that leaf. No endpoint on a changed net missed its margin, so no cell was added
or resized::

  Revision B: base mon_out spacing 2.015 um, north pitch 2.400 um (5 Metal2 tracks), corner clearance 21.420 um
  Revision B: 120 registers joined another clock leaf, 4 stayed as the last register of their leaf
  Revision B, repaired: 1030 endpoints on changed nets, worst setup 3.117 ns, hold 0.120 ns
  Revision B: 471 nets checked for slew and capacitance, 0 setup and 0 hold endpoints repaired

The share of changed instances is the frozen check's added and moved cells
over the placed cells (fill left out, antenna diodes in). It read 258 moved and
0 added, 0.328%. Without the 880 antenna diodes in the count it is 258 of
77,711, 0.332%.

Causes and fixes on the way
---------------------------

The base keeps a 30% density blockage over the strip that was kept for
revision B. The legalizer took it as a full blockage and moved the cells up to
407 um away from their targets. The ECO now releases such blockages over the
rows under the pins.

``repair_timing`` takes the extracted parasitics as its source while every net
is routed, and then builds buffer trees from global routes. On this database
it stopped first with ``RSZ-0074`` on a net of the base (the saved guides miss
pins of nets that the post-route repair changed) and then with a segmentation
fault in ``GlobalRouter::getPinGridPositions``. With the wires of the changed
nets removed before the repairs, and the repairs confined to the changed nets
and their endpoints, both are gone. The incremental global route starts after
the repairs, and every net to be rerouted has one pin taken off and put back
so that the global router routes it again.

1,990 nets of the base hold a pin extension after a jog, which the router reads
as a diagonal segment (``DRT-1010`` in the run 12 record). Their wires are
removed as well. Three clock leaves lost every register, and the router then
stopped on their drivers (``DRT-0222 Pin clkbuf_leaf_2_clock_hub_4_7_net/X is
not visited by any guide``); the frozen check counted those three leaf buffers
as removed from the clock tree. The last register of a leaf now stays on it.

Detailed route
--------------

The router kept the wires of the other 74,955 nets and routed the 2,523
changed and unreadable ones. Its first pass ended with 1.49 million markers,
most of them shorts::

  [INFO DRT-0199]   Number of violations = 1490584.
  Min Area             0      0 237629      0  47678      0  22371      0    787
  Short                0      1  80072     98 760453     75 108620     28 166761

That is the same picture as the probe in the run 12 record (1,098,088 markers
after the first pass with the base's wires kept), and the router's checker had
already found about 580 markers per 30 x 130 um window of this database before
any change. The route was stopped in its second pass. The kept wires of run 12's
database do not read back whole, so the ECO needs a base that was written
before any extraction.

Results
-------

==========================================  ==============================  ==============================
item                                        base (run 12)                   revision B before routing
==========================================  ==============================  ==============================
``mon_out`` pins                            east edge, Metal3               north edge, eastern half, Metal2
instances added, moved                      (start)                         0, 258 (0.33%)
clock buffers added, moved, resized         (start)                         0
equiv, rtl (sign-off)                       pass                            pass
frozen (sign-off)                           (start)                         pass
sdc, with revision B's budgets              pass                            pass
smp_* port path, slow corner                2.376 ns slack                  2.376 ns
sym_* output port path, slow corner         3.228 ns slack                  3.228 ns
``mon_out`` port path, slow corner          3.187 ns slack                  3.117 ns
clk skew, insertion (clock report)          0.680, 2.816 ns                 0.680, 2.816 ns
scan flush, four-state                      pass                            pass
layout check (tolerance 1 point)            fails, utilization 54.3%        fails, utilization 54.3%
==========================================  ==============================  ==============================

Port slacks are under revision B's constraints, with the base's extraction and
placement estimates for the changed nets. The clock report figures of both
columns are on placement estimates, so that they compare; with run 12's
extraction the base reads 0.838 and 3.105 ns. The moved registers' clock
arrival went from 2.416 to 2.452 ns on average, and no other sink moved by more
than 26 ps.

Failed or not checked
---------------------

* The routed database, its GDS and a whole sign-off run of revision B do not
  exist. Routing, antennas, DRC, LVS, parasitics, slack, clocks, electrical,
  power and IR drop of revision B are unchecked.
* Sign-off ran with ``--only``: lock, placement, equiv and frozen (keep
  ports, logic, clock_tree, placement, pins, pin_order and outline) pass on the
  last database before routing; structure, rtl and sdc passed on the one
  before it, which differs in the clock pins of four registers. Goals fail on
  ``die_area_um2`` (5.358e6, run 12's die) and on the bench figures, which
  ``--only`` does not measure; ``changed_cells_pct`` reads 0.328 (at most 4).
* The ECO's list of changed instances (``revision_b_changes.txt``) is written
  at its end, which this run did not reach. The frozen check's figures stand
  in for it: 258 moved, 0 added, removed or resized.
* The clock report fails on the base's own figures (skew, insertion delay and
  ``clock_gate_hub_0_1_18_net`` with 9 loads); revision B changes none of them.
* The scan flush, four-state and clock checks ran on the database before the
  last change (the four registers that stay on their leaf); the layout check
  ran on both. It fails only on utilization, 54.3% on run 12's die against
  52 +- 1%, as the base does; with the pin rule of revision B every
  ``mon_out`` pin is on the eastern half of the north edge. The same rule on
  the base database fails on all 129 ``mon_out`` pins (east edge), so the
  option was seen to fail.

On run 20's routed database
---------------------------

The same ECO (``make revision-b``, three threads, files of commit 01ce404
with the antenna rounds of the base repair, which are off) ran on run 20's
final database, with the parasitics of run 20's first sign-off run. It moved
the 129 ``mon_out`` pins to Metal2 on the north edge from x 2,566.56 to
2,873.76 um, released the strip's density blockage, moved 121 registers to
another clock leaf (none stayed), checked 468 nets for slew and capacitance
and repaired no setup or hold endpoint (changed nets: worst setup 3.332 ns,
hold 0.100 ns on estimates; ``mon_out`` port path 3.524 ns, ``smp_*`` 2.485
ns, ``sym_*`` 3.145 ns under revision B's budgets). It removed the wires of
514 changed nets; none of the base's kept wires was unreadable this time (run
12's were, after its extraction). The detailed route of those nets converged
(3,956, 237, 42, 25 and then 0 violations, 25 min 13 s on three threads),
but the script then stopped at its own check::

  Error: revision_b.tcl, 684 Revision B: the design has unrouted nets

so no routed database of revision B was written in that run.

The ECO then got two changes (commit 0b098f8): it lists the unrouted
nets, and routes the nets left without wires with a global route of their own
and one more detailed route, as the base's post-route repair does; and it runs
on 6 threads. Run again, the first detailed route repeated the result above
(0 violations, 16 min 6 s on six threads) and one net was left without wires::

  [WARNING ODB-0232] Net net55072 is not routed.
  Revision B: nets without wires after the detailed route, routing them again

``net55072`` comes from the one cell that the ECO's repair added
(``max_cap55076``, a buf_8): the incremental global route did not route that
new net. Its own route took 7 min 3 s. The ECO then wrote its database and
the list of changes::

  # 1 added, 258 moved, 0 resized, 0 removed of 77406 base instances (fill, taps and
  antenna diodes left out): 0.33% added or moved

121 clock moves are listed in the same file. 221 nets break the antenna ratio
(antenna rounds off). The final stage wrote revision B's GDS.

Its sign-off run (``make signoff-run-b``, ``-j 12``, 25 minutes) passed 28
checks, ``frozen`` (clock tree, logic, outline, pin order and the other kept
items against the base) and ``equiv``, ``rtl``, ``routing``, ``drc``, ``lvs``
and ``slack`` among them, and the goal ``changed_cells_pct`` (0.331, at most
4)::

  figures: ... wire_length_um=6.9769e+06 power_mw=91.634 period_ns=8.68
  setup_slack_ns=0.11477 hold_slack_ns=0.09812 ... changed_cells_pct=0.33138
  SIGNOFF FAIL coconut_btr_b (not signed off): 28 passed; failed: antenna, electrical, record

It failed on the base's classes (221 antenna nets; the base's slew,
capacitance and port-buffer misses, unchanged) and on ``record`` (no recorded
row for revision B yet). ``signoff/pending`` then got revision B's two rows,
and the second run with ``--record`` (21 minutes) is the recorded one::

  SIGNOFF OPEN coconut_btr_b (not signed off): 28 passed; open: antenna, electrical;
  not applicable: rebuilt, levels, faults, record

The own checks on revision B's final database: layout check with revision B's pin rule pass,
scan flush pass, four-state pass, clock report as the base's (skew 0.649 ns
against 0.6 ns, insertion 2.681 ns: the ECO changes no clock buffer).

On run 21's routed database
---------------------------

``make revision-b`` (6 threads) on run 21's final database with the
parasitics of its sign-off run, then the antenna rounds in sessions of their
own (``flow/antenna.tcl``, as in the base's post-route stage) and the final
stage, 45 minutes in all (ECO 30 min, of which detailed routing 17 min to 0
violations and the second route of the nets left without wires 9 min; one
antenna round 10 min; final 5 min). The ECO moved the 129 ``mon_out`` pins to
the north edge on Metal2 from x 2,566.56 to 2,873.76 um, joined 120 of the
121 moved pass-through registers to other clock leaves (every leaf at most 8
loads), repaired 1 hold endpoint, and removed the wires of 515 changed nets.
After its detailed route two new nets (``net54605`` and ``net54606``, of the
repair's two buf_8) had no wires, as in the ECO on run 20's base, and the
second route took them. Its list of changes::

  # 2 added, 258 moved, 0 resized, 0 removed of 76909 base instances (fill, taps and
  antenna diodes left out): 0.34% added or moved

The rerouted nets left 13 over the antenna ratio; one round (13 diodes) took
them to 0.

Revision B's sign-off run (``make signoff-run-b SIGNOFF_B_ARGS="-j 12
--record"``, 24 minutes; its antenna row had been removed from
``signoff/pending`` and its electrical row rewritten to the base's one miss
before the run) is the recorded one::

  OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire54608/X 321.7 fF (at most 300)
  figures: ... cell_area_um2=1.5914e+06 wire_length_um=7.0247e+06 power_mw=91.262 period_ns=8.68
  setup_slack_ns=0.073748 hold_slack_ns=0.091233 ... changed_cells_pct=0.33345
  SIGNOFF OPEN coconut_btr_b (not signed off): 29 passed; open: electrical;
  not applicable: rebuilt, levels, faults, record

Passed: frozen (clock tree, logic, outline, pin order and the other kept
items against the base), equiv, rtl, antenna, routing, drc, lvs, slack, ir,
clocks and the goals, changed_cells_pct among them (0.333, at most 4). The one
miss is the base's capacitance pin, on a net the ECO does not touch.

The own checks on revision B's final database (``make -k final-checks-b``,
3 minutes) pass: clock report as the base's (skew 0.529 ns, insertion 2.655
ns at the slow corner; the ECO changes no clock buffer), layout check with
revision B's pin rule (utilization 51.9%), scan flush and four-state reset.

On run 22's routed database
---------------------------

``make revision-b`` (6 threads) on run 22's final database with the
parasitics of its sign-off run, beside CI and a clean rebuild, 43 min 46 s in
all: the ECO 23 min, two antenna rounds 8 and 8.5 min, the final stage
4.5 min. As on run 21's base, the ECO moved the 129 ``mon_out`` pins to the
north edge on Metal2 from x 2,566.56 to 2,873.76 um, joined 120 of the 121
moved pass-through registers to other clock leaves (2,891 leaves, every one
at most 8 loads), repaired 1 hold endpoint, removed the wires of 515 changed
nets and routed the nets left without wires a second time. Its list of
changes: 2 added, 258 moved, 0 resized, 0 removed of 76,904 instances (fill,
taps and antenna diodes left out), 0.34% added or moved. The rerouted nets
left 13 over the antenna ratio; the first round (15 diodes) took them to 1,
the second (1 diode) to 0.

A run of ``--only electrical,antenna`` with its own ``--out`` passed both
checks whole, so revision B's pending row was removed (``signoff/pending`` is
now empty) before the recorded run, ``make -k signoff-b SIGNOFF_B_ARGS="--record
-j 8"`` (26 min 11 s with its own checks)::

  figures: ... cell_area_um2=1.5914e+06 wire_length_um=7.0228e+06 power_mw=91.268 period_ns=8.68
  setup_slack_ns=0.10065 hold_slack_ns=0.082931 ... changed_cells_pct=0.33348 die_aspect_ratio=1.5
  SIGNOFF PASS coconut_btr_b: 30 passed; not applicable: rebuilt, levels, faults, record

Passed: lock, design, bench, size, coverage, structure, crossings, equiv,
antenna, placement, parasitics, electrical, slack, corners, gatesim, grid,
frozen (clock tree, logic, outline, pin order and the other kept items
against the base), macros, power, clocks, exceptions, constrained, sdc,
routing, mutants, ir, rtl, lvs, drc and the goals (changed_cells_pct 0.333,
at most 4). The own checks on revision B's final database pass: clock report
as the base's (skew 0.529 ns, insertion 2.663 ns at the slow corner, on
revision B's sign-off extraction; the ECO changes no clock buffer), layout
check with revision B's pin rule (utilization 51.9%), scan flush and
four-state reset.

==================================  ==========================  ==========================
item (revision B's sign-off)        on run 21's base            on run 22's base
==================================  ==========================  ==========================
whole run                           OPEN (base's one pin)       PASS
setup, hold                         +0.074, +0.091 ns           +0.101, +0.083 ns
capacitance pins over               1                           0
added and moved instances           2 and 258 (0.33%)           2 and 258 (0.33%)
antenna rounds                      13 -> 0                     13 -> 1 -> 0
==================================  ==========================  ==========================
