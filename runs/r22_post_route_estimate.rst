Run 22: the post-route stage with its estimate in every pass, and half-way mending buffers
==========================================================================================

Run 22 reran the post-route stage (``make eco``), the final stage and the
whole ``signoff run`` on run 21's routed database (``5_route``, stage inputs
up to routing as commit e71c493), with the two changes of commit b5a7794. It
is the first run of the base revision to end with **SIGNOFF PASS**.

EST-0104: the cause
-------------------

Runs 20 and 21 timed the new nets of their second and later repair passes
without wire, since the placement estimate stopped ``repair_design`` with
``EST-0104`` (inconsistent parasitics state) on those passes' inputs. Probe
sessions (one to four threads, on run 21's databases; scripts not part of the
flow), each loading the database and then:

=====  ============================  ===============================================  ===================
probe  database                      sequence                                         result
=====  ============================  ===============================================  ===================
a      first antenna round's output  extraction read, estimate, ``remove_fillers``,   EST-0104
       (``5_4_antenna_1``)           ``repair_design``
b      the same                      estimate, ``remove_fillers``, ``repair_design``  EST-0104
c      the same                      estimate, extraction read, ``remove_fillers``,   EST-0104
                                     ``repair_design``
d      routed (``5_route``)          estimate, ``remove_fillers``, ``repair_design``  runs (55 buffers)
f      first antenna round's output  estimate, ``repair_design`` (fill kept)          runs (13 buffers)
g      the same                      ``remove_fillers``, estimate, ``repair_design``  runs (13 buffers)
h      the same                      ``remove_fillers``, estimate, extraction read,   runs; setup +0.102,
                                     ``repair_design``, setup and hold repair         hold +0.100 ns
=====  ============================  ===============================================  ===================

So the error comes from removing the fill after the placement estimate, on a
database whose fill the post-route stage placed itself (``filler_placement``
in ``flow/eco.tcl`` or ``flow/antenna.tcl``); the routed database, filled by
the routing stage, does not show it. Why the two fills differ was not traced.
``flow/eco.tcl`` now removes the fill first and estimates in every pass (the
``ECO_ESTIMATE`` setting is gone), and a pass that finds nothing to repair
copies its input as it is.

Mending on wire-dominated nets
------------------------------

For a driver that ``repair_design`` leaves over its limit, the mending step
put a buf_8 beside the driver; where the wire alone exceeds the limit, that
buffer drives the same wire (run 21's one capacitance miss, ``wire54608/X``,
321.7 fF on a net of about 1,000 um). Where the driver's loads spread farther
than ``ECO_MEND_SPLIT`` (300 um), the buf_8 now stands half way from the
driver to the centre of the loads farther than half the farthest one, at the
nearest point of that line (shares 0.5, 0.45, 0.55 ... 0.1, 0.9) off the
macros and their 20 um halos, and takes those loads alone. Where every point
of the line is over a macro it stands beside the driver as before. The first
try stopped the pass with an error in that case (a read data net from the
spine, and writer registers west of the macro rows whose loads are SRAM pins
in the channels); the fallback was added and the stage started again.

The passes
----------

12 threads, the Makefile's commands (``make eco``), stage 48 min 42 s:

======  =========================================  =================================================  ===========
pass    input (flow extraction)                    repair and mending                                 time
======  =========================================  =================================================  ===========
1       setup -0.271, hold +0.019 ns; 62 slew, 63  408 added, 42 resized; 51 mending buffers (5 half  12 min
        capacitance; 181 antenna nets              way, 33 beside the driver over macros); 550 nets
                                                   rerouted
rounds  184 -> 5 (315 diodes), 5 -> 0 (6 diodes)                                                      13 min
2       setup -0.415, hold +0.054 ns; 35 slew, 16  71 added, 12 resized; 16 mending buffers (4 half   9 min
        capacitance                                way); 109 nets rerouted
round   8 -> 0 (12 diodes)                                                                            6 min
3       setup +0.080, hold +0.085 ns; 3 slew, 6    5 added, 3 resized; 2 mending buffers (1 half      7 min
        capacitance                                way); 16 nets rerouted
round   0 nets over the ratio                                                                         under 1 min
4       setup +0.101, hold +0.083 ns; 0 slew, 0    nothing to repair: the database stands             1 min
        capacitance, 0 antenna nets
======  =========================================  =================================================  ===========

Pass 1 is the same as run 21's (same input, same estimate); from pass 2 on
the passes time their new nets on the estimate, and pass 3's input is met
where run 21's read -0.745 ns.

Sign-off
--------

``make final`` (4 min 35 s), then ``make signoff-run SIGNOFF_ARGS="--record
-j 12"`` (18 min 48 s) after a run of ``--only electrical,antenna`` with its
own ``--out`` had shown the electrical check passing whole, so that the
base's pending row was removed first::

  SIGNOFF PASS coconut_btr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... cell_area_um2=1.5913e+06 wire_length_um=6.9681e+06 power_mw=90.817 period_ns=8.68
  setup_slack_ns=0.10065 hold_slack_ns=0.082931 timed_endpoints=64671 ...

Passed: lock, design, bench, size, coverage, structure, crossings, equiv,
placement, antenna, gatesim, grid, parasitics, electrical, slack, corners,
macros, power, mutants, exceptions, constrained, clocks, sdc, routing, ir,
rtl, lvs, drc, goals. The recorded figures are in ``runs/signoff.csv``. The
worst setup path (+0.101 ns, functional mode, slow corner) runs in the timing
loop, ``u_loop/sel_length[0]`` to ``u_loop/s0_samples_i[19]``; the worst hold
path (+0.083 ns, fast corner, both modes) is ``u_writer/drop_slot[4]`` to
``u_writer/g_buffer[4].slot[0]``. Both are excerpted in ``runs/r22_paths.txt``.

Own checks on the final database
--------------------------------

============================  =====================================================================
check                         result
============================  =====================================================================
clock report (sign-off's      PASS: clk 12,563 sinks from 2.133 to 2.663 ns at the slow corner, skew
extraction)                   0.529 ns, insertion 2.663 ns, SRAM clock pins 2.227 to 2.636 ns; fast
                              corner 0.984 to 1.283 ns; fanout at most 8; ring_clk skew 0.045 ns
layout check                  PASS: cells 1.586 mm2, macros 1.255 mm2, core 5.477 mm2, utilization 51.9%
scan flush                    PASS, nine chains
four-state reset              PASS
============================  =====================================================================

Before and after
----------------

====================================  ========================  ========================
item (sign-off unless said)           run 21                    run 22
====================================  ========================  ========================
whole run                             OPEN (one pin pending)    PASS
setup, hold                           +0.074, +0.100 ns         +0.101, +0.083 ns
capacitance pins over, slow corner    1                         0
nets over the antenna ratio           0                         0
clock skew / insertion (own report)   0.529 / 2.655 ns          0.529 / 2.663 ns
utilization (own layout check)        51.9%                     51.9%
power                                 90.8 mW                   90.8 mW
antenna diodes                        1,058                     1,052
post-route stage                      5 passes, about 78 min    4 passes, 48 min 42 s
====================================  ========================  ========================

The clock tree: where the margins go
------------------------------------

Finding 6 asks for 0.1 ns of margin on skew and 0.15 ns on insertion delay;
run 22 has 0.071 and 0.037 ns. Probes on run 21's final database (same tree)
with sign-off's slow-corner extraction, read against the tree step's
estimate on its ``4_cts`` database:

* The trunk's long nets carry most of the gap. ``clock_trunk_net_2``, one
  buf_16 at the die's centre driving four branch buffers, has 2,509 um of
  routed wire (Metal5 1,308, Metal4 1,062, Metal3 139 um); its wire delay to
  ``clock_trunk_13`` read 0.258 ns routed against 0.076 ns estimated. The
  trunk's nets hold 25,256 um of routed wire in all. Below that net every
  branch arrives 0.15 to 0.3 ns later than the estimate, and each hub 0.25 to
  0.55 ns later.
* The trunk's shape is not monotone: the path to ``clock_hub_1_2`` (x 918,
  y 661 um) runs from the root at the south edge to the centre, north to
  y 1,217, south to y 706 and y 351, and back north to the hub, about
  2,900 um for a hub 1,100 um from the root, and then through three padding
  buffers. That hub is 0.55 ns later than its estimate.
* The latest sinks sit under the writer's search gates and the gate hubs of
  the west column (2.51 to 2.66 ns), which have no padding to take off; the
  earliest under ``clock_hub_2_0`` (2.126 ns). Inside one gate hub's tree the
  sinks spread by up to 0.37 ns (952 sinks of ``clock_gate_hub_2_1_4``).
  Taking padding off the late hubs on the routed arrivals would bring the
  latest sink only to about 2.61 ns (the first gate hub without padding).

The doubling back comes from where the trunk hook puts each branch buffer:
at the mean of its group's ends, where the groups are cut at the median count
of ends, so that with the many gate hubs of the west column one group is a
strip from the south to the north edge (x 560 to 1,335 um) whose buffer
stands at y 1,217 um. A probe (a scratch copy of commit d370fc1's files
with that change, the clock tree step alone on run 21's placed database on 3
threads; not in the flow) put each branch buffer instead at the point of its
group's box nearest to its parent. On the tree step's own estimate:

=================================================  ==================  ==================
item (tree step, estimate)                         run 21's tree       probe
=================================================  ==================  ==================
path from the root to each hub or gate hub, mean   2,841 um            1,799 um
the same, longest                                  3,812 um            3,106 um
``clock_gate_hub_1_1_9``                           3,060 um, 6 stages  1,336 um, 4 stages
``clock_hub_1_2``                                  2,941 um, 9 stages  1,164 um, 7 stages
sinks, slow corner                                 1.885 to 2.239 ns   1.804 to 2.186 ns
=================================================  ==================  ==================

The estimate sees only 0.05 ns of it, but the routed wire delay of the long
trunk nets is about three times the estimate, so the routed gain should be
larger; it was not routed. So the margins need that trunk shape (and one
driver for each long branch, and faster gated trees), which is a change of
the tree step and a rebuild from the tree; it was not made in this run.

Review findings
---------------

1. Estimates against routed: still open. Global route -0.86 ns against the
   routed database's -0.271 ns (run 21's route, the same here), 0.59 ns
   pessimistic; 62 slew and 63 capacitance pins before any post-route change.
2. Channels: fixed; routed clean, and the last net that missed (from the
   east mouth of channel B) is split half way by the mending step.
3. Writer hotspot: met; the worst hold path and the latest clock sinks are in
   the writer.
4. Post-route repair: fixed; four passes, the last finding nothing to repair,
   48 minutes.
5. ``scan_en``: fixed (runs 13 to 15).
6. Clock tree: limits met (skew 0.529 ns, insertion 2.663 ns), margins still
   open at 0.071 and 0.037 ns against 0.1 and 0.15 ns; cause above.
7. Timing-driven placement: on.
8. Hold at SRAM inputs: met.
9. Region balance: fixed (run 15).

Run 23: the same from a clean checkout
--------------------------------------

``make signoff SIGNOFF_ARGS="--record -j 12" SIGNOFF_B_ARGS="--record -j 12"``
in a clean clone of commit d370fc1 with an empty ``build/``, beside revision
B's ECO and sign-off, the hand-off builds and the tree probe above. The base
revision came out the same as runs 21 and 22: the detailed route's violation
counts iteration by iteration equal run 21's, the repair passes read -0.271,
-0.415, +0.080 and +0.101 ns on their inputs and the fourth found nothing to
repair, and the sign-off run ended ``SIGNOFF PASS coconut_btr: 28 passed`` (the
lock check reads not applicable in that clone) with setup 0.10065 ns and hold
0.082931 ns, its recorded figures equal to ``runs/signoff.csv``. The own
checks passed with the same clock figures (skew 0.529 ns, insertion 2.663 ns).
Times: clean clone to routed database 80 min, post-route stage 42 min, final
4 min, sign-off 17 min, own checks 2 min (2 h 25 min to the base's own
checks). The clone was fast-forwarded to later commits (records, docs and
``signoff/pending`` only) before its revision B part, which then ended with
``SIGNOFF PASS coconut_btr_b: 29 passed`` and passing own checks; the whole
command ended with exit 0 after 12,633 s (3 h 31 min).
