// Shared matched filter

module btr_matched_filter #(
  parameter int MF_TAPS = 17,
  localparam int HALF = (MF_TAPS + 1) / 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // input samples
  input  logic        in_valid,
  input  logic [1:0]  in_carrier,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic        in_synced,
  input  logic [5:0]  in_slot,
  input  logic [10:0] in_index,

  // active coefficients, carrier c tap m at [(c * HALF + m) * 10 +: 10]
  input  logic [4*HALF*10-1:0] coefficients,

  // filter output, tagged with its centre sample
  output logic        mf_valid,
  output logic [1:0]  mf_carrier,
  output logic [9:0]  mf_i,
  output logic [9:0]  mf_q,
  output logic        mf_synced,
  output logic [5:0]  mf_slot,
  output logic [10:0] mf_index,
  // a later slot-0 start of the output's carrier lies in its taps
  output logic        mf_stale
);

  // One tap is at most 128 * 512 = 2^16 in magnitude, so a sum over fewer
  // than 2^(n+1) taps fits in 18 + n bits. A product covers two taps and a
  // node of tree level l up to 2^(l+1).
  localparam int DELAY = 4 * (MF_TAPS - 1);
  localparam int CENTRE_AGE = 4 * (HALF - 1);
  localparam int LEVELS = HALF > 8 ? 4 : 3;
  localparam int PRODUCT_WIDTH = 19;
  localparam int ACC_WIDTH = MF_TAPS > 15 ? 22 : 21;
  localparam int PIPE = LEVELS + 1;

  // The tags are not delayed along the line. Each carrier counts its centre
  // samples again instead, restarting where a sample was tagged slot 0, index
  // 0, which gives the input's tags as long as the carriers keep their order.
  logic in_origin;

  assign in_origin = in_synced && in_slot == '0 && in_index == '0;

  // delay line, advanced by each sample
  logic line_clk;

  btr_clock_gate u_line_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  logic signed [7:0] line_i [DELAY];
  logic signed [7:0] line_q [DELAY];
  logic [CENTRE_AGE:1] line_origin;

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 0; age < DELAY; age++) begin
        line_i[age] <= '0;
        line_q[age] <= '0;
      end
      line_origin <= '0;
    end else begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int age = 1; age < DELAY; age++) begin
        line_i[age] <= line_i[age-1];
        line_q[age] <= line_q[age-1];
      end
      line_origin <= {line_origin[CENTRE_AGE-1:1], in_origin};
    end
  end

  // taps of the current carrier, newest first
  logic signed [7:0] tap_i [MF_TAPS];
  logic signed [7:0] tap_q [MF_TAPS];

  always_comb begin
    tap_i[0] = in_i;
    tap_q[0] = in_q;
    for (int k = 1; k < MF_TAPS; k++) begin
      tap_i[k] = line_i[4*k-1];
      tap_q[k] = line_q[4*k-1];
    end
  end

  // symmetric pre-add, and the coefficients of the sample's carrier
  logic signed [8:0] pair_i [HALF];
  logic signed [8:0] pair_q [HALF];
  logic signed [9:0] coefficient [HALF];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < HALF; m++) begin
        pair_i[m]      <= '0;
        pair_q[m]      <= '0;
        coefficient[m] <= '0;
      end
    end else begin
      for (int m = 0; m < HALF; m++) begin
        coefficient[m] <= coefficients[(32'(in_carrier) * HALF + m) * 10 +: 10];
      end
      for (int m = 0; m < HALF - 1; m++) begin
        pair_i[m] <= 9'(tap_i[m]) + 9'(tap_i[MF_TAPS-1-m]);
        pair_q[m] <= 9'(tap_q[m]) + 9'(tap_q[MF_TAPS-1-m]);
      end
      pair_i[HALF-1] <= 9'(tap_i[HALF-1]);
      pair_q[HALF-1] <= 9'(tap_q[HALF-1]);
    end
  end

  // An output whose centre sample came before a slot-0 start of its carrier
  // carries the tags of the count that this start ended, which the new count
  // repeats. It is marked stale while that start lies in its taps, newer than
  // the centre: the taps at ages 0, 4, .., CENTRE_AGE - 4. A start that comes
  // after the newest tap does so at least four cycles later, since a carrier's
  // samples are four cycles apart at least, and the output reaches the
  // sequencer PIPE + 1 cycles after that tap (6 at most, for 21 taps). The
  // start clears its entry at once and arms it four cycles later, so such an
  // output meets no entry armed by the start.
  logic newer_origin;

  always_comb begin
    newer_origin = in_origin;
    for (int k = 1; k < HALF - 1; k++) begin
      newer_origin = newer_origin | line_origin[4*k];
    end
  end

  // carrier, centre restart, staleness and valid along the pipeline
  logic       pipe_valid [PIPE];
  logic [1:0] pipe_carrier [PIPE];
  logic       pipe_origin [PIPE];
  logic       pipe_stale [PIPE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PIPE; stage++) begin
        pipe_valid[stage]   <= 1'b0;
        pipe_carrier[stage] <= '0;
        pipe_origin[stage]  <= 1'b0;
        pipe_stale[stage]   <= 1'b0;
      end
    end else begin
      pipe_valid[0]   <= in_valid;
      pipe_carrier[0] <= in_carrier;
      pipe_origin[0]  <= line_origin[CENTRE_AGE];
      pipe_stale[0]   <= newer_origin;
      for (int stage = 1; stage < PIPE; stage++) begin
        pipe_valid[stage]   <= pipe_valid[stage-1];
        pipe_carrier[stage] <= pipe_carrier[stage-1];
        pipe_origin[stage]  <= pipe_origin[stage-1];
        pipe_stale[stage]   <= pipe_stale[stage-1];
      end
    end
  end

  // products
  logic signed [PRODUCT_WIDTH-1:0] product_i [HALF];
  logic signed [PRODUCT_WIDTH-1:0] product_q [HALF];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < HALF; m++) begin
        product_i[m] <= '0;
        product_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < HALF; m++) begin
        product_i[m] <= PRODUCT_WIDTH'(pair_i[m] * coefficient[m]);
        product_q[m] <= PRODUCT_WIDTH'(pair_q[m] * coefficient[m]);
      end
    end
  end

  // Balanced adder tree, one level a cycle. The rounding half of the output
  // scaling joins the last node of the first level, which is unpaired for an
  // odd count, so that the final stage has only one adder and the saturation.
  for (genvar level = 1; level < LEVELS; level++) begin : tree
    localparam int COUNT = (HALF + (1 << level) - 1) >> level;
    localparam int WIDTH = PRODUCT_WIDTH + level;
    localparam int BELOW = (HALF + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int ROUNDING = level == 1 ? 128 : 0;

    logic signed [WIDTH-1:0] node_i [COUNT];
    logic signed [WIDTH-1:0] node_q [COUNT];
    logic signed [WIDTH-1:0] left_i [COUNT];
    logic signed [WIDTH-1:0] left_q [COUNT];
    logic signed [WIDTH-1:0] right_i [COUNT];
    logic signed [WIDTH-1:0] right_q [COUNT];

    for (genvar n = 0; n < COUNT; n++) begin : operand
      if (level == 1) begin : from_products
        assign left_i[n] = WIDTH'(product_i[2*n]);
        assign left_q[n] = WIDTH'(product_q[2*n]);
        if (2 * n + 1 < BELOW) begin : paired
          assign right_i[n] = WIDTH'(product_i[2*n+1]);
          assign right_q[n] = WIDTH'(product_q[2*n+1]);
        end else begin : unpaired
          assign right_i[n] = '0;
          assign right_q[n] = '0;
        end
      end else begin : from_level
        assign left_i[n] = WIDTH'(tree[level-1].node_i[2*n]);
        assign left_q[n] = WIDTH'(tree[level-1].node_q[2*n]);
        if (2 * n + 1 < BELOW) begin : paired
          assign right_i[n] = WIDTH'(tree[level-1].node_i[2*n+1]);
          assign right_q[n] = WIDTH'(tree[level-1].node_q[2*n+1]);
        end else begin : unpaired
          assign right_i[n] = '0;
          assign right_q[n] = '0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int n = 0; n < COUNT; n++) begin
          node_i[n] <= '0;
          node_q[n] <= '0;
        end
      end else begin
        for (int n = 0; n < COUNT - 1; n++) begin
          node_i[n] <= left_i[n] + right_i[n];
          node_q[n] <= left_q[n] + right_q[n];
        end
        node_i[COUNT-1] <= left_i[COUNT-1] + right_i[COUNT-1] + WIDTH'(ROUNDING);
        node_q[COUNT-1] <= left_q[COUNT-1] + right_q[COUNT-1] + WIDTH'(ROUNDING);
      end
    end
  end

  // last addition, scaling and saturation
  logic signed [ACC_WIDTH-9:0] scaled_i;
  logic signed [ACC_WIDTH-9:0] scaled_q;

  assign scaled_i = (ACC_WIDTH-8)'((ACC_WIDTH'(tree[LEVELS-1].node_i[0]) + ACC_WIDTH'(tree[LEVELS-1].node_i[1])) >>> 8);
  assign scaled_q = (ACC_WIDTH-8)'((ACC_WIDTH'(tree[LEVELS-1].node_q[0]) + ACC_WIDTH'(tree[LEVELS-1].node_q[1])) >>> 8);

  function automatic logic [9:0] saturate(logic signed [ACC_WIDTH-9:0] value);
    if (value > 511) begin
      return 10'sd511;
    end
    if (value < -512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  // Centre sample tag. A one-hot copy of the output carrier, registered with
  // it, selects the carrier's count.
  logic [3:0]       centre_synced;
  logic [3:0][16:0] centre_position;
  logic [3:0]       out_select;
  logic [1:0]       out_carrier;
  logic             selected_synced;
  logic [16:0]      selected_position;
  logic             next_synced;
  logic [16:0]      next_position;

  assign out_carrier = pipe_carrier[PIPE-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_select <= 4'b0001;
    end else begin
      for (int c = 0; c < 4; c++) begin
        out_select[c] <= pipe_carrier[PIPE-2] == 2'(c);
      end
    end
  end

  always_comb begin
    selected_synced = 1'b0;
    selected_position = '0;
    for (int c = 0; c < 4; c++) begin
      if (out_select[c]) begin
        selected_synced = selected_synced | centre_synced[c];
        selected_position = selected_position | centre_position[c];
      end
    end
  end

  always_comb begin
    if (pipe_origin[PIPE-1]) begin
      next_synced   = 1'b1;
      next_position = '0;
    end else begin
      next_synced   = selected_synced;
      next_position = selected_position + 17'(selected_synced);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_synced   <= '0;
      centre_position <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (pipe_valid[PIPE-1] && out_select[c]) begin
          centre_synced[c]   <= next_synced;
          centre_position[c] <= next_position;
        end
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_valid   <= 1'b0;
      mf_carrier <= '0;
      mf_i       <= '0;
      mf_q       <= '0;
      mf_synced  <= 1'b0;
      mf_slot    <= '0;
      mf_index   <= '0;
      mf_stale   <= 1'b0;
    end else begin
      mf_valid   <= pipe_valid[PIPE-1];
      mf_carrier <= out_carrier;
      mf_i       <= saturate(scaled_i);
      mf_q       <= saturate(scaled_q);
      mf_synced  <= next_synced;
      {mf_slot, mf_index} <= next_position;
      mf_stale   <= pipe_stale[PIPE-1];
    end
  end

endmodule
