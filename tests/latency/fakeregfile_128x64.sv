// fakeregfile_128x64 for the latency test: the kit macro's behaviour, with every access logged

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import smap_latency_log::*;

  logic [63:0] memory [128];
  int instance_id;
  real now;

  initial begin
    instance_id = new_instance();
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      now = $realtime;
      accesses.push_back('{longint'($rtoi(now * 1000.0 + 0.5)), instance_id, 1'b0, raddr_in, 64'h0});
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      now = $realtime;
      accesses.push_back('{longint'($rtoi(now * 1000.0 + 0.5)), instance_id, 1'b1, waddr_in, wdata_in});
    end
  end

endmodule
