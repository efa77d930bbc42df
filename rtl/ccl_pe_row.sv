module ccl_pe_row
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic admit,
  input  logic [31:0] admit_pixels,
  input  logic [NUM_PE+1:0] admit_previous_foreground,
  input  logic [NUM_PE+1:0][LABEL_WIDTH-1:0] admit_previous_label,
  input  logic [5:0] admit_index,
  input  logic [10:0] admit_line,
  input  logic admit_plane_first,
  input  logic admit_carry,
  input  logic [4:0] admit_merge_bound,
  input  logic [NUM_PE-1:0] admit_boundary,
  input  logic [4:0] admit_fold_bound,

  output logic row_valid,
  output logic [5:0] row_index,
  output logic [10:0] row_line,
  output logic row_plane_first,
  output logic row_carry,
  output logic [4:0] row_fold_bound,
  output logic [NUM_PE-1:0] row_pixels,
  output logic [NUM_PE-1:0] row_first_run,
  output logic [NUM_PE-1:0][LABEL_WIDTH:0] row_run_minimum,
  output logic [NUM_PE-1:0] row_fresh,
  output logic [NUM_PE-1:0][3:0] row_rank,
  output logic [4:0] row_fresh_count,
  output logic [4:0] pair_count,
  output logic [SEGMENT_LANES-1:0][LABEL_WIDTH-1:0] pair_from,
  output logic [SEGMENT_LANES-1:0][LABEL_WIDTH-1:0] pair_to,
  output logic [4:0] merge_unused,

  output logic [4:0] pending_valid,
  output logic [4:0][5:0] pending_index
);

  typedef struct packed {
    logic valid;
    logic [5:0] index;
    logic [10:0] line;
    logic plane_first;
    logic carry;
    logic [4:0] fold_bound;
    logic [NUM_PE-1:0] pixels;
  } word_t;

  word_t entry;

  assign entry.valid = admit;
  assign entry.index = admit_index;
  assign entry.line = admit_line;
  assign entry.plane_first = admit_plane_first;
  assign entry.carry = admit_carry;
  assign entry.fold_bound = admit_fold_bound;
  assign entry.pixels = admit_pixels;

  // stage 1: the word, its previous-line window and the boundaries
  word_t stage_1;
  logic [NUM_PE+1:0] previous_foreground_1;
  logic [NUM_PE+1:0][LABEL_WIDTH-1:0] previous_label_1;
  logic [NUM_PE-1:0] boundary_1;
  logic [4:0] merge_bound_1;

  always_ff @(posedge clk) begin
    stage_1 <= entry;
    previous_foreground_1 <= admit_previous_foreground;
    previous_label_1 <= admit_previous_label;
    boundary_1 <= admit_boundary;
    merge_bound_1 <= admit_merge_bound;
    if (reset)
      stage_1.valid <= 1'b0;
  end

  // touching minimum and run boundaries per position
  logic [NUM_PE-1:0] foreground;
  logic [NUM_PE-1:0] run_start;
  logic [NUM_PE-1:0] run_end;
  logic [NUM_PE-1:0][LABEL_WIDTH:0] touch;

  for (genvar i = 0; i < NUM_PE; i++) begin : g_pe
    ccl_pe #(
      .LEFT_EDGE(i == 0),
      .RIGHT_EDGE(i == NUM_PE - 1)
    ) u_pe (
      .pixel_left(stage_1.pixels[(i + NUM_PE - 1) % NUM_PE]),
      .pixel(stage_1.pixels[i]),
      .pixel_right(stage_1.pixels[(i + 1) % NUM_PE]),
      .previous_foreground(previous_foreground_1[i +: 3]),
      .previous_label(previous_label_1[i +: 3]),
      .foreground(foreground[i]),
      .run_start(run_start[i]),
      .run_end(run_end[i]),
      .touch(touch[i])
    );
  end

  // merge pairs of neighbouring segments, in lanes at stage 2
  ccl_segment_pairs u_pairs (
    .clk(clk),
    .reset(reset),
    .valid(stage_1.valid),
    .carry(stage_1.carry),
    .merge_bound(merge_bound_1),
    .pixels(stage_1.pixels),
    .previous_foreground(previous_foreground_1),
    .previous_label(previous_label_1),
    .boundary(boundary_1),
    .pair_count(pair_count),
    .pair_from(pair_from),
    .pair_to(pair_to),
    .merge_unused(merge_unused)
  );

  // stages 2 to 4: segmented minimum
  logic [NUM_PE-1:0][LABEL_WIDTH:0] run_minimum_4;

  ccl_segmented_bus u_bus (
    .clk(clk),
    .foreground(foreground),
    .run_start(run_start),
    .run_end(run_end),
    .touch(touch),
    .run_minimum(run_minimum_4)
  );

  word_t stage_2;
  word_t stage_3;
  word_t stage_4;

  always_ff @(posedge clk) begin
    stage_2 <= stage_1;
    stage_3 <= stage_2;
    stage_4 <= stage_3;
    if (reset) begin
      stage_2.valid <= 1'b0;
      stage_3.valid <= 1'b0;
      stage_4.valid <= 1'b0;
    end
  end

  // stage 5: runs that need a fresh label and their order in the word
  logic [NUM_PE-1:0] first_run;
  logic [NUM_PE-1:0] fresh;
  logic [NUM_PE-1:0] fresh_start;
  logic [NUM_PE-1:0][4:0] fresh_before;

  always_comb begin
    logic solid;

    solid = 1'b1;
    for (int i = 0; i < NUM_PE; i++) begin
      solid &= stage_4.pixels[i];
      first_run[i] = solid;
    end
    for (int i = 0; i < NUM_PE; i++) begin
      fresh[i] = stage_4.pixels[i] & run_minimum_4[i][LABEL_WIDTH] & ~(stage_4.carry & first_run[i]);
      fresh_start[i] = fresh[i] & (i == 0 || !stage_4.pixels[(i + NUM_PE - 1) % NUM_PE]);
    end
    for (int i = 0; i < NUM_PE; i++)
      fresh_before[i] = 5'(fresh_start[i]);
    for (int level = 0; level < 5; level++) begin
      for (int i = NUM_PE - 1; i >= (1 << level); i--)
        fresh_before[i] = fresh_before[i] + fresh_before[i - (1 << level)];
    end
  end

  always_ff @(posedge clk) begin
    row_valid <= stage_4.valid & ~reset;
    row_index <= stage_4.index;
    row_line <= stage_4.line;
    row_plane_first <= stage_4.plane_first;
    row_carry <= stage_4.carry;
    row_fold_bound <= stage_4.fold_bound;
    row_pixels <= stage_4.pixels;
    row_first_run <= first_run;
    row_run_minimum <= run_minimum_4;
    row_fresh <= fresh;
    for (int i = 0; i < NUM_PE; i++)
      row_rank[i] <= 4'(fresh_before[i] - 5'd1);
    row_fresh_count <= fresh_before[NUM_PE-1];
  end

  assign pending_valid = {row_valid, stage_4.valid, stage_3.valid, stage_2.valid, stage_1.valid};
  assign pending_index = {row_index, stage_4.index, stage_3.index, stage_2.index, stage_1.index};

endmodule
