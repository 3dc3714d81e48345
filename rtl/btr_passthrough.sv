// Spectrum-monitor pass-through

module btr_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [128:0] mon_in,
  output logic [128:0] mon_out
);

  logic [128:0] west_stage;
  logic [128:0] east_stage;

  // register at the west pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage <= '0;
    end else begin
      west_stage <= mon_in;
    end
  end

  // register at the east pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_stage <= '0;
    end else begin
      east_stage <= west_stage;
    end
  end

  assign mon_out = east_stage;

endmodule
