// Coconut-BTR top-level testbench

module coconut_btr_tb;

  // vector file sizes
  localparam int PARAM_LINES = 64;
  localparam int SAMPLE_LINES = 131072;
  localparam int SYMBOL_LINES = 16384;
  localparam int RING_LINES = 8192;
  localparam int BURST_LINES = 1024;

  // A response must end within 40 ring_clk cycles of the request's last byte.
  // The path is about 19 cycles: decode, both handshake synchronizers, the
  // four-phase release and seven response bytes. The bound allows twice that.
  localparam int RING_TIMEOUT = 40;

  // cycles after the run for the last ring accesses and drop-counter reads
  localparam int WATCHDOG_MARGIN = 10000;

  // access kinds of the ring controller
  localparam int SCRIPTED = 0;
  localparam int PASS_READ = 1;
  localparam int DROP_READ = 2;
  localparam int PROBE = 3;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic [1:0]   smp_carrier = '0;
  logic [7:0]   smp_i = '0;
  logic [7:0]   smp_q = '0;
  logic         sym_valid;
  logic         sym_ready = 1'b0;
  logic [1:0]   sym_carrier;
  logic [5:0]   sym_slot;
  logic [8:0]   sym_index;
  logic [1:0]   sym_mod;
  logic         sym_last;
  logic [9:0]   sym_i;
  logic [9:0]   sym_q;
  logic [128:0] mon_in = '0;
  logic [128:0] mon_out;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  coconut_btr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_sof        (smp_sof),
    .smp_carrier    (smp_carrier),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_carrier    (sym_carrier),
    .sym_slot       (sym_slot),
    .sym_index      (sym_index),
    .sym_mod        (sym_mod),
    .sym_last       (sym_last),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .mon_in         (mon_in),
    .mon_out        (mon_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  real   period_ns = 8.68;
  bit    failed = 0;

  // vectors, each word with a top bit that stays set where the file has no line
  logic [32:0] param_line [PARAM_LINES];
  logic [20:0] sample_line [SAMPLE_LINES];
  logic [80:0] ring_line [RING_LINES];
  logic [40:0] symbol_line [SYMBOL_LINES];
  logic [72:0] burst_line [BURST_LINES];
  logic [39:0] expected [4][SYMBOL_LINES];
  int          sample_count = 0;
  int          ring_count = 0;
  int          burst_count = 0;
  int          expected_count [4] = '{0, 0, 0, 0};

  // parameters of the run
  int          run_cycles = 0;
  int          ready_mode = 0;
  logic [31:0] ready_seed = '0;
  int          stall_start = 0;
  int          stall_length = 0;
  int          reset_start = 0;
  int          reset_length = 0;
  int          ring_reset_start = 0;
  int          ring_reset_length = 0;
  int          check_from = 0;
  logic [31:0] expected_drops [4];
  bit          figures = 0;

  // cycle count from the first rising edge with rst_n high
  int cycle = -1;
  bit counting = 0;

  always @(posedge clk) begin
    if (counting)
      cycle <= cycle + 1;
  end

  // clk-domain reset: rst_n low, or released at core_release_edge and still in the synchronizer
  bit core_in_reset = 1;
  int core_release_edge = 0;
  bit end_phase = 0;

  // symbol checking
  int          received [4] = '{0, 0, 0, 0};
  int          bursts_received [4] = '{0, 0, 0, 0};
  bit          burst_open [4] = '{0, 0, 0, 0};
  int          burst_first_index [4];
  bit          burst_matched [BURST_LINES];
  int          drain_cycles = 0;
  int          pass_cycles = 0;

  // clk-side state between edges
  bit           stalled = 0;
  logic [39:0]  stalled_word = '0;
  bit           last_valid = 0;
  bit           last_transfer = 0;
  logic [31:0]  ready_state = 32'h1;
  logic [31:0]  mon_state = 32'h2545_F491;
  logic [128:0] mon_sent_1 = '0;
  logic [128:0] mon_sent_2 = '0;
  logic [128:0] mon_expected;
  int           mon_checked = 0;

  // ring controller state
  int          ring_reset_target = 4;
  bit          ring_pulse = 0;
  int          ring_reset_seen = 0;
  int          ring_hold = 0;
  int          ring_next = 0;
  bit          ring_sending = 0;
  bit          ring_waiting = 0;
  bit          ring_done = 0;
  bit          config_reported = 0;
  int          send_index = 0;
  int          wait_cycles = 0;
  logic [7:0]  request [7];
  logic [7:0]  response [7];
  int          response_count = 0;
  int          access_kind = SCRIPTED;
  int          access_op = 0;
  int          access_carrier = 0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  bit          pass_read_pending [4] = '{0, 0, 0, 0};
  int          pass_read_burst [4];
  int          drop_carrier = 0;

  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endtask

  function automatic logic [31:0] next_random(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string symbol_text(logic [39:0] word);
    return $sformatf("slot %0d index %0d mod %0d last %0d i %0d q %0d (%010h)",
                     word[37:32], word[31:23], word[22:21], word[20],
                     $signed(word[19:10]), $signed(word[9:0]), word);
  endfunction

  function automatic string review_cases(string name);
    case (name)
      "workload":            return "DR-3 (sustained workload of all four carriers, pass_cycles and drain_cycles)";
      "modulations":         return "every modulation with carrier phase and frequency offset (per-burst derotation), every start offset";
      "edges":               return "DR-1 (512-symbol bursts at the extreme offsets and every phase), position clamp, search corners";
      "backpressure":        return "DR-2 (sym_ready 0, 1, 1, 0)";
      "random_stalls":       return "DR-2 (random sym_ready stalls)";
      "ready_after_valid":   return "sym_ready raised only after sym_valid";
      "long_stall":          return "DR-5 (long stall forcing a dropped burst on every carrier)";
      "clk_reset":           return "DR-4 (rst_n alone in mid-traffic and mid-handshake)";
      "ring_reset":          return "DR-4 (ring_rst_n alone in mid-traffic and mid-handshake)";
      "config_during_burst": return "slot-table and coefficient writes during a burst";
      "schedule":            return "DR-3 (slot schedules, full burst then shortest burst)";
      "registers":           return "register map and error responses";
      default:               return "no review case";
    endcase
  endfunction

  // Load the vector files of the run
  task automatic load_vectors();
    string folder;
    int    lines;

    folder = {"tests/cases/", test_name};

    // parameters
    foreach (param_line[k])
      param_line[k] = {1'b1, 32'h0};
    $readmemh({folder, "/params.hex"}, param_line);
    lines = 0;
    while (lines < PARAM_LINES && !param_line[lines][32])
      lines++;
    if (lines < 16 || param_line[lines - 1] != {1'b0, 32'hFFFF_FFFF}) begin
      fail($sformatf("%s/params.hex has %0d lines or no end marker", folder, lines));
      return;
    end
    run_cycles = param_line[0][31:0];
    ready_mode = param_line[1][31:0];
    ready_seed = param_line[2][31:0];
    stall_start = param_line[3][31:0];
    stall_length = param_line[4][31:0];
    reset_start = param_line[5][31:0];
    reset_length = param_line[6][31:0];
    ring_reset_start = param_line[7][31:0];
    ring_reset_length = param_line[8][31:0];
    check_from = param_line[9][31:0];
    for (int c = 0; c < 4; c++)
      expected_drops[c] = param_line[10 + c][31:0];
    figures = (param_line[14][31:0] == 1);

    // samples
    foreach (sample_line[k])
      sample_line[k] = {1'b1, 20'h0};
    $readmemh({folder, "/samples.hex"}, sample_line);
    lines = 0;
    while (lines < SAMPLE_LINES && !sample_line[lines][20])
      lines++;
    if (lines == 0 || sample_line[lines - 1] != {1'b0, 20'hF_FFFF}) begin
      fail($sformatf("%s/samples.hex has no end marker", folder));
      return;
    end
    sample_count = lines - 1;

    // ring accesses
    foreach (ring_line[k])
      ring_line[k] = {1'b1, 80'h0};
    $readmemh({folder, "/ring.hex"}, ring_line);
    lines = 0;
    while (lines < RING_LINES && !ring_line[lines][80])
      lines++;
    if (lines == 0 || ring_line[lines - 1] != {1'b0, {80{1'b1}}}) begin
      fail($sformatf("%s/ring.hex has no end marker", folder));
      return;
    end
    ring_count = lines - 1;

    // expected symbols
    for (int c = 0; c < 4; c++) begin
      foreach (symbol_line[k])
        symbol_line[k] = {1'b1, 40'h0};
      $readmemh($sformatf("%s/expected_%0d.hex", folder, c), symbol_line);
      lines = 0;
      while (lines < SYMBOL_LINES && !symbol_line[lines][40])
        lines++;
      if (lines == 0 || symbol_line[lines - 1] != {1'b0, {40{1'b1}}}) begin
        fail($sformatf("%s/expected_%0d.hex has no end marker", folder, c));
        return;
      end
      expected_count[c] = lines - 1;
      for (int k = 0; k < lines - 1; k++)
        expected[c][k] = symbol_line[k][39:0];
    end

    // bursts
    foreach (burst_line[k])
      burst_line[k] = {1'b1, 72'h0};
    $readmemh({folder, "/bursts.hex"}, burst_line);
    lines = 0;
    while (lines < BURST_LINES && !burst_line[lines][72])
      lines++;
    if (lines == 0 || burst_line[lines - 1] != {1'b0, {72{1'b1}}}) begin
      fail($sformatf("%s/bursts.hex has no end marker", folder));
      return;
    end
    burst_count = lines - 1;
  endtask

  // Check one accepted symbol against its carrier's list
  task automatic accept_symbol(int edge_number, logic [39:0] word);
    int          carrier;
    int          slot;
    int          length;
    int          match;
    int          drain;
    logic [39:0] want;

    carrier = word[39:38];
    slot = word[37:32];
    if (edge_number < check_from)
      return;

    // compare with the next expected symbol
    if (received[carrier] >= expected_count[carrier]) begin
      fail($sformatf("carrier %0d: extra symbol at cycle %0d after all %0d expected: %s",
                     carrier, edge_number, expected_count[carrier], symbol_text(word)));
      return;
    end
    want = expected[carrier][received[carrier]];
    if (word != want) begin
      fail($sformatf("carrier %0d symbol %0d at cycle %0d: expected %s, received %s",
                     carrier, received[carrier], edge_number, symbol_text(want), symbol_text(word)));
      return;
    end
    received[carrier]++;

    // track bursts
    if (!burst_open[carrier]) begin
      burst_open[carrier] = 1;
      burst_first_index[carrier] = word[31:23];
    end
    if (!word[20])
      return;
    burst_open[carrier] = 0;
    bursts_received[carrier]++;
    length = burst_first_index[carrier] + 1;

    // match the burst list by carrier and slot
    match = -1;
    for (int k = 0; k < burst_count; k++) begin
      if (match < 0 && !burst_matched[k] && burst_line[k][71:68] == carrier && burst_line[k][67:60] == slot)
        match = k;
    end
    if (match < 0) begin
      $display("cycle %0d: carrier %0d burst %0d (slot %0d, %0d symbols) received",
               edge_number, carrier, bursts_received[carrier], slot, length);
    end else begin
      burst_matched[match] = 1;
      drain = edge_number - int'(burst_line[match][47:16]);
      if (drain > drain_cycles)
        drain_cycles = drain;
      $display("cycle %0d: carrier %0d burst %0d (slot %0d, %0d symbols) received, %0d cycles after its last input",
               edge_number, carrier, bursts_received[carrier], slot, length, drain);
    end

    // read the pass-cycle register once the ring is free
    if (figures) begin
      pass_read_pending[carrier] = 1;
      pass_read_burst[carrier] = match;
    end
  endtask

  // Final checks and verdict
  task automatic finish_run();
    for (int c = 0; c < 4; c++) begin
      if (received[c] != expected_count[c]) begin
        fail($sformatf("carrier %0d: %0d of %0d expected symbols received", c, received[c], expected_count[c]));
        return;
      end
    end
    if (figures) begin
      for (int k = 0; k < burst_count; k++) begin
        if (!burst_matched[k]) begin
          fail($sformatf("burst of carrier %0d slot %0d never finished", burst_line[k][71:68], burst_line[k][67:60]));
          return;
        end
      end
    end
    $display("symbols received per carrier: %0d %0d %0d %0d", received[0], received[1], received[2], received[3]);
    $display("mon_out checked in %0d cycles", mon_checked);
    if (figures) begin
      $display("FIGURE pass_cycles %0d", pass_cycles);
      $display("FIGURE drain_cycles %0d", drain_cycles);
    end
    $display("FIGURE cycles %0d", run_cycles);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // One clk step, at the falling edge before rising edge edge_number
  task automatic clock_step(int edge_number);
    logic [39:0]  word;
    logic         valid;
    logic         ready;
    logic         transfer;
    logic [128:0] mon_value;
    logic [128:0] mon_seen;
    bit           reset_edge;

    // sample the outputs that the coming edge will see
    word = {sym_carrier, sym_slot, sym_index, sym_mod, sym_last, sym_i, sym_q};
    valid = sym_valid;
    mon_seen = mon_out;

    // apply the reset pulses
    reset_edge = 0;
    if (reset_start != 0 && edge_number == reset_start) begin
      rst_n = 1'b0;
      reset_edge = 1;
      core_in_reset = 1;
      $display("cycle %0d: rst_n asserted for %0d cycles", edge_number, reset_length);
    end
    if (reset_start != 0 && edge_number == reset_start + reset_length) begin
      rst_n = 1'b1;
      core_in_reset = 0;
      core_release_edge = edge_number;
      $display("cycle %0d: rst_n released", edge_number);
    end
    if (ring_reset_start != 0 && edge_number == ring_reset_start) begin
      ring_rst_n = 1'b0;
      ring_pulse = 1;
      ring_reset_target = (ring_reset_length > 0) ? ring_reset_length : 1;
      $display("cycle %0d: ring_rst_n asserted for %0d ring_clk cycles", edge_number, ring_reset_length);
    end

    // Take the outputs sampled before an asynchronous assertion as cleared,
    // because the reset reaches them before the edge.
    if (core_in_reset || edge_number <= core_release_edge + 1) begin
      if (valid && !reset_edge) begin
        fail($sformatf("sym_valid high at cycle %0d while the clk domain is in reset", edge_number));
        return;
      end
      valid = 0;
      stalled = 0;
    end

    // check that a stalled symbol holds
    if (stalled && !(valid && word == stalled_word)) begin
      fail($sformatf("cycle %0d: symbol changed while sym_valid high and sym_ready low: held %s, now valid %0d %s",
                     edge_number, symbol_text(stalled_word), valid, symbol_text(word)));
      return;
    end

    // choose sym_ready
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = (edge_number % 4 == 1) || (edge_number % 4 == 2);
      2: begin
        ready_state = next_random(ready_state);
        ready = ready_state[16];
      end
      3: ready = last_valid && !last_transfer;
      4: ready = !(edge_number >= stall_start && edge_number < stall_start + stall_length);
      default: begin
        fail($sformatf("unknown ready mode %0d", ready_mode));
        return;
      end
    endcase
    sym_ready = ready;

    // take a symbol
    transfer = valid && ready;
    if (transfer)
      accept_symbol(edge_number, word);
    stalled = valid && !ready;
    stalled_word = word;
    last_valid = valid;
    last_transfer = transfer;

    // The clk domain leaves reset at the second edge after rst_n rises and
    // first loads at the third, so mon_out stays 0 up to the fourth edge.
    if ((core_in_reset && !reset_edge) || edge_number <= core_release_edge + 3)
      mon_expected = '0;
    else
      mon_expected = mon_sent_2;
    if (mon_seen != mon_expected) begin
      fail($sformatf("cycle %0d: mon_out %h, expected %h", edge_number, mon_seen, mon_expected));
      return;
    end
    mon_checked++;
    for (int w = 0; w < 5; w++) begin
      mon_state = next_random(mon_state);
      mon_value = {mon_value[96:0], mon_state};
    end
    mon_in = mon_value;
    mon_sent_2 = mon_sent_1;
    mon_sent_1 = mon_value;

    // drive the samples
    if (edge_number < sample_count)
      {smp_valid, smp_sof, smp_carrier, smp_i, smp_q} = sample_line[edge_number][19:0];
    else
      {smp_valid, smp_sof, smp_carrier, smp_i, smp_q} = 20'h0;

    // end of the stimulus
    if (edge_number == run_cycles) begin
      end_phase = 1;
      $display("cycle %0d: run length reached, finishing ring accesses", edge_number);
    end
  endtask

  // Send the header of a new access
  task automatic start_access(int kind, int op, logic [15:0] address, logic [31:0] data, int carrier);
    access_kind = kind;
    access_op = op;
    access_address = address;
    access_data = data;
    access_carrier = carrier;
    request[0] = (op == 0 || op == 3 || op == 5 || op == 8) ? 8'h40 : 8'h00;
    request[1] = address[15:8];
    request[2] = address[7:0];
    request[3] = data[31:24];
    request[4] = data[23:16];
    request[5] = data[15:8];
    request[6] = data[7:0];
    ring_in_valid = 1'b1;
    ring_in_data = request[0];
    send_index = 1;
    ring_sending = 1;
  endtask

  function automatic string access_text();
    string direction;
    direction = (request[0][7:6] == 2'd1) ? "write" : "read";
    if (access_kind == SCRIPTED)
      return $sformatf("ring access %0d (op %0d, %s 0x%04h)", ring_next, access_op, direction, access_address);
    if (access_kind == PROBE)
      return $sformatf("frame in the third ring_clk cycle after release (%s 0x%04h)", direction, access_address);
    return $sformatf("bench %s 0x%04h", direction, access_address);
  endfunction

  // Check a complete response frame against the access it answers
  task automatic finish_response();
    logic [1:0]  kind;
    logic [15:0] address;
    logic [31:0] data;
    bit          error_allowed;
    bit          success_allowed;

    if (!ring_waiting) begin
      fail($sformatf("cycle %0d: unexpected %0d-byte frame on ring_out", cycle, response_count));
      return;
    end
    if (response_count != 7) begin
      fail($sformatf("cycle %0d: %s answered with a %0d-byte frame", cycle, access_text(), response_count));
      return;
    end
    kind = response[0][7:6];
    address = {response[1], response[2]};
    data = {response[3], response[4], response[5], response[6]};
    if (access_op == 8) begin
      fail($sformatf("cycle %0d: %s answered before the ring reset that should cut it", cycle, access_text()));
      return;
    end

    // type, address and data
    error_allowed = (access_op == 3 || access_op == 4 || access_op == 5 || access_op == 6);
    success_allowed = !(access_op == 3 || access_op == 4);
    if (response[0][5:4] != 2'd0) begin
      fail($sformatf("cycle %0d: %s answered with header %02h", cycle, access_text(), response[0]));
      return;
    end
    if (!((kind == 2'd2 && success_allowed) || (kind == 2'd3 && error_allowed))) begin
      fail($sformatf("cycle %0d: %s answered with type %0d", cycle, access_text(), kind));
      return;
    end
    if (address != access_address) begin
      fail($sformatf("cycle %0d: %s answered for address 0x%04h", cycle, access_text(), address));
      return;
    end
    if (kind == 2'd3 && data != 0) begin
      fail($sformatf("cycle %0d: %s error response carries data 0x%08h", cycle, access_text(), data));
      return;
    end
    if (kind == 2'd2 && (access_op == 0 || access_op == 1 || access_op == 5) && data != access_data) begin
      fail($sformatf("cycle %0d: %s returned 0x%08h, expected 0x%08h", cycle, access_text(), data, access_data));
      return;
    end
    ring_waiting = 0;

    // act on the result
    case (access_kind)
      SCRIPTED: begin
        if (config_reported)
          $display("cycle %0d: %s answered, type %0d data 0x%08h", cycle, access_text(), kind, data);
        ring_next++;
      end
      PASS_READ: begin
        if (data[31:13] != 0) begin
          fail($sformatf("cycle %0d: pass cycles of carrier %0d read as 0x%08h", cycle, access_carrier, data));
          return;
        end
        if (int'(data) > pass_cycles)
          pass_cycles = data;
        if (pass_read_burst[access_carrier] >= 0) begin
          if (burst_line[pass_read_burst[access_carrier]][15:0] != 0
              && data != burst_line[pass_read_burst[access_carrier]][15:0]) begin
            fail($sformatf("carrier %0d slot %0d: pass cycles %0d, expected %0d", access_carrier,
                           burst_line[pass_read_burst[access_carrier]][67:60], data,
                           burst_line[pass_read_burst[access_carrier]][15:0]));
            return;
          end
        end
        $display("cycle %0d: carrier %0d pass cycles %0d", cycle, access_carrier, data);
      end
      DROP_READ: begin
        $display("cycle %0d: carrier %0d drop count %0d", cycle, access_carrier, data);
        drop_carrier++;
        if (drop_carrier == 4)
          ring_done = 1;
      end
      default: ;
    endcase
  endtask

  // Drop the access in flight at a ring reset; the node sends no response for it
  task automatic abandon_access();
    if (ring_sending || ring_waiting) begin
      $display("cycle %0d: %s abandoned by the ring reset", cycle, access_text());
      if (access_kind == SCRIPTED)
        ring_next++;
      else if (access_kind == PASS_READ)
        pass_read_pending[access_carrier] = 1;
      else
        drop_carrier = access_carrier;
    end
    ring_sending = 0;
    ring_waiting = 0;
  endtask

  // One ring_clk step, at the falling edge
  task automatic ring_step();
    logic [80:0] line;
    int          start_cycle;
    int          op;

    // ring reset
    if (!ring_rst_n) begin
      if (ring_out_valid) begin
        fail($sformatf("cycle %0d: ring_out_valid high during ring reset", cycle));
        return;
      end
      abandon_access();
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      response_count = 0;
      ring_reset_seen++;

      // Release, then keep the line idle for two more edges so that the node's
      // reset synchronizer has released and the node has seen ring_in_valid low.
      // After the pulse of the run, start a frame one edge earlier instead: the
      // node first loads at that edge and must ignore the whole frame.
      if (ring_reset_seen >= ring_reset_target) begin
        ring_rst_n = 1'b1;
        ring_reset_seen = 0;
        ring_hold = ring_pulse ? 1 : 2;
        if (cycle >= 0)
          $display("cycle %0d: ring_rst_n released", cycle);
      end
      return;
    end

    // collect a response
    if (ring_out_valid) begin
      if (response_count == 7 || ring_sending) begin
        fail($sformatf("cycle %0d: unexpected frame on ring_out", cycle));
        return;
      end
      response[response_count] = ring_out_data;
      response_count++;
    end else if (response_count > 0) begin
      finish_response();
      response_count = 0;
      if (failed)
        return;
    end

    // send the request bytes
    if (ring_sending) begin
      if (send_index < 7) begin
        ring_in_data = request[send_index];
        send_index++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        ring_sending = 0;
        ring_waiting = (access_kind != PROBE);
        wait_cycles = 0;
      end
      return;
    end

    // bound the response time
    if (ring_waiting) begin
      wait_cycles++;
      if (wait_cycles > RING_TIMEOUT) begin
        fail($sformatf("cycle %0d: %s got no response within %0d ring_clk cycles", cycle, access_text(), RING_TIMEOUT));
        return;
      end
      return;
    end

    if (ring_hold > 0) begin
      ring_hold--;
      return;
    end

    // A response to this frame fails the run, as an unexpected frame or with
    // the wrong address for the next access, so no quiet time follows it.
    if (ring_pulse) begin
      ring_pulse = 0;
      line = ring_line[ring_next];
      $display("cycle %0d: frame sent in the third ring_clk cycle after release, to be ignored", cycle);
      start_access(PROBE, 1, (line[47:32] == 16'h0150) ? 16'h0144 : 16'h0150, 32'h0, 0);
      return;
    end

    // bench reads of the pass-cycle registers come first
    for (int c = 0; c < 4; c++) begin
      if (pass_read_pending[c]) begin
        pass_read_pending[c] = 0;
        start_access(PASS_READ, 2, 16'h014C + 16'(c), 32'h0, c);
        return;
      end
    end

    // scripted accesses in order
    while (ring_next < ring_count) begin
      line = ring_line[ring_next];
      start_cycle = line[79:52];
      op = line[51:48];
      if (cycle < start_cycle)
        break;
      if (op == 7) begin
        ring_next++;
        continue;
      end
      if (op > 8) begin
        fail($sformatf("ring access %0d has unknown op %0d", ring_next, op));
        return;
      end
      start_access(SCRIPTED, op, line[47:32], line[31:0], 0);
      return;
    end

    if (!config_reported && ring_next > 0) begin
      config_reported = 1;
      $display("cycle %0d: configuration done, %0d ring accesses answered", cycle, ring_next);
    end

    // drop counters once the script has ended
    if (end_phase && ring_next == ring_count && !ring_done) begin
      if (drop_carrier == 0)
        $display("cycle %0d: ring script done, reading drop counters", cycle);
      start_access(DROP_READ, 1, 16'h0148 + 16'(drop_carrier), expected_drops[drop_carrier], drop_carrier);
    end
  endtask

  always @(negedge ring_clk) begin
    if (!failed)
      ring_step();
  end

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s covers %s", test_name, review_cases(test_name));

    // load the vectors
    load_vectors();
    foreach (burst_matched[k])
      burst_matched[k] = 0;
    ready_state = (ready_seed == 0) ? 32'h1 : ready_seed;
    $display("loaded %0d samples, %0d ring accesses, %0d %0d %0d %0d expected symbols, %0d bursts; %0d cycles, ready mode %0d",
             sample_count, ring_count, expected_count[0], expected_count[1], expected_count[2], expected_count[3],
             burst_count, run_cycles, ready_mode);

    // clocks, ring_clk offset by an odd number of picoseconds so that its edges miss those of clk
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #13.001;
        forever begin
          #25.0;
          ring_clk = ~ring_clk;
        end
      end
      begin
        #((run_cycles + WATCHDOG_MARGIN + 100) * period_ns);
        fail($sformatf("watchdog after %0d cycles: ring access %0d of %0d, drop reads %0d, symbols %0d %0d %0d %0d",
                       cycle, ring_next, ring_count, drop_carrier, received[0], received[1], received[2], received[3]));
      end
    join_none

    // both resets asserted, ring released first
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_target = 4;
    repeat (40)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    counting = 1;
    $display("reset released");

    // one step before every rising edge
    forever begin
      clock_step(cycle + 1);
      if (failed)
        break;
      if (end_phase && ring_done) begin
        finish_run();
        break;
      end
      @(negedge clk);
    end
  end

endmodule
