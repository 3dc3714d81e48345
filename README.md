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

The placed design of run 03 (commit 17dec14), drawn by `flow/layout_picture.py`:
the eight buffer SRAMs in two face-to-face row pairs around channels A and B,
the slot-table SRAM in the south band, the matched filter (blue) and writer
(green) in the west column, the preamble search (purple) in the north band,
the timing loop and Farrow bank (orange) in the east column, sequencer, ring
node and configuration (reds, yellow) in the south band, and the north-east
corner left free for revision B.

## Status

The design is **not signed off**. The RTL, reference model, testbench,
constraints and flow through placement exist and are checked as the table
says; placed timing is within its margin and a trial clock tree meets skew
and insertion. Timing repair after the tree, routing, GDS, static IR drop,
DRC, LVS and a whole sign-off run are open. The power grid lacks the planned
Metal5 stripes over the core (the grid generator stalled with them): only the
macro grid over the SRAMs uses Metal5 so far. Figures are from the commits
named in the table; this README was last brought up to date at the commit
that follows b05f86b.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| testbench, twelve runs on the RTL | all pass | 12 of 12 pass | CI in a fresh clone, 4663918 | closed |
| both passes of a 512-symbol burst | 4,096 cycles | 4,093 (bench_pass_cycles) | CI in a fresh clone, 4663918 | closed |
| last input sample to last symbol | 4,200 cycles | 4,142 (bench_drain_cycles) | CI in a fresh clone, 4663918 | closed |
| mutants, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | CI in a fresh clone, 4663918 | closed |
| coverage, lines / branches | 90% / 90% | 99.9% / 98.8% | `signoff --only coverage`, d858435 | closed |
| logic cells at synthesis | 62,001 (1.5 x 41,334) | 58,286 | run 04, e15068e | closed |
| placed setup slack, slow corner | -0.43 ns | -0.07 ns (TNS -0.30 ns) | run 04, e15068e | closed |
| utilization | 52% at the end | 49.0% placed, before the tree | run 04, e15068e | open until routing |
| outline | 1.5:1, long side east-west | 2,835 x 1,890 um | run 04, e15068e | set, final at RTL freeze |
| scan chains on clk | 8, balanced within 5% | 1,568 to 1,569 (0.06%), flush passes on run 03 | run 04, e15068e | closed |
| scan chain on ring_clk | 1 | 79 flops, flush passes | run 03, 17dec14 | closed |
| no unknown control output after reset | none | none (Icarus, RTL) | `make four-state`, e15068e | closed |
| constraints, early sign-off | sdc, constrained, exceptions pass | 23/23, 19/19, 3/3 | run 03, 17dec14 | closed |
| clock skew, slow corner | 0.6 ns | 0.399 ns (trial tree, placement parasitics) | run 05, 17dec14 | open until the routed tree |
| clock insertion delay, slow corner | 2.7 ns | 2.583 ns largest, 2.428 ns mean (trial tree) | run 05, 17dec14 | open until the routed tree |
| setup and hold at every corner, routed | 0 | not run | | open |
| static IR drop per rail | 3% | not run | | open |
| routing, antennas, DRC, LVS | clean | not run | | open |
| whole `signoff run` | SIGNOFF PASS | not run | | open |

Run numbers refer to the records in `runs/`. The matched filter has 13 taps:
the first synthesis held far more cells than the planned 31,000 at every
accepted length, and 13 comes nearest (run 01).

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/coconut_btr.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, `signoff run --early` on the placed
database and the layout check. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the testbench vectors from the reference model |
| `make bench` | builds and runs the twelve testbench runs (`tb/run.sh`) |
| `make synth`, `make floorplan`, `make place`, `make cts-trial` | the flow stages, saved in `build/flow` |
| `make early`, `make check-layout` | constraint and floorplan checks of the placed database |
| `make four-state`, `make scan-flush` | the project's own reset and scan checks |

`build/` may be a link to a folder outside the checkout. Every stage is redone
when the content of its inputs changes.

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
| `scripts/` | the four-state reset check and the scan flush |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table |
| `runs/` | the run table and a record of each run that decided something |
