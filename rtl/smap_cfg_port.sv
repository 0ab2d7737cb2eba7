// Configuration side of the register port, on cfg_clk. A request from the master is copied into
// held_addr, held_we and held_wdata and passed to the core as the level req_to_core, and the
// core's acknowledge comes back through a synchronizer with the read data. When the core goes
// into reset, core_alive is cleared here at once, a request that is out is answered without the
// core and flagged in STATUS.ABORTED, and new requests wait until the core runs again.

module smap_cfg_port
  import smap_pkg::*;
(
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic                     cfg_ack,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,
  output logic                     req_to_core,
  output logic [CFG_ADDR_BITS-1:0] held_addr,
  output logic                     held_we,
  output logic [CFG_DATA_BITS-1:0] held_wdata,
  input  logic                     ack_from_core,
  input  logic [CFG_DATA_BITS-1:0] rdata_from_core,
  input  logic                     core_alive
);

  localparam logic [CFG_ADDR_BITS-1:0] STATUS_ADDR = 8'h02;
  localparam int ABORTED_BIT = 4;

  // Configuration reset
  logic port_reset;
  logic cfg_reset;
  logic reset_start;

  smap_reset_sync u_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .port_reset(port_reset),
    .logic_reset(cfg_reset),
    // The register port is small and lies in one place, so it uses no copy.
    .copy_reset(),
    .reset_start(reset_start)
  );

  // Core acknowledge and core state
  logic ack_sync;
  logic alive_sync;
  logic core_ready;

  smap_sync u_ack_sync (
    .clk(cfg_clk),
    .d(ack_from_core),
    .q(ack_sync)
  );

  smap_sync_clear u_alive_sync (
    .clk(cfg_clk),
    .clear(!rst_n),
    .d(core_alive),
    .q(alive_sync)
  );

  // alive_sync falls at any time when rst_n is asserted, so the state machine reads it only
  // through this one register, to avoid its flops taking different views of a late clear.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      core_ready <= 1'b0;
    end
    else begin
      core_ready <= alive_sync;
    end
  end

  // Transfer state
  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    CHECK,
    ANSWER
  } state_t;

  state_t state;
  logic request_fresh;
  logic accept;
  logic take;
  logic finish;
  logic abort;
  logic withdraw;
  logic sent;

  assign accept = state == IDLE && cfg_req && request_fresh && core_ready && !ack_sync && !req_to_core && !reset_start &&
                  !port_reset && !cfg_reset;
  assign take = state == WAIT_CORE && core_ready && ack_sync;
  assign finish = state == CHECK && core_ready;
  assign abort = (state == WAIT_CORE && sent || state == CHECK) && !core_ready;
  assign withdraw = state == WAIT_CORE && !sent && !core_ready;

  // A request accepted at the edge where the core reset was captured never went out, because
  // req_to_core is not raised once alive_sync has fallen. It is withdrawn and taken again once
  // the core runs, rather than answered as aborted. sent follows req_to_core one edge later, in
  // step with core_ready following alive_sync, so both views come from clean registers.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      sent <= 1'b0;
    end
    else if (state == IDLE) begin
      sent <= 1'b0;
    end
    else if (req_to_core) begin
      sent <= 1'b1;
    end
  end

  // Request seen at a configuration reset
  // A request that is high at edge X, the first edge of a configuration reset, and not accepted
  // by then counts as held through the reset, and is taken only once cfg_req has been low. No
  // request is accepted from X+1 until the reset is over, and a withdrawal there is ignored, since
  // it would make the held request fresh again.
  logic request_previous;
  logic request_held;

  always_ff @(posedge cfg_clk) begin
    request_previous <= cfg_req;
  end

  assign request_held = reset_start && request_previous;

  // request_fresh shows that cfg_req was low since the last accepted request, or since edge X
  always_ff @(posedge cfg_clk) begin
    if (!cfg_req) begin
      request_fresh <= 1'b1;
    end
    else if (request_held) begin
      request_fresh <= 1'b0;
    end
    else if (withdraw && !port_reset && !cfg_reset) begin
      request_fresh <= 1'b1;
    end
    else if (accept) begin
      request_fresh <= 1'b0;
    end
  end

  // The read data is taken one edge before the acknowledge is given. If the core was reset
  // before that edge, core_ready shows it at the next one and the transfer is aborted, so data
  // that the core reset may already have cleared is never returned as valid.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (withdraw) begin
            state <= IDLE;
          end
          else if (abort) begin
            state <= ANSWER;
          end
          else if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= ANSWER;
        end
        ANSWER: begin
          if (!cfg_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request to the core
  // req_to_core is not cleared by the configuration reset. A request that already went out
  // stays up until the core answers it or is reset itself, so its late acknowledge can't be
  // taken for that of the next request. It is never raised once alive_sync has fallen, because
  // core_ready still shows 1 for one edge and the core may already be out of its reset.
  always_ff @(posedge cfg_clk) begin
    if (!alive_sync) begin
      req_to_core <= 1'b0;
    end
    else if (accept) begin
      req_to_core <= 1'b1;
    end
    else if (ack_sync) begin
      req_to_core <= 1'b0;
    end
  end

  // Held request
  logic held_clk;

  smap_clock_gate u_held_gate (
    .clk(cfg_clk),
    .enable(accept),
    .reset(cfg_reset),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (cfg_reset) begin
      held_addr <= '0;
      held_we <= 1'b0;
      held_wdata <= '0;
    end
    else begin
      held_addr <= cfg_addr;
      held_we <= cfg_we;
      held_wdata <= cfg_wdata;
    end
  end

  // Aborted flag
  logic aborted;
  logic status_write;
  logic status_read;

  assign status_write = held_we && held_addr == STATUS_ADDR;
  assign status_read = !held_we && held_addr == STATUS_ADDR;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      aborted <= 1'b0;
    end
    else if (abort) begin
      aborted <= 1'b1;
    end
    else if (finish && status_write && held_wdata[ABORTED_BIT]) begin
      aborted <= 1'b0;
    end
  end

  // Read data
  logic [CFG_DATA_BITS-1:0] response;
  logic rdata_clk;

  always_comb begin
    response = '0;
    if (!abort && !held_we) begin
      response = rdata_from_core;
      if (status_read) begin
        response[ABORTED_BIT] = aborted;
      end
    end
  end

  smap_clock_gate u_rdata_gate (
    .clk(cfg_clk),
    .enable(take || abort),
    .reset(port_reset || cfg_reset),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  // cfg_rdata and cfg_ack are cleared by both resets. After a reset of one cycle the logic reset
  // acts an edge after the port reset has ended, on a transfer that the port may still be
  // finishing.
  always_ff @(posedge rdata_clk) begin
    if (port_reset || cfg_reset) begin
      cfg_rdata <= '0;
    end
    else begin
      cfg_rdata <= response;
    end
  end

  // Acknowledge
  always_ff @(posedge cfg_clk) begin
    if (port_reset || cfg_reset) begin
      cfg_ack <= 1'b0;
    end
    else if (finish || abort) begin
      cfg_ack <= 1'b1;
    end
    else if (!cfg_req) begin
      cfg_ack <= 1'b0;
    end
  end

endmodule
