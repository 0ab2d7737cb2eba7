// Chunk rotation of the feeder window. The two-row window is turned by whole 64-bit chunks so
// that the chunk holding the subframe's first bit lands at chunk 0, and only the chunks that a
// subframe can reach are registered. The lane fine shift and the cut follow in the slices.

module smap_rotate
  import smap_pkg::*;
#(
  localparam int FINE_SPAN = (LANES_PER_TILE % 8 == 0) ? 0 : 56,
  localparam int FEED_BITS = FINE_SPAN + SUBFRAME_MAX_BITS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_thirteen,
  input  logic [POINTER_BITS-1:0] in_offset,
  input  logic [2*ROW_BITS-1:0]   window,
  output logic                    out_valid,
  output logic                    out_thirteen,
  output logic [2:0]              out_fine,
  output logic [FEED_BITS-1:0]    out_bits
);

  localparam int FEED_CHUNKS = (FEED_BITS + CHUNK_BITS - 1) / CHUNK_BITS;

  logic [3:0] chunk_shift;

  assign chunk_shift = in_offset[POINTER_BITS-1:6];

  // Stage control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_thirteen <= 1'b0;
      out_fine <= '0;
    end
    else begin
      out_valid <= in_valid;
      out_thirteen <= in_thirteen;
      out_fine <= in_offset[5:3];
    end
  end

  // Rotation, one 16:1 chunk select per output chunk
  logic [FEED_CHUNKS*CHUNK_BITS-1:0] rotated;

  for (genvar j = 0; j < FEED_CHUNKS; j++) begin : g_chunk
    logic [CHUNK_BITS-1:0] candidate [CHUNKS];

    for (genvar s = 0; s < CHUNKS; s++) begin : g_candidate
      assign candidate[s] = window[CHUNK_BITS*(s+j) +: CHUNK_BITS];
    end

    assign rotated[CHUNK_BITS*j +: CHUNK_BITS] = candidate[chunk_shift];
  end

  // Rotated chunks, one clock gate per chunk
  for (genvar j = 0; j < FEED_CHUNKS; j++) begin : g_register
    localparam int LOW = CHUNK_BITS * j;
    localparam int WIDTH = (FEED_BITS - LOW < CHUNK_BITS) ? FEED_BITS - LOW : CHUNK_BITS;

    logic gated_clk;

    smap_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        out_bits[LOW +: WIDTH] <= '0;
      end
      else begin
        out_bits[LOW +: WIDTH] <= rotated[LOW +: WIDTH];
      end
    end
  end

endmodule
