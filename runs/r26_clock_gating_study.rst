Run 26: clock gating coverage and enable duty in the workload, RTL study
=========================================================================

This study prepares the power recovery of the next release. It measured, on
the RTL of release 1.0, which flip-flops sit behind a clock gate and how often
each register group is clocked and changes in the testbench's workload run,
and tried new gates in the RTL. None of it is in the design; the changes are
``runs/probes/r26_clock_gating.patch`` against release 1.0's RTL (ten
groups, 46 new gates, all through the existing ``btr_clock_gate``). No
netlist, layout or power run was made with them.

Method
------

Flip-flops were counted on Yosys's elaboration of the RTL (slang front end),
each traced to its clock: the ``clk`` port or a gate's output. That counts
12,712 flip-flops (sign-off's netlist: 12,625); the 79 of ``ring_clk`` are
left out. The workload ran in Icarus through a small wrapper that dumps the
design to VCD (Verilator stops with an internal error, V3Localize, on this
bench with tracing on); it passes there with 4,093 and 4,142 cycles, as in
the locked bench. A script turns the trace into, for each register group,
the share of the 17,679 cycles in which its clock runs and the share in which
its value changes.

Release 1.0 already gates 8,602 of the 12,633 ``clk`` flip-flops behind 131
gates, and most of those gates open in under 2% of the workload's cycles. The
flip-flops are clocked on 47% of the cycles on average, not on nearly all of
them. At the 2.66 uW a flip-flop that sign-off's power figure gives on full
activity, that is 15.7 mW, not 33.5 mW. So either a clocked flip-flop costs
about 5.7 uW (sign-off credits the gating) or sign-off's figure does not see
the gates. Reading a flop under ``u_search`` bank 0 (gate open 1.9%) in
sign-off's ``power/instances.tsv`` tells which; that was not done.

By unit
-------

==================  =======  ========  ==========  =======  ========  ==========
unit                flops    gated     clocked     changes  gated     clocked
                             now       share now   share    after     share after
==================  =======  ========  ==========  =======  ========  ==========
u_search            3,431    2,720     0.22        0.032    3,370     0.04
u_loop              3,281    2,570     0.61        0.199    3,267     0.17
u_writer            2,162    1,960     0.11        0.026    2,056     0.07
u_matched_filter    1,625    792       0.83        0.606    1,620     0.66
u_config            719      560       0.22        0.000    710       0.01
u_sequencer         482      0         1.00        0.049    400       0.17
u_buffers           299      0         1.00        0.061    256       0.19
u_passthrough       258      0         1.00        1.000    0         1.00
u_arbiter           163      0         1.00        0.000    112       0.31
u_input             129      0         1.00        0.478    0         1.00
u_symbol_out        82       0         1.00        0.064    0         1.00
total               12,633   8,602     0.47        0.172    11,791    0.20
==================  =======  ========  ==========  =======  ========  ==========

Gates tried
-----------

Each enable is a register's existing load condition or comes from the
schedule, never from the found preamble (``srch_*``, ``desc_offset``):

1. Loop pipeline, its selection copy and sample window (1,591 flops, open
   0.265 after): ``advance`` while any carrier's context is busy (capturing
   on ``pass_start`` or not idle). ``pass_start`` is registered, so the copy
   loads on the capture edge and the first fetch comes a cycle later; a
   context stays busy until its last instant has left the loop filter.
2. Loop context per carrier (4 x 93 flops): that carrier's busy term.
3. Search step and add stages (345 flops): the step's own condition and the
   registered ``step_valid``.
4. Search readout (305 flops): opened by the registered ``add_read``, held
   through the readout pulses and the divider.
5. Sequencer entries and slot-table capture (312 flops).
6. Buffer read capture (256 flops): the registered SRAM read enable, one
   cycle ahead of the data.
7. Configuration registers (150 flops).
8. Arbiter launch, result and queue records (200 flops).
9. Writer word and phase counters (96 flops), from the window start, two
   symbols before the expected preamble.
10. Matched-filter stages (828 flops): the sample valid chain. It saves only
    because the bench stops sending samples for the last 34% of the run.

Estimated saving at 2.66 uW a clocked flip-flop: 8.9 mW in the flip-flops and
about 5.0 mW in the leaves above them on load-sized leaves (1.5 uW a sink),
less about 0.15 mW for the new gates. Groups 1 and 2 save because the loop is
idle 73% of the run; under full load on all four carriers it rarely is.

After each group the locked bench passed all twelve runs (``pass_cycles``
4,093, ``drain_cycles`` 4,142), and a wrapper that hashes every output port
on every cycle of all twelve runs gave the same hash as release 1.0. The
four-state check on the RTL passed.

Weaknesses found
----------------

* Mutants that only widen an enable survive, as expected for a power change:
  the pipeline gate forced open to ``advance`` alone, and a removed
  hold-open counter. One is equivalent (slot-table capture on reads only,
  since the single-port macro keeps its output on a write).
* Weakly covered: the entry gate without ``entry_match`` is caught only by the
  ``config_during_burst`` run; filter outputs one stage early by two runs.
* The 256 buffer capture flops get a gated clock under a read path with
  6.62 ns of clock-to-output; their latency is to be checked at the tree.
* New gates add late sinks where release 1.0 had 0.037 ns of insertion
  margin, and many groups are small (12 to 35 flops) for full leaves.
* Not run: synthesis, scan flush, layout, and any power run on a netlist.
