// Valid and mode tag of each subframe, delayed to leave the block beside the tile outputs

module smap_symbol_tag
  import smap_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       in_valid,
  input  logic [TABLE_ADDR_BITS-1:0] in_mode,
  output logic                       sym_valid,
  output logic [TABLE_ADDR_BITS-1:0] sym_mode
);

  // The subframe is decided at edge I and its symbols leave at I+7, so six stages lie between
  // the decision copies and the output registers.
  localparam int STAGES = 6;

  logic                       valid_pipe [STAGES];
  logic [TABLE_ADDR_BITS-1:0] mode_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < STAGES; i++) begin
        valid_pipe[i] <= 1'b0;
        mode_pipe[i] <= '0;
      end
    end
    else begin
      valid_pipe[0] <= in_valid;
      mode_pipe[0] <= in_mode;
      for (int i = 1; i < STAGES; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
        mode_pipe[i] <= mode_pipe[i-1];
      end
    end
  end

  // Output registers, the mode holds between subframes
  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
      sym_mode <= '0;
    end
    else begin
      sym_valid <= valid_pipe[STAGES-1];
      if (valid_pipe[STAGES-1]) begin
        sym_mode <= mode_pipe[STAGES-1];
      end
    end
  end

endmodule
