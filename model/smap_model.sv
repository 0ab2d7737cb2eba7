// Reference model of the Burdock-SMAP symbol mapper at transaction level

package smap_model;

  import smap_pkg::*;

  typedef logic [ROW_FIELD_BITS-1:0] table_row_t;
  typedef logic [SYMBOL_BITS-1:0] symbol_t;
  typedef logic [LANES*SYMBOL_BITS-1:0] subframe_data_t;
  typedef logic [ROW_BITS-1:0] beat_t;

  typedef struct packed {
    logic [CREDIT_BITS-1:0] rate;
    logic [CREDIT_BITS-1:0] init_credit;
    logic [SETTING_BITS-1:0] setting;
  } rate_config_t;

  typedef struct {
    longint pointer;
    int bits;
    bit thirteen;
    logic [5:0] mode;
    subframe_data_t data;
  } subframe_t;

  // Register indices
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_COMMIT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_RATE = 8'h04;
  localparam logic [7:0] REG_INIT_CREDIT = 8'h05;
  localparam logic [7:0] REG_SETTING = 8'h06;
  localparam logic [7:0] REG_ACTIVE_RATE = 8'h08;
  localparam logic [7:0] REG_ACTIVE_INIT_CREDIT = 8'h09;
  localparam logic [7:0] REG_ACTIVE_SETTING = 8'h0A;
  localparam logic [7:0] REG_TABLE_DATA0 = 8'h10;
  localparam logic [7:0] REG_TABLE_CMD = 8'h18;

  // STATUS fields
  localparam int STATUS_APPLIED = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_TABLE_BUSY = 2;
  localparam int STATUS_ISSUING = 3;
  localparam int STATUS_ABORTED = 4;

  localparam int TABLE_DATA_WORDS = 6;
  localparam logic [CREDIT_BITS:0] CREDIT_WRAP = 1 << CREDIT_BITS;

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int subframe_bits(bit thirteen);
    return LANES * (thirteen ? 13 : 12);
  endfunction

  // Lane arithmetic, from the bit group to four levels
  function automatic symbol_t lane_symbol(logic [GROUP_BITS-1:0] group, table_row_t row);
    int coordinate [4];
    int error [4];
    int quotient;
    int quotient_sum;
    int worst;
    int index;
    symbol_t symbol;

    coordinate[1] = int'(group[2:0]);
    coordinate[2] = int'(group[5:3]);
    coordinate[3] = int'(group[8:6]);
    if (row[CODING_Z4_BIT]) begin
      coordinate[0] = int'(group[12:9]);
    end
    else begin
      coordinate[0] = 2 * int'(group[11:9]) + int'(group[0] ^ group[3] ^ group[6]);
    end

    quotient_sum = 0;
    for (int i = 0; i < 4; i++) begin
      quotient = (coordinate[i] + 3) / 8;
      error[i] = coordinate[i] - 8 * quotient;
      quotient_sum += quotient;
    end

    // Parity fix, lowest index wins a tie
    if (!row[SHAPING_Z4_BIT] && quotient_sum % 2 == 1) begin
      worst = 0;
      for (int i = 1; i < 4; i++) begin
        if ((error[i] < 0 ? -error[i] : error[i]) > (error[worst] < 0 ? -error[worst] : error[worst])) begin
          worst = i;
        end
      end
      error[worst] = error[worst] >= 0 ? error[worst] - 8 : error[worst] + 8;
    end

    for (int i = 0; i < 4; i++) begin
      index = (error[i] + int'(row[LEVELS*LEVEL_BITS+OFFSET_BITS*i +: OFFSET_BITS])) & (LEVELS - 1);
      symbol[LEVEL_BITS*i +: LEVEL_BITS] = row[LEVEL_BITS*index +: LEVEL_BITS];
    end
    return symbol;
  endfunction

  // FEC bit stream, one sequence of beats per epoch (an epoch ends at each core reset)
  class bit_stream;
    int unsigned seed;
    local beat_t cache [longint];

    // Counting stretch: from beat sweep_beat of sweep_epoch on, the w-bit group at stream position
    // sweep_base + w v holds v mod 2^w, so lanes aligned to sweep_base see every value in turn
    int sweep_epoch = -1;
    longint sweep_beat;
    longint sweep_base;
    int sweep_width;

    function new(int unsigned seed);
      this.seed = seed;
    endfunction

    function void start_sweep(int epoch, longint first_beat, longint base, int width);
      sweep_epoch = epoch;
      sweep_beat = first_beat;
      sweep_base = base;
      sweep_width = width;
    endfunction

    // Mostly random beats, with some all-ones, all-zeros and alternating ones
    function beat_t beat(int epoch, longint index);
      longint key;
      int unsigned base;
      beat_t value;
      key = (longint'(epoch) << 40) | index;
      if (cache.exists(key)) begin
        return cache[key];
      end
      base = mix32(seed ^ mix32(int'(epoch) * 32'h9e3779b9 ^ mix32(int'(index))));
      for (int word = 0; word < ROW_BITS / 32; word++) begin
        case (base % 16)
          0: value[32*word +: 32] = '1;
          1: value[32*word +: 32] = '0;
          2: value[32*word +: 32] = 32'haaaa_aaaa;
          default: value[32*word +: 32] = mix32(base + 32'h632b_e5ab * word);
        endcase
      end
      if (epoch == sweep_epoch && index >= sweep_beat) begin
        for (int b = 0; b < ROW_BITS; b++) begin
          longint offset;
          offset = index * ROW_BITS + b - sweep_base;
          if (offset >= 0) begin
            value[b] = ((offset / sweep_width) >> (offset % sweep_width)) & 1;
          end
        end
      end
      cache[key] = value;
      return value;
    endfunction

    // Bit group g with g[0] the earliest stream bit
    function logic [GROUP_BITS-1:0] group(int epoch, longint position, int width);
      logic [GROUP_BITS-1:0] value;
      beat_t row;
      longint row_index;
      value = '0;
      row_index = -1;
      for (int b = 0; b < width; b++) begin
        if ((position + b) / ROW_BITS != row_index) begin
          row_index = (position + b) / ROW_BITS;
          row = beat(epoch, row_index);
        end
        value[b] = row[(position + b) % ROW_BITS];
      end
      return value;
    endfunction

    function void forget(int epoch, longint below);
      longint key;
      if (cache.first(key)) begin
        do begin
          if ((key >> 40) == epoch && (key & 40'hff_ffff_ffff) < below) begin
            cache.delete(key);
          end
        end while (cache.next(key));
      end
    endfunction
  endclass

  // Credit loop, configuration sets, run rules and register file of the core domain
  class smap_reference;
    table_row_t table_rows [TABLE_ROWS];
    rate_config_t staged;
    rate_config_t pending;
    rate_config_t active;
    bit pending_valid;
    bit applied;
    bit run;
    bit issuing;
    bit table_busy;
    logic [31:0] table_data [TABLE_DATA_WORDS];
    logic [8:0] table_command;
    logic [CREDIT_BITS-1:0] credit;
    longint pointer;

    // Current frame, for the bit count check
    bit frame_open;
    rate_config_t frame_config;
    longint frame_subframes;
    longint frame_thirteen;
    longint frames_checked;
    string message;

    function new();
      foreach (table_rows[row]) begin
        table_rows[row] = '0;
      end
      core_reset();
    endfunction

    // Everything but the point table returns to zero
    function void core_reset();
      staged = '0;
      pending = '0;
      active = '0;
      pending_valid = 0;
      applied = 0;
      run = 0;
      issuing = 0;
      table_busy = 0;
      foreach (table_data[word]) begin
        table_data[word] = '0;
      end
      table_command = '0;
      credit = '0;
      pointer = 0;
      frame_open = 0;
      frame_subframes = 0;
      frame_thirteen = 0;
    endfunction

    // Frame start acting at this edge; returns 0 when the closing frame had a wrong 13-bit count
    function bit frame_start();
      longint expected;
      bit good;
      good = 1;
      if (frame_open) begin
        expected = (longint'(frame_config.init_credit) + frame_subframes * longint'(frame_config.rate)) >> CREDIT_BITS;
        if (expected != frame_thirteen) begin
          message = $sformatf("frame of %0d subframes at rate 0x%06h from 0x%06h carried %0d 13-bit subframes, %0d expected",
                              frame_subframes, frame_config.rate, frame_config.init_credit, frame_thirteen, expected);
          good = 0;
        end
        frames_checked++;
      end
      if (pending_valid) begin
        active = pending;
        pending_valid = 0;
        applied = 1;
      end
      credit = active.init_credit;
      issuing = run;
      frame_open = 1;
      frame_config = active;
      frame_subframes = 0;
      frame_thirteen = 0;
      return good;
    endfunction

    function bit next_thirteen();
      logic [CREDIT_BITS:0] sum;
      sum = {1'b0, credit} + {1'b0, active.rate};
      return sum[CREDIT_BITS];
    endfunction

    function logic [5:0] next_mode();
      return {active.setting, next_thirteen()};
    endfunction

    // Decides the next subframe and advances credit and pointer
    function void issue(bit_stream stream, int epoch, output subframe_t subframe);
      logic [CREDIT_BITS:0] sum;
      int width;
      table_row_t row;
      sum = {1'b0, credit} + {1'b0, active.rate};
      credit = sum[CREDIT_BITS-1:0];
      subframe.thirteen = sum[CREDIT_BITS];
      subframe.mode = {active.setting, subframe.thirteen};
      subframe.pointer = pointer;
      subframe.bits = subframe_bits(subframe.thirteen);
      width = subframe.thirteen ? 13 : 12;
      row = table_rows[subframe.mode];
      for (int lane = 0; lane < LANES; lane++) begin
        subframe.data[SYMBOL_BITS*lane +: SYMBOL_BITS] =
          lane_symbol(stream.group(epoch, pointer + lane * width, width), row);
      end
      pointer += subframe.bits;
      frame_subframes++;
      if (subframe.thirteen) begin
        frame_thirteen++;
      end
    endfunction

    // Advances credit and pointer as issue does, without the symbols
    function bit skip();
      logic [CREDIT_BITS:0] sum;
      sum = {1'b0, credit} + {1'b0, active.rate};
      credit = sum[CREDIT_BITS-1:0];
      pointer += subframe_bits(sum[CREDIT_BITS]);
      return sum[CREDIT_BITS];
    endfunction

    function logic [31:0] read_register(logic [7:0] index);
      logic [31:0] value;
      value = '0;
      case (index)
        REG_CONTROL: value[0] = run;
        REG_STATUS: begin
          value[STATUS_APPLIED] = applied;
          value[STATUS_PENDING] = pending_valid;
          value[STATUS_TABLE_BUSY] = table_busy;
          value[STATUS_ISSUING] = issuing;
        end
        REG_RATE: value[23:0] = staged.rate;
        REG_INIT_CREDIT: value[23:0] = staged.init_credit;
        REG_SETTING: value[4:0] = staged.setting;
        REG_ACTIVE_RATE: value[23:0] = active.rate;
        REG_ACTIVE_INIT_CREDIT: value[23:0] = active.init_credit;
        REG_ACTIVE_SETTING: value[4:0] = active.setting;
        REG_TABLE_CMD: value[8:0] = table_command;
        default: begin
          if (index >= REG_TABLE_DATA0 && index < REG_TABLE_DATA0 + TABLE_DATA_WORDS) begin
            value = table_data[index - REG_TABLE_DATA0];
          end
        end
      endcase
      return value;
    endfunction

    function void write_register(logic [7:0] index, logic [31:0] value);
      case (index)
        REG_CONTROL: begin
          run = value[0];
          if (!value[0]) begin
            issuing = 0;
          end
        end
        REG_COMMIT: begin
          if (value[0]) begin
            pending = staged;
            pending_valid = 1;
            applied = 0;
          end
        end
        REG_STATUS: begin
          if (value[STATUS_TABLE_BUSY]) begin
            table_busy = 0;
          end
        end
        REG_RATE: staged.rate = value[23:0];
        REG_INIT_CREDIT: staged.init_credit = value[23:0];
        REG_SETTING: staged.setting = value[4:0];
        REG_TABLE_CMD: table_access(value[8], value[5:0]);
        default: begin
          if (index >= REG_TABLE_DATA0 && index < REG_TABLE_DATA0 + TABLE_DATA_WORDS - 1) begin
            table_data[index - REG_TABLE_DATA0] = value;
          end
          else if (index == REG_TABLE_DATA0 + TABLE_DATA_WORDS - 1) begin
            table_data[TABLE_DATA_WORDS - 1] = {14'b0, value[17:0]};
          end
        end
      endcase
    endfunction

    // A command while running or armed is kept in TABLE_CMD but only sets TABLE_BUSY
    function void table_access(bit write, logic [5:0] row);
      table_command = {write, 2'b00, row};
      if (run || issuing) begin
        table_busy = 1;
        return;
      end
      if (write) begin
        for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
          if (word < TABLE_DATA_WORDS - 1) begin
            table_rows[row][32*word +: 32] = table_data[word];
          end
          else begin
            table_rows[row][32*word +: 18] = table_data[word][17:0];
          end
        end
      end
      else begin
        for (int word = 0; word < TABLE_DATA_WORDS; word++) begin
          if (word < TABLE_DATA_WORDS - 1) begin
            table_data[word] = table_rows[row][32*word +: 32];
          end
          else begin
            table_data[word] = {14'b0, table_rows[row][32*word +: 18]};
          end
        end
      end
    endfunction
  endclass

  // Random point-table row with distinct levels
  function automatic table_row_t random_row(int unsigned seed, bit coding_z4, bit shaping_z4);
    table_row_t row;
    logic [LEVEL_BITS-1:0] level;
    bit unique_level;
    int unsigned state;
    state = seed;
    row = '0;
    for (int k = 0; k < LEVELS; k++) begin
      do begin
        state = mix32(state + 32'h1234_5677);
        level = state[LEVEL_BITS-1:0];
        unique_level = 1;
        for (int j = 0; j < k; j++) begin
          if (row[LEVEL_BITS*j +: LEVEL_BITS] == level) begin
            unique_level = 0;
          end
        end
      end while (!unique_level);
      row[LEVEL_BITS*k +: LEVEL_BITS] = level;
    end
    state = mix32(state);
    row[LEVELS*LEVEL_BITS +: 4*OFFSET_BITS] = state[4*OFFSET_BITS-1:0];
    row[CODING_Z4_BIT] = coding_z4;
    row[SHAPING_Z4_BIT] = shaping_z4;
    return row;
  endfunction

endpackage
