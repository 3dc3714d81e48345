// Preamble search and derotation coefficient

module btr_preamble_search
  import btr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // window stream
  input  logic        win_valid,
  input  logic [1:0]  win_carrier,
  input  logic [9:0]  win_i,
  input  logic [9:0]  win_q,
  input  logic        win_start,

  // result, one pulse per window
  output logic        srch_done,
  output logic [1:0]  srch_carrier,
  output logic [2:0]  srch_offset,
  output logic [1:0]  srch_phase,
  output logic [14:0] srch_rot_i,
  output logic [14:0] srch_rot_q
);

  localparam int OFFSETS = 5;
  localparam int WINDOW_LAST = 4 * (OFFSETS - 1 + PREAMBLE_LENGTH) - 1;
  localparam int CANDIDATE_LAST = 4 * OFFSETS - 1;

  // carrier states
  logic [3:0]      searching;
  logic [3:0]      waiting;
  logic [3:0][7:0] window_count;

  logic [7:0] sample_j;
  logic       accumulate;

  assign sample_j = win_start ? '0 : window_count[win_carrier];
  assign accumulate = win_valid && (win_start || searching[win_carrier]);

  // scan engine, one carrier at a time in order of carrier number
  logic       reading;
  logic [1:0] engine_carrier;
  logic [4:0] read_index;
  logic       start_scan;
  logic       issue_read;
  logic [1:0] waiting_first;
  logic       step_read;

  always_comb begin
    waiting_first = '0;
    for (int c = 3; c >= 0; c--) begin
      if (waiting[c]) begin
        waiting_first = 2'(c);
      end
    end
  end

  // Readout steps take the cycles that carry no window sample, and never two
  // in a row, because the squarer serves each candidate for two cycles.
  assign start_scan = !reading && waiting != '0;
  assign issue_read = reading && !accumulate && !step_read && !searching[engine_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching    <= '0;
      waiting      <= '0;
      window_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (accumulate && win_carrier == 2'(c)) begin
          window_count[c] <= sample_j + 8'd1;
          searching[c]    <= sample_j != 8'(WINDOW_LAST);
          waiting[c]      <= sample_j == 8'(WINDOW_LAST);
        end else if (start_scan && waiting_first == 2'(c)) begin
          waiting[c] <= 1'b0;
        end
      end
    end
  end

  // a restarted carrier abandons its scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      engine_carrier <= '0;
      read_index     <= '0;
    end else if (start_scan) begin
      reading        <= 1'b1;
      engine_carrier <= waiting_first;
      read_index     <= '0;
    end else if (issue_read) begin
      reading    <= read_index != 5'(CANDIDATE_LAST);
      read_index <= read_index + 5'd1;
    end else if (searching[engine_carrier]) begin
      reading <= 1'b0;
    end
  end

  // preamble symbols of the five offsets
  logic [5:0]         symbol;
  logic [OFFSETS-1:0] term_valid;
  logic [OFFSETS-1:0] term_a;
  logic [OFFSETS-1:0] term_b;

  assign symbol = sample_j[7:2];

  always_comb begin
    for (int u = 0; u < OFFSETS; u++) begin
      logic [5:0] k;
      k = symbol - 6'(u);
      term_valid[u] = accumulate && symbol >= 6'(u) && k < 6'(PREAMBLE_LENGTH);
      term_a[u] = PREAMBLE_I_BITS[k[4:0]];
      term_b[u] = PREAMBLE_Q_BITS[k[4:0]];
    end
  end

  // step register: one window sample or one readout step
  logic               step_valid;
  logic [1:0]         step_carrier;
  logic [3:0]         step_select;
  logic [4:0]         step_index;
  logic [OFFSETS-1:0] step_term_valid;
  logic [OFFSETS-1:0] step_term_a;
  logic [OFFSETS-1:0] step_term_b;
  logic signed [10:0] step_sum;
  logic signed [10:0] step_difference;
  logic [1:0]         next_carrier;
  logic               next_clear;

  assign next_carrier = accumulate ? win_carrier : engine_carrier;
  assign next_clear = accumulate && symbol == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_read  <= 1'b0;
    end else begin
      step_valid <= accumulate || issue_read;
      step_read  <= issue_read;
    end
  end

  // Gate the step data outside window samples and readout steps. Only a
  // valid step reads it.
  logic step_clk;

  btr_clock_gate u_step_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accumulate || issue_read),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_carrier    <= '0;
      step_select     <= '0;
      step_index      <= '0;
      step_term_valid <= '0;
      step_term_a     <= '0;
      step_term_b     <= '0;
      step_sum        <= '0;
      step_difference <= '0;
    end else begin
      step_carrier    <= next_carrier;
      step_index      <= read_index;
      step_term_valid <= term_valid;
      step_term_a     <= term_a;
      step_term_b     <= term_b;
      step_sum        <= 11'(signed'(win_i)) + 11'(signed'(win_q));
      step_difference <= 11'(signed'(win_i)) - 11'(signed'(win_q));
      for (int c = 0; c < 4; c++) begin
        step_select[c] <= next_carrier == 2'(c) && !next_clear;
      end
    end
  end

  // Accumulators of each carrier rotate by one phase per step, so the head
  // always holds the phase of the current window sample. After window sample
  // 143 and again after the 20 readout steps the head holds phase 0.
  logic [OFFSETS-1:0][16:0] bank_head_i [4];
  logic [OFFSETS-1:0][16:0] bank_head_q [4];
  logic [OFFSETS-1:0][16:0] selected_i;
  logic [OFFSETS-1:0][16:0] selected_q;

  // Take the head of the step's carrier a cycle ahead of the addition, zero
  // for the first window sample. With the carriers in order, one carrier has
  // steps in consecutive cycles only at a window start after a readout step,
  // and a window start does not use the head, so the head is never stale.
  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int c = 0; c < 4; c++) begin
      if (step_select[c]) begin
        selected_i = selected_i | bank_head_i[c];
        selected_q = selected_q | bank_head_q[c];
      end
    end
  end

  // add conj(p) * y as one of +-(y_i + y_q) and +-(y_i - y_q) on each rail,
  // negated as the complement plus a carry into the accumulator
  logic [OFFSETS-1:0][10:0] operand_i;
  logic [OFFSETS-1:0][10:0] operand_q;
  logic [OFFSETS-1:0]       negate_i;
  logic [OFFSETS-1:0]       negate_q;

  always_comb begin
    for (int u = 0; u < OFFSETS; u++) begin
      logic use_difference_i;
      logic use_difference_q;

      use_difference_i = step_term_a[u] ^ step_term_b[u];
      use_difference_q = !use_difference_i;
      negate_i[u] = step_term_valid[u] && step_term_a[u];
      negate_q[u] = step_term_valid[u] && !step_term_b[u];

      operand_i[u] = (use_difference_i ? step_difference : step_sum) ^ {11{negate_i[u]}};
      operand_q[u] = (use_difference_q ? step_difference : step_sum) ^ {11{negate_q[u]}};
      if (!step_term_valid[u]) begin
        operand_i[u] = '0;
        operand_q[u] = '0;
      end
    end
  end

  // addition stage
  logic                     add_read;
  logic [1:0]               add_carrier;
  logic [3:0]               add_enable;
  logic [4:0]               add_index;
  logic [OFFSETS-1:0][10:0] add_operand_i;
  logic [OFFSETS-1:0][10:0] add_operand_q;
  logic [OFFSETS-1:0]       add_negate_i;
  logic [OFFSETS-1:0]       add_negate_q;
  logic [OFFSETS-1:0][16:0] head_i;
  logic [OFFSETS-1:0][16:0] head_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_read   <= 1'b0;
      add_enable <= '0;
    end else begin
      add_read <= step_read;
      for (int c = 0; c < 4; c++) begin
        add_enable[c] <= step_valid && step_carrier == 2'(c);
      end
    end
  end

  // gate the addition data outside valid steps
  logic add_clk;

  btr_clock_gate u_add_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_carrier   <= '0;
      add_index     <= '0;
      add_operand_i <= '0;
      add_operand_q <= '0;
      add_negate_i  <= '0;
      add_negate_q  <= '0;
      head_i        <= '0;
      head_q        <= '0;
    end else begin
      add_carrier   <= step_carrier;
      add_index     <= step_index;
      add_operand_i <= operand_i;
      add_operand_q <= operand_q;
      add_negate_i  <= negate_i;
      add_negate_q  <= negate_q;
      head_i        <= selected_i;
      head_q        <= selected_q;
    end
  end

  logic [OFFSETS-1:0][16:0] tail_i;
  logic [OFFSETS-1:0][16:0] tail_q;

  always_comb begin
    for (int u = 0; u < OFFSETS; u++) begin
      tail_i[u] = head_i[u] + 17'(signed'(add_operand_i[u])) + 17'(add_negate_i[u]);
      tail_q[u] = head_q[u] + 17'(signed'(add_operand_q[u])) + 17'(add_negate_q[u]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : bank
    logic                          bank_clk;
    logic [3:0][OFFSETS-1:0][16:0] ring_i;
    logic [3:0][OFFSETS-1:0][16:0] ring_q;

    btr_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (add_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_i <= '0;
        ring_q <= '0;
      end else begin
        ring_i <= {tail_i, ring_i[3:1]};
        ring_q <= {tail_q, ring_q[3:1]};
      end
    end

    assign bank_head_i[c] = ring_i[0];
    assign bank_head_q[c] = ring_q[0];
  end

  // candidate in readout order 4u + ph
  logic [12:0] offset_i;
  logic [12:0] offset_q;

  assign offset_i = 13'(head_i[add_index[4:2]] >> 4);
  assign offset_q = 13'(head_q[add_index[4:2]] >> 4);

  // step the readout pulses
  logic candidate_fresh;
  logic square_first;
  logic square_second;
  logic metric_valid;
  logic handoff;
  logic dividing;
  logic handoff_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_fresh <= 1'b0;
      square_first    <= 1'b0;
      square_second   <= 1'b0;
      metric_valid    <= 1'b0;
      handoff         <= 1'b0;
    end else begin
      candidate_fresh <= add_read;
      square_first    <= candidate_fresh;
      square_second   <= square_first;
      metric_valid    <= square_second;
      handoff         <= handoff_next;
    end
  end

  // Gate the readout engine outside its steps and the division. The squarer,
  // the metric and the divider hold between them, and nothing reads them there.
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = add_read || candidate_fresh || square_first || square_second
                       || metric_valid || handoff || dividing;

  btr_clock_gate u_engine_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  logic [1:0]         candidate_carrier;
  logic [4:0]         candidate_index;
  logic signed [12:0] candidate_i;
  logic signed [12:0] candidate_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_carrier <= '0;
      candidate_index   <= '0;
      candidate_i       <= '0;
      candidate_q       <= '0;
    end else begin
      if (add_read) begin
        candidate_carrier <= add_carrier;
        candidate_index   <= add_index;
        candidate_i       <= offset_i;
        candidate_q       <= offset_q;
      end
    end
  end

  // Shared squarer, I in the first cycle and Q in the second. With at most
  // 32 terms of 1,024 an accumulator stays within 2^15, so |a| <= 2048,
  // a^2 < 2^23 and M <= 2^23. The squarer takes a registered magnitude, of
  // the new I after a readout step and of the held Q otherwise.
  logic signed [12:0] square_value;
  logic [11:0]        square_input;
  logic [22:0]        square;

  assign square_value = add_read ? signed'(offset_i) : candidate_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_input <= '0;
      square       <= '0;
    end else begin
      square_input <= 12'(square_value[12] ? -square_value : square_value);
      square       <= 23'(square_input) * 23'(square_input);
    end
  end

  // metric, with the candidate kept beside it
  logic [23:0]        metric;
  logic [1:0]         metric_carrier;
  logic [4:0]         metric_index;
  logic signed [12:0] metric_i;
  logic signed [12:0] metric_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric         <= '0;
      metric_carrier <= '0;
      metric_index   <= '0;
      metric_i       <= '0;
      metric_q       <= '0;
    end else begin
      metric <= (square_first ? '0 : metric) + 24'(square);
      if (square_first) begin
        metric_carrier <= candidate_carrier;
        metric_index   <= candidate_index;
        metric_i       <= candidate_i;
        metric_q       <= candidate_q;
      end
    end
  end

  // first maximum wins
  logic [23:0]        best_metric;
  logic [4:0]         best_index;
  logic signed [12:0] best_i;
  logic signed [12:0] best_q;
  logic [1:0]         handoff_carrier;

  assign handoff_next = metric_valid && metric_index == 5'(CANDIDATE_LAST);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric     <= '0;
      best_index      <= '0;
      best_i          <= '0;
      best_q          <= '0;
      handoff_carrier <= '0;
    end else begin
      handoff_carrier <= metric_carrier;
      if (metric_valid && (metric_index == '0 || metric > best_metric)) begin
        best_metric <= metric;
        best_index  <= metric_index;
        best_i      <= metric_i;
        best_q      <= metric_q;
      end
    end
  end

  // magnitudes and signs of w_i = 2^19 a_i / M and w_q = -2^19 a_q / M
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;

  assign magnitude_i = 12'(best_i[12] ? -best_i : best_i);
  assign magnitude_q = 12'(best_q[12] ? -best_q : best_q);

  // Serial divider, w_i and then w_q, one quotient bit a cycle. The first bit
  // flags a quotient of 2^15 or more. The divider is always free at a
  // hand-off, because scans end at least 40 cycles apart and both rails take
  // 34 cycles.
  logic        divide_q;
  logic [4:0]  divide_step;
  logic [23:0] divisor;
  logic [22:0] remainder;
  logic [15:0] quotient;
  logic        result_negative;
  logic        result_zero;
  logic [11:0] pending_magnitude;
  logic        pending_negative;
  logic        pending_zero;

  logic [23:0] doubled;
  logic [24:0] trial;
  logic        fits;

  assign doubled = {remainder, 1'b0};
  assign trial = {1'b0, doubled} - {1'b0, divisor};
  assign fits = !trial[24];

  // Sign and saturation of the quotient. A zero rail gives w = 0 through its
  // own flag, which also covers M = 0, where the divider would saturate.
  logic        limit_positive;
  logic        limit_negative;
  logic [14:0] rotation;

  assign limit_positive = quotient[15] || quotient[14];
  assign limit_negative = quotient[15] || (quotient[14] && quotient[13:0] != '0);

  always_comb begin
    if (result_zero) begin
      rotation = '0;
    end else if (result_negative) begin
      rotation = limit_negative ? 15'h4000 : -quotient[14:0];
    end else begin
      rotation = limit_positive ? 15'h3FFF : quotient[14:0];
    end
  end

  logic finish;

  assign finish = dividing && divide_step == 5'd16;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing          <= 1'b0;
      divide_q          <= 1'b0;
      divide_step       <= '0;
      divisor           <= '0;
      remainder         <= '0;
      quotient          <= '0;
      result_negative   <= 1'b0;
      result_zero       <= 1'b0;
      pending_magnitude <= '0;
      pending_negative  <= 1'b0;
      pending_zero      <= 1'b0;
      srch_carrier      <= '0;
      srch_offset       <= '0;
      srch_phase        <= '0;
      srch_rot_i        <= '0;
      srch_rot_q        <= '0;
    end else if (handoff) begin
      dividing          <= 1'b1;
      divide_q          <= 1'b0;
      divide_step       <= '0;
      divisor           <= best_metric;
      remainder         <= 23'({magnitude_i, 3'b000});
      result_negative   <= best_i[12];
      result_zero       <= best_i == '0;
      pending_magnitude <= magnitude_q;
      pending_negative  <= !best_q[12];
      pending_zero      <= best_q == '0;
      srch_carrier      <= handoff_carrier;
      srch_offset       <= best_index[4:2];
      srch_phase        <= best_index[1:0];
    end else if (finish && !divide_q) begin
      srch_rot_i      <= rotation;
      divide_q        <= 1'b1;
      divide_step     <= '0;
      remainder       <= 23'({pending_magnitude, 3'b000});
      result_negative <= pending_negative;
      result_zero     <= pending_zero;
    end else if (finish) begin
      srch_rot_q <= rotation;
      dividing   <= 1'b0;
    end else if (dividing) begin
      remainder   <= 23'(fits ? trial : 25'(doubled));
      quotient    <= {quotient[14:0], fits};
      divide_step <= divide_step + 5'd1;
    end
  end

  // a carrier restarted during its division gets no result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_done <= 1'b0;
    end else begin
      srch_done <= finish && divide_q && !searching[srch_carrier];
    end
  end

endmodule
