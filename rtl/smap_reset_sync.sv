// Reset synchronizer with synchronized assertion and release. The port registers that face the
// other side are held by port_reset, and the logic behind them by logic_reset, which asserts and
// releases one edge later.

module smap_reset_sync (
  input  logic clk,
  // verilator lint_off SYNCASYNCNET
  // rst_n is sampled by stage1 and also sets catch1 asynchronously, on purpose.
  input  logic rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic test_mode,
  output logic port_reset,
  output logic logic_reset
);

  // Sampled chain
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Pulse chain
  // A reset pulse that ends between two edges is never sampled by stage1, so a second chain
  // starts from a flop set asynchronously by rst_n. Its third stage only fills in where stage3
  // shows no sampled reset, so a long reset still ends on the stage2 timing.
  logic catch1;
  logic catch2;
  logic catch3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch1 <= 1'b1;
    end
    else begin
      catch1 <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    catch2 <= catch1;
    catch3 <= catch2;
  end

  // Port and logic resets
  logic port_request;
  logic logic_stage;

  assign port_request = stage2 | (catch3 & !stage3);

  always_ff @(posedge clk) begin
    logic_stage <= port_request;
  end

  // Scan bypass
  assign port_reset = test_mode ? !rst_n : port_request;
  assign logic_reset = test_mode ? !rst_n : logic_stage;

endmodule
