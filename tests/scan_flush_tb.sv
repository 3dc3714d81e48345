// Scan shift flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 65536;

  // ports, held in shift
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic [1:0]   smp_carrier = '0;
  logic [7:0]   smp_i = '0;
  logic [7:0]   smp_q = '0;
  wire          sym_valid;
  logic         sym_ready = 1'b0;
  wire  [1:0]   sym_carrier;
  wire  [5:0]   sym_slot;
  wire  [8:0]   sym_index;
  wire  [1:0]   sym_mod;
  wire          sym_last;
  wire  [9:0]   sym_i;
  wire  [9:0]   sym_q;
  logic [128:0] mon_in = '0;
  wire  [128:0] mon_out;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  coconut_btr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_sof        (smp_sof),
    .smp_carrier    (smp_carrier),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_carrier    (sym_carrier),
    .sym_slot       (sym_slot),
    .sym_index      (sym_index),
    .sym_mod        (sym_mod),
    .sym_last       (sym_last),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .mon_in         (mon_in),
    .mon_out        (mon_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 25 MHz in shift
  // Clearing shifting stops both clocks low at their next edge, so that the state of every
  // flip-flop can be read between passes.
  logic shifting = 1'b1;
  always #20 clk = shifting & ~clk;
  always #20 ring_clk = shifting & ~ring_clk;

  logic [8:0] pattern [MAX_CYCLES];
  int cycles = 0;
  int result;
  string pattern_file;
  string result_file;

  // Each scan_in bit is applied before the rising edge that shifts it in, and
  // scan_out is recorded at the falling edge after every shift.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles >= MAX_CYCLES) begin
      $display("scan_flush: +pattern, +result and +cycles (below %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles);
    result = $fopen(result_file, "w");
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fwrite(result, "%b\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_flush: %0d of %0d shifts", cycle, cycles);
      end
    end
    $fclose(result);
    $display("SCAN_FLUSH DONE %0d", cycles);
`ifdef FLOP_STATES
    position_passes();
`endif
    $finish;
  end

`ifdef FLOP_STATES
  // read every scan flip-flop's state by hierarchical reference
  `include "flop_states.svh"

  logic [8:0] pass_pattern [MAX_CYCLES];
  int passes = 0;
  int pass_cycles = 0;
  int states;
  string pass_file;
  string states_file;

  // Each pass starts just after a falling edge, shifts pass_cycles bits in and stops both clocks
  // low. The states are written half way between two clock ticks, when no edge can race them.
  task automatic position_passes();
    if (!$value$plusargs("passes=%d", passes) || !$value$plusargs("pass_cycles=%d", pass_cycles) ||
        !$value$plusargs("pass_pattern=%s", pass_file) || !$value$plusargs("states=%s", states_file) ||
        passes * pass_cycles > MAX_CYCLES) begin
      $display("scan_flush: +passes, +pass_cycles (product at most %0d), +pass_pattern and +states are needed",
               MAX_CYCLES);
      $finish;
    end
    $readmemb(pass_file, pass_pattern, 0, passes * pass_cycles - 1);
    states = $fopen(states_file, "w");
    for (int pass = 0; pass < passes; pass++) begin
      scan_in = pass_pattern[pass * pass_cycles];
      shifting = 1'b1;
      for (int cycle = 1; cycle <= pass_cycles; cycle++) begin
        @(negedge clk);
        if (cycle < pass_cycles) begin
          scan_in = pass_pattern[pass * pass_cycles + cycle];
        end
      end
      shifting = 1'b0;
      #110;
      for (int index = $bits(flop_state) - 1; index >= 0; index--) begin
        $fwrite(states, "%b", flop_state[index]);
      end
      $fwrite(states, "\n");
      $display("scan_flush: pass %0d of %0d read", pass + 1, passes);
    end
    $fclose(states);
    $display("SCAN_STATES DONE %0d", passes);
  endtask
`endif

endmodule
