// Bit buffer of 128 rows of 1,024 bits, one macro per 64-bit column. Beats are written in
// arrival order, one row each, and the buffer returns a whole row the cycle after a read.

module smap_bitbuf
  import smap_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        write_enable,
  input  logic [ROW_BITS-1:0]         write_data,
  input  logic [1:0]                  read_enable,
  input  logic [2*ROW_INDEX_BITS-1:0] read_row,
  output logic [ROW_BITS-1:0]         read_data
);

  // Write row, one kept copy for each half of the row
  // One counter drove every column's write address across 421 um, so that the near columns needed
  // 86 ps of hold delay at FF while the far one had 13.6 ps of setup slack at SS (run 005).
  localparam int HALF_CHUNKS = CHUNKS / 2;

  logic [2*ROW_INDEX_BITS-1:0] write_row;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [ROW_INDEX_BITS-1:0] row;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        row <= '0;
      end
      else if (write_enable) begin
        row <= row + ROW_INDEX_BITS'(1);
      end
    end

    assign write_row[ROW_INDEX_BITS*h +: ROW_INDEX_BITS] = row;
  end

  // Columns
  for (genvar c = 0; c < CHUNKS; c++) begin : g_column
    localparam int HALF = c / HALF_CHUNKS;

    smap_bitbuf_column u_column (
      .clk(clk),
      .write_enable(write_enable),
      .write_row(write_row[ROW_INDEX_BITS*HALF +: ROW_INDEX_BITS]),
      .write_data(write_data[CHUNK_BITS*c +: CHUNK_BITS]),
      .read_enable(read_enable[HALF]),
      .read_row(read_row[ROW_INDEX_BITS*HALF +: ROW_INDEX_BITS]),
      .read_data(read_data[CHUNK_BITS*c +: CHUNK_BITS])
    );
  end

endmodule
