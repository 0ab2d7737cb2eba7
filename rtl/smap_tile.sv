// Lane tile, hardened once and placed eight times. The tile registers one subframe's bit groups
// together with its point-table row, and each lane then maps its group to a symbol in three more
// stages, the last of which is the output register on out_data. The row fields run down the
// pipeline beside the lane data and are dropped after the last stage that uses them. Every stage
// is clock-gated on its valid, so the output registers hold between subframes.

module smap_tile
  import smap_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched in the layout, and nothing in the tile depends on test_mode.
  input  logic                                  test_mode,
  input  logic [CHAINS_PER_TILE-1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS_PER_TILE-1:0]            scan_out,
  input  logic                                  in_valid,
  input  logic                                  in_thirteen,
  input  logic [LANES_PER_TILE*GROUP_BITS-1:0]  in_groups,
  input  logic [ROW_FIELD_BITS-1:0]             in_row,
  output logic [LANES_PER_TILE*SYMBOL_BITS-1:0] out_data
);

  localparam int LEVEL_TABLE_BITS = LEVELS * LEVEL_BITS;
  localparam int OFFSET_FIELD_LSB = LEVEL_TABLE_BITS;
  localparam int OFFSET_FIELD_BITS = 4 * OFFSET_BITS;

  assign scan_out = '0;

  // Stage valids
  logic input_valid;
  logic round_valid;
  logic fix_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      round_valid <= 1'b0;
      fix_valid <= 1'b0;
    end
    else begin
      input_valid <= in_valid;
      round_valid <= input_valid;
      fix_valid <= round_valid;
    end
  end

  // Stage clock gates
  logic input_clk;
  logic round_clk;
  logic fix_clk;
  logic output_clk;

  smap_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  smap_clock_gate u_round_gate (
    .clk(clk),
    .enable(input_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(round_clk)
  );

  smap_clock_gate u_fix_gate (
    .clk(clk),
    .enable(round_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(fix_clk)
  );

  smap_clock_gate u_output_gate (
    .clk(clk),
    .enable(fix_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  // Row fields, input stage
  logic                      thirteen;
  logic [ROW_FIELD_BITS-1:0] input_row;

  always_ff @(posedge input_clk) begin
    if (reset) begin
      thirteen <= 1'b0;
      input_row <= '0;
    end
    else begin
      thirteen <= in_thirteen;
      input_row <= in_row;
    end
  end

  // Row fields, rounding stage
  logic                         round_shaping_z4;
  logic [OFFSET_FIELD_BITS-1:0] round_offsets;
  logic [LEVEL_TABLE_BITS-1:0]  round_levels;

  always_ff @(posedge round_clk) begin
    if (reset) begin
      round_shaping_z4 <= 1'b0;
      round_offsets <= '0;
      round_levels <= '0;
    end
    else begin
      round_shaping_z4 <= input_row[SHAPING_Z4_BIT];
      round_offsets <= input_row[OFFSET_FIELD_LSB +: OFFSET_FIELD_BITS];
      round_levels <= input_row[LEVEL_TABLE_BITS-1:0];
    end
  end

  // Level table, fix stage
  logic [LEVEL_TABLE_BITS-1:0] fix_levels;

  always_ff @(posedge fix_clk) begin
    if (reset) begin
      fix_levels <= '0;
    end
    else begin
      fix_levels <= round_levels;
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES_PER_TILE; l++) begin : g_lane
    smap_lane u_lane (
      .input_clk(input_clk),
      .round_clk(round_clk),
      .fix_clk(fix_clk),
      .output_clk(output_clk),
      .reset(reset),
      .in_group(in_groups[GROUP_BITS*l +: GROUP_BITS]),
      .thirteen(thirteen),
      .coding_z4(input_row[CODING_Z4_BIT]),
      .shaping_z4(round_shaping_z4),
      .offsets(round_offsets),
      .levels(fix_levels),
      .symbol(out_data[SYMBOL_BITS*l +: SYMBOL_BITS])
    );
  end

endmodule
