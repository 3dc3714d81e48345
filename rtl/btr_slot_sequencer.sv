// Slot sequencer and slot table

module btr_slot_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // input side: slot starts
  input  logic        in_valid,
  input  logic [1:0]  in_carrier,
  input  logic        in_synced,
  input  logic [5:0]  in_slot,
  input  logic [10:0] in_index,

  // filter side: window starts
  input  logic        mf_valid,
  input  logic [1:0]  mf_carrier,
  input  logic [9:0]  mf_i,
  input  logic [9:0]  mf_q,
  input  logic        mf_synced,
  input  logic [5:0]  mf_slot,
  input  logic [10:0] mf_index,
  input  logic        mf_stale,

  // configuration
  input  logic [3:0]       carrier_enable,
  output logic [3:0]       coefficient_slot,
  input  logic [3:0][3:0]  gain_kp,
  input  logic [3:0][3:0]  gain_ki,

  // window stream, one cycle after the filter output
  output logic        win_valid,
  output logic [1:0]  win_carrier,
  output logic [9:0]  win_i,
  output logic [9:0]  win_q,
  output logic        win_start,
  output logic [9:0]  win_length,
  output logic [1:0]  win_mod,
  output logic [5:0]  win_slot,
  output logic [3:0]  win_kp,
  output logic [3:0]  win_ki,

  // result write-back of a dropped burst
  input  logic        drop,
  input  logic [1:0]  drop_carrier,
  input  logic [5:0]  drop_slot,

  // result write-back of a finished burst
  input  logic        done,
  input  logic [1:0]  done_carrier,
  input  logic [5:0]  done_slot,
  input  logic [2:0]  done_offset,
  input  logic [1:0]  done_phase,
  input  logic [4:0]  done_freq,

  // ring access to the table
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata
);

  import btr_pkg::CARRIERS;

  localparam int ENTRIES = 2 * CARRIERS;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_DROPPED = 2'd2;

  // slot start at the input
  logic       slot_start;
  logic [2:0] start_entry;

  assign slot_start = in_valid & in_synced & (in_index == 11'd0);
  assign start_entry = {in_carrier, in_slot[0]};

  // entry read pipeline
  logic       entry_request;
  logic [7:0] entry_addr;
  logic       entry_read;
  logic [2:0] read_entry;
  logic       entry_arm;
  logic [2:0] arm_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_request <= 1'b0;
      entry_addr <= '0;
      entry_read <= 1'b0;
      read_entry <= '0;
      entry_arm <= 1'b0;
      arm_entry <= '0;
    end else begin
      entry_request <= slot_start & carrier_enable[in_carrier];
      entry_addr <= {in_carrier, in_slot};
      entry_read <= entry_request;
      read_entry <= {entry_addr[7:6], entry_addr[0]};
      entry_arm <= entry_read;
      arm_entry <= read_entry;
    end
  end

  // result write-back requests, one of each kind per carrier
  logic [CARRIERS-1:0]      drop_pending;
  logic [CARRIERS-1:0][5:0] drop_slots;
  logic [CARRIERS-1:0]      done_pending;
  logic [CARRIERS-1:0][5:0] done_slots;
  logic [CARRIERS-1:0][2:0] done_offsets;
  logic [CARRIERS-1:0][1:0] done_phases;
  logic [CARRIERS-1:0][4:0] done_freqs;

  // pick one write-back, drops first
  logic        writeback;
  logic        writeback_drop;
  logic [1:0]  writeback_carrier;
  logic [7:0]  writeback_addr;
  logic [11:0] writeback_result;

  assign writeback = |{drop_pending, done_pending};
  assign writeback_drop = |drop_pending;

  always_comb begin
    writeback_carrier = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (writeback_drop ? drop_pending[c] : done_pending[c]) begin
        writeback_carrier = 2'(c);
      end
    end
  end

  always_comb begin
    if (writeback_drop) begin
      writeback_addr = {writeback_carrier, drop_slots[writeback_carrier]};
      writeback_result = {10'd0, STATUS_DROPPED};
    end else begin
      writeback_addr = {writeback_carrier, done_slots[writeback_carrier]};
      writeback_result = {done_freqs[writeback_carrier], done_phases[writeback_carrier],
                          done_offsets[writeback_carrier], STATUS_DONE};
    end
  end

  // table port: entry read, then write-back, then ring
  logic        ring_busy;
  logic        writeback_grant;
  logic        ring_grant;
  logic        table_enable;
  logic        table_write_access;
  logic [7:0]  table_access_addr;
  logic [31:0] table_access_data;
  logic [31:0] table_access_mask;
  logic [31:0] table_read_data;

  assign writeback_grant = writeback & ~entry_request;
  assign ring_grant = table_request & ~ring_busy & ~entry_request & ~writeback;

  assign table_enable = entry_request | writeback | ring_grant;
  assign table_write_access = ~entry_request & (writeback | table_write);
  assign table_access_addr = entry_request ? entry_addr : (writeback ? writeback_addr : table_addr);
  assign table_access_data = {writeback ? writeback_result : table_wdata[31:20], table_wdata[19:0]};
  assign table_access_mask = {12'hFFF, {20{~writeback}}};

  btr_sram_1p256x32 u_slot_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write_access),
    .addr       (table_access_addr),
    .write_data (table_access_data),
    .write_mask (table_access_mask),
    .read_data  (table_read_data)
  );

  // write-back queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
      drop_slots <= '0;
      done_pending <= '0;
      done_slots <= '0;
      done_offsets <= '0;
      done_phases <= '0;
      done_freqs <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (drop & (drop_carrier == 2'(c))) begin
          drop_pending[c] <= 1'b1;
          drop_slots[c] <= drop_slot;
        end else if (writeback_grant & writeback_drop & (writeback_carrier == 2'(c))) begin
          drop_pending[c] <= 1'b0;
        end
        if (done & (done_carrier == 2'(c))) begin
          done_pending[c] <= 1'b1;
          done_slots[c] <= done_slot;
          done_offsets[c] <= done_offset;
          done_phases[c] <= done_phase;
          done_freqs[c] <= done_freq;
        end else if (writeback_grant & ~writeback_drop & (writeback_carrier == 2'(c))) begin
          done_pending[c] <= 1'b0;
        end
      end
    end
  end

  // ring access, answered two cycles later with the captured read data
  logic ring_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_access <= 1'b0;
      table_done <= 1'b0;
    end else begin
      ring_busy <= table_request & (ring_busy | ring_grant);
      ring_access <= ring_grant;
      table_done <= ring_access;
    end
  end

  // The macro holds its output between reads, so the capture flop after it
  // loads every cycle and needs no enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rdata <= '0;
    end else begin
      table_rdata <= table_read_data;
    end
  end

  // decode the captured entry
  logic [9:0] entry_length;
  logic [1:0] entry_mod;
  logic [8:0] entry_window;

  assign entry_length = (table_rdata[8:6] == 3'd0) ? 10'd64 : {1'b0, table_rdata[8:0]} + 10'd1;
  assign entry_mod = table_rdata[10:9];
  assign entry_window = table_rdata[19:11];

  // A window near the end of its slot starts after the next slot's entry has
  // been read, because the filter output lags the input. Each carrier
  // therefore keeps one armed burst for each slot parity.
  logic [ENTRIES-1:0]      armed;
  logic [ENTRIES-1:0][4:0] armed_slot;
  logic [ENTRIES-1:0][3:0] armed_kp;
  logic [ENTRIES-1:0][3:0] armed_ki;
  logic [ENTRIES-1:0][9:0] armed_length;
  logic [ENTRIES-1:0][1:0] armed_mod;
  logic [ENTRIES-1:0][8:0] armed_window;

  // window start at the filter output
  logic [2:0] match_entry;
  logic       match;

  // A slot-0 start arms the even entry with tags that the count it ended
  // also gave, so an even output whose centre came before that start (stale)
  // starts no window. An odd entry was armed before the start and keeps its
  // window.
  assign match_entry = {mf_carrier, mf_slot[0]};
  assign match = mf_valid & mf_synced & ~(mf_stale & ~mf_slot[0]) & armed[match_entry]
               & (armed_slot[match_entry] == mf_slot[5:1])
               & (mf_index == {armed_window[match_entry], 2'b00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
      armed_slot <= '0;
      armed_kp <= '0;
      armed_ki <= '0;
      armed_length <= '0;
      armed_mod <= '0;
      armed_window <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (slot_start & (start_entry == 3'(e))) begin
          armed[e] <= 1'b0;
          armed_slot[e] <= in_slot[5:1];
          armed_kp[e] <= gain_kp[in_carrier];
          armed_ki[e] <= gain_ki[in_carrier];
        end else if (entry_arm & (arm_entry == 3'(e))) begin
          armed[e] <= entry_mod != 2'd0;
          armed_length[e] <= entry_length;
          armed_mod[e] <= entry_mod;
          armed_window[e] <= entry_window;
        end else if (match & (match_entry == 3'(e))) begin
          armed[e] <= 1'b0;
        end
      end
    end
  end

  // slot starts with no burst armed from the slot before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_slot <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        coefficient_slot[c] <= slot_start & (in_carrier == 2'(c)) & ~armed[{2'(c), ~in_slot[0]}];
      end
    end
  end

  // window stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_carrier <= '0;
      win_i <= '0;
      win_q <= '0;
      win_start <= 1'b0;
      win_length <= '0;
      win_mod <= '0;
      win_slot <= '0;
      win_kp <= '0;
      win_ki <= '0;
    end else begin
      win_valid <= mf_valid;
      win_carrier <= mf_carrier;
      win_i <= mf_i;
      win_q <= mf_q;
      win_start <= match;
      if (match) begin
        win_length <= armed_length[match_entry];
        win_mod <= armed_mod[match_entry];
        win_slot <= mf_slot;
        win_kp <= armed_kp[match_entry];
        win_ki <= armed_ki[match_entry];
      end
    end
  end

endmodule
