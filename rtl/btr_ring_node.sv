// Configuration ring node

module btr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // reset of the clk domain, asserted asynchronously
  input  logic        clk_domain_rst_n,

  // four-phase handshake to the clk domain
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [2:0] REQUEST_BYTES = 3'd7;
  localparam logic [2:0] LAST_RESPONSE_BYTE = 3'd6;

  logic requesting;
  logic responding;
  logic idle;

  assign idle = ~requesting & ~responding;

  // The flop is set by the clk domain reset itself and is held while a
  // request is pending or up. A reset too short for the synchronizer then
  // still makes the node withdraw the request, instead of raising it to a clk
  // side that has not yet seen it low.
  logic clk_reset_held;
  logic clk_reset_seen;

  always_ff @(posedge ring_clk or negedge clk_domain_rst_n) begin
    if (!clk_domain_rst_n) begin
      clk_reset_held <= 1'b1;
    end else if (!requesting) begin
      clk_reset_held <= 1'b0;
    end
  end

  btr_sync u_clk_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clk_reset_held),
    .q     (clk_reset_seen)
  );

  // acknowledge into ring_clk
  logic ack_seen;

  btr_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // After reset the input is ignored until it has been low, so that the rest
  // of a frame cut by the reset is never decoded as a header.
  logic listening;
  logic in_byte;
  logic in_frame;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      listening <= 1'b0;
    end else if (!ring_in_valid) begin
      listening <= 1'b1;
    end
  end

  assign in_byte = ring_in_valid & listening;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= in_byte;
    end
  end

  // header decode
  logic header;
  logic header_request;
  logic header_for_node;

  assign header = in_byte & ~in_frame;
  assign header_request = ~ring_in_data[7];
  assign header_for_node = header_request & (ring_in_data[3:0] == 4'd0);

  // frame mode
  logic forwarding;
  logic taking;
  logic [2:0] byte_count;
  logic frame_complete;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
    end else if (header) begin
      forwarding <= ~header_for_node;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      taking <= 1'b0;
    end else if (header) begin
      taking <= header_for_node & idle;
    end else if (!in_byte || byte_count == REQUEST_BYTES) begin
      taking <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= 3'd0;
    end else if (header) begin
      byte_count <= 3'd1;
    end else if (in_byte) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  assign frame_complete = taking & ~in_byte & (byte_count == REQUEST_BYTES);

  // request and withdrawal
  logic access_done;
  logic withdraw;

  assign access_done = requesting & req & ack_seen;
  assign withdraw = requesting & clk_reset_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      requesting <= 1'b0;
    end else if (frame_complete) begin
      requesting <= 1'b1;
    end else if (access_done || withdraw) begin
      requesting <= 1'b0;
    end
  end

  // The acknowledge of a lost or withdrawn request may still be up, so the
  // request is raised only once the acknowledge is seen low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (access_done || withdraw) begin
      req <= 1'b0;
    end else if (requesting && !ack_seen) begin
      req <= 1'b1;
    end
  end

  // An acknowledge seen with the request up wins over a clk reset seen at
  // the same time, because the acknowledge data registers have no reset.
  logic response_error;
  logic [2:0] response_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_error <= 1'b0;
    end else if (access_done) begin
      response_error <= ack_error;
    end else if (withdraw) begin
      response_error <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      responding <= 1'b0;
      response_count <= 3'd0;
    end else if (access_done || withdraw) begin
      responding <= 1'b1;
    end else if (responding) begin
      response_count <= response_count + 3'd1;
      if (response_count == LAST_RESPONSE_BYTE) begin
        responding <= 1'b0;
        response_count <= 3'd0;
      end
    end
  end

  // Address, data and direction have no reset: a ring reset must not change
  // them while the clk side may still be capturing a request. They load only
  // while no request is up, and the data register returns the read data.
  logic capture_read;
  logic shift_response;

  assign capture_read = access_done & ~req_write;
  assign shift_response = responding & (response_count != 3'd0);

  always_ff @(posedge ring_clk) begin
    if (header && header_for_node && idle) begin
      req_write <= ring_in_data[6];
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((taking && in_byte) || shift_response) begin
      req_addr <= {req_addr[7:0], req_wdata[31:24]};
      req_wdata <= {req_wdata[23:0], ring_in_data};
    end else if (capture_read) begin
      req_wdata <= ack_rdata;
    end
  end

  // response bytes
  logic [7:0] response_byte;
  logic [7:0] forward_byte;
  logic forward_valid;

  always_comb begin
    if (response_count == 3'd0) begin
      response_byte = {1'b1, response_error, 6'd0};
    end else if (response_error && response_count > 3'd2) begin
      response_byte = 8'd0;
    end else begin
      response_byte = req_addr[15:8];
    end
  end

  // forwarded bytes, a request's hop count one lower
  assign forward_valid = in_byte & (header ? ~header_for_node : forwarding);

  always_comb begin
    forward_byte = ring_in_data;
    if (header && header_request) begin
      forward_byte[3:0] = ring_in_data[3:0] - 4'd1;
    end
  end

  // ring output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= forward_valid | responding;
      ring_out_data <= responding ? response_byte : forward_byte;
    end
  end

endmodule
