module ccl_carry_stage
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic row_valid,
  input  logic row_plane_first,
  input  logic row_carry,
  input  logic [NUM_PE-1:0] row_pixels,
  input  logic [NUM_PE-1:0] row_first_run,
  input  logic [NUM_PE-1:0][LABEL_WIDTH:0] row_run_minimum,
  input  logic [NUM_PE-1:0] row_fresh,
  input  logic [NUM_PE-1:0][3:0] row_rank,
  input  logic [4:0] row_fresh_count,

  output logic [LABEL_WIDTH:0] carry_label,
  output logic [LABEL_WIDTH:0] first_label,
  output logic [11:0] fresh_base,

  output logic [11:0] labels_used,
  output logic overflow
);

  localparam logic [LABEL_WIDTH:0] NONE = '1;

  // the only loop: carry label and fresh-label base
  logic [LABEL_WIDTH:0] carry;
  logic [11:0] base;
  logic overflow_flag;

  logic [11:0] last_fresh_sum;
  logic [LABEL_WIDTH:0] last_fresh_label;
  logic [LABEL_WIDTH:0] carry_next;
  logic [12:0] base_sum;
  logic [11:0] base_next;
  logic overflow_next;

  assign carry_label = row_carry ? carry : NONE;
  assign fresh_base = row_plane_first ? 12'd0 : base;
  assign first_label = carry_label < row_run_minimum[0] ? carry_label : row_run_minimum[0];

  assign last_fresh_sum = fresh_base + 12'(row_rank[NUM_PE-1]);
  assign last_fresh_label = last_fresh_sum[11] ? NONE : {1'b0, last_fresh_sum[LABEL_WIDTH-1:0]};

  always_comb begin
    if (!row_pixels[NUM_PE-1])
      carry_next = NONE;
    else if (row_carry & row_first_run[NUM_PE-1])
      carry_next = first_label;
    else if (row_fresh[NUM_PE-1])
      carry_next = last_fresh_label;
    else
      carry_next = row_run_minimum[NUM_PE-1];
  end

  assign base_sum = 13'(fresh_base) + 13'(row_fresh_count);
  assign base_next = base_sum > 13'(NUM_LABELS) ? 12'(NUM_LABELS) : base_sum[11:0];
  assign overflow_next = (~row_plane_first & overflow_flag) | base_sum > 13'(NUM_LABELS);

  always_ff @(posedge clk) begin
    if (reset) begin
      carry <= NONE;
      base <= '0;
      overflow_flag <= 1'b0;
    end else if (row_valid) begin
      carry <= carry_next;
      base <= base_next;
      overflow_flag <= overflow_next;
    end
  end

  assign labels_used = base;
  assign overflow = overflow_flag;

endmodule
