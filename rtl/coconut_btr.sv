// Coconut-BTR top level

module coconut_btr #(
  parameter int MF_TAPS = 13
) (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // channelizer samples
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [1:0]  smp_carrier,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  // symbols to the demapper
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [1:0]  sym_carrier,
  output logic [5:0]  sym_slot,
  output logic [8:0]  sym_index,
  output logic [1:0]  sym_mod,
  output logic        sym_last,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q,

  // spectrum-monitor pass-through
  input  logic [128:0] mon_in,
  output logic [128:0] mon_out,

  // configuration ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int HALF = (MF_TAPS + 1) / 2;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  btr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  btr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // input
  logic        in_valid;
  logic [1:0]  in_carrier;
  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic        in_synced;
  logic [5:0]  in_slot;
  logic [10:0] in_index;

  btr_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_sof     (smp_sof),
    .smp_carrier (smp_carrier),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .in_valid    (in_valid),
    .in_carrier  (in_carrier),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_synced   (in_synced),
    .in_slot     (in_slot),
    .in_index    (in_index)
  );

  // matched filter
  logic [4*HALF*10-1:0] coefficients;
  logic        mf_valid;
  logic [1:0]  mf_carrier;
  logic [9:0]  mf_i;
  logic [9:0]  mf_q;
  logic        mf_synced;
  logic [5:0]  mf_slot;
  logic [10:0] mf_index;
  logic        mf_stale;

  btr_matched_filter #(
    .MF_TAPS (MF_TAPS)
  ) u_matched_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_carrier   (in_carrier),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_synced    (in_synced),
    .in_slot      (in_slot),
    .in_index     (in_index),
    .coefficients (coefficients),
    .mf_valid     (mf_valid),
    .mf_carrier   (mf_carrier),
    .mf_i         (mf_i),
    .mf_q         (mf_q),
    .mf_synced    (mf_synced),
    .mf_slot      (mf_slot),
    .mf_index     (mf_index),
    .mf_stale     (mf_stale)
  );

  // slot sequencer and slot table
  logic [3:0]      carrier_enable;
  logic [3:0]      coefficient_slot;
  logic [3:0][3:0] gain_kp;
  logic [3:0][3:0] gain_ki;
  logic        win_valid;
  logic [1:0]  win_carrier;
  logic [9:0]  win_i;
  logic [9:0]  win_q;
  logic        win_start;
  logic [9:0]  win_length;
  logic [1:0]  win_mod;
  logic [5:0]  win_slot;
  logic [3:0]  win_kp;
  logic [3:0]  win_ki;
  logic        drop;
  logic [1:0]  drop_carrier;
  logic [5:0]  drop_slot;
  logic        done;
  logic [1:0]  done_carrier;
  logic [5:0]  done_slot;
  logic [2:0]  done_offset;
  logic [1:0]  done_phase;
  logic [4:0]  done_freq_out;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  btr_slot_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (in_valid),
    .in_carrier     (in_carrier),
    .in_synced      (in_synced),
    .in_slot        (in_slot),
    .in_index       (in_index),
    .mf_valid       (mf_valid),
    .mf_carrier     (mf_carrier),
    .mf_i           (mf_i),
    .mf_q           (mf_q),
    .mf_synced      (mf_synced),
    .mf_slot        (mf_slot),
    .mf_index       (mf_index),
    .mf_stale       (mf_stale),
    .carrier_enable (carrier_enable),
    .coefficient_slot (coefficient_slot),
    .gain_kp        (gain_kp),
    .gain_ki        (gain_ki),
    .win_valid      (win_valid),
    .win_carrier    (win_carrier),
    .win_i          (win_i),
    .win_q          (win_q),
    .win_start      (win_start),
    .win_length     (win_length),
    .win_mod        (win_mod),
    .win_slot       (win_slot),
    .win_kp         (win_kp),
    .win_ki         (win_ki),
    .drop           (drop),
    .drop_carrier   (drop_carrier),
    .drop_slot      (drop_slot),
    .done           (done),
    .done_carrier   (done_carrier),
    .done_slot      (done_slot),
    .done_offset    (done_offset),
    .done_phase     (done_phase),
    .done_freq      (done_freq_out),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata)
  );

  // preamble search
  logic        srch_done;
  logic [1:0]  srch_carrier;
  logic [2:0]  srch_offset;
  logic [1:0]  srch_phase;
  logic [14:0] srch_rot_i;
  logic [14:0] srch_rot_q;

  btr_preamble_search u_search (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_carrier  (win_carrier),
    .win_i        (win_i),
    .win_q        (win_q),
    .win_start    (win_start),
    .srch_done    (srch_done),
    .srch_carrier (srch_carrier),
    .srch_offset  (srch_offset),
    .srch_phase   (srch_phase),
    .srch_rot_i   (srch_rot_i),
    .srch_rot_q   (srch_rot_q)
  );

  // buffer writer
  logic [7:0]       buffer_release;
  logic [7:0]       burst_ready;
  logic [7:0]       write_enable;
  logic [8:0]       write_addr;
  logic [31:0]      write_data;
  logic [7:0][9:0]  desc_length;
  logic [7:0][1:0]  desc_mod;
  logic [7:0][5:0]  desc_slot;
  logic [7:0][2:0]  desc_offset;
  logic [7:0][1:0]  desc_phase;
  logic [7:0][14:0] desc_rot_i;
  logic [7:0][14:0] desc_rot_q;
  logic [7:0][3:0]  desc_kp;
  logic [7:0][3:0]  desc_ki;
  logic [7:0][15:0] edge_pre;
  logic [7:0][63:0] edge_post;
  logic [3:0]       carrier_busy;

  btr_buffer_writer u_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_carrier    (win_carrier),
    .win_i          (win_i),
    .win_q          (win_q),
    .win_start      (win_start),
    .win_length     (win_length),
    .win_mod        (win_mod),
    .win_slot       (win_slot),
    .win_kp         (win_kp),
    .win_ki         (win_ki),
    .srch_done      (srch_done),
    .srch_carrier   (srch_carrier),
    .srch_offset    (srch_offset),
    .srch_phase     (srch_phase),
    .srch_rot_i     (srch_rot_i),
    .srch_rot_q     (srch_rot_q),
    .buffer_release (buffer_release),
    .burst_ready    (burst_ready),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .desc_length    (desc_length),
    .desc_mod       (desc_mod),
    .desc_slot      (desc_slot),
    .desc_offset    (desc_offset),
    .desc_phase     (desc_phase),
    .desc_rot_i     (desc_rot_i),
    .desc_rot_q     (desc_rot_q),
    .desc_kp        (desc_kp),
    .desc_ki        (desc_ki),
    .edge_pre       (edge_pre),
    .edge_post      (edge_post),
    .carrier_busy   (carrier_busy),
    .drop           (drop),
    .drop_carrier   (drop_carrier),
    .drop_slot      (drop_slot)
  );

  // pass arbiter
  logic [3:0]       pass_start;
  logic [3:0]       pass_buffer;
  logic [3:0]       pass_done;
  logic [3:0]       buffer_done;
  logic [3:0][4:0]  done_freq;
  logic [3:0][12:0] pass_cycles;

  btr_pass_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .burst_ready    (burst_ready),
    .desc_slot      (desc_slot),
    .desc_offset    (desc_offset),
    .desc_phase     (desc_phase),
    .pass_start     (pass_start),
    .pass_buffer    (pass_buffer),
    .pass_done      (pass_done),
    .buffer_done    (buffer_done),
    .done_freq      (done_freq),
    .buffer_release (buffer_release),
    .done           (done),
    .done_carrier   (done_carrier),
    .done_slot      (done_slot),
    .done_offset    (done_offset),
    .done_phase     (done_phase),
    .done_freq_out  (done_freq_out)
  );

  // buffers
  logic [7:0]      read_enable;
  logic [7:0][8:0] read_addr;
  logic [2:0]      read_select;
  logic            read_advance;
  logic [31:0]     read_data;

  btr_buffer_array u_buffers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_select  (read_select),
    .read_advance (read_advance),
    .read_data    (read_data)
  );

  // timing loop and Farrow bank
  logic        freeze;
  logic        out_valid;
  logic [1:0]  out_carrier;
  logic [5:0]  out_slot;
  logic [8:0]  out_index;
  logic [1:0]  out_mod;
  logic        out_last;
  logic [9:0]  out_i;
  logic [9:0]  out_q;

  btr_timing_loop u_loop (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_buffer  (pass_buffer),
    .buffer_done  (buffer_done),
    .pass_done    (pass_done),
    .done_freq    (done_freq),
    .pass_cycles  (pass_cycles),
    .desc_length  (desc_length),
    .desc_mod     (desc_mod),
    .desc_slot    (desc_slot),
    .desc_offset  (desc_offset),
    .desc_phase   (desc_phase),
    .desc_rot_i   (desc_rot_i),
    .desc_rot_q   (desc_rot_q),
    .desc_kp      (desc_kp),
    .desc_ki      (desc_ki),
    .edge_pre     (edge_pre),
    .edge_post    (edge_post),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_select  (read_select),
    .read_advance (read_advance),
    .read_data    (read_data),
    .freeze       (freeze),
    .out_valid    (out_valid),
    .out_carrier  (out_carrier),
    .out_slot     (out_slot),
    .out_index    (out_index),
    .out_mod      (out_mod),
    .out_last     (out_last),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  // symbol output
  btr_symbol_out u_symbol_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .out_valid   (out_valid),
    .out_carrier (out_carrier),
    .out_slot    (out_slot),
    .out_index   (out_index),
    .out_mod     (out_mod),
    .out_last    (out_last),
    .out_i       (out_i),
    .out_q       (out_q),
    .freeze      (freeze),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_carrier (sym_carrier),
    .sym_slot    (sym_slot),
    .sym_index   (sym_index),
    .sym_mod     (sym_mod),
    .sym_last    (sym_last),
    .sym_i       (sym_i),
    .sym_q       (sym_q)
  );

  // pass-through
  btr_passthrough u_passthrough (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .mon_in  (mon_in),
    .mon_out (mon_out)
  );

  // configuration ring
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  btr_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk_domain_rst_n (core_rst_n),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata)
  );

  btr_config #(
    .MF_TAPS (MF_TAPS)
  ) u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .coefficients   (coefficients),
    .gain_kp        (gain_kp),
    .gain_ki        (gain_ki),
    .carrier_enable (carrier_enable),
    .carrier_busy   (carrier_busy),
    .coefficient_slot (coefficient_slot),
    .drop           (drop),
    .drop_carrier   (drop_carrier),
    .pass_cycles    (pass_cycles)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
