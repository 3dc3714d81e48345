// Configuration registers

module btr_config #(
  parameter int MF_TAPS = 17,
  localparam int HALF = (MF_TAPS + 1) / 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // handshake from the ring node
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  // slot table through the sequencer
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  // settings
  output logic [4*HALF*10-1:0] coefficients,
  output logic [3:0][3:0]      gain_kp,
  output logic [3:0][3:0]      gain_ki,
  output logic [3:0]           carrier_enable,

  // status
  input  logic [3:0]       carrier_busy,
  input  logic [3:0]       coefficient_slot,
  input  logic             drop,
  input  logic [1:0]       drop_carrier,
  input  logic [3:0][12:0] pass_cycles
);

  localparam logic [31:0] IDENTIFICATION = {24'hB7B000, 8'(MF_TAPS)};

  // The synchronizer resets to 1, so a request that is still up after a
  // reset of this domain must first be seen low before it can be taken.
  logic req_seen;

  btr_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // take each request once, on its rising edge
  logic req_previous;
  logic busy;
  logic start;
  logic finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_previous <= 1'b1;
    end else begin
      req_previous <= req_seen;
    end
  end

  assign start = req_seen & ~req_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // capture the access
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_clk;

  btr_clock_gate u_access_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 16'd0;
      access_wdata <= 32'd0;
    end else if (start) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // address decode
  logic       table_hit;
  logic       coefficient_hit;
  logic       gain_hit;
  logic       enable_hit;
  logic       drop_hit;
  logic       pass_hit;
  logic       identification_hit;
  logic       access_error;
  logic [1:0] coefficient_carrier;
  logic [3:0] coefficient_tap;
  logic [1:0] register_carrier;

  assign coefficient_carrier = access_addr[5:4];
  assign coefficient_tap = access_addr[3:0];
  assign register_carrier = access_addr[1:0];

  assign table_hit = access_addr[15:8] == 8'h00;
  assign coefficient_hit = (access_addr[15:6] == 10'h004) && (coefficient_tap < 4'(HALF));
  assign gain_hit = access_addr[15:2] == 14'h0050;
  assign enable_hit = access_addr == 16'h0144;
  assign drop_hit = access_addr[15:2] == 14'h0052;
  assign pass_hit = access_addr[15:2] == 14'h0053;
  assign identification_hit = access_addr == 16'h0150;

  assign access_error = ~(table_hit | coefficient_hit | gain_hit | enable_hit | drop_hit | pass_hit | identification_hit)
                      | (access_write & (pass_hit | identification_hit));

  // slot table access, held until the sequencer serves it
  assign table_request = busy & table_hit;
  assign table_write = access_write;
  assign table_addr = access_addr[7:0];
  assign table_wdata = access_wdata;

  assign finish = busy & (~table_hit | table_done);

  // register writes
  logic register_write;

  assign register_write = busy & ~table_hit & access_write & ~access_error;

  // coefficients, pending and active
  logic [3:0][HALF-1:0][9:0] pending;
  logic [3:0]                pending_changed;

  for (genvar c = 0; c < 4; c++) begin : carrier
    logic carrier_write;
    logic apply;
    logic active_clk;

    assign carrier_write = register_write & coefficient_hit & (coefficient_carrier == 2'(c));

    // Apply only at a slot start with no burst armed, searched or written, so
    // that no window sees two coefficient sets.
    assign apply = pending_changed[c] & coefficient_slot[c] & ~carrier_busy[c];

    // mark a write until it is applied
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_changed[c] <= 1'b0;
      end else if (carrier_write) begin
        pending_changed[c] <= 1'b1;
      end else if (apply) begin
        pending_changed[c] <= 1'b0;
      end
    end

    btr_clock_gate u_active_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (apply),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    for (genvar m = 0; m < HALF; m++) begin : tap
      localparam logic [9:0] DEFAULT_TAP = 10'(btr_coefficients_pkg::default_tap(MF_TAPS, m));

      logic       load;
      logic       pending_clk;
      logic [9:0] pending_tap;
      logic [9:0] active_tap;

      assign load = carrier_write & (coefficient_tap == 4'(m));

      btr_clock_gate u_pending_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
      );

      always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_tap <= DEFAULT_TAP;
        end else begin
          pending_tap <= access_wdata[9:0];
        end
      end

      always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
          active_tap <= DEFAULT_TAP;
        end else begin
          active_tap <= pending_tap;
        end
      end

      assign pending[c][m] = pending_tap;
      assign coefficients[(c * HALF + m) * 10 +: 10] = active_tap;
    end
  end

  // loop gains and carrier enable
  logic gain_load;
  logic enable_load;
  logic settings_clk;

  assign gain_load = register_write && gain_hit;
  assign enable_load = register_write && enable_hit;

  btr_clock_gate u_settings_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (gain_load || enable_load),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_kp <= {4{btr_pkg::DEFAULT_KP}};
      gain_ki <= {4{btr_pkg::DEFAULT_KI}};
    end else if (gain_load) begin
      gain_kp[register_carrier] <= access_wdata[3:0];
      gain_ki[register_carrier] <= access_wdata[7:4];
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= 4'd0;
    end else if (enable_load) begin
      carrier_enable <= access_wdata[3:0];
    end
  end

  // A drop in the cycle of a clearing write is counted after the clear. The
  // counters are clocked only by a drop or a clear, and the gate takes the
  // clears that the counters use, so a wrong clear is not hidden behind it.
  logic [3:0][7:0] drop_count;
  logic [3:0]      drop_clear;
  logic            count_clk;

  btr_clock_gate u_count_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (drop || drop_clear != '0),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : counter
    logic clear;
    logic dropped;

    assign clear = register_write & drop_hit & (register_carrier == 2'(c));
    assign dropped = drop & (drop_carrier == 2'(c));
    assign drop_clear[c] = clear;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[c] <= 8'd0;
      end else if (clear) begin
        drop_count[c] <= {7'd0, dropped};
      end else if (dropped && drop_count[c] != 8'hFF) begin
        drop_count[c] <= drop_count[c] + 8'd1;
      end
    end
  end

  // Read data. The address ranges do not overlap, so every source is gated
  // by its own hit and the results are ORed.
  logic [9:0]  coefficient_value;
  logic [31:0] read_value;

  logic [HALF-1:0][9:0] carrier_pending;

  assign carrier_pending = pending[coefficient_carrier];

  always_comb begin
    coefficient_value = '0;
    for (int m = 0; m < HALF; m++) begin
      if (coefficient_tap == 4'(m)) begin
        coefficient_value = carrier_pending[m];
      end
    end
  end

  assign read_value = ({32{table_hit}} & table_rdata)
                    | ({32{coefficient_hit}} & {22'd0, coefficient_value})
                    | ({32{gain_hit}} & {24'd0, gain_ki[register_carrier], gain_kp[register_carrier]})
                    | ({32{enable_hit}} & {28'd0, carrier_enable})
                    | ({32{drop_hit}} & {24'd0, drop_count[register_carrier]})
                    | ({32{pass_hit}} & {19'd0, pass_cycles[register_carrier]})
                    | ({32{identification_hit}} & IDENTIFICATION);

  // acknowledge until the request is seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (finish) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // The response has no reset: the ring samples it on the synchronized
  // acknowledge, and a reset here must not change it while it is sampled.
  // It is clocked only when an access finishes.
  logic response_clk;

  btr_clock_gate u_response_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (finish) begin
      ack_error <= access_error;
      ack_rdata <= access_error ? 32'd0 : read_value;
    end
  end

endmodule
