module ccl_line_ram
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  bist_op_t bist,
  output logic bist_fail
);

  // collar registers
  logic collar_clk;
  bist_op_t collar;
  logic collar_enable;
  logic checking;
  logic expected;

  // the enable bit runs on the free clock, so that the gate enable below is
  // known from the first clock edge in reset and never depends on its own output
  always_ff @(posedge clk)
    collar_enable <= bist.enable;

  // test_mode arrives on bist.test straight from the port, past the register stages
  ccl_clock_gate u_collar_gate (
    .clk(clk),
    .enable(bist.enable | collar_enable),
    .test_enable(bist.test),
    .gated_clk(collar_clk)
  );

  always_ff @(posedge collar_clk) begin
    collar <= bist;
    checking <= collar_enable & collar.ce & ~collar.we & collar.check;
    expected <= collar.data;
  end

  // one mux level in front of the macro
  logic macro_ren;
  logic macro_wen;
  logic [5:0] macro_raddr;
  logic [5:0] macro_waddr;
  logic [63:0] macro_wdata;

  assign macro_ren = collar_enable ? collar.ce & ~collar.we : ren;
  assign macro_wen = collar_enable ? collar.ce & collar.we : wen;
  assign macro_raddr = collar_enable ? collar.addr[5:0] : raddr;
  assign macro_waddr = collar_enable ? collar.addr[5:0] : waddr;
  assign macro_wdata = collar_enable ? {64{collar.data}} : wdata;

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(macro_ren),
    .raddr_in(macro_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_wen),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

  // sticky compare, one cycle after the read
  always_ff @(posedge collar_clk) begin
    if (collar.clear)
      bist_fail <= 1'b0;
    else if (checking && rdata != {64{expected}})
      bist_fail <= 1'b1;
  end

endmodule
