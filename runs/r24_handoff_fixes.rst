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

2. Revision B's frozen exception ``output*``: fixed (commit 05b1d72;
   revision B's sign-off run below ends SIGNOFF PASS with it). ``eco/frozen_except.py`` walks
   each ``mon_out`` bit of the base database back through its buffers to its
   register, as the ECO does, and writes the 129 buffers' names
   (``output2394`` to ``output2522``) into revision B's ``[frozen]``
   exceptions between two marker lines. ``make signoff-run-b`` first runs it
   with ``--check``, which fails where the configuration's list differs from
   the base database's names; it was seen failing on a list with one name
   removed (exit 1). The names were read from run 24's placed database and
   checked again on its final database before revision B's sign-off run.

3. Optimistic Liberty views: fixed (commit bbb78ad); the tables of both
   revisions' final databases with sign-off's extraction are below. The cause has two parts.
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

4. No view of the shift mode: fixed (commit bbb78ad). ``make handoff`` writes
   ``coconut_btr_shift_CORNER.lib`` beside ``coconut_btr_func_CORNER.lib``
   (renamed from ``coconut_btr_CORNER.lib``), each from its own mode's
   standalone constraints and set and checked as in finding 3 (shift rows
   above).

5. No scan-chain description: fixed (commit 46e431e).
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
   On run 24's final databases of both revisions the hand-off check passed
   (below).

6. No antenna data in the abstract: fixed (commit bbb78ad). ``write_abstract_lef``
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
   written, in the full hand-off of both revisions (below). In a probe top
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
   rewritten for findings 3 to 6. The notes now give the static IR drop of
   run 24's sign-off runs of both revisions (below).

8. Placed picture of run 15: fixed (commit a9b73ca). The README shows run 24's
   placed database with a legend of the unit colours and cell counts, beside
   the routed picture of run 22.

Base revision
-------------

The post-route stage repeated run 22: its passes' inputs read -0.271,
-0.415, +0.080 and +0.101 ns, and the fourth found nothing to repair. The
final stage followed. The recorded sign-off run (``make signoff-run
final-checks SIGNOFF_ARGS="--record -j 12"``) was stopped once, with the
session, after 23 checks; run again on the same final database it ended as
follows (36 minutes, the DRC deck the longest check at 35)::

    PASS  slack        36 of 36 items passed, 465 s
    PASS  power        4 of 4 items passed, 565 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  lvs          11 of 11 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 2109 s
    SIGNOFF PASS coconut_btr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 17 recorded figures equal run 22's to the last digit (setup +0.100654
ns, hold +0.082931 ns, power 90.8173 mW), so ``runs/signoff.csv`` did not
change. The IR-drop check gave a worst drop of 2.57 mV (0.21%) on VDD and
1.16 mV (0.10%) on VSS. The own checks passed: clock report skew 0.529 ns
and insertion 2.663 ns at the slow corner, 12,563 sinks, 4,672 buffers, 131
gates, 13 levels, fanout at most 8; layout check 51.9%; scan flush; four-state.

``make handoff handoff-check`` then ran on the final database with sign-off's
parasitics (14 minutes on two jobs, exit 0). The abstract carries antenna
data on all 362 signal pins and the check read them back as written; the
scan description (8 chains of 1,568 or 1,569 flops on ``clk``, 79 on
``ring_clk``) passed the flush against it, 12,625 flops read after 22
passes. The views against the netlist, in ns (worst slack of each, and the
most and least by which the view reads better than the netlist over the
ports):

===========  =====  ======  ======  =====  =============  ==========  ===========  ============
load         mode   corner  ports   side   netlist worst  view worst  most better  least better
===========  =====  ======  ======  =====  =============  ==========  ===========  ============
constraints  func   slow    input   setup  1.834          1.828       +0.000       -0.103
constraints  func   slow    input   hold   0.398          0.398       +0.000       -0.000
constraints  func   slow    output  setup  1.999          1.996       -0.001       -0.006
constraints  func   slow    output  hold   0.377          0.372       -0.000       -0.007
constraints  func   typ     input   setup  3.109          3.106       +0.000       -0.053
constraints  func   typ     input   hold   0.228          0.228       +0.000       -0.000
constraints  func   typ     output  setup  3.190          3.187       -0.000       -0.006
constraints  func   typ     output  hold   0.214          0.209       -0.001       -0.006
constraints  func   fast    input   setup  3.722          3.720       +0.000       -0.031
constraints  func   fast    input   hold   0.133          0.133       +0.000       +0.000
constraints  func   fast    output  setup  3.869          3.868       -0.000       -0.003
constraints  func   fast    output  hold   0.127          0.124       -0.000       -0.003
constraints  shift  slow    input   setup  20.005         19.954      +0.000       -0.103
constraints  shift  slow    input   hold   0.398          0.398       +0.000       -0.000
constraints  shift  slow    output  setup  20.791         20.787      -0.000       -0.007
constraints  shift  slow    output  hold   0.377          0.372       -0.001       -0.007
constraints  shift  typ     input   setup  21.498         21.470      +0.000       -0.053
constraints  shift  typ     input   hold   0.228          0.228       +0.000       -0.000
constraints  shift  typ     output  setup  21.982         21.979      -0.000       -0.006
constraints  shift  typ     output  hold   0.214          0.209       -0.000       -0.006
constraints  shift  fast    input   setup  22.349         22.336      +0.000       -0.031
constraints  shift  fast    input   hold   0.133          0.133       +0.000       +0.000
constraints  shift  fast    output  setup  22.661         22.660      -0.000       -0.003
constraints  shift  fast    output  hold   0.127          0.124       -0.000       -0.003
heavy        func   slow    input   setup  1.810          1.810       +0.000       -0.000
heavy        func   slow    input   hold   0.509          0.470       +0.000       -0.080
heavy        func   slow    output  setup  1.893          1.892       -0.000       -0.006
heavy        func   slow    output  hold   0.519          0.514       -0.000       -0.006
heavy        func   typ     input   setup  3.095          3.095       +0.000       -0.000
heavy        func   typ     input   hold   0.285          0.268       +0.000       -0.041
heavy        func   typ     output  setup  3.117          3.114       -0.000       -0.005
heavy        func   typ     output  hold   0.299          0.295       -0.000       -0.005
heavy        func   fast    input   setup  3.713          3.713       +0.000       -0.000
heavy        func   fast    input   hold   0.141          0.140       -0.000       -0.024
heavy        func   fast    output  setup  3.813          3.810       -0.000       -0.003
heavy        func   fast    output  hold   0.186          0.183       -0.001       -0.003
heavy        shift  slow    input   setup  19.864         19.864      +0.000       -0.000
heavy        shift  slow    input   hold   0.509          0.470       +0.000       -0.080
heavy        shift  slow    output  setup  20.685         20.684      -0.000       -0.006
heavy        shift  slow    output  hold   0.519          0.514       -0.000       -0.006
heavy        shift  typ     input   setup  21.417         21.417      +0.000       -0.000
heavy        shift  typ     input   hold   0.285          0.268       +0.000       -0.041
heavy        shift  typ     output  setup  21.909         21.906      -0.000       -0.005
heavy        shift  typ     output  hold   0.299          0.295       -0.000       -0.005
heavy        shift  fast    input   setup  22.306         22.306      +0.000       -0.000
heavy        shift  fast    input   hold   0.141          0.140       -0.000       -0.024
heavy        shift  fast    output  setup  22.605         22.602      -0.000       -0.003
heavy        shift  fast    output  hold   0.186          0.183       -0.001       -0.003
===========  =====  ======  ======  =====  =============  ==========  ===========  ============

Under the constraints' own driver and load no port of either mode reads more
than 0.5 ps better than the netlist; inputs read up to 0.103 ns worse at the
slow corner (``smp_q[0]``, where the weaker driver's value is kept for the
stronger one) and outputs up to 0.007 ns worse. Under the weaker driver and
heavier load the inputs' hold values read up to 0.080 ns worse
(``smp_i[1]``).

Revision B
----------

``make revision-b`` then ran revision B's ECO on the final base database with
the base sign-off run's parasitics (6 threads, 1 h 56 min, against 43 min 46 s
in run 22b on the earlier machine). It repeated run 22b: 2 instances added
and 258 moved of 76,904 (0.34%), 120 registers joined another clock leaf, 515
changed nets rerouted, antenna rounds 13 -> 1 -> 0. Its recorded sign-off run
(``make signoff-b SIGNOFF_B_ARGS="--record -j 12"``, 55 minutes) first ran the
check of the frozen exception list and then ended as follows::

    frozen_except: signoff/coconut_btr_b.toml names the base's 129 pin buffers
    frozen_except: PASS
    PASS  frozen       8 of 8 items passed, 747 s
            note: placement: frozen.except allows 258 changes
            note: pins: frozen.except allows 129 changes
    PASS  drc          3 of 3 items passed, 2890 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS coconut_btr_b: 30 passed; not applicable: rebuilt, levels, faults, record

Its recorded figures equal run 22b's (setup +0.101 ns, hold +0.083 ns, power
91.3 mW, 0.333% changed cells), so ``runs/signoff.csv`` did not change. With
the narrowed list the frozen check allows 258 placement changes (the 129
registers and their 129 pin buffers) and 129 pin changes; every other output
pin buffer is held to the base. The IR-drop check gave 2.57 mV (0.21%) on VDD
and 1.16 mV (0.10%) on VSS. The own checks passed: clock report as the
base's (skew 0.529 ns, insertion 2.663 ns), layout check 51.9% with revision
B's pin rule, scan flush, four-state.

``make handoff-b handoff-check-b`` then ran on revision B's final database
with its sign-off run's parasitics (32 minutes on two jobs, exit 0). The
changed-instance list holds 18 added instances (the ECO's 2 and 16 antenna
diodes) and 258 moved, 0.35% of the base's 77,956. The abstract carries
antenna data on all 362 signal pins, read back as written, and the scan
description passed the flush against it (0 differences to the traced chains,
12,625 flops read). Revision B's views against its netlist, in ns:

===========  =====  ======  ======  =====  =============  ==========  ===========  ============
load         mode   corner  ports   side   netlist worst  view worst  most better  least better
===========  =====  ======  ======  =====  =============  ==========  ===========  ============
constraints  func   slow    input   setup  1.833          1.827       +0.000       -0.103
constraints  func   slow    input   hold   0.398          0.398       +0.000       -0.000
constraints  func   slow    output  setup  1.999          1.996       -0.000       -0.007
constraints  func   slow    output  hold   0.297          0.292       -0.000       -0.007
constraints  func   typ     input   setup  3.109          3.104       +0.000       -0.053
constraints  func   typ     input   hold   0.228          0.228       +0.000       -0.000
constraints  func   typ     output  setup  3.190          3.187       -0.000       -0.006
constraints  func   typ     output  hold   0.160          0.156       -0.001       -0.006
constraints  func   fast    input   setup  3.522          3.519       +0.000       -0.031
constraints  func   fast    input   hold   0.133          0.133       +0.000       -0.000
constraints  func   fast    output  setup  3.683          3.680       -0.000       -0.003
constraints  func   fast    output  hold   0.088          0.086       -0.000       -0.003
constraints  shift  slow    input   setup  20.005         19.954      +0.000       -0.103
constraints  shift  slow    input   hold   0.398          0.398       +0.000       -0.000
constraints  shift  slow    output  setup  20.791         20.788      -0.000       -0.006
constraints  shift  slow    output  hold   0.298          0.292       -0.000       -0.006
constraints  shift  typ     input   setup  21.498         21.470      +0.000       -0.053
constraints  shift  typ     input   hold   0.228          0.228       +0.000       -0.000
constraints  shift  typ     output  setup  21.982         21.979      -0.000       -0.006
constraints  shift  typ     output  hold   0.160          0.156       -0.000       -0.006
constraints  shift  fast    input   setup  22.349         22.336      +0.000       -0.031
constraints  shift  fast    input   hold   0.133          0.133       +0.000       -0.000
constraints  shift  fast    output  setup  22.662         22.660      -0.000       -0.003
constraints  shift  fast    output  hold   0.088          0.086       -0.000       -0.003
heavy        func   slow    input   setup  1.810          1.810       +0.000       -0.000
heavy        func   slow    input   hold   0.509          0.470       +0.000       -0.080
heavy        func   slow    output  setup  1.893          1.892       -0.000       -0.006
heavy        func   slow    output  hold   0.440          0.434       -0.000       -0.006
heavy        func   typ     input   setup  3.089          3.089       +0.000       -0.000
heavy        func   typ     input   hold   0.285          0.268       +0.000       -0.041
heavy        func   typ     output  setup  3.118          3.114       -0.000       -0.005
heavy        func   typ     output  hold   0.246          0.241       -0.000       -0.005
heavy        func   fast    input   setup  3.510          3.510       +0.000       -0.000
heavy        func   fast    input   hold   0.141          0.140       -0.000       -0.024
heavy        func   fast    output  setup  3.606          3.603       -0.001       -0.003
heavy        func   fast    output  hold   0.145          0.143       -0.001       -0.003
heavy        shift  slow    input   setup  19.864         19.864      +0.000       -0.000
heavy        shift  slow    input   hold   0.509          0.470       +0.000       -0.080
heavy        shift  slow    output  setup  20.686         20.684      -0.000       -0.006
heavy        shift  slow    output  hold   0.440          0.434       -0.000       -0.006
heavy        shift  typ     input   setup  21.417         21.417      +0.000       -0.000
heavy        shift  typ     input   hold   0.285          0.268       +0.000       -0.041
heavy        shift  typ     output  setup  21.910         21.906      -0.000       -0.005
heavy        shift  typ     output  hold   0.246          0.241       -0.000       -0.005
heavy        shift  fast    input   setup  22.306         22.306      +0.000       -0.000
heavy        shift  fast    input   hold   0.141          0.140       -0.000       -0.024
heavy        shift  fast    output  setup  22.605         22.602      -0.000       -0.003
heavy        shift  fast    output  hold   0.145          0.143       -0.001       -0.003
===========  =====  ======  ======  =====  =============  ==========  ===========  ============

As on the base, no port reads more than 0.5 ps better than the netlist;
inputs read up to 0.103 ns worse and outputs up to 0.007 ns worse.

What was not run
----------------

The views were checked at the two driving and load conditions above only,
and not used in a chip-level run. No run on this machine repeated the whole
``make signoff`` in one command: the base's sign-off run was started twice
(the first stopped with the session), and revision B, the hand-off and the
own checks ran as separate make targets on the same build folder.
