module ccl_back
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [4:0]                   merge_push_count,
  input  logic [MERGE_LANES-1:0][10:0] merge_push_from,
  input  logic [MERGE_LANES-1:0][10:0] merge_push_to,

  input  logic                         ev_valid,
  input  logic [10:0]                  ev_y,
  input  logic [4:0]                   ev_fold_count,
  input  logic [5:0]                   ev_fold_index,
  input  logic [FOLD_LANES-1:0][10:0]  ev_fold_label,
  input  logic [FOLD_LANES-1:0][4:0]   ev_fold_first,
  input  logic [FOLD_LANES-1:0][4:0]   ev_fold_last,

  input  logic        pe_valid,
  input  logic [11:0] pe_labels,
  input  logic        pe_overflow,
  input  logic [3:0]  pe_errors,
  input  logic [7:0]  pe_number,

  output logic [4:0] merge_credit_return,
  output logic [4:0] fold_credit_return,
  output logic       resolve_done,

  input  logic table_init,
  output logic table_ready,
  output logic idle,

  output logic [127:0] m_desc_tdata,
  output logic         m_desc_tvalid,
  input  logic         m_desc_tready,
  output logic         m_desc_tlast,

  output logic        eop_sent,
  output logic [11:0] eop_objects,
  output logic [3:0]  eop_errors,
  output logic        eop_overflow,

  input  bist_op_t   tb_bist,
  output logic [7:0] tb_bist_fail
);

  logic        merge_empty;
  logic        pair_valid;
  logic        pair_ready;
  logic [10:0] pair_from;
  logic [10:0] pair_to;

  logic        fold_empty;
  logic        fold_head_valid;
  logic        fold_ready;
  logic [10:0] fold_label;
  logic [64:0] fold_stats;

  logic        union_valid;
  logic        union_ready;
  logic [10:0] union_label;
  logic [2:0]  union_op;
  logic [10:0] union_parent;
  logic [64:0] union_stats;
  logic        union_idle;

  logic        walk_valid;
  logic        walk_ready;
  logic [10:0] walk_label;
  logic        walk_return_valid;
  logic        walk_fold_valid;
  logic        walk_fold_ready;
  logic [10:0] walk_fold_label;
  logic [64:0] walk_fold_stats;

  logic        table_fold_valid;
  logic        table_fold_ready;
  logic [10:0] table_fold_label;
  logic [64:0] table_fold_stats;
  logic        access_valid;
  logic        access_ready;
  logic [10:0] access_label;
  logic [2:0]  access_op;
  logic        return_valid;
  logic [75:0] return_entry;
  logic        table_busy;
  logic        resolve_active;
  logic        resolve_pending;
  logic        drained;

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic         egress_empty;

  // fold lanes hold positions in the word
  logic [FOLD_LANES-1:0][5:0]  fold_pixels;
  logic [FOLD_LANES-1:0][10:0] fold_xmin;
  logic [FOLD_LANES-1:0][10:0] fold_xmax;

  always_comb begin
    for (int lane = 0; lane < FOLD_LANES; lane++) begin
      fold_pixels[lane] = 6'(ev_fold_last[lane]) - 6'(ev_fold_first[lane]) + 6'd1;
      fold_xmin[lane] = {ev_fold_index, ev_fold_first[lane]};
      fold_xmax[lane] = {ev_fold_index, ev_fold_last[lane]};
    end
  end

  // queues
  ccl_merge_queue merge_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(1'b1),
    .push_count(merge_push_count),
    .push_from(merge_push_from),
    .push_to(merge_push_to),
    .head_valid(pair_valid),
    .head_ready(pair_ready && !resolve_active),
    .head_from(pair_from),
    .head_to(pair_to),
    .credit_return(merge_credit_return),
    .empty(merge_empty)
  );

  ccl_fold_queue fold_queue (
    .clk(clk),
    .reset(reset),
    .push_valid(ev_valid),
    .push_y(ev_y),
    .push_count(ev_fold_count),
    .push_label(ev_fold_label),
    .push_pixels(fold_pixels),
    .push_xmin(fold_xmin),
    .push_xmax(fold_xmax),
    .head_valid(fold_head_valid),
    .head_ready(fold_ready),
    .head_label(fold_label),
    .head_stats(fold_stats),
    .credit_return(fold_credit_return),
    .empty(fold_empty)
  );

  // union engine
  ccl_union_engine union_engine (
    .clk(clk),
    .reset(reset),
    .pair_valid(pair_valid && !resolve_active),
    .pair_ready(pair_ready),
    .pair_from(pair_from),
    .pair_to(pair_to),
    .request_valid(union_valid),
    .request_ready(union_ready),
    .request_label(union_label),
    .request_op(union_op),
    .request_parent(union_parent),
    .request_stats(union_stats),
    .return_entry(return_entry),
    .forget(resolve_active),
    .idle(union_idle)
  );

  // label table
  // during the walk a resolve fold wins its bank over the walk's read, to keep it ahead of
  // the read of its target
  assign table_fold_valid = resolve_active ? walk_fold_valid : fold_head_valid;
  assign table_fold_label = resolve_active ? walk_fold_label : fold_label;
  assign table_fold_stats = resolve_active ? walk_fold_stats : fold_stats;
  assign fold_ready = table_fold_ready && !resolve_active;
  assign walk_fold_ready = table_fold_ready && resolve_active;

  assign access_valid = resolve_active ? walk_valid : union_valid;
  assign access_label = resolve_active ? walk_label : union_label;
  assign access_op = resolve_active ? 3'd4 : union_op;
  assign union_ready = access_ready && !resolve_active;
  assign walk_ready = access_ready && resolve_active;
  assign walk_return_valid = return_valid && resolve_active;

  ccl_label_table label_table (
    .clk(clk),
    .reset(reset),
    .table_init(table_init),
    .table_ready(table_ready),
    .busy(table_busy),
    .fold_priority(resolve_active),
    .fold_valid(table_fold_valid),
    .fold_ready(table_fold_ready),
    .fold_label(table_fold_label),
    .fold_stats(table_fold_stats),
    .access_valid(access_valid),
    .access_ready(access_ready),
    .access_label(access_label),
    .access_op(access_op),
    .access_parent(union_parent),
    .access_stats(union_stats),
    .return_valid(return_valid),
    .return_entry(return_entry),
    .tb_bist(tb_bist),
    .tb_bist_fail(tb_bist_fail)
  );

  // resolve
  assign drained = merge_empty && fold_empty && union_idle && !table_busy;

  ccl_resolve resolve (
    .clk(clk),
    .reset(reset),
    .pe_valid(pe_valid),
    .pe_labels(pe_labels),
    .pe_overflow(pe_overflow),
    .pe_errors(pe_errors),
    .pe_number(pe_number),
    .drained(drained),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_label(walk_label),
    .walk_return_valid(walk_return_valid),
    .walk_return_entry(return_entry),
    .walk_fold_valid(walk_fold_valid),
    .walk_fold_ready(walk_fold_ready),
    .walk_fold_label(walk_fold_label),
    .walk_fold_stats(walk_fold_stats),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .active(resolve_active),
    .pending(resolve_pending),
    .done(resolve_done)
  );

  // egress
  ccl_egress egress (
    .clk(clk),
    .reset(reset),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data(out_data),
    .in_last(out_last),
    .m_desc_tdata(m_desc_tdata),
    .m_desc_tvalid(m_desc_tvalid),
    .m_desc_tready(m_desc_tready),
    .m_desc_tlast(m_desc_tlast),
    .eop_sent(eop_sent),
    .eop_objects(eop_objects),
    .eop_errors(eop_errors),
    .eop_overflow(eop_overflow),
    .empty(egress_empty)
  );

  assign idle = drained && !resolve_active && !resolve_pending && egress_empty;

endmodule
