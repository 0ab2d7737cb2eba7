// Two-row feeder window with a one-row read-ahead. The window holds the row of the subframe just
// decided and the row above it, and the buffer macro's own output register holds the next row,
// so the three form a short shift chain that steps whenever the pointer crosses a row. The loop
// sees which of those rows are loaded, and any cycle without an issue drops them all. They are
// then read again once the subframe's rows are written and issue is enabled, which keeps every
// row within a few cycles of its last read.

module smap_window
  import smap_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      run,
  input  logic                      frame_act,
  input  logic                      issuing,
  input  logic [ROW_INDEX_BITS-1:0] row,
  input  logic                      crossed,
  input  logic                      stall,
  input  logic                      span,
  input  logic                      write_event,
  output logic                      read_enable,
  output logic [ROW_INDEX_BITS-1:0] read_row,
  input  logic [ROW_BITS-1:0]       read_data,
  output logic [2*ROW_BITS-1:0]     window,
  output logic [2:0]                ready
);

  typedef enum logic [1:0] {
    IDLE,
    FILL_FIRST,
    FILL_SECOND,
    STEADY
  } mode_t;

  mode_t mode;

  // Rows written ahead
  // stored is the number of rows written up to the last edge less the rows below the subframe
  // decided at that edge. Taking off the row that this subframe crossed leaves the rows written from
  // row upward, so row + j can be read when that count exceeds j.
  localparam int COUNT_BITS = ROW_INDEX_BITS + 1;

  logic [COUNT_BITS-1:0] stored;
  logic                  written_0;
  logic                  written_1;
  logic                  written_2;

  assign written_0 = crossed ? (stored >= COUNT_BITS'(2)) : (stored >= COUNT_BITS'(1));
  assign written_1 = crossed ? (stored >= COUNT_BITS'(3)) : (stored >= COUNT_BITS'(2));
  assign written_2 = crossed ? (stored >= COUNT_BITS'(4)) : (stored >= COUNT_BITS'(3));

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end
    else begin
      stored <= stored + COUNT_BITS'(write_event) - COUNT_BITS'(crossed);
    end
  end

  // Read and shift control
  logic start;
  logic shift;
  logic queued;

  assign queued = ready[2];
  assign start = run & (issuing | frame_act) & written_0 & (!span | written_1);

  always_comb begin
    case (mode)
      IDLE: begin
        shift = 1'b0;
        read_enable = start;
        read_row = row;
      end
      FILL_FIRST: begin
        shift = 1'b1;
        read_enable = written_1;
        read_row = row + ROW_INDEX_BITS'(1);
      end
      FILL_SECOND: begin
        shift = 1'b1;
        read_enable = written_2;
        read_row = row + ROW_INDEX_BITS'(2);
      end
      default: begin
        shift = !stall & crossed;
        read_enable = !stall & (crossed | !queued) & written_2;
        read_row = row + ROW_INDEX_BITS'(2);
      end
    endcase
  end

  // Mode and loaded rows
  // During a fill, ready gives the rows as they will stand after the following shift, which is
  // what the loop needs for its first decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      ready <= '0;
    end
    else begin
      case (mode)
        IDLE: begin
          if (start) begin
            mode <= FILL_FIRST;
          end
          ready <= '0;
        end
        FILL_FIRST: begin
          mode <= FILL_SECOND;
          ready <= {1'b0, written_1, 1'b1};
        end
        FILL_SECOND: begin
          mode <= STEADY;
          ready <= {written_2, ready[1], 1'b1};
        end
        default: begin
          // The loop can still issue once on the flags it held at the stall, so the fill waits a
          // cycle in IDLE and starts from the pointer as it stands after that.
          if (stall) begin
            mode <= IDLE;
            ready <= '0;
          end
          else if (crossed) begin
            ready <= {written_2, ready[2], ready[1]};
          end
          else begin
            ready <= {ready[2] | written_2, ready[1], ready[0]};
          end
        end
      endcase
    end
  end

  // Window rows, one clock gate per chunk column
  logic [ROW_BITS-1:0] low_row;
  logic [ROW_BITS-1:0] high_row;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic gated_clk;

    smap_clock_gate u_gate (
      .clk(clk),
      .enable(shift),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        low_row[CHUNK_BITS*c +: CHUNK_BITS] <= '0;
        high_row[CHUNK_BITS*c +: CHUNK_BITS] <= '0;
      end
      else begin
        low_row[CHUNK_BITS*c +: CHUNK_BITS] <= high_row[CHUNK_BITS*c +: CHUNK_BITS];
        high_row[CHUNK_BITS*c +: CHUNK_BITS] <= read_data[CHUNK_BITS*c +: CHUNK_BITS];
      end
    end
  end

  assign window = {high_row, low_row};

endmodule
