module ccl_table_port (
  input  logic clk,
  input  logic reset,

  input  logic        request_valid,
  input  logic [10:0] request_label,
  input  logic [2:0]  request_op,
  input  logic [10:0] request_parent,
  input  logic [64:0] request_stats,
  input  logic        grant,
  input  logic [1:0]  grant_source,

  input  logic [7:0][75:0] bank_rdata,
  input  logic [75:0] held_first,
  input  logic [75:0] held_second,

  output logic        stage_valid,
  output logic        stage_write,
  output logic [10:0] stage_label,
  output logic [75:0] old_entry,
  output logic [75:0] new_entry,
  output logic [75:0] held_entry
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_FOLD = 3'd1;
  localparam logic [2:0] OP_LINK = 3'd2;
  localparam logic [2:0] OP_COMPRESS = 3'd3;
  localparam logic [2:0] OP_WALK = 3'd4;

  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_SECOND = 2'd2;

  localparam logic [64:0] EMPTY_STATS = {11'd0, 11'h7ff, 11'd0, 11'h7ff, 21'd0};

  logic [2:0]  stage_op;
  logic [9:0]  stage_select;
  logic [9:0]  request_select;
  logic [10:0] stage_parent;
  logic [64:0] stage_stats;
  logic [64:0] folded_stats;

  // request stage
  always_comb begin
    request_select = '0;
    case (grant_source)
      SOURCE_FIRST: request_select[8] = 1'b1;
      SOURCE_SECOND: request_select[9] = 1'b1;
      default: request_select[{1'b0, request_label[2:0]}] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request_valid && grant;
    end
    if (request_valid && grant) begin
      stage_label <= request_label;
      stage_op <= request_op;
      stage_select <= request_select;
      stage_parent <= request_parent;
      stage_stats <= request_stats;
    end
  end

  // write-back stage
  assign stage_write = stage_valid && (stage_op != OP_READ);

  always_comb begin
    old_entry = (stage_select[8] ? held_first : 76'd0) | (stage_select[9] ? held_second : 76'd0);
    for (int b = 0; b < 8; b++) begin
      old_entry = old_entry | (stage_select[b] ? bank_rdata[b] : 76'd0);
    end
  end

  ccl_stats_merge fold_merge (
    .first(old_entry[75:11]),
    .second(stage_stats),
    .third(EMPTY_STATS),
    .sum(folded_stats)
  );

  always_comb begin
    case (stage_op)
      OP_FOLD: new_entry = {folded_stats, old_entry[10:0]};
      OP_LINK: new_entry = {EMPTY_STATS, stage_parent};
      OP_COMPRESS: new_entry = {old_entry[75:11], stage_parent};
      OP_WALK: new_entry = {EMPTY_STATS, stage_label};
      default: new_entry = old_entry;
    endcase
  end

  // combining register
  always_ff @(posedge clk) begin
    held_entry <= new_entry;
  end

endmodule
