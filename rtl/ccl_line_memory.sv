module ccl_line_memory
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic read,
  input  logic [5:0] read_address,
  output logic [12*NUM_PE-1:0] read_data,
  input  logic write,
  input  logic [5:0] write_address,
  input  logic [12*NUM_PE-1:0] write_data,
  input  bist_op_t bist,
  output logic [NUM_LINE_RAMS-1:0] bist_fail
);

  // macro k holds bits 64k + 63 to 64k
  for (genvar k = 0; k < NUM_LINE_RAMS; k++) begin : g_macro
    ccl_line_ram u_ram (
      .clk(clk),
      .ren(read),
      .raddr(read_address),
      .rdata(read_data[64*k +: 64]),
      .wen(write),
      .waddr(write_address),
      .wdata(write_data[64*k +: 64]),
      .bist(bist),
      .bist_fail(bist_fail[k])
    );
  end

endmodule
