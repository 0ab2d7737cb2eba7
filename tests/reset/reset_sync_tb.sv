// smap_reset_sync against the reset edges of the Burdock-SMAP interface (section Resets)

`timescale 1ns/1ps

module reset_sync_tb;

  localparam int COPIES = 2;
  localparam int WINDOW = 20;
  localparam int IDLE_EDGES = 8;

  // Clock, rising at every whole nanosecond
  logic clk = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  logic rst_n = 1'b0;
  logic port_reset;
  logic logic_reset;
  logic [COPIES-1:0] copy_reset;

  smap_reset_sync #(
    .COPIES(COPIES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .port_reset(port_reset),
    .logic_reset(logic_reset),
    .copy_reset(copy_reset)
  );

  // Outputs after each edge of a trial
  int edges = 0;
  int base = 0;
  bit recording = 0;
  logic [WINDOW-1:0] port_seen;
  logic [WINDOW-1:0] logic_seen;
  logic [COPIES-1:0] copy_seen [WINDOW];
  logic [WINDOW-1:0] moved;

  always @(posedge clk) begin
    edges++;
  end

  // Outputs are read 0.1 ns after each edge and again 0.9 ns after it, and must not move between.
  always @(posedge clk) begin
    int k;
    #0.1;
    k = edges - base;
    if (recording && k >= 0 && k < WINDOW) begin
      port_seen[k] = port_reset;
      logic_seen[k] = logic_reset;
      copy_seen[k] = copy_reset;
      #0.8;
      moved[k] = port_reset !== port_seen[k] || logic_reset !== logic_seen[k] || copy_reset !== copy_seen[k];
    end
  end

  int errors = 0;
  int trials = 0;

  function automatic void fail(string name, string text);
    errors++;
    $display("RESET FAIL [%s] %s", name, text);
  endfunction

  // Edges after which a recorded output is high, as runs such as "4-9, 11"
  function automatic string runs_text(input logic [WINDOW-1:0] seen);
    string text;
    int start;
    text = "";
    start = -1;
    for (int k = 0; k <= WINDOW; k++) begin
      if (k < WINDOW && seen[k] !== 1'b0 && start < 0) begin
        start = k;
      end
      else if ((k == WINDOW || seen[k] === 1'b0) && start >= 0) begin
        if (text != "") begin
          text = {text, ", "};
        end
        if (start == k - 1) begin
          text = {text, $sformatf("%0d", start)};
        end
        else begin
          text = {text, $sformatf("%0d-%0d", start, k - 1)};
        end
        start = -1;
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  // One reset, with rst_n falling and rising at the given times after edge 0 of the trial. With
  // late_set, the release reaches catch1 50 ps after rst_n rises, as a slow path to its set pin would.
  task automatic run_trial(input string name, input real fall_ns, input real rise_ns, input bit late_set);
    int first_low;
    int first_high;
    int runs;
    int first;
    int last;
    bit logic_reported;
    bit copy_reported;
    trials++;

    // Edges E and D
    // A pulse between two edges counts as sampled low at the next edge, and high at the one after.
    first_low = $rtoi($ceil(fall_ns));
    first_high = $rtoi($ceil(rise_ns));
    if (first_high <= first_low) begin
      first_high = first_low + 1;
    end

    // Stimulus
    rst_n = 1'b1;
    repeat (IDLE_EDGES) @(posedge clk);
    #0.05;
    base = edges;
    recording = 1;
    #(fall_ns - 0.05);
    rst_n = 1'b0;
    #(rise_ns - fall_ns);
    if (late_set) begin
      force u_dut.catch1 = 1'b1;
    end
    rst_n = 1'b1;
    if (late_set) begin
      #0.05;
      release u_dut.catch1;
    end
    while (edges - base < WINDOW) begin
      @(posedge clk);
    end
    #0.95;
    recording = 0;

    $display("%s: E %0d, D %0d, port_reset high after edges %s, logic_reset high after edges %s",
             name, first_low, first_high, runs_text(port_seen), runs_text(logic_seen));

    // One run of port_reset, from E+1 to D, or to D+1 when a flop sees the release late
    runs = 0;
    first = -1;
    last = -1;
    for (int k = 0; k < WINDOW; k++) begin
      if (port_seen[k] !== 1'b0 && port_seen[k] !== 1'b1) begin
        fail(name, $sformatf("port_reset %b after edge %0d", port_seen[k], k));
      end
      if (port_seen[k] === 1'b1) begin
        if (k == 0 || port_seen[k-1] !== 1'b1) begin
          runs++;
        end
        if (first < 0) begin
          first = k;
        end
        last = k;
      end
    end
    if (runs != 1) begin
      fail(name, $sformatf("port_reset asserted in %0d runs, after edges %s", runs, runs_text(port_seen)));
    end
    if (first != first_low + 1) begin
      fail(name, $sformatf("port_reset first high after edge %0d, expected E+1 = %0d", first, first_low + 1));
    end
    if (last != first_high && !(late_set && last == first_high + 1)) begin
      fail(name, $sformatf("port_reset last high after edge %0d, expected D = %0d%s", last, first_high,
                           late_set ? " or D+1" : ""));
    end

    // logic_reset repeats port_reset one edge later, and every copy repeats logic_reset
    logic_reported = 0;
    copy_reported = 0;
    for (int k = 0; k < WINDOW; k++) begin
      if (logic_seen[k] !== (k == 0 ? 1'b0 : port_seen[k-1]) && !logic_reported) begin
        logic_reported = 1;
        fail(name, $sformatf("logic_reset %b after edge %0d, port_reset %b after edge %0d", logic_seen[k], k,
                             k == 0 ? 1'b0 : port_seen[k-1], k - 1));
      end
      if (copy_seen[k] !== {COPIES{logic_seen[k]}} && !copy_reported) begin
        copy_reported = 1;
        fail(name, $sformatf("copy_reset %b after edge %0d, logic_reset %b", copy_seen[k], k, logic_seen[k]));
      end
      if (moved[k]) begin
        fail(name, $sformatf("an output changed between edges %0d and %0d", k, k + 1));
      end
    end
  endtask

  initial begin
    repeat (IDLE_EDGES) @(posedge clk);

    // Level resets at both corners of assertion and release
    run_trial("level, changes 20 ps before edges", 2.98, 8.98, 1'b0);
    run_trial("level, changes 20 ps after edges", 2.02, 8.02, 1'b0);
    run_trial("level, fall before and rise after an edge", 2.98, 8.02, 1'b0);
    run_trial("level, fall after and rise before an edge", 2.02, 8.98, 1'b0);
    run_trial("level over one edge", 2.5, 3.5, 1'b0);
    run_trial("level over two edges", 2.5, 4.5, 1'b0);

    // Pulses between two edges
    run_trial("50 ps pulse", 2.40, 2.45, 1'b0);
    run_trial("900 ps pulse", 2.05, 2.95, 1'b0);
    run_trial("pulse ending 20 ps before an edge", 2.5, 2.98, 1'b0);

    // Release seen by the two sampling flops at different edges
    run_trial("late release at catch1, level over one edge", 2.5, 3.98, 1'b1);
    run_trial("late release at catch1, level over two edges", 2.5, 4.98, 1'b1);
    run_trial("late release at catch1, level over six edges", 2.5, 8.98, 1'b1);
    run_trial("late release at catch1, pulse ending 20 ps before an edge", 2.5, 2.98, 1'b1);

    if (errors != 0) begin
      $display("RESET FAIL: %0d errors in %0d trials", errors, trials);
      $fatal(1, "reset synchronizer timing");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
