// Bit buffer of 128 rows of 1,024 bits, one macro per 64-bit column. Beats are written in
// arrival order, one row each, and the buffer returns a whole row the cycle after a read.

module smap_bitbuf
  import smap_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      write_enable,
  input  logic [ROW_BITS-1:0]       write_data,
  input  logic                      read_enable,
  input  logic [ROW_INDEX_BITS-1:0] read_row,
  output logic [ROW_BITS-1:0]       read_data
);

  // Write row
  logic [ROW_INDEX_BITS-1:0] write_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
    end
    else if (write_enable) begin
      write_row <= write_row + ROW_INDEX_BITS'(1);
    end
  end

  // Columns
  for (genvar c = 0; c < CHUNKS; c++) begin : g_column
    smap_bitbuf_column u_column (
      .clk(clk),
      .write_enable(write_enable),
      .write_row(write_row),
      .write_data(write_data[CHUNK_BITS*c +: CHUNK_BITS]),
      .read_enable(read_enable),
      .read_row(read_row),
      .read_data(read_data[CHUNK_BITS*c +: CHUNK_BITS])
    );
  end

endmodule
