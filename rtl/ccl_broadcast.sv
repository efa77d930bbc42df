module ccl_broadcast
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic row_valid,
  input  logic [5:0] row_index,
  input  logic [10:0] row_line,
  input  logic row_carry,
  input  logic [4:0] row_merge_bound,
  input  logic [4:0] row_fold_bound,
  input  logic [NUM_PE-1:0] row_pixels,
  input  logic [NUM_PE-1:0] row_first_run,
  input  logic [NUM_PE-1:0][LABEL_WIDTH:0] row_run_minimum,
  input  logic [NUM_PE-1:0] row_fresh,
  input  logic [NUM_PE-1:0][3:0] row_rank,
  input  logic [NUM_PE+1:0] row_slot_valid,
  input  logic [NUM_PE+1:0][LABEL_WIDTH-1:0] row_slot_from,
  input  logic [LABEL_WIDTH:0] carry_label,
  input  logic [LABEL_WIDTH:0] first_label,
  input  logic [11:0] fresh_base,

  output logic cast_valid,
  output logic [5:0] cast_index,
  output logic [10:0] cast_line,
  output logic [4:0] cast_merge_bound,
  output logic [4:0] cast_fold_bound,
  output logic [NUM_PE-1:0][LABEL_WIDTH:0] cast_label,
  output logic [NUM_PE+2:0] cast_pair_valid,
  output logic [NUM_PE+2:0][LABEL_WIDTH-1:0] cast_pair_from,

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

  // merge pairs: 0 carry, 1 column -1, 2 to 33 positions, 34 column 32
  logic [NUM_PE+2:0][LABEL_WIDTH:0] pair_to;
  logic [NUM_PE+2:0][LABEL_WIDTH:0] pair_from;
  logic [NUM_PE+2:0] pair_candidate;
  logic [NUM_PE+2:0] pair_valid;

  always_comb begin
    pair_candidate[0] = row_carry;
    pair_from[0] = carry_label;
    pair_to[0] = label[0];

    pair_candidate[1] = row_slot_valid[0];
    pair_from[1] = {1'b0, row_slot_from[0]};
    pair_to[1] = label[0];

    for (int i = 0; i < NUM_PE; i++) begin
      pair_candidate[i+2] = row_slot_valid[i+1];
      pair_from[i+2] = {1'b0, row_slot_from[i+1]};
      if (i == NUM_PE - 1 || row_pixels[i])
        pair_to[i+2] = label[i];
      else
        pair_to[i+2] = label[(i + 1) % NUM_PE];
    end

    pair_candidate[NUM_PE+2] = row_slot_valid[NUM_PE+1];
    pair_from[NUM_PE+2] = {1'b0, row_slot_from[NUM_PE+1]};
    pair_to[NUM_PE+2] = label[NUM_PE-1];

    for (int s = 0; s < NUM_PE + 3; s++)
      pair_valid[s] = pair_candidate[s] & ~pair_from[s][LABEL_WIDTH] & ~pair_to[s][LABEL_WIDTH] &
                      pair_from[s] != pair_to[s];
  end

  // broadcast register
  always_ff @(posedge clk) begin
    cast_valid <= row_valid & ~reset;
    cast_index <= row_index;
    cast_line <= row_line;
    cast_merge_bound <= row_merge_bound;
    cast_fold_bound <= row_fold_bound;
    cast_label <= label;
    cast_pair_valid <= pair_valid;
    for (int s = 0; s < NUM_PE + 3; s++)
      cast_pair_from[s] <= pair_from[s][LABEL_WIDTH-1:0];
  end

  // line memory write back
  assign memory_write = cast_valid;
  assign memory_write_address = cast_index;

  always_comb begin
    for (int i = 0; i < NUM_PE; i++)
      memory_write_data[12*i +: 12] = {~cast_label[i][LABEL_WIDTH], cast_label[i][LABEL_WIDTH-1:0]};
  end

endmodule
