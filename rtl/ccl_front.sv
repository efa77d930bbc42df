module ccl_front
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [63:0] s_mask_tdata,
  input  logic s_mask_tvalid,
  output logic s_mask_tready,
  input  logic s_mask_tuser,
  input  logic s_mask_tlast,

  input  logic [4:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic hold,
  output logic idle,
  output logic plane_active,

  output logic [4:0] merge_push_count,
  output logic [MERGE_LANES-1:0][10:0] merge_push_from,
  output logic [MERGE_LANES-1:0][10:0] merge_push_to,

  output logic ev_valid,
  output logic [10:0] ev_y,
  output logic [4:0] ev_fold_count,
  output logic [5:0] ev_fold_index,
  output logic [FOLD_LANES-1:0][10:0] ev_fold_label,
  output logic [FOLD_LANES-1:0][4:0] ev_fold_first,
  output logic [FOLD_LANES-1:0][4:0] ev_fold_last,

  output logic pe_valid,
  output logic [11:0] pe_labels,
  output logic pe_overflow,
  output logic [3:0] pe_errors,
  output logic [7:0] pe_number,

  input  logic [4:0] merge_credit_return,
  input  logic [4:0] fold_credit_return,
  input  logic resolve_done,

  input  bist_op_t lm_bist,
  output logic [5:0] lm_bist_fail
);

  // ingress
  logic word_valid;
  logic word_ready;
  logic [31:0] word_pixels;
  logic [5:0] word_index;
  logic [10:0] word_line;
  logic word_first;
  logic word_last;
  logic [5:0] word_read_index;
  logic word_line_zero;
  logic word_plane_first;
  logic pipeline_empty;
  logic ingress_idle;

  ccl_ingress u_ingress (
    .clk(clk),
    .reset(reset),
    .s_mask_tdata(s_mask_tdata),
    .s_mask_tvalid(s_mask_tvalid),
    .s_mask_tready(s_mask_tready),
    .s_mask_tuser(s_mask_tuser),
    .s_mask_tlast(s_mask_tlast),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .hold(hold),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_pixels(word_pixels),
    .word_index(word_index),
    .word_line(word_line),
    .word_first(word_first),
    .word_last(word_last),
    .word_read_index(word_read_index),
    .word_line_zero(word_line_zero),
    .word_plane_first(word_plane_first),
    .pipeline_empty(pipeline_empty),
    .resolve_done(resolve_done),
    .plane_end(pe_valid),
    .plane_errors(pe_errors),
    .plane_number(pe_number),
    .plane_active(plane_active),
    .idle(ingress_idle)
  );

  // line memory
  logic memory_read;
  logic [5:0] memory_read_address;
  logic [12*NUM_PE-1:0] memory_read_data;
  logic memory_write;
  logic [5:0] memory_write_address;
  logic [12*NUM_PE-1:0] memory_write_data;

  ccl_line_memory u_line_memory (
    .clk(clk),
    .read(memory_read),
    .read_address(memory_read_address),
    .read_data(memory_read_data),
    .write(memory_write),
    .write_address(memory_write_address),
    .write_data(memory_write_data),
    .bist(lm_bist),
    .bist_fail(lm_bist_fail)
  );

  // admission
  logic [5:0] pending_valid;
  logic [5:0][5:0] pending_index;
  logic [4:0] merge_unused;
  logic carry_unused;
  logic [4:0] fold_unused;
  logic admit;
  logic [31:0] admit_pixels;
  logic [NUM_PE+1:0] admit_previous_foreground;
  logic [NUM_PE+1:0][LABEL_WIDTH-1:0] admit_previous_label;
  logic [5:0] admit_index;
  logic [10:0] admit_line;
  logic admit_plane_first;
  logic admit_carry;
  logic [4:0] admit_merge_bound;
  logic [NUM_PE-1:0] admit_boundary;
  logic [4:0] admit_fold_bound;
  logic holding;

  ccl_admission u_admission (
    .clk(clk),
    .reset(reset),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_pixels(word_pixels),
    .word_index(word_index),
    .word_line(word_line),
    .word_first(word_first),
    .word_last(word_last),
    .word_read_index(word_read_index),
    .word_line_zero(word_line_zero),
    .word_plane_first(word_plane_first),
    .memory_read(memory_read),
    .memory_read_address(memory_read_address),
    .memory_read_data(memory_read_data),
    .pending_valid(pending_valid),
    .pending_index(pending_index),
    .merge_unused(merge_unused),
    .carry_unused(carry_unused),
    .fold_unused(fold_unused),
    .merge_credit_return(merge_credit_return),
    .fold_credit_return(fold_credit_return),
    .admit(admit),
    .admit_pixels(admit_pixels),
    .admit_previous_foreground(admit_previous_foreground),
    .admit_previous_label(admit_previous_label),
    .admit_index(admit_index),
    .admit_line(admit_line),
    .admit_plane_first(admit_plane_first),
    .admit_carry(admit_carry),
    .admit_merge_bound(admit_merge_bound),
    .admit_boundary(admit_boundary),
    .admit_fold_bound(admit_fold_bound),
    .holding(holding)
  );

  // pe row and segmented bus, stages 1 to 5
  logic row_valid;
  logic [5:0] row_index;
  logic [10:0] row_line;
  logic row_plane_first;
  logic row_carry;
  logic [4:0] row_fold_bound;
  logic [NUM_PE-1:0] row_pixels;
  logic [NUM_PE-1:0] row_first_run;
  logic [NUM_PE-1:0][LABEL_WIDTH:0] row_run_minimum;
  logic [NUM_PE-1:0] row_fresh;
  logic [NUM_PE-1:0][3:0] row_rank;
  logic [4:0] row_fresh_count;
  logic [4:0] pair_count;
  logic [SEGMENT_LANES-1:0][LABEL_WIDTH-1:0] pair_from;
  logic [SEGMENT_LANES-1:0][LABEL_WIDTH-1:0] pair_to;
  logic [4:0] row_pending_valid;
  logic [4:0][5:0] row_pending_index;

  ccl_pe_row u_pe_row (
    .clk(clk),
    .reset(reset),
    .admit(admit),
    .admit_pixels(admit_pixels),
    .admit_previous_foreground(admit_previous_foreground),
    .admit_previous_label(admit_previous_label),
    .admit_index(admit_index),
    .admit_line(admit_line),
    .admit_plane_first(admit_plane_first),
    .admit_carry(admit_carry),
    .admit_merge_bound(admit_merge_bound),
    .admit_boundary(admit_boundary),
    .admit_fold_bound(admit_fold_bound),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_line(row_line),
    .row_plane_first(row_plane_first),
    .row_carry(row_carry),
    .row_fold_bound(row_fold_bound),
    .row_pixels(row_pixels),
    .row_first_run(row_first_run),
    .row_run_minimum(row_run_minimum),
    .row_fresh(row_fresh),
    .row_rank(row_rank),
    .row_fresh_count(row_fresh_count),
    .pair_count(pair_count),
    .pair_from(pair_from),
    .pair_to(pair_to),
    .merge_unused(merge_unused),
    .pending_valid(row_pending_valid),
    .pending_index(row_pending_index)
  );

  // carry loop, in the same cycle as the broadcast stage
  logic [LABEL_WIDTH:0] carry_label;
  logic [LABEL_WIDTH:0] first_label;
  logic [11:0] fresh_base;

  ccl_carry_stage u_carry_stage (
    .clk(clk),
    .reset(reset),
    .row_valid(row_valid),
    .row_plane_first(row_plane_first),
    .row_carry(row_carry),
    .row_pixels(row_pixels),
    .row_first_run(row_first_run),
    .row_run_minimum(row_run_minimum),
    .row_fresh(row_fresh),
    .row_rank(row_rank),
    .row_fresh_count(row_fresh_count),
    .carry_label(carry_label),
    .first_label(first_label),
    .fresh_base(fresh_base),
    .labels_used(pe_labels),
    .overflow(pe_overflow)
  );

  // broadcast stage 6 and line memory write
  logic cast_valid;
  logic [5:0] cast_index;
  logic [10:0] cast_line;
  logic [4:0] cast_fold_bound;
  logic [NUM_PE-1:0][LABEL_WIDTH:0] cast_label;
  logic cast_carry_valid;
  logic [LABEL_WIDTH-1:0] cast_carry_from;
  logic [LABEL_WIDTH-1:0] cast_carry_to;

  ccl_broadcast u_broadcast (
    .clk(clk),
    .reset(reset),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_line(row_line),
    .row_carry(row_carry),
    .row_fold_bound(row_fold_bound),
    .row_pixels(row_pixels),
    .row_first_run(row_first_run),
    .row_run_minimum(row_run_minimum),
    .row_fresh(row_fresh),
    .row_rank(row_rank),
    .carry_label(carry_label),
    .first_label(first_label),
    .fresh_base(fresh_base),
    .cast_valid(cast_valid),
    .cast_index(cast_index),
    .cast_line(cast_line),
    .cast_fold_bound(cast_fold_bound),
    .cast_label(cast_label),
    .cast_carry_valid(cast_carry_valid),
    .cast_carry_from(cast_carry_from),
    .cast_carry_to(cast_carry_to),
    .cast_carry_unused(carry_unused),
    .memory_write(memory_write),
    .memory_write_address(memory_write_address),
    .memory_write_data(memory_write_data)
  );

  // event compaction, stages 7 and 8
  logic compactor_busy;

  ccl_event_compactor u_event_compactor (
    .clk(clk),
    .reset(reset),
    .cast_valid(cast_valid),
    .cast_index(cast_index),
    .cast_line(cast_line),
    .cast_fold_bound(cast_fold_bound),
    .cast_label(cast_label),
    .fold_unused(fold_unused),
    .busy(compactor_busy),
    .ev_valid(ev_valid),
    .ev_y(ev_y),
    .ev_fold_count(ev_fold_count),
    .ev_fold_index(ev_fold_index),
    .ev_fold_label(ev_fold_label),
    .ev_fold_first(ev_fold_first),
    .ev_fold_last(ev_fold_last)
  );

  // merge pushes: the segment pairs of the word at stage 2, then the carry
  // pair of the word at broadcast
  always_comb begin
    merge_push_count = pair_count + 5'(cast_carry_valid);
    for (int lane = 0; lane < MERGE_LANES; lane++) begin
      if (lane < SEGMENT_LANES && 5'(lane) < pair_count) begin
        merge_push_from[lane] = pair_from[lane];
        merge_push_to[lane] = pair_to[lane];
      end else begin
        merge_push_from[lane] = cast_carry_from;
        merge_push_to[lane] = cast_carry_to;
      end
    end
  end

  // words not yet written to the line memory
  assign pending_valid = {cast_valid, row_pending_valid};
  assign pending_index = {cast_index, row_pending_index};

  assign pipeline_empty = ~holding & ~(|pending_valid) & ~compactor_busy;
  assign idle = ingress_idle;

endmodule
