// Sample windows of the loop contexts

module btr_sample_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // word arriving for one context
  input  logic        write_enable,
  input  logic [1:0]  write_carrier,
  input  logic [2:0]  write_slot,
  input  logic [31:0] write_data,

  // four taps of one context, sample index modulo 16
  input  logic [1:0]       read_carrier,
  input  logic [3:0][3:0]  tap_index,
  output logic [3:0][15:0] tap_sample
);

  // keep eight words per context, word v in slot v mod 8
  logic [1023:0]         words;
  logic [7:0][31:0]      context_words;
  logic [15:0][15:0]     context_samples;

  for (genvar index = 0; index < 32; index++) begin : gen_word
    localparam logic [1:0] CARRIER = 2'(index / 8);
    localparam logic [2:0] SLOT = 3'(index % 8);

    logic        word_clk;
    logic [31:0] word;

    btr_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_enable && write_carrier == CARRIER && write_slot == SLOT),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign words[32 * index +: 32] = word;
  end

  // pick the taps of the selected context
  assign context_words = words[256 * read_carrier +: 256];
  assign context_samples = context_words;

  for (genvar tap = 0; tap < 4; tap++) begin : gen_tap
    assign tap_sample[tap] = context_samples[tap_index[tap]];
  end

endmodule
