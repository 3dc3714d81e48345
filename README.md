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

The placed design of run 06 (commit 8efe110), drawn by `flow/layout_picture.py`:
the eight buffer SRAMs in two face-to-face row pairs around channels A and B,
the slot-table SRAM in the south band, the matched filter (blue) and writer
(green) in the west column, the preamble search (purple) in the north band,
the timing loop and Farrow bank (orange) in the east column, sequencer, ring
node and configuration (reds, yellow) in the south band, and the north-east
corner left free for revision B.

## Status

The design is **not signed off**. The last whole sign-off run is that of run 07
(commit 72fea77 for the final stage), which takes the frozen RTL (commit
e15068e) through the committed flow of its time to a routed database and GDS;
its figures are in the table below and in `runs/signoff.csv`. It misses setup
at the slow corner by 1.145 ns on 59 endpoints, breaks the slew and
capacitance limits on the long descriptor buses, and leaves two nets over the
antenna ratio. Each of these misses stands in `signoff/pending` with its
figure.

Since run 07 the flow has a post-route repair stage (`make eco`): it extracts
the routed database with the corners' capacitance scaling that sign-off uses,
repairs slew, capacitance, setup and hold on those parasitics, and routes the
design again. On run 07's database its repairs took the slow-corner setup from
-1.145 ns to +0.071 ns with hold at +0.100 ns (run 08, placement estimates for
the changed nets; that run stopped before its reroute finished). Run 10, a
clean rebuild with `make signoff` at commit 31866d4, is the first run of all of
that stage. It routed the design to 0 router violations, and the repair took
the extracted slow-corner setup from -0.707 ns to -0.110 ns (the worst
endpoint left is a scan-enable pin that the implementation times free and
sign-off does not time at that period) and hold from -0.073 ns to +0.100 ns,
with 102 slew and 28 capacitance pins still over their limits. The reroute
that follows did not converge: its global route ended its 30 rounds with
overflow in gcells over the SRAM block (6,128 tracks after 20 rounds), where
the global routing stage's own route of the same buses had reached none. So
`make signoff` from a clean checkout stops at the post-route repair, and run
10 has no final database and no sign-off run. Run 11 traced the stall on run
10's routed database: routed again without the repairs, the same database
reaches 0 overflow in 7 minutes, and neither pin access nor the hold buffers
are the cause. The buffers that `repair_design` puts on the buses across the
SRAM block land in the channels between the SRAM rows: with the repair's
cells legalized outside the SRAM block, the same reroute reached 0 overflow
after 25 rounds (`runs/r10_clean_rebuild.rst`). That probe moved cells up to
570 um and did not time them, so the stage's fix (legalize outside the block,
repair again, then reroute) is open.

The crossings and rtl misses of run 07 are closed: with the ring node's reset
crossing listed and the registers that synthesis merged listed as retimed
(commit e32784e), both checks pass on run 07's database in partial runs of
`signoff run --only` (334 of the rtl check's 40,881 compare
points rest on random runs, not proofs, as the check's note says). The
crossing entry for that reset has the scheme "other", which the command does
not check; the testbench's clk_reset run covers the crossing.

Figures name the run and commit that made them; this README was last brought
up to date at the commit that follows 3d5cfbd.

![Routed layout, top-level wiring](doc/images/routed.png)

The routed layout of run 07, drawn from the GDS by `flow/routed_picture.py`
(top-level shapes and cell outlines).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| testbench, twelve runs on the RTL | all pass | 12 of 12 pass | `make function`, 36fb73e | closed |
| both passes of a 512-symbol burst | 4,096 cycles | 4,093 (bench_pass_cycles) | `make function`, 36fb73e | closed |
| last input sample to last symbol | 4,200 cycles | 4,142 (bench_drain_cycles) | `make function`, 36fb73e | closed |
| mutants, all modules / control | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20) | `make function`, 36fb73e | closed |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% | `make function`, 36fb73e | closed |
| logic cells at synthesis | 62,001 (1.5 x 41,334) | 58,286 (62,027 with buffers and ties), size check passes | run 07, 5d58f39 | closed |
| RTL freeze | named | e15068e | | closed |
| placed setup slack, slow corner | -0.43 ns | -0.03 ns (TNS -0.05 ns) | run 07, 5d58f39 | closed |
| utilization | 52% at the end | 53.7% (cells 1.569 mm2, macros 1.255 mm2, core 5.256 mm2) | run 07, `make final-checks`, 72fea77 | open: 52% needs a die of about 2,882 x 1,921 um |
| outline | 1.5:1, long side east-west | 2,835 x 1,890 um | run 07 | closed |
| scan chains on clk | 8, balanced within 5% | 1,568 to 1,569 (0.06%) on the final database | run 07, `make final-checks`, 72fea77 | closed |
| scan chain on ring_clk | 1 | 79 flops | run 07, `make final-checks`, 72fea77 | closed |
| scan flush through every chain | passes | passes on the final netlist (9 chains, 12,625 flops) | run 07, `make final-checks`, 72fea77 | closed |
| no unknown control output after reset | none | none (Icarus, RTL and the final netlist) | run 07, `make final-checks`, 72fea77 | closed |
| constraints, early sign-off | sdc, constrained, exceptions pass | 23/23, 19/19, 3/3 | run 06, 8efe110 | closed |
| clock skew, slow corner | 0.6 ns | 0.475 ns over 12,563 sinks, SRAM pins included | run 07, `make final-checks`, 72fea77 | closed |
| clock insertion delay, slow corner | 2.7 ns | 2.627 ns largest, 2.419 ns mean | run 07, `make final-checks`, 72fea77 | closed |
| setup and hold after the tree | 0 | setup 0.00 ns, hold +0.05 ns (placement parasitics) | run 07, 5d58f39 | closed |
| global route | no overflow | 0 overflow; setup -0.030 ns after repair | run 07, 36fb73e | closed |
| global route, clean rebuild | no overflow | 0 overflow, no timing repair at this stage; detailed route 0 violations | run 10, `make signoff`, 31866d4 | closed |
| post-route repair, extracted at the corners' scaling | setup and hold 0, no slew or capacitance miss | setup -0.707 to -0.110 ns (a scan-enable pin timed free), hold -0.073 to +0.100 ns, 102 slew and 28 capacitance pins left; its reroute's global route keeps 6,128 tracks of overflow after 20 rounds | run 10, `make signoff`, 31866d4 | open |
| setup and hold at every corner, routed | 0 | setup -1.145 ns at the slow corner (59 endpoints, TNS -12.74 ns); hold passes by 0.004 ns, the other corners pass | run 07, `signoff run`, 72fea77 | open (pending) |
| static IR drop per rail | 3% | VDD 0.57% (6.8 mV), VSS 0.37% (4.5 mV), fed at 425 and 400 points where the chip's straps cross the TopMetal1 stripes | run 07, `signoff run`, 72fea77 | closed |
| routing | clean | router and sign-off routing check clean (0 violations, no open or short) | run 07, `signoff run`, 72fea77 | closed |
| antennas | clean | 2 nets over the ratio of 200 (269.6 and 236.8) | run 07, `signoff run`, 72fea77 | open (pending) |
| slew, capacitance and fanout limits | none over | 1,596 slew and 592 capacitance pins over at the slow corner | run 07, `signoff run`, 72fea77 | open (pending) |
| clock-domain crossings | every crossing listed | passes; the ring node's reset crossing is listed with the scheme "other", which the command does not check | run 07's database, `signoff run --only crossings`, e32784e | closed |
| match to the RTL (rtl check) | proved | passes with 49 merged or recoded registers listed as retimed; 334 of 40,881 compare points rest on random runs | run 07's database, `signoff run --only rtl`, e32784e | closed |
| DRC (kit deck, main rules), LVS | clean | DRC 3 of 3 and LVS 11 of 11 pass; the SRAMs are the kit's black boxes; extra rules and density not run | run 07, `signoff run`, 72fea77 | closed |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, 5 fail (slack, electrical, antenna, crossings, rtl); power 92.3 mW | run 07, `signoff run`, 72fea77 | open (pending) |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes | passes in 22.5 minutes: lock N/A (no lock to compare beside a fresh clone), design, bench, coverage, mutants, early sign-off and layout check pass | `.ci/run`, 8a00513 | closed |

The sign-off run of run 07 took 33 minutes and wrote its figures to
`runs/signoff.csv`. `signoff/pending` was written after that run from its
failures, so the run's own verdict reads FAIL; the next run reads those rows.
The kit's extra DRC rules were left out (`decks.extra_rules = false`, as a
release of a block over 10,000 cells does) and density was not checked. The
clock figures of the final database come from `scripts/clock_report.py` with
the flow's extracted parasitics (nominal RC) at both corners.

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
GDS, and then the project's own checks of the final netlist (clock tree,
floorplan and scan targets, scan flush, four-state reset).
In run 10, on 8 threads and 14 for detailed routing, synthesis to the clock
tree took 27 minutes, global routing 23 minutes, detailed routing 1 h 19 min
and the post-route repair's extraction and repairs 10 minutes; that run did
not get past the repair's global route (see Status). Run 07's sign-off run
took 33 minutes. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench vectors from the reference model |
| `make bench` | builds and runs the twelve testbench runs (`tb/run.sh`) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, saved in `build/flow` |
| `make early`, `make check-layout` | constraint and floorplan checks of the placed database |
| `make four-state`, `make scan-flush` | the project's own reset and scan checks, on the RTL and the placed database |
| `make final-checks` | the same checks and the clock report on the final database |
| `make picture` | the layout picture of the placed design |

`build/` may be a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes. Each stage's thread count is pinned in
the Makefile (8, and 14 for detailed routing and the post-route repair), since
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
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS configuration, stage hooks, floorplan generator, power grid, layout check |
| `scripts/` | the four-state reset check, the scan flush and the clock report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table |
| `runs/` | the run table and a record of each run that decided something |
