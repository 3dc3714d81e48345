Runs 16 to 18: the routed slack, antennas at global routing, the post-route repair
----------------------------------------------------------------------------------

These runs start from run 15's global-route database (commit 51ef70b's files).
They measure what the extracted routed design misses on the new outline, try
one cure for the nets that break the antenna rule after the detailed route,
and bring the post-route repair (``flow/eco.tcl``) to its detailed route on a
routed database of the new outline.

Run 16 finished
~~~~~~~~~~~~~~~

Run 16 (the routing stage with its own antenna rounds, 12 threads) ended after
the records of ``r16_antenna_rounds.rst`` were written. Its third round ended
with one Metal5 short left after 64 iterations and 15 nets over the antenna
ratio; the whole stage took 6 h 12 min (CPU 21 h 44 min)::

  [INFO DRT-0199]   Number of violations = 1.          (60th stubborn tiles iteration)
  [INFO DRT-0267] cpu time = 04:25:58, elapsed time = 02:18:55, ...   (third round)
  [INFO ANT-0002] Found 15 net violations.
  Elapsed time: 6:12:14[h:]min:sec. CPU time: user 78216.40 sys 146.95 (350%).

Its database holds 643 diodes on 410 nets: those of the global routing stage
and 519 from the three rounds (385, 93, 41). The 15 nets left break the
cumulative area ratio (200) on Metal2 to Metal4; most are repeater inputs
(``wire*`` and ``fanout*`` buffers) and timing-loop gates in the east column,
and one is an SRAM address pin (``A_ADDR[0]`` of ``u_buffer_3_1``), read with
``check_antennas -verbose`` on the database.

The routed, extracted slack (review finding 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-route stage's extraction (``flow/extract.tcl``: the kit's extraction
rules, capacitance scaled 1.12 at the slow and 0.88 at the fast corner, as
sign-off extracts them) of run 16's routed database, timed in
``flow/eco.tcl`` before any change::

  ECO routed, extracted:
  worst slack max -0.252
  worst slack min -0.071
  tns max -0.675
  ECO routed, extracted: slew misses 54, capacitance misses 62

===========================  ===================  =====================
figure                       global route         routed, extracted
                             (run 15, estimate)   (run 16's database)
===========================  ===================  =====================
setup WNS, slow              -1.03 ns             -0.252 ns
setup TNS, slow              -243.85 ns           -0.675 ns
hold WNS                     +0.01 ns             -0.071 ns
slew / capacitance pins      not counted          54 / 62
===========================  ===================  =====================

So the gap that review finding 1 names has turned round on the new outline:
the global-route estimate, with the wire values fitted to run 12's extraction,
reads about 0.78 ns worse than the extracted route, where up to run 12 it read
better. The aim of the finding (the extracted slack within about 0.15 ns of
the global-route figure) is not met, now by pessimism. This has not been
measured net by net: the per-net study of ``r12_estimate_gap.rst`` has not
been repeated on this database. The figure is also not sign-off's: no
``signoff run`` has read this database.

Run 17: antennas repaired with diodes only at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 15's global routing stage repaired 347 antenna violations with 335
jumpers on 266 nets and with diodes on the rest, and the detailed route then
left 225 nets over the ratio. Jumpers are layer changes in the global route
only, so the guess was that the detailed router does not keep them. Run 17
(``make route`` from run 15's tree database, 8 threads for global routing and
12 for the detailed route, commit of this record) turns the stock step off
(``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty) and repairs in the hook with
``repair_antennas -diode_only`` against the ratio tightened by 25%::

  [INFO GRT-0012] Found 347 antenna violations.
  [INFO GRT-0015] Inserted 617 diodes.   ... 105, 29, 5, 3 in the next rounds
  worst slack max -1.03
  Elapsed time: 7:55.51   (global routing stage)
  Elapsed time: 39:42.05  (detailed route, 0 violations)
  [INFO ANT-0002] Found 198 net violations.

759 diodes at global routing brought the nets over the ratio after the
detailed route from 225 to 198 only: the guess explains a small part. The 198
nets break the cumulative area ratio on Metal3 (about two thirds) and Metal4,
at multiplexer, register scan, and-or and buffer inputs and at 29 SRAM pins.
The cause of the difference between the global route's ratios (none over the
tightened ratio) and the detailed route's is open: the likely candidates are
the detailed router's layer choice on long nets inside their guides and its
pin access on Metal2 and Metal3, and they have not been measured net by net.
The flow keeps the diode-only repair (fewer nets after the detailed route, no
jumper in any guide), but its result does not remove the antenna rounds.

Run 18: the post-route repair on run 16's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` was run on run 16's routed database (the only routed
database of the new outline with few antenna nets), in the build of runs 15
and 16, on 12 threads. Two faults of the stage showed and were fixed:

* ``global_route -start_incremental`` around the repairs stopped inside
  ``repair_timing`` with ``GRT-0703`` (no segment meets a pin): the routed
  database holds no global route that meets every pin, since cells moved in
  the antenna rounds after the global route, and a fresh ``global_route`` on
  the routed database routes no net at all (``Routed nets: 0``: each net has
  its wires). The repair now runs without an incremental global route, and
  after the wires of the changed nets are removed a plain ``global_route``
  routes exactly those nets.
* That route ended 3 tracks over capacity on Metal3 (``GRT-0116``), since the
  routed wires fill the gcells around the new cells. It now runs with
  ``-allow_congestion`` and leaves the 3 tracks to the detailed router.

The repair itself, on the extracted parasitics (new nets estimated from
placement)::

  repair_design: 54 slew, 14 fanout, 67 capacitance violations; 27 resized, 24 buffers
  repair_timing -setup: -0.381 ns at start (with the 0.05 ns margin), 2 gates resized
  repair_timing -hold: 196 hold buffers
  ECO repaired, before legalization:
  worst slack max 0.039
  worst slack min 0.100
  tns max 0.000
  ECO repaired, before legalization: slew misses 22, capacitance misses 42
  ECO: 295 cells added, 34 resized, 0 moved, 1 removed
  ECO: wires of 419 nets removed
  Took 67 seconds: global_route ... -allow_congestion ...

Setup stops 0.011 ns short of its 0.05 ns margin at a clock gate's enable
(``u_writer/g_buffer[6].u_post_low_gate``); 22 slew and 42 capacitance pins
remain on the estimates.

The detailed route of the 419 nets, with every other net's wires in place,
took 9 minutes on 12 threads, from 3,863 violations in its first iteration to
one (the Metal5 short that run 16 left)::

  [INFO DRT-0199]   Number of violations = 3863.     (first iteration)
  [INFO DRT-0199]   Number of violations = 1.
  Took 540 seconds: detailed_route ... -droute_end_iter 64
  [INFO ANT-0002] Found 31 net violations.

So a post-route repair on a routed database of this size costs minutes, as
the review asked. The first antenna round then inserted 49 diodes and its
detailed route stopped before routing::

  [INFO GRT-0015] Inserted 49 diodes.
  [ERROR DRT-0352] Input route guides are congested.
  Error: eco.tcl, 173 DRT-0352

``repair_antennas`` legalizes the cells beside each diode and routes their
nets with the global router, which on the routed database sees the other
nets' wires as full gcells; the router then refuses the guides. Not fixed: the
stage's antenna rounds need the same treatment as the repair (wires of the
moved cells' nets removed, a global route of those nets that may end over
capacity), and that has not been written or run.

Run 19: sign-off of the repaired database without antenna rounds (probe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To read sign-off's figures on the new outline before the antenna rounds work,
run 19 repeated run 18 with ``ECO_ANTENNA_ROUNDS=0`` on the command line (not
the committed setting), copied ``5_4_eco.odb`` to the final stage as
``make final`` does, ran the flow's final stage (``do-6_final.sdc do-6_report
elapsed do-gds``) and then ``signoff run signoff/coconut_btr.toml`` (12
threads) on the result, commit 66af273's files otherwise. The repair took 10.5
minutes, the final stage 5 minutes and sign-off 20 minutes::

  SIGNOFF FAIL coconut_btr (not signed off): 21 passed; failed: routing, antenna, drc, lvs,
    slack, clocks, goals, record; open: electrical

================================  ====================================  ===================================
item                              run 12 (old die, whole repair)        run 19 (new die, probe)
================================  ====================================  ===================================
setup, func, slow                 -1.458 ns, 72 endpoints               -0.054 ns, 1 of 25,876 endpoints
hold                              -0.084 ns                             +0.088 ns (pending row now passes)
slew / capacitance pins, slow     415 / 265                             38 / 50
clock pins over the slew limit    4                                     0 (pending row now passes)
antenna                           0                                     31 nets (no antenna round run)
routing markers                   19,093 and 4 M2.b                     1 Metal5 short, VDD to
                                                                        ``u_loop/net48543`` (also LVS's
                                                                        one short); M2.b passes
IR drop, power, grid              pass                                  pass (power 91.1 mW)
outline goals                     die area fails                        pass (5.587 mm2; pending row passes)
================================  ====================================  ===================================

The worst setup path (``timing/func/slow_1p08V_125C/setup.rpt`` of that run,
excerpt)::

  Startpoint: u_loop/phase[1]$_DFF_PN0_      Endpoint: u_loop/u_window/pending_word[2]$_DFF_PN0_
       7  189.2719  0.9776  0.8262  4.0752 v u_loop/rebuffer53756/X (sg13g2_buf_1)
       3  112.9399  1.4933  1.6486  5.7238 ^ u_loop/_20837_/Y (sg13g2_nor2_1)
       2  151.5848  1.9256  1.5659  9.7406 ^ u_loop/_21204_/Y (sg13g2_nor2b_1)
                                   10.4196   data arrival time           slack -0.0536 ns

Weak cells drive long nets (1 to 2 ns each): the repair's own extraction read
this design +0.039 ns, so sign-off's extraction and the flow's differ by about
0.09 ns on this path. The worst slew pins are the inputs of two antenna diodes
(``ANTENNA_434/A``, 3.624 ns against 2.507 ns) and SRAM address and data pins
of ``u_buffer_3_1`` and ``u_buffer_3_0`` at the typical and fast corners; the
worst capacitance pin is ``fanout54619/X`` (562 fF against 300 fF). The Metal5
short is the one that run 16's routing stage left. ``signoff/pending`` is not
changed by this probe: it is recorded from a ``make signoff`` run, and the own
checks (clock report, layout check, scan flush, four-state) were not run here.

Next, in this order: the antenna rounds of the post-route stage (wires of the
moved cells' nets removed and routed like the repair's), the Metal5 short
(its net's wires removed before the repair's route), the repair read from
sign-off's parasitics rather than the flow's extraction, then ``make signoff``.

Not run
~~~~~~~

* ``make signoff`` (with the own checks) on any database of the new outline; the net-by-net estimate
  study on run 16's database; the post-route repair on run 17's database (198
  antenna nets, so its antenna rounds would repeat run 16's hours).
