// Pass arbiter and buffer release

module btr_pass_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bursts written
  input  logic [7:0]  burst_ready,
  input  logic [7:0][5:0] desc_slot,
  input  logic [7:0][2:0] desc_offset,
  input  logic [7:0][1:0] desc_phase,

  // passes
  output logic [3:0]  pass_start,
  output logic [3:0]  pass_buffer,
  input  logic [3:0]  pass_done,
  input  logic [3:0]  buffer_done,
  input  logic [3:0][4:0] done_freq,

  // buffers back to the writer
  output logic [7:0]  buffer_release,

  // result write-back
  output logic        done,
  output logic [1:0]  done_carrier,
  output logic [5:0]  done_slot,
  output logic [2:0]  done_offset,
  output logic [1:0]  done_phase,
  output logic [4:0]  done_freq_out
);

  import btr_pkg::CARRIERS;

  // bursts of each carrier waiting for a pass, oldest first
  logic [CARRIERS-1:0][1:0] waiting;
  logic [CARRIERS-1:0]      oldest;
  logic [CARRIERS-1:0]      in_pass;
  logic [CARRIERS-1:0]      ready;
  logic [CARRIERS-1:0]      ready_buffer;
  logic [CARRIERS-1:0]      launch;
  logic [CARRIERS-1:0]      launch_buffer;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    assign ready[c] = burst_ready[2 * c] | burst_ready[2 * c + 1];
    assign ready_buffer[c] = burst_ready[2 * c + 1];
    assign launch[c] = ~in_pass[c] & ((waiting[c] != 2'd0) | ready[c]);
    assign launch_buffer[c] = (waiting[c] != 2'd0) ? oldest[c] : ready_buffer[c];
  end

  // start passes and release buffers
  logic [CARRIERS-1:0][5:0] pass_slot;
  logic [CARRIERS-1:0][2:0] pass_offset;
  logic [CARRIERS-1:0][1:0] pass_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      oldest <= '0;
      in_pass <= '0;
      pass_start <= '0;
      buffer_release <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        waiting[c] <= waiting[c] + 2'(ready[c]) - 2'(launch[c]);

        // A launch from the queue leaves the other buffer as the oldest.
        if (waiting[c] == 2'd0) begin
          oldest[c] <= ready_buffer[c];
        end else if (launch[c]) begin
          oldest[c] <= ~oldest[c];
        end

        in_pass[c] <= launch[c] | (in_pass[c] & ~pass_done[c]);
        pass_start[c] <= launch[c];
        buffer_release[2 * c] <= buffer_done[c] & ~pass_buffer[c];
        buffer_release[2 * c + 1] <= buffer_done[c] & pass_buffer[c];
      end
    end
  end

  // record each launched pass
  logic launch_clk;

  btr_clock_gate u_launch_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (launch != '0),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_buffer <= '0;
      pass_slot <= '0;
      pass_offset <= '0;
      pass_phase <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (launch[c]) begin
          pass_buffer[c] <= launch_buffer[c];
          pass_slot[c] <= desc_slot[{2'(c), launch_buffer[c]}];
          pass_offset[c] <= desc_offset[{2'(c), launch_buffer[c]}];
          pass_phase[c] <= desc_phase[{2'(c), launch_buffer[c]}];
        end
      end
    end
  end

  // results of finished passes, kept because the next pass may start at once
  logic [CARRIERS-1:0]      result_pending;
  logic [CARRIERS-1:0][5:0] result_slot;
  logic [CARRIERS-1:0][2:0] result_offset;
  logic [CARRIERS-1:0][1:0] result_phase;
  logic [CARRIERS-1:0][4:0] result_freq;
  logic [1:0]               result_carrier;

  always_comb begin
    result_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (result_pending[c]) begin
        result_carrier = 2'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (pass_done[c]) begin
          result_pending[c] <= 1'b1;
        end else if (result_carrier == 2'(c)) begin
          result_pending[c] <= 1'b0;
        end
      end
    end
  end

  // record each finished pass
  logic result_clk;

  btr_clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pass_done != '0),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_slot <= '0;
      result_offset <= '0;
      result_phase <= '0;
      result_freq <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (pass_done[c]) begin
          result_slot[c] <= pass_slot[c];
          result_offset[c] <= pass_offset[c];
          result_phase[c] <= pass_phase[c];
          result_freq[c] <= done_freq[c];
        end
      end
    end
  end

  // one write-back a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_carrier <= '0;
      done_slot <= '0;
      done_offset <= '0;
      done_phase <= '0;
      done_freq_out <= '0;
    end else begin
      done <= |result_pending;
      done_carrier <= result_carrier;
      done_slot <= result_slot[result_carrier];
      done_offset <= result_offset[result_carrier];
      done_phase <= result_phase[result_carrier];
      done_freq_out <= result_freq[result_carrier];
    end
  end

endmodule
