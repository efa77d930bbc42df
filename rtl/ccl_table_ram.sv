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
  logic checking;
  logic expected;

  // the wrapper has no test port, so test_mode arrives as bist.enable from the register stage
  ccl_clock_gate u_collar_gate (
    .clk(clk),
    .enable(bist.enable | collar.enable),
    .test_enable(1'b0),
    .gated_clk(collar_clk)
  );

  always_ff @(posedge collar_clk) begin
    collar <= bist;
    checking <= collar.enable & collar.ce & ~collar.we & collar.check;
    expected <= collar.data;
  end

  // one mux level in front of the macro
  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce = collar.enable ? collar.ce : ce;
  assign macro_we = collar.enable ? collar.we : we;
  assign macro_addr = collar.enable ? collar.addr : addr;
  assign macro_wdata = collar.enable ? {128{collar.data}} : wdata;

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
