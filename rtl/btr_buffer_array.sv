// Burst buffers and read multiplexer

module btr_buffer_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // shared write port
  input  logic [7:0]  write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,

  // reads: data of the read issued three advancing cycles earlier
  input  logic [7:0]       read_enable,
  input  logic [7:0][8:0]  read_addr,
  input  logic [2:0]       read_select,
  input  logic             read_advance,
  output logic [31:0]      read_data
);

  logic [7:0][31:0] macro_data;
  logic [7:0][31:0] captured;
  logic [2:0]       select_read;
  logic [7:0]       select_captured;
  logic [31:0]      selected;

  // connect the buffers of carrier 0
  btr_sram_2p512x32 u_buffer_0_0 (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (macro_data[0])
  );

  btr_sram_2p512x32 u_buffer_0_1 (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (macro_data[1])
  );

  // connect the buffers of carrier 1
  btr_sram_2p512x32 u_buffer_1_0 (
    .clk          (clk),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[2]),
    .read_data    (macro_data[2])
  );

  btr_sram_2p512x32 u_buffer_1_1 (
    .clk          (clk),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[3]),
    .read_data    (macro_data[3])
  );

  // connect the buffers of carrier 2
  btr_sram_2p512x32 u_buffer_2_0 (
    .clk          (clk),
    .write_enable (write_enable[4]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[4]),
    .read_addr    (read_addr[4]),
    .read_data    (macro_data[4])
  );

  btr_sram_2p512x32 u_buffer_2_1 (
    .clk          (clk),
    .write_enable (write_enable[5]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[5]),
    .read_addr    (read_addr[5]),
    .read_data    (macro_data[5])
  );

  // connect the buffers of carrier 3
  btr_sram_2p512x32 u_buffer_3_0 (
    .clk          (clk),
    .write_enable (write_enable[6]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[6]),
    .read_addr    (read_addr[6]),
    .read_data    (macro_data[6])
  );

  btr_sram_2p512x32 u_buffer_3_1 (
    .clk          (clk),
    .write_enable (write_enable[7]),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable[7]),
    .read_addr    (read_addr[7]),
    .read_data    (macro_data[7])
  );

  // Capture each macro output alone in its cycle, because clock-to-output
  // leaves no time for a multiplexer. A macro holds its output between reads,
  // so its capture register is clocked only in the cycle after a read, whether
  // or not that cycle is frozen.
  logic [7:0] read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= read_enable;
    end
  end

  for (genvar buffer = 0; buffer < 8; buffer++) begin : g_capture
    logic capture_clk;

    btr_clock_gate u_capture_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (read_issued[buffer]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[buffer] <= '0;
      end else begin
        captured[buffer] <= macro_data[buffer];
      end
    end
  end

  // decode the buffer of each read one cycle before its multiplexer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_read <= '0;
      select_captured <= '0;
    end else if (read_advance) begin
      select_read <= read_select;
      select_captured <= '0;
      select_captured[select_read] <= 1'b1;
    end
  end

  // select the word of the read
  always_comb begin
    selected = '0;
    for (int buffer = 0; buffer < 8; buffer++) begin
      selected |= select_captured[buffer] ? captured[buffer] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_advance) begin
      read_data <= selected;
    end
  end

endmodule
