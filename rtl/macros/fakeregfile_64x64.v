module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input [5:0] raddr_in;
  input ren_in;
  input rclk;
  input [63:0] wdata_in;
  input [5:0] waddr_in;
  input wen_in;
  input [63:0] wmask_in;
  input wclk;

  reg [63:0] memory [0:63];

  // read port, old data on a same-address write
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // write port, bits selected by the mask
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

endmodule
