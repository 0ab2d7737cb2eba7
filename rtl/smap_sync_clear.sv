// Two-flop synchronizer for level signals, cleared asynchronously

module smap_sync_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      stage1 <= '0;
      q <= '0;
    end
    else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
