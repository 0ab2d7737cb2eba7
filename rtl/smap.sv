// Burdock-SMAP top level. FEC beats fill the bit buffer, the credit loop decides one subframe a
// cycle, and the feeder rotates the two-row window and cuts it into the lane groups of eight tiles.
// A subframe decided at edge I reaches the tile inputs at I+4 and leaves on sym_data at I+7.

module smap
  import smap_pkg::*;
(
  input  logic                         clk,
  input  logic                         cfg_clk,
  input  logic                         rst_n,
  input  logic                         cfg_rst_n,
  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]     cfg_wdata,
  output logic                         cfg_ack,
  output logic [CFG_DATA_BITS-1:0]     cfg_rdata,
  input  logic                         fec_valid,
  input  logic [ROW_BITS-1:0]          fec_data,
  output logic                         fec_ready,
  input  logic                         frame_start,
  output logic                         sym_valid,
  output logic [TABLE_ADDR_BITS-1:0]   sym_mode,
  output logic [LANES*SYMBOL_BITS-1:0] sym_data,
  input  logic                         scan_en,
  input  logic                         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The scan chains are stitched in the layout.
  input  logic [8:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]                   scan_out
);

  localparam int FINE_SPAN = (LANES_PER_TILE % 8 == 0) ? 0 : 56;
  localparam int FEED_BITS = FINE_SPAN + SUBFRAME_MAX_BITS;
  localparam int SHIFT_COPIES = 8;

  assign scan_out = '0;

  // Core reset
  // Each tile and its feeder slice take a copy of the logic reset of their own. One net from one
  // register to all eight tiles spans the row: on the global routes of run 006 it missed setup by
  // 196 ps, and by 52 ps after setup repair, at the tiles' reset pins.
  // Each 64-bit chunk of the beat, window, rotation and carry registers also has its own copy.
  // About 5,000 registers on the one logic reset net, from x 70 to 564 um, gave the worst setup
  // path of run 020 after its ECO stage (-58.5 ps at SS, 84 of 102 failing endpoints). The
  // chunks' clock gates stay on the logic reset, which releases on the same edge, so that their
  // enables share one OR as before. With a copy for each gate, each gate's own OR went beside
  // its copy's registers, up to 200 um from the gate (run 021: -346 ps into a rotation gate's
  // enable on the global routes).
  localparam int FEED_CHUNKS = (FEED_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam int RESET_COPIES = TILES + 2 * CHUNKS + 2 * FEED_CHUNKS;

  logic                    port_reset;
  logic                    reset;
  logic [RESET_COPIES-1:0] reset_copy;
  logic [TILES-1:0]        tile_reset;
  logic [CHUNKS-1:0]       beat_reset;
  logic [CHUNKS-1:0]       window_reset;
  logic [FEED_CHUNKS-1:0]  rotate_reset;
  logic [FEED_CHUNKS-1:0]  carry_reset;

  smap_reset_sync #(
    .COPIES(RESET_COPIES)
  ) u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_reset(port_reset),
    .logic_reset(reset),
    .copy_reset(reset_copy),
    .reset_start()
  );

  assign {carry_reset, rotate_reset, window_reset, beat_reset, tile_reset} = reset_copy;

  // Register port
  logic                     req_to_core;
  logic [CFG_ADDR_BITS-1:0] held_addr;
  logic                     held_we;
  logic [CFG_DATA_BITS-1:0] held_wdata;
  logic                     ack_from_core;
  logic [CFG_DATA_BITS-1:0] rdata_from_core;
  logic                     core_alive;

  smap_cfg_port u_cfg_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .req_to_core(req_to_core),
    .held_addr(held_addr),
    .held_we(held_we),
    .held_wdata(held_wdata),
    .ack_from_core(ack_from_core),
    .rdata_from_core(rdata_from_core),
    .core_alive(core_alive)
  );

  // Core registers
  logic                       frame_act;
  logic                       issuing;
  logic                       run;
  logic                       pending_valid;
  logic [CREDIT_BITS-1:0]     pending_rate;
  logic [CREDIT_BITS-1:0]     pending_init;
  logic [SETTING_BITS-1:0]    pending_setting;
  logic [CREDIT_BITS-1:0]     active_rate;
  logic [CREDIT_BITS-1:0]     active_init;
  logic [SETTING_BITS-1:0]    active_setting;
  logic                       table_cmd_valid;
  logic                       table_cmd_write;
  logic [TABLE_ADDR_BITS-1:0] table_cmd_row;
  logic [ROW_FIELD_BITS-1:0]  table_cmd_wdata;
  logic [ROW_FIELD_BITS-1:0]  table_row;

  smap_regs u_regs (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .req_from_cfg(req_to_core),
    .addr(held_addr),
    .we(held_we),
    .wdata(held_wdata),
    .ack_to_cfg(ack_from_core),
    .rdata_to_cfg(rdata_from_core),
    .core_alive(core_alive),
    .frame_act(frame_act),
    .issuing(issuing),
    .run(run),
    .pending_valid(pending_valid),
    .pending_rate(pending_rate),
    .pending_init(pending_init),
    .pending_setting(pending_setting),
    .active_rate(active_rate),
    .active_init(active_init),
    .active_setting(active_setting),
    .table_cmd_valid(table_cmd_valid),
    .table_cmd_write(table_cmd_write),
    .table_cmd_row(table_cmd_row),
    .table_cmd_wdata(table_cmd_wdata),
    .table_rdata(table_row)
  );

  // FEC port and bit buffer
  logic                      row_freed;
  logic                      beat_valid;
  logic [ROW_BITS-1:0]       beat_data;
  logic [1:0]                  read_enable;
  logic [2*ROW_INDEX_BITS-1:0] read_row;
  logic [ROW_BITS-1:0]         read_data;

  smap_fec_port u_fec_port (
    .clk(clk),
    .reset(reset),
    .port_reset(port_reset),
    .chunk_reset(beat_reset),
    .scan_en(scan_en),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .fec_ready(fec_ready),
    .row_freed(row_freed),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  smap_bitbuf u_bitbuf (
    .clk(clk),
    .reset(reset),
    .write_enable(beat_valid),
    .write_data(beat_data),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data)
  );

  // Credit loop
  logic [2:0]                 window_ready;
  logic                       decision_valid;
  logic                       decision_thirteen;
  logic [TABLE_ADDR_BITS-1:0] decision_table_row;
  logic [2:0]                 decision_fine;
  logic [SHIFT_COPIES*(POINTER_BITS-6)-1:0] decision_shift;
  logic [ROW_INDEX_BITS-1:0]  window_row;
  logic                       window_issuing;
  logic                       window_cross;
  logic                       window_stall;
  logic                       window_span;

  smap_credit_loop #(
    .SHIFT_COPIES(SHIFT_COPIES)
  ) u_credit_loop (
    .clk(clk),
    .reset(reset),
    .frame_start(frame_start),
    .run(run),
    .pending_valid(pending_valid),
    .pending_rate(pending_rate),
    .pending_init(pending_init),
    .pending_setting(pending_setting),
    .active_rate(active_rate),
    .active_init(active_init),
    .active_setting(active_setting),
    .window_ready(window_ready),
    .frame_act(frame_act),
    .issuing(issuing),
    .decision_valid(decision_valid),
    .decision_thirteen(decision_thirteen),
    .decision_table_row(decision_table_row),
    .decision_fine(decision_fine),
    .decision_shift(decision_shift),
    .window_row(window_row),
    .window_issuing(window_issuing),
    .window_cross(window_cross),
    .window_stall(window_stall),
    .window_span(window_span),
    .row_freed(row_freed)
  );

  // Window and read-ahead
  logic [2*ROW_BITS-1:0] window;

  smap_window u_window (
    .clk(clk),
    .reset(reset),
    .chunk_reset(window_reset),
    .scan_en(scan_en),
    .run(run),
    .frame_act(frame_act),
    .issuing(window_issuing),
    .row(window_row),
    .crossed(window_cross),
    .stall(window_stall),
    .span(window_span),
    .write_event(beat_valid),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_data(read_data),
    .window(window),
    .ready(window_ready)
  );

  // Point table, read at I+1
  smap_ptable u_ptable (
    .clk(clk),
    .reset(reset),
    .pipe_read(decision_valid),
    .pipe_addr(decision_table_row),
    .cmd_valid(table_cmd_valid),
    .cmd_write(table_cmd_write),
    .cmd_row(table_cmd_row),
    .cmd_wdata(table_cmd_wdata),
    .rdata(table_row)
  );

  // Chunk rotation, I+1
  logic                 rotate_valid;
  logic                 rotate_thirteen;
  logic [2:0]           rotate_fine;
  logic [FEED_BITS-1:0] rotate_bits;

  smap_rotate #(
    .SHIFT_COPIES(SHIFT_COPIES)
  ) u_rotate (
    .clk(clk),
    .reset(reset),
    .chunk_reset(rotate_reset),
    .scan_en(scan_en),
    .in_valid(decision_valid),
    .in_thirteen(decision_thirteen),
    .in_fine(decision_fine),
    .in_shift(decision_shift),
    .window(window),
    .out_valid(rotate_valid),
    .out_thirteen(rotate_thirteen),
    .out_fine(rotate_fine),
    .out_bits(rotate_bits)
  );

  // Carry stage, I+2
  logic [TILES-1:0]          carry_valid;
  logic [TILES-1:0]          carry_thirteen;
  logic [3*TILES-1:0]        carry_fine;
  logic [FEED_BITS-1:0]      carry_bits;
  logic [ROW_FIELD_BITS-1:0] carry_row;

  smap_carry #(
    .COPIES(TILES)
  ) u_carry (
    .clk(clk),
    .reset(reset),
    .chunk_reset(carry_reset),
    .scan_en(scan_en),
    .in_valid(rotate_valid),
    .in_thirteen(rotate_thirteen),
    .in_fine(rotate_fine),
    .in_bits(rotate_bits),
    .in_row(table_row),
    .out_valid(carry_valid),
    .out_thirteen(carry_thirteen),
    .out_fine(carry_fine),
    .out_bits(carry_bits),
    .out_row(carry_row)
  );

  // Feeder slices at I+3 and tiles at I+4 to I+7
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int LOW = 12 * LANES_PER_TILE * t;
    localparam int SPAN = LANES_PER_TILE * t + 13 * LANES_PER_TILE + FINE_SPAN;

    logic                                 slice_valid;
    logic                                 slice_thirteen;
    logic [LANES_PER_TILE*GROUP_BITS-1:0] slice_groups;
    logic [ROW_FIELD_BITS-1:0]            slice_row;
    // verilator lint_off UNUSEDSIGNAL
    logic [CHAINS_PER_TILE-1:0]           tile_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    smap_slice #(
      .TILE(t)
    ) u_slice (
      .clk(clk),
      .reset(tile_reset[t]),
      .scan_en(scan_en),
      .in_valid(carry_valid[t]),
      .in_thirteen(carry_thirteen[t]),
      .in_fine(carry_fine[3*t +: 3]),
      .in_bits(carry_bits[LOW +: SPAN]),
      .in_row(carry_row),
      .out_valid(slice_valid),
      .out_thirteen(slice_thirteen),
      .out_groups(slice_groups),
      .out_row(slice_row)
    );

    smap_tile u_tile (
      .clk(clk),
      .reset(tile_reset[t]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in('0),
      .scan_out(tile_scan_out),
      .in_valid(slice_valid),
      .in_thirteen(slice_thirteen),
      .in_groups(slice_groups),
      .in_row(slice_row),
      .out_data(sym_data[LANES_PER_TILE*SYMBOL_BITS*t +: LANES_PER_TILE*SYMBOL_BITS])
    );
  end

  // Valid and mode, I+7
  smap_symbol_tag u_symbol_tag (
    .clk(clk),
    .reset(reset),
    .in_valid(decision_valid),
    .in_mode(decision_table_row),
    .sym_valid(sym_valid),
    .sym_mode(sym_mode)
  );

endmodule
