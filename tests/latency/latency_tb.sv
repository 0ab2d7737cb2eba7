// Latency from every bit buffer read to the last symbols that the read feeds

module latency_tb;

  `include "smap_env.svh"

  import smap_latency_log::*;

  int limit = 14;
  longint edge_of_ps [longint];
  longint posedges = 0;
  real now;

  always @(posedge clk) begin
    posedges++;
    now = $realtime;
    edge_of_ps[longint'($rtoi(now * 1000.0 + 0.5))] = posedges;
  end

  typedef struct {
    longint edge_number;
    longint row;
    int column;
    longint latest_use;
  } buffer_read_t;

  // Chunk key {row, column}, chunk reads in edge order
  function automatic longint chunk_key(longint row, int column);
    return row * CHUNKS + column;
  endfunction

  task automatic traffic();
    int offset;
    int targets [8] = '{200, 600, 1000, 200, 600, 1000, 200, 1000};
    int gaps [8] = '{20, 60, 100, 100, 20, 60, 40, 80};

    scenario = "latency: setup";
    load_setting(1);
    configure(1, 24'h9d89d8, 24'h2468ac);
    cfg_write(REG_CONTROL, 32'h1);
    frame_period = 250;
    frame_countdown = 4;
    wait_cycles(300);

    scenario = "latency: sustained flow";
    require_valid = 1;
    wait_cycles(500);
    require_valid = 0;

    scenario = "latency: drained buffer";
    frame_period = 0;
    fec_limit = beats_sent;
    wait_drained(400);
    foreach (targets[i]) begin
      scenario = $sformatf("latency: gap of %0d cycles near pointer %0d", gaps[i], targets[i]);
      stall_at(targets[i], gaps[i], offset);
      $display("stall %0d: subframe at bit %0d of its row waited %0d cycles", i, offset, gaps[i]);
    end

    scenario = "latency: stop and restart";
    wait_cycles(30);
    cfg_write(REG_CONTROL, 32'h0);
    wait_cycles(40);
    cfg_write(REG_CONTROL, 32'h1);
    pulse_frame();
    wait_cycles(200);

    scenario = "latency: back-pressure";
    frame_period = 200;
    fec_percent = 75;
    wait_cycles(500);
    fec_percent = 100;
    wait_cycles(300);
    frame_period = 0;
    settle();
    wait_cycles(20);
  endtask

  task automatic measure();
    access_t ordered [$];
    logic [15:0] candidates [int];
    longint writes_seen [int];
    longint row_at [longint];
    buffer_read_t reads [$];
    int reads_of [longint][$];
    int column;
    longint key;
    longint row;
    longint first_row;
    longint last_row;
    longint chunk_first;
    longint chunk_last;
    int found;
    longint worst;
    int worst_read;
    int over;
    int idle_reads;
    int rereads;
    int unwritten;
    beat_t beat;
    longint edge_number;

    // Reads ahead of writes at one edge, since a read returns the old word
    ordered = accesses;
    ordered.sort() with (item.time_ps * 2 + (item.write ? 1 : 0));

    // Column of each macro from the beats written into it
    foreach (ordered[i]) begin
      if (ordered[i].write) begin
        if (!candidates.exists(ordered[i].instance_id)) begin
          candidates[ordered[i].instance_id] = '1;
          writes_seen[ordered[i].instance_id] = 0;
        end
        beat = stream.beat(0, writes_seen[ordered[i].instance_id]);
        for (int c = 0; c < CHUNKS; c++) begin
          if (beat[CHUNK_BITS*c +: CHUNK_BITS] != ordered[i].data) begin
            candidates[ordered[i].instance_id][c] = 1'b0;
          end
        end
        writes_seen[ordered[i].instance_id]++;
      end
    end
    foreach (candidates[id]) begin
      if ($countones(candidates[id]) != 1) begin
        fail($sformatf("buffer macro %0d does not hold one column of the beats (candidates %04h)", id, candidates[id]));
      end
    end

    // Stream row behind each read
    foreach (writes_seen[id]) begin
      writes_seen[id] = 0;
    end
    unwritten = 0;
    foreach (ordered[i]) begin
      column = 0;
      for (int c = 0; c < CHUNKS; c++) begin
        if (candidates[ordered[i].instance_id][c]) begin
          column = c;
        end
      end
      key = longint'(ordered[i].instance_id) * BUFFER_ROWS + ordered[i].address;
      if (ordered[i].write) begin
        row_at[key] = writes_seen[ordered[i].instance_id];
        writes_seen[ordered[i].instance_id]++;
      end
      else if (!row_at.exists(key)) begin
        unwritten++;
      end
      else begin
        edge_number = edge_of_ps.exists(ordered[i].time_ps) ? edge_of_ps[ordered[i].time_ps] : -1;
        if (edge_number < 0) begin
          fail($sformatf("buffer read at %0d ps away from a clk edge", ordered[i].time_ps));
        end
        reads.push_back('{edge_number, row_at[key], column, -1});
        reads_of[chunk_key(row_at[key], column)].push_back(reads.size() - 1);
      end
    end

    // Each subframe is fed by the last read of each chunk it touches before its decision edge
    foreach (issued_log[s]) begin
      first_row = issued_log[s].pointer / ROW_BITS;
      last_row = (issued_log[s].pointer + issued_log[s].bits - 1) / ROW_BITS;
      for (row = first_row; row <= last_row; row++) begin
        chunk_first = row == first_row ? (issued_log[s].pointer % ROW_BITS) / CHUNK_BITS : 0;
        chunk_last = row == last_row ? ((issued_log[s].pointer + issued_log[s].bits - 1) % ROW_BITS) / CHUNK_BITS : CHUNKS - 1;
        for (longint c = chunk_first; c <= chunk_last; c++) begin
          found = -1;
          if (reads_of.exists(chunk_key(row, int'(c)))) begin
            foreach (reads_of[chunk_key(row, int'(c))][r]) begin
              if (reads[reads_of[chunk_key(row, int'(c))][r]].edge_number < issued_log[s].decision) begin
                found = reads_of[chunk_key(row, int'(c))][r];
              end
            end
          end
          if (found < 0) begin
            fail($sformatf("subframe decided at edge %0d uses row %0d chunk %0d, which was not read before",
                           issued_log[s].decision, row, c));
          end
          else if (issued_log[s].decision + OUTPUT_DELAY > reads[found].latest_use) begin
            reads[found].latest_use = issued_log[s].decision + OUTPUT_DELAY;
          end
        end
      end
    end

    worst = 0;
    worst_read = -1;
    over = 0;
    idle_reads = 0;
    rereads = 0;
    foreach (reads[r]) begin
      if (reads_of[chunk_key(reads[r].row, reads[r].column)][0] != r) begin
        rereads++;
      end
      if (reads[r].latest_use < 0) begin
        idle_reads++;
      end
      else begin
        if (reads[r].latest_use - reads[r].edge_number > worst) begin
          worst = reads[r].latest_use - reads[r].edge_number;
          worst_read = r;
        end
        if (reads[r].latest_use - reads[r].edge_number > limit) begin
          over++;
          if (over <= 5) begin
            fail($sformatf("row %0d chunk %0d read at edge %0d feeds symbols leaving after edge %0d, %0d cycles",
                           reads[r].row, reads[r].column, reads[r].edge_number, reads[r].latest_use,
                           reads[r].latest_use - reads[r].edge_number));
          end
        end
      end
    end
    $display("%0d chunk reads (%0d re-reads, %0d feeding no symbol, %0d of unwritten rows), %0d subframes",
             reads.size(), rereads, idle_reads, unwritten, issued_log.size());
    if (worst_read >= 0) begin
      $display("longest: row %0d chunk %0d read at edge %0d, last symbols after edge %0d",
               reads[worst_read].row, reads[worst_read].column, reads[worst_read].edge_number, reads[worst_read].latest_use);
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (over > 0) begin
      fail($sformatf("%0d reads exceed the limit of %0d cycles", over, limit));
    end
    if (issued_log.size() == 0 || reads.size() == 0) begin
      fail("no subframe or no buffer read to measure");
    end
  endtask

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 14;
    end
    seed = 5;
    random_state = mix32(seed);
    stream = new(mix32(seed * 7919));
    reference = new();
    watchdog_cycles = 20000;
    log_subframes = 1;
    power_up();
    traffic();
    scenario = "latency: measurement";
    measure();
    $display("limit %0d cycles", limit);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end
    else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
