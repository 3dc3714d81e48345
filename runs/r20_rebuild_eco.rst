Run 20: clean rebuild, sign-off of the routed database, post-route repair in two passes
=======================================================================================

Run 20 rebuilt the design from a clean checkout on a new machine with the
files of commit 66af273 up to the routing stage (nothing of runs 15 to 19 was
left), then ran the post-route repair of ``flow/eco.tcl`` in the forms that
commits 75a43ef and b11406a give it.

Clean rebuild to the routed database
------------------------------------

``make route`` from an empty ``build/``, 8 threads (12 for detailed routing):

==============================  ============  ====================================================================================
stage                           elapsed       result
==============================  ============  ====================================================================================
synthesis                       1 min         as run 15
floorplan                       15 s
global placement                7 min         placed TNS -0.07 ns, as run 15
resizing and detailed place     6 min
clock tree                      2 min 32 s    +0.10 ns setup and hold, as run 15
global routing                  7 min 21 s    -1.03 ns, TNS -243.85 ns, 0 overflow; 759 diodes (617, 105, 29, 5, 3), as run 17
detailed routing                37 min 14 s   0 violations
==============================  ============  ====================================================================================

From 18:13 to 19:18, 65 minutes in all. The database repeats run 17's: the
flow gives the same result on the same thread counts.

Sign-off's view of the routed database (review finding 1)
---------------------------------------------------------

The sign-off configuration now takes ``-D stage=NAME`` to read an earlier
routed database (a probe, no sign-off). On ``5_route`` with ``--only
parasitics,slack,electrical`` (3 threads, its own ``--out``), sign-off's
extraction and timing read::

  fail setup/func/slow_1p08V_125C: -0.21839 ns (at least 0), u_search/add_operand_i[33]$_DFF_PN0_/Q
       to u_search/bank[2].ring_i[321]$_DFF_PN0_/D; 15 of 25878 endpoints miss, by 1.34 ns in all
  fail slew/func/slow_1p08V_125C: 50 pins over; worst u_buffers/_0817_/B1 3.74 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 65 pins over; worst u_writer/write_enable[5]$_DFF_PN0_/Q 452.2 fF
  fail slew/func/typ_1p20V_25C: 13 pins over; worst u_buffers/u_buffer_2_0/u_macro/A_ADDR[6] 0.7524 ns (at most 0.476)
  figures: period_ns=8.68 setup_slack_ns=-0.21839 hold_slack_ns=0.011579

The post-route stage's own extraction (``flow/extract.tcl``) of the same
database read setup -0.218 ns, hold -0.016 ns, 50 slew and 65 capacitance
pins. So the flow's extraction agrees with sign-off's on setup and on the
electrical counts, and is 28 ps pessimistic on hold. Against the global-route
estimate (-1.03 ns) the routed slack is 0.81 ns better, as in run 16: the
estimate is pessimistic on this outline, and finding 1's aim (within about
0.15 ns) is not met. Before any post-route change, 50 slew and 65 capacitance
pins miss, above the finding's "few dozen".

Why repair_design leaves misses on the routed database
------------------------------------------------------

On the extracted parasitics, ``repair_design`` (10% margins) found 53 slew,
37 fanout and 64 capacitance misses and inserted 60 buffers in 138 nets, yet
16 slew and 39 capacitance misses remained after it and the setup and hold
repairs. A timing session on the routed database with the extraction shows
why (the net into ``A_ADDR[6]`` of ``u_buffer_2_0`` and ``u_buffer_3_0``)::

  Driver pins
   u_buffers/wire50243/X output (sg13g2_buf_8) (1005, 709)
  Load pins
   u_buffers/u_buffer_2_0/u_macro/A_ADDR[6] input (RM_IHPSG13_2P_512x32_c2_bm_bist) 0.014 (1001, 1195)
   u_buffers/u_buffer_3_0/u_macro/A_ADDR[6] input (RM_IHPSG13_2P_512x32_c2_bm_bist) 0.014 (1001, 1327)
       2    0.410    0.242    0.220    5.229 ^ u_buffers/wire50243/X (sg13g2_buf_8)
                     0.932    0.347    5.576 ^ u_buffers/u_buffer_2_0/u_macro/A_ADDR[6]

A buf_8 drives 0.41 pF over about 620 um, and the wire alone adds 0.347 ns of
delay: 0.93 ns of slew at the SRAM pins against 0.595 ns. The writer
registers' output nets carry 0.35 pF over about 750 um from a
``sg13g2_sdfrbpq_1`` (limit 0.3 pF). ``repair_design`` plans its repeaters on
the wire estimate (0.2 fF/um), by which these nets need none, so it inserts
nothing on them. The repair now mends what it leaves: a driver over its limit
gets a buf_8 beside it that takes all its loads, and loads over the slew limit
get a buf_8 at their centre (``eco_mend``, 39 and 9 buffers in this run). With
those, the repair's own count (estimates on the new nets) reads 0 slew misses.
``insert_buffer`` stopped with a segmentation fault on a routed net, so the
buffers are made in the database.

Antenna rounds in the post-route repair
---------------------------------------

The first pass (``5_route`` to ``5_4_eco_1``) ran the repair and then three
antenna rounds, each with the same legalization, wire removal, global route of
the wireless nets and detailed route as the repair (run 18's round had stopped
with DRT-0352). The rounds now run to the end:

=====================  =====================  ==========  ====================
step                   nets over the ratio    diodes      detailed route
=====================  =====================  ==========  ====================
repair's reroute       208 after it (198 in)               9 min, 0 violations
round 1                78                     327         21 min 41 s, 19 left
round 2                29                     150         11 min, 30 left
round 3                13                     50          12 min 32 s, 41 left
=====================  =====================  ==========  ====================

But the database it wrote had lost the timing. The second pass's extraction
of ``5_4_eco_1`` read::

  ECO routed, extracted:
  worst slack max -1.043
  worst slack min -0.208
  tns max -10.289
  ECO routed, extracted: slew misses 160, capacitance misses 59

Each ``repair_antennas`` call on the routed database removed the wires of
about 1,900 nets (the global route after it routed 1,935 nets in round 1),
and the global route of those nets around the kept wires detoured them. The
worst paths run through repair buffers that were sized on estimates and then
drive long detoured nets (``fanout54631``, a buf_1 into 0.347 pF with
2.187 ns of slew; setup -1.262 ns into ``u_loop/sel_length[2]``). The 41
markers left were Metal5 shorts against the SRAM block's supply straps, on
writer-to-loop bus nets (``edge_post[383]``, ``desc_rot_i[87]``). The rounds
are off again (``ECO_ANTENNA_ROUNDS = 0``); the antenna class is open.

An earlier attempt of the same pass, without the mending buffers, gave
209, 65, 17 and 5 nets over the ratio; it stopped at its end because its
script was edited while OpenROAD was still reading it (OpenROAD reads a script
as it runs it). The Makefile now runs each pass from a copy of the scripts.
The second pass of the run with rounds stopped for the same reason
(``EST-0104`` after a cut command) and is not counted.

The two passes without antenna rounds
-------------------------------------

With ``ECO_ANTENNA_ROUNDS = 0`` (commit b11406a) the first pass repeated the
repair above exactly (488 cells added, 47 resized, 644 nets rerouted; global
route of 1,132 nets, 3 tracks over, detailed route 9 min 19 s to 0
violations). Its output, extracted by the second pass::

  ECO routed, extracted:
  worst slack max -0.339
  worst slack min 0.040
  tns max -0.404
  ECO routed, extracted: slew misses 20, capacitance misses 13
  ECO routed, extracted: nets over the antenna ratio 208

So the first pass took slew and capacitance misses from 50 and 65 to 20 and 13
and hold from -0.016 to +0.040 ns, but setup from -0.218 to -0.339 ns, where
its own figure on the placement estimate of the changed nets read +0.075 ns:
the rerouted nets came out longer than their estimate, as in runs 18 and 19.

On that database the placement estimate stopped ``repair_design`` with
``EST-0104`` (inconsistent parasitics state). Three probe sessions on
``5_4_eco_1``: estimate then extraction then ``repair_design`` fails; the same
with every one of the 662,675 guides removed fails; the extraction alone runs.
The cause is not found; the second pass now reads the extraction alone
(``ECO_ESTIMATE = 0``, commit 01ce404), so its new nets carry no wire in its
figures. The first pass is unchanged by that, and the second pass was run
alone from the first pass's database with the committed scripts.

The second pass: setup repair to +0.115 ns and hold to +0.100 ns on its
figures, 2 slew and 5 capacitance misses after ``repair_design`` (SRAM address
pins and writer registers, 0.002 to 0.07 pF over), 6 mending buffers; 26
cells added, 9 resized, wires of 61 nets removed, detailed route 8 min 5 s to
0 violations; 209 nets over the antenna ratio.

Final stage and sign-off
------------------------

The final stage (``make final``) took 5 minutes. ``signoff run`` of the final
database and GDS (``-j 12``, 22 minutes) ended::

  OPEN  antenna      0 of 1 items passed, 187 s
        fail nets: 209 nets break an antenna rule: desc_rot_q[52] on Metal3 at
        u_writer/g_buffer[2].rot_q[7]$_DFF_PN0_/SCD (ratio 491.84, at most 200.00), desc_rot_q[90]
        on Metal3 at u_writer/g_buffer[7].rot_q[0]$_DFF_PN0_/SCD (ratio 619.96, at most 200.00), ...
  FAIL  electrical   10 of 19 items passed, 240 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_loop/wire48064/A 2.543 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_writer/g_buffer[4].rot_q[0]$_DFF_PN0_/Q
        394.4 fF (at most 300), load_slew55058/X 313.3 fF (at most 300)
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_in[7]
  PASS  slack        36 of 36 items passed, 246 s
  PASS  routing      6 of 6 items passed, 582 s
  PASS  lvs          11 of 11 items passed, 973 s
  figures: ... die_area_um2=5.5874e+06 core_area_um2=5.4767e+06 cell_area_um2=1.5986e+06
  wire_length_um=6.9233e+06 power_mw=91.225 period_ns=8.68 setup_slack_ns=0.11477
  hold_slack_ns=0.098122 ...
  SIGNOFF FAIL coconut_btr (not signed off): 27 passed; failed: electrical; open: antenna;
  not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the kit's DRC deck, IR drop, clocks, power and the
outline goals among them. ``signoff/pending`` then got the electrical row
(the antenna row had been written before the run, and the rows of run 12 that
no longer fail were removed), and the second run of the same database
(``-j 10``, ``--record``) is the recorded one (``runs/signoff.csv``).

The worst setup path (slow corner, functional mode, +0.115 ns) runs inside
the timing loop, from ``u_loop/sel_length[0]`` to ``u_loop/s0_samples_i[21]``,
and spends 2.4 ns in three buf_1 repeaters (``rebuffer53795``,
``fanout43610``, ``fanout43609``) into 100 to 133 fF each; the worst hold path
(fast corner, shift mode, +0.098 ns) is a scan path. Both are excerpted in
``runs/r20_paths.txt``.

The electrical misses: the writer register ``g_buffer[4].rot_q[0]`` and
``load_slew55058`` drive nets that the second pass changed and timed without
wire (``ECO_ESTIMATE = 0``), so that pass did not see them. The three scan
inputs have no port buffer in the placed database already (the synthesized
netlist leaves the scan inputs open and the scan hooks connect them); why
these three get none is not traced.

The project's own checks of the final database:

================================  ========================================================  =====
check                             figure                                                    state
================================  ========================================================  =====
layout (``check-layout-final``)   utilization 52.0% (cells 1.594 mm2, macros 1.255 mm2,     pass
                                  core 5.477 mm2), pins, keep-outs, orientation, layers
scan flush                        9 chains (clk chains 1,568 to 1,569 flip-flops), 12,625   pass
                                  scan flip-flops on chains
four-state reset                  final netlist                                             pass
clock report, slow corner         clk: sinks 2.032 to 2.681 ns, skew 0.649 ns (limit 0.6),  fail
                                  insertion 2.681 ns (limit 2.7), fanout at most 8;
                                  ring_clk: 0.563 to 0.610 ns
================================  ========================================================  =====

The clock report read sign-off's extraction of the first run (the same
database). The earliest sinks are SRAM clock pins (2.032 to 2.399 ns), the
latest a writer register (``g_buffer[1].found_phase[0]``, 2.681 ns): the
skew misses by 0.049 ns and the insertion delay meets with 0.019 ns, short of
review finding 6's margins (0.1 and 0.15 ns).

Review findings, as this run leaves them
----------------------------------------

1. Estimates against the routed design: still open. Sign-off's extraction
   and the flow's agree (-0.218 ns on the routed database); the global-route
   estimate (-1.03 ns) is 0.81 ns pessimistic, and the routed database has 50
   slew and 65 capacitance pins before any post-route change.
2. Channels: still open as a finding; the routed database has no routing
   violation, and the remaining slew misses at SRAM pins are mended by
   buffers in the channels (9 in this run).
3. Writer hotspot: not measured in this run; two of the three capacitance
   misses left are writer registers driving buses.
4. Post-route repair: fixed in form (two short passes on extracted wires,
   only changed nets rerouted, 9 and 8 minutes of detailed route, 0
   violations, setup and hold met at sign-off); its antenna rounds are off.
5. ``scan_en``: fixed (runs 13 to 15).
6. Clock tree: open. Sign-off's clock check passes; the own report misses
   skew by 0.049 ns, and insertion meets by 0.019 ns only.
7. Timing-driven placement: on.
8. Hold at the SRAM inputs: fixed, sign-off reads +0.098 ns worst hold (a scan
   path), recorded.
9. Region balance: fixed (run 15 plan).

Times
-----

From a clean checkout: routed database 65 minutes, post-route repair about
27 minutes (first pass 13 minutes with its extraction, second extraction 3,
second pass 11; 9 and 8 minutes of that are detailed route), final stage 5
minutes, sign-off run 22 minutes: about 2 hours in all, at the aim of under
two hours. The second pass was run alone after a stopped attempt, so the
27 minutes add its own time, not the wall-clock time of this session.
