// Sample input and slot counters

module btr_input (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [1:0]  smp_carrier,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // registered sample with its slot position
  output logic        in_valid,
  output logic [1:0]  in_carrier,
  output logic [7:0]  in_i,
  output logic [7:0]  in_q,
  output logic        in_synced,
  output logic [5:0]  in_slot,
  output logic [10:0] in_index
);

  // pin registers
  logic       pin_valid;
  logic       pin_sof;
  logic [1:0] pin_carrier;
  logic [7:0] pin_i;
  logic [7:0] pin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid   <= 1'b0;
      pin_sof     <= 1'b0;
      pin_carrier <= '0;
      pin_i       <= '0;
      pin_q       <= '0;
    end else begin
      pin_valid   <= smp_valid;
      pin_sof     <= smp_sof;
      pin_carrier <= smp_carrier;
      pin_i       <= smp_i;
      pin_q       <= smp_q;
    end
  end

  // position of each carrier's last sample, slot and index as one count
  logic [3:0]       synced;
  logic [3:0][16:0] position;

  logic        next_synced;
  logic [16:0] next_position;

  // restart at a frame start, count only once synced
  always_comb begin
    if (pin_sof) begin
      next_synced   = 1'b1;
      next_position = '0;
    end else begin
      next_synced   = synced[pin_carrier];
      next_position = position[pin_carrier] + 17'(synced[pin_carrier]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced   <= '0;
      position <= '0;
    end else if (pin_valid) begin
      synced[pin_carrier]   <= next_synced;
      position[pin_carrier] <= next_position;
    end
  end

  // registered sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_carrier <= '0;
      in_i       <= '0;
      in_q       <= '0;
      in_synced  <= 1'b0;
      in_slot    <= '0;
      in_index   <= '0;
    end else begin
      in_valid   <= pin_valid;
      in_carrier <= pin_carrier;
      in_i       <= pin_i;
      in_q       <= pin_q;
      in_synced  <= next_synced;
      {in_slot, in_index} <= next_position;
    end
  end

endmodule
