// Reset synchronizer with synchronized assertion and release. The port registers that face the
// other side are held by port_reset, and the logic behind them by logic_reset, which asserts and
// releases one edge later. COPIES more registers release the logic reset on the same edge, one
// for each group of logic that lies too far from the others for one net to reach in a cycle.

module smap_reset_sync #(
  parameter int COPIES = 0,
  localparam int COPY_BITS = (COPIES > 0) ? COPIES : 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic logic_reset,
  output logic [COPY_BITS-1:0] copy_reset,
  output logic reset_start
);

  // Synchronizer chain
  // rst_n reaches one flop only, catch1, which it sets asynchronously, so a pulse that ends
  // between two edges is still seen. The release is sampled by catch1 alone, since a second
  // sampling flop can see it an edge apart and make the chains disagree.
  logic catch1;
  logic catch2;
  logic catch3;
  logic catch4;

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
    catch4 <= catch3;
  end

  // Port and logic resets
  // catch2 rises after edge X for a pulse and for a level reset alike, so the port reset starts
  // from catch3 and first acts at X+2. It ends with catch2, last acting at D+1, and a pulse,
  // which sets catch2 for one edge, is held for that edge by catch3. catch2 is read only while
  // catch3 and catch4 are set, so a new assertion that it resolves late can only decide whether
  // a reset that has just ended runs on into the new one.
  logic port_request;
  logic logic_stage;

  assign port_request = catch3 && (catch2 || !catch4);

  // High for the one cycle after X, so that a port can tell what it saw at edge X
  assign reset_start = catch2 && !catch3;

  (* keep *)
  always_ff @(posedge clk) begin
    logic_stage <= port_request;
  end

  // Copies of the logic reset
  // Each copy is a register of its own, kept from being merged with the others by synthesis, so
  // that it can be placed beside the group that it resets. Without copies, the output repeats
  // the logic reset.
  if (COPIES > 0) begin : g_copies
    logic [COPIES-1:0] copy_stage;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        copy_stage[c] <= port_request;
      end
    end

    assign copy_reset = test_mode ? {COPIES{!rst_n}} : copy_stage;
  end
  else begin : g_no_copy
    assign copy_reset = logic_reset;
  end

  // Scan bypass
  assign port_reset = test_mode ? !rst_n : port_request;
  assign logic_reset = test_mode ? !rst_n : logic_stage;

endmodule
