`timescale 1ns/1ps
// Self-checking testbench of the learned MAC address table, driven only at its top ports.
module oregano_fdb_tb;
  import fdb_ref_model::*;
  import fdb_tb_host::*;

  localparam int SCAN_W = fdb_pkg::TOP_SCAN_CHAINS;
  localparam int WAYS = fdb_pkg::WAYS;
  localparam int LATENCY = fdb_pkg::LATENCY;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_AGING_PERIOD = 8'h01;
  localparam logic [7:0] REG_EPOCH = 8'h02;
  localparam logic [7:0] REG_INJECT = 8'h03;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h04;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] REG_UPDATES = 8'h06;
  localparam logic [7:0] REG_LOG_STATUS = 8'h07;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] AGING_PERIOD_RESET = 32'h0010_0000;

  // PORTS
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ring_clk = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic              req_src_valid;
  logic [79:0]       req_src_data;
  logic              req_dst_valid;
  logic [79:0]       req_dst_data;
  logic              res_src_valid;
  logic [31:0]       res_src_data;
  logic              res_dst_valid;
  logic [31:0]       res_dst_data;
  logic              ring_in_valid;
  logic [7:0]        ring_in_data;
  logic              ring_out_valid;
  logic [7:0]        ring_out_data;
  logic [SCAN_W-1:0] scan_out;

  oregano_fdb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_src_valid  (req_src_valid),
    .req_src_data   (req_src_data),
    .req_dst_valid  (req_dst_valid),
    .req_dst_data   (req_dst_data),
    .res_src_valid  (res_src_valid),
    .res_src_data   (res_src_data),
    .res_dst_valid  (res_dst_valid),
    .res_dst_data   (res_dst_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_W{1'b0}}),
    .scan_out       (scan_out)
  );

  fdb_tb_lookup_bus #(.NAME("src")) u_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_src_valid),
    .req_data  (req_src_data),
    .res_valid (res_src_valid),
    .res_data  (res_src_data)
  );

  fdb_tb_lookup_bus #(.NAME("dst")) u_dst (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_dst_valid),
    .req_data  (req_dst_data),
    .res_valid (res_dst_valid),
    .res_data  (res_dst_data)
  );

  fdb_tb_ring_if ring_if (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n)
  );

  assign ring_in_valid = ring_if.ring_in_valid;
  assign ring_in_data = ring_if.ring_in_data;
  assign ring_if.ring_out_valid = ring_out_valid;
  assign ring_if.ring_out_data = ring_out_data;

  // RUN SETTINGS
  string       test_name;
  string       test_names [$];
  int          seed;
  real         period_ns;
  real         ring_ns;
  real         watchdog_us;
  int          errors;
  fdb_random   random;
  fdb_collider collider;
  fdb_host     host;

  function automatic int arg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  function automatic void note(string text);
    $display("RUN %s %s at %0.3f us", test_name, text, $realtime / 1000.0);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // CLOCKS
  task automatic start_clocks();
    realtime clk_high;
    realtime clk_low;
    realtime ring_high;
    realtime ring_low;
    clk_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    ring_high = real'(int'(ring_ns * 500.0)) / 1000.0;
    ring_low = ring_ns - ring_high;
    fork
      forever begin
        #(clk_high) clk = 1'b1;
        #(clk_low) clk = 1'b0;
      end
      forever begin
        #(ring_high) ring_clk = 1'b1;
        #(ring_low) ring_clk = 1'b0;
      end
    join_none
  endtask

  // COMMON STEPS
  task automatic wait_core_ready();
    logic [31:0] data;
    bit lost;
    int polls;
    polls = 0;
    forever begin
      host.read_status(data, lost);
      if (!lost && data[0]) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        fail("core never reports ready");
        break;
      end
      ring_cycles(8);
    end
  endtask

  task automatic start_up();
    logic [31:0] data;
    logic [1:0] status;
    bit lost;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(20);
    ring_cycles(4);
    #0.1 ring_rst_n = 1'b1;
    cycles(3);
    #0.1 rst_n = 1'b1;
    ring_cycles(RING_GRACE + 2);
    wait_core_ready();
    host.ring_read(RING_ID, data, status, lost);
    if (lost || status !== FRAME_OK || data !== RING_ID_VALUE) begin
      fail($sformatf("ID register reads %h with status %0d", data, status));
    end
    host.drain();
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    host.reg_write(address, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    host.reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  task automatic check_reset_values();
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL");
    expect_register(REG_AGING_PERIOD, AGING_PERIOD_RESET, "AGING_PERIOD");
    expect_register(REG_EPOCH, 32'd0, "EPOCH");
    expect_register(REG_INJECT, 32'd0, "INJECT");
    expect_register(REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED");
    expect_register(REG_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE");
    expect_register(REG_UPDATES, 32'd0, "UPDATES");
    expect_register(REG_LOG_STATUS, 32'd0, "LOG_STATUS");
  endtask

  task automatic stop_traffic();
    u_src.stop();
    u_dst.stop();
  endtask

  // Waits for queued updates to finish, then reads every record and response.
  task automatic quiesce(int wait_cycles = 400);
    stop_traffic();
    cycles(wait_cycles);
    host.drain();
  endtask

  // Looks up every key on both buses in the same cycle, learning off, and compares each copy with the model.
  task automatic verify_keys(logic [59:0] keys [$], string what);
    int waited;
    int mismatches;
    string message;
    result_t seen_a;
    result_t seen_b;
    u_src.done.delete();
    u_dst.done.delete();
    foreach (keys[i]) begin
      u_src.push(keys[i], 1'b0, 6'd0);
      u_dst.push(keys[i], 1'b0, 6'd0);
    end
    waited = 0;
    while ((u_src.done.size() < keys.size() || u_dst.done.size() < keys.size()) && waited < keys.size() + 200) begin
      cycles(1);
      waited++;
    end
    if (u_src.done.size() != keys.size() || u_dst.done.size() != keys.size()) begin
      fail($sformatf("%s: %0d and %0d of %0d lookups answered", what, u_src.done.size(), u_dst.done.size(), keys.size()));
      return;
    end
    mismatches = 0;
    foreach (keys[i]) begin
      seen_a = u_src.done[i].result;
      seen_b = u_dst.done[i].result;
      if (!host.mirror.compare(0, keys[i], seen_a, message)) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: %s", what, message));
        end
      end
      if (!host.mirror.compare(1, keys[i], seen_b, message)) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: %s", what, message));
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d lookups differ from the model", what, mismatches));
    end
    u_src.done.delete();
    u_dst.done.delete();
  endtask

  // Compares the two copies with each other only, for runs whose model cannot be complete.
  task automatic compare_copies(logic [59:0] keys [$], string what, output int hits);
    int waited;
    int differences;
    result_t seen_a;
    result_t seen_b;
    hits = 0;
    u_src.done.delete();
    u_dst.done.delete();
    foreach (keys[i]) begin
      u_src.push(keys[i], 1'b0, 6'd0);
      u_dst.push(keys[i], 1'b0, 6'd0);
    end
    waited = 0;
    while ((u_src.done.size() < keys.size() || u_dst.done.size() < keys.size()) && waited < keys.size() + 200) begin
      cycles(1);
      waited++;
    end
    differences = 0;
    for (int i = 0; i < keys.size() && i < u_src.done.size() && i < u_dst.done.size(); i++) begin
      seen_a = u_src.done[i].result;
      seen_b = u_dst.done[i].result;
      seen_a.tag = 0;
      seen_b.tag = 0;
      if (seen_a != seen_b) begin
        differences++;
        if (differences <= 8) begin
          fail($sformatf("%s: copies differ for key %h: A %s, B %s", what, keys[i], result_text(seen_a), result_text(seen_b)));
        end
      end
      hits += seen_a.hit;
    end
    u_src.done.delete();
    u_dst.done.delete();
  endtask

  function automatic void new_keys(ref logic [59:0] keys [$], input int count);
    for (int i = 0; i < count; i++) begin
      keys.push_back(random.key());
    end
  endfunction

  function automatic void set_pool(ref logic [59:0] keys [$], input int first_port);
    u_src.pool = keys;
    u_src.pool_port.delete();
    foreach (keys[i]) begin
      u_src.pool_port.push_back(6'((first_port + i) % 52));
    end
  endfunction

  // Sends each key a number of times on the source bus with learning, one lookup per cycle.
  task automatic send_stations(logic [59:0] keys [$], int repeats, int first_port);
    foreach (keys[i]) begin
      for (int r = 0; r < repeats; r++) begin
        u_src.push(keys[i], 1'b1, 6'((first_port + i) % 52));
      end
    end
    while (u_src.directed.size() != 0) begin
      cycles(1);
    end
    cycles(LATENCY + 2);
    u_src.done.delete();
  endtask

  // Adds keys a few commands at a time, so that the command FIFO hides the ring's round trips, and expects OK.
  task automatic add_all(logic [59:0] keys [$], int first_port, logic is_static);
    logic [127:0] word;
    logic [7:0] tags [$];
    response_t response;
    int outcome;
    foreach (keys[i]) begin
      word = command_word(CMD_ADD, host.new_tag(), is_static, 6'((first_port + i) % 52), 12'd0, 8'd0, keys[i]);
      host.issue(word, outcome);
      tags.push_back(word[123:116]);
      if (tags.size() == 6 || i == keys.size() - 1) begin
        foreach (tags[j]) begin
          host.wait_response(tags[j], response, outcome);
          if (outcome != 0 || response.status != STATUS_OK) begin
            fail($sformatf("ADD answered status %0d (outcome %0d)", response.status, outcome));
          end
        end
        tags.delete();
      end
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int full_cycles;
    int line_cycles;
    int aging_period;
    real rate;
    real served;
    real line_start;
    real line_end;
    real served_src;
    real served_dst;
    logic [59:0] stations [$];
    logic [59:0] sample [$];
    int hits;

    full_cycles = arg_int("full_cycles", 1000);
    line_cycles = arg_int("line_cycles", 6000);
    aging_period = line_cycles / 5;
    rate = 880.0 / 672.0 * period_ns;
    $display("RUN workload full_cycles %0d line_cycles %0d aging_period %0d rate %0.5f ring_ns %0.3f",
             full_cycles, line_cycles, aging_period, rate, ring_ns);
    start_up();
    write_register(REG_AGING_PERIOD, 32'(aging_period));
    host.mirror.epochs_known = 0;

    // full load: a lookup on both buses in every cycle
    new_keys(stations, 512);
    u_src.traffic_learn = 1;
    u_src.mode = 1;
    u_dst.mode = 1;
    cycles(LATENCY + 4);
    u_src.counting = 1;
    u_dst.counting = 1;
    cycles(full_cycles);
    u_src.counting = 0;
    u_dst.counting = 0;

    // line rate: minimum frames with random keys, learning in every idle slot, aging on
    set_pool(stations, 0);
    u_src.pool_percent = 30;
    u_src.move_percent = 1;
    u_src.credit = 0.0;
    u_dst.credit = 0.0;
    u_src.rate = rate;
    u_dst.rate = rate;
    u_src.mode = 2;
    u_dst.mode = 2;
    line_start = $realtime;
    host.background_stop = 0;
    host.background_limit = 4;
    fork
      host.background();
    join_none
    cycles(line_cycles);
    line_end = $realtime;
    stop_traffic();
    host.background_stop = 1;
    while (ring_if.background_running) begin
      ring_cycles(1);
    end

    served_src = real'(u_src.counted_answered) / real'(u_src.counted_cycles);
    served_dst = real'(u_dst.counted_answered) / real'(u_dst.counted_cycles);
    served = (served_src < served_dst ? served_src : served_dst) * 672.0 / period_ns;
    $display("FIGURE served_gbps %0.1f", served);
    $display("FIGURE latency_cycles %0d", u_src.latency_seen);
    $display("FIGURE line_rate_start_ns %0.3f", line_start);
    $display("FIGURE line_rate_end_ns %0.3f", line_end);
    $display("FIGURE cycles %0d", full_cycles + line_cycles);
    if (u_src.latency_seen != u_dst.latency_seen) begin
      fail($sformatf("latency differs between buses: %0d and %0d", u_src.latency_seen, u_dst.latency_seen));
    end
    if (served < 880.0) begin
      fail($sformatf("served %0.1f Gb/s is below 880", served));
    end

    // copies agree once aging is stopped and the queue is empty
    host.command_record_limit = 0;
    write_register(REG_AGING_PERIOD, 32'd0);
    cycles(800);
    for (int i = 0; i < 192; i++) begin
      sample.push_back(stations[i]);
    end
    compare_copies(sample, "after line rate", hits);
    $display("RUN workload station hits %0d of %0d, records read %0d, src requests %0d", hits, sample.size(),
             host.records_seen, u_src.requests);
    if (hits == 0) begin
      fail("no station was learned during the line-rate phase");
    end
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [59:0] stations [$];
    logic [59:0] clear_keys [$];
    logic [59:0] added [$];
    logic [59:0] everything [$];
    response_t response;
    logic [127:0] word;
    int outcome;
    logic [31:0] data;
    logic [1:0] status;
    bit lost;
    longint rise_cycle;
    int restarted_before;
    int reads_before;
    int not_ready_count;
    int ready_count;
    bit seen_ready;
    int late_not_ready;
    int first_cycle_results;

    $display("RUN reset_core ring_ns %0.3f", ring_ns);
    start_up();
    check_reset_values();

    // unknown command code
    word = command_word(4'hF, host.new_tag(), 1'b0, 6'd0, 12'd0, 8'd0, 60'd0);
    host.command(word, response, outcome);
    if (outcome != 0 || response.status != STATUS_BAD_COMMAND) begin
      fail($sformatf("unknown command answered with outcome %0d status %0d", outcome, response.status));
    end

    // register commands to a read-only or unknown address change nothing
    word = command_word(CMD_REG_WRITE, host.new_tag(), 1'b0, 6'd0, 12'd0, REG_EPOCH, 60'h3);
    host.command(word, response, outcome);
    if (outcome != 0 || response.status != STATUS_BAD_COMMAND) begin
      fail($sformatf("REG_WRITE of EPOCH answered with outcome %0d status %0d", outcome, response.status));
    end
    word = command_word(CMD_REG_WRITE, host.new_tag(), 1'b0, 6'd0, 12'd0, 8'h40, 60'h1);
    host.command(word, response, outcome);
    if (outcome != 0 || response.status != STATUS_BAD_COMMAND) begin
      fail($sformatf("REG_WRITE of address 40 answered with outcome %0d status %0d", outcome, response.status));
    end
    word = command_word(CMD_REG_READ, host.new_tag(), 1'b0, 6'd0, 12'd0, 8'h40, 60'd0);
    host.command(word, response, outcome);
    if (outcome != 0 || response.status != STATUS_BAD_COMMAND || response.data != 32'd0) begin
      fail($sformatf("REG_READ of address 40 answered with outcome %0d status %0d data %h", outcome, response.status,
                     response.data));
    end
    check_reset_values();
    write_register(REG_CONTROL, 32'h1);
    write_register(REG_AGING_PERIOD, 32'h1234);
    expect_register(REG_AGING_PERIOD, 32'h1234, "AGING_PERIOD");

    // a table with learned and added stations
    new_keys(stations, 48);
    send_stations(stations, 1, 0);
    for (int i = 0; i < 6; i++) begin
      added.push_back(random.key());
      host.add(added[i], 6'(40 + i), 1'(i % 2), response);
    end
    quiesce();
    everything = stations;
    foreach (added[i]) begin
      everything.push_back(added[i]);
    end
    verify_keys(everything, "before core reset");

    // traffic in every cycle, learning new keys, with commands and log reads in flight
    new_keys(clear_keys, 64);
    set_pool(clear_keys, 3);
    u_src.pool_percent = 100;
    u_src.traffic_learn = 1;
    u_src.mode = 1;
    u_dst.mode = 1;
    u_src.keep_all = 1;
    for (int i = 0; i < 3; i++) begin
      word = command_word(CMD_ADD, host.new_tag(), 1'b0, 6'(20 + i), 12'd0, 8'd0, random.key());
      host.submit(word, outcome);
    end
    cycles(random.below(20));
    #(period_ns * 0.37) rst_n = 1'b0;
    restarted_before = host.restarted;
    reads_before = host.restarted_reads;

    // host side while the core is in reset
    cycles(20);
    host.read_status(data, lost);
    if (lost || data[0]) begin
      fail($sformatf("STATUS reads %h during core reset", data));
    end
    word = command_word(CMD_ADD, host.new_tag(), 1'b0, 6'd9, 12'd0, 8'd0, random.key());
    host.submit(word, outcome);
    if (outcome != 1) begin
      fail($sformatf("command accepted during core reset (outcome %0d)", outcome));
    end
    added.push_back(word[59:0]);
    word = command_word(CMD_ADD, host.new_tag(), 1'b0, 6'd9, 12'd0, 8'd0, random.key());
    host.partial_command(word, 3, lost);
    added.push_back(word[59:0]);
    cycles(40);

    // release, then a ring access in the first ring cycle
    @(posedge clk);
    #(period_ns * 0.25) rst_n = 1'b1;
    rise_cycle = u_src.cycle;
    host.ring_write(RING_CMD0 + 8'd3, word[127:96], status, lost);
    if (lost || status != FRAME_NOT_READY) begin
      fail($sformatf("CMD3 written in the first cycle after core reset gave status %0d lost %0d", status, lost));
    end

    // clear: not_ready for 256 cycles, learning stays off
    cycles(40);
    u_src.traffic_learn = 0;
    cycles(300);
    u_src.mode = 0;
    u_dst.mode = 0;
    cycles(LATENCY + 2);
    u_src.keep_all = 0;
    not_ready_count = 0;
    ready_count = 0;
    seen_ready = 0;
    late_not_ready = 0;
    first_cycle_results = 0;
    foreach (u_src.done[i]) begin
      if (u_src.done[i].cycle - LATENCY < rise_cycle) begin
        continue;
      end
      if (u_src.done[i].cycle - LATENCY == rise_cycle) begin
        first_cycle_results++;
      end
      if (u_src.done[i].result.not_ready) begin
        not_ready_count++;
        if (seen_ready) begin
          late_not_ready++;
        end
      end else begin
        seen_ready = 1;
        ready_count++;
      end
    end
    u_src.done.delete();
    $display("RUN reset_core not_ready results %0d, ready results %0d, dropped requests %0d, first-cycle results %0d",
             not_ready_count, ready_count, u_src.dropped, first_cycle_results);
    if (not_ready_count < 256 - 16 || not_ready_count > 256 + 16) begin
      fail($sformatf("%0d not_ready results after core reset, expected 256 within the reset grace", not_ready_count));
    end
    if (late_not_ready != 0 || ready_count == 0) begin
      fail($sformatf("not_ready after ready results (%0d), or no ready result (%0d)", late_not_ready, ready_count));
    end

    // RESTARTED, then an empty table and reset register values
    wait_core_ready();
    host.drain();
    if (host.restarted != restarted_before + 1) begin
      fail($sformatf("%0d RESTARTED responses after one core reset", host.restarted - restarted_before));
    end
    if (host.restarted_reads == reads_before) begin
      fail("STATUS never showed the core restarted");
    end
    host.read_status(data, lost);
    if (data[4]) begin
      fail("STATUS restarted bit not cleared by reading");
    end
    if (host.outstanding.size() != 0) begin
      fail($sformatf("%0d commands still outstanding after RESTARTED", host.outstanding.size()));
    end
    foreach (clear_keys[i]) begin
      everything.push_back(clear_keys[i]);
    end
    foreach (added[i]) begin
      everything.push_back(added[i]);
    end
    verify_keys(everything, "empty after core reset");
    check_reset_values();
    $display("RUN reset_core records discarded in reset %0d, late responses %0d", host.discarded_records,
             host.late_responses);

    // the table works again
    host.add(added[0], 6'd11, 1'b1, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("ADD after core reset answered %0d", response.status));
    end
    send_stations(stations, 2, 5);
    quiesce();
    verify_keys(everything, "after relearning");
    host.reconcile();
  endtask

  // RING RESET
  task automatic test_reset_ring();
    logic [59:0] stations [$];
    logic [59:0] checked [$];
    response_t response;
    logic [127:0] first;
    logic [127:0] second;
    frame_t frame;
    frame_t seen;
    logic [31:0] data;
    logic [1:0] status;
    bit lost;
    int outcome;
    int held_before;
    longint frames_before;
    int cut;
    int bank;
    int way;
    longint src_results_before;

    $display("RUN reset_ring ring_ns %0.3f", ring_ns);
    start_up();

    // ring protocol
    frame = make_frame(FRAME_READ, RING_ID, 32'hA5A5_0000);
    frame.hop = 8'd3;
    host.raw_frame(frame, seen, lost);
    frame = make_frame(FRAME_WRITE, RING_CMD0 + 8'd1, 32'h1234_5678);
    frame.control[7] = 1'b1;
    host.raw_frame(frame, seen, lost);
    host.ring_read(8'h02, data, status, lost);
    if (status != FRAME_BAD_ADDRESS) begin
      fail($sformatf("read of ring address 2 gave status %0d", status));
    end
    host.ring_read(RING_RESP0, data, status, lost);
    if (status != 0 || data != 0) begin
      fail($sformatf("RESP0 with no response reads %h status %0d", data, status));
    end
    host.ring_read(RING_LOG0, data, status, lost);
    if (status != 0 || data != 0) begin
      fail($sformatf("LOG0 with an empty log reads %h status %0d", data, status));
    end

    // learning traffic with records held unacknowledged
    new_keys(stations, 160);
    set_pool(stations, 0);
    u_src.pool_percent = 100;
    u_src.traffic_learn = 1;
    u_src.rate = 0.5;
    u_src.mode = 2;
    u_dst.rate = 0.5;
    u_dst.mode = 2;
    host.ack_batch = 4000;
    host.serve(1000);
    u_src.pool_percent = 90;
    held_before = host.held.size();
    $display("RUN reset_ring records held before reset %0d", held_before);
    if (held_before == 0) begin
      fail("no unacknowledged record to be sent again");
    end

    // ring reset in the middle of host writes
    first = command_word(CMD_ADD, host.new_tag(), 1'b1, 6'd33, 12'd0, 8'd0, random.key());
    second = command_word(CMD_ADD, host.new_tag(), 1'b1, 6'd34, 12'd0, 8'd0, random.key());
    frames_before = ring_if.frames_sent;
    // The reset comes after the first command's CMD3 write, so its response must never arrive.
    cut = 4 + random.below(3);
    src_results_before = u_src.results;
    fork
      begin
        host.submit(first, outcome);
        host.partial_command(second, 2, lost);
      end
      begin
        wait (ring_if.frames_sent >= frames_before + cut);
        ring_cycles(random.below(6));
        #(ring_ns * 0.3) ring_rst_n = 1'b0;
      end
    join
    ring_cycles(24);
    @(posedge ring_clk);
    #(ring_ns * 0.2) ring_rst_n = 1'b1;
    host.ring_read(RING_ID, data, status, lost);
    if (!lost && (status != 0 || data != RING_ID_VALUE)) begin
      fail($sformatf("ID read in the first ring cycle after reset gave %h status %0d", data, status));
    end
    $display("RUN reset_ring cut after %0d frames, first access %s", cut, lost ? "not served" : "served");
    if (u_src.results == src_results_before) begin
      fail("no lookup answered during the ring reset");
    end

    // resume: records sent again, then new ones
    host.ack_batch = 32;
    host.serve(300);
    u_src.pool_percent = 100;
    host.serve(500);
    quiesce();
    $display("RUN reset_ring records sent again %0d", host.resent_records);
    if (host.resent_records == 0) begin
      fail("no record was sent again after the ring reset");
    end
    checked = stations;
    foreach (host.learns_by_key[key]) begin
      if (checked.size() < 600) begin
        checked.push_back(key);
      end
    end
    checked.push_back(first[59:0]);
    checked.push_back(second[59:0]);
    verify_keys(checked, "after ring reset");
    if (host.mirror.find(0, first[59:0], bank, way)) begin
      $display("RUN reset_ring write cut by the reset was applied");
    end else begin
      $display("RUN reset_ring write cut by the reset was not applied");
    end

    // the host sends the lost write again
    host.add(first[59:0], 6'd33, 1'b1, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("ADD sent again answered %0d", response.status));
    end
    quiesce();
    verify_keys(checked, "after the write is sent again");

    // A run of bytes in progress when a ring reset ends is ignored to its end. The run is all zeros, which a
    // node that served it from any byte would return as a frame with done and a status set.
    while (ring_if.busy) begin
      ring_cycles(1);
    end
    ring_if.busy = 1;
    @(posedge ring_clk);
    #(ring_ns * 0.3) ring_rst_n = 1'b0;
    ring_cycles(20);
    repeat (24) ring_if.raw_bytes.push_back(8'h00);
    ring_if.raw_seen.delete();
    ring_if.raw_capture = 1;
    ring_cycles(4);
    #(ring_ns * 0.2) ring_rst_n = 1'b1;
    ring_cycles(40);
    ring_if.raw_capture = 0;
    ring_if.busy = 0;
    foreach (ring_if.raw_seen[i]) begin
      if (ring_if.raw_seen[i] != 8'h00) begin
        fail($sformatf("byte %0d of a run in progress at the end of a ring reset returned as %h", i, ring_if.raw_seen[i]));
        break;
      end
    end
    host.drain();
    verify_keys(checked, "after a second ring reset");
    host.reconcile();
  endtask

  // HOST RACES
  task automatic test_host_race();
    logic [59:0] quick [$];
    logic [59:0] raced [$];
    logic [59:0] dynamic_keys [$];
    logic [59:0] aged [$];
    logic [59:0] everything [$];
    logic [7:0] tags [$];
    logic [15:0] stamps [$];
    response_t response;
    logic [127:0] word;
    int outcome;
    logic [31:0] data;
    int hits;
    int bank;
    int way;
    bit found;
    entry_t entry;

    $display("RUN host_race ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h1);

    // add, delete and add again of one key, back to back
    new_keys(quick, 6);
    foreach (quick[i]) begin
      word = command_word(CMD_ADD, host.new_tag(), 1'b0, 6'd1, 12'd0, 8'd0, quick[i]);
      tags.push_back(word[123:116]);
      host.issue(word, outcome);
      word = command_word(CMD_DELETE, host.new_tag(), 1'b0, 6'd0, 12'd0, 8'd0, quick[i]);
      tags.push_back(word[123:116]);
      host.issue(word, outcome);
      word = command_word(CMD_ADD, host.new_tag(), 1'(i % 2), 6'd7, 12'd0, 8'd0, quick[i]);
      tags.push_back(word[123:116]);
      host.issue(word, outcome);
    end
    foreach (tags[i]) begin
      host.wait_response(tags[i], response, outcome);
      if (outcome != 0 || response.status != STATUS_OK) begin
        fail($sformatf("quick command %0d: outcome %0d status %0d", i, outcome, response.status));
      end
      stamps.push_back(response.stamp);
      if (i % 3 != 0 && 16'(response.stamp - stamps[i - 1]) >= 16'h8000) begin
        fail($sformatf("stamps not in command order for key %h", quick[i / 3]));
      end
    end
    quiesce();
    verify_keys(quick, "add, delete, add");
    foreach (quick[i]) begin
      found = host.mirror.find(0, quick[i], bank, way);
      entry = host.mirror.entry_at(0, bank, bucket_of(quick[i], bank), way);
      if (!found || entry.port != 6'd7 || entry.is_static != 1'(i % 2)) begin
        fail($sformatf("key %h after add, delete, add: found %0d port %0d static %0d, expected port 7", quick[i],
                       found, entry.port, entry.is_static));
      end
    end

    test_bounded_wait();

    note("quick host writes done");

    // static host write while the station learns from another port
    new_keys(raced, 8);
    set_pool(raced, 10);
    u_src.pool_percent = 100;
    u_src.traffic_learn = 1;
    u_src.rate = 0.3;
    u_src.mode = 2;
    cycles(random.below(40));
    foreach (raced[i]) begin
      host.add(raced[i], 6'd20, 1'b1, response);
    end

    // dynamic host write while the station keeps sending from its own port
    new_keys(dynamic_keys, 8);
    foreach (dynamic_keys[i]) begin
      u_src.pool.push_back(dynamic_keys[i]);
      u_src.pool_port.push_back(6'd31);
    end
    cycles(200);
    foreach (dynamic_keys[i]) begin
      host.add(dynamic_keys[i], 6'd30, 1'b0, response);
    end
    cycles(600);
    quiesce();
    verify_keys(raced, "static host write against learning");
    verify_keys(dynamic_keys, "dynamic host write against learning");
    foreach (raced[i]) begin
      found = host.mirror.find(0, raced[i], bank, way);
      entry = host.mirror.entry_at(0, bank, bucket_of(raced[i], bank), way);
      if (!found || !entry.is_static || entry.port != 6'd20) begin
        fail($sformatf("static host write of %h did not stand", raced[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      host.delete_key(raced[i], response);
      if (response.status != STATUS_OK) begin
        fail($sformatf("DELETE of a present key answered %0d", response.status));
      end
    end
    quiesce();
    verify_keys(raced, "deleted after the race");

    note("host writes against learning done");

    // removal racing refresh under short aging periods
    host.mirror.epochs_known = 0;
    write_register(REG_AGING_PERIOD, 32'd500);
    write_register(REG_CONTROL, 32'h3);
    new_keys(aged, 48);
    set_pool(aged, 0);
    u_src.pool_percent = 100;
    u_src.traffic_learn = 1;
    u_src.rate = 0.25;
    u_src.mode = 2;
    cycles(600);
    u_src.rate = 0.04;
    for (int i = 0; i < 6; i++) begin
      cycles(300);
      host.serve(200);
    end
    write_register(REG_AGING_PERIOD, 32'd0);
    write_register(REG_CONTROL, 32'h1);
    stop_traffic();
    quiesce();

    // A refresh that loses to a REMOVE stamped before it leaves the station out, and its next packet
    // learns it again.
    send_stations(aged, 1, 0);
    quiesce();
    send_stations(aged, 1, 0);
    quiesce();
    $display("RUN host_race REMOVE records %0d, LEARN records %0d, MOVE records %0d", host.op_count[OP_REMOVE],
             host.op_count[OP_LEARN], host.op_count[OP_MOVE]);
    if (host.op_count[OP_REMOVE] == 0) begin
      fail("aging removed no entry");
    end
    verify_keys(aged, "removal against refresh");
    compare_copies(aged, "removal against refresh", hits);
    if (hits != aged.size()) begin
      fail($sformatf("%0d of %0d aged stations present after relearning", hits, aged.size()));
    end
    host.reconcile();
  endtask

  // Two flapping stations each share one bucket with the added key, in banks 0 and 1, and none with each
  // other. Their moves overlap, so an add that waited for neither to be pending would wait as long as the
  // flapping lasts. It must wait only for the 4 pending and 15 queued updates ahead of it. With an idle
  // slot every other cycle each of those takes under 24 cycles (search slot, LATENCY, write slot), which
  // gives 456 cycles. The command crossing and the polling for the response add about 60 cycles with the
  // ring on the core clock, so the bound from the CMD3 write to the response read is 600 cycles.
  localparam int WAIT_BOUND = 600;

  function automatic logic [59:0] sharing_one(logic [59:0] key, int bank, logic [59:0] avoid [$]);
    logic [59:0] other;
    bit good;
    for (int tries = 0; tries < 200000; tries++) begin
      other = random.key();
      good = 1;
      for (int b = 0; b < 4; b++) begin
        good &= (bucket_of(other, b) == bucket_of(key, b)) == (b == bank);
        foreach (avoid[i]) begin
          good &= bucket_of(other, b) != bucket_of(avoid[i], b);
        end
      end
      if (good) begin
        return other;
      end
    end
    fail($sformatf("no key shares only bank %0d with %h", bank, key));
    return other;
  endfunction

  task automatic test_bounded_wait();
    logic [59:0] target;
    logic [59:0] flappers [$];
    logic [127:0] word;
    response_t response;
    int outcome;
    bit activity;
    longint accepted;
    longint waited;
    int moves_before;

    target = random.key();
    flappers.push_back(sharing_one(target, 0, flappers));
    flappers.push_back(sharing_one(target, 1, flappers));
    foreach (flappers[i]) begin
      host.add(flappers[i], 6'd1, 1'b0, response);
    end
    quiesce();

    // both stations flap, a packet in every other cycle
    moves_before = host.op_count[OP_MOVE];
    u_src.pool = flappers;
    u_src.pool_port = '{6'd1, 6'd1};
    u_src.pool_percent = 100;
    u_src.move_percent = 100;
    u_src.traffic_learn = 1;
    u_src.rate = 0.5;
    u_src.mode = 2;
    cycles(100);
    word = command_word(CMD_ADD, host.new_tag(), 1'b1, 6'd12, 12'd0, 8'd0, target);
    host.issue(word, outcome);
    accepted = u_src.cycle;
    while (!host.responses.exists(int'(word[123:116])) && u_src.cycle - accepted < 4 * WAIT_BOUND) begin
      host.service(0, activity);
    end
    waited = u_src.cycle - accepted;
    stop_traffic();
    host.wait_response(word[123:116], response, outcome);
    $display("RUN host_race add among flapping stations answered after %0d cycles, bound %0d", waited, WAIT_BOUND);
    if (waited > WAIT_BOUND) begin
      fail($sformatf("add of %h among flapping stations answered after %0d cycles, bound %0d", target, waited, WAIT_BOUND));
    end
    if (outcome != 0 || response.status != STATUS_OK) begin
      fail($sformatf("add among flapping stations: outcome %0d status %0d", outcome, response.status));
    end
    quiesce();
    if (host.op_count[OP_MOVE] - moves_before < 4) begin
      fail($sformatf("only %0d MOVE records while the stations flapped", host.op_count[OP_MOVE] - moves_before));
    end
    flappers.push_back(target);
    verify_keys(flappers, "add among flapping stations");
  endtask

  // LOG OVERFLOW
  task automatic test_log_overflow();
    logic [59:0] offered [$];
    logic [59:0] held_keys [$];
    logic [59:0] absent_keys [$];
    int bank;
    int way;
    logic [31:0] log_status;
    int after_full;
    int rounds;
    bit full_seen;
    int dropped_buckets;
    int model_entries;
    int outcome;
    logic [59:0] added_key;
    logic [59:0] deleted_key;
    logic [59:0] marked_keys [$];
    response_t response;

    after_full = arg_int("after_full", 0);
    $display("RUN log_overflow ring_ns %0.3f after_full %0d", ring_ns, after_full);
    start_up();
    write_register(REG_CONTROL, 32'h1);

    // Learning fills the log. The host reads every record as it comes but acknowledges only a few now and
    // then, so the log drains slowly.
    host.auto_ack = 0;
    host.command_record_limit = 8;
    u_src.rate = 0.1;
    u_src.traffic_learn = 1;
    u_src.keep_all = 1;
    u_src.mode = 2;
    full_seen = 0;
    rounds = 0;
    log_status = '0;
    while (!full_seen && rounds < 400) begin
      host.serve(int'((log_status[11:0] < 12'd1900 ? 600.0 : 150.0) * period_ns / ring_ns));
      host.reg_read(REG_LOG_STATUS, log_status);
      full_seen = log_status[12];
      rounds++;

      // Changes may be dropped before the next poll, and records written after a drop no longer match
      // the mirror, so checks that need every change stop here.
      if (log_status[11:0] >= 12'd1600 || full_seen) begin
        host.mirror.exact = 0;
      end
      // Near full the acknowledges stop and the learns slow down, so that few changes are dropped and
      // the replays stay short.
      if (log_status[11:0] < 12'd1900) begin
        host.log_ack(4, outcome);
      end else begin
        u_src.rate = 0.005;
      end
    end
    if (!full_seen) begin
      fail("log never reported full");
    end
    host.mirror.exact = 0;
    cycles(after_full);
    u_src.mode = 0;
    cycles(LATENCY + 2);
    foreach (u_src.done[i]) begin
      offered.push_back(u_src.done[i].request.key);
    end
    u_src.keep_all = 0;
    u_src.done.delete();

    // Host writes while the log is full lose their records. The add's bucket must be replayed with the new
    // key, and the delete's bucket with the way empty, so that the mirror drops a key it holds.
    added_key = random.key();
    deleted_key = '0;
    foreach (host.learns_by_key[key]) begin
      if (deleted_key == '0 && host.mirror.find(0, key, bank, way)) begin
        deleted_key = key;
      end
    end

    // prefer a key whose bucket lies in bitmap word 5 (bank 0, buckets 80 to 95)
    foreach (host.learns_by_key[key]) begin
      if (host.mirror.find(0, key, bank, way) && bank == 0 && bucket_of(key, 0) / 16 == 5) begin
        deleted_key = key;
      end
    end
    if (deleted_key == '0) begin
      fail("no learned key in the mirror to delete while the log is full");
    end
    void'(host.mirror.find(0, deleted_key, bank, way));
    $display("RUN log_overflow deleted key in bank %0d bucket %0d", bank, bucket_of(deleted_key, bank));
    host.add(added_key, 6'd44, 1'b1, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("ADD while the log is full answered %0d", response.status));
    end
    host.delete_key(deleted_key, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("DELETE of learned key %h while the log is full answered %0d", deleted_key, response.status));
    end
    marked_keys.push_back(added_key);
    marked_keys.push_back(deleted_key);
    cycles(100);
    host.auto_ack = 1;
    host.reg_read(REG_LOG_STATUS, log_status);
    dropped_buckets = int'(log_status[23:13]);
    $display("RUN log_overflow LOG_STATUS %h after %0d learning rounds, %0d keys offered", log_status, rounds,
             offered.size());
    if (!log_status[12] || dropped_buckets == 0) begin
      fail($sformatf("LOG_STATUS %h shows no overflow with dropped changes", log_status));
    end

    note("log full");

    // The host drains the log while new stations keep the update queue nearly full, so that replay
    // requests meet a queue without room and must be raised again.
    host.command_record_limit = 1000;
    host.ack_batch = 64;
    u_src.rate = 0.5;
    u_src.traffic_learn = 1;
    u_src.keep_all = 1;
    u_src.mode = 2;
    host.serve(1200);
    u_src.mode = 0;
    cycles(LATENCY + 2);
    foreach (u_src.done[i]) begin
      offered.push_back(u_src.done[i].request.key);
    end
    offered.push_back(added_key);
    u_src.keep_all = 0;
    u_src.done.delete();
    rounds = 0;
    do begin
      host.drain();
      host.reg_read(REG_LOG_STATUS, log_status);
      rounds++;
    end while ((log_status[11:0] != 0 || log_status[23:13] != 0) && rounds < 50);
    host.drain();
    $display("RUN log_overflow records %0d, REPLAY records %0d, LOG_STATUS %h", host.records_seen,
             host.op_count[OP_REPLAY], log_status);
    if (log_status != 0) begin
      fail($sformatf("LOG_STATUS %h after draining", log_status));
    end
    if (host.op_count[OP_REPLAY] < WAYS * dropped_buckets) begin
      fail($sformatf("%0d REPLAY records for %0d dropped buckets", host.op_count[OP_REPLAY], dropped_buckets));
    end

    note("log drained");

    // the mirror rebuilt from the log equals the table, for every key it holds and for keys never learned
    model_entries = host.mirror.count_valid();
    foreach (offered[i]) begin
      if (host.mirror.find(0, offered[i], bank, way)) begin
        held_keys.push_back(offered[i]);
      end else if (absent_keys.size() < 256) begin
        absent_keys.push_back(offered[i]);
      end
    end
    verify_keys(held_keys, "mirror after overflow");
    verify_keys(absent_keys, "keys the mirror does not hold");
    verify_keys(marked_keys, "host writes whose records were dropped");
    if (!host.mirror.find(0, added_key, bank, way)) begin
      fail($sformatf("mirror never learned of key %h added while the log was full", added_key));
    end
    if (host.mirror.find(0, deleted_key, bank, way)) begin
      fail($sformatf("mirror still holds key %h deleted while the log was full", deleted_key));
    end
    if (held_keys.size() != model_entries) begin
      fail($sformatf("mirror holds %0d entries, %0d of them keys that were offered", model_entries, held_keys.size()));
    end
    $display("RUN log_overflow mirror entries %0d", model_entries);
  endtask

  // REPLAY SEARCH
  // Fills the log to exactly 2,048 records with learns of new stations and reads every record, so that the
  // host's mirror stays exact and nothing is dropped.
  task automatic refill_log(string what);
    logic [31:0] log_status;
    logic [59:0] key;
    int bank;
    int way;
    int rounds;
    host.read_waiting();
    host.reg_read(REG_LOG_STATUS, log_status);
    rounds = 0;
    while (log_status[11:0] < 12'd2048 && !log_status[12] && log_status[23:13] == 0 && rounds < 4) begin
      for (int i = int'(log_status[11:0]); i < 2048; i++) begin
        do begin
          key = random.key();
        end while (host.mirror.find(0, key, bank, way) || !host.mirror.choose_new(0, key, bank, way));
        u_src.push(key, 1'b1, 6'(random.below(52)));
      end
      cycles(LATENCY + 60);
      host.read_waiting();
      host.reg_read(REG_LOG_STATUS, log_status);
      rounds++;
    end
    if (log_status != 32'h0000_1800) begin
      fail($sformatf("%s: LOG_STATUS %h, expected a full log of 2048 records and no mark", what, log_status));
    end
    u_src.done.delete();
  endtask

  // The checker searches the dropped-change bitmap one word at a time, and the lowest marked bucket of the
  // word it has read becomes the REPLAY request: also in the cycle in which the bucket is found, when the log
  // has room and the update queue takes the request at once.
  // Part 1: two host deletes are dropped while the log is full, in buckets whose bitmap words are 63 words
  // apart in search order. The first is found while the log is full and waits for room; the second is
  // found after the first bucket's REPLAY has entered the queue.
  // Part 2: in each round one learn of a new station is looked up while the log is full, and the host starts
  // an acknowledge of 32 records 12 cycles later in each round than in the one before, from 24 cycles before
  // the lookup to 108 cycles after it. A learn whose record still finds the log full marks its bucket. When
  // the acknowledge lands before the checker next reads that bucket's word, the checker finds the bucket
  // with room in the log and the request leaves in that same cycle, long after the previous REPLAY has left
  // the queue. The host must receive the station from the REPLAY of its own bucket, and no other bucket may
  // be replayed. Some rounds must find the learn logged and some dropped, so that they straddle the
  // acknowledge.
  task automatic test_replay_search();
    logic [31:0] log_status;
    logic [59:0] first_key;
    logic [59:0] second_key;
    logic [59:0] checked [$];
    logic [59:0] key;
    int bank;
    int way;
    int bucket;
    int first_bank;
    int first_bucket;
    int second_bank;
    int second_bucket;
    int first_word;
    int second_word;
    int word;
    int rounds;
    int adds;
    int outcome;
    int replays_before;
    int records_before;
    int records_start;
    int first_ways;
    int second_ways;
    int other_ways;
    int dropped_rounds;
    int logged_rounds;
    int offset;
    bit logged;
    bit held;
    response_t response;

    $display("RUN replay_search ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h1);
    records_start = host.records_seen;

    // Learning fills the log to within a few records of full. The host reads every record, so its mirror
    // stays exact, and acknowledges none.
    host.auto_ack = 0;
    host.command_record_limit = 8;
    u_src.rate = 0.2;
    u_src.traffic_learn = 1;
    u_src.keep_all = 0;
    u_src.mode = 2;
    log_status = '0;
    rounds = 0;
    while (log_status[11:0] < 12'd2000 && !log_status[12] && rounds < 400) begin
      host.serve(int'(150.0 * period_ns / ring_ns));
      host.reg_read(REG_LOG_STATUS, log_status);
      if (log_status[11:0] >= 12'd1900) begin
        u_src.rate = 0.005;
      end
      rounds++;
    end
    u_src.mode = 0;
    u_src.traffic_learn = 0;
    cycles(LATENCY + 40);
    host.reg_read(REG_LOG_STATUS, log_status);
    $display("RUN replay_search LOG_STATUS %h after %0d learning rounds", log_status, rounds);
    if (log_status[12] || log_status[23:13] != 0 || log_status[11:0] < 12'd1900) begin
      fail($sformatf("LOG_STATUS %h: learning must leave the log short of full with nothing dropped", log_status));
      return;
    end

    // Host adds of new keys, each to a free way and so one record each, fill the log exactly.
    adds = 2048 - int'(log_status[11:0]);
    for (int i = 0; i < adds; i++) begin
      do begin
        key = random.key();
      end while (host.mirror.find(0, key, bank, way) || !host.mirror.choose_new(0, key, bank, way));
      host.add(key, 6'd12, 1'b0, response);
      if (response.status != STATUS_OK) begin
        fail($sformatf("ADD %0d of %0d answered %0d", i, adds, response.status));
      end
    end
    // The host reads every record before the deletes, so that none is waiting when they are dropped.
    cycles(40);
    host.read_waiting();
    host.reg_read(REG_LOG_STATUS, log_status);
    if (host.records_seen - records_start != 2048) begin
      fail($sformatf("%0d records read of a full log", host.records_seen - records_start));
    end
    if (log_status != 32'h0000_1800) begin
      fail($sformatf("LOG_STATUS %h after %0d adds, expected a full log of 2048 records and no mark", log_status, adds));
      return;
    end
    note("log full");

    // PART 1
    // The first delete marks its bucket, which the checker finds and holds while the log is full.
    first_key = '0;
    foreach (host.learns_by_key[k]) begin
      if (first_key == '0 && host.mirror.find(0, k, bank, way)) begin
        first_key = k;
        first_bank = bank;
        first_bucket = bucket_of(k, bank);
      end
    end
    if (first_key == '0) begin
      fail("no learned key in the mirror to delete");
      return;
    end
    first_word = (first_bank * 256 + first_bucket) / 16;
    second_word = (first_word + 63) % 64;
    second_key = '0;
    foreach (host.learns_by_key[k]) begin
      if (second_key == '0 && host.mirror.find(0, k, bank, way)) begin
        word = (bank * 256 + bucket_of(k, bank)) / 16;
        if (word == second_word) begin
          second_key = k;
          second_bank = bank;
          second_bucket = bucket_of(k, bank);
        end
      end
    end
    if (second_key == '0) begin
      fail($sformatf("no learned key in the mirror in bitmap word %0d", second_word));
      return;
    end
    $display("RUN replay_search first delete bank %0d bucket %0d (word %0d), second bank %0d bucket %0d (word %0d)",
             first_bank, first_bucket, first_word, second_bank, second_bucket, second_word);
    replays_before = host.replays.size();
    records_before = host.records_seen;
    host.delete_key(first_key, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("DELETE of %h while the log is full answered %0d", first_key, response.status));
    end
    // two passes over the bitmap, so that the first bucket is found before the second is marked
    cycles(300);
    host.delete_key(second_key, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("DELETE of %h while the log is full answered %0d", second_key, response.status));
    end
    cycles(40);
    host.read_waiting();
    host.reg_read(REG_LOG_STATUS, log_status);
    if (log_status != {8'd0, 11'd2, 1'b1, 12'd2048}) begin
      fail($sformatf("LOG_STATUS %h after two deletes into a full log, expected 2048 records and 2 buckets marked",
                     log_status));
    end
    if (host.records_seen != records_before) begin
      fail($sformatf("%0d records read while the log was full", host.records_seen - records_before));
    end

    // The host acknowledges 64 records, room for both snapshots, with no other traffic.
    host.log_ack(64, outcome);
    if (outcome != 0) begin
      fail($sformatf("LOG_ACK of 64 records not taken (outcome %0d)", outcome));
    end
    cycles(800);
    host.read_waiting();
    host.reg_read(REG_LOG_STATUS, log_status);
    if (log_status != {8'd0, 11'd0, 1'b0, 12'd2016}) begin
      fail($sformatf("LOG_STATUS %h after both replays, expected 2016 records and no mark", log_status));
    end

    // Each marked bucket is replayed once, whole, under its own location, and nothing else is replayed.
    first_ways = 0;
    second_ways = 0;
    other_ways = 0;
    for (int i = replays_before; i < host.replays.size(); i++) begin
      if (int'(host.replays[i].bank) == first_bank && int'(host.replays[i].bucket) == first_bucket) begin
        first_ways++;
      end else if (int'(host.replays[i].bank) == second_bank && int'(host.replays[i].bucket) == second_bucket) begin
        second_ways++;
      end else begin
        other_ways++;
      end
    end
    $display("RUN replay_search REPLAY records: %0d of the first bucket, %0d of the second, %0d of others",
             first_ways, second_ways, other_ways);
    if (first_ways != WAYS || second_ways != WAYS || other_ways != 0) begin
      fail($sformatf("REPLAY records %0d, %0d and %0d, expected %0d of each marked bucket and none of others",
                     first_ways, second_ways, other_ways, WAYS));
    end
    if (host.mirror.find(0, first_key, bank, way) || host.mirror.find(0, second_key, bank, way)) begin
      fail("the mirror still holds a key deleted while the log was full");
    end
    checked.push_back(first_key);
    checked.push_back(second_key);
    note("deletes replayed");

    // PART 2
    dropped_rounds = 0;
    logged_rounds = 0;
    for (int r = 0; r < 12; r++) begin
      refill_log($sformatf("round %0d", r));
      do begin
        key = random.key();
      end while (host.mirror.find(0, key, bank, way) || !host.mirror.choose_new(0, key, bank, way));
      replays_before = host.replays.size();
      offset = 12 * r - 24;
      fork
        begin
          cycles(offset > 0 ? offset : 0);
          host.log_ack(32, outcome);
        end
        begin
          cycles(offset < 0 ? -offset : 0);
          u_src.push(key, 1'b1, 6'd33);
        end
      join
      if (outcome != 0) begin
        fail($sformatf("round %0d: LOG_ACK of 32 records not taken (outcome %0d)", r, outcome));
      end
      cycles(800);
      host.read_waiting();
      host.reg_read(REG_LOG_STATUS, log_status);
      if (log_status[23:13] != 0) begin
        fail($sformatf("round %0d: LOG_STATUS %h, a bucket is still marked", r, log_status));
      end
      logged = host.learns_by_key.exists(key);
      held = host.mirror.find(0, key, bank, way);
      if (!held) begin
        fail($sformatf("round %0d: the learn of %h was neither logged nor replayed", r, key));
      end
      bucket = bucket_of(key, bank);
      first_ways = 0;
      other_ways = 0;
      for (int i = replays_before; i < host.replays.size(); i++) begin
        if (held && int'(host.replays[i].bank) == bank && int'(host.replays[i].bucket) == bucket) begin
          first_ways++;
        end else begin
          other_ways++;
          if (other_ways == 1) begin
            fail($sformatf("round %0d: REPLAY of bank %0d bucket %0d, where no change was dropped", r,
                           host.replays[i].bank, host.replays[i].bucket));
          end
        end
      end
      if (logged) begin
        logged_rounds++;
      end else begin
        dropped_rounds++;
      end
      if (held && first_ways != (logged ? 0 : WAYS)) begin
        fail($sformatf("round %0d: %0d REPLAY records of bank %0d bucket %0d after a learn that was %s", r,
                       first_ways, bank, bucket, logged ? "logged" : "dropped"));
      end
      checked.push_back(key);
    end
    $display("RUN replay_search %0d learns dropped, %0d logged", dropped_rounds, logged_rounds);
    // The rounds must straddle the acknowledge: some learns find the log full and some find room.
    if (dropped_rounds == 0 || logged_rounds == 0) begin
      fail($sformatf("%0d learns dropped and %0d logged: the rounds do not straddle the acknowledge",
                     dropped_rounds, logged_rounds));
    end
    note("acknowledge rounds done");

    host.auto_ack = 1;
    host.drain();
    verify_keys(checked, "keys deleted or learned while the log was full");
  endtask

  // ECC
  task automatic test_ecc();
    logic [59:0] family [$];
    logic [59:0] checked [$];
    response_t response;
    logic [31:0] data;

    $display("RUN ecc ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h1);
    family.push_back(random.key());
    for (int i = 1; i < 12; i++) begin
      family.push_back(collider.member(family[0], i));
    end

    // single-bit error in a port bit of copy A
    inject(0, 1, 20, 0);
    host.add(family[0], 6'd5, 1'b0, response);
    expect_register(REG_INJECT, {15'd0, 7'd0, 7'd20, 1'b0, 2'd0}, "INJECT after its write");
    quiesce();
    checked.push_back(family[0]);
    verify_keys(checked, "single error in copy A");
    host.reg_read(REG_ECC_CORRECTED, data);
    if (data == 0) begin
      fail("ECC_CORRECTED did not count the corrected lookup");
    end
    expect_register(REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED after reading");

    // single-bit error in a check bit of copy B, then writes to other ways of the same bucket
    inject(1, 1, 90, 0);
    host.add(family[1], 6'd6, 1'b1, response);
    for (int i = 2; i < 6; i++) begin
      host.add(family[i], 6'(6 + i), 1'b0, response);
    end
    quiesce();
    checked = family[0:5];
    verify_keys(checked, "single errors kept by writes to other ways");

    // double-bit error in copy B: lookups of that copy miss and purge it
    inject(1, 2, 30, 31);
    host.add(family[6], 6'd7, 1'b1, response);
    quiesce();
    checked = family[0:6];
    verify_keys(checked, "double error in copy B");
    quiesce();
    if (host.op_count[OP_PURGE] == 0) begin
      fail("no PURGE after a lookup saw an uncorrectable entry");
    end
    verify_keys(checked, "after purge of copy B");
    host.reg_read(REG_ECC_UNCORRECTABLE, data);
    if (data == 0) begin
      fail("ECC_UNCORRECTABLE did not count");
    end
    host.add(family[6], 6'd7, 1'b1, response);
    quiesce();
    verify_keys(checked, "added again after purge");

    // double-bit error in copy A, then a learn into the same buckets
    inject(0, 2, 50, 70);
    host.add(family[7], 6'd12, 1'b0, response);
    quiesce();
    send_stations(family[8:8], 1, 14);
    quiesce();
    send_stations(family[8:8], 1, 14);
    quiesce();
    checked = family[0:8];
    verify_keys(checked, "learn beside an uncorrectable entry");

    // double-bit error in copy B, then a host delete of that entry
    inject(1, 2, 1, 85);
    host.add(family[9], 6'd15, 1'b0, response);
    host.delete_key(family[9], response);
    if (response.status != STATUS_OK && response.status != STATUS_RETRY) begin
      fail($sformatf("DELETE of a damaged entry answered %0d", response.status));
    end
    quiesce();
    checked = family[0:9];
    verify_keys(checked, "delete of a damaged entry");
    foreach (checked[i]) begin
      host.mirror.check_single(checked[i]);
    end
    $display("RUN ecc PURGE records %0d, DELETE answered %0d", host.op_count[OP_PURGE], response.status);
    host.reconcile();
    test_stale_purge(family);
    test_copy_error_move(family);
    test_high_syndromes(family);
    test_purge_order(family);
    host.reconcile();
  endtask

  // A flip of data bit 85 gives syndrome 93, the highest that is still corrected. It is placed in ways 0
  // to 3 of every bank in copy A and ways 4 to 7 in copy B, so that the decoders of these ways are tried
  // at the edge of the correctable range.
  task automatic test_high_syndromes(ref logic [59:0] used [$]);
    logic [59:0] family [$];
    response_t response;

    family.push_back(fresh_base(used));
    for (int i = 1; i < 32; i++) begin
      family.push_back(collider.member(family[0], i));
    end
    used.push_back(family[0]);
    foreach (family[i]) begin
      inject(i / 16, 1, 85, 0);
      host.add(family[i], 6'(i), 1'b0, response);
      if (response.status != STATUS_OK || response.bank != 2'(i % 4) || response.way != 4'(i / 4)) begin
        fail($sformatf("ADD %0d of a family answered status %0d bank %0d way %0d", i, response.status,
                       response.bank, response.way));
      end
    end
    quiesce();
    verify_keys(family, "single errors at syndrome 93");
  endtask

  // Uncorrectable ways in banks 1 and 3 of one key's buckets. One lookup raises one purge, of the lower
  // bank, and the next lookup the other. Both copies are tried, one after the other. An add whose search
  // saw the first error would purge it instead, so the bank 3 error is written through a second family
  // that shares only that bucket. Its seventh key is the first that the free-way rule puts in bank 3.
  task automatic test_purge_order(ref logic [59:0] used [$]);
    logic [59:0] family [$];
    logic [59:0] neighbours [$];
    response_t response;
    int purges_before;

    family.push_back(fresh_base(used));
    for (int i = 1; i < 4; i++) begin
      family.push_back(collider.member(family[0], i));
    end
    neighbours.push_back(sharing_one(family[0], 3, used));
    for (int i = 1; i < 7; i++) begin
      neighbours.push_back(collider.member(neighbours[0], i));
    end
    used.push_back(family[0]);
    used.push_back(neighbours[0]);
    add_all(family, 30, 1'b0);
    add_all(neighbours, 40, 1'b0);
    for (int copy = 0; copy < 2; copy++) begin
      inject(copy, 2, 3, 4);
      host.add(family[1], 6'd31, 1'b0, response);
      if (response.status != STATUS_OK || response.bank != 1 || response.way != 0) begin
        fail($sformatf("ADD placing the bank 1 error answered status %0d bank %0d way %0d", response.status,
                       response.bank, response.way));
      end
      inject(copy, 2, 3, 4);
      host.add(neighbours[6], 6'd46, 1'b0, response);
      if (response.status != STATUS_OK || response.bank != 3 || response.way != 1) begin
        fail($sformatf("ADD placing the bank 3 error answered status %0d bank %0d way %0d", response.status,
                       response.bank, response.way));
      end
      quiesce();
      for (int round = 0; round < 2; round++) begin
        purges_before = host.purges.size();
        if (copy == 0) begin
          u_src.push(family[0], 1'b0, 6'd30);
        end else begin
          u_dst.push(family[0], 1'b0, 6'd0);
        end
        quiesce();
        u_src.done.delete();
        u_dst.done.delete();
        if (host.purges.size() != purges_before + 1) begin
          fail($sformatf("copy %0d lookup %0d raised %0d purges", copy, round, host.purges.size() - purges_before));
        end else if (host.purges[purges_before].bank != 2'(1 + 2 * round) || host.purges[purges_before].way != 4'(round)) begin
          fail($sformatf("copy %0d lookup %0d purged bank %0d way %0d, expected bank %0d way %0d", copy, round,
                         host.purges[purges_before].bank, host.purges[purges_before].way, 1 + 2 * round, round));
        end
      end
      verify_keys(family, "purges in bank order");
      verify_keys(neighbours, "purges in bank order");
      add_all(family[1:1], 31, 1'b0);
      add_all(neighbours[6:6], 46, 1'b0);
    end
  endtask

  // A base key none of whose buckets is used by a key already in the test.
  function automatic logic [59:0] fresh_base(logic [59:0] used [$]);
    logic [59:0] key;
    bit clash;
    for (int tries = 0; tries < 1000; tries++) begin
      key = random.key();
      clash = 0;
      foreach (used[i]) begin
        for (int b = 0; b < 4; b++) begin
          clash |= bucket_of(key, b) == bucket_of(used[i], b);
        end
      end
      if (!clash) begin
        return key;
      end
    end
    fail("no key found clear of the buckets in use");
    return key;
  endfunction

  // Way 0 of a bank 0 bucket is empty in copy A and uncorrectable in copy B. A static add into that way is
  // decided by copy A while destination lookups of the same key raise a purge of the way. The purge is
  // stale once the add has written both copies, and must not remove the static entry.
  task automatic test_stale_purge(ref logic [59:0] used [$]);
    logic [59:0] family [$];
    logic [127:0] word;
    response_t response;
    int outcome;
    int purges_before;
    int bank;
    int way;
    entry_t entry;

    family.push_back(fresh_base(used));
    family.push_back(collider.member(family[0], 1));
    used.push_back(family[0]);
    host.add(family[0], 6'd3, 1'b0, response);
    if (response.status != STATUS_OK || response.bank != 0 || response.way != 0) begin
      fail($sformatf("first ADD into empty buckets answered status %0d bank %0d way %0d", response.status,
                     response.bank, response.way));
    end
    inject(1, 2, 40, 41);
    host.delete_key(family[0], response);
    quiesce();
    if (!host.mirror.is_bad(1, 0, bucket_of(family[0], 0), 0) || host.mirror.is_bad(0, 0, bucket_of(family[0], 0), 0)) begin
      fail("DELETE with injection did not leave way 0 uncorrectable in copy B only");
    end

    purges_before = host.op_count[OP_PURGE];
    word = command_word(CMD_ADD, host.new_tag(), 1'b1, 6'd21, 12'd0, 8'd0, family[1]);
    host.issue(word, outcome);
    for (int i = 0; i < 24; i++) begin
      u_dst.push(family[1], 1'b0, 6'd0);
      u_dst.push(random.key(), 1'b0, 6'd0);
    end
    host.wait_response(word[123:116], response, outcome);
    if (outcome != 0 || response.status != STATUS_OK || response.bank != 0 || response.way != 0) begin
      fail($sformatf("static ADD into the way bad in copy B answered status %0d bank %0d way %0d (outcome %0d)",
                     response.status, response.bank, response.way, outcome));
    end
    quiesce();
    u_dst.done.delete();
    verify_keys(family, "static add against a stale purge");
    if (!host.mirror.find(0, family[1], bank, way)) begin
      fail($sformatf("static key %h lost to a stale purge", family[1]));
    end else begin
      entry = host.mirror.entry_at(0, bank, bucket_of(family[1], bank), way);
      if (!entry.is_static || entry.port != 6'd21) begin
        fail($sformatf("static key %h changed to port %0d static %0d", family[1], entry.port, entry.is_static));
      end
    end
    if (host.op_count[OP_PURGE] != purges_before) begin
      fail($sformatf("%0d PURGE records after the add cleared the error", host.op_count[OP_PURGE] - purges_before));
    end
  endtask

  // A key in bank 2 way 3 of both copies gets a double error in copy A, and the station then moves. Neither
  // copy may end with the key in two ways, and the copies must agree.
  task automatic test_copy_error_move(ref logic [59:0] used [$]);
    logic [59:0] family [$];
    logic [59:0] station [$];
    response_t response;
    int hits;
    int bank;
    int way;

    family.push_back(fresh_base(used));
    for (int i = 1; i < 15; i++) begin
      family.push_back(collider.member(family[0], i));
    end
    used.push_back(family[0]);

    // new entries take the banks in turn, so the fifteenth lands in bank 2 way 3
    add_all(family[0:13], 1, 1'b0);
    host.add(family[14], 6'd9, 1'b0, response);
    if (response.status != STATUS_OK || response.bank != 2 || response.way != 3) begin
      fail($sformatf("fifteenth ADD answered status %0d bank %0d way %0d, expected bank 2 way 3", response.status,
                     response.bank, response.way));
    end
    inject(0, 2, 2, 60);
    host.add(family[14], 6'd9, 1'b0, response);
    quiesce();
    if (!host.mirror.is_bad(0, 2, bucket_of(family[14], 2), 3)) begin
      fail("double error not placed in copy A bank 2 way 3");
    end

    // the station moves to another port, twice so that a learn follows the purge
    station.push_back(family[14]);
    send_stations(station, 2, 37);
    quiesce();
    send_stations(station, 2, 37);
    quiesce();
    verify_keys(family, "move of a key damaged in copy A");
    host.mirror.check_single(family[14]);
    compare_copies(family, "move of a key damaged in copy A", hits);

    // A delete removes one location, so a second copy of the key would still hit.
    host.delete_key(family[14], response);
    quiesce();
    compare_copies(station, "key deleted after the move", hits);
    if (hits != 0) begin
      fail($sformatf("key %h still hits after its delete, so a copy held it twice", family[14]));
    end
    verify_keys(family, "after deleting the moved key");
  endtask

  task automatic inject(int copy, int bits, int pos0, int pos1);
    write_register(REG_INJECT, 32'((pos1 << 10) | (pos0 << 3) | (copy << 2) | bits));
    host.mirror.arm_inject(copy, bits, pos0, pos1);
  endtask

  // FULL BUCKETS
  task automatic test_full_bucket();
    logic [59:0] family [$];
    logic [59:0] dynamic_keys [$];
    logic [59:0] checked [$];
    logic [59:0] others [$];
    logic [59:0] mixed [$];
    response_t response;
    int capacity;
    int bank;
    int way;
    bit found;
    entry_t entry;

    $display("RUN full_bucket ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h1);
    capacity = 4 * WAYS;
    family.push_back(random.key());
    for (int i = 1; i < capacity + 8; i++) begin
      family.push_back(collider.member(family[0], i));
    end

    // fill every candidate way with dynamic entries
    add_all(family[0:capacity - 1], 0, 1'b0);
    quiesce();
    verify_keys(family, "candidate ways full");

    // Lookups that alternate with another family's buckets, after writes there, must read every SRAM at
    // their own row and not take a row left on its outputs by an earlier access.
    others.push_back(fresh_base(family));
    for (int i = 1; i < 8; i++) begin
      others.push_back(collider.member(others[0], i));
    end
    add_all(others, 20, 1'b0);
    quiesce();
    foreach (family[i]) begin
      mixed.push_back(family[i]);
      mixed.push_back(others[i % others.size()]);
    end
    verify_keys(mixed, "lookups alternating between two bucket families");

    // adds into full buckets evict the oldest dynamic entry
    for (int i = capacity; i < capacity + 2; i++) begin
      void'(host.mirror.choose_victim(0, family[i], bank, way));
      host.add(family[i], 6'd50, 1'b1, response);
      if (response.status != STATUS_OK || response.bank != bank || response.way != way) begin
        fail($sformatf("ADD into full buckets answered status %0d bank %0d way %0d, expected eviction of bank %0d way %0d",
                       response.status, response.bank, response.way, bank, way));
      end
    end
    quiesce();
    if (host.op_count[OP_EVICT] != 2) begin
      fail($sformatf("%0d EVICT records for two adds into full buckets", host.op_count[OP_EVICT]));
    end
    verify_keys(family, "after evictions");

    // every candidate static: FULL and nothing written
    foreach (family[i]) begin
      found = host.mirror.find(0, family[i], bank, way);
      entry = host.mirror.entry_at(0, bank, bucket_of(family[i], bank), way);
      if (found && !entry.is_static) begin
        dynamic_keys.push_back(family[i]);
      end
    end
    add_all(dynamic_keys, 51, 1'b1);
    host.add(family[capacity + 2], 6'd1, 1'b1, response);
    if (response.status != STATUS_FULL) begin
      fail($sformatf("ADD into all-static buckets answered %0d", response.status));
    end
    host.delete_key(family[capacity + 3], response);
    if (response.status != STATUS_NOT_FOUND) begin
      fail($sformatf("DELETE of an absent key answered %0d", response.status));
    end
    quiesce();
    verify_keys(family, "all static");

    // a learn into all-static buckets changes nothing
    send_stations(family[capacity + 4:capacity + 4], 4, 2);
    quiesce();
    verify_keys(family, "learn into all-static buckets");

    // a delete frees one way for the next add
    host.delete_key(family[3], response);
    host.add(family[capacity + 2], 6'd1, 1'b1, response);
    if (response.status != STATUS_OK) begin
      fail($sformatf("ADD after a delete answered %0d", response.status));
    end
    quiesce();
    verify_keys(family, "add into the freed way");
    host.reconcile();
  endtask

  // NEW STATIONS
  task automatic test_new_stations();
    logic [59:0] stations [$];
    logic [59:0] family [$];
    logic [59:0] missing [$];
    logic [59:0] failed [$];
    logic [59:0] unlearned [$];
    logic [59:0] queued [$];
    response_t response;
    logic [31:0] updates;
    int capacity;
    int bank;
    int way;
    int changes;
    int learns_before;
    logic [31:0] epoch;
    logic [31:0] previous_epoch;
    int epoch_changes;

    $display("RUN new_stations ring_ns %0.3f", ring_ns);
    start_up();

    // no learning while CONTROL[0] is clear
    write_register(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    new_keys(unlearned, 4);
    send_stations(unlearned, 2, 3);
    quiesce();
    if (host.op_count[OP_LEARN] != 0) begin
      fail($sformatf("%0d LEARN records with CONTROL[0] clear", host.op_count[OP_LEARN]));
    end
    verify_keys(unlearned, "learning disabled");
    write_register(REG_CONTROL, 32'h1);
    expect_register(REG_CONTROL, 32'h1, "CONTROL");

    // back-to-back packets from new stations, then the same stations again once the queue has drained
    new_keys(stations, 24);
    for (int burst = 0; burst < 2; burst++) begin
      foreach (stations[i]) begin
        for (int r = 0; r < 8 - 4 * burst; r++) begin
          u_src.push(stations[i], 1'b1, 6'(i));
          u_dst.push(stations[(i + 5) % stations.size()], 1'b0, 6'd0);
        end
      end
      while (u_src.directed.size() != 0) begin
        cycles(1);
      end
      cycles(LATENCY + 2);
      u_src.done.delete();
      u_dst.done.delete();
      quiesce();
    end
    foreach (stations[i]) begin
      if (!host.learns_by_key.exists(stations[i]) || host.learns_by_key[stations[i]] != 1) begin
        fail($sformatf("station %h has %0d LEARN records", stations[i],
                       host.learns_by_key.exists(stations[i]) ? host.learns_by_key[stations[i]] : 0));
      end
    end
    verify_keys(stations, "new stations");

    // Sixteen new stations back to back leave about twelve learns queued behind four pending ones.
    // Stations whose keys differ from the last three only in bit 17 then send once. They must not be taken
    // for duplicates, and the queue still has the two free slots that hardware requests need.
    new_keys(queued, 16);
    foreach (queued[i]) begin
      queued[i][17] = 1'b1;
      u_src.push(queued[i], 1'b1, 6'(i));
    end
    for (int i = 15; i >= 13; i--) begin
      queued.push_back(queued[i] ^ (60'd1 << 17));
      u_src.push(queued[queued.size() - 1], 1'b1, 6'(i + 20));
    end
    while (u_src.directed.size() != 0) begin
      cycles(1);
    end
    quiesce();
    u_src.done.delete();
    foreach (queued[i]) begin
      if (!host.mirror.find(0, queued[i], bank, way)) begin
        fail($sformatf("station %h not learned from its one packet", queued[i]));
      end
    end
    verify_keys(queued, "stations one bit apart");

    // fill every candidate way of one bucket family by learning
    capacity = 4 * WAYS;
    // The family must not share a bucket with the stations above, or one of its keys finds no way.
    family.push_back(fresh_base(stations));
    for (int i = 1; i < capacity + 12; i++) begin
      family.push_back(collider.member(family[0], i));
    end
    for (int round = 0; round < 6; round++) begin
      missing.delete();
      for (int i = 0; i < capacity; i++) begin
        if (!host.mirror.find(0, family[i], bank, way)) begin
          missing.push_back(family[i]);
        end
      end
      if (missing.size() == 0) begin
        break;
      end
      foreach (missing[i]) begin
        u_src.push(missing[i], 1'b1, 6'(i % 52));
        for (int gap = 0; gap < 3; gap++) begin
          u_src.push(random.key(), 1'b0, 6'd0);
        end
      end
      while (u_src.directed.size() != 0) begin
        cycles(1);
      end
      quiesce();
      u_src.done.delete();
    end
    if (missing.size() != 0) begin
      fail($sformatf("%0d keys of the family not learned", missing.size()));
    end

    // stations whose buckets are full: learns fail and their keys are filtered
    learns_before = host.op_count[OP_LEARN];
    for (int i = capacity; i < capacity + 10; i++) begin
      failed.push_back(family[i]);
    end
    for (int r = 0; r < 6; r++) begin
      foreach (failed[i]) begin
        u_src.push(failed[i], 1'b1, 6'd40);
        u_src.push(random.key(), 1'b0, 6'd0);
      end
    end
    while (u_src.directed.size() != 0) begin
      cycles(1);
    end
    quiesce();
    u_src.done.delete();
    if (host.op_count[OP_LEARN] != learns_before) begin
      fail("a learn into full buckets was logged");
    end
    verify_keys(family, "learns into full buckets");

    // The last failed station sends again so that its key is in the filter when the delete empties it.
    send_stations(failed[0:0], 2, 40);
    quiesce();

    // a delete frees a way, and the failed station learns into it
    host.delete_key(family[17], response);
    send_stations(failed[0:0], 2, 40);
    quiesce();
    if (host.op_count[OP_LEARN] != learns_before + 1) begin
      fail($sformatf("%0d learns after a way was freed, expected 1", host.op_count[OP_LEARN] - learns_before));
    end
    verify_keys(family, "learning after a way frees");

    // A purge frees a way. The station's packet that sees the bad way raises the purge, and its next one learns.
    send_stations(failed[1:1], 2, 41);
    quiesce();
    write_register(REG_CONTROL, 32'h0);
    inject(0, 2, 10, 11);
    void'(host.mirror.find(0, family[30], bank, way));
    host.add(family[30], host.mirror.entry_at(0, bank, bucket_of(family[30], bank), way).port, 1'b0, response);
    quiesce();
    write_register(REG_CONTROL, 32'h1);
    learns_before = host.op_count[OP_LEARN];
    send_stations(failed[1:1], 1, 41);
    quiesce();
    if (host.op_count[OP_PURGE] == 0) begin
      fail("a packet that saw the bad way raised no PURGE");
    end
    send_stations(failed[1:1], 1, 41);
    quiesce();
    if (host.op_count[OP_LEARN] != learns_before + 1 || !host.mirror.find(0, failed[1], bank, way)) begin
      fail($sformatf("failed station not learned after a purge freed a way (%0d learns)",
                     host.op_count[OP_LEARN] - learns_before));
    end
    verify_keys(family, "learning after a purge");

    // Aging frees ways. The filter empties at the epoch steps and the removals, and the next packet learns.
    // Lookups without learning keep copy A busy, so that copy B decides some of the removals.
    send_stations(failed[2:2], 2, 42);
    quiesce();
    host.mirror.epochs_known = 0;
    u_src.rate = 0.5;
    u_src.mode = 2;
    write_register(REG_AGING_PERIOD, 32'd300);
    write_register(REG_CONTROL, 32'h3);
    // Each step waits for the scan of the epoch before, so epoch 3 comes only after the scan of epoch 2
    // has raised a removal for every entry learned in epoch 0.
    epoch = 0;
    for (int polls = 0; polls < 80 && epoch != 3; polls++) begin
      cycles(200);
      host.reg_read(REG_EPOCH, epoch);
    end
    if (epoch != 3) begin
      fail($sformatf("EPOCH reads %0d, not 3, long after three aging periods", epoch));
    end
    stop_traffic();

    write_register(REG_AGING_PERIOD, 32'd0);
    write_register(REG_CONTROL, 32'h1);
    quiesce();
    if (!host.mirror.choose_new(0, failed[2], bank, way)) begin
      fail($sformatf("aging freed no way of the full buckets (%0d REMOVE records)", host.op_count[OP_REMOVE]));
    end
    learns_before = host.op_count[OP_LEARN];
    send_stations(failed[2:2], 1, 42);
    quiesce();
    if (host.op_count[OP_LEARN] != learns_before + 1 || !host.mirror.find(0, failed[2], bank, way)) begin
      fail($sformatf("failed station not learned after aging freed ways (%0d learns)",
                     host.op_count[OP_LEARN] - learns_before));
    end
    verify_keys(family, "learning after aging");

    // One applied update per record. The scan that was under way when aging stopped may still remove
    // entries, so the count is compared once the records read after the register read agree with it.
    for (int round = 0; round < 8; round++) begin
      host.reg_read(REG_UPDATES, updates);
      quiesce();
      changes = 0;
      for (int op = 1; op < 16; op++) begin
        if (op != OP_REPLAY && op != OP_EVICT) begin
          changes += host.op_count[op];
        end
      end
      if (int'(updates) == changes) begin
        break;
      end
    end
    $display("RUN new_stations UPDATES %0d, change records %0d", updates, changes);
    if (int'(updates) != changes) begin
      fail($sformatf("UPDATES reads %0d for %0d logged changes", updates, changes));
    end
    host.reconcile();

    // A step waits for the scan of the epoch before, which reads 256 buckets in idle slots of copy A. With
    // a lookup in 9 of every 10 cycles a scan takes at least 2,560 cycles, so the epoch may change at most
    // once over eight reads, however short the period.
    u_src.rate = 0.9;
    u_src.mode = 2;
    write_register(REG_AGING_PERIOD, 32'd100);
    write_register(REG_CONTROL, 32'h3);
    epoch_changes = 0;
    host.reg_read(REG_EPOCH, epoch);
    for (int i = 0; i < 8; i++) begin
      previous_epoch = epoch;
      host.reg_read(REG_EPOCH, epoch);
      epoch_changes += int'(epoch != previous_epoch);
    end
    write_register(REG_CONTROL, 32'h1);
    stop_traffic();
    quiesce();
    if (epoch_changes > 1) begin
      fail($sformatf("epoch changed %0d times in eight reads with aging period 100, faster than the scan", epoch_changes));
    end
  endtask

  // FILTER AND AGING
  // One bucket family is filled with static entries except two dynamic ones, at bank 0 way 6 and at the
  // last way of bank 3. Entry i of the family lands in bank i % 4 and way i / 4.
  task automatic test_filter_aging();
    logic [59:0] family [$];
    logic [59:0] failing [$];
    logic [59:0] probes [$];
    logic [59:0] aged [$];
    logic [59:0] checked [$];
    int expected_bank [$];
    int expected_way [$];
    response_t response;
    logic [15:0] first_stamp;
    logic [15:0] low_stamp;
    logic [15:0] high_stamp;
    int capacity;
    int bank;
    int way;
    int polls;
    int hits;
    int matched;
    logic [31:0] data;

    $display("RUN filter_aging ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h1);
    capacity = 4 * WAYS;

    // The family's buckets in banks 0 and 3 lie in the upper half, so the aging scan reaches them well after
    // each epoch step.
    family.push_back(random.key());
    while (bucket_of(family[0], 0) < 128 || bucket_of(family[0], 3) < 128) begin
      family[0] = random.key();
    end
    for (int i = 1; i < capacity + 8; i++) begin
      family.push_back(collider.member(family[0], i));
    end
    failing = family[capacity:capacity + 7];
    probes.push_back(fresh_base(family));
    probes.push_back(collider.member(probes[0], 1));

    // fill the candidate ways
    add_all(family[0:23], 0, 1'b1);
    add_all(family[24:24], 24, 1'b0);
    add_all(family[25:capacity - 2], 25, 1'b1);
    add_all(family[capacity - 1:capacity - 1], 11, 1'b0);
    quiesce();
    for (int i = 0; i < capacity; i++) begin
      if (!host.mirror.find(0, family[i], bank, way) || bank != i % 4 || way != i / 4) begin
        fail($sformatf("family entry %0d is not at bank %0d way %0d", i, i % 4, i / 4));
      end
    end
    verify_keys(family, "family filled");
    note("family filled");

    // Eight failed learns fill the filter, so the same eight learns again are dropped on entry and take
    // no stamp. The stamps of two adds around them show it.
    send_stations(failing, 1, 30);
    quiesce(800);
    if (host.op_count[OP_LEARN] != 0) begin
      fail($sformatf("%0d LEARN records for learns into full buckets", host.op_count[OP_LEARN]));
    end
    host.add(probes[0], 6'd7, 1'b1, response);
    first_stamp = response.stamp;
    send_stations(failing, 1, 30);
    quiesce(800);
    host.add(probes[1], 6'd8, 1'b1, response);
    if (response.stamp != first_stamp + 16'd1) begin
      fail($sformatf("learns of eight keys in the filter took %0d stamps", int'(response.stamp - first_stamp) - 1));
    end
    first_stamp = response.stamp;
    note("filter checked");

    // Two epoch steps with idle buses. The second scan then runs with the source bus busy in 31 of every
    // 32 cycles, so copy B searches first and decides each REMOVE.
    host.mirror.epochs_known = 0;
    write_register(REG_AGING_PERIOD, 32'd64);
    write_register(REG_CONTROL, 32'h3);
    polls = 0;
    data = '0;
    while (data[1:0] != 2'd2 && polls < 200) begin
      host.reg_read(REG_EPOCH, data);
      polls++;
    end
    u_src.traffic_learn = 0;
    u_src.credit = 0.0;
    u_src.rate = 31.0 / 32.0;
    u_src.mode = 2;
    polls = 0;
    while (host.removes.size() < 2 && polls < 40) begin
      cycles(1000);
      host.drain();
      polls++;
    end
    stop_traffic();
    write_register(REG_AGING_PERIOD, 32'd0);
    quiesce();
    note("aging stopped");

    // exactly the two dynamic entries go, with the next two stamps
    aged.push_back(family[24]);
    aged.push_back(family[capacity - 1]);
    expected_bank.push_back(0);
    expected_way.push_back(6);
    expected_bank.push_back(3);
    expected_way.push_back(WAYS - 1);
    if (host.removes.size() != 2) begin
      fail($sformatf("%0d REMOVE records for two expired entries", host.removes.size()));
    end
    low_stamp = 16'hFFFF;
    high_stamp = 16'h0000;
    foreach (host.removes[i]) begin
      if (host.removes[i].stamp < low_stamp) begin
        low_stamp = host.removes[i].stamp;
      end
      if (host.removes[i].stamp > high_stamp) begin
        high_stamp = host.removes[i].stamp;
      end
      matched = 0;
      foreach (aged[j]) begin
        if (host.removes[i].key == aged[j] && host.removes[i].bank == expected_bank[j] &&
            host.removes[i].way == expected_way[j] && host.removes[i].bucket == bucket_of(aged[j], expected_bank[j])) begin
          matched++;
        end
      end
      if (matched != 1) begin
        fail($sformatf("unexpected REMOVE: %s", record_text(host.removes[i])));
      end
    end
    if (host.removes.size() == 2 && (low_stamp != first_stamp + 16'd1 || high_stamp != first_stamp + 16'd2)) begin
      fail($sformatf("REMOVE stamps %0d and %0d after the add stamped %0d, expected the next two", low_stamp, high_stamp,
                     first_stamp));
    end
    compare_copies(aged, "expired entries", hits);
    if (hits != 0) begin
      fail($sformatf("%0d of 2 expired entries still hit", hits));
    end
    checked = family;
    foreach (probes[i]) begin
      checked.push_back(probes[i]);
    end
    verify_keys(checked, "after aging");

    // the epoch steps emptied the filter, so a failed key is learned into a freed way
    send_stations(failing[0:0], 1, 40);
    quiesce(800);
    if (host.op_count[OP_LEARN] != 1) begin
      fail($sformatf("%0d LEARN records for a key learned after epoch steps", host.op_count[OP_LEARN]));
    end
    checked.push_back(failing[0]);
    verify_keys(checked, "learned after the filter was emptied");
    host.reconcile();
  endtask

  // ECC IN EVERY WAY
  // One bucket family fills all 64 candidate ways. Entry i lands in bank i % 4 and way i / 4 and is written
  // with a single error at stored bit (7 i + 79) mod 94 in copy i % 2. The positions differ for every
  // entry and include the static bit and check bit 7. All entries are static except entry 56, at bank 0
  // way 14, which later ages in its full buckets.
  localparam int AGED_INDEX = 56;

  task automatic test_ecc_ways();
    logic [59:0] family [$];
    logic [59:0] row [$];
    response_t response;
    logic [31:0] epoch;
    int capacity;
    int index;
    int purges_before;
    int polls;
    int found_bank;
    int found_way;

    $display("RUN ecc_ways ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h0);
    capacity = 4 * WAYS;

    // The family's bank 0 bucket lies in the upper part, so that the aging scan reaches it late.
    family.push_back(random.key());
    while (bucket_of(family[0], 0) < 160) begin
      family[0] = random.key();
    end
    for (int i = 1; i < capacity + 2; i++) begin
      family.push_back(collider.member(family[0], i));
    end

    // Each row of ways is read back before the next one is written. A write of one way rewrites the other
    // ways of its SRAMs from the hold register, so a later write could hide a fault in an earlier way.
    // Adds of absent keys miss at search, so only the lookups count corrected errors, one per key.
    expect_register(REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED before the family");
    for (int way = 0; way < WAYS; way++) begin
      row.delete();
      for (int bank = 0; bank < 4; bank++) begin
        index = 4 * way + bank;
        inject(index % 2, 1, (7 * index + 79) % 94, 0);
        host.add(family[index], 6'(index % 52), 1'(index != AGED_INDEX), response);
        if (response.status != STATUS_OK || response.bank != 2'(bank) || response.way != 4'(way)) begin
          fail($sformatf("ADD %0d answered status %0d bank %0d way %0d", index, response.status, response.bank,
                         response.way));
        end
        row.push_back(family[index]);
      end
      verify_keys(row, $sformatf("single errors in way %0d", way));
      expect_register(REG_ECC_CORRECTED, 32'd4, $sformatf("ECC_CORRECTED after the lookups of way %0d", way));
    end
    verify_keys(family[0:capacity - 1], "single errors in every way");
    expect_register(REG_ECC_CORRECTED, 32'(capacity), "ECC_CORRECTED after the lookups of every way");
    host.reconcile();
    note("single errors checked");

    // An add of a present key counts the corrected error that its search finds, in either copy, and
    // rewrites the entry clean.
    for (int i = 2; i < 4; i++) begin
      host.add(family[i], 6'(i % 52), 1'b1, response);
      if (response.status != STATUS_OK || response.bank != 2'(i) || response.way != 4'd0) begin
        fail($sformatf("ADD over entry %0d answered status %0d bank %0d way %0d", i, response.status, response.bank,
                       response.way));
      end
      expect_register(REG_ECC_CORRECTED, 32'd1, $sformatf("ECC_CORRECTED after the search of entry %0d", i));
    end
    verify_keys(family[0:3], "entries rewritten clean");
    expect_register(REG_ECC_CORRECTED, 32'd2, "ECC_CORRECTED after the rewritten entries");

    // Way 15 of bank 0 becomes uncorrectable in copy A. Lookups would purge it, so none are made until the
    // aging below has used it.
    inject(0, 2, 85, 91);
    host.add(family[60], 6'(60 % 52), 1'b1, response);
    if (response.status != STATUS_OK || response.bank != 2'd0 || response.way != 4'd15) begin
      fail($sformatf("ADD placing the bad way answered status %0d bank %0d way %0d", response.status, response.bank,
                     response.way));
    end
    quiesce();
    if (!host.mirror.is_bad(0, 0, bucket_of(family[0], 0), 15)) begin
      fail("double error not placed in copy A bank 0 way 15");
    end
    expect_register(REG_EPOCH, 32'd0, "EPOCH before aging");

    // Entry 56 expires at epoch 2. The REMOVE raised by that scan meets the bad way in its bucket and is
    // turned into a PURGE of way 15, so the entry stays and is three epochs old after the next step.
    host.mirror.epochs_known = 0;
    purges_before = host.purges.size();
    write_register(REG_AGING_PERIOD, 32'd6000);
    write_register(REG_CONTROL, 32'h2);
    polls = 0;
    while (host.purges.size() == purges_before && polls < 150) begin
      host.serve(200);
      polls++;
    end
    if (host.purges.size() != purges_before + 1) begin
      fail($sformatf("%0d PURGE records while entry %0d expired beside a bad way", host.purges.size() - purges_before,
                     AGED_INDEX));
    end else if (host.purges[purges_before].bank != 2'd0 || host.purges[purges_before].way != 4'd15 ||
                 host.purges[purges_before].bucket != bucket_of(family[0], 0)) begin
      fail($sformatf("expiry beside the bad way purged %s", record_text(host.purges[purges_before])));
    end
    if (host.removes.size() != 0) begin
      fail($sformatf("REMOVE of an entry whose bucket holds a bad way: %s", record_text(host.removes[0])));
    end

    // The purged way is the only free one of the 64, and the next add takes it.
    host.add(family[capacity], 6'd40, 1'b1, response);
    if (response.status != STATUS_OK || response.bank != 2'd0 || response.way != 4'd15) begin
      fail($sformatf("ADD into the purged way answered status %0d bank %0d way %0d", response.status, response.bank,
                     response.way));
    end

    // At epoch 3 the only dynamic entry is the oldest possible, and an add evicts it.
    epoch = '0;
    polls = 0;
    while (epoch != 32'd3 && polls < 100) begin
      host.reg_read(REG_EPOCH, epoch);
      polls++;
    end
    if (epoch != 32'd3) begin
      fail($sformatf("EPOCH reads %0d, not 3, after three aging periods", epoch));
    end
    host.add(family[capacity + 1], 6'd41, 1'b1, response);
    if (response.status != STATUS_OK || response.bank != 2'd0 || response.way != 4'(AGED_INDEX / 4)) begin
      fail($sformatf("ADD into full buckets answered status %0d bank %0d way %0d, expected eviction of bank 0 way %0d",
                     response.status, response.bank, response.way, AGED_INDEX / 4));
    end
    write_register(REG_AGING_PERIOD, 32'd0);
    write_register(REG_CONTROL, 32'h0);
    quiesce();
    if (host.op_count[OP_EVICT] != 1 || host.removes.size() != 0) begin
      fail($sformatf("%0d EVICT and %0d REMOVE records, expected one EVICT of entry %0d", host.op_count[OP_EVICT],
                     host.removes.size(), AGED_INDEX));
    end
    verify_keys(family, "after the eviction at age 3");
    note("aging beside a bad way checked");

    // Way 15 of bank 1 becomes uncorrectable in copy B. A lookup of the family reports it on the destination
    // bus and purges it, and a learn from the source bus then takes that way, the only free one.
    inject(1, 2, 0, 93);
    host.add(family[61], 6'(61 % 52), 1'b1, response);
    quiesce();
    verify_keys(family[0:0], "bad way 15 in copy B");
    quiesce();
    if (host.purges.size() != purges_before + 2 || host.purges[purges_before + 1].bank != 2'd1 ||
        host.purges[purges_before + 1].way != 4'd15) begin
      fail("lookups beside bad way 15 of bank 1 purged no way or another one");
    end
    write_register(REG_CONTROL, 32'h1);
    send_stations(family[AGED_INDEX:AGED_INDEX], 1, 50);
    quiesce();
    write_register(REG_CONTROL, 32'h0);
    if (!host.mirror.find(0, family[AGED_INDEX], found_bank, found_way) || found_bank != 1 || found_way != 15) begin
      fail("evicted station not learned into the purged way 15 of bank 1");
    end
    verify_keys(family, "after the learn into way 15");
    host.reconcile();
  endtask

  // ISSUE ORDER
  // Sends host adds while every source cycle carries a lookup, so copy A has no idle slot and nothing
  // retires. The adds pile up as pending and queued entries, and once the lookups stop their stamps show the
  // order in which the queue issued them. Offsets are counted from the first add's stamp.
  task automatic adds_in_order(logic [59:0] keys [$], int offset [$], string what);
    logic [7:0] tags [$];
    logic [127:0] word;
    response_t response;
    logic [15:0] base;
    int outcome;

    u_src.traffic_learn = 0;
    u_src.mode = 1;
    cycles(LATENCY + 4);
    foreach (keys[i]) begin
      word = command_word(CMD_ADD, host.new_tag(), 1'b0, 6'(i + 1), 12'd0, 8'd0, keys[i]);
      host.issue(word, outcome);
      if (outcome != 0) begin
        fail($sformatf("%s: add %0d not accepted (outcome %0d)", what, i, outcome));
      end
      tags.push_back(word[123:116]);
    end
    cycles(200);
    u_src.stop();

    foreach (tags[i]) begin
      host.wait_response(tags[i], response, outcome);
      if (outcome != 0 || response.status != STATUS_OK) begin
        fail($sformatf("%s: add %0d answered outcome %0d status %0d", what, i, outcome, response.status));
      end
      if (i == 0) begin
        base = response.stamp;
      end else if (response.stamp != base + 16'(offset[i])) begin
        fail($sformatf("%s: add %0d stamped %0d, expected %0d", what, i, int'(response.stamp - base), offset[i]));
      end
    end
    quiesce();
    verify_keys(keys, what);
  endtask

  task automatic test_issue_order();
    logic [59:0] first;
    logic [59:0] second;
    logic [59:0] keys [$];
    logic [59:0] avoid [$];
    logic [59:0] near [$];
    logic [59:0] used [$];
    int offset [$];

    $display("RUN issue_order ring_ns %0.3f", ring_ns);
    start_up();
    write_register(REG_CONTROL, 32'h0);

    // One add stays pending and blocks the next eight, which share one of its buckets in bank 0 (one add),
    // bank 1 (one add) and bank 2 (six adds). An add sharing nothing issues at once. The last add shares only
    // its bank 3 bucket with the second add, so it waits for that one.
    first = random.key();
    keys.push_back(first);
    offset.push_back(0);
    keys.push_back(sharing_one(first, 0, avoid));
    offset.push_back(2);
    avoid.push_back(keys[1]);
    keys.push_back(sharing_one(first, 1, avoid));
    offset.push_back(3);
    avoid.push_back(keys[2]);
    for (int i = 0; i < 6; i++) begin
      keys.push_back(sharing_one(first, 2, avoid));
      offset.push_back(i == 0 ? 4 : 5 + i);
      near.push_back(keys[keys.size() - 1]);
    end
    foreach (near[i]) begin
      avoid.push_back(near[i]);
    end
    avoid.push_back(first);
    keys.push_back(fresh_base(avoid));
    offset.push_back(1);
    avoid.delete(0);
    avoid.push_back(keys[keys.size() - 1]);
    keys.push_back(sharing_one(keys[1], 3, avoid));
    offset.push_back(5);
    adds_in_order(keys, offset, "adds behind one pending add");
    used = keys;

    // Two pending adds, the first and the second. Behind them wait an add sharing the first one's bank 0
    // bucket, seven adds sharing the second one's bucket in bank 0 (one), bank 1 (one) and bank 2 (five), and
    // last an add sharing the first one's bank 1 bucket. When the first add retires, the two that shared its
    // buckets issue and the queue shifts. The adds behind the second add must then issue oldest first as soon
    // as it retires.
    keys.delete();
    offset.delete();
    avoid.delete();
    near.delete();
    first = fresh_base(used);
    used.push_back(first);
    second = fresh_base(used);
    keys.push_back(first);
    offset.push_back(0);
    keys.push_back(second);
    offset.push_back(1);
    avoid.push_back(second);
    keys.push_back(sharing_one(first, 0, avoid));
    offset.push_back(2);
    avoid.push_back(keys[2]);
    avoid.push_back(sharing_one(first, 1, avoid));
    avoid.push_back(first);
    avoid.delete(0);
    keys.push_back(sharing_one(second, 0, avoid));
    offset.push_back(4);
    avoid.push_back(keys[3]);
    keys.push_back(sharing_one(second, 1, avoid));
    offset.push_back(5);
    avoid.push_back(keys[4]);
    for (int i = 0; i < 5; i++) begin
      keys.push_back(sharing_one(second, 2, avoid));
      offset.push_back(6 + i);
    end
    keys.push_back(avoid[1]);
    offset.push_back(3);
    adds_in_order(keys, offset, "adds behind two pending adds");
    host.reconcile();
  endtask

  // RESTART NOTICE
  task automatic core_reset_pulse(output int length);
    length = 16 + random.below(11);
    @(posedge clk);
    #(period_ns * 0.37) rst_n = 1'b0;
    cycles(length);
    #(period_ns * 0.25) rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(output int length);
    length = 16 + random.below(11);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    #(ring_ns * 0.2) ring_rst_n = 1'b1;
  endtask

  // Each case ends with no host access between the core reset and the first STATUS read, which must show
  // STATUS[4] whether or not the ring reset dropped the RESTARTED response.
  task automatic test_restart_notice();
    string what;
    logic [31:0] data;
    bit lost;
    int core_length;
    int ring_length;
    int restarted_before;
    realtime rise_time;
    realtime offset_ns;
    realtime response_ns;

    $display("RUN restart_notice ring_ns %0.3f", ring_ns);
    start_up();

    // ring reset alone
    host.read_status(data, lost);
    ring_reset_pulse(ring_length);
    ring_cycles(RING_GRACE + 8);
    host.read_status(data, lost);
    if (lost || data[4] || !data[0]) begin
      fail($sformatf("STATUS reads %h after a ring reset alone, lost %0d", data, lost));
    end
    host.drain();

    // A core reset alone times the RESTARTED response from the rise of rst_n to STATUS[2]. The last case
    // places its ring reset 10 to 13 ring cycles later, by which time the response is in the response FIFO.
    restarted_before = host.restarted;
    core_reset_pulse(core_length);
    rise_time = $realtime;
    data = '0;
    while (!data[2] && $realtime - rise_time < 2000.0) begin
      host.read_status(data, lost);
    end
    response_ns = $realtime - rise_time;
    host.drain();
    if (!data[2] || host.restarted != restarted_before + 1) begin
      fail($sformatf("%0d RESTARTED responses after a core reset alone, STATUS %h", host.restarted - restarted_before,
                     data));
    end
    $display("RUN restart_notice RESTARTED response waiting by %0.1f ns after rst_n rose", response_ns);

    for (int index = 0; index < 3; index++) begin
      write_register(REG_AGING_PERIOD, 32'h5000 + 32'(index));
      host.read_status(data, lost);
      restarted_before = host.restarted;

      // core reset, then a ring reset before any host access
      core_reset_pulse(core_length);
      rise_time = $realtime;
      case (index)
        0: begin
          what = "early";
          #(period_ns * (0.5 + real'(random.below(6))));
        end
        1: begin
          what = "during the clear";
          #(20.0 + real'(random.below(1101)) / 10.0);
        end
        default: begin
          what = "after RESTARTED was queued";
          #(response_ns + ring_ns * (10.0 + real'(random.below(31)) / 10.0));
        end
      endcase
      offset_ns = $realtime - rise_time;
      ring_reset_pulse(ring_length);
      $display("RUN restart_notice %s: core reset %0d cycles, ring reset %0d ring cycles from %0.1f ns after rst_n rose",
               what, core_length, ring_length, offset_ns);

      // first and second STATUS reads
      while (ring_if.core_window) begin
        cycles(1);
      end
      cycles(200 + random.below(200));
      ring_cycles(RING_GRACE + 8);
      host.read_status(data, lost);
      if (lost || !data[4] || !data[0]) begin
        fail($sformatf("%s ring reset: first STATUS read after the core reset gives %h, lost %0d", what,
                       data, lost));
      end
      host.read_status(data, lost);
      if (lost || data[4]) begin
        fail($sformatf("%s ring reset: second STATUS read gives %h, lost %0d", what, data, lost));
      end

      // the host works again
      host.drain();
      $display("RUN restart_notice %s: %0d RESTARTED responses", what, host.restarted - restarted_before);
      expect_register(REG_AGING_PERIOD, AGING_PERIOD_RESET, "AGING_PERIOD after the core reset");
    end
  endtask

  // AGING STEPS
  // Sends REG_READs of EPOCH 40 to 75 cycles apart and collects the answers once all are sent. The response
  // FIFO holds 8 words, so a batch stays below that.
  task automatic read_epochs(int count, ref logic [31:0] values [$], ref longint issued [$]);
    logic [127:0] word;
    logic [7:0] tags [$];
    response_t response;
    int outcome;
    longint next_cycle;

    next_cycle = u_src.cycle;
    for (int i = 0; i < count; i++) begin
      while (u_src.cycle < next_cycle) begin
        cycles(1);
      end
      next_cycle = u_src.cycle + 40 + random.below(36);
      word = command_word(CMD_REG_READ, host.new_tag(), 1'b0, 6'd0, 12'd0, REG_EPOCH, 60'd0);
      host.issue(word, outcome);
      if (outcome != 0) begin
        fail($sformatf("REG_READ of EPOCH not accepted (outcome %0d)", outcome));
        continue;
      end
      tags.push_back(word[123:116]);
      issued.push_back(u_src.cycle);
    end
    foreach (tags[i]) begin
      host.wait_response(tags[i], response, outcome);
      if (outcome != 0 || response.status != STATUS_OK) begin
        fail($sformatf("REG_READ of EPOCH answered outcome %0d status %0d", outcome, response.status));
      end
      values.push_back(response.data);
    end
  endtask

  // A step waits for the scan that the step before started, and each bucket of a scan waits at least
  // BANK_LATENCY cycles for its summary, so two steps are more than SCAN_CYCLES apart. A step lies between
  // the read that last showed the old epoch and the read that first showed the new one.
  localparam int SCAN_CYCLES = 256 * fdb_pkg::BANK_LATENCY;

  task automatic check_epoch_steps(int period, int wanted);
    logic [31:0] values [$];
    longint issued [$];
    logic [31:0] previous;
    longint previous_cycle;
    longint first_cycle;
    longint step_after;
    int steps;
    int batches;
    bit broken;

    write_register(REG_AGING_PERIOD, 32'(period));
    host.reg_read(REG_EPOCH, previous);
    first_cycle = u_src.cycle;
    previous_cycle = first_cycle;
    step_after = -1;
    steps = 0;
    batches = 0;
    broken = 0;
    while (steps < wanted && batches < 10 * wanted && !broken) begin
      values.delete();
      issued.delete();
      read_epochs(6, values, issued);
      foreach (values[i]) begin
        if (broken) begin
          break;
        end
        if (values[i][31:2] != 0 || 2'(values[i] - previous) > 2'd1) begin
          fail($sformatf("EPOCH reads %0d at cycle %0d after %0d at cycle %0d, AGING_PERIOD %0d", values[i],
                         issued[i], previous, previous_cycle, period));
          broken = 1;
        end else if (values[i] != previous) begin
          if (step_after >= 0 && issued[i] - step_after <= SCAN_CYCLES) begin
            fail($sformatf("EPOCH steps to %0d by cycle %0d, and the step before came after cycle %0d", values[i],
                           issued[i], step_after));
            broken = 1;
          end
          step_after = previous_cycle;
          steps++;
        end
        previous = values[i];
        previous_cycle = issued[i];
      end
      batches++;
    end
    $display("RUN aging_step AGING_PERIOD %0d: %0d steps in %0d cycles", period, steps, previous_cycle - first_cycle);
    if (!broken && steps < wanted) begin
      fail($sformatf("%0d epoch steps in %0d cycles with AGING_PERIOD %0d", steps, previous_cycle - first_cycle, period));
    end
  endtask

  task automatic test_aging_step();
    $display("RUN aging_step ring_ns %0.3f", ring_ns);
    start_up();
    host.mirror.epochs_known = 0;
    write_register(REG_CONTROL, 32'h3);
    check_epoch_steps(1, 4);
    check_epoch_steps(2, 2);
    write_register(REG_AGING_PERIOD, 32'd0);
    expect_register(REG_CONTROL, 32'h3, "CONTROL");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = arg_int("seed", 1);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    if (!$value$plusargs("ring_ns=%f", ring_ns)) begin
      // Only the workload and the restart notice apply the 5 ns ring period. The other runs are bound by ring
      // traffic, and a ring clock equal to the core clock shares its edges, so the simulator evaluates no extra
      // time steps. The restart notice times its ring resets against the reset handshake, which is paced by
      // the ring clock.
      ring_ns = test_name == "workload" || test_name == "restart_notice" ? 5.0 : period_ns;
    end
    // One run may chain several tests, named with commas between them.
    split_names(test_name, test_names);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 0.0;
      foreach (test_names[i]) begin
        case (test_names[i])
          "log_overflow": watchdog_us += 200.0;
          "replay_search": watchdog_us += 160.0;
          "host_race", "full_bucket", "filter_aging": watchdog_us += 80.0;
          default: watchdog_us += 60.0;
        endcase
      end
    end
    random = new(seed);
    collider = new();
    host = new(ring_if);
    u_src.random = new(seed * 3 + 1);
    u_dst.random = new(seed * 3 + 2);
    $display("RUN test %s seed %0d period_ns %0.3f ring_ns %0.3f", test_name, seed, period_ns, ring_ns);
    self_check();
    start_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.1f us", watchdog_us));
        finish_run();
      end
    join_none
    foreach (test_names[i]) begin
      run_test(test_names[i]);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "host_race": test_host_race();
      "log_overflow": test_log_overflow();
      "replay_search": test_replay_search();
      "ecc": test_ecc();
      "full_bucket": test_full_bucket();
      "new_stations": test_new_stations();
      "filter_aging": test_filter_aging();
      "issue_order": test_issue_order();
      "ecc_ways": test_ecc_ways();
      "restart_notice": test_restart_notice();
      "aging_step": test_aging_step();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_names(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // The bench checks its own hash kernel and code before it judges the design with them.
  function automatic void self_check();
    logic [59:0] key;
    logic [59:0] other;
    logic [93:0] word;
    logic [85:0] data;
    logic [85:0] corrected;
    int status;
    if (collider.kernel.size() < 28) begin
      fail($sformatf("hash kernel has only %0d vectors", collider.kernel.size()));
    end
    key = random.key();
    for (int i = 1; i < 70; i++) begin
      other = collider.member(key, i);
      if (other == key || all_buckets(other) != all_buckets(key)) begin
        fail($sformatf("kernel member %0d does not share the buckets", i));
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (bucket_of(key, b) != fdb_pkg::bucket_hash(key, b)) begin
        fail("bench hash differs from the package hash");
      end
    end
    data = 86'({random.next(), random.next(), random.next()});
    word = encode(data);
    if (decode(word, corrected) != ECC_CLEAN || ^word != 1'b0) begin
      fail("code word does not decode clean");
    end
    for (int i = 0; i < 94; i++) begin
      word = encode(data);
      word[i] = ~word[i];
      status = decode(word, corrected);
      if (status != ECC_CORRECTED || corrected != data) begin
        fail($sformatf("single error at %0d not corrected", i));
      end
      word[(i + 37) % 94] = ~word[(i + 37) % 94];
      if (decode(word, corrected) != ECC_UNCORRECTABLE) begin
        fail($sformatf("double error at %0d and %0d not detected", i, (i + 37) % 94));
      end
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + ring_if.errors + host.errors + host.mirror.errors + u_src.errors + u_dst.errors;
    $display("RUN done at %0.3f us: src %0d requests %0d results, dst %0d requests %0d results, %0d records, %0d commands",
             $realtime / 1000.0, u_src.requests, u_src.results, u_dst.requests, u_dst.results, host.records_seen,
             host.command_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

endmodule
