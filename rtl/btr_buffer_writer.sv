// Burst buffer writer

module btr_buffer_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // window stream
  input  logic        win_valid,
  input  logic [1:0]  win_carrier,
  input  logic [9:0]  win_i,
  input  logic [9:0]  win_q,
  input  logic        win_start,
  input  logic [9:0]  win_length,
  input  logic [1:0]  win_mod,
  input  logic [5:0]  win_slot,
  input  logic [3:0]  win_kp,
  input  logic [3:0]  win_ki,

  // search result
  input  logic        srch_done,
  input  logic [1:0]  srch_carrier,
  input  logic [2:0]  srch_offset,
  input  logic [1:0]  srch_phase,
  input  logic [14:0] srch_rot_i,
  input  logic [14:0] srch_rot_q,

  // buffer b = 2 * carrier + k
  input  logic [7:0]  buffer_release,
  output logic [7:0]  burst_ready,

  // shared write port
  output logic [7:0]  write_enable,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,

  // burst descriptors, held from ready to release
  output logic [7:0][9:0]  desc_length,
  output logic [7:0][1:0]  desc_mod,
  output logic [7:0][5:0]  desc_slot,
  output logic [7:0][2:0]  desc_offset,
  output logic [7:0][1:0]  desc_phase,
  output logic [7:0][14:0] desc_rot_i,
  output logic [7:0][14:0] desc_rot_q,
  output logic [7:0][3:0]  desc_kp,
  output logic [7:0][3:0]  desc_ki,
  output logic [7:0][15:0] edge_pre,
  output logic [7:0][63:0] edge_post,

  // carrier has a burst being searched or written
  output logic [3:0]  carrier_busy,

  // dropped burst
  output logic        drop,
  output logic [1:0]  drop_carrier,
  output logic [5:0]  drop_slot
);

  import btr_pkg::CARRIERS;
  import btr_pkg::BUFFERS;

  localparam int CANDIDATES = 5;

  // round the window sample to 8 bits
  logic [8:0]  round_i;
  logic [8:0]  round_q;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;
  logic [15:0] sample;

  assign round_i = 9'(({win_i[9], win_i} + 11'd2) >> 2);
  assign round_q = 9'(({win_q[9], win_q} + 11'd2) >> 2);

  // only positive values can overflow after the shift
  assign sample_i = (round_i[8:7] == 2'b01) ? 8'h7F : round_i[7:0];
  assign sample_q = (round_q[8:7] == 2'b01) ? 8'h7F : round_q[7:0];
  assign sample = {sample_q, sample_i};

  // buffer states
  logic [BUFFERS-1:0] writing;
  logic [BUFFERS-1:0] full;
  logic [BUFFERS-1:0] free;
  logic [BUFFERS-1:0] searching;

  assign free = ~(writing | full);

  // carrier of the window sample
  logic [CARRIERS-1:0] carrier_hit;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_hit
    assign carrier_hit[c] = win_carrier == 2'(c);
  end

  // choose a buffer at the window start
  logic               accept;
  logic [BUFFERS-1:0] start;

  assign accept = free[{win_carrier, 1'b0}] | free[{win_carrier, 1'b1}];

  for (genvar c = 0; c < CARRIERS; c++) begin : g_start
    assign start[2 * c] = win_start & carrier_hit[c] & free[2 * c];
    assign start[2 * c + 1] = win_start & carrier_hit[c] & ~free[2 * c] & free[2 * c + 1];
  end

  // samples of running streams
  logic [BUFFERS-1:0]      take;
  logic [BUFFERS-1:0][1:0] phase;
  logic [BUFFERS-1:0]      load_first;
  logic [BUFFERS-1:0]      complete;
  logic [BUFFERS-1:0][9:0] word;
  logic [BUFFERS-1:0]      head_complete;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_take
    assign take[b] = win_valid & carrier_hit[b / 2] & writing[b];
    assign load_first[b] = start[b] | (take[b] & (phase[b] == 2'd0));
    assign complete[b] = take[b] & (phase[b] == 2'd2);
    assign head_complete[b] = writing[b] & (phase[b] == 2'd2) & (word[b] < 10'd4);
  end

  // Pending words, one write a cycle to the lowest pending buffer. The grant
  // is registered from the next pending set, so that it always equals the
  // pick of the current set and no select is decoded in the write cycle.
  logic [BUFFERS-1:0] pending;
  logic [BUFFERS-1:0] pending_next;
  logic [BUFFERS-1:0] grant;
  logic [BUFFERS-1:0] grant_next;

  assign pending_next = complete | (pending & ~grant);

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      grant_next[b] = pending_next[b] & ~lower;
      lower = lower | pending_next[b];
    end
  end

  // granted word and its burst
  logic [BUFFERS-1:0][31:0] pending_data;
  logic [9:0]  grant_word;
  logic [2:0]  grant_offset;
  logic [9:0]  grant_length;
  logic [31:0] grant_data;

  always_comb begin
    grant_word = '0;
    grant_offset = '0;
    grant_length = '0;
    grant_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (grant[b]) begin
        grant_word = grant_word | word[b];
        grant_offset = grant_offset | desc_offset[b];
        grant_length = grant_length | desc_length[b];
        grant_data = grant_data | pending_data[b];
      end
    end
  end

  // place the granted word in the burst
  logic [9:0]  grant_virtual;
  logic        grant_post;
  logic        grant_last;

  assign grant_virtual = grant_word - 10'(grant_offset);

  // Until the search result arrives the offset is the previous burst's, so
  // the difference can wrap for the first words. Post words lie past word 511.
  assign grant_post = grant_word[9] & grant_virtual[9];
  assign grant_last = grant_virtual == grant_length + 10'd1;

  // stream control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= '0;
      full <= '0;
      searching <= '0;
      pending <= '0;
      grant <= '0;
      burst_ready <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (start[b]) begin
          writing[b] <= 1'b1;
          searching[b] <= 1'b1;
        end else begin
          if (grant[b] & grant_last) begin
            writing[b] <= 1'b0;
            full[b] <= 1'b1;
          end
          if (buffer_release[b]) begin
            full[b] <= 1'b0;
          end
          if (srch_done & (srch_carrier == 2'(b / 2))) begin
            searching[b] <= 1'b0;
          end
        end
      end
      pending <= pending_next;
      grant <= grant_next;
      burst_ready <= grant & {BUFFERS{grant_last}};
    end
  end

  // Count the samples and words of each stream, one gate for the two
  // buffers of a carrier, so that a gate holds 24 flops.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_count
    logic count_clk;

    btr_clock_gate u_count_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    ((start[2*c+1:2*c] | take[2*c+1:2*c] | grant[2*c+1:2*c]) != 2'b00),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    for (genvar k = 0; k < 2; k++) begin : g_stream
      localparam int B = 2 * c + k;

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          phase[B] <= '0;
          word[B] <= '0;
        end else if (start[B]) begin
          phase[B] <= 2'd1;
          word[B] <= '0;
        end else begin
          if (take[B]) begin
            phase[B] <= phase[B] + 2'd1;
          end
          if (grant[B]) begin
            word[B] <= word[B] + 10'd1;
          end
        end
      end
    end
  end

  // write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_enable <= grant & {BUFFERS{~grant_post}};
      write_addr <= grant_word[8:0];
      write_data <= grant_data;
    end
  end

  // sample history and pre-sample candidates of each carrier
  logic [CARRIERS-1:0][15:0] pre;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_carrier
    logic history_enable;
    logic history_clk;
    logic candidate_enable;
    logic candidate_clk;
    logic [15:0] history_last;
    logic [15:0] history_before;
    logic [CANDIDATES-1:0][15:0] candidate;

    assign history_enable = win_valid & carrier_hit[c];
    assign candidate_enable = carrier_hit[c]
                            & ((win_start & (free[2 * c] | free[2 * c + 1]))
                            | (win_valid & (head_complete[2 * c] | head_complete[2 * c + 1])));

    btr_clock_gate u_history_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (history_enable),
      .scan_en   (scan_en),
      .gated_clk (history_clk)
    );

    btr_clock_gate u_candidate_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (candidate_enable),
      .scan_en   (scan_en),
      .gated_clk (candidate_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_last <= '0;
        history_before <= '0;
      end else begin
        history_last <= sample;
        history_before <= history_last;
      end
    end

    // The sample two before the window start enters first, then the second
    // halves of words 0 to 3, so candidate 4 - u is the pre sample.
    always_ff @(posedge candidate_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate <= '0;
      end else begin
        candidate <= {candidate[CANDIDATES-2:0], win_start ? history_before : sample};
      end
    end

    // pick the pre sample for the found offset
    always_comb begin
      case (srch_offset)
        3'd0: pre[c] = candidate[4];
        3'd1: pre[c] = candidate[3];
        3'd2: pre[c] = candidate[2];
        3'd3: pre[c] = candidate[1];
        default: pre[c] = candidate[0];
      endcase
    end

    assign carrier_busy[c] = writing[2 * c] | writing[2 * c + 1];
  end

  // per-buffer data registers
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic first_clk;
    logic pending_clk;
    logic start_clk;
    logic search_enable;
    logic search_clk;
    logic post_low_enable;
    logic post_low_clk;
    logic post_high_enable;
    logic post_high_clk;
    logic [15:0] first;
    logic [31:0] completed;
    logic [9:0]  length;
    logic [1:0]  modulation;
    logic [5:0]  slot;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [2:0]  offset;
    logic [1:0]  found_phase;
    logic [14:0] rot_i;
    logic [14:0] rot_q;
    logic [15:0] pre_sample;
    logic [31:0] post_low;
    logic [31:0] post_high;

    assign search_enable = srch_done & (srch_carrier == 2'(b / 2)) & searching[b];
    assign post_low_enable = grant[b] & grant_post & ~grant_virtual[0];
    assign post_high_enable = grant[b] & grant_post & grant_virtual[0];

    btr_clock_gate u_first_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (load_first[b]),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    btr_clock_gate u_pending_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (complete[b]),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    btr_clock_gate u_start_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (start[b]),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    btr_clock_gate u_search_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (search_enable),
      .scan_en   (scan_en),
      .gated_clk (search_clk)
    );

    btr_clock_gate u_post_low_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (post_low_enable),
      .scan_en   (scan_en),
      .gated_clk (post_low_clk)
    );

    btr_clock_gate u_post_high_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (post_high_enable),
      .scan_en   (scan_en),
      .gated_clk (post_high_clk)
    );

    // first half of the word
    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
      end else begin
        first <= sample;
      end
    end

    // completed word
    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        completed <= '0;
      end else begin
        completed <= {sample, first};
      end
    end

    // parameters from the window start
    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        length <= '0;
        modulation <= '0;
        slot <= '0;
        kp <= '0;
        ki <= '0;
      end else begin
        length <= win_length;
        modulation <= win_mod;
        slot <= win_slot;
        kp <= win_kp;
        ki <= win_ki;
      end
    end

    // parameters from the search result
    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
        found_phase <= '0;
        rot_i <= '0;
        rot_q <= '0;
        pre_sample <= '0;
      end else begin
        offset <= srch_offset;
        found_phase <= srch_phase;
        rot_i <= srch_rot_i;
        rot_q <= srch_rot_q;
        pre_sample <= pre[b / 2];
      end
    end

    // words past the end of the memory
    always_ff @(posedge post_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        post_low <= '0;
      end else begin
        post_low <= completed;
      end
    end

    always_ff @(posedge post_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        post_high <= '0;
      end else begin
        post_high <= completed;
      end
    end

    assign pending_data[b] = completed;
    assign desc_length[b] = length;
    assign desc_mod[b] = modulation;
    assign desc_slot[b] = slot;
    assign desc_kp[b] = kp;
    assign desc_ki[b] = ki;
    assign desc_offset[b] = offset;
    assign desc_phase[b] = found_phase;
    assign desc_rot_i[b] = rot_i;
    assign desc_rot_q[b] = rot_q;
    assign edge_pre[b] = pre_sample;
    assign edge_post[b] = {post_high, post_low};
  end

  // dropped burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
      drop_carrier <= '0;
      drop_slot <= '0;
    end else begin
      drop <= win_start & ~accept;
      if (win_start) begin
        drop_carrier <= win_carrier;
        drop_slot <= win_slot;
      end
    end
  end

endmodule
