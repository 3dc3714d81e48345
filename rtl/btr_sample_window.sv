// Sample windows of the loop contexts

module btr_sample_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bank context busy
  input  logic        active,

  // word arriving for one context, stored in the next cycle
  input  logic        write_enable,
  input  logic [1:0]  write_carrier,
  input  logic [2:0]  write_slot,
  input  logic [31:0] write_data,

  // context of the next cycle, and four taps of the staged context by sample
  // index modulo 16, each clamped to the first or the last stored sample
  input  logic [1:0]       read_carrier,
  input  logic [3:0][3:0]  tap_index,
  input  logic [3:0]       tap_below,
  input  logic [3:0]       tap_above,
  input  logic [3:0]       last_slot,
  output logic [3:0][15:0] tap_sample
);

  // register the arriving word and decode its place
  logic        pending_clk;
  logic [31:0] pending_word;
  logic [3:0]  pending_carrier;
  logic [7:0]  pending_slot;

  btr_clock_gate u_pending_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_word <= '0;
    end else begin
      pending_word <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_carrier <= '0;
      pending_slot <= '0;
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        pending_carrier[carrier] <= write_enable && write_carrier == 2'(carrier);
      end
      for (int slot = 0; slot < 8; slot++) begin
        pending_slot[slot] <= write_slot == 3'(slot);
      end
    end
  end

  // keep eight words per context, word v in slot v mod 8
  logic [3:0][255:0] words;

  for (genvar index = 0; index < 32; index++) begin : gen_word
    localparam int CARRIER = index / 8;
    localparam int SLOT = index % 8;

    logic        word_clk;
    logic [31:0] word;

    btr_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (pending_carrier[CARRIER] && pending_slot[SLOT]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= pending_word;
      end
    end

    assign words[CARRIER][32 * SLOT +: 32] = word;
  end

  // Stage the words of the next cycle's context. A word stored in this cycle
  // belongs to the context before the current one, so the copy never needs it.
  logic [15:0][15:0] staged_samples;
  logic              staged_clk;

  btr_clock_gate u_staged_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_samples <= '0;
    end else begin
      staged_samples <= words[read_carrier];
    end
  end

  // pick the taps, then clamp them to the burst's edge samples
  logic [15:0] first_sample;
  logic [15:0] last_sample;

  assign first_sample = staged_samples[15];
  assign last_sample = staged_samples[last_slot];

  for (genvar tap = 0; tap < 4; tap++) begin : gen_tap
    logic [15:0] inner_sample;

    assign inner_sample = staged_samples[tap_index[tap]];
    assign tap_sample[tap] = tap_below[tap] ? first_sample : tap_above[tap] ? last_sample : inner_sample;
  end

endmodule
