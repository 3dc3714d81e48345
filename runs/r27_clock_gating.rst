Run 27: clock gates and the loop's tap select in the RTL
========================================================

This run prepares the power recovery of release 1.1 in the RTL. It puts 42
new gates, all through ``btr_clock_gate``, in front of register groups that
hold still for most of the workload run, and it moves the high-fanout tap
select of the timing loop off the clamp's carry chain. The gate groups are
those of run 26, reviewed again, with the writer's counters joined per
carrier. No netlist, layout or power run was made with the new RTL. The
figures below come from the testbench's workload run on the RTL, from
sign-off's power report of release 1.0, and from a synthesis of the whole
block as the flow runs it.

What sign-off charges a clocked flip-flop
-----------------------------------------

Release 1.0's sign-off power is 90.8 mW (typical corner, functional mode,
workload activity on the final netlist): 40.5 mW in the clock network,
35.4 mW in 12,625 flip-flops, 14.6 mW in other logic and 0.3 mW in the
macros. Run 26 left open whether that figure sees the clock gates. Sign-off's
power check of run 24's final database (``power/instances.tsv``, the same
90.8 mW) answers it. A flip-flop whose data barely changes costs 4.97 uW on
the free clock (median of ``u_arbiter``, 4.97 uW, ``u_sequencer``, 4.98 uW,
and ``u_symbol_out``, 4.99 uW) and 0.17 uW under the search's bank gates,
which open in under 2% of the cycles (median of ``u_search``). The check
annotates every pin, gate outputs included, from a simulation of the
netlist, so a gate saves what it stops. Nearly all of a flip-flop's figure
is the clock pin's internal power.

The clock leaves follow the same pattern. The 477 leaf buffers on the free
clock take 10.61 mW (22.5 uW each), the 651 leaves under gates 5.84 mW
(0.54 uW median). Over the 5,912 flip-flops that release 1.0 clocks on an
average cycle, the leaves cost about 2.8 uW per clocked sink.

Gates added
-----------

Every enable is a register's own load condition or comes from the schedule:
the arbiter's pass start, the sample valid chain, the search window and its
readout, the slot table and SRAM reads, ring accesses and the write grant.
None comes from the found preamble, ``srch_*`` or ``desc_offset``. A gate
whose enable is the load condition is open on exactly the edges that load.
The loop's gates open on the edge that captures a pass, one cycle before its
first fetch. The loop's contexts stay busy from their capture to the moment
their last instant leaves the loop filter, through the turn from the forward
to the backward pass, so no gate closes inside a pass.

==============================  =====  =====  ===============================================  ======
group                           gates  flops  enable                                           open
==============================  =====  =====  ===============================================  ======
loop selection copy             1      75     any context busy                                 0.265
loop staged window              1      256    any context busy                                 0.265
loop context                    4      372    its context captured or not idle                 0.265
loop pipeline (existing gate)   1      1,264  not frozen and any context busy                  0.265
search step                     1      48     window sample or readout step                    0.074
search addition                 1      297    valid step                                       0.074
search readout engine           1      305    readout pulses and division                      0.022
sequencer entries               8      280    slot start, table read or window start           <0.001
slot-table capture              1      32     table access in the cycle before                 0.002
sequencer result queue          1      88     pass done or burst dropped                       <0.001
buffer read capture             8      256    SRAM read in the cycle before                    0.032
arbiter launch record           1      48     launch                                           <0.001
arbiter result record           1      64     pass done                                        <0.001
configuration                   4      150    access start, register writes, drops, finish     <0.002
writer counters                 4      96     window start, sample take or grant, per carrier  0.165
matched filter stages           5      828    sample valid chain                               0.661
==============================  =====  =====  ===============================================  ======

The open share is the mean share of the workload's 17,679 cycles in which
the group's gates open. The writer's counters had one gate per buffer in
run 26 (12 flops); one gate per carrier holds 24 flops and opens in 16.5%
of the cycles. The pass-through registers, the input registers and the
symbol output stay on the free clock. Revision B re-places the pass-through
registers, which must join ungated leaves.

By unit
-------

Flip-flops were counted on Yosys's elaboration of the RTL (slang front end,
``ring_clk`` flops left out) and traced to their clocks; the workload ran in
Icarus with a trace of the design, as in run 26. The figures after the
change are those of commit eb9938f; the last commit changes no register and
no gate's enable value. "Clocked" is the mean share of cycles in which a
unit's flip-flops see a clock edge, "changes" the share in which they
change.

==================  ======  ======  =======  =======  ======  ======  =======  =======
unit                flops   gated   clocked  changes  flops   gated   clocked  changes
                    1.0     1.0     1.0      1.0      after   after   after    after
==================  ======  ======  =======  =======  ======  ======  =======  =======
u_search            3,431   2,720   0.222    0.032    3,431   3,370   0.042    0.023
u_loop              3,281   2,570   0.608    0.199    3,285   3,271   0.168    0.132
u_writer            2,162   1,960   0.106    0.026    2,162   2,056   0.069    0.019
u_matched_filter    1,625   792     0.835    0.606    1,625   1,620   0.662    0.606
u_config            719     560     0.221    0.000    719     710     0.013    0.000
u_sequencer         482     0       1.000    0.049    483     400     0.172    0.049
u_buffers           299     0       1.000    0.061    307     256     0.193    0.070
u_passthrough       258     0       1.000    1.000    258     0       1.000    1.000
u_arbiter           163     0       1.000    0.000    163     112     0.313    0.000
u_input             129     0       1.000    0.478    129     0       1.000    0.478
u_symbol_out        82      0       1.000    0.064    82      0       1.000    0.064
u_core_reset        2       0       1.000    0.000    2       0       1.000    0.000
total               12,633  8,602   0.468    0.172    12,646  11,795  0.205    0.151
==================  ======  ======  =======  =======  ======  ======  =======  =======

The 13 new flip-flops are the registered read enables in front of the buffer
and slot-table capture gates (9) and the decoded last slot of the loop (4).

Estimated saving
----------------

The clocked flip-flops of an average cycle fall from 5,912 to 2,592. At
4.97 uW each that is 16.5 mW of the 35.4 mW in flip-flops: 7.2 mW in
``u_loop``, 3.1 in ``u_search``, 2.0 in ``u_sequencer``, 1.4 in
``u_matched_filter``, 1.2 in ``u_buffers``, 0.7 in ``u_config``, 0.6 in
``u_arbiter`` and 0.4 in ``u_writer``. On release 1.0's leaves, at 2.8 uW
per clocked sink, the leaves save about another 9 mW, less on leaves sized
for their load. The 42 gates cost about 0.1 mW (1.9 uW each in release
1.0). These are estimates from the RTL's activity and release 1.0's power
report, not a power run.

Two savings depend on the workload. The loop is idle in 73.5% of the run,
and under a steady load on all four carriers it rarely is. The matched
filter's stages stop only in the run's last third, when the bench stops
sending samples; a channelizer that fills every cycle leaves them open.

The loop's tap select
---------------------

Release 1.0's worst setup path, ``u_loop/sel_length[0]`` to
``u_loop/s0_samples_i[19]`` (+0.101 ns in run 22's sign-off), runs through
the clamp of the interpolant taps and then through 2.05 ns of buffers:

::

     6  138.0437    0.2315    0.3181    6.8366 ^ u_loop/u_window/fanout43699/X (sg13g2_buf_4)
     ...
     8   56.1934    0.1573    0.3022    8.8951 v u_loop/u_window/fanout43530/X (sg13g2_buf_2)
     1   48.3166    0.7017    0.6387    9.8872 v u_loop/u_window/_7159_/Y (sg13g2_nand3_1)

The cause was in the RTL. Each tap index was ``below ? 15 : above ?
last_slot : n - 1 + tap``, so the index waited for the comparison of the
sample index with twice the burst length, and then drove the whole 16-way
selection of 16-bit samples: 1,920 multiplexer inputs over the 16 index
bits, up to 256 on one bit. The length copy itself has only 128 loads over
its 10 bits. The window now selects each tap by ``n - 1 + tap`` alone, which
comes from the position copy and a 4-bit adder, and picks the first or last
stored sample after that selection, so the comparison drives 32 inputs per
flag. The last slot, which depends on the length alone, is decoded in the
cycle before with the length copy, so its selection of the last stored
sample starts from a register and has the whole cycle. Cycle behaviour is
unchanged: the decoded slot always equals ``{sel_length[2:0], 1} + 2``,
including its reset value.

Replicating the copy registers per consumer group does not survive the
flow's synthesis. Yosys's ``opt_merge`` joined two copies with the same
input into one flip-flop in a probe, even with ``keep`` on both signals.

Fanout after the flow's synthesis (its Yosys steps with ``flow/config.mk``,
one thread) of release 1.0 and of commit eb9938f, with loads counted through
ABC's buffer and inverter trees:

==========================================  ======  ==========  =======  ==========
nets in ``u_loop/u_window``                 nets    leaf loads  largest  repeaters
                                                                         in series
==========================================  ======  ==========  =======  ==========
release 1.0: ``tap_index`` (after clamp)    16      1,920       256      5
run 27: ``tap_index`` (before clamp)        16      1,920       252      5
run 27: ``tap_below``, ``tap_above``        8       256         32       4
run 27: ``last_slot`` (a register)          4       480         256      5
==========================================  ======  ==========  =======  ==========

Timed with OpenSTA on the synthesized netlists at the slow corner, ideal
clock and no wires, the worst path from the length copy to the interpolant
samples goes from 4.70 to 3.87 ns, and from any copy register from 4.70 to
3.92 ns. The repair buffers and wires that made the routed path 7.83 ns are
not in these figures. The window grows by 970 cells (5,415 to 6,385) for the
separate last-sample selection and the clamps, and the block's synthesized
area by 0.5% with the gates.

Verification
------------

The checks below ran on the last RTL commit, 0da9d09, unless the table says
otherwise.

=================================================  ==========================================
check                                              result
=================================================  ==========================================
``signoff run --only bench,coverage,mutants``      bench PASS (16 of 16), coverage PASS
                                                   (3 of 3), mutants PASS (27 of 30
                                                   and 18 of 20 caught)
throughput figures of the workload run             pass_cycles 4,093, drain_cycles 4,142
``tests/port_hash.py`` against release 1.0         every output port equal on every cycle of
                                                   all twelve runs, at 0da9d09 and at each of
                                                   the seven commits before it
``make four-state`` on the RTL                     PASS
``tb/run.sh``                                      twelve runs pass
=================================================  ==========================================

``tests/port_hash.py`` builds the testbench twice with a wrapper
(``tests/port_hash_tb.sv``) that hashes every output port, ``mon_out``,
``scan_out`` and the ring outputs included, 3 ns after each falling clock
edge, once on release 1.0's RTL and once on the working tree, and compares
the twelve runs. It failed on all twelve runs with ``sym_last`` moved by one
index.

Sign-off's mutant check at 0da9d09 left five survivors. Three of them
survived release 1.0's check in run 24 too, with the same change:

* ``B_CLK`` of buffer (3, 0) inverted. A macro is read at most once a turn
  and its capture takes the data one cycle after the read, so a read on the
  falling edge gives the same words in a simulation without delays. The
  netlist's timing, not the testbench, covers the clock pin's edge.
* ``u_matched_filter.line_q`` never reset. A burst whose search window
  starts within 12 samples of its carrier after a ``clk`` reset would read
  the delay line's old samples, and no run has such a burst.
* ``state == STATE_RUN`` stuck at 1 in the pass cycle counter. The counter
  then also runs in the drain state, after its result has been taken, and
  restarts at the next first instant, so only power changes. The counter's
  context gate is open in 26.5% of the workload's cycles.

Two are new, because the draw now falls on changed lines:

* Bit 3 of the armed ``Kp`` inverted on the entry's register input. Under
  the entry gate an armed entry is clocked exactly twice before its window
  start, at the slot start and at the table read, so the two inversions
  cancel and the burst takes the right gain. The sequencer arms an entry
  only by that order of events, so no test was found that clocks an entry
  an odd number of times before its window start. With release 1.0's free
  clock the bit flipped on every cycle. The entry gates open in under 0.1% of the cycles. (In the
  reference model, flipping bit 3 of ``Kp`` changes 2,295 of the workload's
  2,304 symbols, so the testbench does see a wrong gain.)
* The load condition of ``drop_slots[3]`` inverted. Every carrier of the
  ``long_stall`` run drops its slot 2, so the wrong register still holds
  slot 2 when the result is written back.

The drop-slot survivor does not hold a gate open and needs a better test.
The testbench is locked for this release, so that test waits for the lock's
renewal. A first run of the check, at eb9938f, left a sixth survivor,
``u_config.counter[3].clear`` stuck on every register write of carrier 3.
The drop-counter gate opened only on drops and drop-counter writes, so the
wrong clear never got an edge. The gate now takes the clears that the
counters use (commit 0da9d09), and ``long_stall`` catches the mutant again.
The settings and result-queue gates were changed the same way.

Not run, and what stays open
----------------------------

No synthesis through the flow's later stages, no layout, scan flush,
equivalence check, gate-level simulation or power run was made with the new
RTL, so the savings above are estimates. The new gates add clock sinks and
gate delays where release 1.0 had 0.037 ns of insertion margin, and the
buffer capture flip-flops now take a gated clock under the SRAM read path.
Both are for the tree stage to show. The routed gain of the tap select is
not measured.

The tap select now starts from registers, but its fanout is unchanged:
1,920 multiplexer inputs on 16 nets, and the decoded last slot drives 480
more. The flow still builds five repeaters in series on them, earlier in
the cycle. The ``[[retimed]]`` list of the sign-off configuration names
registers of release 1.0's synthesis; a new synthesis may merge other
registers, which the rtl check would then show.
