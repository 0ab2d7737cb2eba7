// Self-checking top-level testbench of smap, one scenario group per +test

module smap_tb;

  `include "smap_env.svh"

  string test = "workload";
  logic [31:0] tables_to_check [3] = '{32'h00a, 32'h00b, 32'h028};
  logic [7:0] register_indices [23] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B,
                                        8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h18, 8'h19, 8'h3F, 8'hFF};

  task automatic wait_first_subframe(input int limit);
    longint count_before;
    int waited;
    count_before = subframes_checked;
    waited = 0;
    while (subframes_checked == count_before) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no subframe within %0d cycles of RUN and a frame start", limit));
        return;
      end
    end
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frame_edges.size() + count;
    while (frame_edges.size() < target) begin
      @(negedge clk);
    end
    wait_cycles(OUTPUT_DELAY + 4);
  endtask

  task automatic start_issue(input int setting, input logic [23:0] rate, input logic [23:0] init_credit, input int period);
    configure(setting, rate, init_credit);
    cfg_write(REG_CONTROL, 32'h1);
    frame_period = period;
    frame_countdown = 4;
    wait_first_subframe(period + 60);
  endtask

  // Only the offsets and lattice bits of the row, on top of the TABLE_DATA words written last
  task automatic load_variant(input int row, input bit coding_z4, input bit shaping_z4, input logic [15:0] offsets);
    cfg_write(REG_TABLE_DATA0 + 5, {14'b0, shaping_z4, coding_z4, offsets});
    cfg_write(REG_TABLE_CMD, 32'h100 | row);
  endtask

  task automatic check_all_registers();
    foreach (register_indices[i]) begin
      cfg_check(register_indices[i]);
    end
  endtask

  // Sustained flow over a window, for throughput and power
  task automatic test_workload();
    longint valid_start;
    realtime time_start;
    int window;
    real gbaud;
    scenario = "workload: setup";
    load_setting(3);
    start_issue(3, 24'h9d89d8, 24'h123456, 700);
    wait_cycles(40);
    scenario = "workload: sustained flow";
    window = 2400;
    require_valid = 1;
    valid_start = valid_cycles;
    time_start = $realtime;
    wait_cycles(window);
    require_valid = 0;
    gbaud = real'(LANES) * real'(valid_cycles - valid_start) / real'(window) * 1.0625;
    $display("FIGURE gbaud %0.3f", gbaud);
    $display("FIGURE peak_gbaud %0.3f", real'(LANES) * 1.0625);
    $display("FIGURE workload_start_ns %0.1f", time_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    settle();
  endtask

  // Rate 0, all 13-bit, alternating modes, 8Z4 shaping and swapped coding lattices
  task automatic test_rates();
    scenario = "rates: setup";
    load_row(0, random_row(seed * 977, 1'b0, 1'b0));
    load_row(1, random_row(seed * 977 + 1, 1'b1, 1'b0));
    load_variant(2, 1'b0, 1'b1, 16'h3c5a);
    load_variant(3, 1'b1, 1'b1, 16'h9e27);
    load_variant(4, 1'b1, 1'b0, 16'h0f81);
    load_variant(5, 1'b0, 1'b0, 16'hd46b);

    scenario = "rates: rate 0";
    start_issue(0, 24'h000000, 24'h000000, 320);
    wait_cycles(30);
    require_valid = 1;
    wait_cycles(300);

    scenario = "rates: all 13-bit";
    configure(0, 24'hffffff, 24'hffffff);
    wait_frames(1);
    wait_cycles(300);

    scenario = "rates: alternating, 8Z4 shaping";
    configure(1, 24'h800000, 24'h000000);
    wait_frames(1);
    wait_cycles(300);

    scenario = "rates: swapped coding lattices";
    configure(2, 24'h555555, 24'h2aaaaa);
    wait_frames(1);
    wait_cycles(300);

    scenario = "rates: alternating from a 13-bit subframe";
    configure(0, 24'h800000, 24'h800000);
    wait_frames(1);
    wait_cycles(200);

    // Every bit of the initial credit and rate decides the first subframe of these frames
    scenario = "rates: carry on the first subframe only";
    configure(1, 24'h000001, 24'hffffff);
    wait_frames(2);

    scenario = "rates: carry from the second subframe on";
    configure(1, 24'hffffff, 24'h000000);
    wait_frames(2);
    require_valid = 0;
    settle();
  endtask

  // Counting stretch of w-bit groups, aligned to the lane groups, then each setting for a whole frame
  task automatic sweep_settings(input int width);
    longint first_beat;
    longint base;
    first_beat = beats_sent + 1;
    base = first_beat * ROW_BITS;
    base += ((reference.pointer - base) % width + width) % width;
    stream.start_sweep(fec_epoch, first_beat, base, width);
    wait_cycles(150);
    for (int setting = 0; setting < 4; setting++) begin
      scenario = $sformatf("lanes: every %0d-bit group with setting %0d", width, setting);
      cfg_write(REG_SETTING, setting);
      cfg_write(REG_COMMIT, 32'h1);
      wait_frames(2);
    end
  endtask

  // Every bit group through every lane position on each pair of lattices; a frame holds 130
  // subframes, more than the 114 that a counting stretch of 8,192 groups needs
  task automatic test_lanes();
    scenario = "lanes: setup";
    for (int setting = 0; setting < 4; setting++) begin
      load_row(2 * setting, random_row(seed * 389 + 2 * setting, setting[1], setting[0]));
      load_row(2 * setting + 1, random_row(seed * 389 + 2 * setting + 1, setting[1], setting[0]));
    end
    start_issue(0, 24'hffffff, 24'hffffff, 130);
    sweep_settings(13);

    scenario = "lanes: 12-bit subframes";
    configure(0, 24'h000000, 24'h000000);
    wait_frames(1);
    sweep_settings(12);
    if (lane_inputs_seen != 6 * 8192) begin
      fail($sformatf("%0d of %0d lane inputs checked", lane_inputs_seen, 6 * 8192));
    end
    settle();
  endtask

  // Stalls for FEC data from a drained buffer, then back-pressure and starvation
  task automatic test_starve();
    int targets [6] = '{200, 600, 1000, 200, 600, 1000};
    int gaps [6] = '{20, 60, 100, 100, 20, 60};
    int offset;
    scenario = "starve: setup";
    load_setting(4);
    configure(4, 24'h9d89d8, 24'h3c3c3c);
    cfg_write(REG_CONTROL, 32'h1);
    pulse_frame();
    wait_first_subframe(60);
    fec_limit = beats_sent;
    wait_drained(400);

    foreach (targets[i]) begin
      scenario = $sformatf("starve: gap of %0d cycles near pointer %0d", gaps[i], targets[i]);
      stall_at(targets[i], gaps[i], offset);
      $display("stall %0d: subframe at bit %0d of its row waited %0d cycles", i, offset, gaps[i]);
    end

    // With no subframe at the frame start, the credit is loaded from the initial credit alone
    scenario = "starve: frame start while stalled";
    configure(4, 24'h000001, 24'hffffff);
    fec_limit = beats_sent + 3;
    wait_drained(400);
    pulse_frame();
    wait_cycles(20);
    fec_limit = -1;
    wait_cycles(40);

    scenario = "starve: two frame starts with no subframe between";
    configure(4, 24'hffffff, 24'h000000);
    fec_limit = beats_sent + 2;
    wait_drained(400);
    pulse_frame();
    wait_cycles(3);
    pulse_frame();
    wait_cycles(20);
    fec_limit = -1;
    wait_cycles(40);

    scenario = "starve: frame starts on consecutive cycles in flow";
    configure(4, 24'h9d89d8, 24'h3c3c3c);
    frame_request = 2;
    wait_cycles(40);

    scenario = "starve: random back-pressure";
    frame_period = 170;
    frame_countdown = 30;
    fec_percent = 70;
    wait_cycles(700);

    scenario = "starve: starvation";
    fec_percent = 25;
    wait_cycles(500);

    scenario = "starve: catch-up";
    fec_percent = 100;
    frame_period = 0;
    wait_cycles(100);
    fec_limit = beats_sent;
    wait_drained(400);
    fec_limit = -1;
    settle();
  endtask

  // Table commands during traffic are refused and cost no issue slot
  task automatic test_table_busy();
    scenario = "table_busy: setup";
    load_setting(5);
    load_row(40, random_row(seed * 31 + 40, 1'b1, 1'b0));
    start_issue(5, 24'h400000, 24'h000000, 512);
    wait_cycles(20);
    require_valid = 1;

    for (int round = 0; round < 2; round++) begin
      scenario = $sformatf("table_busy: commands during traffic, round %0d", round);
      for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
        cfg_write(REG_TABLE_DATA0 + word, next_random());
      end
      cfg_write(REG_TABLE_CMD, 32'h100 | 10);
      cfg_check(REG_STATUS);
      cfg_check(REG_TABLE_CMD);
      cfg_write(REG_TABLE_CMD, 32'h000 | 11);
      for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
        cfg_check(REG_TABLE_DATA0 + word);
      end
      cfg_write(REG_TABLE_CMD, 32'h100 | 40);
      cfg_write(REG_STATUS, 32'h1 << STATUS_TABLE_BUSY);
      cfg_check(REG_STATUS);
      cfg_write(REG_TABLE_CMD, 32'h000 | 10);
      cfg_check(REG_STATUS);
      cfg_write(REG_STATUS, 32'h1 << STATUS_TABLE_BUSY);
    end
    wait_frames(1);
    require_valid = 0;

    scenario = "table_busy: RUN set, waiting for a frame start";
    frame_period = 0;
    cfg_write(REG_CONTROL, 32'h0);
    settle();
    cfg_write(REG_CONTROL, 32'h1);
    cfg_write(REG_TABLE_CMD, 32'h100 | 40);
    cfg_check(REG_STATUS);
    cfg_write(REG_CONTROL, 32'h0);

    scenario = "table_busy: rows read back while stopped";
    cfg_check(REG_STATUS);
    foreach (tables_to_check[i]) begin
      cfg_write(REG_TABLE_CMD, tables_to_check[i]);
      for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
        cfg_check(REG_TABLE_DATA0 + word);
      end
    end
    cfg_check(REG_TABLE_CMD);

    scenario = "table_busy: write while stopped";
    for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
      cfg_write(REG_TABLE_DATA0 + word, next_random());
    end
    cfg_write(REG_TABLE_CMD, 32'h100 | 40);
    cfg_write(REG_TABLE_DATA0, 32'h0);
    cfg_write(REG_TABLE_CMD, 32'h000 | 40);
    for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
      cfg_check(REG_TABLE_DATA0 + word);
    end
    cfg_write(REG_STATUS, 32'h1 << STATUS_TABLE_BUSY);
    cfg_check(REG_STATUS);
    settle();
  endtask

  // Core reset alone in traffic, and a reset shorter than a clock period
  task automatic test_core_reset();
    scenario = "core_reset: setup";
    load_setting(6);
    cfg_write(REG_RATE, 32'hffff_ffff);
    cfg_write(REG_INIT_CREDIT, 32'hffff_ffff);
    cfg_write(REG_SETTING, 32'hffff_ffff);
    cfg_write(8'h03, 32'hffff_ffff);
    cfg_write(8'h19, 32'hffff_ffff);
    cfg_write(REG_TABLE_DATA0 + 5, 32'hffff_ffff);
    cfg_check(REG_RATE);
    cfg_check(REG_SETTING);
    cfg_check(8'h03);
    cfg_check(8'h19);
    cfg_check(REG_TABLE_DATA0 + 5);
    start_issue(6, 24'h6a5f3c, 24'h0f0f0f, 400);
    wait_cycles(120);

    scenario = "core_reset: rst_n in mid-cycle with fec_valid high";
    core_reset_pulse(20 * period_ns, 0.23);

    scenario = "core_reset: every register after the reset";
    check_all_registers();

    scenario = "core_reset: restart";
    configure(6, 24'h6a5f3c, 24'h0f0f0f);
    cfg_write(REG_CONTROL, 32'h1);
    wait_first_subframe(460);
    wait_cycles(150);

    scenario = "core_reset: pulse shorter than a clock period";
    core_reset_pulse(0.6, 0.25);
    cfg_check(REG_CONTROL);
    cfg_check(REG_ACTIVE_RATE);
    cfg_check(REG_STATUS);
    configure(6, 24'h1c2d3e, 24'h000000);
    cfg_write(REG_CONTROL, 32'h1);
    wait_first_subframe(460);
    wait_cycles(100);

    // The outputs hold the last subframe here, and the reset must still clear them
    scenario = "core_reset: reset in a stall for FEC data";
    fec_limit = beats_sent;
    wait_drained(400);
    wait_cycles(10);
    core_reset_pulse(6 * period_ns, 0.4);
    fec_limit = -1;
    configure(6, 24'h6a5f3c, 24'h0f0f0f);
    cfg_write(REG_CONTROL, 32'h1);
    wait_first_subframe(460);
    wait_cycles(60);

    scenario = "core_reset: reset while stopped";
    cfg_write(REG_CONTROL, 32'h0);
    wait_cycles(20);
    core_reset_pulse(6 * period_ns, 0.4);
    cfg_check(REG_STATUS);
    settle();
  endtask

  // Core resets seen from the register port
  task automatic test_core_reset_port();
    table_row_t old_row;
    table_row_t new_row;
    logic [31:0] word0;
    logic [31:0] word5;
    transfer_t result;
    real reset_delays [2] = '{3.0, 9.0};
    real pulse_delays [4] = '{2.0, 6.0, 11.0, 17.0};
    bit passed;
    logic [31:0] value;

    scenario = "core_reset_port: setup";
    old_row = random_row(seed * 53 + 20, 1'b0, 1'b0);
    load_row(20, old_row);

    foreach (reset_delays[i]) begin
      scenario = $sformatf("core_reset_port: core reset %0.1f ns into a TABLE_CMD write", reset_delays[i]);
      new_row = old_row;
      new_row[31:0] = next_random();
      new_row[177:160] = next_random();
      cfg_write(REG_TABLE_DATA0, new_row[31:0]);
      cfg_write(REG_TABLE_DATA0 + 5, {14'b0, new_row[177:160]});
      fork
        cfg_transfer(1'b1, REG_TABLE_CMD, 32'h100 | 20, 1'b0, 1'b1, result);
        begin
          @(negedge cfg_clk);
          #(reset_delays[i]);
          rst_n = 1'b0;
          #(12 * period_ns);
          rst_n = 1'b1;
        end
      join
      if (!result.acked) begin
        fail("no acknowledge for the TABLE_CMD write hit by a core reset");
      end
      else if (result.ack_time > reset_fall_time + 4 * cfg_period_ns) begin
        fail("the acknowledge of a request hit by a core reset waited for the core");
      end
      while (!core_alive()) begin
        @(negedge clk);
      end
      cfg_check(REG_STATUS);
      cfg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);
      cfg_check(REG_STATUS);
      cfg_transfer(1'b1, REG_TABLE_CMD, 32'h000 | 20, 1'b0, 1'b0, result);
      cfg_transfer(1'b0, REG_TABLE_DATA0, 32'h0, 1'b0, 1'b0, result);
      word0 = result.rdata;
      cfg_transfer(1'b0, REG_TABLE_DATA0 + 5, 32'h0, 1'b0, 1'b0, result);
      word5 = result.rdata;
      if (word0 == new_row[31:0] && word5 == {14'b0, new_row[177:160]}) begin
        $display("TABLE_CMD write hit by a core reset %0.1f ns after the request: performed", reset_delays[i]);
        old_row = new_row;
      end
      else if (word0 == old_row[31:0] && word5 == {14'b0, old_row[177:160]}) begin
        $display("TABLE_CMD write hit by a core reset %0.1f ns after the request: not performed", reset_delays[i]);
      end
      else begin
        fail($sformatf("row 20 after a TABLE_CMD write hit by a core reset reads %08h/%05h, neither the old %08h/%05h nor the new %08h/%05h",
                       word0, word5, old_row[31:0], old_row[177:160], new_row[31:0], new_row[177:160]));
      end
      reference.table_rows[20] = old_row;
      reference.table_data[0] = word0;
      reference.table_data[5] = word5;
      for (int word = 1; word < 5; word++) begin
        reference.table_data[word] = old_row[32*word +: 32];
      end
    end
    cfg_write(REG_TABLE_CMD, 32'h000 | 20);
    for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
      cfg_check(REG_TABLE_DATA0 + word);
    end

    scenario = "core_reset_port: request raised during a core reset";
    fork
      begin
        @(negedge clk);
        #0.2;
        rst_n = 1'b0;
        #(40 * period_ns);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(10);
        cfg_transfer(1'b1, REG_RATE, 32'h00a1_b2c3, 1'b0, 1'b0, result);
      end
    join
    if (!result.acked) begin
      fail("no acknowledge for a request raised during a core reset");
    end
    else if (result.ack_time <= alive_time) begin
      fail("a request raised during a core reset was acknowledged before the core left reset");
    end
    register_events.push_back('{result.low, result.high, 1'b1, REG_RATE, 32'h00a1_b2c3, '1, 1'b0});
    cfg_check(REG_RATE);
    cfg_check(REG_STATUS);

    scenario = "core_reset_port: request in the first cycle after rst_n rises";
    fork
      begin
        @(negedge clk);
        #0.2;
        rst_n = 1'b0;
        #(10 * period_ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge rst_n);
        cfg_transfer(1'b1, REG_INIT_CREDIT, 32'h0055_aa11, 1'b0, 1'b0, result);
      end
    join
    if (!result.acked) begin
      fail("no acknowledge for a request raised as the core reset ended");
    end
    register_events.push_back('{result.low, result.high, 1'b1, REG_INIT_CREDIT, 32'h0055_aa11, '1, 1'b0});
    cfg_check(REG_INIT_CREDIT);
    cfg_check(REG_STATUS);

    scenario = "core_reset_port: request in the first cycle after the core leaves reset";
    fork
      core_reset_pulse(8 * period_ns, 0.3);
    join_none
    @(posedge rst_n);
    @(negedge clk);
    while (!core_alive()) begin
      @(negedge clk);
    end
    cfg_write(REG_SETTING, 32'h0000_0015);
    cfg_check(REG_SETTING);
    cfg_check(REG_STATUS);

    scenario = "core_reset_port: request raised just after rst_n falls";
    fork
      begin
        @(negedge cfg_clk);
        #1.5;
        rst_n = 1'b0;
        #(12 * period_ns);
        rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        #2.5;
        cfg_transfer(1'b1, REG_SETTING, 32'h0000_000b, 1'b0, 1'b0, result);
      end
    join
    if (!result.acked) begin
      fail("no acknowledge for a request raised just after rst_n fell");
    end
    else if (result.ack_time <= alive_time) begin
      fail($sformatf("a request raised just after rst_n fell was acknowledged at %0t, before the core left reset at %0t",
                     result.ack_time, alive_time));
    end
    register_events.push_back('{result.low, result.high, 1'b1, REG_SETTING, 32'h0000_000b, '1, 1'b0});
    cfg_check(REG_SETTING);
    cfg_check(REG_STATUS);
    cfg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);

    foreach (pulse_delays[i]) begin
      scenario = $sformatf("core_reset_port: 1 ns core reset %0.1f ns into a request", pulse_delays[i]);
      value = next_random() & 32'h00ff_ffff;
      fork
        cfg_transfer(1'b1, REG_RATE, value, 1'b0, 1'b1, result);
        begin
          @(negedge cfg_clk);
          #(pulse_delays[i]);
          rst_n = 1'b0;
          #1.0;
          rst_n = 1'b1;
        end
      join
      if (!result.acked) begin
        fail("no acknowledge for a request hit by a 1 ns core reset");
      end
      while (!core_alive()) begin
        @(negedge clk);
      end
      wait_cycles(2);

      // The request is raised at a falling cfg_clk edge, so it has been passed to the core only
      // if the reset falls after the next rising edge. Before that it waits and is performed once.
      passed = pulse_delays[i] > CFG_HALF_PERIOD_NS;
      cfg_transfer(1'b0, REG_RATE, 32'h0, 1'b0, 1'b0, result);
      if (passed && result.rdata != 32'h0) begin
        fail($sformatf("RATE reads 0x%08h after a core reset hit its write in flight", result.rdata));
      end
      if (!passed && result.rdata != value) begin
        fail($sformatf("RATE reads 0x%08h, not 0x%08h, after a write raised just before a core reset", result.rdata, value));
      end
      cfg_transfer(1'b0, REG_STATUS, 32'h0, 1'b0, 1'b0, result);
      if (result.rdata[STATUS_ABORTED] != passed) begin
        fail($sformatf("STATUS.ABORTED read %0d, expected %0d", result.rdata[STATUS_ABORTED], passed));
      end
      cfg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);
      cfg_write(REG_RATE, value ^ 32'h00ff_0000);
      cfg_check(REG_RATE);
    end

    scenario = "core_reset_port: 1 ns core reset during a read";
    cfg_write(REG_TABLE_DATA0 + 3, 32'h5a5a_c3c3);
    fork
      cfg_transfer(1'b0, REG_TABLE_DATA0 + 3, 32'h0, 1'b0, 1'b1, result);
      begin
        @(negedge cfg_clk);
        #4.0;
        rst_n = 1'b0;
        #1.0;
        rst_n = 1'b1;
      end
    join
    if (!result.acked) begin
      fail("no acknowledge for a read hit by a 1 ns core reset");
    end
    while (!core_alive()) begin
      @(negedge clk);
    end
    cfg_check(REG_STATUS);
    cfg_write(REG_STATUS, 32'h1 << STATUS_ABORTED);

    scenario = "core_reset_port: 1 ns core reset while the acknowledge is high";
    fork
      cfg_transfer(1'b1, REG_INIT_CREDIT, 32'h0012_3456, 1'b0, 1'b0, result);
      begin
        @(posedge cfg_ack);
        #0.3;
        rst_n = 1'b0;
        #1.0;
        rst_n = 1'b1;
      end
    join
    while (!core_alive()) begin
      @(negedge clk);
    end
    cfg_check(REG_INIT_CREDIT);
    cfg_check(REG_STATUS);
    settle();
  endtask

  // Staging, commit and RUN against frame starts
  task automatic test_commit();
    transfer_t result;
    scenario = "commit: setup";
    load_row(14, random_row(seed * 71 + 14, 1'b0, 1'b0));
    load_variant(15, 1'b1, 1'b0, 16'h5b3d);
    load_row(16, random_row(seed * 71 + 16, 1'b0, 1'b0));
    load_variant(17, 1'b1, 1'b0, 16'h82e4);

    scenario = "commit: RUN set in mid-frame with a full buffer";
    if (beats_sent != BUFFER_ROWS || fec_ready !== 1'b0) begin
      fail($sformatf("stopped block took %0d beats, fec_ready %b; the buffer holds %0d rows", beats_sent, fec_ready, BUFFER_ROWS));
    end
    frame_period = 300;
    frame_countdown = 10;
    configure(7, 24'h7b1e3f, 24'h00ff00);
    while (frame_countdown != 150) begin
      @(negedge clk);
    end
    cfg_write(REG_CONTROL, 32'h1);
    wait_first_subframe(400);
    if (last_decision - last_act > 12) begin
      fail($sformatf("first subframe decided %0d edges after the frame start acted", last_decision - last_act));
    end
    wait_cycles(100);

    scenario = "commit: frame starts between staging writes";
    cfg_write(REG_SETTING, 8);
    wait_frames(1);
    cfg_write(REG_RATE, 24'hffffff);
    wait_frames(1);
    cfg_write(REG_INIT_CREDIT, 24'hffffff);
    wait_frames(1);
    cfg_check(REG_ACTIVE_SETTING);
    cfg_check(REG_ACTIVE_RATE);
    cfg_write(REG_COMMIT, 32'h1);
    cfg_check(REG_STATUS);
    wait_frames(1);
    cfg_check(REG_STATUS);
    cfg_check(REG_ACTIVE_SETTING);
    cfg_check(REG_ACTIVE_RATE);
    cfg_check(REG_ACTIVE_INIT_CREDIT);
    wait_cycles(60);

    scenario = "commit: staging write after a commit";
    frame_period = 0;
    configure(7, 24'h2468ac, 24'h13579b);
    cfg_write(REG_RATE, 24'h000001);
    cfg_write(REG_SETTING, 8);
    pulse_frame();
    wait_cycles(60);
    cfg_check(REG_ACTIVE_RATE);
    cfg_check(REG_ACTIVE_SETTING);

    scenario = "commit: second commit while one is pending";
    configure(8, 24'h0c0ffe, 24'h13579b);
    cfg_write(REG_RATE, 24'hc0ffee);
    cfg_write(REG_COMMIT, 32'h1);
    cfg_check(REG_STATUS);
    pulse_frame();
    wait_cycles(60);
    cfg_check(REG_ACTIVE_RATE);
    cfg_check(REG_STATUS);

    for (int k = 0; k < 11; k++) begin
      scenario = $sformatf("commit: commit with a frame start %0d cycles after the request", k);
      cfg_write(REG_SETTING, k % 2 ? 7 : 8);
      cfg_write(REG_RATE, k % 2 ? 24'h000000 : 24'hffffff);
      cfg_write(REG_INIT_CREDIT, k % 2 ? 24'h000000 : 24'hffffff);
      fork
        cfg_transfer(1'b1, REG_COMMIT, 32'h1, 1'b0, 1'b1, result);
        begin
          @(negedge cfg_clk);
          wait_cycles(k);
          frame_request = 1;
        end
      join
      wait_cycles(12);
      pulse_frame();
      wait_cycles(30);
    end
    $display("commits meeting a frame start: %0d applied at it, %0d at the following one",
             commits_first_frame, commits_second_frame);
    cfg_check(REG_STATUS);
    cfg_check(REG_ACTIVE_SETTING);
    settle();
  endtask

  // Configuration reset alone in traffic, and stop and restart with rows in the window
  task automatic test_cfg_reset();
    transfer_t result;
    logic [31:0] value;
    scenario = "cfg_reset: setup";
    load_setting(9);
    start_issue(9, 24'h31415a, 24'h271828, 300);
    wait_cycles(20);
    require_valid = 1;

    scenario = "cfg_reset: configuration reset in traffic";
    cfg_reset_pulse(3);
    cfg_check(REG_CONTROL);
    cfg_check(REG_ACTIVE_RATE);
    cfg_check(REG_RATE);
    cfg_check(REG_STATUS);

    scenario = "cfg_reset: request in flight at a configuration reset";
    value = 32'h0033_cc55;
    fork
      cfg_transfer(1'b1, REG_RATE, value, 1'b0, 1'b1, result);
      begin
        @(negedge cfg_clk);
        @(negedge cfg_clk);
        cfg_reset_pulse(2);
      end
    join
    cfg_write(REG_INIT_CREDIT, 32'h0066_9933);
    cfg_transfer(1'b0, REG_RATE, 32'h0, 1'b0, 1'b0, result);
    if (result.rdata != value && result.rdata != 32'h0031_415a) begin
      fail($sformatf("RATE reads 0x%08h after its write met a configuration reset", result.rdata));
    end
    $display("write in flight at a configuration reset: %s", result.rdata == value ? "performed" : "not performed");
    register_events.push_back('{result.low, result.high, 1'b1, REG_RATE, result.rdata, '1, 1'b0});
    cfg_check(REG_INIT_CREDIT);
    cfg_check(REG_RATE);
    wait_cycles(50);
    require_valid = 0;

    scenario = "cfg_reset: request held high through a configuration reset";
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = REG_INIT_CREDIT;
    cfg_wdata = 32'h0044_7711;
    cfg_req = 1'b1;
    @(negedge cfg_clk);
    @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
    aborted_state = 0;
    repeat (20) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) begin
        fail("acknowledge for a request held high through a configuration reset");
      end
    end
    cfg_req = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_transfer(1'b0, REG_INIT_CREDIT, 32'h0, 1'b0, 1'b0, result);
    if (result.rdata != 32'h0044_7711 && result.rdata != 32'h0066_9933) begin
      fail($sformatf("INIT_CREDIT reads 0x%08h after its write was held through a configuration reset", result.rdata));
    end
    $display("write held through a configuration reset: %s", result.rdata == 32'h0044_7711 ? "performed" : "not performed");
    register_events.push_back('{result.low, result.high, 1'b1, REG_INIT_CREDIT, result.rdata, '1, 1'b0});
    cfg_check(REG_INIT_CREDIT);
    cfg_check(REG_STATUS);

    // A pulse that no cfg_clk edge samples still resets the configuration side: the acknowledge
    // falls, the held request is not taken again, and its write stays performed once.
    scenario = "cfg_reset: pulse between two cfg_clk edges with the acknowledge high";
    value = next_random() & 32'h00ff_ffff;
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = REG_RATE;
    cfg_wdata = value;
    cfg_req = 1'b1;
    result.low = edge_count;
    repeat (CFG_TIMEOUT) begin
      if (cfg_ack !== 1'b1) begin
        @(negedge cfg_clk);
      end
    end
    if (cfg_ack !== 1'b1) begin
      fail("no acknowledge for a write to RATE");
    end
    result.high = edge_count;
    register_events.push_back('{result.low, result.high, 1'b1, REG_RATE, value, '1, 1'b0});
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    #1.0;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    #0.1;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack still high two edges after a configuration reset pulse between two cfg_clk edges");
    end
    repeat (10) begin
      @(negedge cfg_clk);
      if (cfg_ack !== 1'b0) begin
        fail("acknowledge for a request held high through a configuration reset pulse");
      end
    end
    cfg_req = 1'b0;
    aborted_state = 0;
    repeat (2) @(negedge cfg_clk);
    cfg_check(REG_RATE);
    cfg_check(REG_STATUS);

    scenario = "cfg_reset: stop and restart with rows in the window";
    cfg_write(REG_CONTROL, 32'h0);
    cfg_check(REG_STATUS);
    wait_cycles(80);
    cfg_write(REG_CONTROL, 32'h1);
    wait_first_subframe(400);
    wait_cycles(100);

    scenario = "cfg_reset: stop while starved";
    fec_limit = beats_sent + 2;
    wait_drained(400);
    cfg_write(REG_CONTROL, 32'h0);
    fec_limit = -1;
    wait_cycles(40);
    cfg_write(REG_CONTROL, 32'h1);
    wait_first_subframe(400);
    wait_cycles(60);
    settle();
  endtask

  // cfg_rst_n low over cfg_clk edges X to D-1, or for edges = 0 a pulse between X-1 and X
  // A level reset rises 1.0 ns before the falling edge ahead of D, so that a request raised at
  // that falling edge, as early as the master can, is first sampled at D.
  task automatic short_cfg_reset(input int edges, output longint edge_x, output longint edge_d);
    @(posedge cfg_clk);
    #0.1;
    edge_x = cfg_edge_count + 1;
    edge_d = edge_x + (edges > 0 ? edges : 1);
    if (edges == 0) begin
      #0.9;
      cfg_rst_n = 1'b0;
      #1.0;
      cfg_rst_n = 1'b1;
    end
    else begin
      #3.4;
      cfg_rst_n = 1'b0;
      wait_cfg_edge(edge_d - 1);
      #1.4;
      cfg_rst_n = 1'b1;
    end
    aborted_state = 0;
  endtask

  // cfg_ack low after every cfg_clk edge from X+first to X+last, reported once
  task automatic expect_no_ack(input longint edge_x, input int first, input int last, input string text);
    bit reported;
    reported = 0;
    wait_cfg_edge(edge_x + first - 1);
    while (cfg_edge_count < edge_x + last) begin
      @(posedge cfg_clk);
      #0.1;
      if (cfg_ack !== 1'b0 && !reported) begin
        reported = 1;
        fail($sformatf("cfg_ack %b after edge X+%0d %s", cfg_ack, cfg_edge_count - edge_x, text));
      end
    end
  endtask

  // Requests that meet a short configuration reset, and one held through a configuration reset
  // while it waits for the core
  task automatic test_cfg_reset_requests();
    transfer_t result;
    logic [4:0] setting;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    longint edge_x;
    longint edge_d;
    longint edge_y;
    longint raise_edge;
    real delay;
    real pulse_delays [3] = '{0.6, 2.2, 3.8};
    real level_delays [3] = '{2.6, 3.5, 4.4};
    int drop_after [2] = '{5, 24};
    int reset_edges [3] = '{1, 0, 3};
    string reset_names [3] = '{"reset over edge X alone", "pulse between two edges", "reset over three edges"};
    string flight_names [2] = '{"118 ps pulse", "3 ns reset"};
    string master_names [2] = '{"dropped after X+2", "held"};
    table_row_t rows [2];
    int wrong_words;
    string first_wrong;

    scenario = "cfg_reset_requests: setup";
    watchdog_cycles = 20000;
    for (int hold = 0; hold < 2; hold++) begin
      rows[hold] = random_row(seed * 613 + hold, 1'b0, 1'b0);
      load_row(30 + hold, rows[hold]);
    end
    cfg_read(REG_SETTING, data);
    setting = data[4:0];

    // Request low at X and raised after cfg_rst_n rises
    // The write is passed at D+4 at the earliest and acknowledged no earlier than four edges
    // later, so cfg_ack must stay low through D+7 even when it is first sampled at D.
    for (int kind = 0; kind < 3; kind++) begin
      for (int raise = 0; raise <= 2; raise++) begin
        scenario = $sformatf("cfg_reset_requests: %s, write first sampled at D+%0d", reset_names[kind], raise);
        setting = 5'(setting + 1 + next_random() % 31);
        value = {27'b0, setting};
        short_cfg_reset(reset_edges[kind], edge_x, edge_d);
        wait_cfg_edge(edge_d - 1 + raise);
        fork
          cfg_transfer(1'b1, REG_SETTING, value, 1'b0, 1'b1, result);
          expect_no_ack(edge_x, edge_d - edge_x + raise, edge_d - edge_x + 7,
                        $sformatf("for a write first sampled at D+%0d, before D+8 with D = X+%0d", raise, edge_d - edge_x));
        join
        cfg_read(REG_SETTING, data);
        if (data !== value) begin
          fail($sformatf("SETTING reads 0x%08h after its write raised just after a configuration reset, expected 0x%08h",
                         data, value));
        end
        setting = data[4:0];
      end
    end

    // Write passed to the core at x0, configuration reset first sampled at X = x0+1
    // The clocks are asynchronous, so each trial meets the core's acknowledge at another phase.
    for (int level = 0; level < 2; level++) begin
      for (int trial = 0; trial < 3; trial++) begin
        for (int hold = 0; hold < 2; hold++) begin
          delay = level ? level_delays[trial] : pulse_delays[trial];
          scenario = $sformatf("cfg_reset_requests: write in flight, %s %0.1f ns after x0, cfg_req %s",
                               flight_names[level], delay, master_names[hold]);
          setting = 5'(setting + 1 + next_random() % 31);
          value = {27'b0, setting};
          repeat (6) @(negedge cfg_clk);
          cfg_we = 1'b1;
          cfg_addr = REG_SETTING;
          cfg_wdata = value;
          cfg_req = 1'b1;
          raise_edge = edge_count;
          edge_x = cfg_edge_count + 2;
          wait_cfg_edge(edge_x - 1);
          #(delay - 0.1);
          cfg_rst_n = 1'b0;
          #(level ? 3.0 : 0.118);
          cfg_rst_n = 1'b1;
          aborted_state = 0;

          if (hold) begin
            expect_no_ack(edge_x, 2, 14, "with the write in flight at the configuration reset held");
            @(negedge cfg_clk);
            cfg_req = 1'b0;
            expect_no_ack(edge_x, 15, 18, "after the held write was dropped");
          end
          else begin
            expect_no_ack(edge_x, 2, 2, "with the write in flight at the configuration reset");
            @(negedge cfg_clk);
            cfg_req = 1'b0;
            expect_no_ack(edge_x, 3, 14, "with cfg_req dropped");
          end

          register_events.push_back('{raise_edge, edge_count, 1'b1, REG_SETTING, value, '1, 1'b0});
          cfg_read(REG_SETTING, data);
          if (data !== value) begin
            fail($sformatf("SETTING reads 0x%08h after its write in flight met a configuration reset, expected 0x%08h",
                           data, value));
          end
          setting = data[4:0];
        end
      end
    end

    // TABLE_CMD write waiting for the core, high at X and held through a 40.6 ns configuration
    // reset that is first sampled high at Y = X+8
    // X-1 is the first cfg_clk edge after core edge D+2, at which the core's port side opens, so
    // the request still waits for the core at X+1, and it is raised after D+3. The core reset
    // clears TABLE_DATA, so a held write that is wrongly taken zeroes the row.
    for (int hold = 0; hold < 2; hold++) begin
      scenario = $sformatf("cfg_reset_requests: TABLE_CMD write held through a configuration reset, dropped after Y+%0d",
                           drop_after[hold]);
      @(negedge clk);
      #0.2;
      rst_n = 1'b0;
      #(9 * period_ns);
      rst_n = 1'b1;
      while (reset_sampled || edge_count < reset_high_edge + 2) begin
        @(posedge clk);
        #0.001;
      end

      @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 1'b0;
      #0.5;
      cfg_we = 1'b1;
      cfg_addr = REG_TABLE_CMD;
      cfg_wdata = 32'h100 | (30 + hold);
      cfg_req = 1'b1;
      edge_x = cfg_edge_count + 1;
      edge_y = edge_x + 8;
      #40.1;
      cfg_rst_n = 1'b1;
      aborted_state = 0;

      expect_no_ack(edge_x, 0, edge_y - edge_x + drop_after[hold], "with the request held through the configuration reset");
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      expect_no_ack(edge_x, edge_y - edge_x + drop_after[hold] + 1, edge_y - edge_x + drop_after[hold] + 12,
                    "with the held request dropped");

      // Read back outside the model, so that a damaged row is reported once
      cfg_transfer(1'b0, REG_TABLE_CMD, 32'h0, 1'b0, 1'b0, result);
      if (result.rdata !== 32'h0) begin
        fail($sformatf("TABLE_CMD reads 0x%08h, so the write held through the configuration reset was performed", result.rdata));
      end
      cfg_write(REG_TABLE_CMD, 30 + hold);
      wrong_words = 0;
      for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
        expected = word < TABLE_DATA_WORDS - 1 ? rows[hold][32*word +: 32] : {14'b0, rows[hold][32*word +: 18]};
        cfg_transfer(1'b0, REG_TABLE_DATA0 + word, 32'h0, 1'b0, 1'b0, result);
        if (result.rdata !== expected) begin
          if (wrong_words == 0) begin
            first_wrong = $sformatf("word %0d reads 0x%08h, expected 0x%08h", word, result.rdata, expected);
          end
          wrong_words++;
        end
      end
      if (wrong_words > 0) begin
        fail($sformatf("row %0d differs in %0d of %0d words after a TABLE_CMD write held through a configuration reset: %s",
                       30 + hold, wrong_words, TABLE_DATA_WORDS, first_wrong));
      end
    end
    cfg_check(REG_STATUS);
    settle();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = mix32(seed);
    stream = new(mix32(seed * 7919));
    reference = new();
    watchdog_cycles = 12000;
    power_up();
    case (test)
      "workload": test_workload();
      "rates": test_rates();
      "lanes": test_lanes();
      "starve": test_starve();
      "table_busy": test_table_busy();
      "core_reset": test_core_reset();
      "core_reset_port": test_core_reset_port();
      "commit": test_commit();
      "cfg_reset": test_cfg_reset();
      "cfg_reset_requests": test_cfg_reset_requests();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
