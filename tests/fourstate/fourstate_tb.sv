// Four-state check of smap: control outputs stay known once reset has acted, with X on data inputs

`timescale 1ns/1ps

module fourstate_tb;

  import smap_pkg::*;

  localparam int CFG_TIMEOUT = 100;

  // Register indices, as in the interface specification
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] COMMIT = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] RATE = 8'h04;
  localparam logic [7:0] INIT_CREDIT = 8'h05;
  localparam logic [7:0] SETTING = 8'h06;
  localparam logic [7:0] TABLE_DATA0 = 8'h10;
  localparam logic [7:0] TABLE_CMD = 8'h18;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    #1.337;
    forever #2.5 cfg_clk = !cfg_clk;
  end

  // Ports
  // Data inputs carry X whenever the interface leaves them free: fec_data and scan_in always,
  // and the request fields while cfg_req is low.
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'bx;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = 'x;
  logic [CFG_DATA_BITS-1:0] cfg_wdata = 'x;
  logic cfg_ack;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic fec_valid = 1'b0;
  logic [ROW_BITS-1:0] fec_data = 'x;
  logic fec_ready;
  logic frame_start = 1'b0;
  logic sym_valid;
  logic [TABLE_ADDR_BITS-1:0] sym_mode;
  logic [LANES*SYMBOL_BITS-1:0] sym_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 'x;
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

  integer errors = 0;
  integer core_edges = 0;
  integer cfg_edges = 0;
  integer subframes = 0;
  integer beats = 0;
  bit core_judging = 0;
  bit cfg_judging = 0;
  string phase = "power-up";

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("FOURSTATE FAIL [%s] at %0t: %s", phase, $realtime, text);
    end
  endtask

  // Each bit on its own, since $isunknown misreads some concatenations in Icarus
  function automatic bit bit_unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  // Judging starts at the edge where the reset clears the logic: E+3 on the core side
  // and X+2 for cfg_ack, counted from the first edge that samples the reset low
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges = core_edges + 1;
      if (core_edges >= 4) begin
        core_judging = 1;
      end
    end
    else begin
      core_edges = 0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_edges = cfg_edges + 1;
      if (cfg_edges >= 3) begin
        cfg_judging = 1;
      end
    end
    else begin
      cfg_edges = 0;
    end
  end

  always @(negedge clk) begin
    if (core_judging) begin
      if (bit_unknown(fec_ready)) begin
        fail("fec_ready unknown");
      end
      if (bit_unknown(sym_valid)) begin
        fail("sym_valid unknown");
      end
      for (int i = 0; i < TABLE_ADDR_BITS; i++) begin
        if (bit_unknown(sym_mode[i])) begin
          fail($sformatf("sym_mode[%0d] unknown", i));
        end
      end
      for (int i = 0; i < 9; i++) begin
        if (bit_unknown(scan_out[i])) begin
          fail($sformatf("scan_out[%0d] unknown", i));
        end
      end
      if (sym_valid === 1'b1) begin
        subframes = subframes + 1;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_judging && bit_unknown(cfg_ack)) begin
      fail("cfg_ack unknown");
    end
  end

  // FEC stream: beats offered three cycles in four, data always X
  integer fec_phase = 0;
  bit fec_enable = 0;

  always @(negedge clk) begin
    if (fec_valid === 1'b1 && fec_ready === 1'b1) begin
      beats = beats + 1;
    end
    fec_phase = (fec_phase + 1) % 4;
    fec_valid = fec_enable && fec_phase != 0;
  end

  // Frame starts every 150 cycles
  integer frame_countdown = 150;
  bit frames_on = 0;

  always @(negedge clk) begin
    frame_start = 1'b0;
    if (frames_on) begin
      frame_countdown = frame_countdown - 1;
      if (frame_countdown == 0) begin
        frame_start = 1'b1;
        frame_countdown = 150;
      end
    end
  end

  // One four-phase transfer; the fields are X outside it
  task automatic transfer(input bit write, input logic [7:0] index, input logic [31:0] data);
    integer waited;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = index;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for index 0x%02h", index));
    end
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("acknowledge for index 0x%02h never fell", index));
    end
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  // Point-table rows with X contents: levels, offsets and lattice bits are all data
  task automatic load_unknown_row(input integer row);
    for (int word = 0; word < 6; word++) begin
      transfer(1'b1, TABLE_DATA0 + word, 'x);
    end
    transfer(1'b1, TABLE_CMD, 32'h100 | row);
  endtask

  task automatic configure(input logic [4:0] setting, input logic [23:0] rate, input logic [23:0] init_credit);
    transfer(1'b1, SETTING, {27'b0, setting});
    transfer(1'b1, RATE, {8'b0, rate});
    transfer(1'b1, INIT_CREDIT, {8'b0, init_credit});
    transfer(1'b1, COMMIT, 32'h1);
  endtask

  initial begin
    // Power-up with both resets low
    // They fall just after time zero, because a reset that is low from the start has no falling
    // edge to set the synchronizers' first flops before the first clock edge.
    $timeformat(-9, 1, " ns", 0);
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_cycles(8);
    if (!core_judging || !cfg_judging) begin
      fail("the power-up reset was not seen by both domains");
    end

    phase = "table load";
    fec_enable = 1;
    load_unknown_row(6);
    load_unknown_row(7);

    phase = "traffic";
    configure(5'd3, 24'h9d89d8, 24'h123456);
    transfer(1'b1, CONTROL, 32'h1);
    frames_on = 1;
    wait_cycles(700);
    transfer(1'b0, STATUS, 'x);
    transfer(1'b0, TABLE_DATA0, 'x);

    phase = "core reset in traffic";
    @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    wait_cycles(10);
    #0.2;
    rst_n = 1'b1;
    wait_cycles(10);
    configure(5'd3, 24'h31415a, 24'h271828);
    transfer(1'b1, CONTROL, 32'h1);
    wait_cycles(400);

    phase = "configuration reset in traffic";
    @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    transfer(1'b0, STATUS, 'x);
    wait_cycles(100);

    phase = "stop and table read";
    transfer(1'b1, CONTROL, 32'h0);
    wait_cycles(30);
    transfer(1'b1, TABLE_CMD, 32'h007);
    transfer(1'b0, TABLE_DATA0 + 5, 'x);
    fec_enable = 0;
    frames_on = 0;
    wait_cycles(20);

    if (subframes == 0 || beats == 0) begin
      fail($sformatf("nothing moved: %0d beats, %0d subframes", beats, subframes));
    end
    $display("%0d beats taken, %0d subframes issued", beats, subframes);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end
    else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: the run did not finish");
    $display("FOURSTATE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
