module ccl_table_port (
  input  logic clk,
  input  logic reset,

  input  logic        request_valid,
  input  logic [10:0] request_label,
  input  logic [2:0]  request_op,
  input  logic [10:0] request_parent,
  input  logic [64:0] request_stats,
  input  logic        grant,

  input  logic [7:0][75:0] bank_rdata,
  input  logic [7:0][75:0] bank_held,
  input  logic [7:0]       bank_combined,

  output logic        stage_valid,
  output logic [7:0]  stage_writes,
  output logic [10:0] stage_label,
  output logic [2:0]  stage_op,
  output logic [10:0] stage_parent,
  output logic [64:0] stage_stats,
  output logic [75:0] old_entry
);

  localparam logic [2:0] OP_READ = 3'd0;

  logic [7:0] request_select;
  logic [7:0] stage_select;

  // request stage
  assign request_select = 8'd1 << request_label[2:0];

  // the bank write enables are decoded a cycle early, because each one selects the
  // write-back operands of a whole bank
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_writes <= '0;
    end else begin
      stage_valid <= request_valid && grant;
      stage_writes <= (request_valid && grant && (request_op != OP_READ)) ? request_select : 8'd0;
    end
    if (request_valid && grant) begin
      stage_label <= request_label;
      stage_op <= request_op;
      stage_select <= request_select;
      stage_parent <= request_parent;
      stage_stats <= request_stats;
    end
  end

  // write-back stage, computed in the banks
  // the combining register is kept out of the select of the macro data, which is late
  always_comb begin
    old_entry = '0;
    for (int b = 0; b < 8; b++) begin
      old_entry = old_entry | ((stage_select[b] && !bank_combined[b]) ? bank_rdata[b] : 76'd0);
      old_entry = old_entry | ((stage_select[b] && bank_combined[b]) ? bank_held[b] : 76'd0);
    end
  end

endmodule
