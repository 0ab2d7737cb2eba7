// Core side of the register port and the core-domain registers. A request is taken only on a
// rising edge of the synchronized req_from_cfg seen after the core's own reset has ended, its
// address and data are captured, and the register access or point-table command is carried out
// before ack_to_cfg rises. Rate, initial credit and setting are staged, copied into the pending
// set by a commit, and loaded into the active set when a frame start acts.

module smap_regs
  import smap_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_reset,
  input  logic                       scan_en,
  input  logic                       req_from_cfg,
  input  logic [CFG_ADDR_BITS-1:0]   addr,
  input  logic                       we,
  input  logic [CFG_DATA_BITS-1:0]   wdata,
  output logic                       ack_to_cfg,
  output logic [CFG_DATA_BITS-1:0]   rdata_to_cfg,
  output logic                       core_alive,
  input  logic                       frame_act,
  input  logic                       issuing,
  output logic                       run,
  output logic                       pending_valid,
  output logic [CREDIT_BITS-1:0]     pending_rate,
  output logic [CREDIT_BITS-1:0]     pending_init,
  output logic [SETTING_BITS-1:0]    pending_setting,
  output logic [CREDIT_BITS-1:0]     active_rate,
  output logic [CREDIT_BITS-1:0]     active_init,
  output logic [SETTING_BITS-1:0]    active_setting,
  output logic                       table_cmd_valid,
  output logic                       table_cmd_write,
  output logic [TABLE_ADDR_BITS-1:0] table_cmd_row,
  output logic [ROW_FIELD_BITS-1:0]  table_cmd_wdata,
  input  logic [ROW_FIELD_BITS-1:0]  table_rdata
);

  // Register map
  localparam logic [CFG_ADDR_BITS-1:0] CONTROL_ADDR = 8'h00;
  localparam logic [CFG_ADDR_BITS-1:0] COMMIT_ADDR = 8'h01;
  localparam logic [CFG_ADDR_BITS-1:0] STATUS_ADDR = 8'h02;
  localparam logic [CFG_ADDR_BITS-1:0] RATE_ADDR = 8'h04;
  localparam logic [CFG_ADDR_BITS-1:0] INIT_CREDIT_ADDR = 8'h05;
  localparam logic [CFG_ADDR_BITS-1:0] SETTING_ADDR = 8'h06;
  localparam logic [CFG_ADDR_BITS-1:0] ACTIVE_RATE_ADDR = 8'h08;
  localparam logic [CFG_ADDR_BITS-1:0] ACTIVE_INIT_CREDIT_ADDR = 8'h09;
  localparam logic [CFG_ADDR_BITS-1:0] ACTIVE_SETTING_ADDR = 8'h0A;
  localparam logic [CFG_ADDR_BITS-1:0] TABLE_DATA_ADDR = 8'h10;
  localparam logic [CFG_ADDR_BITS-1:0] TABLE_CMD_ADDR = 8'h18;

  localparam int TABLE_WORDS = (ROW_FIELD_BITS + CFG_DATA_BITS - 1) / CFG_DATA_BITS;
  localparam int TABLE_WRITE_BIT = 8;
  localparam int TABLE_BUSY_BIT = 2;

  // Request edge
  logic request_sync;
  logic request_previous;
  logic request_rise;

  smap_sync u_request_sync (
    .clk(clk),
    .d(req_from_cfg),
    .q(request_sync)
  );

  // The previous value resets to 1, so a request that is still high from before the reset is
  // never taken as a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
    end
    else begin
      request_previous <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_previous;

  // Access state
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_ACCESS,
    TABLE_LOAD,
    ANSWER
  } state_t;

  state_t state;
  logic capture;

  assign capture = state == IDLE && request_rise;

  // Captured request
  logic request_clk;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic request_we;
  logic [CFG_DATA_BITS-1:0] request_wdata;

  smap_clock_gate u_request_gate (
    .clk(clk),
    .enable(capture),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      request_addr <= '0;
      request_we <= 1'b0;
      request_wdata <= '0;
    end
    else begin
      request_addr <= addr;
      request_we <= we;
      request_wdata <= wdata;
    end
  end

  // Write strobes
  logic write;
  logic control_write;
  logic commit_write;
  logic status_write;
  logic rate_write;
  logic init_write;
  logic setting_write;
  logic command_write;
  logic table_start;
  logic table_refused;
  logic table_load;

  assign write = state == DECODE && request_we;
  assign control_write = write && request_addr == CONTROL_ADDR;
  assign commit_write = write && request_addr == COMMIT_ADDR && request_wdata[0];
  assign status_write = write && request_addr == STATUS_ADDR;
  assign rate_write = write && request_addr == RATE_ADDR;
  assign init_write = write && request_addr == INIT_CREDIT_ADDR;
  assign setting_write = write && request_addr == SETTING_ADDR;
  assign command_write = write && request_addr == TABLE_CMD_ADDR;
  assign table_start = command_write && !run && !issuing;
  assign table_refused = command_write && (run || issuing);
  assign table_load = state == TABLE_LOAD;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (request_rise) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_start) begin
            state <= TABLE_ACCESS;
          end
          else begin
            state <= ANSWER;
          end
        end
        TABLE_ACCESS: begin
          if (table_cmd_write) begin
            state <= ANSWER;
          end
          else begin
            state <= TABLE_LOAD;
          end
        end
        TABLE_LOAD: begin
          state <= ANSWER;
        end
        ANSWER: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Control and status
  logic applied;
  logic table_busy;
  logic apply;

  assign apply = frame_act && pending_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
    end
    else if (control_write) begin
      run <= request_wdata[0];
    end
  end

  // A commit at the edge where a frame start acts stays pending for the next frame start.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      applied <= 1'b0;
    end
    else if (commit_write) begin
      pending_valid <= 1'b1;
      applied <= 1'b0;
    end
    else if (apply) begin
      pending_valid <= 1'b0;
      applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= 1'b0;
    end
    else if (table_refused) begin
      table_busy <= 1'b1;
    end
    else if (status_write && request_wdata[TABLE_BUSY_BIT]) begin
      table_busy <= 1'b0;
    end
  end

  // Staging registers
  logic rate_clk;
  logic init_clk;
  logic setting_clk;
  logic [CREDIT_BITS-1:0] rate;
  logic [CREDIT_BITS-1:0] init_credit;
  logic [SETTING_BITS-1:0] setting;

  smap_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  smap_clock_gate u_init_gate (
    .clk(clk),
    .enable(init_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(init_clk)
  );

  smap_clock_gate u_setting_gate (
    .clk(clk),
    .enable(setting_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (reset) begin
      rate <= '0;
    end
    else begin
      rate <= request_wdata[CREDIT_BITS-1:0];
    end
  end

  always_ff @(posedge init_clk) begin
    if (reset) begin
      init_credit <= '0;
    end
    else begin
      init_credit <= request_wdata[CREDIT_BITS-1:0];
    end
  end

  always_ff @(posedge setting_clk) begin
    if (reset) begin
      setting <= '0;
    end
    else begin
      setting <= request_wdata[SETTING_BITS-1:0];
    end
  end

  // Pending set
  logic pending_clk;

  smap_clock_gate u_pending_gate (
    .clk(clk),
    .enable(commit_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_rate <= '0;
      pending_init <= '0;
      pending_setting <= '0;
    end
    else begin
      pending_rate <= rate;
      pending_init <= init_credit;
      pending_setting <= setting;
    end
  end

  // Active set
  logic active_clk;

  smap_clock_gate u_active_gate (
    .clk(clk),
    .enable(apply),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active_rate <= '0;
      active_init <= '0;
      active_setting <= '0;
    end
    else begin
      active_rate <= pending_rate;
      active_init <= pending_init;
      active_setting <= pending_setting;
    end
  end

  // Table command
  logic command_clk;

  smap_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_write),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      table_cmd_write <= 1'b0;
      table_cmd_row <= '0;
    end
    else begin
      table_cmd_write <= request_wdata[TABLE_WRITE_BIT];
      table_cmd_row <= request_wdata[TABLE_ADDR_BITS-1:0];
    end
  end

  // The command is held for one cycle, and the macro acts at the edge that ends it.
  always_ff @(posedge clk) begin
    if (reset) begin
      table_cmd_valid <= 1'b0;
    end
    else begin
      table_cmd_valid <= table_start;
    end
  end

  // Table data
  // A table read loads all words from the macro output in the cycle after its read edge.
  logic [TABLE_WORDS*CFG_DATA_BITS-1:0] table_words;

  for (genvar word = 0; word < TABLE_WORDS; word++) begin : g_table_word
    localparam int LOW = word * CFG_DATA_BITS;
    localparam int WIDTH = (LOW + CFG_DATA_BITS <= ROW_FIELD_BITS) ? CFG_DATA_BITS : ROW_FIELD_BITS - LOW;

    logic word_write;
    logic word_clk;
    logic [WIDTH-1:0] value;

    assign word_write = write && request_addr == TABLE_DATA_ADDR + CFG_ADDR_BITS'(word);

    smap_clock_gate u_gate (
      .clk(clk),
      .enable(word_write || table_load),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        value <= '0;
      end
      else if (table_load) begin
        value <= table_rdata[LOW +: WIDTH];
      end
      else begin
        value <= request_wdata[WIDTH-1:0];
      end
    end

    assign table_words[LOW +: CFG_DATA_BITS] = CFG_DATA_BITS'(value);
  end

  assign table_cmd_wdata = table_words[ROW_FIELD_BITS-1:0];

  // Read data
  logic [CFG_DATA_BITS-1:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_addr)
      CONTROL_ADDR: begin
        read_value[0] = run;
      end
      STATUS_ADDR: begin
        read_value[3:0] = {issuing, table_busy, pending_valid, applied};
      end
      RATE_ADDR: begin
        read_value[CREDIT_BITS-1:0] = rate;
      end
      INIT_CREDIT_ADDR: begin
        read_value[CREDIT_BITS-1:0] = init_credit;
      end
      SETTING_ADDR: begin
        read_value[SETTING_BITS-1:0] = setting;
      end
      ACTIVE_RATE_ADDR: begin
        read_value[CREDIT_BITS-1:0] = active_rate;
      end
      ACTIVE_INIT_CREDIT_ADDR: begin
        read_value[CREDIT_BITS-1:0] = active_init;
      end
      ACTIVE_SETTING_ADDR: begin
        read_value[SETTING_BITS-1:0] = active_setting;
      end
      TABLE_CMD_ADDR: begin
        read_value[TABLE_WRITE_BIT] = table_cmd_write;
        read_value[TABLE_ADDR_BITS-1:0] = table_cmd_row;
      end
      default: begin
        for (int word = 0; word < TABLE_WORDS; word++) begin
          if (request_addr == TABLE_DATA_ADDR + CFG_ADDR_BITS'(word)) begin
            read_value = table_words[word*CFG_DATA_BITS +: CFG_DATA_BITS];
          end
        end
      end
    endcase
  end

  // Answer to the configuration side
  logic respond;
  logic rdata_clk;

  assign respond = (state == DECODE && !table_start) || (state == TABLE_ACCESS && table_cmd_write) || table_load;

  smap_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(respond),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      rdata_to_cfg <= '0;
    end
    else if (state == DECODE && !request_we) begin
      rdata_to_cfg <= read_value;
    end
    else begin
      rdata_to_cfg <= '0;
    end
  end

  // The acknowledge and core_alive face the configuration side, so they are cleared by
  // port_reset one edge before the rest of the core.
  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      ack_to_cfg <= 1'b0;
    end
    else if (respond) begin
      ack_to_cfg <= 1'b1;
    end
    else if (state == ANSWER && !request_sync) begin
      ack_to_cfg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || reset) begin
      core_alive <= 1'b0;
    end
    else begin
      core_alive <= 1'b1;
    end
  end

endmodule
