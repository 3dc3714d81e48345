// Clock gate wrapper

module btr_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during reset, so that gated registers see clock edges
  // while the reset is low and simulation resets them without a reset edge.
  logic gate_open;

  assign gate_open = enable | ~rst_n;

  // keep the latch-based kit cell: the flow's don't-use list holds it
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
