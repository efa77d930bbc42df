module ccl_broadcast
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic row_valid,
  input  logic [5:0] row_index,
  input  logic [10:0] row_line,
  input  logic row_carry,
  input  logic [4:0] row_fold_bound,
  input  logic [NUM_PE-1:0] row_pixels,
  input  logic [NUM_PE-1:0] row_first_run,
  input  logic [NUM_PE-1:0][LABEL_WIDTH:0] row_run_minimum,
  input  logic [NUM_PE-1:0] row_fresh,
  input  logic [NUM_PE-1:0][3:0] row_rank,
  input  logic [LABEL_WIDTH:0] carry_label,
  input  logic [LABEL_WIDTH:0] first_label,
  input  logic [11:0] fresh_base,

  output logic cast_valid,
  output logic [5:0] cast_index,
  output logic [10:0] cast_line,
  output logic [4:0] cast_fold_bound,
  output logic [NUM_PE-1:0][LABEL_WIDTH:0] cast_label,
  output logic cast_carry_valid,
  output logic [LABEL_WIDTH-1:0] cast_carry_from,
  output logic [LABEL_WIDTH-1:0] cast_carry_to,
  output logic cast_carry_unused,

  output logic memory_write,
  output logic [5:0] memory_write_address,
  output logic [12*NUM_PE-1:0] memory_write_data
);

  localparam logic [LABEL_WIDTH:0] NONE = '1;

  // final label per position
  logic [NUM_PE-1:0][LABEL_WIDTH:0] label;
  logic [NUM_PE-1:0][11:0] fresh_sum;

  always_comb begin
    for (int i = 0; i < NUM_PE; i++) begin
      fresh_sum[i] = fresh_base + 12'(row_rank[i]);
      if (!row_pixels[i])
        label[i] = NONE;
      else if (row_carry & row_first_run[i])
        label[i] = first_label;
      else if (row_fresh[i])
        label[i] = fresh_sum[i][11] ? NONE : {1'b0, fresh_sum[i][LABEL_WIDTH-1:0]};
      else
        label[i] = row_run_minimum[i];
    end
  end

  // the carry pair joins the run continued from the last word to the first
  // run's smallest touching label; it was reserved at stage 2 whenever that
  // label exists
  logic carry_reserved;
  logic carry_valid;

  assign carry_reserved = row_carry & ~row_run_minimum[0][LABEL_WIDTH];
  assign carry_valid = carry_reserved & ~carry_label[LABEL_WIDTH] & (carry_label != row_run_minimum[0]);

  // broadcast register
  always_ff @(posedge clk) begin
    cast_valid <= row_valid & ~reset;
    cast_index <= row_index;
    cast_line <= row_line;
    cast_fold_bound <= row_fold_bound;
    cast_label <= label;
    cast_carry_valid <= row_valid & ~reset & carry_valid;
    cast_carry_unused <= row_valid & ~reset & carry_reserved & ~carry_valid;
    cast_carry_from <= carry_label[LABEL_WIDTH-1:0];
    cast_carry_to <= row_run_minimum[0][LABEL_WIDTH-1:0];
  end

  // line memory write back
  assign memory_write = cast_valid;
  assign memory_write_address = cast_index;

  always_comb begin
    for (int i = 0; i < NUM_PE; i++)
      memory_write_data[12*i +: 12] = {~cast_label[i][LABEL_WIDTH], cast_label[i][LABEL_WIDTH-1:0]};
  end

endmodule
