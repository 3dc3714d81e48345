Run 24: hand-off fixes on a rebuild of release 1.0
===================================================

Run 24 rebuilds release 1.0 (commit e5a0e71) from an empty ``build/`` on a new
machine, with ``make signoff-run final-checks SIGNOFF_ARGS="--record -j 12"``,
and carries the hand-off fixes that release 1.0.1 answers. Neither layout
changes: the stage inputs are those of release 1.0. This record answers the
eight findings of the review of release 1.0 by number.

The rebuild
-----------

The routed database came out as run 21's: the post-route stage's first
extraction read setup -0.271 ns, 62 slew and 63 capacitance pins and 181 nets
over the antenna ratio, the figures that run 21's record gives for its routed
database (and hold +0.019 ns, 273 endpoints short of setup). The machine is slower than the one of runs 20 to
23, or was more loaded: placement took 32 minutes (17 in the review's clean
run), the clock tree and global routing 20, and detailed routing 2 h 35 min
(62 minutes in the review's run). Of its 22 iterations the last 13, from 143
violations down to 0, took over an hour, mostly on two busy threads.

Findings
--------

1. Release named by a tag only: fixed (commit a9b73ca). The README names
   release 1.0 as commit e5a0e71dbdb39d11c80e2bada403e070bad972b9 and calls
   the tag a convenience.

2. Revision B's frozen exception ``output*``: fixed in the configuration
   (commit 05b1d72), sign-off run still open. ``eco/frozen_except.py`` walks
   each ``mon_out`` bit of the base database back through its buffers to its
   register, as the ECO does, and writes the 129 buffers' names
   (``output2394`` to ``output2522``) into revision B's ``[frozen]``
   exceptions between two marker lines. ``make signoff-run-b`` first runs it
   with ``--check``, which fails where the configuration's list differs from
   the base database's names; it was seen failing on a list with one name
   removed (exit 1). The names were read from run 24's placed database.
   Revision B's sign-off run with the narrowed list has not been run: run 24
   had not reached revision B when this record was written.

3. Optimistic Liberty views: cause found, fixed in the flow; the table on the
   release's databases is still to be made. The cause has two parts.
   ``write_timing_model`` leaves the constraints' derates out of the view
   (run 22's record found the view unchanged to the byte without them) and
   gives each input a single setup and a single hold value, at an input slew
   of its own: a view written with ``set_input_transition 0.3`` on ``smp_i``
   came out the same to the byte. The optimism at the inputs is mostly the
   5% variation inside the block. Timing the netlist with and without the
   derates (``flow/handoff_model.tcl`` writes both per port) gives a median
   of 0.161 ns for setup and 0.157 ns for hold at the slow corner, against the
   raw views' median of 0.153 and 0.175 ns. One input stands apart: ``rst_n``
   read 1.705 ns better in the raw view, because its worst netlist path is the
   ``set_max_delay`` of the reset exception into the reset bypass gate, for
   which the view has no arc. The outputs were off by -0.069 to +0.051 ns,
   with the same sign for setup and hold at each port (a shift of the arrival,
   not a spread).

   Each raw view is now timed under a top that holds one block
   (``flow/handoff_top.py``) with the standalone constraints of its mode and
   corner, beside the netlist with its parasitics, at two conditions: the
   constraints' own (``sg13g2_buf_4`` at every input, 20 fF at every output)
   and a weaker one (``sg13g2_buf_1`` at every data input, 60 fF at every
   output). ``flow/handoff_calibrate.py`` moves each input's setup and hold
   value by the larger of its two differences and each output's delay tables
   by the mean of its setup and hold differences, linearly in the load
   between the two conditions. ``make handoff-check`` times every view again
   at both conditions and ``flow/handoff_accuracy.py`` fails where a port
   reads more than 20 ps better than the netlist. It was seen failing on the
   raw views (2,949 port slacks over the bound, such as ``mon_in[117]``
   setup, view 2.933 ns, netlist 2.779 ns).

   A first version fitted the outputs at one load only; a probe with
   ``sg13g2_buf_1`` drivers and 60 fF loads then read up to 0.045 ns better
   at the outputs and 0.107 ns better at the inputs (``rst_n``), which led to
   the second condition. A version that took the load table's index as the
   constraints' load alone missed the output pins' own capacitance (up to
   0.437 pF on ``scan_out``) and failed the check at 54 ports; the index is
   the whole net.

   The method was first run on run 24's globally routed database with the
   placement estimate written as SPEF, then, with the whole of ``make handoff
   handoff-check`` (exit 0, 10 minutes on four jobs), on run 24's database
   after the first repair pass and its antenna rounds of the post-route stage
   (``5_4_antenna_1_r2``) with that stage's own extraction as SPEF (kit rules,
   capacitance scaled 1.12 and 0.88 for the slow and fast corners). That
   database reads setup -0.415 ns, as run 22's second pass input did; it is
   not the release's final database, and its SPEF is the flow's extraction,
   not sign-off's. There no view reads more than 0.5 ps better than the
   netlist at either condition, inputs read up to 0.103 ns worse (the weaker
   driver's value kept for the stronger one) and outputs up to 0.007 ns
   worse. The columns give the worst slack of each, and the most and least by
   which the view reads better than the netlist over the ports, in ns:

   =====  ======  ======  =====  =============  ==========  ===========  ============
   mode   corner  ports   side   netlist worst  view worst  most better  least better
   =====  ======  ======  =====  =============  ==========  ===========  ============
   func   slow    input   setup  1.837          1.831       +0.000       -0.103
   func   slow    input   hold   0.398          0.398       +0.000       -0.000
   func   slow    output  setup  1.963          1.960       -0.001       -0.007
   func   slow    output  hold   0.380          0.375       -0.000       -0.007
   func   fast    input   setup  3.724          3.722       +0.000       -0.031
   func   fast    input   hold   0.131          0.131       +0.000       -0.000
   func   fast    output  setup  3.866          3.865       -0.000       -0.003
   func   fast    output  hold   0.128          0.126       -0.000       -0.003
   shift  slow    input   setup  20.005         19.954      +0.000       -0.103
   shift  slow    input   hold   0.398          0.398       +0.000       -0.000
   shift  slow    output  setup  20.755         20.752      -0.000       -0.007
   shift  slow    output  hold   0.380          0.375       -0.000       -0.007
   shift  fast    input   setup  22.349         22.336      +0.000       -0.031
   shift  fast    input   hold   0.131          0.131       +0.000       -0.000
   shift  fast    output  setup  22.659         22.657      -0.000       -0.003
   shift  fast    output  hold   0.128          0.126       -0.000       -0.003
   =====  ======  ======  =====  =============  ==========  ===========  ============

   The rows left out (typical corner and the second condition) lie within the
   same range; ``view_accuracy.csv`` and
   ``view_accuracy_heavy.csv`` of ``make handoff-check`` hold them all. The
   check times the views at the two conditions it was set at; other drivers
   and loads were tried only in the probe above.

4. No view of the shift mode: fixed in the flow. ``make handoff`` writes
   ``coconut_btr_shift_CORNER.lib`` beside ``coconut_btr_func_CORNER.lib``
   (renamed from ``coconut_btr_CORNER.lib``), each from its own mode's
   standalone constraints and set and checked as in finding 3 (shift rows
   above).

5. No scan-chain description: fixed in the flow (commit 46e431e).
   ``scripts/scan_chains.py`` writes ``coconut_btr_scan_chains.txt`` from the
   final database: each chain's ``scan_in`` and ``scan_out``, clock and edge,
   length and flip-flops in shift order, with the shift settings read from the
   shift constraints and held against the scan flush bench. The scan flush's
   ``--chains`` option compares the description with its own trace of the
   netlist and reads every flip-flop's state in simulation after shifting 22
   patterns that give each chain position its own code. On run 24's placed
   and globally routed databases it passed (9 chains, 8 of 1,568 or 1,569
   flops on ``clk``, 79 on ``ring_clk``, all rising edge, no inversion, about
   2 to 3 minutes), and in the hand-off check on the post-route database
   above (12,625 flip-flops read after 22 passes of 1,569 shifts). ``tests/test_scan_flush.py`` sees it fail on a copy with
   two flops four apart swapped, one flop dropped and a length one too long.
   Not yet run on the final databases of either revision.

6. No antenna data in the abstract: fixed in the flow. ``write_abstract_lef``
   writes no antenna statement, so ``flow/lef_antenna.py`` adds them to every
   signal pin from the final database: ``ANTENNAGATEAREA`` (the gate area
   that the port's net reaches inside the block, from the cells' LEF values),
   ``ANTENNADIFFAREA`` (the driver's diffusion and any antenna diode on the
   net), and ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALCUTAREA`` of the
   net's wires on each layer, so that a chip router counts the block's side of
   each net that crosses its edge. It fails where a signal pin's net is not
   routed (seen on the globally routed database: 362 pins). On run 24's routed
   database it wrote all 362 pins in 22 s (for example ``smp_i[0]``: gate
   area 0.1092 um2, 2.2410 um2 of partial metal on Metal3; ``sym_valid``:
   diffusion 0.7086 um2). The abstract check reads the LEF into OpenROAD,
   writes the master out again through odb and compares every pin's values
   with the generator's (all equal), and fails where a signal pin has none;
   ``tests/test_handoff_abstract.py`` sees it fail on a copy without the data
   of ``clk``. In the hand-off check on the post-route database above, all
   362 pins read back as written. On run 24's final base database the
   generator wrote all 362 pins in 22 s (174 with a gate area, 190 with a
   diffusion area; for example ``test_mode`` gate 1.9240 um2, ``rst_n`` gate
   0.1807 and diffusion 4.0308 um2 with two diodes, ``scan_out[8]`` 198.4 um2
   of partial metal on Metal3) and the abstract check read them back as
   written; the full hand-off of that database was not run. In a probe top
   with a 300 um Metal3 wire to ``smp_carrier[1]``, OpenROAD's
   ``check_antennas`` found no violation with the old abstract and one with
   the new (ratio 549.6 against 200), so the data reaches a chip router.
   OpenROAD's checker reads the gate and diffusion areas only; the partial
   areas serve checkers that add the block's metal. The generator reads
   routing patch offsets from odb's raw wire entries, which the Python
   decoder does not return; it counts them and fails rather than guess.

7. Integration notes against the release: fixed. Every figure of the notes
   was read against runs 21 to 23, the feed points and the configuration. The
   pin spans, supply stripes (29 a rail, to x 2,830.08 and 2,880.08 um) and
   feed points (551 a rail, on every stripe) now describe the release's die,
   the run-12 figures that nothing measured since are marked as the earlier
   outline's, and the sections on timing views, antenna data and scan were
   rewritten for findings 3 to 6. The release's static IR drop is still not
   in the notes, since no recorded run wrote it down.

8. Placed picture of run 15: fixed (commit a9b73ca). The README shows run 24's
   placed database with a legend of the unit colours and cell counts, beside
   the routed picture of run 22.

The post-route stage then repeated run 22: its passes' inputs read -0.271,
-0.415, +0.080 and +0.101 ns, and the fourth found nothing to repair. The
final stage followed. At the time of this record the recorded sign-off run of
the final database had passed 23 checks (among them slack, electrical,
antenna, clocks, power, equiv, gatesim, bench, coverage and mutants) and was
still running rtl, routing, the DRC deck, LVS, IR drop and the goals.

What was not run
----------------

Run 24's sign-off run and own checks were still going when this record was
written, so the hand-off views, their table, the scan
description and the antenna data have not been made from either revision's
final database, and revision B's ECO and its sign-off run with the narrowed
exception have not been run.
