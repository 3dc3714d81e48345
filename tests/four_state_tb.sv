// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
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

  // clocks
  always #4.34 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  // run length
  int reset_cycles = 48;
  int ring_reset_cycles = 8;
  int run_cycles = 600;

  // Outputs are sampled at the falling edge of their own clock. From the last
  // sample in reset on, every control output must be known, and in reset it
  // must also be 0.
  localparam int SIGNALS = 15;
  int clk_cycle = 0;
  int ring_cycle = 0;
  bit clk_checking = 0;
  bit ring_checking = 0;
  int clk_samples = 0;
  int ring_samples = 0;
  int errors = 0;
  int unknown_count [SIGNALS];
  real first_time [SIGNALS];
  int first_cycle [SIGNALS];

  function automatic string signal_name(int index);
    case (index)
      0: return "sym_valid";
      1: return "sym_last";
      2: return "sym_carrier";
      3: return "sym_mod";
      4: return "ring_out_valid";
      5: return "ring_out_data";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  function automatic string clock_of(int index);
    return (index == 4 || index == 5 || index == 14) ? "ring_clk" : "clk";
  endfunction

  task automatic check_known(int index, bit unknown, int cycle);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_time[index] = $realtime;
        first_cycle[index] = cycle;
        $display("four_state: %s unknown at %.2f ns (%s cycle %0d)", signal_name(index), $realtime,
                 clock_of(index), cycle);
      end
      unknown_count[index]++;
      errors++;
    end
  endtask

  task automatic expect_zero(string name, logic [8:0] value, int cycle, string clock_name);
    if (value !== '0) begin
      $display("four_state: %s is %b in reset at %.2f ns (%s cycle %0d), expected 0", name, value, $realtime,
               clock_name, cycle);
      errors++;
    end
  endtask

  // clk domain outputs
  always @(negedge clk) begin
    clk_cycle++;
    if (clk_checking) begin
      clk_samples++;
      check_known(0, $isunknown(sym_valid), clk_cycle);
      check_known(1, $isunknown(sym_last), clk_cycle);
      check_known(2, $isunknown(sym_carrier), clk_cycle);
      check_known(3, $isunknown(sym_mod), clk_cycle);
    end
  end

  // ring_clk domain outputs
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_checking) begin
      ring_samples++;
      check_known(4, $isunknown(ring_out_valid), ring_cycle);
      check_known(5, ring_out_valid === 1'b1 && $isunknown(ring_out_data), ring_cycle);
    end
  end

  // release the clk reset and check in reset
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("cycles=%d", run_cycles));
    $display("four_state: rst_n low for %0d clk cycles, ring_rst_n low for %0d ring_clk cycles, then %0d clk cycles",
             reset_cycles, ring_reset_cycles, run_cycles);

    // start checking one cycle before the release
    wait (clk_cycle == reset_cycles - 1);
    @(posedge clk);
    #1;
    clk_checking = 1;
    @(negedge clk);
    #0.1;
    expect_zero("sym_valid", sym_valid, clk_cycle, "clk");
    expect_zero("sym_last", sym_last, clk_cycle, "clk");
    expect_zero("sym_carrier", sym_carrier, clk_cycle, "clk");
    expect_zero("sym_mod", sym_mod, clk_cycle, "clk");

    // Release away from both clock edges, so the synchronizer sees a clean edge.
    #2;
    rst_n = 1'b1;
    $display("four_state: rst_n released at %.2f ns", $realtime);
  end

  // release the ring reset and check in reset
  initial begin
    wait (ring_cycle == ring_reset_cycles - 1);
    @(posedge ring_clk);
    #1;
    ring_checking = 1;
    @(negedge ring_clk);
    #0.1;
    expect_zero("ring_out_valid", ring_out_valid, ring_cycle, "ring_clk");
    expect_zero("ring_out_data", ring_out_data, ring_cycle, "ring_clk");
    #10;
    ring_rst_n = 1'b1;
    $display("four_state: ring_rst_n released at %.2f ns", $realtime);
  end

  // summary
  initial begin
    wait (clk_cycle == reset_cycles + run_cycles);
    #1;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("four_state: %s unknown in %0d samples, first at %.2f ns (%s cycle %0d)", signal_name(index),
                 unknown_count[index], first_time[index], clock_of(index), first_cycle[index]);
      end
    end
    $display("four_state: checked %0d clk and %0d ring_clk samples, %0d errors", clk_samples, ring_samples, errors);
    if (errors == 0 && clk_samples > run_cycles && ring_samples > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
