// Timing loop and interpolation bank

module btr_timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass requests, one context for each carrier
  input  logic [3:0]  pass_start,
  input  logic [3:0]  pass_buffer,
  output logic [3:0]  buffer_done,
  output logic [3:0]  pass_done,
  output logic [3:0][4:0]  done_freq,
  output logic [3:0][12:0] pass_cycles,

  // burst descriptors from the writer, buffer b = 2 * carrier + k
  input  logic [7:0][9:0]  desc_length,
  input  logic [7:0][1:0]  desc_mod,
  input  logic [7:0][5:0]  desc_slot,
  input  logic [7:0][2:0]  desc_offset,
  input  logic [7:0][1:0]  desc_phase,
  input  logic [7:0][14:0] desc_rot_i,
  input  logic [7:0][14:0] desc_rot_q,
  input  logic [7:0][3:0]  desc_kp,
  input  logic [7:0][3:0]  desc_ki,
  input  logic [7:0][15:0] edge_pre,
  input  logic [7:0][63:0] edge_post,

  // buffer reads
  output logic [7:0]       read_enable,
  output logic [7:0][8:0]  read_addr,
  output logic [2:0]       read_select,
  output logic             read_advance,
  input  logic [31:0]      read_data,

  // symbols
  input  logic        freeze,
  output logic        out_valid,
  output logic [1:0]  out_carrier,
  output logic [5:0]  out_slot,
  output logic [8:0]  out_index,
  output logic [1:0]  out_mod,
  output logic        out_last,
  output logic [9:0]  out_i,
  output logic [9:0]  out_q
);

  import btr_pkg::*;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PREFILL = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  localparam logic [2:0] PREFILL_LAST_TURN = 3'd5;

  localparam logic [1:0] FETCH_MEMORY = 2'd0;
  localparam logic [1:0] FETCH_PRE = 2'd1;
  localparam logic [1:0] FETCH_POST_LOW = 2'd2;
  localparam logic [1:0] FETCH_POST_HIGH = 2'd3;

  localparam logic signed [15:0] LOOP_LIMIT = 16'sd16384;
  localparam logic signed [27:0] SYMBOL_STEP = 28'sd131072;
  localparam logic signed [27:0] TRACK_RANGE = 28'sd262144;

  // Run the bank only while a context is busy. A context stays busy in its
  // drain state until its last instant has left the loop filter, and every
  // younger stage then holds a tag with select_run low, so the pipeline stops
  // with no symbol, fetch or finish pending.
  logic       advance;
  logic [3:0] context_busy;
  logic       loop_active;

  assign advance = !freeze;
  assign read_advance = advance;
  assign loop_active = context_busy != '0;

  // Gate every pipeline register with one cell, because freeze stops them together.
  logic pipe_clk;

  btr_clock_gate u_pipeline_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (advance && loop_active),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // gate the copy of the next bank slot while the bank is idle
  logic copy_clk;

  btr_clock_gate u_copy_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (loop_active),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  // Count bank slots on the ungated clock, so that an idle bank keeps its
  // slot order.
  logic [1:0] phase;
  logic [1:0] next_phase;
  logic [1:0] late_carrier;

  assign next_phase = advance ? phase + 2'd1 : phase;
  assign late_carrier = phase + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (advance) begin
      phase <= phase + 2'd1;
    end
  end

  // hold one context for each carrier
  logic [3:0][9:0]  ctx_length;
  logic [3:0][1:0]  ctx_mod;
  logic [3:0][5:0]  ctx_slot;
  logic [3:0][2:0]  ctx_offset;
  logic [3:0][14:0] ctx_rot_i;
  logic [3:0][14:0] ctx_rot_q;
  logic [3:0][3:0]  ctx_kp;
  logic [3:0][3:0]  ctx_ki;
  logic [3:0]       ctx_buffer;
  logic [3:0][1:0]  ctx_phase;
  logic [3:0][1:0]  ctx_state;
  logic [3:0][10:0] ctx_instant;
  logic [3:0][27:0] ctx_position;
  logic [3:0][10:0] ctx_low;

  // Pass a capture of this cycle on to the copy below for the four fields
  // that the first prefill turn reads. The other fields may lag a capture by
  // one cycle.
  logic [3:0][1:0]  next_state;
  logic [3:0][9:0]  next_length;
  logic [3:0][10:0] next_instant;
  logic [3:0][10:0] next_high;

  // Copy the context of the bank slot into registers one cycle ahead, so that
  // the interpolant select starts from flops. A context's own turn never
  // comes right before its next turn, so its own updates need no path here.
  // The NCO writes the next slot's position in the same cycle and goes
  // around the copy's multiplexer.
  logic [9:0]  sel_length;
  logic [2:0]  sel_offset;
  logic        sel_buffer;
  logic [1:0]  sel_state;
  logic [10:0] sel_instant;
  logic [21:0] sel_position;
  logic [27:0] next_position;

  assign next_position = ctx_position[next_phase];
  logic [10:0] sel_low_bits;
  logic [10:0] sel_high_bits;
  logic [3:0]  sel_last_slot;
  logic [21:0] nco_position;
  logic        nco_update;
  logic [9:0]  copy_length;

  assign copy_length = next_length[next_phase];

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_length <= '0;
      sel_offset <= '0;
      sel_buffer <= 1'b0;
      sel_state <= STATE_IDLE;
      sel_instant <= '0;
      sel_position <= '0;
      sel_low_bits <= '0;
      sel_high_bits <= '0;
      sel_last_slot <= 4'd3;
    end else begin
      sel_length <= copy_length;
      sel_offset <= ctx_offset[next_phase];
      sel_buffer <= ctx_buffer[next_phase];
      sel_state <= next_state[next_phase];
      sel_instant <= next_instant[next_phase];
      sel_position <= nco_update ? nco_position : next_position[27:6];
      sel_low_bits <= ctx_low[next_phase];
      sel_high_bits <= next_high[next_phase];
      sel_last_slot <= {copy_length[2:0], 1'b1} + 4'd2;
    end
  end

  // derive instant, symbol and direction
  logic signed [10:0] sel_low;
  logic signed [10:0] sel_high;
  logic [2:0]         sel_buffer_index;
  logic signed [11:0] length_value;
  logic signed [11:0] instant_value;
  logic signed [11:0] sample_index;
  logic [9:0]         sel_mu;
  logic               select_run;
  logic               forward_fetch;
  logic               backward;
  logic               first_instant;
  logic               last_instant;
  logic               zero_error;
  logic [8:0]         symbol_index;

  assign sel_low = signed'(sel_low_bits);
  assign sel_high = signed'(sel_high_bits);
  assign sel_buffer_index = {phase, sel_buffer};
  assign length_value = signed'({2'b00, sel_length});
  assign instant_value = signed'({1'b0, sel_instant});
  assign sample_index = signed'(sel_position[21:10]);
  assign sel_mu = sel_position[9:0];
  assign select_run = sel_state == STATE_RUN;
  assign forward_fetch = instant_value + 12'sd3 <= length_value;
  assign backward = instant_value >= length_value;
  assign first_instant = sel_instant == '0;
  assign last_instant = instant_value == (length_value <<< 1) - 12'sd1;
  assign zero_error = first_instant || instant_value == length_value;
  assign symbol_index = backward ? 9'((length_value <<< 1) - 12'sd1 - instant_value) : sel_instant[8:0];

  // Clamp taps n - 1 to n + 2 to the stored burst [-1, 2L + 3]. Both limits
  // are compared with n alone, so the stage has one carry chain. The window
  // selects each tap by n alone, and the clamp picks an edge sample after
  // that selection. The tap select drives over a hundred multiplexer inputs,
  // so it must not wait for the clamp's carry chain.
  logic signed [11:0] beyond_end;
  logic [3:0][3:0]    tap_index;
  logic [3:0]         tap_below;
  logic [3:0]         tap_above;
  logic [3:0][15:0]   tap_sample;

  assign beyond_end = sample_index - (length_value <<< 1);

  for (genvar tap = 0; tap < 4; tap++) begin : gen_tap
    assign tap_below[tap] = sample_index < -12'(tap);
    assign tap_above[tap] = beyond_end > 12'sd4 - 12'(tap);
    assign tap_index[tap] = sample_index[3:0] - 4'd1 + 4'(tap);
  end

  // Fetch one word a turn, ahead in the direction of the pass. A word may be
  // dropped only when no instant from the next-but-one on can use it, which
  // is compared as twice the word index against n.
  logic               window_full;
  logic signed [11:0] low_lead;
  logic signed [11:0] high_lead;
  logic               low_spent;
  logic               high_spent;
  logic               forward_ok;
  logic               backward_ok;
  logic               fetch_active;
  logic               fetch;
  logic signed [10:0] fetch_word;
  logic [1:0]         fetch_kind;
  logic [8:0]         fetch_addr;

  assign window_full = sel_high - sel_low == 11'sd7;
  assign low_lead = sample_index - (12'(sel_low) <<< 1);
  assign high_lead = sample_index - (12'(sel_high) <<< 1);
  assign low_spent = low_lead >= 12'sd0;

  always_comb begin
    if (instant_value + 12'sd2 == length_value) begin
      high_spent = high_lead < -12'sd5;
    end else if (instant_value + 12'sd1 == length_value) begin
      high_spent = high_lead < -12'sd1;
    end else begin
      high_spent = high_lead < 12'sd1;
    end
  end

  assign forward_ok = 12'(sel_high) < length_value + 12'sd1 && (!window_full || low_spent);
  assign backward_ok = sel_low >= 11'sd0 && (!window_full || high_spent);
  assign fetch_active = sel_state == STATE_PREFILL || (select_run && instant_value + 12'sd3 <= length_value <<< 1);
  assign fetch = fetch_active && (forward_fetch ? forward_ok : backward_ok);
  assign fetch_word = forward_fetch ? sel_high + 11'sd1 : sel_low - 11'sd1;
  assign fetch_addr = 9'(sel_offset) + fetch_word[8:0];

  always_comb begin
    if (fetch_word[10]) begin
      fetch_kind = FETCH_PRE;
    end else if (fetch_word[9]) begin
      fetch_kind = fetch_word[0] ? FETCH_POST_HIGH : FETCH_POST_LOW;
    end else begin
      fetch_kind = FETCH_MEMORY;
    end
  end

  // register the read request
  logic [7:0]      read_request;
  logic [2:0]      read_buffer;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_buffer <= '0;
    end else begin
      read_request <= '0;
      if (fetch && fetch_kind == FETCH_MEMORY) begin
        read_request[sel_buffer_index] <= 1'b1;
        read_buffer <= sel_buffer_index;
      end
    end
  end

  for (genvar carrier = 0; carrier < 4; carrier++) begin : gen_read_addr
    logic [8:0] word_addr;

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_addr <= '0;
      end else if (fetch && phase == carrier) begin
        word_addr <= fetch_addr;
      end
    end

    assign read_addr[2 * carrier] = word_addr;
    assign read_addr[2 * carrier + 1] = word_addr;
  end

  assign read_enable = advance ? read_request : '0;
  assign read_select = read_buffer;

  // track fetches until they return one turn later
  logic [3:0]      arrive_valid;
  logic [3:0][2:0] arrive_slot;
  logic [3:0][1:0] arrive_kind;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_slot <= '0;
      arrive_kind <= '0;
    end else begin
      arrive_valid <= {arrive_valid[2:0], fetch};
      arrive_slot <= {arrive_slot[2:0], fetch_word[2:0]};
      arrive_kind <= {arrive_kind[2:0], fetch_kind};
    end
  end

  // take the arriving word from memory or the edge registers
  logic [15:0] arrive_pre;
  logic [63:0] arrive_post;
  logic [31:0] arrive_word;

  assign arrive_pre = edge_pre[sel_buffer_index];
  assign arrive_post = edge_post[sel_buffer_index];

  always_comb begin
    case (arrive_kind[3])
      FETCH_MEMORY: arrive_word = read_data;
      FETCH_PRE: arrive_word = {arrive_pre, arrive_pre};
      FETCH_POST_LOW: arrive_word = arrive_post[31:0];
      FETCH_POST_HIGH: arrive_word = arrive_post[63:32];
    endcase
  end

  btr_sample_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .active        (loop_active),
    .write_enable  (advance && arrive_valid[3]),
    .write_carrier (phase),
    .write_slot    (arrive_slot[3]),
    .write_data    (arrive_word),
    .read_carrier  (next_phase),
    .tap_index     (tap_index),
    .tap_below     (tap_below),
    .tap_above     (tap_above),
    .last_slot     (sel_last_slot),
    .tap_sample    (tap_sample)
  );

  // select the interpolant samples in stage 0
  logic [3:0][7:0] s0_samples_i;
  logic [3:0][7:0] s0_samples_q;
  logic [9:0]      s0_mu;
  logic [13:0]     s0_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_samples_i <= '0;
      s0_samples_q <= '0;
      s0_mu <= '0;
      s0_tag <= '0;
    end else begin
      s0_samples_i <= {tap_sample[3][7:0], tap_sample[2][7:0], tap_sample[1][7:0], tap_sample[0][7:0]};
      s0_samples_q <= {tap_sample[3][15:8], tap_sample[2][15:8], tap_sample[1][15:8], tap_sample[0][15:8]};
      s0_mu <= sel_mu;
      s0_tag <= {select_run, last_instant, first_instant, zero_error, backward, symbol_index};
    end
  end

  // Interpolate in stages 1 to 4. The Farrow runs on the pipeline clock and
  // needs no load enable.
  logic [13:0] farrow_z_i;
  logic [13:0] farrow_z_q;

  btr_farrow u_farrow (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .samples_i (s0_samples_i),
    .samples_q (s0_samples_q),
    .mu        (s0_mu),
    .z_i       (farrow_z_i),
    .z_q       (farrow_z_q)
  );

  logic [3:0][13:0] farrow_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      farrow_tag <= '0;
    end else begin
      farrow_tag <= {farrow_tag[2:0], s0_tag};
    end
  end

  // multiply for derotation in stage 5
  logic signed [14:0] rot_i;
  logic signed [14:0] rot_q;
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;
  logic signed [28:0] s5_ii;
  logic signed [28:0] s5_qq;
  logic signed [28:0] s5_iq;
  logic signed [28:0] s5_qi;
  logic [13:0]        s5_tag;

  assign z_i = signed'(farrow_z_i);
  assign z_q = signed'(farrow_z_q);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_i <= '0;
      rot_q <= '0;
      s5_ii <= '0;
      s5_qq <= '0;
      s5_iq <= '0;
      s5_qi <= '0;
      s5_tag <= '0;
    end else begin
      rot_i <= signed'(ctx_rot_i[phase]);
      rot_q <= signed'(ctx_rot_q[phase]);
      s5_ii <= z_i * rot_i;
      s5_qq <= z_q * rot_q;
      s5_iq <= z_i * rot_q;
      s5_qi <= z_q * rot_i;
      s5_tag <= farrow_tag[3];
    end
  end

  // round and saturate the symbol in stage 6
  logic signed [29:0] rotated_i;
  logic signed [29:0] rotated_q;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic signed [9:0]  symbol_i;
  logic signed [9:0]  symbol_q;
  logic signed [9:0]  s6_i;
  logic signed [9:0]  s6_q;
  logic [13:0]        s6_tag;
  logic [5:0]         s6_slot;
  logic [1:0]         s6_mod;

  assign rotated_i = 30'(s5_ii) - 30'(s5_qq) + 30'sd512;
  assign rotated_q = 30'(s5_iq) + 30'(s5_qi) + 30'sd512;
  assign scaled_i = 20'(rotated_i >>> 10);
  assign scaled_q = 20'(rotated_q >>> 10);
  assign symbol_i = scaled_i > 20'sd511 ? 10'sd511 : scaled_i < -20'sd512 ? -10'sd512 : 10'(scaled_i);
  assign symbol_q = scaled_q > 20'sd511 ? 10'sd511 : scaled_q < -20'sd512 ? -10'sd512 : 10'(scaled_q);

  // The context of a symbol in flight cannot change before the symbol has
  // passed the slicer, so its slot and modulation are taken here.
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_i <= '0;
      s6_q <= '0;
      s6_tag <= '0;
      s6_slot <= '0;
      s6_mod <= '0;
    end else begin
      s6_i <= symbol_i;
      s6_q <= symbol_q;
      s6_tag <= s5_tag;
      s6_slot <= ctx_slot[phase + 2'd2];
      s6_mod <= ctx_mod[phase + 2'd2];
    end
  end

  // offer each backward symbol once, in an advancing cycle
  assign out_valid = advance && s6_tag[13] && s6_tag[9];
  assign out_carrier = late_carrier;
  assign out_slot = s6_slot;
  assign out_index = s6_tag[8:0];
  assign out_mod = s6_mod;
  assign out_last = s6_tag[8:0] == '0;
  assign out_i = s6_i;
  assign out_q = s6_q;

  // decide the symbol in stage 7
  logic [9:0]  magnitude_i;
  logic [9:0]  magnitude_q;
  logic [17:0] tangent_i;
  logic [17:0] tangent_q;
  logic        axis_i;
  logic        axis_q;
  logic        preamble;
  logic        negative_i;
  logic        negative_q;
  logic [8:0]  level_i;
  logic [8:0]  level_q;
  logic signed [9:0] decision_i;
  logic signed [9:0] decision_q;

  assign magnitude_i = s6_i[9] ? 10'(-s6_i) : 10'(s6_i);
  assign magnitude_q = s6_q[9] ? 10'(-s6_q) : 10'(s6_q);

  // scale by 106 for the 8PSK sector boundary
  assign tangent_i = (18'(magnitude_i) << 6) + (18'(magnitude_i) << 5) + (18'(magnitude_i) << 3) + (18'(magnitude_i) << 1);
  assign tangent_q = (18'(magnitude_q) << 6) + (18'(magnitude_q) << 5) + (18'(magnitude_q) << 3) + (18'(magnitude_q) << 1);
  assign axis_i = {magnitude_q, 8'd0} < tangent_i;
  assign axis_q = {magnitude_i, 8'd0} < tangent_q;
  assign preamble = s6_tag[8:5] == '0;

  always_comb begin
    negative_i = s6_i[9];
    negative_q = s6_q[9];
    level_i = 9'(UNIT);
    level_q = 9'(UNIT);
    if (preamble) begin
      negative_i = PREAMBLE_I_BITS[s6_tag[4:0]];
      negative_q = PREAMBLE_Q_BITS[s6_tag[4:0]];
    end else if (s6_mod == MOD_16QAM) begin
      level_i = magnitude_i < 10'(QAM16_THRESHOLD) ? 9'(QAM16_INNER) : 9'(QAM16_OUTER);
      level_q = magnitude_q < 10'(QAM16_THRESHOLD) ? 9'(QAM16_INNER) : 9'(QAM16_OUTER);
    end else if (s6_mod == MOD_8PSK) begin
      if (axis_i) begin
        level_i = 9'(PSK8_AXIS);
        level_q = '0;
      end else if (axis_q) begin
        level_i = '0;
        level_q = 9'(PSK8_AXIS);
      end
    end
  end

  // Sign the decisions with the pass direction, so the error becomes absolute.
  assign decision_i = negative_i ^ s6_tag[9] ? -signed'({1'b0, level_i}) : signed'({1'b0, level_i});
  assign decision_q = negative_q ^ s6_tag[9] ? -signed'({1'b0, level_q}) : signed'({1'b0, level_q});

  logic [39:0] s7_symbol;
  logic [4:0]  s7_tag;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_symbol <= '0;
      s7_tag <= '0;
    end else begin
      s7_symbol <= {s6_i, s6_q, decision_i, decision_q};
      s7_tag <= s6_tag[13:9];
    end
  end

  // delay each symbol to the next instant of its carrier
  logic [3:0][39:0] previous_symbol;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_symbol <= '0;
    end else begin
      previous_symbol <= {previous_symbol[2:0], s7_symbol};
    end
  end

  // multiply for the timing error in stage 8
  logic signed [9:0]  now_d_i;
  logic signed [9:0]  now_d_q;
  logic signed [9:0]  now_decision_i;
  logic signed [9:0]  now_decision_q;
  logic signed [9:0]  old_d_i;
  logic signed [9:0]  old_d_q;
  logic signed [9:0]  old_decision_i;
  logic signed [9:0]  old_decision_q;
  logic signed [19:0] s8_old_now_i;
  logic signed [19:0] s8_old_now_q;
  logic signed [19:0] s8_now_old_i;
  logic signed [19:0] s8_now_old_q;
  logic [4:0]         s8_tag;

  assign {now_d_i, now_d_q, now_decision_i, now_decision_q} = s7_symbol;
  assign {old_d_i, old_d_q, old_decision_i, old_decision_q} = previous_symbol[3];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_old_now_i <= '0;
      s8_old_now_q <= '0;
      s8_now_old_i <= '0;
      s8_now_old_q <= '0;
      s8_tag <= '0;
    end else begin
      s8_old_now_i <= old_decision_i * now_d_i;
      s8_old_now_q <= old_decision_q * now_d_q;
      s8_now_old_i <= now_decision_i * old_d_i;
      s8_now_old_q <= now_decision_q * old_d_q;
      s8_tag <= s7_tag;
    end
  end

  // sum the errors in stage 9, zero at each pass start
  logic signed [21:0] absolute_error;
  logic signed [21:0] order_error;
  logic signed [21:0] s9_error;
  logic signed [21:0] s9_order_error;
  logic [2:0]         s9_tag;
  logic [3:0]         kp;
  logic [3:0]         ki;

  // Undo the direction for the integrator, which works in processing order.
  assign absolute_error = 22'(s8_old_now_i) + 22'(s8_old_now_q) - 22'(s8_now_old_i) - 22'(s8_now_old_q);
  assign order_error = s8_tag[0] ? 22'(s8_now_old_i) + 22'(s8_now_old_q) - 22'(s8_old_now_i) - 22'(s8_old_now_q) : absolute_error;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_error <= '0;
      s9_order_error <= '0;
      s9_tag <= '0;
      kp <= '0;
      ki <= '0;
    end else begin
      s9_error <= s8_tag[1] ? '0 : absolute_error;
      s9_order_error <= s8_tag[1] ? '0 : order_error;
      s9_tag <= s8_tag[4:2];
      kp <= ctx_kp[phase + 2'd3];
      ki <= ctx_ki[phase + 2'd3];
    end
  end

  // filter the loop in stage 10
  logic signed [21:0] proportional_shifted;
  logic signed [21:0] integral_shifted;
  logic signed [15:0] integral_previous;
  logic signed [22:0] integral_sum;
  logic signed [15:0] proportional;
  logic signed [15:0] integral;
  logic signed [15:0] s10_proportional;
  logic signed [15:0] s10_integral;
  logic               s10_run;
  logic [3:0]         s10_finish;
  logic [2:0][15:0]   previous_integral;

  assign proportional_shifted = s9_error >>> kp;
  assign integral_shifted = s9_order_error >>> ki;
  assign integral_previous = s9_tag[0] ? '0 : signed'(previous_integral[2]);
  assign integral_sum = 23'(integral_previous) + 23'(integral_shifted);
  assign proportional = proportional_shifted > 22'(LOOP_LIMIT) ? LOOP_LIMIT :
                        proportional_shifted < -22'(LOOP_LIMIT) ? -LOOP_LIMIT : 16'(proportional_shifted);
  assign integral = integral_sum > 23'(LOOP_LIMIT) ? LOOP_LIMIT :
                    integral_sum < -23'(LOOP_LIMIT) ? -LOOP_LIMIT : 16'(integral_sum);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_proportional <= '0;
      s10_integral <= '0;
      s10_run <= 1'b0;
      s10_finish <= '0;
      previous_integral <= '0;
    end else begin
      s10_proportional <= proportional;
      s10_integral <= integral;
      s10_run <= s9_tag[2];
      s10_finish <= '0;
      s10_finish[phase + 2'd2] <= s9_tag[2] && s9_tag[1];
      previous_integral <= {previous_integral[1:0], s10_integral};
    end
  end

  // Take the NCO operands one cycle early, while the context cannot change.
  // The limits are also kept relative to the base, so that the clamp compares
  // the short correction and not the new position.
  logic [1:0]         loop_carrier;
  logic signed [27:0] loop_position;
  logic               loop_forward;
  logic               loop_backward;
  logic [10:0]        loop_instant;
  logic [9:0]         loop_symbol;
  logic signed [27:0] loop_nominal;
  logic signed [28:0] loop_span;
  logic signed [27:0] loop_base;
  logic signed [28:0] loop_step;
  logic signed [27:0] nco_base;
  logic signed [27:0] nco_low;
  logic signed [27:0] nco_high;
  logic signed [28:0] nco_low_margin;
  logic signed [28:0] nco_high_margin;
  logic               nco_forward;
  logic               nco_backward;
  logic               nco_running;

  assign loop_carrier = phase + 2'd2;
  assign loop_position = signed'(ctx_position[loop_carrier]);
  assign loop_forward = ctx_instant[loop_carrier] < 11'(ctx_length[loop_carrier]);
  assign loop_backward = ctx_instant[loop_carrier] > 11'(ctx_length[loop_carrier]);
  assign loop_instant = ctx_instant[loop_carrier];
  assign loop_symbol = loop_forward ? loop_instant[9:0] : 10'(({1'b0, ctx_length[loop_carrier]} << 1) - 11'd1 - loop_instant);
  assign loop_nominal = signed'({2'd0, loop_symbol[8:0], ctx_phase[loop_carrier], 15'd0});
  assign loop_span = 29'(loop_nominal) - 29'(loop_position);

  always_comb begin
    if (loop_forward) begin
      loop_step = 29'(SYMBOL_STEP);
    end else if (loop_backward) begin
      loop_step = -29'(SYMBOL_STEP);
    end else begin
      loop_step = '0;
    end
  end

  assign loop_base = loop_position + 28'(loop_step);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_base <= '0;
      nco_low <= '0;
      nco_high <= '0;
      nco_low_margin <= '0;
      nco_high_margin <= '0;
      nco_forward <= 1'b0;
      nco_backward <= 1'b0;
      nco_running <= 1'b0;
    end else begin
      nco_base <= loop_base;
      nco_low <= loop_nominal - TRACK_RANGE;
      nco_high <= loop_nominal + TRACK_RANGE;
      nco_low_margin <= loop_span - 29'(TRACK_RANGE) - loop_step;
      nco_high_margin <= loop_span + 29'(TRACK_RANGE) - loop_step;
      nco_forward <= loop_forward;
      nco_backward <= loop_backward;
      nco_running <= ctx_state[loop_carrier] == STATE_RUN && ctx_instant[loop_carrier] != '0;
    end
  end

  // advance the position three turns on in stage 11
  logic signed [15:0] nco_integral;
  logic signed [15:0] nco_proportional;
  logic signed [15:0] nco_step;
  logic signed [17:0] nco_correction;
  logic signed [27:0] nco_sum;
  logic [27:0]        nco_next;

  assign nco_integral = s10_run ? s10_integral : '0;
  assign nco_proportional = s10_run ? s10_proportional : '0;
  assign nco_update = advance && nco_running;

  // negate I as its complement plus a carry
  always_comb begin
    if (nco_forward) begin
      nco_step = nco_integral;
    end else if (nco_backward) begin
      nco_step = ~nco_integral;
    end else begin
      nco_step = '0;
    end
  end

  assign nco_correction = 18'(nco_step) + 18'(nco_proportional) + 18'(nco_backward);
  assign nco_sum = 28'(nco_base) + 28'(nco_step) + 28'(nco_proportional) + 28'(nco_backward);
  assign nco_next = 29'(nco_correction) < nco_low_margin ? nco_low :
                    29'(nco_correction) > nco_high_margin ? nco_high : nco_sum;
  assign nco_position = nco_next[27:6];

  // report the frequency of the last instant
  logic signed [6:0] frequency;
  logic signed [4:0] frequency_field;

  assign frequency = 7'(s10_integral >>> 9);
  assign frequency_field = frequency > 7'sd15 ? 5'sd15 : frequency < -7'sd16 ? -5'sd16 : 5'(frequency);

  // run one context per carrier
  for (genvar carrier = 0; carrier < 4; carrier++) begin : gen_context
    logic        turn;
    logic        capture;
    logic        select;
    logic        finish_select;
    logic        finish;
    logic        descriptor_clk;
    logic        context_clk;
    logic [2:0]  buffer_index;
    logic [9:0]  length;
    logic [1:0]  mod;
    logic [5:0]  slot;
    logic [2:0]  offset;
    logic [14:0] rotation_i;
    logic [14:0] rotation_q;
    logic [3:0]  gain_kp;
    logic [3:0]  gain_ki;
    logic        buffer;
    logic [1:0]  start_phase;
    logic [1:0]  state;
    logic [2:0]  prefill;
    logic [10:0] instant;
    logic [27:0] position;
    logic [10:0] low;
    logic [10:0] high;
    logic [12:0] cycles;
    logic [12:0] cycles_next;
    logic [12:0] cycles_result;
    logic        done_pulse;

    assign turn = advance && phase == carrier;
    assign capture = pass_start[carrier] && state == STATE_IDLE;
    assign select = turn && select_run;
    assign finish_select = select && last_instant;
    assign finish = advance && s10_finish[carrier];
    assign buffer_index = {2'(carrier), pass_buffer[carrier]};
    assign cycles_next = cycles == '1 ? cycles : cycles + 13'd1;
    assign context_busy[carrier] = capture || state != STATE_IDLE;

    // hold the burst descriptor for both passes
    btr_clock_gate u_descriptor_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk or negedge rst_n) begin
      if (!rst_n) begin
        length <= '0;
        mod <= '0;
        slot <= '0;
        offset <= '0;
        rotation_i <= '0;
        rotation_q <= '0;
        gain_kp <= '0;
        gain_ki <= '0;
        buffer <= 1'b0;
        start_phase <= '0;
      end else begin
        length <= desc_length[buffer_index];
        mod <= desc_mod[buffer_index];
        slot <= desc_slot[buffer_index];
        offset <= desc_offset[buffer_index];
        rotation_i <= desc_rot_i[buffer_index];
        rotation_q <= desc_rot_q[buffer_index];
        gain_kp <= desc_kp[buffer_index];
        gain_ki <= desc_ki[buffer_index];
        buffer <= pass_buffer[carrier];
        start_phase <= desc_phase[buffer_index];
      end
    end

    // Gate the context between bursts. Its registers change only on a
    // capture or while the state is not idle.
    btr_clock_gate u_context_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (context_busy[carrier]),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    // step through the pass
    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= STATE_IDLE;
        prefill <= '0;
      end else if (capture) begin
        state <= STATE_PREFILL;
        prefill <= '0;
      end else if (turn && state == STATE_PREFILL) begin
        prefill <= prefill + 3'd1;
        if (prefill == PREFILL_LAST_TURN) begin
          state <= STATE_RUN;
        end
      end else if (finish_select) begin
        state <= STATE_DRAIN;
      end else if (finish) begin
        state <= STATE_IDLE;
      end
    end

    // count instants and move the position
    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        instant <= '0;
        position <= '0;
      end else if (capture) begin
        instant <= '0;
        position <= {11'd0, desc_phase[buffer_index], 15'd0};
      end else begin
        if (select) begin
          instant <= instant + 11'd1;
        end
        if (nco_update && late_carrier == carrier) begin
          position <= nco_next;
        end
      end
    end

    // track the words in the sample window
    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
      end else if (capture) begin
        low <= 11'h7FF;
        high <= 11'h7FE;
      end else if (turn && fetch) begin
        if (forward_fetch) begin
          high <= fetch_word;
          if (window_full) begin
            low <= sel_low + 11'sd1;
          end
        end else begin
          low <= fetch_word;
          if (window_full) begin
            high <= sel_high - 11'sd1;
          end
        end
      end
    end

    // count cycles from first to last instant, frozen ones included
    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        cycles <= '0;
        cycles_result <= '0;
        done_pulse <= 1'b0;
      end else begin
        if (select && first_instant) begin
          cycles <= 13'd1;
        end else if (state == STATE_RUN && instant != '0) begin
          cycles <= cycles_next;
        end
        if (finish_select) begin
          cycles_result <= cycles_next;
        end
        done_pulse <= finish_select;
      end
    end

    // values for the copy of the next bank slot
    assign next_state[carrier] = capture ? STATE_PREFILL : state;
    assign next_length[carrier] = capture ? desc_length[buffer_index] : length;
    assign next_instant[carrier] = capture ? '0 : instant;
    assign next_high[carrier] = capture ? 11'h7FE : high;

    assign ctx_length[carrier] = length;
    assign ctx_offset[carrier] = offset;
    assign ctx_buffer[carrier] = buffer;
    assign ctx_mod[carrier] = mod;
    assign ctx_slot[carrier] = slot;
    assign ctx_rot_i[carrier] = rotation_i;
    assign ctx_rot_q[carrier] = rotation_q;
    assign ctx_kp[carrier] = gain_kp;
    assign ctx_ki[carrier] = gain_ki;
    assign ctx_phase[carrier] = start_phase;
    assign ctx_state[carrier] = state;
    assign ctx_instant[carrier] = instant;
    assign ctx_position[carrier] = position;
    assign ctx_low[carrier] = low;
    assign pass_cycles[carrier] = cycles_result;
    assign buffer_done[carrier] = done_pulse;
    assign pass_done[carrier] = finish;
    assign done_freq[carrier] = frequency_field;
  end

endmodule
