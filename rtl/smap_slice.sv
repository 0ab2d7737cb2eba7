// Feeder slice above one tile. Tile t's lanes start at subframe bit 12 L t or 13 L t (L lanes a
// tile), so the slice picks one of two fixed bit windows by the subframe's mode and cuts its lanes'
// groups 12 or 13 bits apart. At seven or nine lanes a tile the subframe can also start 8 to 56
// bits into a chunk, and the slice first shifts by that many bits. The registers here drive the
// tile inputs.

module smap_slice
  import smap_pkg::*;
#(
  parameter  int TILE = 0,
  localparam int FINE_SPAN = (LANES_PER_TILE % 8 == 0) ? 0 : 56,
  localparam int SPAN = LANES_PER_TILE * TILE + 13 * LANES_PER_TILE + FINE_SPAN
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 in_valid,
  input  logic                                 in_thirteen,
  input  logic [2:0]                           in_fine,
  input  logic [SPAN-1:0]                      in_bits,
  input  logic [ROW_FIELD_BITS-1:0]            in_row,
  output logic                                 out_valid,
  output logic                                 out_thirteen,
  output logic [LANES_PER_TILE*GROUP_BITS-1:0] out_groups,
  output logic [ROW_FIELD_BITS-1:0]            out_row
);

  localparam int BITS_12 = 12 * LANES_PER_TILE;
  localparam int BITS_13 = 13 * LANES_PER_TILE;

  // Bit windows for both modes
  logic [BITS_12+FINE_SPAN-1:0] window_12;
  logic [BITS_13+FINE_SPAN-1:0] window_13;
  logic [BITS_12-1:0]           lanes_12;
  logic [BITS_13-1:0]           lanes_13;

  assign window_12 = in_bits[0 +: BITS_12 + FINE_SPAN];
  assign window_13 = in_bits[LANES_PER_TILE * TILE +: BITS_13 + FINE_SPAN];

  // Fine shift, only where the pointer can stop inside a chunk
  if (FINE_SPAN > 0) begin : g_fine
    localparam int INDEX_12 = $clog2(BITS_12 + FINE_SPAN);
    localparam int INDEX_13 = $clog2(BITS_13 + FINE_SPAN);

    logic [5:0] fine_bits;

    assign fine_bits = {in_fine, 3'b000};
    assign lanes_12 = window_12[INDEX_12'(fine_bits) +: BITS_12];
    assign lanes_13 = window_13[INDEX_13'(fine_bits) +: BITS_13];
  end
  else begin : g_aligned
    assign lanes_12 = window_12;
    assign lanes_13 = window_13;
  end

  // Lane cut
  // Bit 12 of a group is unused in a 12-bit subframe, so it comes from the 13-bit window alone.
  logic [LANES_PER_TILE*GROUP_BITS-1:0] groups;

  for (genvar l = 0; l < LANES_PER_TILE; l++) begin : g_lane
    assign groups[GROUP_BITS*l +: 12] = in_thirteen ? lanes_13[13*l +: 12] : lanes_12[12*l +: 12];
    assign groups[GROUP_BITS*l + 12] = lanes_13[13*l + 12];
  end

  // Tile input drivers
  logic gated_clk;

  smap_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_thirteen <= 1'b0;
      out_groups <= '0;
      out_row <= '0;
    end
    else begin
      out_thirteen <= in_thirteen;
      out_groups <= groups;
      out_row <= in_row;
    end
  end

endmodule
