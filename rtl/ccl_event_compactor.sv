module ccl_event_compactor
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic cast_valid,
  input  logic [5:0] cast_index,
  input  logic [10:0] cast_line,
  input  logic [4:0] cast_fold_bound,
  input  logic [NUM_PE-1:0][LABEL_WIDTH:0] cast_label,

  output logic [4:0] fold_unused,
  output logic busy,

  output logic ev_valid,
  output logic [10:0] ev_y,
  output logic [4:0] ev_fold_count,
  output logic [5:0] ev_fold_index,
  output logic [FOLD_LANES-1:0][10:0] ev_fold_label,
  output logic [FOLD_LANES-1:0][4:0] ev_fold_first,
  output logic [FOLD_LANES-1:0][4:0] ev_fold_last
);

  localparam int GROUPS = NUM_PE / 2;

  // run ends and run starts from the stored labels
  logic [NUM_PE-1:0] labeled;
  logic [NUM_PE-1:0] fold_valid;
  logic [NUM_PE-1:0][4:0] run_first;

  always_comb begin
    logic [NUM_PE-1:0] mark;
    logic [NUM_PE-1:0] mark_shift;
    logic [NUM_PE-1:0][4:0] first_shift;

    for (int i = 0; i < NUM_PE; i++)
      labeled[i] = ~cast_label[i][LABEL_WIDTH];

    for (int i = 0; i < NUM_PE; i++) begin
      fold_valid[i] = labeled[i] & (i == NUM_PE - 1 || !labeled[(i + 1) % NUM_PE]);
      mark[i] = ~labeled[i] | (i == 0) | ~labeled[(i + NUM_PE - 1) % NUM_PE];
      run_first[i] = 5'(i);
    end
    for (int level = 0; level < 5; level++) begin
      mark_shift = mark;
      first_shift = run_first;
      for (int i = 0; i < NUM_PE; i++) begin
        if (i >= (1 << level) && !mark_shift[i]) begin
          run_first[i] = first_shift[i - (1 << level)];
          mark[i] = mark_shift[i - (1 << level)];
        end
      end
    end
  end

  // at most one run ends in each pair of positions
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0][LABEL_WIDTH-1:0] group_label;
  logic [GROUPS-1:0][4:0] group_first;
  logic [GROUPS-1:0][4:0] group_last;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_valid[g] = fold_valid[2*g] | fold_valid[2*g+1];
      if (fold_valid[2*g+1]) begin
        group_label[g] = cast_label[2*g+1][LABEL_WIDTH-1:0];
        group_first[g] = run_first[2*g+1];
        group_last[g] = 5'(2*g+1);
      end else begin
        group_label[g] = cast_label[2*g][LABEL_WIDTH-1:0];
        group_first[g] = run_first[2*g];
        group_last[g] = 5'(2*g);
      end
    end
  end

  // distance of each event from its lane, by parallel prefix counts
  logic [GROUPS-1:0][4:0] group_before;
  logic [GROUPS-1:0][4:0] group_shift;
  logic [4:0] group_count;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_before[g] = 5'(group_valid[g]);
    for (int level = 0; level < 4; level++) begin
      for (int g = GROUPS - 1; g >= (1 << level); g--)
        group_before[g] = group_before[g] + group_before[g - (1 << level)];
    end
    for (int g = 0; g < GROUPS; g++)
      group_shift[g] = 5'(g) + 5'(group_valid[g]) - group_before[g];
    group_count = group_before[GROUPS-1];
  end

  // stage 7
  logic valid_7;
  logic [5:0] index_7;
  logic [10:0] line_7;
  logic [GROUPS-1:0] group_valid_7;
  logic [GROUPS-1:0][LABEL_WIDTH-1:0] group_label_7;
  logic [GROUPS-1:0][4:0] group_first_7;
  logic [GROUPS-1:0][4:0] group_last_7;
  logic [GROUPS-1:0][4:0] group_shift_7;
  logic [4:0] group_count_7;

  always_ff @(posedge clk) begin
    valid_7 <= cast_valid & ~reset;
    index_7 <= cast_index;
    line_7 <= cast_line;
    group_valid_7 <= group_valid;
    group_label_7 <= group_label;
    group_first_7 <= group_first;
    group_last_7 <= group_last;
    group_shift_7 <= group_shift;
    group_count_7 <= group_count;
    fold_unused <= cast_valid & ~reset ? cast_fold_bound - group_count : 5'd0;
  end

  fold_lanes_suffice: assert property (@(posedge clk) disable iff (reset)
    !cast_valid || (group_count <= cast_fold_bound && cast_fold_bound <= 5'(FOLD_LANES)));

  // compaction: events move down by their distance, one bit per level
  logic [GROUPS-1:0] group_live;
  logic [GROUPS-1:0][LABEL_WIDTH-1:0] group_label_lane;
  logic [GROUPS-1:0][4:0] group_first_lane;
  logic [GROUPS-1:0][4:0] group_last_lane;
  logic [GROUPS-1:0][4:0] group_distance;

  always_comb begin
    group_live = group_valid_7;
    group_label_lane = group_label_7;
    group_first_lane = group_first_7;
    group_last_lane = group_last_7;
    group_distance = group_shift_7;
    for (int level = 0; level < 4; level++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g + (1 << level) < GROUPS && group_live[g + (1 << level)] && group_distance[g + (1 << level)][level]) begin
          group_live[g] = 1'b1;
          group_label_lane[g] = group_label_lane[g + (1 << level)];
          group_first_lane[g] = group_first_lane[g + (1 << level)];
          group_last_lane[g] = group_last_lane[g + (1 << level)];
          group_distance[g] = group_distance[g + (1 << level)];
        end else if (group_distance[g][level]) begin
          group_live[g] = 1'b0;
        end
      end
    end
  end

  // stage 8: event outputs
  always_ff @(posedge clk) begin
    ev_valid <= valid_7 & ~reset;
    ev_y <= line_7;
    ev_fold_index <= index_7;
    // counts are zero between events, because the queues' pointer arithmetic
    // must not see the power-up values of the pipeline
    ev_fold_count <= valid_7 ? group_count_7 : 5'd0;
    for (int lane = 0; lane < FOLD_LANES; lane++) begin
      ev_fold_label[lane] <= group_label_lane[lane];
      ev_fold_first[lane] <= group_first_lane[lane];
      ev_fold_last[lane] <= group_last_lane[lane];
    end
  end

  assign busy = valid_7 | ev_valid;

endmodule
