Run 29: workload power estimate of a stage database, calibrated on release 1.0
===============================================================================

Release 1.1 has to judge each power change at the clock tree stage and at
global routing, with the workload's activity, long before sign-off's power
check can run. ``make power-estimate STAGE=4_cts`` (or ``5_1_grt``) now gives
that figure at the typical corner. This run calibrated it on run 24's final
database against sign-off's recorded 90.8 mW. The tree-stage and
global-route databases were not run.

Does sign-off's power credit the clock gates?
---------------------------------------------

Yes. Run 26 left this open because sign-off's 35.4 mW of sequential power
works out to about 2.66 uW for each flop. That is only the mean. The flops of
run 24's final netlist were traced through the clock tree to a clock gate or to
the ``clk`` port, and sign-off's ``power/instances.tsv`` (its run of run 24's
final database) was read for each of them:

=============================================  =======  ================
flops, by what clocks them                     count    mean power, uW
=============================================  =======  ================
``u_search`` bank 0 gate (open about 1.9%)     680      0.19
every gated flop                               8,518    1.56
``u_loop`` pipeline gate                       1,182    5.70
``clk`` port, no gate                          4,028    5.46
``u_passthrough`` (no gate, new data each
cycle)                                         258      8.27
=============================================  =======  ================

The clock gate cells show the same thing. The output switching power of
``u_search/bank[0].u_gate`` is 0.068 uW, against 3.13 uW for the ``u_loop``
pipeline gate. The 117 ``sg13g2_buf_16`` below bank 0's gate read 0.56 uW
each on average, against 25.3 uW for the 1,075 on the ungated ``clk`` tree.
The gates are certainly credited, in the flops and in the tree below them. A
clocked flop costs about 5.5 uW here, so run 26's savings, which were counted
at 2.66 uW a clocked flop, are about half of what they will be.

Method
------

``flow/power_estimate.py`` writes the stage's netlist from its database and
simulates it with the locked testbench's ``workload`` run in Verilator, at
zero delay, with cell models written from the kit's typical Liberty by
``flow/power_cells.py`` and the testbench's own clock-gate model. Counters
added to the netlist module sample every net each nanosecond and count its
changes and the time it spends high. ``flow/power_estimate.tcl`` then reads
the database, the functional constraints and the wires, puts each net's
toggle rate and duty on every pin of the net, and reports OpenSTA's power at
the typical corner by group and by top unit. The wires are the flow's fitted
values (``flow/layer_rc.tcl``, nominal capacitance) with
``estimate_parasitics -placement`` at the tree stage and ``-global_routing``
on a database that holds a global route, or an extracted SPEF if one is
given. The script fails when it cannot read the activity or when fewer than
95% of the connected pins get activity.

A gate-level simulation was chosen over RTL activity mapped by register
names. Every net of the stage gets its own count, so the clock gates, the tree
below them and the buffers that the flow adds need no name mapping and no
probability propagation. The bench passes on the netlist, so the activity
is checked by the same run. Icarus was not tried, since with the kit's models
it loses bits behind a clock tree unless Q has a delay. Verilator's own trace
stops with an internal error (V3Localize) when the testbench is traced, so
counters in the netlist take its place.

Results
-------

Run 24's final database (release 1.0's stage inputs), sign-off's typical
parasitics of the same database, ``workload`` run (17,680 ``clk`` cycles,
153.5 us, ``pass_cycles`` 4,093 and ``drain_cycles`` 4,142, BENCH PASS on
the netlist). 76,908 nets counted, 349 of them without a database net (scan
and tie nets that the database merges), 262,814 of 263,507 connected pins
annotated (99.7%).

::

  Group                  Internal  Switching    Leakage      Total
                            Power      Power      Power      Power (Watts)
  ----------------------------------------------------------------
  Sequential             3.36e-02   1.89e-03   8.85e-06   3.55e-02  38.5%
  Combinational          3.99e-03   1.12e-02   9.47e-06   1.52e-02  16.5%
  Clock                  2.78e-02   1.34e-02   5.96e-06   4.11e-02  44.7%
  Macro                  3.01e-04   0.00e+00   2.65e-06   3.04e-04   0.3%

=================  =============  ===============  ==========
group              estimate, mW   sign-off, mW     difference
=================  =============  ===============  ==========
total              92.05          90.8             +1.4%
clock network      41.13          40.5             +1.6%
sequential         35.46          35.4             +0.2%
combinational      15.16          14.6             +3.8%
macros             0.30           0.3              0
=================  =============  ===============  ==========

By top unit, sign-off's figures are the sum of its ``instances.tsv`` under
each unit's instance name. Cells outside the units, the clock tree among
them, count as the top level.

======================  =============  ===============
unit                    estimate, mW   sign-off, mW
======================  =============  ===============
top level               44.65          44.04
``u_loop``              17.90          17.57
``u_matched_filter``    13.32          13.10
``u_search``            4.22           4.20
``u_sequencer``         2.64           2.65
``u_buffers``           2.27           2.24
``u_passthrough``       2.14           2.13
``u_writer``            2.05           2.05
``u_config``            0.84           0.84
``u_arbiter``           0.78           0.78
``u_input``             0.73           0.73
``u_symbol_out``        0.42           0.42
``u_ring_node``         0.07           0.07
======================  =============  ===============

No gap reaches 10%, so the estimate can be read against the 65 mW target as
it stands, with about 1.5% of pessimism at the final stage.

What the estimate leaves out
----------------------------

Delays and glitches are not simulated, and every net is sampled once a
nanosecond, so a net that toggles twice within one nanosecond would be
counted once (no clock edges are that close). The activity covers the whole
``workload`` run, reset and the ring reads at its end included. Only the
typical corner is reported. SRAM power is the typical Liberty's, so it is an
estimate.

Not run, and weaknesses
-----------------------

* The estimate was not run on run 24's ``4_cts`` and ``5_1_grt`` databases,
  so there is no tree-stage or global-route figure yet, and the estimated
  wires have not been compared with the extracted ones.
* The Verilator build of the netlist with its counters took 19 minutes on 3
  threads (the simulation 11 seconds, the power step about 3 minutes), most
  of it in the C++ compiler on the counter code.
* ``make test-power-estimate`` ran the script on run 24's final database with
  three bad activity files, and each run failed as it should:

  ::

    caught (exit 1): Error: power_estimate.tcl, 19 POWER: cannot read the activity file .../none.tsv
    caught (exit 1): Error: power_estimate.tcl, 24 POWER: .../headless.tsv has no duration on its first line
    caught (exit 1): Error: power_estimate.tcl, 119 POWER: activity annotates 38.8% of the pins, fewer than 95%

  The first try of the last case ran for over 13 minutes, because a net name
  that matches nothing searched every net. The script now looks each name up
  in the database first. The calibration figures above were taken before that
  change, which does not alter which pins are annotated.
