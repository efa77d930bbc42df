module ccl_top
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // mask stream
  input  logic [63:0] s_mask_tdata,
  input  logic s_mask_tvalid,
  output logic s_mask_tready,
  input  logic s_mask_tuser,
  input  logic s_mask_tlast,

  // descriptor stream
  output logic [127:0] m_desc_tdata,
  output logic m_desc_tvalid,
  input  logic m_desc_tready,
  output logic m_desc_tlast,

  // register ring
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic reset;
  logic ring_reset;

  ccl_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(reset)
  );

  ccl_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_reset)
  );

  // geometry crossing
  logic geometry_load;
  logic [4:0] geometry_width;
  logic [10:0] geometry_height;
  logic geometry_ready;
  logic geometry_busy;
  logic geometry_complete;
  logic geometry_wanted;
  logic [4:0] geometry_held_width;
  logic [10:0] geometry_held_height;
  logic [4:0] cfg_width;
  logic [10:0] cfg_height;
  logic configured;

  ccl_config_link u_config_link (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .load(geometry_load),
    .load_width(geometry_width),
    .load_height(geometry_height),
    .ready(geometry_ready),
    .busy(geometry_busy),
    .complete(geometry_complete),
    .wanted(geometry_wanted),
    .held_width(geometry_held_width),
    .held_height(geometry_held_height),
    .clk(clk),
    .reset(reset),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .configured(configured)
  );

  // front end
  logic hold;
  logic front_idle;
  logic plane_active;
  logic ev_valid;
  logic [10:0] ev_y;
  logic [4:0] merge_push_count;
  logic [MERGE_LANES-1:0][10:0] merge_push_from;
  logic [MERGE_LANES-1:0][10:0] merge_push_to;
  logic [4:0] ev_fold_count;
  logic [FOLD_LANES-1:0][10:0] ev_fold_label;
  logic [5:0] ev_fold_index;
  logic [FOLD_LANES-1:0][4:0] ev_fold_first;
  logic [FOLD_LANES-1:0][4:0] ev_fold_last;
  logic pe_valid;
  logic [11:0] pe_labels;
  logic pe_overflow;
  logic [3:0] pe_errors;
  logic [7:0] pe_number;
  logic [4:0] merge_credit_return;
  logic [4:0] fold_credit_return;
  logic resolve_done;
  bist_op_t line_stage;
  logic [NUM_LINE_RAMS-1:0] line_fail;

  ccl_front u_front (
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
    .idle(front_idle),
    .plane_active(plane_active),
    .merge_push_count(merge_push_count),
    .merge_push_from(merge_push_from),
    .merge_push_to(merge_push_to),
    .ev_valid(ev_valid),
    .ev_y(ev_y),
    .ev_fold_count(ev_fold_count),
    .ev_fold_index(ev_fold_index),
    .ev_fold_label(ev_fold_label),
    .ev_fold_first(ev_fold_first),
    .ev_fold_last(ev_fold_last),
    .pe_valid(pe_valid),
    .pe_labels(pe_labels),
    .pe_overflow(pe_overflow),
    .pe_errors(pe_errors),
    .pe_number(pe_number),
    .merge_credit_return(merge_credit_return),
    .fold_credit_return(fold_credit_return),
    .resolve_done(resolve_done),
    .lm_bist(line_stage),
    .lm_bist_fail(line_fail)
  );

  // back end
  logic table_init;
  logic table_ready;
  logic back_idle;
  logic eop_sent;
  logic [11:0] eop_objects;
  logic [3:0] eop_errors;
  logic eop_overflow;
  bist_op_t table_stage;
  logic [NUM_TABLE_BANKS-1:0] table_fail;

  ccl_back u_back (
    .clk(clk),
    .reset(reset),
    .merge_push_count(merge_push_count),
    .merge_push_from(merge_push_from),
    .merge_push_to(merge_push_to),
    .ev_valid(ev_valid),
    .ev_y(ev_y),
    .ev_fold_count(ev_fold_count),
    .ev_fold_index(ev_fold_index),
    .ev_fold_label(ev_fold_label),
    .ev_fold_first(ev_fold_first),
    .ev_fold_last(ev_fold_last),
    .pe_valid(pe_valid),
    .pe_labels(pe_labels),
    .pe_overflow(pe_overflow),
    .pe_errors(pe_errors),
    .pe_number(pe_number),
    .merge_credit_return(merge_credit_return),
    .fold_credit_return(fold_credit_return),
    .resolve_done(resolve_done),
    .table_init(table_init),
    .table_ready(table_ready),
    .idle(back_idle),
    .m_desc_tdata(m_desc_tdata),
    .m_desc_tvalid(m_desc_tvalid),
    .m_desc_tready(m_desc_tready),
    .m_desc_tlast(m_desc_tlast),
    .eop_sent(eop_sent),
    .eop_objects(eop_objects),
    .eop_errors(eop_errors),
    .eop_overflow(eop_overflow),
    .tb_bist(table_stage),
    .tb_bist_fail(table_fail)
  );

  // memory test controller
  logic bist_request;
  logic bist_hold;
  logic bist_taken;
  logic bist_pending;
  logic bist_running;
  logic bist_done;
  logic bist_failed;
  logic [NUM_TABLE_BANKS+NUM_LINE_RAMS-1:0] bist_pass;
  bist_op_t table_op;
  bist_op_t line_op;
  logic [NUM_TABLE_BANKS-1:0] table_fail_stage;
  logic [NUM_LINE_RAMS-1:0] line_fail_stage;

  ccl_bist u_bist (
    .clk(clk),
    .reset(reset),
    .request(bist_request),
    .front_idle(front_idle),
    .back_idle(back_idle),
    .plane_active(plane_active),
    .table_ready(table_ready),
    .hold(bist_hold),
    .table_init(table_init),
    .table_op(table_op),
    .line_op(line_op),
    .table_fail(table_fail_stage),
    .line_fail(line_fail_stage),
    .taken(bist_taken),
    .pending(bist_pending),
    .running(bist_running),
    .done(bist_done),
    .failed(bist_failed),
    .pass(bist_pass)
  );

  // register stages near the macro groups
  bist_op_t table_op_stage;
  bist_op_t line_op_stage;

  always_ff @(posedge clk) begin
    table_op_stage <= table_op;
    line_op_stage <= line_op;
    table_fail_stage <= table_fail;
    line_fail_stage <= line_fail;
    if (reset) begin
      table_op_stage.enable <= 1'b0;
      line_op_stage.enable <= 1'b0;
    end
  end

  // test_mode reaches the collar clock gates' test enable without a flop, since the stage
  // registers shift with the chains in scan mode
  always_comb begin
    table_stage = table_op_stage;
    table_stage.test = test_mode;
    line_stage = line_op_stage;
    line_stage.test = test_mode;
  end

  // beats wait for configuration, table sweep and memory test
  always_ff @(posedge clk) begin
    if (reset)
      hold <= 1'b1;
    else
      hold <= !configured || !table_ready || bist_hold;
  end

  // plane statistics
  logic eop_seen;
  logic [15:0] planes;
  logic [7:0] overflow_planes;
  logic [7:0] error_planes;
  logic [11:0] last_objects;
  logic [3:0] last_errors;
  logic last_overflow;

  always_ff @(posedge clk) begin
    eop_seen <= eop_sent;
    if (reset) begin
      planes <= '0;
      overflow_planes <= '0;
      error_planes <= '0;
      last_objects <= '0;
      last_errors <= '0;
      last_overflow <= 1'b0;
    end else if (eop_seen) begin
      planes <= planes + 16'd1;
      last_objects <= eop_objects;
      last_errors <= eop_errors;
      last_overflow <= eop_overflow;
      if (eop_overflow && overflow_planes != 8'hFF)
        overflow_planes <= overflow_planes + 8'd1;
      if (eop_errors != 4'd0 && error_planes != 8'hFF)
        error_planes <= error_planes + 8'd1;
    end
  end

  // status crossing
  localparam int STATUS_WIDTH = 70;

  logic core_ready;
  logic [STATUS_WIDTH-1:0] status;
  logic [STATUS_WIDTH-1:0] ring_status;

  assign core_ready = configured && table_ready && !bist_running;
  assign status = {bist_pass, bist_failed, bist_done, bist_running, bist_pending, bist_taken,
                   error_planes, overflow_planes, planes, last_objects, last_overflow, last_errors,
                   plane_active, core_ready};

  ccl_status_link #(.WIDTH(STATUS_WIDTH)) u_status_link (
    .clk(clk),
    .reset(reset),
    .status(status),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_status(ring_status)
  );

  logic ring_core_ready;
  logic ring_plane_active;
  logic [3:0] ring_last_errors;
  logic ring_last_overflow;
  logic [11:0] ring_last_objects;
  logic [15:0] ring_planes;
  logic [7:0] ring_overflow_planes;
  logic [7:0] ring_error_planes;
  logic ring_bist_taken;
  logic ring_bist_pending;
  logic ring_bist_running;
  logic ring_bist_done;
  logic ring_bist_failed;
  logic [NUM_LINE_RAMS-1:0] ring_pass_line;
  logic [NUM_TABLE_BANKS-1:0] ring_pass_table;

  assign {ring_pass_line, ring_pass_table, ring_bist_failed, ring_bist_done, ring_bist_running,
          ring_bist_pending, ring_bist_taken, ring_error_planes, ring_overflow_planes, ring_planes,
          ring_last_objects, ring_last_overflow, ring_last_errors, ring_plane_active,
          ring_core_ready} = ring_status;

  // ring node
  ccl_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .geometry_ready(geometry_ready),
    .geometry_busy(geometry_busy),
    .geometry_complete(geometry_complete),
    .geometry_wanted(geometry_wanted),
    .geometry_held_width(geometry_held_width),
    .geometry_held_height(geometry_held_height),
    .geometry_load(geometry_load),
    .geometry_width(geometry_width),
    .geometry_height(geometry_height),
    .bist_request(bist_request),
    .core_ready(ring_core_ready),
    .plane_active(ring_plane_active),
    .last_errors(ring_last_errors),
    .last_overflow(ring_last_overflow),
    .last_objects(ring_last_objects),
    .planes(ring_planes),
    .overflow_planes(ring_overflow_planes),
    .error_planes(ring_error_planes),
    .bist_taken(ring_bist_taken),
    .bist_pending(ring_bist_pending),
    .bist_running(ring_bist_running),
    .bist_done(ring_bist_done),
    .bist_failed(ring_bist_failed),
    .bist_pass_table(ring_pass_table),
    .bist_pass_line(ring_pass_line)
  );

endmodule
