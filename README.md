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

The design is **not signed off**. The last whole sign-off run is that of run
12: `make -k signoff SIGNOFF_ARGS="--record -j 12"` in a fresh clone of commit
4b6beff (frozen RTL e15068e), which rebuilt the design from nothing to a routed
database and GDS, ran `signoff run` on them and then the project's own checks.
Its verdict is SIGNOFF FAIL: 23 checks pass, and slack, electrical, clocks,
routing and drc miss (antenna failed only because run 07's pending row had
nothing left to excuse). Each miss now stands in `signoff/pending` with its
figure; the rows were written after the run, so the recorded verdict reads
FAIL. `runs/r12_clean_rebuild.rst` holds the tool's lines, the diagnosis and
the figures before and after each step.

Run 12 is the first run through the post-route repair stage (`make eco`) to
the end. That stage extracts the routed database with the corners'
capacitance scaling that sign-off uses, repairs slew, capacitance, setup and
hold on those parasitics, legalizes the new and resized cells outside the
block of the eight buffer SRAMs (two rounds of repair and legalization), and
routes the design again. On its estimates the worst functional endpoint it
listed met by +0.015 ns (the -0.272 ns it reported are `scan_en` paths, which
sign-off holds at 0 in the func mode), but the reroute did not keep that: sign-off reads
setup -1.458 ns at the slow corner (run 07, without the stage: -1.145 ns),
hold -0.084 ns, and the reroute's detours beside the writer lengthen clock
nets too (own clock report: skew 0.838 ns, insertion delay 3.105 ns). Its
saved routes also lack the router's minimum-area patches (19,093 markers in
sign-off's routing check, though each of its detailed routes reported 0
violations). The stage is therefore a net loss as it stands. A probe of a
repair that keeps the routing stage's wires of every net it does not touch
found the router unable to use them: it stops on wires that end on SRAM pins
(DRT-1010), and with those nets rerouted too it read over a million
violations after its first pass. Both that and the lost patches show up where
the router reads back or rewrites routes that it made; finding out why comes
next, and with it buffering the buses across the SRAM block at placement,
where the remaining slew misses sit.

The crossings and rtl checks pass on run 12's database (334 of the rtl check's
40,881 compare points rest on random runs, not proofs, as the check's note
says). The crossing entry for the ring node's reset has the scheme "other",
which the command does not check; the testbench's clk_reset run covers that
crossing.

Figures name the run and commit that made them. This README was last brought
up to date with run 12's record, in the commits after 4b6beff that add it
(the last of them follows 63934d5); its run 12 figures come from commit
4b6beff.

![Routed layout, top-level wiring](doc/images/routed.png)

The routed layout of run 12 (commit 4b6beff), drawn from its GDS by
`flow/routed_picture.py` (top-level shapes and cell outlines).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| testbench, twelve runs on the RTL | all pass | 12 of 12 pass | `make function`, 36fb73e; again in run 12's sign-off run | closed |
| both passes of a 512-symbol burst | 4,096 cycles | 4,093 (bench_pass_cycles) | run 12, `signoff run`, 4b6beff | closed |
| last input sample to last symbol | 4,200 cycles | 4,142 (bench_drain_cycles) | run 12, `signoff run`, 4b6beff | closed |
| mutants, all modules / control | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20) | run 12, `signoff run`, 4b6beff | closed |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% | run 12, `signoff run`, 4b6beff | closed |
| logic cells at synthesis | 62,001 (1.5 x 41,334) | 58,286 (62,027 with buffers and ties), size check passes | run 12, `signoff run`, 4b6beff | closed |
| RTL freeze | named | e15068e | | closed |
| placed setup slack, slow corner | -0.43 ns | -0.03 ns (TNS -0.12 ns) | run 12, 4b6beff | closed |
| setup and hold after the tree | 0 | setup 0.00 ns, hold +0.05 ns (placement parasitics) | run 12, 4b6beff | closed |
| global route | no overflow | 0 overflow in 13 minutes, no timing repair at this stage | run 12, 4b6beff | closed |
| detailed route of the routing stage | clean | 0 violations in 37 minutes; 124 nets over the antenna ratio, left to the post-route repair | run 12, 4b6beff | closed |
| post-route repair, extracted at the corners' scaling | setup and hold 0, no slew or capacitance miss | on estimates: functional paths +0.015 ns, `scan_en` paths -0.272 ns, hold +0.100 ns, 103 slew and 29 capacitance pins; after its reroute (extracted): -1.458 ns, hold -0.075 ns, 417 slew and 265 capacitance pins | run 12, 4b6beff | open |
| utilization | 52% at the end | 54.3% (cells 1.600 mm2, macros 1.255 mm2, core 5.256 mm2) | run 12, `make final-checks`, 4b6beff | open: 52% needs a die of about 2,895 x 1,930 um |
| outline | 1.5:1, long side east-west | 2,835 x 1,890 um | run 12 | closed |
| scan chains on clk | 8, balanced within 5% | 1,568 to 1,569 (0.06%) on the final database | run 12, `make final-checks`, 4b6beff | closed |
| scan chain on ring_clk | 1 | 79 flops | run 12, `make final-checks`, 4b6beff | closed |
| scan flush through every chain | passes | passes on the final netlist (9 chains, 12,625 flops) | run 12, `make final-checks`, 4b6beff | closed |
| no unknown control output after reset | none | none (Icarus, RTL and the final netlist) | run 12, `make final-checks`, 4b6beff | closed |
| constraints | sdc, constrained, exceptions pass | 23/23, 19/19, 3/3 | run 12, `signoff run`, 4b6beff | closed |
| clock skew, slow corner | 0.6 ns | 0.838 ns over 12,563 sinks, SRAM pins included (sign-off's own figure 0.798 ns); run 07: 0.475 ns | run 12, `make final-checks`, 4b6beff | open |
| clock insertion delay, slow corner | 2.7 ns | 3.105 ns largest, 2.570 ns mean; run 07: 2.627 ns | run 12, `make final-checks`, 4b6beff | open |
| clock fanout | 8 | one hub net drives 9 clock buffers (`clock_gate_hub_0_1_18_net`) | run 12, `make final-checks` and `signoff run`, 4b6beff | open (pending) |
| clock slew (clocks check) | 150 ps | 4 of 12,625 clock pins over at the typical corner, worst 253.97 ps | run 12, `signoff run`, 4b6beff | open (pending) |
| setup at every corner, routed | 0 | -1.458 ns at the slow corner in the func mode (72 endpoints, TNS -8.636 ns); typical +2.789 ns, fast +3.562 ns, shift +6.863 ns | run 12, `signoff run`, 4b6beff | open (pending) |
| hold at every corner, routed | 0 | -0.067 / -0.084 / -0.075 ns at the slow / typical / fast corner (1, 2 and 8 endpoints) | run 12, `signoff run`, 4b6beff | open (pending) |
| static IR drop per rail | 3% | VDD 0.592% (7.10 mV), VSS 0.384% (4.61 mV), fed at 425 and 400 points where the chip's straps cross the TopMetal1 stripes | run 12, `signoff run`, 4b6beff | closed |
| routing | clean | 15,534 / 2,392 / 1,167 Min Area markers on Metal2 / 3 / 4 and 11 Metal2 spacing markers (minimum-area patches missing from the post-route repair's routes); run 07: clean | run 12, `signoff run`, 4b6beff | open (pending) |
| antennas | clean | no net over the ratio (five rounds after the reroute) | run 12, `signoff run`, 4b6beff | closed |
| slew, capacitance and fanout limits | none over | 415 slew and 265 capacitance pins over at the slow corner, 1 fanout | run 12, `signoff run`, 4b6beff | open (pending) |
| clock-domain crossings | every crossing listed | passes; the ring node's reset crossing is listed with the scheme "other", which the command does not check | run 12, `signoff run`, 4b6beff | closed |
| match to the RTL (rtl check) | proved | passes with 49 merged or recoded registers listed as retimed; 334 of 40,881 compare points rest on random runs | run 12, `signoff run`, 4b6beff | closed |
| DRC (kit deck, main rules) | clean | 4 of M2.b (Metal2 space or notch); the SRAMs are the kit's black boxes; extra rules and density not run | run 12, `signoff run`, 4b6beff | open (pending) |
| LVS | clean | 11 of 11 pass | run 12, `signoff run`, 4b6beff | closed |
| whole `signoff run` | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; slack, electrical, clocks, routing, drc miss; antenna failed on a stale pending row; power 92.17 mW | run 12, `signoff run`, 4b6beff | open (pending) |
| CI (`.ci/run` in a fresh clone, empty HOME) | passes | passes in 10 minutes: lock N/A (no lock to compare beside a fresh clone), design, bench, coverage, mutants, early sign-off and layout check pass | `.ci/run`, 63934d5 | closed |

The sign-off run of run 12 took 15 minutes with `-j 12` and wrote its
figures to `runs/signoff.csv`. The kit's extra DRC rules were left out
(`decks.extra_rules = false`, as a release of a block over 10,000 cells does)
and density was not checked. The clock figures of the final database come
from `scripts/clock_report.py` with the post-route repair's extracted
parasitics, corner-scaled, at both corners.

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
`make signoff` stops at the first failing check; `make -k signoff` runs the
own checks even after a failing sign-off run, as run 12 did. In run 12, on 8
threads and 14 for detailed routing and the post-route repair, synthesis to
the clock tree took 11 minutes, global routing 13 minutes, detailed routing
37 minutes, the post-route repair 2 h 21 min (extraction and two rounds of repairs,
global route 11 minutes, detailed route 48 minutes, five antenna rounds), the
final stage 5 minutes, the sign-off run 15 minutes (`-j 12`) and the own checks
about 3 minutes: 3 h 46 min from a clean checkout. Other targets:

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
