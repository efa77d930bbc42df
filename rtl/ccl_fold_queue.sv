module ccl_fold_queue
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic                               push_valid,
  input  logic [10:0]                        push_y,
  input  logic [4:0]                         push_count,
  input  logic [FOLD_LANES-1:0][10:0]        push_label,
  input  logic [FOLD_LANES-1:0][5:0]         push_pixels,
  input  logic [FOLD_LANES-1:0][10:0]        push_xmin,
  input  logic [FOLD_LANES-1:0][10:0]        push_xmax,

  output logic        head_valid,
  input  logic        head_ready,
  output logic [10:0] head_label,
  output logic [64:0] head_stats,

  output logic [4:0]  credit_return,
  output logic        empty
);

  logic [FOLD_DEPTH-1:0][10:0] entry_label;
  logic [FOLD_DEPTH-1:0][10:0] entry_pixels;
  logic [FOLD_DEPTH-1:0][10:0] entry_xmin;
  logic [FOLD_DEPTH-1:0][10:0] entry_xmax;
  logic [FOLD_DEPTH-1:0][10:0] entry_y;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] fill;

  // copy of the newest entry
  logic [4:0]  tail;
  logic [10:0] tail_label;
  logic [10:0] tail_y;
  logic [10:0] tail_pixels;
  logic [10:0] tail_xmin;
  logic [10:0] tail_xmax;

  logic        pushing;
  logic        combine;
  logic        pop;
  logic        fill_nonzero;
  logic        take;
  logic [1:0]  held_count;
  logic [10:0] popped_label;
  logic [64:0] popped_stats;
  logic [10:0] second_label;
  logic [64:0] second_stats;
  logic [4:0]  last_lane;
  logic [10:0] combined_pixels;
  logic [10:0] combined_xmin;
  logic [10:0] combined_xmax;

  logic                        uniform;
  logic [5:0]                  pair_pixels_low;
  logic [5:0]                  pair_pixels_high;
  logic [5:0]                  uniform_pixels;
  logic [1:0]                  push_last;
  logic [4:0]                  lane_count;
  logic [FOLD_LANES-1:0][10:0] lane_label;
  logic [FOLD_LANES-1:0][5:0]  lane_pixels;
  logic [FOLD_LANES-1:0][10:0] lane_xmin;
  logic [FOLD_LANES-1:0][10:0] lane_xmax;

  logic [FOLD_LANES-1:0][38:0]      lane;
  logic [4:0][FOLD_LANES-1:0][38:0] stage;
  logic [FOLD_DEPTH-1:0]            write_plain;
  logic [FOLD_DEPTH-1:0]            write_shifted;

  logic [5:0] fill_plain;
  logic [5:0] fill_less_one;
  logic [5:0] fill_less_two;
  logic [4:0] write_plain_pointer;
  logic [4:0] write_shifted_pointer;

  // combining inside a push
  // a push of two to four folds that all carry one label enters as one fold, taking xmin
  // from the first lane and xmax from the last because lanes come in ascending x
  assign push_last = 2'(push_count - 5'd1);
  assign uniform = (push_count >= 5'd2) && (push_count <= 5'd4)
                   && (push_label[1] == push_label[0])
                   && ((push_count < 5'd3) || (push_label[2] == push_label[0]))
                   && ((push_count < 5'd4) || (push_label[3] == push_label[0]));
  assign pair_pixels_low = push_pixels[0] + push_pixels[1];
  assign pair_pixels_high = ((push_count >= 5'd3) ? push_pixels[2] : 6'd0)
                            + ((push_count >= 5'd4) ? push_pixels[3] : 6'd0);
  assign uniform_pixels = pair_pixels_low + pair_pixels_high;

  always_comb begin
    lane_label = push_label;
    lane_pixels = push_pixels;
    lane_xmin = push_xmin;
    lane_xmax = push_xmax;
    lane_count = push_count;
    if (uniform) begin
      lane_pixels[0] = uniform_pixels;
      lane_xmax[0] = push_xmax[{2'd0, push_last}];
      lane_count = 5'd1;
    end
  end

  // tail combining
  // only with two entries or more in the array, so the tail is never the entry leaving it
  assign pushing = push_valid && (lane_count != 5'd0);
  assign tail = write_pointer - 5'd1;
  assign combine = pushing && (fill >= 6'd2) && (tail_label == lane_label[0]) && (tail_y == push_y);
  assign last_lane = lane_count - 5'd1;

  assign combined_pixels = tail_pixels + {5'd0, lane_pixels[0]};
  assign combined_xmin = (lane_xmin[0] < tail_xmin) ? lane_xmin[0] : tail_xmin;
  assign combined_xmax = (lane_xmax[0] > tail_xmax) ? lane_xmax[0] : tail_xmax;

  // lane placement
  always_comb begin
    for (int i = 0; i < FOLD_LANES; i++) begin
      lane[i] = {lane_xmax[i], lane_xmin[i], lane_pixels[i], lane_label[i]};
    end
    for (int i = 0; i < FOLD_LANES; i++) begin
      stage[0][i] = combine ? lane[(i + 1) % FOLD_LANES] : lane[i];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    for (genvar i = 0; i < FOLD_LANES; i++) begin : g_lane
      assign stage[k + 1][i] = write_pointer[k] ? stage[k][(i - (1 << k) + FOLD_LANES) % FOLD_LANES] : stage[k][i];
    end
  end

  always_comb begin
    for (int e = 0; e < FOLD_DEPTH; e++) begin
      write_plain[e] = (5'(e - int'(write_pointer)) < lane_count);
      write_shifted[e] = (5'(e - int'(write_pointer)) < last_lane);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FOLD_DEPTH; e++) begin
      if (push_valid && (combine ? write_shifted[e] : write_plain[e])) begin
        entry_label[e] <= stage[4][e % FOLD_LANES][10:0];
        entry_pixels[e] <= {5'd0, stage[4][e % FOLD_LANES][16:11]};
        entry_xmin[e] <= stage[4][e % FOLD_LANES][27:17];
        entry_xmax[e] <= stage[4][e % FOLD_LANES][38:28];
        entry_y[e] <= push_y;
      end else if (combine && (e[4:0] == tail)) begin
        entry_pixels[e] <= combined_pixels;
        entry_xmin[e] <= combined_xmin;
        entry_xmax[e] <= combined_xmax;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine && (lane_count == 5'd1)) begin
      tail_pixels <= combined_pixels;
      tail_xmin <= combined_xmin;
      tail_xmax <= combined_xmax;
    end else if (pushing) begin
      tail_label <= lane_label[last_lane[3:0]];
      tail_y <= push_y;
      tail_pixels <= {5'd0, lane_pixels[last_lane[3:0]]};
      tail_xmin <= lane_xmin[last_lane[3:0]];
      tail_xmax <= lane_xmax[last_lane[3:0]];
    end
  end

  // pointers
  // the array refills two output registers from their registered count, which keeps the
  // bank's late ready off the array
  assign pop = fill_nonzero && (held_count != 2'd2);
  assign take = head_valid && head_ready;
  assign fill_plain = fill + (push_valid ? {1'b0, lane_count} : 6'd0);
  assign fill_less_one = fill_plain - 6'd1;
  assign fill_less_two = fill_plain - 6'd2;
  assign write_plain_pointer = write_pointer + (push_valid ? lane_count : 5'd0);
  assign write_shifted_pointer = write_plain_pointer - 5'd1;
  assign fill_nonzero = (fill != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      fill <= 6'd0;
    end else begin
      write_pointer <= combine ? write_shifted_pointer : write_plain_pointer;
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      case ({combine, pop})
        2'b00: fill <= fill_plain;
        2'b11: fill <= fill_less_two;
        default: fill <= fill_less_one;
      endcase
    end
  end

  // output registers
  assign popped_label = entry_label[read_pointer];
  assign popped_stats = {entry_y[read_pointer], entry_y[read_pointer], entry_xmax[read_pointer],
                         entry_xmin[read_pointer], 10'd0, entry_pixels[read_pointer]};
  assign head_valid = (held_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count + {1'b0, pop} - {1'b0, take};
    end
    if (take) begin
      head_label <= (held_count == 2'd2) ? second_label : popped_label;
      head_stats <= (held_count == 2'd2) ? second_stats : popped_stats;
    end else if (held_count == 2'd0) begin
      head_label <= popped_label;
      head_stats <= popped_stats;
    end
    if (pop && (held_count == 2'd1) && !take) begin
      second_label <= popped_label;
      second_stats <= popped_stats;
    end
  end

  // a combined fold frees its credit at once
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 5'd0;
    end else begin
      credit_return <= {4'd0, pop} + {4'd0, combine} + (push_valid ? push_count - lane_count : 5'd0);
    end
  end

  assign empty = !fill_nonzero && (held_count == 2'd0);

endmodule
