module ccl_table_ram
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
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
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce = collar_enable ? collar.ce : ce;
  assign macro_we = collar_enable ? collar.we : we;
  assign macro_addr = collar_enable ? collar.addr : addr;
  assign macro_wdata = collar_enable ? {128{collar.data}} : wdata;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // sticky compare, one cycle after the read
  always_ff @(posedge collar_clk) begin
    if (collar.clear)
      bist_fail <= 1'b0;
    else if (checking && rdata != {128{expected}})
      bist_fail <= 1'b1;
  end

endmodule
