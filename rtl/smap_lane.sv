// One lane of the tile. The lane registers its bit group, forms four coordinates on the coding
// lattice and subtracts the nearest point of the shaping lattice, then adds the offsets and looks
// each result up in the level table. The row fields come from the tile's own pipeline registers,
// each one taken at the stage that uses it.

module smap_lane
  import smap_pkg::*;
(
  input  logic                         input_clk,
  input  logic                         round_clk,
  input  logic                         fix_clk,
  input  logic                         output_clk,
  input  logic                         reset,
  input  logic [GROUP_BITS-1:0]        in_group,
  input  logic                         thirteen,
  input  logic                         coding_z4,
  input  logic                         shaping_z4,
  input  logic [4*OFFSET_BITS-1:0]     offsets,
  input  logic [LEVELS*LEVEL_BITS-1:0] levels,
  output logic [SYMBOL_BITS-1:0]       symbol
);

  // Input register
  logic [GROUP_BITS-1:0] group;

  always_ff @(posedge input_clk) begin
    if (reset) begin
      group <= '0;
    end
    else begin
      group <= in_group;
    end
  end

  // Coordinates
  logic [3:0][3:0] coordinate;
  logic            top_bit;
  logic            parity_bit;

  assign top_bit = group[12] & thirteen;
  assign parity_bit = group[0] ^ group[3] ^ group[6];
  assign coordinate[0] = coding_z4 ? {top_bit, group[11:9]} : {group[11:9], parity_bit};
  assign coordinate[1] = {1'b0, group[2:0]};
  assign coordinate[2] = {1'b0, group[5:3]};
  assign coordinate[3] = {1'b0, group[8:6]};

  // Rounding to a multiple of 8, half toward minus infinity
  // The errors are kept in four bits, where 8 q is the same as 8 (q mod 2).
  logic [3:0][4:0] biased;
  logic [3:0]      quotient_odd;
  logic [3:0][3:0] error_next;
  logic            odd_next;

  for (genvar i = 0; i < 4; i++) begin : g_round
    assign biased[i] = {1'b0, coordinate[i]} + 5'd3;
    assign quotient_odd[i] = biased[i][3];
    assign error_next[i] = coordinate[i] - {quotient_odd[i], 3'b000};
  end

  assign odd_next = ^quotient_odd;

  logic [3:0][3:0] error;
  logic            odd;

  always_ff @(posedge round_clk) begin
    if (reset) begin
      error <= '0;
      odd <= 1'b0;
    end
    else begin
      error <= error_next;
      odd <= odd_next;
    end
  end

  // Error magnitudes, 0 to 4
  logic [3:0][2:0] magnitude;

  for (genvar i = 0; i < 4; i++) begin : g_magnitude
    assign magnitude[i] = error[i][3] ? 3'(-error[i]) : error[i][2:0];
  end

  // Largest magnitude, lowest index on ties
  logic [3:0] largest;

  assign largest[0] = magnitude[0] >= magnitude[1] && magnitude[0] >= magnitude[2] && magnitude[0] >= magnitude[3];
  assign largest[1] = magnitude[1] > magnitude[0] && magnitude[1] >= magnitude[2] && magnitude[1] >= magnitude[3];
  assign largest[2] = magnitude[2] > magnitude[0] && magnitude[2] > magnitude[1] && magnitude[2] >= magnitude[3];
  assign largest[3] = magnitude[3] > magnitude[0] && magnitude[3] > magnitude[1] && magnitude[3] > magnitude[2];

  // Parity fix and offset
  // Moving an error by 8 either way only flips bit 3 of a four-bit sum, so the offset is added
  // in parallel with the search above and the fix is applied last.
  logic            fix;
  logic [3:0][3:0] index_next;

  assign fix = odd & !shaping_z4;

  for (genvar i = 0; i < 4; i++) begin : g_offset
    assign index_next[i] = (error[i] + offsets[OFFSET_BITS*i +: OFFSET_BITS]) ^ {fix & largest[i], 3'b000};
  end

  logic [3:0][3:0] index;

  always_ff @(posedge fix_clk) begin
    if (reset) begin
      index <= '0;
    end
    else begin
      index <= index_next;
    end
  end

  // Level lookup
  logic [SYMBOL_BITS-1:0] symbol_next;

  for (genvar i = 0; i < 4; i++) begin : g_lookup
    assign symbol_next[LEVEL_BITS*i +: LEVEL_BITS] = levels[LEVEL_BITS*index[i] +: LEVEL_BITS];
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      symbol <= '0;
    end
    else begin
      symbol <= symbol_next;
    end
  end

endmodule
