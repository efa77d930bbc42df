module ccl_segment_pairs
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // stage 1: window columns -1 to 32 and the boundaries found at admission
  input  logic valid,
  input  logic carry,
  input  logic [4:0] merge_bound,
  input  logic [NUM_PE-1:0] pixels,
  input  logic [NUM_PE+1:0] previous_foreground,
  input  logic [NUM_PE+1:0][LABEL_WIDTH-1:0] previous_label,
  input  logic [NUM_PE-1:0] boundary,

  // stage 2: pairs of neighbouring segments in lanes
  output logic [4:0] pair_count,
  output logic [SEGMENT_LANES-1:0][LABEL_WIDTH-1:0] pair_from,
  output logic [SEGMENT_LANES-1:0][LABEL_WIDTH-1:0] pair_to,
  output logic [4:0] merge_unused
);

  localparam int COLUMNS = NUM_PE + 2;

  // label of the nearest previous-line foreground to the left that one current
  // run reaches across background, by a segmented copy
  logic [COLUMNS-1:0] reach;
  logic [COLUMNS-1:0][LABEL_WIDTH-1:0] reach_label;

  always_comb begin
    logic [COLUMNS-1:0] pass;
    logic [COLUMNS-1:0] pass_shift;
    logic [COLUMNS-1:0] reach_shift;
    logic [COLUMNS-1:0][LABEL_WIDTH-1:0] label_shift;

    for (int k = 0; k < COLUMNS; k++) begin
      reach[k] = previous_foreground[k];
      reach_label[k] = previous_label[k];
      pass[k] = ~previous_foreground[k] & (k >= 1 && k <= NUM_PE ? pixels[(k + NUM_PE - 1) % NUM_PE] : 1'b0);
    end
    for (int level = 0; level < 6; level++) begin
      pass_shift = pass;
      reach_shift = reach;
      label_shift = reach_label;
      for (int k = 0; k < COLUMNS; k++) begin
        if (k >= (1 << level) && pass_shift[k]) begin
          pass[k] = pass_shift[k - (1 << level)];
          reach[k] = reach_shift[k - (1 << level)];
          reach_label[k] = label_shift[k - (1 << level)];
        end
      end
    end
  end

  // Slot s is the boundary between window columns s - 1 and s. Slots 0 to 31
  // come registered from admission and are packed by a log shifter. The last
  // slot, at column 32, needs the line memory read, so it is decided here and
  // goes straight into the lane after them.
  logic [NUM_PE-1:0][4:0] slot_before;
  logic [NUM_PE-1:0][4:0] slot_shift;
  logic [5:0] boundary_count;

  always_comb begin
    for (int s = 0; s < NUM_PE; s++)
      slot_before[s] = 5'(boundary[s]);
    for (int level = 0; level < 5; level++) begin
      for (int s = NUM_PE - 1; s >= (1 << level); s--)
        slot_before[s] = slot_before[s] + slot_before[s - (1 << level)];
    end
    for (int s = 0; s < NUM_PE; s++)
      slot_shift[s] = 5'(s) + 5'(boundary[s]) - slot_before[s];
  end

  ccl_bit_count #(.WIDTH(NUM_PE), .COUNT_WIDTH(6), .LEVELS(5)) u_boundary_count (
    .bits(boundary),
    .count(boundary_count)
  );

  logic [NUM_PE-1:0] live;
  logic [NUM_PE-1:0][LABEL_WIDTH-1:0] lane_from;
  logic [NUM_PE-1:0][LABEL_WIDTH-1:0] lane_to;
  logic [NUM_PE-1:0][4:0] distance;

  always_comb begin
    live = boundary;
    for (int s = 0; s < NUM_PE; s++) begin
      lane_from[s] = reach_label[s];
      lane_to[s] = previous_label[s + 1];
    end
    distance = slot_shift;
    for (int level = 0; level < 5; level++) begin
      for (int s = 0; s < NUM_PE; s++) begin
        if (s + (1 << level) < NUM_PE && live[s + (1 << level)] && distance[s + (1 << level)][level]) begin
          live[s] = 1'b1;
          lane_from[s] = lane_from[s + (1 << level)];
          lane_to[s] = lane_to[s + (1 << level)];
          distance[s] = distance[s + (1 << level)];
        end else if (distance[s][level]) begin
          live[s] = 1'b0;
        end
      end
    end
  end

  logic last_split;
  logic last_start;
  logic last_valid;
  logic [5:0] count;

  assign last_split = previous_foreground[COLUMNS-1] & previous_foreground[COLUMNS-2] & pixels[NUM_PE-1] &
                      (previous_label[COLUMNS-1] != previous_label[COLUMNS-2]);
  assign last_start = previous_foreground[COLUMNS-1] & ~previous_foreground[COLUMNS-2] & reach[COLUMNS-2];
  assign last_valid = last_split | last_start;
  assign count = boundary_count + 6'(last_valid);

  // the carry pair, sent later, is reserved only when the first run touches a
  // previous-line label
  logic first_touch;

  always_comb begin
    logic first_run;

    first_run = 1'b1;
    first_touch = 1'b0;
    for (int i = 0; i < NUM_PE; i++) begin
      first_run &= pixels[i];
      if (first_run & (|previous_foreground[i +: 3]))
        first_touch = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    pair_count <= valid & ~reset ? count[4:0] : 5'd0;
    merge_unused <= valid & ~reset ? merge_bound - count[4:0] - 5'(carry & first_touch) : 5'd0;
    for (int lane = 0; lane < SEGMENT_LANES; lane++) begin
      if (6'(lane) == boundary_count) begin
        pair_from[lane] <= reach_label[COLUMNS-2];
        pair_to[lane] <= previous_label[COLUMNS-1];
      end else begin
        pair_from[lane] <= lane_from[lane];
        pair_to[lane] <= lane_to[lane];
      end
    end
  end

  segment_lanes_suffice: assert property (@(posedge clk) disable iff (reset)
    !valid || (count <= 6'(SEGMENT_LANES) && 6'(count) + 6'(carry & first_touch) <= 6'(merge_bound)));

endmodule
