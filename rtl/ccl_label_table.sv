module ccl_label_table
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic table_init,
  output logic table_ready,
  output logic busy,
  input  logic fold_priority,

  input  logic        fold_valid,
  output logic        fold_ready,
  input  logic [10:0] fold_label,
  input  logic [64:0] fold_stats,

  input  logic        access_valid,
  output logic        access_ready,
  input  logic [10:0] access_label,
  input  logic [2:0]  access_op,
  input  logic [10:0] access_parent,
  input  logic [64:0] access_stats,
  output logic        return_valid,
  output logic [75:0] return_entry,

  input  bist_op_t    tb_bist,
  output logic [7:0]  tb_bist_fail
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_FOLD = 3'd1;
  localparam logic [2:0] OP_LINK = 3'd2;
  localparam logic [2:0] OP_WALK = 3'd4;

  logic       init_active;
  logic [7:0] init_row;

  logic [7:0]       fold_grant;
  logic [7:0]       access_grant;
  logic [7:0][75:0] bank_rdata;
  logic [7:0][75:0] bank_held;
  logic [7:0]       bank_combined;

  logic        fold_stage_valid;
  logic [7:0]  fold_stage_writes;
  logic [10:0] fold_stage_label;
  logic [2:0]  fold_stage_op;
  logic [10:0] fold_stage_parent;
  logic [64:0] fold_stage_stats;

  logic        access_stage_valid;
  logic [7:0]  access_stage_writes;
  logic [10:0] access_stage_label;
  logic [2:0]  access_stage_op;
  logic [10:0] access_stage_parent;
  logic [64:0] access_stage_stats;
  logic [75:0] access_old_entry;

  // initialisation sweep
  always_ff @(posedge clk) begin
    if (reset || table_init) begin
      init_active <= 1'b1;
      init_row <= 8'd0;
      table_ready <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    ccl_table_bank #(
      .BANK(b[2:0])
    ) bank (
      .clk(clk),
      .init_active(init_active),
      .init_row(init_row),
      .first_priority(fold_priority),
      .first_valid(fold_valid),
      .first_label(fold_label),
      .first_grant(fold_grant[b]),
      .second_valid(access_valid),
      .second_label(access_label),
      .second_grant(access_grant[b]),
      .first_write(fold_stage_writes[b]),
      .first_write_label(fold_stage_label),
      .first_write_op(fold_stage_op),
      .first_write_parent(fold_stage_parent),
      .first_write_stats(fold_stage_stats),
      .second_write(access_stage_writes[b]),
      .second_write_label(access_stage_label),
      .second_write_op(access_stage_op),
      .second_write_parent(access_stage_parent),
      .second_write_stats(access_stage_stats),
      .rdata(bank_rdata[b]),
      .held_entry(bank_held[b]),
      .stage_combined(bank_combined[b]),
      .bist(tb_bist),
      .bist_fail(tb_bist_fail[b])
    );
  end

  assign fold_ready = |fold_grant;
  assign access_ready = |access_grant;

  // fold port, fed by the fold queue or by resolve
  ccl_table_port fold_port (
    .clk(clk),
    .reset(reset),
    .request_valid(fold_valid),
    .request_label(fold_label),
    .request_op(OP_FOLD),
    .request_parent(11'd0),
    .request_stats(fold_stats),
    .grant(fold_ready),
    .bank_rdata(bank_rdata),
    .bank_held(bank_held),
    .bank_combined(bank_combined),
    .stage_valid(fold_stage_valid),
    .stage_writes(fold_stage_writes),
    .stage_label(fold_stage_label),
    .stage_op(fold_stage_op),
    .stage_parent(fold_stage_parent),
    .stage_stats(fold_stage_stats),
    .old_entry()
  );

  // access port, fed by the union engine or by the walk
  ccl_table_port access_port (
    .clk(clk),
    .reset(reset),
    .request_valid(access_valid),
    .request_label(access_label),
    .request_op(access_op),
    .request_parent(access_parent),
    .request_stats(access_stats),
    .grant(access_ready),
    .bank_rdata(bank_rdata),
    .bank_held(bank_held),
    .bank_combined(bank_combined),
    .stage_valid(access_stage_valid),
    .stage_writes(access_stage_writes),
    .stage_label(access_stage_label),
    .stage_op(access_stage_op),
    .stage_parent(access_stage_parent),
    .stage_stats(access_stage_stats),
    .old_entry(access_old_entry)
  );

  assign return_valid = access_stage_valid
                        && ((access_stage_op == OP_READ) || (access_stage_op == OP_LINK) || (access_stage_op == OP_WALK));
  assign return_entry = access_old_entry;

  assign busy = init_active || fold_stage_valid || access_stage_valid;

endmodule
