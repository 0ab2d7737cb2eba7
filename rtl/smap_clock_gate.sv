// Clock gate wrapper around the kit ICG cell

module smap_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Registers behind the gate reset synchronously, so the gate is held open in reset
  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
