// Shared bench environment of smap

  import smap_pkg::*;
  import smap_model::*;

  localparam int CFG_TIMEOUT = 200;
  localparam real CFG_HALF_PERIOD_NS = 2.5;
  localparam int OUTPUT_DELAY = 7;
  localparam int MAX_REPORTED = 12;
  localparam int STOP_AFTER = 40;

  // Clocks
  real period_ns = 0.941;
  real cfg_period_ns = 5.0;
  real cfg_phase_ns = 1.337;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  // Ports
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic fec_valid = 1'b0;
  logic [ROW_BITS-1:0] fec_data = '0;
  logic fec_ready;
  logic frame_start = 1'b0;
  logic sym_valid;
  logic [5:0] sym_mode;
  logic [LANES*SYMBOL_BITS-1:0] sym_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  smap dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .fec_ready(fec_ready),
    .frame_start(frame_start),
    .sym_valid(sym_valid),
    .sym_mode(sym_mode),
    .sym_data(sym_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string scenario = "power-up";
  int errors = 0;
  longint watchdog_cycles = 20000;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  bit_stream stream;
  smap_reference reference;
  smap_reference alternative;

  function automatic int unsigned next_random();
    random_state = mix32(random_state + 32'h6d2b_79f5);
    return random_state;
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", edge_count);
    $display("checked %0d subframes, %0d frames and %0d restarts in %0d cycles", subframes_checked, reference.frames_checked,
             restarts_checked, edge_count);
    $display("lane inputs checked: %0d of %0d", lane_inputs_seen, 6 * 8192);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTED) begin
      $display("BENCH FAIL [%s] edge %0d (%0t): %s", scenario, edge_count, $realtime, text);
    end
  endfunction

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // Core edges and reset sampling
  longint edge_count = 0;
  realtime clk_edge_time = 0;
  bit reset_sampled = 0;
  longint reset_low_edge = -1;
  longint reset_high_edge = -1;
  longint first_reset_edge = -1;
  int core_reset_falls = 0;
  realtime alive_time = 0;
  longint cfg_edge_count = 0;
  longint alive_cfg_edge = 0;

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
  end

  always @(posedge clk) begin
    edge_count++;
    clk_edge_time = $realtime;
    if (!rst_n && !reset_sampled) begin
      reset_sampled = 1;
      reset_low_edge = edge_count;
      reset_high_edge = -1;
      if (first_reset_edge < 0) begin
        first_reset_edge = edge_count;
      end
      resets_pending.push_back(edge_count);
    end
    else if (rst_n && reset_sampled) begin
      reset_sampled = 0;
      reset_high_edge = edge_count;
    end
    if (!reset_sampled && reset_high_edge >= 0 && edge_count == reset_high_edge + 3) begin
      alive_time = $realtime;
      alive_cfg_edge = cfg_edge_count;
    end
  end

  always @(negedge rst_n) begin
    core_reset_falls++;
  end

  function automatic bit core_alive();
    return first_reset_edge >= 0 && !reset_sampled && reset_high_edge >= 0 && edge_count >= reset_high_edge + 3;
  endfunction

  // fec_ready changes only just after a clk edge
  always @(fec_ready) begin
    if (first_reset_edge >= 0 && edge_count >= first_reset_edge + 2 && $realtime != clk_edge_time) begin
      fail($sformatf("fec_ready changed to %b away from a clk edge", fec_ready));
    end
  end

  // Stimulus state
  bit fec_enable = 0;
  int fec_percent = 100;
  longint fec_limit = -1;
  int fec_epoch = -1;
  longint beats_sent = 0;
  int frame_period = 0;
  int frame_countdown = 0;
  int frame_hold = 0;
  int frame_request = 0;
  bit drove_valid = 0;
  bit drove_frame = 0;
  bit ready_before = 0;

  // Beat arrival per epoch, key {epoch, row}
  longint accept_edge [longint];
  longint accepted_rows [int];

  function automatic longint row_key(int epoch, longint row);
    return (longint'(epoch) << 32) | row;
  endfunction

  typedef struct {
    longint edge_number;
    int epoch;
    longint count;
    bit ready;
  } port_sample_t;

  port_sample_t accept_checks [$];
  port_sample_t ready_checks [$];
  longint frame_acts [$];
  longint frame_edges [$];

  // Register transfers seen by the model at their acknowledge edge
  typedef struct {
    longint low;
    longint high;
    bit write;
    logic [7:0] index;
    logic [31:0] data;
    logic [31:0] mask;
    bit taken;
  } register_event_t;

  register_event_t register_events [$];

  // Scoreboard state
  bit judging = 0;
  longint model_edge = 0;
  int model_epoch = -1;
  longint resets_pending [$];
  longint kill_low = -1;
  longint kill_high = -2;
  longint reset_clear_edge = -1;
  logic [5:0] last_mode = '0;
  logic [LANES*SYMBOL_BITS-1:0] last_data = '0;
  longint subframes_checked = 0;
  bit ambiguous = 0;
  bit log_subframes = 0;
  bit require_valid = 0;
  longint valid_cycles = 0;
  longint last_decision = -1;
  longint last_act = -1;
  longint start_act = -1;
  int restarts_checked = 0;
  int commits_first_frame = 0;
  int commits_second_frame = 0;

  typedef struct {
    longint decision;
    int epoch;
    longint pointer;
    int bits;
  } issued_t;

  issued_t issued_log [$];

  // Lane inputs seen, by {13-bit, Z4 coding, 8Z4 shaping, group}: 4 x 8,192 + 4 x 4,096 can occur
  bit lane_inputs [65536] = '{default: 1'b0};
  int lane_inputs_seen = 0;

  function automatic void note_lane_inputs(subframe_t subframe);
    table_row_t row;
    int width;
    logic [15:0] index;
    row = reference.table_rows[subframe.mode];
    width = subframe.thirteen ? 13 : 12;
    for (int lane = 0; lane < LANES; lane++) begin
      index = {subframe.thirteen, row[CODING_Z4_BIT], row[SHAPING_Z4_BIT],
               stream.group(model_epoch, subframe.pointer + lane * width, width)};
      if (!lane_inputs[index]) begin
        lane_inputs[index] = 1;
        lane_inputs_seen++;
      end
    end
  endfunction

  function automatic void report_mismatch(longint decision, subframe_t expected);
    int shown;
    int lanes_wrong;
    int width;
    logic [SYMBOL_BITS-1:0] seen;
    logic [SYMBOL_BITS-1:0] wanted;
    width = expected.thirteen ? 13 : 12;
    lanes_wrong = 0;
    shown = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      seen = sym_data[SYMBOL_BITS*lane +: SYMBOL_BITS];
      wanted = expected.data[SYMBOL_BITS*lane +: SYMBOL_BITS];
      if (seen !== wanted) begin
        lanes_wrong++;
        if (shown < 3) begin
          shown++;
          fail($sformatf("lane %0d of the subframe decided at edge %0d (pointer %0d, mode %0d, group 0x%04h): expected %010h, seen %010h",
                         lane, decision, expected.pointer, expected.mode,
                         stream.group(model_epoch, expected.pointer + lane * width, width), wanted, seen));
        end
      end
    end
    if (lanes_wrong > 3) begin
      fail($sformatf("%0d lanes wrong in all", lanes_wrong));
    end
  endfunction

  // Ambiguous commit: settle the branch from the mode tag of the first subframe
  function automatic void settle_commit(logic [5:0] mode);
    if (!ambiguous) begin
      return;
    end
    ambiguous = 0;
    if (mode == alternative.next_mode() && mode != reference.next_mode()) begin
      reference = alternative;
      commits_first_frame++;
    end
    else begin
      commits_second_frame++;
    end
  endfunction

  // Restart timing, with F the edge that samples the frame start (acting at F+1), M the edge at which
  // the beat completing the subframe's rows moved, and S the first edge without a decision in a stall.
  // A start from a stop decides at F+3 when the subframe's first row and the row above it were there
  // by F-1, else at max(F+3, M+4) or up to two edges later. A stall with no frame start acting in it
  // ends at exactly max(S, M)+4. A frame start in the stall can change the waiting subframe's mode
  // and rows, so there it ends between M+4 and two edges after the later of max(S, M)+4 and F+4.
  function automatic void check_restart(longint decision, longint first_row, longint last_row);
    longint beat;
    longint next_beat;
    longint earliest;
    longint latest;
    bit exact;
    string kind;
    beat = accept_edge[row_key(model_epoch, last_row)];
    next_beat = accept_edge.exists(row_key(model_epoch, first_row + 1)) ? accept_edge[row_key(model_epoch, first_row + 1)] : decision;
    if (start_act >= 0) begin
      kind = "a start from a stop";
      earliest = start_act + 2 > beat + 4 ? start_act + 2 : beat + 4;
      exact = next_beat < start_act - 1;
      latest = earliest + 2;
      start_act = -1;
    end
    else if (last_decision >= 0 && decision > last_decision + 1) begin
      kind = "a stall";
      earliest = last_decision + 1 > beat ? last_decision + 5 : beat + 4;
      exact = last_act < last_decision;
      latest = (earliest > last_act + 3 ? earliest : last_act + 3) + 2;
      if (!exact) begin
        earliest = beat + 4;
      end
    end
    else begin
      return;
    end
    restarts_checked++;
    if (exact && decision != earliest) begin
      fail($sformatf("first subframe after %s decided at edge %0d, expected at %0d (previous decision %0d, last row's beat at %0d)",
                     kind, decision, earliest, last_decision, beat));
    end
    else if (!exact && (decision < earliest || decision > latest)) begin
      fail($sformatf("first subframe after %s decided at edge %0d, outside %0d to %0d (previous decision %0d, last row's beat at %0d, frame start acting at %0d)",
                     kind, decision, earliest, latest, last_decision, beat, last_act));
    end
  endfunction

  function automatic void check_subframe(longint decision);
    subframe_t expected;
    longint last_row;
    if (decision >= kill_low && decision <= kill_high) begin
      fail($sformatf("a subframe decided at edge %0d came out after the core reset", decision));
      return;
    end
    settle_commit(sym_mode);
    if (!reference.issuing) begin
      fail($sformatf("sym_valid for a subframe decided at edge %0d while issue is not enabled", decision));
      return;
    end
    reference.issue(stream, model_epoch, expected);
    note_lane_inputs(expected);
    subframes_checked++;
    last_row = (expected.pointer + expected.bits - 1) / ROW_BITS;
    if (!accept_edge.exists(row_key(model_epoch, last_row))) begin
      fail($sformatf("subframe at pointer %0d decided at edge %0d before row %0d arrived", expected.pointer, decision, last_row));
    end
    else if (accept_edge[row_key(model_epoch, last_row)] >= decision) begin
      fail($sformatf("subframe at pointer %0d decided at edge %0d, row %0d arrived at edge %0d",
                     expected.pointer, decision, last_row, accept_edge[row_key(model_epoch, last_row)]));
    end
    else begin
      check_restart(decision, expected.pointer / ROW_BITS, last_row);
    end
    last_decision = decision;
    if (sym_mode !== expected.mode) begin
      fail($sformatf("sym_mode %0d for the subframe decided at edge %0d (pointer %0d), expected %0d",
                     sym_mode, decision, expected.pointer, expected.mode));
    end
    if (sym_data !== expected.data) begin
      report_mismatch(decision, expected);
    end
    if (log_subframes) begin
      issued_log.push_back('{decision, model_epoch, expected.pointer, expected.bits});
    end
  endfunction

  function automatic void process_frame(longint act);
    bit was_issuing;
    was_issuing = reference.issuing;
    if (reset_clear_edge >= 0 && act >= reset_clear_edge && (reset_high_edge < 0 || act <= reset_high_edge + 3)) begin
      return;
    end
    foreach (register_events[i]) begin
      if (register_events[i].write && !register_events[i].taken && act > register_events[i].low &&
          act <= register_events[i].high + 1) begin
        if (register_events[i].index == REG_CONTROL) begin
          fail($sformatf("bench: frame start acting at edge %0d inside a CONTROL write", act));
        end
        if (register_events[i].index == REG_COMMIT && act <= register_events[i].high) begin
          // The commit and the frame start meet in this window: keep both outcomes
          alternative = new reference;
          alternative.write_register(REG_COMMIT, 32'h1);
          if (!alternative.frame_start()) begin
            fail(alternative.message);
          end
          void'(reference.frame_start());
          reference.write_register(REG_COMMIT, 32'h1);
          register_events[i].taken = 1;
          ambiguous = 1;
          last_act = act;
          if (!was_issuing && reference.issuing) begin
            start_act = act;
          end
          return;
        end
      end
    end
    if (ambiguous) begin
      ambiguous = 0;
      reference = alternative;
    end
    last_act = act;
    if (!reference.frame_start()) begin
      fail(reference.message);
    end
    if (!was_issuing && reference.issuing) begin
      start_act = act;
    end
  endfunction

  function automatic void apply_register_event(register_event_t item);
    logic [31:0] expected;
    if (item.taken) begin
      return;
    end
    if (item.write) begin
      reference.write_register(item.index, item.data);
      return;
    end
    expected = reference.read_register(item.index);
    if ((item.data & item.mask) !== (expected & item.mask)) begin
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h (mask 0x%08h)", item.index, item.data, expected, item.mask));
    end
  endfunction

  function automatic longint rows_of_model_epoch();
    return accepted_rows.exists(model_epoch) ? accepted_rows[model_epoch] : 0;
  endfunction

  // Outputs after edge `output_edge`; the model runs seven edges behind, at the decision edge
  function automatic void scoreboard_step(longint output_edge);
    longint decision;
    longint freed;
    if (!judging) begin
      if (first_reset_edge < 0 || output_edge < first_reset_edge + 3) begin
        return;
      end
      judging = 1;
      model_edge = output_edge - OUTPUT_DELAY - 1;
    end
    decision = output_edge - OUTPUT_DELAY;
    model_edge = decision;

    // Core reset: outputs clear at E+3, decisions from E-4 to E+2 never leave
    if (resets_pending.size() > 0 && output_edge >= resets_pending[0] + 3) begin
      kill_low = resets_pending[0] - 4;
      kill_high = resets_pending[0] + 2;
      reset_clear_edge = resets_pending[0] + 3;
      void'(resets_pending.pop_front());
      last_mode = '0;
      last_data = '0;
    end
    if (decision == reset_clear_edge) begin
      reference.core_reset();
      ambiguous = 0;
      model_epoch++;
      last_decision = -1;
      start_act = -1;
    end

    while (frame_acts.size() > 0 && frame_acts[0] <= decision) begin
      if (frame_acts[0] == decision) begin
        process_frame(decision);
      end
      void'(frame_acts.pop_front());
    end

    if (sym_valid === 1'b1) begin
      valid_cycles++;
      check_subframe(decision);
      last_mode = sym_mode;
      last_data = sym_data;
    end
    else begin
      if (sym_valid !== 1'b0) begin
        fail("sym_valid unknown");
      end
      if (require_valid) begin
        fail("no subframe in a cycle of sustained flow");
      end
      if (sym_mode !== last_mode || sym_data !== last_data) begin
        fail($sformatf("sym_mode or sym_data changed without sym_valid (mode %0d, held %0d)", sym_mode, last_mode));
        last_mode = sym_mode;
        last_data = sym_data;
      end
    end

    while (register_events.size() > 0 && register_events[0].high <= decision) begin
      apply_register_event(register_events.pop_front());
    end

    // Buffer occupancy against fec_ready
    freed = reference.pointer / ROW_BITS;
    while (accept_checks.size() > 0 && accept_checks[0].edge_number <= decision) begin
      // Decisions that a core reset dropped still freed rows, so the count is not judged around one
      if (accept_checks[0].epoch == model_epoch && accept_checks[0].count - freed > BUFFER_ROWS &&
          !(accept_checks[0].edge_number >= kill_low && accept_checks[0].edge_number <= kill_high)) begin
        fail($sformatf("beat %0d accepted at edge %0d with only %0d rows freed", accept_checks[0].count - 1,
                       accept_checks[0].edge_number, freed));
      end
      void'(accept_checks.pop_front());
    end
    // A freed row is room from the edge after the decision that freed it
    while (ready_checks.size() > 0 && ready_checks[0].edge_number - 1 <= decision) begin
      if (ready_checks[0].epoch == model_epoch && !ambiguous &&
          !(ready_checks[0].edge_number >= kill_low && ready_checks[0].edge_number <= kill_high + 1) &&
          ready_checks[0].ready != (ready_checks[0].count - freed < BUFFER_ROWS)) begin
        fail($sformatf("fec_ready %b after edge %0d with %0d rows accepted and %0d freed", ready_checks[0].ready,
                       ready_checks[0].edge_number, ready_checks[0].count, freed));
      end
      void'(ready_checks.pop_front());
    end
  endfunction

  // FEC port and frame start, driven at the falling edge
  function automatic void drive_inputs();
    bit offer;
    offer = fec_enable && (fec_limit < 0 || beats_sent < fec_limit) && (fec_percent >= 100 || next_random() % 100 < fec_percent);
    fec_valid = offer;
    if (offer) begin
      fec_data = stream.beat(fec_epoch, beats_sent);
    end
    else begin
      for (int word = 0; word < ROW_BITS / 32; word++) begin
        fec_data[32*word +: 32] = next_random();
      end
    end
    frame_start = 1'b0;
    if (frame_request > 0) begin
      frame_request--;
      frame_start = 1'b1;
    end
    else if (frame_period > 0) begin
      if (frame_countdown > 0) begin
        frame_countdown--;
      end
      if (frame_countdown == 0 && frame_hold == 0) begin
        frame_start = 1'b1;
        frame_countdown = frame_period;
      end
    end
  endfunction

  always @(negedge clk) begin
    // Beat and frame start taken at the edge just passed
    if (drove_valid && ready_before === 1'b1 && fec_epoch >= 0) begin
      accept_edge[row_key(fec_epoch, beats_sent)] = edge_count;
      beats_sent++;
      accepted_rows[fec_epoch] = beats_sent;
      accept_checks.push_back('{edge_count, fec_epoch, beats_sent, 1'b1});
    end
    if (drove_frame) begin
      frame_acts.push_back(edge_count + 1);
      frame_edges.push_back(edge_count);
    end

    // fec_ready around a core reset
    if (first_reset_edge >= 0 && edge_count >= first_reset_edge + 2) begin
      if (edge_count >= reset_low_edge + 2 && (reset_high_edge < 0 || reset_high_edge < reset_low_edge || edge_count <= reset_high_edge + 1)) begin
        if (fec_ready !== 1'b0) begin
          fail("fec_ready high while the core is in reset");
        end
      end
      else if (reset_high_edge >= 0 && edge_count == reset_high_edge + 2) begin
        if (fec_ready !== 1'b1) begin
          fail($sformatf("fec_ready low after edge %0d, two edges after the release (rst_n sampled low at %0d, high at %0d)",
                         edge_count, reset_low_edge, reset_high_edge));
        end
      end
      else if (reset_high_edge >= 0 && edge_count > reset_high_edge + 2 && fec_epoch >= 0) begin
        ready_checks.push_back('{edge_count, fec_epoch, beats_sent, fec_ready === 1'b1});
      end
    end

    // A new epoch of beats starts with the first beat after a core reset
    if (reset_high_edge >= 0 && edge_count == reset_high_edge + 2 && !reset_sampled) begin
      fec_epoch++;
      beats_sent = 0;
      accepted_rows[fec_epoch] = 0;
    end

    scoreboard_step(edge_count);

    if (edge_count > watchdog_cycles) begin
      fail("watchdog: the run did not finish in time");
      finish_bench();
    end
    if (errors >= STOP_AFTER) begin
      finish_bench();
    end

    drive_inputs();
    drove_valid = fec_valid;
    drove_frame = frame_start;
    ready_before = fec_ready === 1'b1;
  end

  // Register port checks
  int cfg_reset_edges = 0;
  bit cfg_judging = 0;
  realtime cfg_edge_time = 0;
  logic cfg_ack_before = 1'b0;

  logic cfg_req_at_edge = 1'b0;
  realtime cfg_reset_fall_time = -1000.0;

  always @(negedge cfg_rst_n) begin
    cfg_reset_fall_time = $realtime;
  end

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    cfg_req_at_edge = cfg_req;
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 3) begin
        cfg_judging = 1;
      end
    end
    else begin
      cfg_reset_edges = 0;
    end
  end

  always @(cfg_ack) begin
    if (cfg_judging && $realtime != cfg_edge_time) begin
      fail($sformatf("cfg_ack changed to %b away from a cfg_clk edge", cfg_ack));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judging) begin
      if (cfg_reset_edges >= 3 && cfg_ack !== 1'b0) begin
        fail("cfg_ack high three cfg_clk edges into a configuration reset");
      end
      if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1 && !cfg_req_at_edge) begin
        fail("cfg_ack rose with no request");
      end
      if (cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req_at_edge && cfg_rst_n &&
          $realtime - cfg_reset_fall_time > 4 * cfg_period_ns) begin
        fail("cfg_ack fell while the request was still high");
      end
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        fail("cfg_ack unknown");
      end
    end
    cfg_ack_before = cfg_ack;
  end

  // Register transfers
  typedef struct {
    bit acked;
    bit reset_hit;
    bit interrupted;
    longint low;
    longint high;
    logic [31:0] rdata;
    realtime raise_time;
    realtime ack_time;
  } transfer_t;

  int aborted_state = 0;
  realtime reset_fall_time = 0;
  logic ack_at_fall = 1'b0;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    ack_at_fall = cfg_ack;
  end

  localparam longint OPEN_WINDOW = 64'sh4000_0000_0000_0000;

  // One four-phase transfer. With `record` the model applies it at the edge of the acknowledge. It is queued
  // as soon as the request rises, so that a frame start inside the window can be seen.
  task automatic cfg_transfer(input bit write, input logic [7:0] index, input logic [31:0] data,
                              input bit hold_frames, input bit record, output transfer_t result);
    int waited;
    int falls;
    bit in_flight_hit;
    bit return_phase_hit;
    bit aborted;
    bit waited_reset;
    longint raise_edge;
    logic [31:0] mask;
    result = '{default: 0};
    if (hold_frames) begin
      frame_hold++;
      repeat (3) @(negedge clk);
    end
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = index;
    cfg_wdata = data;
    cfg_req = 1'b1;
    result.low = edge_count;
    result.raise_time = $realtime;
    result.reset_hit = !rst_n || !core_alive();
    raise_edge = cfg_edge_count;
    if (record) begin
      register_events.push_back('{edge_count, OPEN_WINDOW, write, index, data, '1, 1'b0});
    end
    falls = core_reset_falls;
    waited = 0;
    in_flight_hit = 0;
    return_phase_hit = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        result.interrupted = 1;
        break;
      end
      // Raised at a falling cfg_clk edge, a request is passed to the core at the next rising
      // edge, so a core reset before that edge finds nothing in flight and the request waits.
      if (core_reset_falls != falls && !in_flight_hit && !result.reset_hit &&
          reset_fall_time - result.raise_time > CFG_HALF_PERIOD_NS) begin
        in_flight_hit = 1;
        return_phase_hit = ack_at_fall === 1'b1;
      end
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("register port hung: no acknowledge for %s of 0x%02h", write ? "a write" : "a read", index));
        break;
      end
    end
    result.acked = cfg_ack === 1'b1;
    result.high = edge_count;
    result.ack_time = $realtime;
    result.rdata = cfg_rdata;
    if (core_reset_falls != falls) begin
      result.reset_hit = 1;
    end
    if (result.acked && write && cfg_rdata !== '0) begin
      fail($sformatf("cfg_rdata 0x%08h with the acknowledge of a write", cfg_rdata));
    end

    // Least acknowledge latency: the request and the core's answer each cross two synchronizer
    // flops, and a request that waits for a core reset to end crosses only once the core's own
    // alive flag has come through its synchronizer.
    aborted = in_flight_hit && !return_phase_hit;
    waited_reset = result.reset_hit && !in_flight_hit && (core_reset_falls == falls || reset_fall_time < result.ack_time);
    if (result.acked && !result.interrupted && !aborted && cfg_edge_count - raise_edge < 5) begin
      fail($sformatf("acknowledge of 0x%02h on the cfg_clk edge %0d after the request, before the fifth",
                     index, cfg_edge_count - raise_edge));
    end
    if (result.acked && !result.interrupted && !aborted && waited_reset && cfg_edge_count - alive_cfg_edge < 8) begin
      fail($sformatf("acknowledge of 0x%02h on the cfg_clk edge %0d after the core left reset, before the eighth",
                     index, cfg_edge_count - alive_cfg_edge));
    end

    // A request without its acknowledge when rst_n fell is aborted and reads 0. Once acknowledged
    // it is left open whether ABORTED is set, since the master still holds cfg_req then.
    if (result.acked && in_flight_hit && !return_phase_hit) begin
      aborted_state = 1;
      if (!write && result.rdata !== '0) begin
        fail($sformatf("read of 0x%02h ended by a core reset returned 0x%08h", index, result.rdata));
      end
    end
    else if (result.acked && in_flight_hit && aborted_state == 0) begin
      aborted_state = 2;
    end

    if (record) begin
      if (!result.acked || result.reset_hit || result.interrupted) begin
        void'(register_events.pop_back());
      end
      else begin
        mask = '1;
        if (!write && index == REG_STATUS) begin
          mask[STATUS_ABORTED] = 1'b0;
        end
        register_events[register_events.size() - 1].high = result.high;
        register_events[register_events.size() - 1].mask = mask;
        if (!write) begin
          register_events[register_events.size() - 1].data = result.rdata;
        end
      end
    end
    if (result.acked && !write && index == REG_STATUS && !result.interrupted && aborted_state < 2 &&
        result.rdata[STATUS_ABORTED] !== aborted_state[0]) begin
      fail($sformatf("STATUS.ABORTED read %b, expected %0d", result.rdata[STATUS_ABORTED], aborted_state));
    end
    if (result.acked && write && index == REG_STATUS && data[STATUS_ABORTED] && !result.interrupted) begin
      aborted_state = 0;
    end

    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack === 1'b1 && cfg_rst_n) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("register port hung: acknowledge of 0x%02h never fell", index));
        break;
      end
    end
    if (hold_frames) begin
      repeat (2) @(negedge clk);
      frame_hold--;
    end
  endtask

  function automatic bit holds_frames(logic [7:0] index);
    return index == REG_CONTROL || index == REG_COMMIT || index == REG_STATUS ||
           index == REG_ACTIVE_RATE || index == REG_ACTIVE_INIT_CREDIT || index == REG_ACTIVE_SETTING;
  endfunction

  task automatic cfg_write(input logic [7:0] index, input logic [31:0] data);
    transfer_t result;
    cfg_transfer(1'b1, index, data, holds_frames(index), 1'b1, result);
  endtask

  task automatic cfg_read(input logic [7:0] index, output logic [31:0] data);
    transfer_t result;
    cfg_transfer(1'b0, index, 32'h0, holds_frames(index), 1'b1, result);
    data = result.rdata;
  endtask

  task automatic cfg_check(input logic [7:0] index);
    logic [31:0] data;
    cfg_read(index, data);
  endtask

  task automatic load_row(input int row, input table_row_t value);
    for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
      cfg_write(REG_TABLE_DATA0 + word, word < TABLE_DATA_WORDS - 1 ? value[32*word +: 32] : {14'b0, value[32*word +: 18]});
    end
    cfg_write(REG_TABLE_CMD, 32'h100 | row);
  endtask

  // Both rows of a setting: D4 coding for 12-bit subframes and Z4 for 13-bit ones
  task automatic load_setting(input int setting, input bit shaping_z4 = 0, input bit swap_coding = 0);
    load_row(2 * setting, random_row(seed * 131 + 2 * setting, swap_coding, shaping_z4));
    load_row(2 * setting + 1, random_row(seed * 131 + 2 * setting + 1, !swap_coding, shaping_z4));
  endtask

  task automatic configure(input int setting, input logic [23:0] rate, input logic [23:0] init_credit);
    cfg_write(REG_SETTING, setting);
    cfg_write(REG_RATE, rate);
    cfg_write(REG_INIT_CREDIT, init_credit);
    cfg_write(REG_COMMIT, 32'h1);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Returns 0.1 ns after cfg_clk edge `number`, so that the edge count has settled
  task automatic wait_cfg_edge(input longint number);
    while (cfg_edge_count < number) begin
      @(posedge cfg_clk);
      #0.1;
    end
  endtask

  task automatic pulse_frame();
    frame_request = 1;
    @(negedge clk);
    @(negedge clk);
  endtask

  // Lets the seven-edge lag of the model run out
  task automatic settle();
    wait_cycles(OUTPUT_DELAY + 3);
  endtask

  task automatic power_up();
    scenario = "power-up";

    // Both resets fall just after time zero. A reset that is low from the start has no falling
    // edge in zero-delay simulation, so the flops that it sets asynchronously would wait for the
    // first clock edge, which a real power-up does not.
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(6);
    repeat (4) @(negedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    while (!core_alive()) begin
      @(negedge clk);
    end
    repeat (3) @(negedge cfg_clk);
    aborted_state = 0;
    fec_enable = 1;
  endtask

  // rst_n low for `low_ns`, falling `phase_ns` after a falling clk edge
  task automatic core_reset_pulse(input real low_ns, input real phase_ns);
    frame_hold++;
    wait_cycles(3);
    #(phase_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    @(negedge clk);
    while (!core_alive()) begin
      @(negedge clk);
    end
    wait_cycles(4);
    frame_hold--;
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
    aborted_state = 0;
  endtask

  // True once the model has issued every subframe that the delivered rows allow
  function automatic bit model_drained();
    return reference.issuing && !ambiguous &&
           reference.pointer + subframe_bits(reference.next_thirteen()) > rows_of_model_epoch() * ROW_BITS;
  endfunction

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    settle();
    while (!model_drained()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("issue stopped at pointer %0d with %0d rows delivered", reference.pointer, rows_of_model_epoch()));
        return;
      end
    end
  endtask

  // Holds back the row that the subframe nearest `target` bits into its row waits for, then a gap of `gap` cycles
  task automatic stall_at(input int target, input int gap, output int offset);
    smap_reference projection;
    longint have;
    longint best_rows;
    int best_offset;
    longint rows;
    int stall_offset;
    projection = new reference;
    have = beats_sent;
    best_rows = -1;
    best_offset = 0;
    for (rows = have; rows < have + 48; rows++) begin
      while (projection.pointer + subframe_bits(projection.next_thirteen()) <= rows * ROW_BITS) begin
        void'(projection.skip());
      end
      stall_offset = int'(projection.pointer % ROW_BITS);
      if (projection.pointer < rows * ROW_BITS &&
          (best_rows < 0 || (stall_offset > target ? stall_offset - target : target - stall_offset) <
                            (best_offset > target ? best_offset - target : target - best_offset))) begin
        best_rows = rows;
        best_offset = stall_offset;
      end
    end
    offset = best_offset;
    fec_limit = best_rows;
    wait_drained(400);
    wait_cycles(gap);
    fec_limit = -1;
  endtask
