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

![Placed layout, cells coloured by unit](doc/images/placed.png)

The placed design of run 15 (commit b56c7c7), drawn by `flow/layout_picture.py`
on the 2,895 x 1,930 um die: the eight buffer SRAMs in two face-to-face row
pairs around channels A and B with a spine of 160 um between the macro
columns, the slot-table SRAM in the south band, the
matched filter (blue) and writer (green) in the west column, the preamble
search (purple) in the north band, the timing loop and Farrow bank (orange) in
the east column down to the south edge, sequencer, ring node and configuration
(reds, yellow) in the south band, and the pass-through (light blue) in the
north-east.

## Status

The design is **not signed off**, and revision B is not routed. The last whole
sign-off run is still that of run 12 (commit 4b6beff, on the old 2,835 x 1,890
um die), whose misses stand in `signoff/pending`. Since then the outline, the
floorplan, the wire estimates, the clock tree and the repair stages have
changed. On the new outline (`runs/r15_spine.rst`, `runs/r16_antenna_rounds.rst`,
`runs/r17_routed_slack.rst`; runs 17 and 18 with the files of commit 66af273):

- Run 16 routed run 15's global route with the routing stage's antenna rounds
  in 6 h 12 min, ending with one Metal5 short and 15 nets over the antenna
  ratio. Extracted, that database reads setup -0.252 ns (TNS -0.675 ns), hold
  -0.071 ns, 54 slew and 62 capacitance pins, where the global-route estimate
  read -1.03 ns: the estimate is now pessimistic by about 0.78 ns.
- Run 17 repaired antennas at global routing with diodes only (759 diodes):
  198 nets still break the ratio after the detailed route (225 before). The
  cause is open; the antenna rounds stay the slow part of the flow.
- Run 18 ran the post-route repair on run 16's database: on the extracted
  parasitics it reached setup +0.039 ns and hold +0.100 ns with 295 added and
  34 resized cells, and the detailed route of the 419 changed nets took 9
  minutes (one violation left, run 16's short). Its first antenna round (31
  nets) stopped with DRT-0352 (congested guides); that fault is open.

- Run 19 (a probe: run 18 without its antenna rounds, then the final stage and
  `signoff run`): SIGNOFF FAIL with setup -0.054 ns at one endpoint, hold
  +0.088 ns, 38 slew and 50 capacitance pins at the slow corner, 31 nets over
  the antenna ratio and run 16's one Metal5 short (routing and LVS); clock
  slew, M2.b, IR drop, power (91.1 mW) and the outline goals pass. The own
  checks were not run, and `signoff/pending` still holds run 12's rows.

What changed, and what each change gained (records in `runs/`):

| change | measured effect | run |
|---|---|---|
| die 2,895 x 1,930 um (5.587 mm2, 1.50:1), core 5.477 mm2 | placed utilization 48.3% (CI); the final figure needs a routed run | 15, CI at e1c9344 |
| channels of 130 um, east column down to the south edge, revision B strip of 100 um | east units at 45% of their free area; reviewed (DR-28 to DR-38) | 14, 15 |
| wire estimates fitted to run 12's extraction (Metal5 C x 2.6, R 0.44 ohm/um, vias 20 ohm) | the estimate no longer hides the buses' length; see the estimate-gap study | 14 |
| timing-driven global placement, trial buffers not kept | placed -0.03 ns, TNS -0.07 ns (run 12: -0.03 ns) | 15 |
| rebuffer series removed after each repair | a 58-cell series had cost 1.36 ns placed | 13 |
| `scan_en` timed at the shift rate in the flow | no repair spent on 12,600 scan-enable pins | 13 to 15 |
| clock gates drive their trees through `sg13g2_buf_16`, leaf drivers follow their sinks, fanout check | sinks 1.780 to 2.265 ns (insertion 2.265 ns, skew 0.485 ns) on estimates, no clock net over 8 loads, +0.10 ns setup and hold after the tree | 15 |
| spine of 160 um between the macro columns, lower global-route reserve, clock nets on the default rule | global route overflow from 3,000 to 10,000 tracks (run 14) to 0 in 7 min 40 s | 14, 15 |
| no repair at global routing | its incremental route ran without an end beside a small overflow (runs 10 and 15) | 15 |
| post-route repair that routes only the nets it changes, from parasitics extracted in a session of its own; a global route of the changed nets alone instead of an incremental one (GRT-0703) | on run 16's database: setup -0.252 to +0.039 ns and hold -0.071 to +0.100 ns on the extracted parasitics, 419 nets routed in 9 minutes; its antenna round stops with DRT-0352 | 18 |
| antenna rounds moved from the routing stage into the post-route repair | the routing stage writes its database after its first route (39 min 42 s in run 17) instead of after three rounds (6 h 12 min in run 16) | 16, 17 |
| antenna repair at global routing with diodes only | 198 nets over the ratio after the detailed route instead of 225, with 759 diodes | 17 |

Open, with the figure that stands for each:

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| whole `signoff run` | SIGNOFF PASS | new die, run 19 (probe without antenna rounds): SIGNOFF FAIL, setup -0.054 ns (1 endpoint), 38 slew and 50 capacitance pins, 31 antenna nets, 1 Metal5 short; run 12 (old die, the recorded run): setup -1.458 ns, hold -0.084 ns, 415 slew and 265 capacitance pins, 19,093 routing markers | 19 at 66af273; 12 at 4b6beff | open (pending holds run 12's rows) |
| global route | no overflow | 0 overflow in 7 min 40 s | 15, 51ef70b | closed |
| detailed route | clean | 0 violations in 41 min 52 s on 12 threads (repeated exactly in run 16; run 17 with diode-only antenna repair: 39 min 42 s); then 225 (198 in run 17) nets over the antenna ratio; the routing stage's antenna rounds left 15 nets and one Metal5 short after 6 h 12 min | 15, 16, 17 | open |
| routed, extracted slack | 0 | -0.252 ns setup, -0.071 ns hold, 54 slew and 62 capacitance pins (the flow's extraction of run 16's database, not sign-off's); after the post-route repair +0.039 / +0.100 ns on the repair's parasitics, not yet extracted | 16, 18 | open |
| antennas, DRC, LVS, IR drop, power on the new outline | clean; 3% | not reached by sign-off | | open |
| utilization at the end | 52% within one point | placed 48.3%; run 12's routed 54.3% on the old die | CI at e1c9344; 12 | open |
| clock skew / insertion delay, slow corner | 0.6 / 2.7 ns | 0.485 / 2.265 ns on placement estimates (run 15); routed: 0.838 / 3.105 ns (run 12) | 15, 12 | open |
| revision B | SIGNOFF PASS, at most 4% changed | ECO placed and repaired on run 12's database: 258 instances moved (0.33%), frozen, equiv and the outline items pass; its detailed route did not converge on run 12's database, whose wires were written after an extraction | rb on 12 | open |
| hand-off views | built and loaded | built and loaded on run 12's database (netlist, SPEF and standalone SDC reproduce sign-off's slack) | rh on 12 | open for the new outline |

Closed and unchanged since run 12: the testbench (12 of 12 runs), throughput
(4,093 and 4,142 cycles against 4,096 and 4,200), mutants (93.3% and 95%),
coverage (99.9% lines, 98.8% branches), the size check (58,286 logic cells
against the ceiling of 77,734), constraints (sdc, constrained, exceptions),
crossings, the rtl and equiv checks on run 12's netlist, scan flush through
nine chains and the four-state reset check.

CI (`.ci/run` in a fresh clone with an empty HOME) passed at commit bcb4ba9 in
17 min 34 s, beside a sign-off run on 12 threads. At commit e1c9344 it passed:
lock N/A beside a fresh clone, design, bench, coverage, mutants, the early
sign-off of the placed database and the layout check. It took 21 min 28 s
beside a detailed route on 12 threads, over the 20-minute aim; at fa54817, on a
less loaded machine, it took 14 min 53 s.

Run numbers refer to the records in `runs/`. The matched filter has 13 taps:
the first synthesis held far more cells than the planned 31,000 at every
accepted length, and 13 comes nearest (run 01).

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/coconut_btr.toml --only lock,design,bench,coverage,mutants`,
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
`build/handoff/`. `make signoff` stops at the first failing check;
`make -k signoff` runs the own checks even after a failing sign-off run.

On 8 threads (12 for detailed routing), run 15 took about 1 minute for the
floorplan, 15 minutes for placement, 5 minutes for the clock tree and 8 minutes
for global routing. Run 12, on the old outline, took 37 minutes for detailed
routing, 5 for the final stage, 15 for the sign-off run (`-j 12`) and 3 for the
own checks. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench vectors from the reference model |
| `make bench` | builds and runs the twelve testbench runs (`tb/run.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, saved in `build/flow` |
| `make revision-b`, `make signoff-b` | revision B's ECO, and its sign-off run and own checks |
| `make handoff`, `make handoff-b`, `make handoff-check` | hand-off views of each revision, and loading them as an integrator would |
| `make early`, `make check-layout` | constraint and floorplan checks of the placed database |
| `make four-state`, `make scan-flush` | the project's own reset and scan checks, on the RTL and the placed database |
| `make final-checks` | the same checks and the clock report on the final database |
| `make picture` | the layout picture of the placed design |

`build/` may be a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes. Each stage's thread count is pinned in
the Makefile (8, and 12 for detailed routing and the post-route repair), since
the placer, the router and the repairs repeat their results only on the same
thread count.

## Tools

The project needs these tools on the path, as the machine image provides
them: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with the slang
front end, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 process kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | generated vectors (`tests/cases/`) and the tests of the project's own checks |
| `constraints/` | SDC for the functional and scan-shift modes, and revision B's functional SDC |
| `flow/` | ORFS configuration, stage hooks, floorplan generator, power grid, layout check, hand-off views |
| `eco/` | revision B: the ECO script, its make targets and its port budgets |
| `scripts/` | the four-state reset check, the scan flush and the clock report |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points, pending items |
| `doc/` | specification, interface, physical plan, integration notes, review table |
| `runs/` | the run table and a record of each run that decided something |
