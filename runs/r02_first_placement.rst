Run 02: first placement of the integrated RTL
=============================================

The integrated RTL of commit 9465a78, with the 13-tap filter and the flow
scripts later committed as 5c6a9e5 (synthesis without Booth recoding, 66,801
cells), went through floorplan, scan insertion,
global and detailed placement on the planned die of 2,508 x 1,672 um, and a
trial clock tree. Timing is the slow corner with ideal clocks, the functional
constraints (scan_en held at 0), 5% derates and 0.25 ns setup uncertainty,
before any timing repair.

==============================  ==============================
item                            result
==============================  ==============================
utilization                     62.9% (cells 1.326 mm2, macros 1.255 mm2, core 4.100 mm2)
scan chains                     8 on clk of 1,474 to 1,475 flops, 1 on ring_clk of 79
worst setup slack               -13.73 ns
total negative slack            -13,242 ns
worst hold slack                -0.47 ns
layout check                    fails on utilization only
early sign-off                  sdc 23/23, constrained 19/19, exceptions 3/3
==============================  ==============================

Worst path of each class::

  -13.73  u_loop/phase -> u_loop/s0_samples       interpolant select, 54 stages
  -10.69  u_loop/phase -> u_loop/u_window words   window write
   -6.62  u_loop/u_farrow/z -> u_loop/s5_iq        derotation products
   -4.77  u_writer/pending -> u_writer/write_enable  write-port pick
   -3.95  u_loop/phase -> u_arbiter/result_freq
   -3.73  u_buffers/select_captured -> u_buffers/read_data
   -2.88  u_search/step_clear -> u_search accumulators
   -2.44  u_loop/phase -> u_symbol_out
   -1.54  u_sequencer/win_carrier -> u_writer clock-gate enables
   -1.22  u_symbol_out/freeze -> u_loop/u_farrow
   -1.16  u_matched_filter/out_carrier -> centre tag
   -0.81  u_buffers macro B_DOUT -> capture register
   -0.55  u_config/access_addr -> ack_rdata

Diagnosis. The bank-slot phase register selects every context field, so one
flop drives thousands of multiplexer selects through chains of weak buffers
(slews of 1 to 2 ns). The interpolant select stage then does the clamp, the tap
index and a 16:1 sample multiplexer in the same cycle. The other classes are
the same pattern on smaller nets: a select or enable register with hundreds of
loads and no timing repair at this stage.

Fixes that followed. Booth recoding in synthesis (run 01), a die sized from the
measured cell area (2,835 x 1,890 um), and RTL pipelining of each class above:
registered one-hot copies of the phase and of the other selects, the
interpolant select fed straight from the NCO register, and pipelined write-port
arbitration.

Trial clock tree: 890 register-tree buffers in 15 levels and a separate macro
tree of 70 buffers. Register arrival started at 1.31 ns but the SRAM B_CLK pins
saw 4.64 ns, 3.33 ns of skew, and the mean register arrival was 3.38 ns at the
slow corner, over the 2.7 ns limit. The SRAM clock pins must join the register
tree. Not run: timing repair after the tree, routing.
