# Coconut-BTR

Coconut-BTR is a four-carrier burst timing recovery and interpolation block for
a DVB-RCS2 hub demodulator, on IHP SG13G2 at 115.2 MHz. It filters the
channelizer's carrier-interleaved samples with a shared root-raised-cosine
matched filter, finds each burst's preamble, stores the burst at two samples
per symbol in one of eight two-port SRAMs, and interpolates it twice with a
shared cubic Farrow bank: a forward pass trains a decision-directed timing loop
from the preamble, and a backward pass delivers indexed symbols to the
demapper over valid/ready. Configuration arrives over a byte-wide register ring
on its own clock. The block is built flat, as one level.

![Routed layout](doc/images/routed.png)

The routed design of run 22 (stage inputs as commit b5a7794), drawn from its
GDS by `flow/routed_picture.py` (top-level routing, grid and pins; cell
interiors left out) on the 2,895 x 1,930 um die: the eight buffer SRAMs in two
face-to-face row pairs around channels A and B with a spine of 160 um between
the macro columns, the slot-table SRAM in the south band, the matched filter
and writer in the west column, the preamble search in the north band, the
timing loop and Farrow bank in the east column down to the south edge.

![Placed layout, units coloured](doc/images/placed.png)

The placed design of run 24 (`flow/layout_picture.py`), with the units
coloured as the legend gives. Run 24 rebuilt release 1.0 from a clean
`build/` with the release's files, and its routed database read the same
setup slack as run 21's (-0.271 ns on the flow's extraction, 273 endpoints
short), whose placement release 1.0 carries.

## Release 1.0

Release 1.0 is commit e5a0e71dbdb39d11c80e2bada403e070bad972b9 (e5a0e71);
a tag `release-1.0` on that commit is only a convenience and may be missing
from a clone. Its figures come from runs 22
and 22b: the post-route stage, final stage and recorded sign-off runs of both
revisions, run by `make eco`, `make final`, `make signoff-run`, `make
revision-b` and `make signoff-b` at commit d370fc1, whose stage inputs equal
those of b5a7794, on the routed database that run 21 built with the same
inputs to synthesis, floorplan and routing (commit e71c493). A single `make
signoff` from a clean clone of d370fc1 with an empty `build/` (run 23,
`SIGNOFF_ARGS="--record -j 12"`) repeated the base revision exactly: every
detailed-route iteration's violation count, every repair pass's figures, and
sign-off's recorded figures (SIGNOFF PASS, setup +0.101 ns, hold +0.083 ns,
`runs/signoff.csv` unchanged; its lock check reads not applicable in that
clone), and its own checks passed with the same clock figures. It took 2 h
23 min from the clean clone to the base's sign-off result, beside other runs.
Its revision B part then ended with SIGNOFF PASS (29 passed) and its own
checks passed; the whole command ended with exit 0 after 3 h 31 min (the
clone was fast-forwarded before that part to later commits, which change
records, docs and `signoff/pending` only).

## Release 1.0.1

Release 1.0.1 is commit 2cb213cb3bb4bc82390af9c56fdab75b48e3d13c (2cb213c). It changes the hand-off views, revision
B's sign-off configuration and the documents. Nothing in either layout
changed: run 24 rebuilt release 1.0 from an empty `build/` with these files,
and both revisions' routed databases, final databases and recorded sign-off
figures came out equal to runs 22 and 22b (`runs/signoff.csv` unchanged by
the recorded runs of both). Release 1.0's figures above stand, with the runs
that made them. The record is `runs/r24_handoff_fixes.rst`.

| change | result in run 24 | commit |
|---|---|---|
| release 1.0 named by its commit hash | README | a9b73ca |
| revision B's frozen check excepts the 129 `mon_out` pin buffers by name (`eco/frozen_except.py` from the base database), not `output*` | revision B's recorded sign-off run: list checked first, then SIGNOFF PASS, 30 passed, frozen 8 of 8 | 05b1d72 |
| Liberty views set against the netlist with its parasitics at two driving and load conditions; `make handoff-check` fails where a port reads more than 20 ps better than the netlist | both revisions' final databases with sign-off's extraction: no port more than 0.5 ps better, inputs up to 0.103 ns worse | bbb78ad |
| timing views of the shift mode, each corner (`coconut_btr_shift_CORNER.lib`; the func views are now `coconut_btr_func_CORNER.lib`) | as above | bbb78ad |
| scan-chain description from the final database, checked against the scan flush by trace and by simulation | passes on both revisions' final databases | 46e431e |
| antenna gate and diffusion area (and the net's partial metal and cut areas) on every signal pin of the abstract (`flow/lef_antenna.py`), read back by the abstract check | 362 pins on both revisions' final databases, read back as written | bbb78ad |
| integration notes read against the release's runs and corrected, with the release's IR drop | 2.57 mV (0.21%) on VDD, 1.16 mV (0.10%) on VSS, both revisions | bbb78ad, 2cb213c |
| placed picture of run 24 with a legend of the unit colours | README | a9b73ca |

## Release 1.0.2

Release 1.0.2 is commit 76fe6dee562b389629e88f47686b547bd3f8595e (76fe6de), the head of branch
`release-1.0.2`, which follows release 1.0.1; main is merged with it. It mends the frame restart. When a later `smp_sof`
came one to six samples after slot 0's window start sample, the filter output
centred on that old sample still carried slot 0's tags and started the window
that the restart had armed for the new frame, on noise, so the new frame's
slot-0 burst was lost. Both layouts of releases 1.0 and 1.0.1 have the fault.
The matched filter now marks an output stale while a later slot-0 start of its
carrier lies among its taps, and a stale output of an even slot starts no
window (the Coconut-BTR specification, section Carriers, slots and bursts,
gives the rule). The testbench's schedule run covers every filter tap that the
flag watches (restarts at +1 to +6 samples, even slots) and an odd slot whose
window must still be served. Release 1.0.1's RTL fails it, the mended RTL
passes all twelve runs, and so do the gate-level runs of the mended netlist.

The RTL in `rtl/` carries the mend. The layout is release 1.0.1's routed
database with the mend added by ECO: the flow builds that database from a
copy of `rtl/` with `eco/frame_restart.patch` taken out, and `make
frame-restart` (`eco/frame_restart.tcl`, then the post-route stage's antenna
rounds and repair passes) adds 10 cells (5 scan flops in one chain, 5 gates),
moves none and routes the changed nets. Sign-off proves the final netlist
against the synthesis of the mended RTL (`make rtl-synth`), and the base's
frozen check holds every cell of release 1.0.1's routed database in place.
Revision B is its ECO again on the mended base. Run 33 made every figure, at commit bdd8df1 of that branch, whose stage
inputs are the release's (`runs/r32_frame_restart.rst`, which also gives run 32, whose new
flops overloaded three clock leaves).

| item | result in run 33 |
|---|---|
| mend on the routed base | 10 added, 0 moved, 0 resized; antenna 0; the repair pass found nothing to repair; setup +0.101 ns, hold +0.083 ns on the flow's extraction |
| base, whole `signoff run` (recorded) | **SIGNOFF PASS**, 30 checks passed, frozen 5 of 5 (0 changes); setup +0.101 ns, hold +0.083 ns; IR 0.214% on VDD, 0.097% on VSS; 90.85 mW; mutants 28 of 30 and 18 of 20 |
| revision B's ECO on the mended base | 2 added, 258 moved (0.34%), 0 resized, 120 registers on other clock leaves; its antenna round put 15 diodes on 13 nets and left none; 1 h 29 min on 6 threads |
| revision B, whole `signoff run` (recorded) | **SIGNOFF PASS**, 30 checks passed, frozen 8 of 8 (0 changes beyond the 129 excepted `mon_out` pin buffers); setup +0.101 ns, hold +0.083 ns; IR 0.214% on VDD, 0.097% on VSS; 91.30 mW |
| own checks | pass in both revisions: clock report (skew 0.529 ns, insertion 2.663 ns), layout check (51.9%, revision B with its pin rule), scan flush (12,630 flops, chains of 1,568 to 1,574 and 79) and four-state reset; hand-off views of both revisions written and loaded (`make handoff handoff-check`, `make handoff-b handoff-check-b`): no port better than the netlist, inputs up to 0.103 ns worse |

## Release 1.1, in progress

Release 1.1 lowers the block's power to at most 65 mW for each revision at
the same targets, pins and function, with the clock margins of skew at most
0.5 ns and insertion delay at most 2.55 ns. Main now carries its first parts,
so `make signoff` on main builds a design that is not a release; releases
1.0, 1.0.1 and 1.0.2 are built at their commits. Main's RTL also carries
release 1.0.2's frame-restart mend, written for its gated pipeline, with every
output port equal to release 1.0.2's on every cycle of all twelve testbench
runs (`make port-hash`). Run 36 built main's design from an empty `build/`
at commit 1d504a1, on release 1.0's die, and its base `signoff run` ends
with **SIGNOFF PASS** (29 checks passed; setup +0.116 ns, hold +0.097 ns,
48.51 mW), recorded in `runs/signoff.csv`; a second run on the same
database without `--record` compares them and ends with **SIGNOFF PASS**, 30
checks passed, record included. Revision B's ECO on that base ends its
`signoff run` with **SIGNOFF PASS** (30 checks passed, frozen 8 of 8,
48.62 mW), recorded too. Two of the project's own checks fail in both
revisions (Status, below).

| part | state | run |
|---|---|---|
| 42 new clock gates through `btr_clock_gate`, enables from the schedule or the registers' own load conditions | in the RTL; clocked share of the `clk` flops in the workload 0.468 to 0.205; bench, coverage, mutants, four-state and the port hash against release 1.0 pass, with `pass_cycles` 4,093 and `drain_cycles` 4,142 | 27 |
| tap select of the loop's sample window ahead of the clamp (release 1.0's worst path spent 2.05 ns in its buffer tree) | in the RTL; 4.70 to 3.87 ns on the synthesized netlist without wires | 27 |
| clock tree sized for its loads, leaves joined, trunk through clear columns, spare fanout for revision B | in the flow; on release 1.0's placement the global route reads skew 0.380 ns and insertion 2.672 ns, and clock cells about half of release 1.0's | 28 |
| power estimate with the workload's activity (`make power-estimate`) | calibrated on release 1.0's final database within 1.4% of sign-off's 90.8 mW; its net lookup fixed for escaped names after it stopped run 30 at 75.3% annotation (now 99.7%) | 29, 30 |
| trial through global route on release 1.0's die | estimated 50.2 mW at the tree stage and 52.4 mW at global route (clock network 15.3, flops 21.9); cells 1.492 mm2 (50.2%); clock 2.047 to 2.534 ns with skew 0.487 ns | 30 |
| die derived again at 52% | open; about 5.30 mm2 of core estimated from run 30 | 30 |
| routing and the base's sign-off of main's design | SIGNOFF PASS, 29 checks passed, recorded: setup +0.116 ns, hold +0.097 ns, no slew or capacitance pin over, 48.51 mW, cells 1.531 mm2; post-route passes now count a pin over its limit less the 10% margin as a miss (commit 1d504a1; before it, a clean build of b8ea57e ended sign-off with one pin at 305.3 fF against 300 fF) | 36 |
| own checks of main's final database | scan flush and four-state reset pass; the layout check and the clock report fail, listed in `signoff/pending` (Status); latest sink 2.588 ns against release 1.1's aim of 2.55 ns | 36 |
| revision B of main's design | frozen exception list written again from run 36's base (pin buffers `output2395` to `output2523`); ECO: 0 added, 258 moved (0.32%); SIGNOFF PASS, 30 checks passed, frozen 8 of 8, recorded: setup +0.116 ns, hold +0.097 ns, 48.62 mW; own checks as the base's | 36b |
| power of both revisions at sign-off against the 65 mW aim, clock margins of 0.5 and 2.55 ns, die at 52% | 48.51 and 48.62 mW; skew 0.616 ns and latest sink 2.588 ns miss the margins; die open | 36, 36b |
| release 1.0.2's frame-restart mend | in the RTL, written for the gated pipeline; the port hash against release 1.0.2 passes on all twelve runs, and CI's bench, coverage and mutants pass | |
| flow through placement on the mended RTL | global placement without the placer's timing rounds, in which OpenROAD's resizer stops on this netlist ([CRITICAL RSZ-2008], deterministic at 4 and 8 threads); placed -0.01 ns, TNS -0.03 ns after detailed placement's repair (one round: -0.02 and -0.02 ns), placer 2 minutes instead of about 28; CI passes | 34, 35 |

One survivor of the mutant check on the new RTL (the load condition of
carrier 3's drop-slot register inverted) is a gap of the bench, not a power
change: run 27's record gives the test that would catch it. The bench is
locked, so that test is not in it yet.

## Status

Main is not signed off. Its design (release 1.1's RTL and clock tree on
release 1.0's die, commit 1d504a1) ends the sign-off command's run with
**SIGNOFF PASS** in both revisions, recorded (runs 36 and 36b), but two of
the project's own checks fail in both revisions, and these rows of
`signoff/pending` stand:

| rows | miss (runs 36 and 36b) |
|---|---|
| `clock-report-final`, `clock-report-b` | clock skew 0.616 ns at the slow corner against 0.6 ns; leaf net `clknet_2_2_0_u_writer/g_buffer[0].search_clk` with 10 pins against 8 (5 clock buffers and 5 antenna diodes) |
| `check-layout-final`, `check-layout-b` | utilization 50.8% against 52% within one point |

Meeting them needs a new layout: release 1.1's die derived again at 52%,
and its clock tree. `make signoff` on run 36's databases (run 37, commit
2d11ce0) ended both revisions' `signoff run` with **SIGNOFF PASS** (30 and
31 checks passed, the recorded figures compared), redid revision B's ECO to
the same database, printed each of these misses with its row, and ended
with a failure at its last step, `make own-verdict`, as it will until these
checks pass.

Release 1.0.2 is signed off in both revisions at commit 76fe6de (run 33,
above): the base's recorded `signoff run` ends with **SIGNOFF PASS** (30
checks passed) and revision B's with **SIGNOFF PASS** (30 checks passed, frozen 8 of 8), with the 1% IR-drop share in
both; `runs/signoff.csv` held both runs' figures until run 36 recorded
main's base and revision B. Main's flow places without the placer's timing rounds, in which
OpenROAD's resizer crashed on main's mended RTL (runs 34 and 35), and CI
passes at commit 29d4852. Releases 1.0 and 1.0.1 are
signed off, both revisions, at their commits
(e5a0e71 and 2cb213c), and their layouts carry the frame-restart fault that
1.0.2 mends. The locked limits now hold the block to its share of
the IR-drop budget, 1% a rail (commit d1b5012); release 1.0.1's layouts,
rebuilt in run 31, end their whole `signoff run` with that bar in **SIGNOFF
PASS**, base (30 checks passed) and revision B (31 passed), with 0.214% on
VDD and 0.097% on VSS in both. For the layouts of releases 1.0
and 1.0.1: the base revision's recorded `signoff run`
of run 22's final database and GDS ends with **SIGNOFF PASS** (29 checks
passed), and revision B's, of its ECO on that database, with **SIGNOFF PASS**
(30 checks passed); their figures stood in `runs/signoff.csv` until run 33
recorded release 1.0.2's. Run 24 rebuilt both from an empty `build/` at
release 1.0.1's files and its recorded sign-off runs ended the same way (29
and 30 checks passed, revision B's with the narrowed frozen exception) with
the same figures. Run 22 reran the post-route stage, the final
stage and sign-off on run 21's routed database (stage inputs as commit
b5a7794; synthesis to routing as run 21, commit e71c493), and revision B's
ECO, final stage and sign-off followed on it (commit d370fc1, whose stage
inputs equal b5a7794's).

Base revision of release 1.0.2 (run 33, which repeats run 22's figures but
for power): setup slack +0.101 ns and hold +0.083 ns over both modes and
all three corners; no slew, capacitance or port buffer miss, no net over the
antenna ratio, routing, the kit's DRC deck and LVS clean, IR drop (0.214% on
VDD, 0.097% on VSS) and power (90.85 mW) within limits, and the outline goals met (5.587 mm2, aspect 1.50).
The own checks on the final database pass: clock report (skew 0.529 ns,
insertion delay 2.663 ns at the slow corner on sign-off's extraction, fanout
at most 8), layout check (utilization 51.9%), scan flush and four-state
reset. Run 22's record is `runs/r22_post_route_estimate.rst`; the worst
paths are excerpted in `runs/r22_paths.txt`.

Revision B (`runs/rb_revision_b.rst`, last section; on release 1.0.2's base,
run 33b): `mon_out` on the north
edge's eastern half and the tighter `smp_*` and `sym_*` budgets, with 2
instances added and 258 moved (0.33%, at most 4%), no clock buffer changed;
frozen, equiv and rtl pass against the base, setup +0.101 ns and hold
+0.083 ns, and the own checks pass (clock report as the base's, layout check
with revision B's pin rule, scan flush, four-state reset).

How run 22 got there (commit b5a7794):

- The post-route repair passes now time their new nets on the placement
  estimate in every pass. The estimate had stopped `repair_design` with
  EST-0104 from the second pass on; probes found the cause, removing the fill
  after the estimate on a database whose fill the stage itself had placed, so
  the fill now comes out first. Run 21's passes had read -0.478 and -0.745 ns
  on their second and third inputs; run 22's read -0.415 and +0.080 ns, and
  the fourth pass found nothing to repair (48 minutes for the stage instead
  of about 78).
- Where a driver's loads spread farther than 300 um, the mending buffer
  stands half way to the far loads, off the macros, instead of beside the
  driver, where it drove the same wire (run 21's one capacitance miss,
  321.7 fF on a net of about 1,000 um).

What changed, and what each change gained (records in `runs/`):

| change | measured effect | run |
|---|---|---|
| die 2,895 x 1,930 um (5.587 mm2, 1.50:1), core 5.477 mm2 | placed utilization 48.3% (CI); the final figure needs a routed run | 15, CI at e1c9344 |
| channels of 130 um, east column down to the south edge, revision B strip of 100 um | east units at 45% of their free area; reviewed (DR-28 to DR-38) | 14, 15 |
| wire estimates fitted to run 12's extraction (Metal5 C x 2.6, R 0.44 ohm/um, vias 20 ohm) | the estimate no longer hides the buses' length; see the estimate-gap study | 14 |
| timing-driven global placement, trial buffers not kept (the releases; main now places without timing rounds, run 35) | placed -0.03 ns, TNS -0.07 ns (run 12: -0.03 ns) | 15 |
| rebuffer series removed after each repair | a 58-cell series had cost 1.36 ns placed | 13 |
| `scan_en` timed at the shift rate in the flow | no repair spent on 12,600 scan-enable pins | 13 to 15 |
| clock gates drive their trees through `sg13g2_buf_16`, leaf drivers follow their sinks, fanout check | sinks 1.780 to 2.265 ns (insertion 2.265 ns, skew 0.485 ns) on estimates, no clock net over 8 loads, +0.10 ns setup and hold after the tree | 15 |
| spine of 160 um between the macro columns, lower global-route reserve, clock nets on the default rule | global route overflow from 3,000 to 10,000 tracks (run 14) to 0 in 7 min 40 s | 14, 15 |
| no repair at global routing | its incremental route ran without an end beside a small overflow (runs 10 and 15) | 15 |
| post-route repair that routes only the nets it changes, from parasitics extracted in a session of its own; a global route of the changed nets alone instead of an incremental one (GRT-0703) | on run 16's database: setup -0.252 to +0.039 ns and hold -0.071 to +0.100 ns on the extracted parasitics, 419 nets routed in 9 minutes; its antenna round stops with DRT-0352 | 18 |
| antenna rounds moved from the routing stage into the post-route repair | the routing stage writes its database after its first route (39 min 42 s in run 17) instead of after three rounds (6 h 12 min in run 16) | 16, 17 |
| antenna repair at global routing with diodes only | 198 nets over the ratio after the detailed route instead of 225, with 759 diodes | 17 |
| post-route repair in two passes, each from its own extraction; buffers where `repair_design` leaves a miss on a long routed net; nets with router markers rerouted | from the routed database's -0.218 ns, 50 slew and 65 capacitance pins to sign-off's +0.115 ns and 1 slew and 3 capacitance pins | 20 |
| antenna rounds inside the post-route repair, with the repair's reroute | 208 to 13 nets in three rounds, but setup -0.218 to -1.043 ns and 160 slew pins: off again | 20 |
| antenna rounds in sessions of their own, every other cell locked, after each repair pass | 181 nets over the ratio on the routed database to none at sign-off; a round reroutes only the nets it repairs | 21 |
| repair passes until one finds nothing to repair (at most five) | from the routed database's -0.271 ns, 62 slew and 63 capacitance pins to sign-off's +0.074 ns, 0 slew pins and 1 capacitance pin | 21 |
| buffer at each `scan_in` pin in the scan stitching | port buffer check passes | 21 |
| SRAM clock lead 0.15 ns instead of 0.25 ns | clock skew 0.649 to 0.529 ns, insertion 2.681 to 2.655 ns (own clock report, sign-off's extraction) | 21 |
| fill removed before the placement estimate in each repair pass (EST-0104's cause), so every pass times its new nets on the estimate | passes' inputs -0.271, -0.415, +0.080, +0.101 ns (run 21: -0.271, -0.478, -0.745, -0.039, +0.052); four passes, 48 min instead of about 78 | 22 |
| mending buffer half way to the far loads where a driver's loads spread over 300 um | the last capacitance miss (321.7 fF) gone; sign-off's electrical check passes | 22 |

Targets against release 1.0.2's figures (recorded sign-off runs of run 33's
mended base and of revision B's ECO on it, run 33b), with the runs that last
measured the rest, and what stays open:

| target | limit | measured | run | state |
|---|---|---|---|---|
| whole `signoff run`, base | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | 33 | closed |
| whole `signoff run`, revision B | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, frozen 8 of 8 | 33b | closed |
| setup slack, every mode and corner | 0 | +0.101 ns | 33 | closed |
| hold slack, every mode and corner | 0 | +0.083 ns | 33 | closed |
| slew, capacitance, fanout, port buffers | none over | none over; port buffers pass | 33 | closed |
| antenna ratio | none over | none over | 33 | closed |
| routing, DRC deck, LVS | clean | pass | 33 | closed |
| clocks (sign-off: propagated tree, edges, port skew) | pass | pass | 33 | closed |
| IR drop, power | 1% a rail (the block's share); reported | 0.214% VDD, 0.097% VSS; 90.85 mW | 33 | closed |
| outline | 5.48 to 5.70 mm2, aspect 1.49 to 1.51 | 5.587 mm2, 1.50 | 33 | closed |
| utilization at the end (own layout check) | 52% within one point | 51.9% (cells 1.586 mm2, macros 1.255 mm2, core 5.477 mm2); the check passes | 33 | closed |
| clock skew / insertion delay, slow corner (own clock report, sign-off's extraction) | 0.6 / 2.7 ns | 0.529 / 2.663 ns (earliest sink 2.133 ns, latest a writer register at 2.663 ns); fanout at most 8 | 33 | closed; margins 0.071 and 0.037 ns, under the 0.1 and 0.15 ns aimed at (open, cause in run 22's record) |
| scan flush, four-state reset (own checks, final netlist) | pass | pass (12,630 scan flops, chains of 1,568 to 1,574 and 79) | 33 | closed |
| frame restart: the new frame's slot-0 burst served, an odd slot's window kept | testbench's schedule run | passes on the RTL, the synthesized netlist and the final netlist (bench, gatesim); release 1.0.1's RTL fails it | 33 | closed |
| global-route estimate against the routed slack | within about 0.15 ns | -0.86 ns against -0.271 ns (flow extraction of run 21's routed database, which run 22 starts from; 0.59 ns pessimistic) | 21 | open |
| rebuild time, clean checkout to sign-off run | under 2 hours | 2 h 23 min in run 23 (`make signoff` from a clean clone, beside revision B's ECO, hand-off builds and probes): routed database 80 min, post-route stage 42 min, final 4 min, sign-off 17 min | 23 | open |
| revision B | SIGNOFF PASS, at most 4% changed | SIGNOFF PASS, 30 checks passed; 2 added and 258 moved instances (0.34%) on the mended base, `mon_out` on the north edge's eastern half, 120 registers on other clock leaves; setup +0.101 ns, hold +0.083 ns; own checks pass | 33b | closed |
| hand-off views | built and loaded | both revisions of release 1.0.2, with sign-off's extraction of each: no port reads better than the netlist, inputs up to 0.103 ns worse, scan-chain description equal to the scan flush (`make handoff handoff-check`, `make handoff-b handoff-check-b`) | 33, 33b | closed |

Among the 30 checks of run 33's base sign-off run: the testbench (design,
bench), throughput (4,093 and 4,142 cycles against 4,096 and 4,200), mutants
(28 of 30 and 18 of 20 caught), coverage, the size check (61,823 cells in the
mended RTL's synthesis), constraints (sdc, constrained, exceptions),
crossings, structure, the rtl check (334 of 40,896 compare points rest on
20,000 random cycles, as the tool notes) and equiv on the final netlist,
gate-level simulation, and frozen (0 changes to the ports, pins, outline and
every cell's place against release 1.0.1's routed database).

CI (`.ci/run` in a fresh clone with an empty HOME) passed at commit 2d11ce0
in 18 min 1 s, beside run 37's revision B ECO on 6 threads. It passed at commit 1d504a1
in 23 min 53 s, beside run 36's detailed routing on 12 threads, with the new
test of the margin reader (3 of 3 cases right). It passed at commit 29d4852
in 23 min 47 s, beside placement trials on 4 threads for its first 18
minutes: the function checks, the flow through placement with global
placement now without timing rounds, `signoff run --early` on the placed
database and the layout check (run 35; the commits after 29d4852 change the
README and records only). It passed again at commit 1debe6a in 23 min 59 s
with nothing else running (the commit after it adds this sentence only). It failed at commit f95d37a
after 29 min 48 s, and at commit f522bf5 after 32 min 44 s, both times with
nothing else running: its function checks passed, and the flow through placement
stopped where OpenROAD's resizer crashed in global placement on main's
mended RTL, at the same pin and iteration both times (run 34). At commit 4ba7d27 it
failed the same way, at the flop that drives the same net (run 35). It passed
at commit 50e0fd4
in 57 min 25 s with nothing else running (the commit that adds this sentence
changes the README only). With release 1.1's RTL on main, that is far over
the 20-minute aim: global placement of the new netlist is about three times
as slow as release 1.0's (run 30's record). It passed at commit 2312a44 in
63 min 43 s with little else running. It passed at commit
bb7fa85 in
49 min 15 s, beside revision B's ECO on 6 threads, a trial synthesis and
placement on 8 and simulations (over the 20-minute aim; the release's later
commits change records and documents only). It passed at commit 46e431e in
37 min 58 s on the new machine, beside run 24's post-route stage on 12
threads and probes on 4 (over the 20-minute aim; later commits change
hand-off scripts, records and documents only). It passed at commit e71c493 in
20 min 39 s, beside the post-route repair's fourth and fifth passes on 12
threads: 39 s over the 20-minute aim under that load. It passed at 0b098f8 in
17 min 40 s beside revision B's ECO on 6 threads, and at fa54817, on a less
loaded machine, in 14 min 53 s. At d370fc1 (the post-route stage and the
records of run 22 changed) it passed in 14 min 22 s, beside revision B's ECO
on 6 threads.

Known weaknesses: the global-route estimate is 0.59 ns pessimistic against
the routed database; the clock margins (0.071 ns on skew, 0.037 ns on
insertion delay) are below the 0.1 and 0.15 ns aimed at, mostly from long
trunk nets whose routed wire delay is about three times the tree step's
estimate and a trunk that doubles back on its way to some hubs (run 22's
record: a probe of the tree step with each branch buffer at the point of its
group's box nearest to its parent shortened the mean root-to-hub path from
2,841 to 1,799 um; not routed, not in the flow); why the fill placed by the post-route stage, removed after the
placement estimate, stops `repair_design` (EST-0104) was not traced, only
avoided; the detailed-route arguments are built in three scripts
(`flow/eco.tcl`, `flow/antenna.tcl`, `eco/revision_b.tcl`) instead of one.
A row of `signoff/pending` covers its whole own check, so a new miss of a
listed check also lets `make signoff` go on to revision B (it still ends the
run with a failure); the own checks' runner and verdict were tried on bad
inputs once by hand and have no test in `make ci` (run 37's record).

Frame restart: with the second `smp_sof` at `4W + (T-1)/2 + 1` samples after
slot 0's start (+7 for 13 taps), the reference model completes the old
window, since its centre output comes with the sample before the restart, but
the RTL discards it, since that output reaches the sequencer one cycle after
the slot start has cleared the entry. The specification's "a window whose
start sample came just before the `smp_sof`" leaves this boundary open, the
testbench has no case there, and releases 1.0 and 1.0.1 behave the same. The
testbench's restart cases are laid out for 13 taps only; the +2 odd case was
not seen to catch the parity edit on its own, since the bench stops at the +1
case's mismatch; and where a coefficient write held back by a kept odd burst
is applied later is not checked (`runs/r32_frame_restart.rst`). One survivor
of run 33's mutant check, `u_writer.phase` never reset, has no test and was
not looked into.

Run numbers refer to the records in `runs/`. The matched filter has 13 taps:
the first synthesis held far more cells than the planned 31,000 at every
accepted length, and 13 comes nearest (run 01).

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/coconut_btr.toml --only lock,design,bench,coverage,mutants`,
the test of the post-route repair's margin reader (`make test-eco-margin`),
the flow through placement, `signoff run --early` on the placed database and
the layout check.

The whole build, from a clean checkout to GDS and sign-off:

    make signoff

It runs every flow stage that is out of date (synthesis, floorplan, placement,
clock tree, global routing, detailed routing, the post-route repair and the
final stage), `signoff run signoff/coconut_btr.toml` on the final database and
GDS, the project's own checks of the final netlist (clock tree, floorplan and
scan targets, scan flush, four-state reset), and then the same for revision B:
its ECO on the routed base database, its own sign-off run
(`signoff/coconut_btr_b.toml`) and its own checks. `make handoff` and
`make handoff-b` write the hand-off views of each revision into
`build/handoff/`. A failing stage or sign-off run stops `make signoff`. Each
own check runs through `scripts/own_check.py`: a miss that the check
judged, and that `signoff/pending` lists under the check's make target
(a key without a colon), is printed with its row and the run goes on; a
miss without its row, a crash, a missing input or a time-out stops it. The
last step, `make own-verdict`, ends `make signoff` with a failure while any
own check fails or is listed, or a row stands under a check that passes, so
the design is signed off only by a `make signoff` that ends with exit 0.

Run 36 (main's design, this machine, the same thread counts) took 2 h 5 min
from a clean `build/` to the routed database (detailed routing 1 h 25 min),
1 h 29 min for the post-route stage (five passes), 6 min for the final stage
and 26 min for the sign-off run (`-j 12`). On its databases, `make signoff`
took 2 h 1 min, with revision B's ECO redone (run 37).

On 8 threads (12 for detailed routing and the post-route repair), run 20 took
65 minutes from a clean `build/` to the routed database (placement 16
minutes, clock tree 3, global routing 7, detailed routing 37). Run 21 took
78 minutes from placement (detailed routing 54 minutes, with probes on 4 to 8
threads beside it), about 78 minutes for five repair passes and their antenna
rounds (passes of 7 to 13 minutes, rounds of about 5), 5 for the final stage,
24 for the sign-off run (`-j 12`) and about 3 for the own checks. Run 22
took 48 min 42 s for the post-route stage (four passes, three with antenna
rounds), 4 min 35 s for the final stage, 18 min 48 s for the sign-off run
(`-j 12`) and about 4 minutes for the own checks.
Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench vectors from the reference model |
| `make bench` | builds and runs the twelve testbench runs (`tb/run.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, saved in `build/flow` |
| `make revision-b`, `make signoff-b` | revision B's ECO, and its sign-off run and own checks |
| `make handoff`, `make handoff-b`, `make handoff-check` | hand-off views of each revision, and loading them as an integrator would: the abstract and netlists in OpenROAD, each timing view under a top against the netlist at two conditions, the scan-chain description against the scan flush |
| `make early`, `make check-layout` | constraint and floorplan checks of the placed database |
| `make four-state`, `make scan-flush` | the project's own reset and scan checks, on the RTL and the placed database |
| `make final-checks` | the same checks and the clock report on the final database |
| `make own-verdict` | the verdict of the own checks that `make signoff` ran, against `signoff/pending` |
| `make picture` | the layout picture of the placed design |
| `make power-estimate STAGE=4_cts` | power at the typical corner with the workload's activity, from a gate-level simulation of a stage's netlist (`5_1_grt`, or `POWER_DB` and `POWER_SPEF` for another database) |
| `make port-hash` | every output port hashed on every cycle of all twelve bench runs, against release 1.0.2's RTL |

`build/` may be a link to a folder outside the checkout. Every stage of the
base is redone when the content of its inputs changes. Revision B's ECO and
final stage are redone when an input is newer than their result, by date, so
a fresh checkout on a kept `build/` redoes them (run 37). Each stage's thread count is pinned in
the Makefile (8, and 12 for detailed routing and the post-route repair), since
the placer, the router and the repairs repeat their results only on the same
thread count.

## Tools

The project needs these tools on the path, as the machine image provides
them: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang
front end, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 process kit in `$PDK_ROOT`. The placed picture needs Pillow in the
Python that OpenROAD runs (Debian's `python3-pil`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | generated vectors (`tests/cases/`) and the tests of the project's own checks |
| `constraints/` | SDC for the functional and scan-shift modes, and revision B's functional SDC |
| `flow/` | ORFS configuration, stage hooks, floorplan generator, power grid, layout check, hand-off views |
| `eco/` | revision B: the ECO script, its make targets and its port budgets; release 1.0.2's frame-restart mend (`frame_restart.patch`, `frame_restart.tcl`), which main's flow does not run: they run at release 1.0.2's commit (76fe6de), whose Makefile builds release 1.0.1's database and applies them |
| `scripts/` | the four-state reset check, the scan flush, the clock report, and the own checks' runner and verdict for `make signoff` |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points, pending items |
| `doc/` | specification, interface, physical plan, integration notes, review table |
| `runs/` | the run table and a record of each run that decided something |
