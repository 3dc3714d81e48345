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
