// Clock gating of smap_tile: every gated clock pulses exactly at the edges where its stage loads

`timescale 1ns/1ps

module gating_tb;

  import smap_pkg::*;

  localparam int STAGES = 4;
  localparam int RESET_EDGES = 3;
  localparam int IDLE_EDGES = 20;
  localparam int TRAFFIC_EDGES = 4000;
  localparam int MAX_REPORTED = 4;

  // Clock
  logic clk = 1'b0;

  initial begin
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // Ports
  logic reset = 1'b1;
  logic in_valid = 1'b0;
  logic in_thirteen = 1'b0;
  logic [LANES_PER_TILE*GROUP_BITS-1:0] in_groups = '0;
  logic [ROW_FIELD_BITS-1:0] in_row = '0;
  logic [LANES_PER_TILE*SYMBOL_BITS-1:0] out_data;
  logic [CHAINS_PER_TILE-1:0] scan_out;

  smap_tile u_tile (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_thirteen(in_thirteen),
    .in_groups(in_groups),
    .in_row(in_row),
    .out_data(out_data)
  );

  string stage_names [STAGES] = '{"input", "rounding", "fix", "output"};

  // Gated clock pulses
  longint pulses [STAGES] = '{default: 0};

  always @(posedge u_tile.input_clk) pulses[0]++;
  always @(posedge u_tile.round_clk) pulses[1]++;
  always @(posedge u_tile.fix_clk) pulses[2]++;
  always @(posedge u_tile.output_clk) pulses[3]++;

  // Expected loads
  // A stage loads in reset and at the edge after its predecessor took a subframe. A subframe
  // that meets a reset is dropped, so it is not carried on.
  longint loads [STAGES] = '{default: 0};
  bit carried [STAGES] = '{default: 0};
  longint edges = 0;

  always @(posedge clk) begin
    edges++;
    for (int stage = STAGES - 1; stage > 0; stage--) begin
      if (reset || carried[stage-1]) begin
        loads[stage]++;
      end
      carried[stage] = carried[stage-1] && !reset;
    end
    if (reset || in_valid) begin
      loads[0]++;
    end
    carried[0] = in_valid && !reset;
  end

  // Pulses and loads are compared in the low phase, after every pulse of the edge has been counted.
  int errors = 0;

  always @(negedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      if (pulses[stage] != loads[stage]) begin
        errors++;
        if (errors <= MAX_REPORTED) begin
          $display("GATING FAIL at edge %0d: %s stage gave %0d gated clock pulses, %0d loads expected",
                   edges, stage_names[stage], pulses[stage], loads[stage]);
        end
      end
    end
  end

  // Stimulus
  // A fixed xorshift sequence gives every simulator and every run the same traffic.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32*word +: 32] = random_word();
    end
    return bits;
  endfunction

  initial begin
    repeat (RESET_EDGES) @(negedge clk);
    reset = 1'b0;

    // Idle after reset
    repeat (IDLE_EDGES) @(negedge clk);

    // Random traffic with resets
    repeat (TRAFFIC_EDGES) begin
      @(negedge clk);
      in_valid = (random_word() % 4) != 0;
      in_thirteen = (random_word() % 2) == 1;
      in_groups = (LANES_PER_TILE*GROUP_BITS)'(random_bits());
      in_row = (ROW_FIELD_BITS)'(random_bits());
      reset = (random_word() % 97) == 0;
    end
    @(negedge clk);
    #0.1;

    // Summary
    $display("%0d edges", edges);
    for (int stage = 0; stage < STAGES; stage++) begin
      $display("%-8s stage: %0d gated clock pulses, %0d loads expected", stage_names[stage], pulses[stage], loads[stage]);
    end
    if (errors != 0) begin
      $display("GATING FAIL: pulses and loads differ at %0d stage edges", errors);
      $fatal(1, "gated clock pulses differ from the loads");
    end
    $display("GATING PASS");
    $finish;
  end

endmodule
