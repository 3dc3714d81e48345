// Output port hash around the testbench

module port_hash_tb;

  coconut_btr_tb bench ();

  localparam logic [63:0] FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01B3;

  logic [63:0]  hash = FNV_OFFSET;
  longint       cycles = 0;
  logic [191:0] ports;

  // Sample 3 ns after the falling edge, when the inputs that the bench drives
  // there have settled and before the next rising edge moves any output.
  always @(negedge bench.clk) begin
    #3ns;
    ports = {4'b0000,
             bench.sym_valid, bench.sym_carrier, bench.sym_slot, bench.sym_index,
             bench.sym_mod, bench.sym_last, bench.sym_i, bench.sym_q,
             bench.mon_out,
             bench.ring_out_valid, bench.ring_out_data,
             bench.scan_out};
    for (int k = 23; k >= 0; k--) begin
      hash = (hash ^ {56'd0, ports[8 * k +: 8]}) * FNV_PRIME;
    end
    cycles = cycles + 1;
  end

  // report the hash as the run ends
  final begin
    $display("PORT HASH %0d %016h", cycles, hash);
  end

endmodule
