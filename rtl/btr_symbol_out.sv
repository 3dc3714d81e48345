// Symbol output with skid buffer

module btr_symbol_out (
  input  logic        clk,
  input  logic        rst_n,

  // from the bank
  input  logic        out_valid,
  input  logic [1:0]  out_carrier,
  input  logic [5:0]  out_slot,
  input  logic [8:0]  out_index,
  input  logic [1:0]  out_mod,
  input  logic        out_last,
  input  logic [9:0]  out_i,
  input  logic [9:0]  out_q,
  output logic        freeze,

  // pins
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [1:0]  sym_carrier,
  output logic [5:0]  sym_slot,
  output logic [8:0]  sym_index,
  output logic [1:0]  sym_mod,
  output logic        sym_last,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q
);

  logic [39:0] in_symbol;
  logic [39:0] skid_symbol;
  logic [39:0] pin_symbol;
  logic        skid_valid;
  logic        hold;
  logic        pending;

  assign in_symbol = {out_carrier, out_slot, out_index, out_mod, out_last, out_i, out_q};
  assign {sym_carrier, sym_slot, sym_index, sym_mod, sym_last, sym_i, sym_q} = pin_symbol;

  // Let the pin sym_ready select hold or load, the one pin path through logic,
  // because a registered ready would repeat or lose symbols.
  assign hold = sym_valid && !sym_ready;
  assign pending = skid_valid || out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      pin_symbol <= '0;
    end else if (!hold) begin
      sym_valid <= pending;
      if (pending) begin
        pin_symbol <= skid_valid ? skid_symbol : in_symbol;
      end
    end
  end

  // park a symbol that arrives while the pins hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_symbol <= '0;
    end else begin
      skid_valid <= hold && pending;
      if (hold && out_valid) begin
        skid_symbol <= in_symbol;
      end
    end
  end

  assign freeze = skid_valid;

endmodule
