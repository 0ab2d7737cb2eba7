// One 64-bit column of the bit buffer

module smap_bitbuf_column
  import smap_pkg::*;
(
  input  logic                      clk,
  input  logic                      write_enable,
  input  logic [ROW_INDEX_BITS-1:0] write_row,
  input  logic [CHUNK_BITS-1:0]     write_data,
  input  logic                      read_enable,
  input  logic [ROW_INDEX_BITS-1:0] read_row,
  output logic [CHUNK_BITS-1:0]     read_data
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in({CHUNK_BITS{1'b1}})
  );

endmodule
