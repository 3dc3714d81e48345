Run 21: antennas at their cause, scan input buffers, SRAM clock lead
=====================================================================

Run 21 rebuilt the design from placement (synthesis and floorplan unchanged
from run 20) with three changes, each aimed at a class that run 20's sign-off
left open, and ran the post-route stage in a new form.

Antennas: why the detailed route breaks what the global route met
-----------------------------------------------------------------

``check_antennas -verbose`` on run 20's global-route database (``5_1_grt``,
judged on its guides) and on its routed database (``5_route``), compared pin
by pin and layer by layer (4 threads each, a minute each):

========================================================  =====
routed pin and layer pairs over the ratio                 count
========================================================  =====
protected on the global route (limit 12,648 to 22,496)    200
unprotected on both, longer routed wire at that layer     22
no pair on the global route                               37
all                                                       259
========================================================  =====

The global route judged 3 nets over the ratio, the routed database 198. Of
the 259 routed pairs over the ratio (Metal3 164, Metal4 95, Metal2 16;
median ratio 341, up to 2,054, limit 200), 200 had a limit raised by a
diffusion area on the global route: there the gate's Metal3 or Metal4 guide
joins its driver's output at that layer. The net ``desc_rot_q[52]``, for one,
has no diode: its ``SCD`` pin read a cumulative ratio of 495 at Metal3
against 12,648 on the global route, and 492 against 200 once routed. The
detailed router joins such a gate to its driver only on a higher layer, so the
long wire below counts alone. A larger margin at global routing does not reach
these nets, since the global route sees no miss on them. The 22 unprotected
pairs had routed ratios 1.0 to 12 times their global-route figure.

Antenna rounds in sessions of their own
---------------------------------------

Run 20's rounds ran inside the post-route repair's session, where the global
route after ``repair_antennas`` routed 1,882 nets for 208 over the ratio. A
probe (4 threads, ``repair_antennas -diode_only -iterations 1 -ratio_margin
25`` on run 20's final database in a fresh session, with and without every
placed cell LOCKED) gave 331 diodes, 0 cells moved, and 209 nets without wires
either way: ``repair_antennas`` itself removes only the wires of the nets it
repairs. In a fresh session the global route then routes those 209 nets alone.

``flow/antenna.tcl`` runs one round a session: diodes with every other cell
LOCKED, a global route of the nets without wires, a detailed route. On run
20's final database (8 threads): 209 nets over the ratio, 331 diodes, 209
nets rerouted, detailed route 7 min 16 s to 0 violations, 6 nets left. A
second round in the same session stopped on the script's own check: 90 nets
without wires for 6 over the ratio (the check fails a round that leaves more
than twice as many nets without wires as it repairs). In a session of its own
the second round took the 6 nets to 1 (9 diodes, 5 min 23 s of detailed route
on 4 threads).

Sign-off's view of the first round's output (``-D stage=probe_ant20``,
``--only parasitics,slack,electrical,antenna``, own ``--out``)::

  OPEN  antenna      fail nets: 6 nets break an antenna rule
  FAIL  electrical   fail slew/func/slow_1p08V_125C: 32 pins over; worst u_buffers/_0767_/C 3.666 ns
                     fail capacitance/func/slow_1p08V_125C: 11 pins over; worst fanout51241/X 464.3 fF
  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.12911 ns; 55 of 25878 endpoints miss
  figures: setup_slack_ns=-0.12911 hold_slack_ns=0.096739

The rerouted nets come out longer and carry the diodes: the round breaks what
the repair had closed. So each group of antenna rounds is followed by a repair
pass: the post-route stage now runs repair pass 1, antenna rounds, repair pass
2 on the extraction of their output, and antenna rounds again (``make eco``).

Scan inputs and the SRAM clock lead
-----------------------------------

Run 20's sign-off found ``scan_in[5]`` to ``scan_in[7]`` meeting a scan
flop's ``SCD`` with no buffer between (``port_buffers``). The placer's port
buffers (``buffer_ports``) run before global placement, when the synthesized
netlist still leaves the scan inputs open; the scan hooks connect them after
global placement. On run 20's routed database every ``scan_in`` net drove a
flop or a hold delay cell directly (``scan_in[0]`` and ``scan_in[8]`` through
a ``dlygate4sd3_1`` that hold repair had added, which the check takes as a
buffer). The stitching (``flow/post_global_place.tcl``) now puts a
``sg13g2_buf_1`` at each ``scan_in`` pin and drives the chain from it.

Run 20's own clock report failed on skew, 0.649 ns against 0.6: the
registers spread from 2.110 to 2.681 ns, and the SRAM clock pins, which the
tree hangs 0.25 ns ahead of the registers that capture their read data
(useful skew for the read path), came as early as 2.032 ns. The worst read
path (``u_buffer_1_0`` to ``u_buffers/captured[70]``) kept 0.479 ns of setup
slack in a timing session on run 20's final database with sign-off's
extraction, so the lead is now 0.15 ns.

Run 21, placement to the routed database
----------------------------------------

``make route`` from run 20's floorplan (8 threads, 12 for detailed routing;
the antenna probes above ran beside it on 4 to 8 threads):

==============================  ============  ====================================================================
stage                           elapsed       result
==============================  ============  ====================================================================
global placement                8 min 54 s    chains 1,568 to 1,569 flops (ring chain 79), within 0.06%
resizing and detailed place     5 min 38 s    placed setup -0.02 ns, TNS -0.07 ns (run 20: -0.03 ns)
clock tree                      2 min 11 s    sinks 1.885 to 2.239 ns on estimates, SRAM pins 1.904 to 2.121 ns;
                                              +0.10 ns setup and hold; no clock net over 8 loads
global routing                  7 min 7 s     -0.86 ns, TNS -242.2 ns; 719 diodes (594, 98, 22, 4, 1)
detailed routing                53 min 36 s   0 violations (run 20: 37 min without the probes beside it)
==============================  ============  ====================================================================

The own clock report on the routed database with the flow's extraction
(slow corner): 12,563 sinks from 2.157 to 2.688 ns, skew 0.531 ns (pass),
insertion 2.688 ns (limit 2.7; run 20's routed database read 2.680 ns the same
way, and 2.681 ns at sign-off). The earliest SRAM clock pin came at 2.250 ns.
The latest sinks are writer registers behind ``u_writer/g_buffer[2]``'s
search clock gate, whose branch spans about 500 um.

Post-route stage
----------------

============================  ===========  ==================================================================================
step                          end          result (flow extraction, slow corner, before the step's own changes)
============================  ===========  ==================================================================================
repair pass 1                 12 min 30 s  in: setup -0.271 ns, hold +0.019 ns, 62 slew, 63 capacitance, 181 antenna nets;
                                           408 cells added, 42 resized, 51 mending buffers, 550 nets rerouted, 186 antenna nets after
antenna rounds 1, 2           11 min 30 s  186 -> 7 nets (309 diodes), 7 -> 0 (9 diodes); detailed routes to 0 violations
repair pass 2                 7 min        in: setup -0.478 ns, hold +0.049 ns, 35 slew, 16 capacitance; 67 added, 16 resized,
                                           9 mending buffers, 125 nets rerouted; 7 antenna nets after
antenna rounds 1, 2           10 min       7 -> 1 (14 diodes), 1 -> 0 (4 diodes)
repair pass 3                 about 8 min  in: setup -0.745 ns, hold +0.097 ns, 0 slew, 6 capacitance; 8 added, 3 resized,
                                           18 nets rerouted; 2 antenna nets after
antenna round 1               about 5 min  2 -> 0 (3 diodes)
============================  ===========  ==================================================================================

Each pass's own figure after its repair read +0.04 to +0.10 ns, on the
placement estimate of its new nets (pass 1) or on no wire for them (passes 2
and 3, EST-0104); the extraction of its output read -0.48 and -0.75 ns. The
rerouted nets come out longer than their estimate, as in runs 18 to 20.
Pass 3 was run from its commands in the Makefile (``make -n eco``) on the
output of the second rounds, which the make run had written as ``5_4_eco``
before pass 3 was added; its files were renamed to the names that the
Makefile gives them.

The first sign-off run of pass 3's output (``make final``, ``signoff run -j
12``, stopped after LVS once its figures were read) passed antenna (0 nets;
the pending row had to go), routing, LVS, equiv, rtl, clocks, IR drop and
power, with the scan inputs' port buffers in place, and read::

  FAIL  antenna      fail pending/*: nothing fails under the pending row coconut_btr:antenna: remove the row
  OPEN  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffers/u_buffer_3_1/u_macro/A_ADDR[1] 0.7594 ns (at most 0.5952)
                     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire54603/X 326.5 fF (at most 300)
  FAIL  slack        fail setup/func/slow_1p08V_125C: -0.039386 ns (at least 0), u_writer/grant[1]$_DFF_PN0_/Q
                     to u_writer/write_enable[5]$_DFF_PN0_/D; 1 of 25878 endpoints miss

The flow's extraction of the same database read the same three misses
(-0.039 ns, 1 slew, 1 capacitance pin). So the stage now runs passes until one
finds nothing to repair, at most five. Passes 4 and 5 ran from the Makefile's
commands on the third pass's rounds' output:

============================  ===========  ==================================================================================
step                          end          result (flow extraction, slow corner, before the step's own changes)
============================  ===========  ==================================================================================
repair pass 4                 about 9 min  in: setup -0.039 ns, hold +0.100 ns, 1 slew, 1 capacitance; 3 added, 3 resized,
                                           12 nets rerouted
antenna round 1               about 5 min  0 nets over the ratio
repair pass 5                 about 9 min  in: setup +0.052 ns, hold +0.100 ns, 0 slew, 1 capacitance (wire54607/X 319 fF);
                                           2 added, 1 resized, 7 nets rerouted
antenna round 1               about 2 min  0 nets over the ratio
============================  ===========  ==================================================================================

The capacitance miss that passes 3 to 5 keep meeting is one net of about
1,000 um, from the east mouth of channel B (x 2,200 um, y 700 um) to
``u_buffers/u_buffer_1_0/wire49875`` and three diodes at x 1,190 um. Its wire
alone exceeds 300 fF. The mending step puts a buf_8 beside a driver over its
capacitance limit, which does not split a wire-dominated net, and the next
pass's ``repair_design`` then puts a buf_1 (``wire5460x``) beside that buf_8
to drive the same wire: each pass moves the miss one cell along. The cure is a
repeater at the middle of the routed wire; it is not in this run.

Final stage and sign-off
------------------------

``make final`` (5 min) on the fifth pass's rounds' output, then ``make
signoff-run SIGNOFF_ARGS="-j 12 --record"`` (24 min)::

  FAIL  antenna      1 of 2 items passed, 237 s
        fail pending/*: nothing fails under the pending row coconut_btr:antenna: remove the row
  OPEN  electrical   17 of 19 items passed, 356 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire54608/X 321.7 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst wire54608/X 321.7 fF (at most 300)
  PASS  routing      6 of 6 items passed, 637 s
  PASS  lvs          11 of 11 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 1388 s
  figures: ... cell_area_um2=1.5913e+06 wire_length_um=6.97e+06 power_mw=90.821 period_ns=8.68
  setup_slack_ns=0.073748 hold_slack_ns=0.10006 ...
  SIGNOFF FAIL coconut_btr (not signed off): 27 passed; failed: antenna; open: electrical

Every other check passed: slack in both modes and all three corners, port
buffers, clocks, IR drop, power, grid, corners, parasitics, the constraint
checks, crossings, rtl, equiv, structure, gate-level simulation, bench,
coverage, mutants, size, placement, macros and the outline goals. The antenna
row of ``signoff/pending`` was removed and the electrical row rewritten to the
one capacitance pin, and the run was repeated on the same database (``-j 8
--record``, beside revision B's ECO): that second run is the recorded one
(``runs/signoff.csv``).

The worst setup path (+0.074 ns, functional mode, slow corner) runs in the
writer, from ``u_writer/grant[0]`` to ``u_writer/write_enable[5]``, through
six buf_1 and one buf_2 fanout repeaters; the worst hold path (+0.100 ns, fast
corner) is ``u_loop/sel_position[6]`` to ``u_loop/s0_mu[6]``, the hold
repair's margin. Both are excerpted in ``runs/r21_paths.txt``.

Own checks on the final database
--------------------------------

============================  =====================================================================
check                         result
============================  =====================================================================
clock report (sign-off's      PASS: clk 12,563 sinks from 2.126 to 2.655 ns at the slow corner, skew
extraction)                   0.529 ns, insertion 2.655 ns, SRAM clock pins 2.226 to 2.633 ns; fast
                              corner 0.980 to 1.279 ns; fanout at most 8; ring_clk skew 0.045 ns
layout check                  PASS: cells 1.585 mm2, macros 1.255 mm2, core 5.477 mm2, utilization 51.9%
scan flush                    PASS, nine chains
four-state reset              PASS
============================  =====================================================================

Before and after
----------------

====================================  ========================  ========================
item (sign-off unless said)           run 20                    run 21
====================================  ========================  ========================
setup, hold                           +0.115, +0.098 ns         +0.074, +0.100 ns
slew pins over, slow corner           1                         0
capacitance pins over, slow corner    3                         1
scan inputs without a port buffer     3                         0
nets over the antenna ratio           209                       0
clock skew / insertion (own report)   0.649 / 2.681 ns          0.529 / 2.655 ns
utilization (own layout check)        52.0%                     51.9%
power                                 91.2 mW                   90.8 mW
antenna diodes                        759                       1,058
post-route stage                      2 passes, 27 min          5 passes with rounds, about 78 min
====================================  ========================  ========================

Review findings
---------------

1. Estimates against routed: still open. Global route -0.86 ns against the
   routed database's -0.271 ns (flow extraction), 0.59 ns pessimistic; 62
   slew and 63 capacitance pins before any post-route change.
2. Channels: routed clean; the last capacitance miss is a 1,000 um net from
   the east mouth of channel B across the south of the macro block.
3. Writer hotspot: the worst setup path (+0.074 ns) and the latest clock sinks
   are in the writer; met.
4. Post-route repair: fixed for timing and antennas (passes until clean, each
   followed by antenna rounds in sessions of their own); one capacitance pin
   left by the mending step's weakness described above.
5. ``scan_en``: fixed (runs 13 to 15).
6. Clock tree: skew 0.529 ns (margin 0.071 ns) and insertion 2.655 ns (margin
   0.045 ns) pass the limits but not the margins of 0.1 and 0.15 ns aimed at;
   every clock net within fanout 8. Per sink, the routed arrivals were 0.18 to
   0.54 ns later than the tree step's estimate (run 20's databases), most of
   it gathered on the long trunk nets from the centre to the west quadrants
   (``clock_trunk_net_2``: 0.49 pF, 1,863 ohm in sign-off's extraction).
7. Timing-driven placement: on.
8. Hold at SRAM inputs: met (+0.100 ns at sign-off, the hold repair's margin).
9. Region balance: fixed (run 15).

Probe: a repeater at the middle of the open pin's wire
------------------------------------------------------

A probe session on run 21's ``5_4_eco`` database (fill removed, every other
cell locked; the script is not part of the flow) put a buf_8 at the midpoint
between ``wire54608`` at x 2,185 um and the centroid of its four far loads at
x 1,193 um, y 678 um (legalized at x 1,692.96 um, y 684.18 um), moved those
loads onto it, removed the old net's wire, global-routed the two nets and
routed them in detail (0 violations). Sign-off's view of it (``-D
stage=probe_mid --only parasitics,slack,electrical,antenna``, own ``--out``)::

  FAIL  antenna      fail nets: 1 nets break an antenna rule: net54604 on Metal3 at fanout54212/A (ratio 417.31, at most 200.00)
  FAIL  electrical   fail pending/*: nothing fails under the pending row coconut_btr:electrical:*: remove the row
  PASS  slack        36 of 36 items passed
  figures: period_ns=8.68 setup_slack_ns=0.073749 hold_slack_ns=0.10006

So the midpoint repeater cures the capacitance miss without cost in slack, and
its rerouted net needs an antenna round after it. The mending step of
``flow/eco.tcl`` places such a repeater for no net yet: the change is for the
next run, with the antenna rounds that follow each pass.
