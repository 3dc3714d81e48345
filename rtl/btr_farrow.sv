// Cubic Farrow interpolator

module btr_farrow (
  input  logic        clk,
  input  logic        rst_n,

  // four samples around the instant, oldest first
  input  logic [3:0][7:0] samples_i,
  input  logic [3:0][7:0] samples_q,
  input  logic [9:0]  mu,

  // interpolant four clock edges later
  output logic [13:0] z_i,
  output logic [13:0] z_q
);

  logic [1:0][3:0][7:0] rail_samples;
  logic [1:0][13:0]     rail_z;

  assign rail_samples[0] = samples_i;
  assign rail_samples[1] = samples_q;
  assign z_i = rail_z[0];
  assign z_q = rail_z[1];

  // delay the fraction for each Horner step
  logic [9:0] mu_c;
  logic [9:0] mu_t1;
  logic [9:0] mu_t2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_c <= '0;
      mu_t1 <= '0;
      mu_t2 <= '0;
    end else begin
      mu_c <= mu;
      mu_t1 <= mu_c;
      mu_t2 <= mu_t1;
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
    logic signed [7:0]  s_m1;
    logic signed [7:0]  s_0;
    logic signed [7:0]  s_1;
    logic signed [7:0]  s_2;
    logic signed [11:0] x_m1;
    logic signed [11:0] x_0;
    logic signed [11:0] x_1;
    logic signed [11:0] x_2;
    logic signed [11:0] six_s0;
    logic signed [11:0] outer_sum;
    logic signed [11:0] inner_difference;
    logic signed [10:0] c0_next;
    logic signed [11:0] c1_next;
    logic signed [11:0] c2_next;
    logic signed [11:0] c3_next;
    logic signed [10:0] c0;
    logic signed [11:0] c1;
    logic signed [11:0] c2;
    logic signed [11:0] c3;
    logic signed [10:0] c0_t1;
    logic signed [11:0] c1_t1;
    logic signed [10:0] c0_t2;
    logic signed [12:0] t1;
    logic signed [13:0] t2;
    logic signed [13:0] z;
    logic signed [22:0] c3_product;
    logic signed [23:0] t1_product;
    logic signed [24:0] t2_product;
    logic signed [23:0] t1_sum;
    logic signed [24:0] t2_sum;
    logic signed [25:0] z_sum;
    logic signed [12:0] t1_next;
    logic signed [13:0] t2_next;
    logic signed [13:0] z_next;

    assign s_m1 = rail_samples[rail][0];
    assign s_0 = rail_samples[rail][1];
    assign s_1 = rail_samples[rail][2];
    assign s_2 = rail_samples[rail][3];
    assign x_m1 = 12'(s_m1);
    assign x_0 = 12'(s_0);
    assign x_1 = 12'(s_1);
    assign x_2 = 12'(s_2);

    // form the branch coefficients by shifts and adds
    assign six_s0 = (x_0 <<< 2) + (x_0 <<< 1);
    assign outer_sum = x_m1 + x_1;
    assign inner_difference = x_0 - x_1;
    assign c0_next = 11'(six_s0);
    assign c1_next = (x_1 <<< 2) + (x_1 <<< 1) - (x_m1 <<< 1) - (x_0 <<< 1) - x_0 - x_2;
    assign c2_next = (outer_sum <<< 1) + outer_sum - six_s0;
    assign c3_next = x_2 - x_m1 + (inner_difference <<< 1) + inner_difference;

    // Run the Horner steps in mu. Each coefficient is added to the whole
    // product, which floors the same as adding it after the shift and leaves
    // one carry chain in the stage.
    assign c3_product = c3 * signed'({1'b0, mu_c});
    assign t1_sum = 24'(c3_product) + (24'(c2) <<< 10);
    assign t1_next = 13'(t1_sum >>> 10);
    assign t1_product = t1 * signed'({1'b0, mu_t1});
    assign t2_sum = 25'(t1_product) + (25'(c1_t1) <<< 10);
    assign t2_next = 14'(t2_sum >>> 10);
    assign t2_product = t2 * signed'({1'b0, mu_t2});
    assign z_sum = 26'(t2_product) + (26'(c0_t2) <<< 10);
    assign z_next = 14'(z_sum >>> 10);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        c0 <= '0;
        c1 <= '0;
        c2 <= '0;
        c3 <= '0;
        t1 <= '0;
        c0_t1 <= '0;
        c1_t1 <= '0;
        t2 <= '0;
        c0_t2 <= '0;
        z <= '0;
      end else begin
        c0 <= c0_next;
        c1 <= c1_next;
        c2 <= c2_next;
        c3 <= c3_next;
        t1 <= t1_next;
        c0_t1 <= c0;
        c1_t1 <= c1;
        t2 <= t2_next;
        c0_t2 <= c0_t1;
        z <= z_next;
      end
    end

    assign rail_z[rail] = z;
  end

endmodule
