// Frame-capacity loop. Each cycle it decides whether the subframe at the bit pointer issues, and
// the carry of credit plus rate makes it a 13-bit subframe. The loop holds only the credit, the
// pointer, the issue state and whether the last step crossed into a new row. Everything outside
// works from copies loaded at the same edge, which keeps the loop short and local.

module smap_credit_loop
  import smap_pkg::*;
#(
  parameter  int SHIFT_COPIES = 1,
  localparam int SHIFT_BITS = POINTER_BITS - 6
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               frame_start,
  input  logic                               run,
  input  logic                               pending_valid,
  input  logic [CREDIT_BITS-1:0]             pending_rate,
  input  logic [CREDIT_BITS-1:0]             pending_init,
  input  logic [SETTING_BITS-1:0]            pending_setting,
  input  logic [CREDIT_BITS-1:0]             active_rate,
  input  logic [CREDIT_BITS-1:0]             active_init,
  input  logic [SETTING_BITS-1:0]            active_setting,
  input  logic [2:0]                         window_ready,
  output logic                               frame_act,
  output logic                               issuing,
  output logic                               decision_valid,
  output logic                               decision_thirteen,
  output logic [TABLE_ADDR_BITS-1:0]         decision_table_row,
  output logic [2:0]                         decision_fine,
  output logic [SHIFT_COPIES*SHIFT_BITS-1:0] decision_shift,
  output logic [ROW_INDEX_BITS-1:0]          window_row,
  output logic                               window_issuing,
  output logic                               window_cross,
  output logic                               window_stall,
  output logic                               window_span,
  output logic                               row_freed
);

  localparam int STEP_12 = 8 * LANES_PER_TILE * 12;
  localparam int STEP_13 = 8 * LANES_PER_TILE * 13;

  // Frame start input register
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_act <= 1'b0;
    end
    else begin
      frame_act <= frame_start;
    end
  end

  // Loop state
  logic [CREDIT_BITS-1:0]    credit;
  logic [POINTER_BITS-1:0]   offset;
  logic [ROW_INDEX_BITS-1:0] row;
  logic                      issue_state;
  logic                      crossed;

  // Credit and mode
  // A frame start adds the rate to the initial credit, and both come from configuration registers
  // alone, so that sum is formed beside the loop and only selected inside it.
  logic [CREDIT_BITS-1:0]  frame_init;
  logic [CREDIT_BITS-1:0]  frame_rate;
  logic [SETTING_BITS-1:0] frame_setting;
  logic [CREDIT_BITS:0]    frame_total;
  logic [CREDIT_BITS:0]    running_total;
  logic [CREDIT_BITS-1:0]  base;
  logic [CREDIT_BITS:0]    total;
  logic [SETTING_BITS-1:0] setting;
  logic                    thirteen;

  assign frame_init = pending_valid ? pending_init : active_init;
  assign frame_rate = pending_valid ? pending_rate : active_rate;
  assign frame_setting = pending_valid ? pending_setting : active_setting;
  assign frame_total = {1'b0, frame_init} + {1'b0, frame_rate};
  assign running_total = {1'b0, credit} + {1'b0, active_rate};

  assign base = frame_act ? frame_init : credit;
  assign total = frame_act ? frame_total : running_total;
  assign setting = frame_act ? frame_setting : active_setting;
  assign thirteen = total[CREDIT_BITS];

  // Pointer steps for both modes
  logic [POINTER_BITS:0] offset_12;
  logic [POINTER_BITS:0] offset_13;
  logic                  cross_12;
  logic                  cross_13;
  logic                  span_12;
  logic                  span_13;

  assign offset_12 = {1'b0, offset} + (POINTER_BITS + 1)'(STEP_12);
  assign offset_13 = {1'b0, offset} + (POINTER_BITS + 1)'(STEP_13);
  assign cross_12 = offset_12[POINTER_BITS];
  assign cross_13 = offset_13[POINTER_BITS];
  assign span_12 = cross_12 & (|offset_12[POINTER_BITS-1:0]);
  assign span_13 = cross_13 & (|offset_13[POINTER_BITS-1:0]);

  // Issue decision
  // The window flags its rows from the row of the last decided subframe, so after a step into a
  // new row the loop reads one flag higher.
  logic enable;
  logic first_row_ready;
  logic second_row_ready;
  logic issue_12;
  logic issue_13;
  logic issue;
  logic crossing;
  logic span;

  assign enable = run & (issue_state | frame_act);
  assign first_row_ready = crossed ? window_ready[1] : window_ready[0];
  assign second_row_ready = crossed ? window_ready[2] : window_ready[1];
  assign issue_12 = enable & first_row_ready & (!span_12 | second_row_ready);
  assign issue_13 = enable & first_row_ready & (!span_13 | second_row_ready);
  assign issue = thirteen ? issue_13 : issue_12;
  assign crossing = thirteen ? cross_13 : cross_12;
  assign span = thirteen ? span_13 : span_12;

  // Next state
  logic [POINTER_BITS-1:0]   offset_next;
  logic [ROW_INDEX_BITS-1:0] row_next;

  assign offset_next = issue ? (thirteen ? offset_13[POINTER_BITS-1:0] : offset_12[POINTER_BITS-1:0]) : offset;
  assign row_next = (issue & crossing) ? row + 1'b1 : row;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
      offset <= '0;
      row <= '0;
      issue_state <= 1'b0;
      crossed <= 1'b0;
    end
    else begin
      credit <= issue ? total[CREDIT_BITS-1:0] : base;
      offset <= offset_next;
      row <= row_next;
      issue_state <= enable;
      crossed <= issue & crossing;
    end
  end

  // Decision copies for the feeder and the point table
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_thirteen <= 1'b0;
      decision_table_row <= '0;
      decision_fine <= '0;
    end
    else begin
      decision_valid <= issue;
      decision_thirteen <= thirteen;
      decision_table_row <= {setting, thirteen};
      decision_fine <= offset[5:3];
    end
  end

  // Chunk-shift copies for the rotation
  // Each group of the rotation's chunks selects by shift registers of its own, kept apart in
  // synthesis and placed beside the group. Copy c of shift bit k is bit SHIFT_COPIES k + c.
  for (genvar k = 0; k < SHIFT_BITS; k++) begin : g_shift_bit
    for (genvar c = 0; c < SHIFT_COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (reset) begin
          decision_shift[SHIFT_COPIES*k + c] <= 1'b0;
        end
        else begin
          decision_shift[SHIFT_COPIES*k + c] <= offset[6 + k];
        end
      end
    end
  end

  // Copies for the window and the FEC port
  always_ff @(posedge clk) begin
    if (reset) begin
      window_row <= '0;
      window_issuing <= 1'b0;
      window_cross <= 1'b0;
      window_stall <= 1'b0;
      window_span <= 1'b0;
      row_freed <= 1'b0;
      issuing <= 1'b0;
    end
    else begin
      window_row <= row_next;
      window_issuing <= enable;
      window_cross <= issue & crossing;
      window_stall <= !issue;
      window_span <= span;
      row_freed <= issue & crossing;
      issuing <= enable;
    end
  end

endmodule
