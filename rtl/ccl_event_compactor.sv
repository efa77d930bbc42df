module ccl_event_compactor
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic cast_valid,
  input  logic [5:0] cast_index,
  input  logic [10:0] cast_line,
  input  logic [4:0] cast_merge_bound,
  input  logic [4:0] cast_fold_bound,
  input  logic [NUM_PE-1:0][LABEL_WIDTH:0] cast_label,
  input  logic [NUM_PE+2:0] cast_pair_valid,
  input  logic [NUM_PE+2:0][LABEL_WIDTH-1:0] cast_pair_from,

  output logic [4:0] merge_unused,
  output logic [4:0] fold_unused,
  output logic busy,

  output logic ev_valid,
  output logic [10:0] ev_y,
  output logic [4:0] ev_merge_count,
  output logic [MERGE_LANES-1:0][10:0] ev_merge_from,
  output logic [MERGE_LANES-1:0][10:0] ev_merge_to,
  output logic [4:0] ev_fold_count,
  output logic [FOLD_LANES-1:0][10:0] ev_fold_label,
  output logic [FOLD_LANES-1:0][5:0] ev_fold_pixels,
  output logic [FOLD_LANES-1:0][10:0] ev_fold_xmin,
  output logic [FOLD_LANES-1:0][10:0] ev_fold_xmax
);

  localparam int PAIRS = NUM_PE + 3;
  localparam int GROUPS = NUM_PE / 2;

  // run label of each pair, run ends and run starts from the stored labels
  logic [NUM_PE-1:0] labeled;
  logic [NUM_PE+2:0][LABEL_WIDTH-1:0] pair_to;
  logic [NUM_PE-1:0] fold_valid;
  logic [NUM_PE-1:0][4:0] run_first;

  always_comb begin
    logic [NUM_PE-1:0] mark;
    logic [NUM_PE-1:0] mark_shift;
    logic [NUM_PE-1:0][4:0] first_shift;

    for (int i = 0; i < NUM_PE; i++)
      labeled[i] = ~cast_label[i][LABEL_WIDTH];

    pair_to[0] = cast_label[0][LABEL_WIDTH-1:0];
    pair_to[1] = cast_label[0][LABEL_WIDTH-1:0];
    for (int i = 0; i < NUM_PE; i++)
      pair_to[i+2] = labeled[i] || i == NUM_PE - 1 ? cast_label[i][LABEL_WIDTH-1:0] :
                                                     cast_label[(i + 1) % NUM_PE][LABEL_WIDTH-1:0];
    pair_to[NUM_PE+2] = cast_label[NUM_PE-1][LABEL_WIDTH-1:0];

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
  logic [PAIRS-1:0][5:0] pair_before;
  logic [PAIRS-1:0][5:0] pair_shift;
  logic [5:0] pair_count;
  logic [GROUPS-1:0][4:0] group_before;
  logic [GROUPS-1:0][4:0] group_shift;
  logic [4:0] group_count;

  always_comb begin
    for (int s = 0; s < PAIRS; s++)
      pair_before[s] = 6'(cast_pair_valid[s]);
    for (int level = 0; level < 6; level++) begin
      for (int s = PAIRS - 1; s >= (1 << level); s--)
        pair_before[s] = pair_before[s] + pair_before[s - (1 << level)];
    end
    for (int s = 0; s < PAIRS; s++)
      pair_shift[s] = 6'(s) + 6'(cast_pair_valid[s]) - pair_before[s];
    pair_count = pair_before[PAIRS-1];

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
  logic [PAIRS-1:0] pair_valid_7;
  logic [PAIRS-1:0][LABEL_WIDTH-1:0] pair_from_7;
  logic [PAIRS-1:0][LABEL_WIDTH-1:0] pair_to_7;
  logic [PAIRS-1:0][5:0] pair_shift_7;
  logic [4:0] pair_count_7;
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
    pair_valid_7 <= cast_pair_valid;
    pair_from_7 <= cast_pair_from;
    pair_to_7 <= pair_to;
    pair_shift_7 <= pair_shift;
    pair_count_7 <= pair_count[4:0];
    group_valid_7 <= group_valid;
    group_label_7 <= group_label;
    group_first_7 <= group_first;
    group_last_7 <= group_last;
    group_shift_7 <= group_shift;
    group_count_7 <= group_count;
    merge_unused <= cast_valid & ~reset ? cast_merge_bound - pair_count[4:0] : 5'd0;
    fold_unused <= cast_valid & ~reset ? cast_fold_bound - group_count : 5'd0;
  end

  merge_lanes_suffice: assert property (@(posedge clk) disable iff (reset)
    !cast_valid || (pair_count <= 6'(cast_merge_bound) && cast_merge_bound <= 5'(MERGE_LANES)));
  fold_lanes_suffice: assert property (@(posedge clk) disable iff (reset)
    !cast_valid || (group_count <= cast_fold_bound && cast_fold_bound <= 5'(FOLD_LANES)));

  // compaction: events move down by their distance, one bit per level
  logic [PAIRS-1:0] pair_live;
  logic [PAIRS-1:0][LABEL_WIDTH-1:0] pair_from_lane;
  logic [PAIRS-1:0][LABEL_WIDTH-1:0] pair_to_lane;
  logic [PAIRS-1:0][5:0] pair_distance;
  logic [GROUPS-1:0] group_live;
  logic [GROUPS-1:0][LABEL_WIDTH-1:0] group_label_lane;
  logic [GROUPS-1:0][4:0] group_first_lane;
  logic [GROUPS-1:0][4:0] group_last_lane;
  logic [GROUPS-1:0][4:0] group_distance;

  always_comb begin
    pair_live = pair_valid_7;
    pair_from_lane = pair_from_7;
    pair_to_lane = pair_to_7;
    pair_distance = pair_shift_7;
    for (int level = 0; level < 6; level++) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (p + (1 << level) < PAIRS && pair_live[p + (1 << level)] && pair_distance[p + (1 << level)][level]) begin
          pair_live[p] = 1'b1;
          pair_from_lane[p] = pair_from_lane[p + (1 << level)];
          pair_to_lane[p] = pair_to_lane[p + (1 << level)];
          pair_distance[p] = pair_distance[p + (1 << level)];
        end else if (pair_distance[p][level]) begin
          pair_live[p] = 1'b0;
        end
      end
    end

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
    // counts are zero between events, because the queues' pointer arithmetic
    // must not see the power-up values of the pipeline
    ev_merge_count <= valid_7 ? pair_count_7 : 5'd0;
    ev_fold_count <= valid_7 ? group_count_7 : 5'd0;
    for (int lane = 0; lane < MERGE_LANES; lane++) begin
      ev_merge_from[lane] <= pair_from_lane[lane];
      ev_merge_to[lane] <= pair_to_lane[lane];
    end
    for (int lane = 0; lane < FOLD_LANES; lane++) begin
      ev_fold_label[lane] <= group_label_lane[lane];
      ev_fold_pixels[lane] <= 6'(group_last_lane[lane]) - 6'(group_first_lane[lane]) + 6'd1;
      ev_fold_xmin[lane] <= {index_7, group_first_lane[lane]};
      ev_fold_xmax[lane] <= {index_7, group_last_lane[lane]};
    end
  end

  assign busy = valid_7 | ev_valid;

endmodule
