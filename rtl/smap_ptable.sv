// Point table on one single-port macro, shared by the issue pipeline and the register port

module smap_ptable
  import smap_pkg::*;
(
  input  logic                       clk,
  // verilator lint_off UNUSEDSIGNAL
  // The table keeps its contents through a reset, so reset has no use here.
  input  logic                       reset,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       pipe_read,
  input  logic [TABLE_ADDR_BITS-1:0] pipe_addr,
  input  logic                       cmd_valid,
  input  logic                       cmd_write,
  input  logic [TABLE_ADDR_BITS-1:0] cmd_row,
  input  logic [ROW_FIELD_BITS-1:0]  cmd_wdata,
  output logic [ROW_FIELD_BITS-1:0]  rdata
);

  localparam int PAD_BITS = TABLE_WORD_BITS - ROW_FIELD_BITS;

  // Port select
  // The pipeline read wins. Commands come only while issue is stopped, so the two never meet.
  logic enable;
  logic write_enable;
  logic [TABLE_ADDR_BITS-1:0] address;
  logic [TABLE_WORD_BITS-1:0] write_word;

  assign enable = pipe_read || cmd_valid;
  assign write_enable = cmd_valid && cmd_write && !pipe_read;
  assign address = pipe_read ? pipe_addr : cmd_row;
  assign write_word = {{PAD_BITS{1'b0}}, cmd_wdata};

  // Macro
  // verilator lint_off UNUSEDSIGNAL
  logic [TABLE_WORD_BITS-1:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_word),
    .rd_out(read_word)
  );

  assign rdata = read_word[ROW_FIELD_BITS-1:0];

endmodule
