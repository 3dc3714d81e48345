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
