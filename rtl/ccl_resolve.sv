module ccl_resolve (
  input  logic clk,
  input  logic reset,

  input  logic        pe_valid,
  input  logic [11:0] pe_labels,
  input  logic        pe_overflow,
  input  logic [3:0]  pe_errors,
  input  logic [7:0]  pe_number,
  input  logic        drained,

  output logic        walk_valid,
  input  logic        walk_ready,
  output logic [10:0] walk_label,
  input  logic        walk_return_valid,
  input  logic [75:0] walk_return_entry,

  output logic        walk_fold_valid,
  input  logic        walk_fold_ready,
  output logic [10:0] walk_fold_label,
  output logic [64:0] walk_fold_stats,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  output logic        active,
  output logic        pending,
  output logic        done
);

  localparam logic [64:0] EMPTY_STATS = {11'd0, 11'h7ff, 11'd0, 11'h7ff, 21'd0};

  logic [11:0] labels_used;
  logic        overflow;
  logic [3:0]  errors;
  logic [7:0]  plane;
  logic [11:0] objects;

  logic        issue_left;
  logic [10:0] issue_label;
  logic        cursor_left;
  logic [10:0] cursor_label;
  logic [2:0]  in_flight;

  logic [3:0][75:0] held_entry;
  logic [1:0]       held_write;
  logic [1:0]       held_read;
  logic [2:0]       held_fill;

  logic [2:0][64:0] window;
  logic             carry_valid;
  logic [2:0]       carry_offset;
  logic [64:0]      carry_stats;

  logic        step;
  logic        finish;
  logic [10:0] label;
  logic [75:0] entry;
  logic [10:0] parent;
  logic        root;
  logic [10:0] distance;
  logic        near;
  logic [64:0] carry_here;
  logic [20:0] total_count;
  logic [10:0] total_xmin;
  logic [10:0] total_xmax;
  logic [10:0] total_ymin;
  logic [10:0] total_ymax;
  logic        has_stats;
  logic        far_fold;
  logic        staged_valid;
  logic [10:0] staged_label;
  logic [64:0] staged_stats;
  logic        staged_drains;
  logic        collect_taken;
  logic        collect_valid;
  logic [10:0] collect_label;
  logic [64:0] collect_stats;
  logic [64:0] collect_sum;
  logic        fold_blocks_issue;
  logic        collect_offered;
  logic [64:0] total_stats;
  logic [2:0][64:0] window_carry;
  logic [2:0][64:0] window_next;

  // plane end
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (pe_valid) begin
      pending <= 1'b1;
    end else if (pending && drained && !active) begin
      pending <= 1'b0;
    end
    if (pe_valid) begin
      labels_used <= pe_labels;
      overflow <= pe_overflow;
      errors <= pe_errors;
      plane <= pe_number;
    end
  end

  // reads in flight, cleared whenever the walk is idle: a clear that kept the count
  // while idle was built by synthesis from the count's own feedback, which a
  // four-state netlist simulation cannot resolve
  always_ff @(posedge clk) begin
    if (reset || !active)
      in_flight <= 3'd0;
    else
      in_flight <= in_flight + {2'd0, walk_valid && walk_ready} - {2'd0, step};
  end

  // read issue
  assign walk_valid = active && issue_left && (in_flight < 3'd4) && !fold_blocks_issue;
  assign walk_label = issue_label;

  // return buffer
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      held_write <= 2'd0;
      held_read <= 2'd0;
      held_fill <= 3'd0;
    end else begin
      if (walk_return_valid) begin
        held_entry[held_write] <= walk_return_entry;
        held_write <= held_write + 2'd1;
      end
      if (step) begin
        held_read <= held_read + 2'd1;
      end
      held_fill <= held_fill + {2'd0, walk_return_valid} - {2'd0, step};
    end
  end

  // processing step
  // a non-root passes its statistics to a parent up to four labels down through the carry
  // register and the window, and to a lower parent through a fold into the parent's bank
  assign label = cursor_label;
  assign entry = held_entry[held_read];
  assign parent = entry[10:0];
  assign root = (parent == label);
  assign distance = label - parent;
  assign near = (distance <= 11'd4);
  assign far_fold = !root && !near && has_stats;
  assign step = active && (held_fill != 3'd0) && out_ready && (!far_fold || !staged_valid || staged_drains);
  assign finish = active && !cursor_left && out_ready && !staged_valid && !collect_valid;

  assign carry_here = (carry_valid && (carry_offset == 3'd1)) ? carry_stats : EMPTY_STATS;
  ccl_stats_merge #(
    .OPERANDS(3)
  ) total_merge (
    .first(entry[75:11]),
    .second(window[0]),
    .third(carry_here),
    .sum(total_stats)
  );

  assign {total_ymax, total_ymin, total_xmax, total_xmin, total_count} = total_stats;

  // counts never wrap, so a sum is non-zero exactly when one of its parts is
  assign has_stats = (entry[31:11] != 21'd0) || (window[0][20:0] != 21'd0) || (carry_here[20:0] != 21'd0);

  // window shift
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window_carry[k] = (carry_valid && (carry_offset == 3'(k + 2))) ? carry_stats : EMPTY_STATS;
    end
  end

  ccl_stats_merge window_merge_0 (
    .first(window[1]),
    .second(window_carry[0]),
    .third(EMPTY_STATS),
    .sum(window_next[0])
  );

  ccl_stats_merge window_merge_1 (
    .first(window[2]),
    .second(window_carry[1]),
    .third(EMPTY_STATS),
    .sum(window_next[1])
  );

  assign window_next[2] = window_carry[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
      carry_valid <= 1'b0;
      // the object count is reset as well, because synthesis can build its clear at walk
      // start from its own feedback, which a four-state netlist simulation cannot resolve
      objects <= 12'd0;
    end else begin
      done <= 1'b0;
      if (!active) begin
        if (pending && drained) begin
          active <= 1'b1;
          issue_left <= (labels_used != 12'd0);
          issue_label <= 11'(labels_used - 12'd1);
          cursor_left <= (labels_used != 12'd0);
          cursor_label <= 11'(labels_used - 12'd1);
          objects <= 12'd0;
          carry_valid <= 1'b0;
          window <= {3{EMPTY_STATS}};
        end
      end else begin
        if (walk_valid && walk_ready) begin
          issue_label <= issue_label - 11'd1;
          issue_left <= (issue_label != 11'd0);
        end
        if (step) begin
          cursor_label <= cursor_label - 11'd1;
          cursor_left <= (cursor_label != 11'd0);
          window <= window_next;
          carry_valid <= !root && near && has_stats;
          carry_offset <= distance[2:0];
          carry_stats <= total_stats;
          if (root) begin
            objects <= objects + 12'd1;
          end
        end
        if (finish) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // folds to distant parents
  // folds to one target add up in the collect register, which goes to the bank only when
  // another target turns up or the walk comes near its target, so labels under one distant
  // root cost one cycle each
  assign collect_taken = walk_fold_valid && walk_fold_ready;
  assign staged_drains = !collect_valid || (collect_label == staged_label);
  assign walk_fold_valid = collect_valid && collect_offered;
  assign walk_fold_label = collect_label;
  assign walk_fold_stats = collect_stats;

  ccl_stats_merge collect_merge (
    .first(collect_stats),
    .second(staged_stats),
    .third(EMPTY_STATS),
    .sum(collect_sum)
  );

  // the guard is registered, so it covers the issue label and the one below it
  always_ff @(posedge clk) begin
    fold_blocks_issue <= (staged_valid && (staged_label == issue_label))
                         || (collect_valid && (collect_label == issue_label))
                         || (staged_valid && (staged_label == issue_label - 11'd1))
                         || (collect_valid && (collect_label == issue_label - 11'd1));
    collect_offered <= (staged_valid && (collect_label != staged_label))
                       || (collect_label == issue_label) || (collect_label == issue_label - 11'd1)
                       || !issue_left;
  end

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      staged_valid <= 1'b0;
      collect_valid <= 1'b0;
    end else begin
      if (staged_valid && (staged_drains || collect_taken)) begin
        collect_valid <= 1'b1;
        collect_label <= staged_label;
        collect_stats <= (collect_taken || !collect_valid) ? staged_stats : collect_sum;
      end else if (collect_taken) begin
        collect_valid <= 1'b0;
      end
      if (step && far_fold) begin
        staged_valid <= 1'b1;
        staged_label <= parent;
        staged_stats <= total_stats;
      end else if (staged_drains || collect_taken) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // descriptors and end-of-plane record
  assign out_valid = finish || (step && root);
  assign out_last = !cursor_left;

  always_comb begin
    out_data = '0;
    if (!cursor_left) begin
      out_data[11:0] = objects;
      out_data[27:16] = labels_used;
      out_data[32] = overflow;
      out_data[36:33] = errors;
      out_data[127] = 1'b1;
    end else begin
      out_data[10:0] = label;
      out_data[36:16] = total_count;
      out_data[58:48] = total_xmin;
      out_data[74:64] = total_xmax;
      out_data[90:80] = total_ymin;
      out_data[106:96] = total_ymax;
    end
    out_data[119:112] = plane;
  end

endmodule
