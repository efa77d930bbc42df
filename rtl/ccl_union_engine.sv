module ccl_union_engine (
  input  logic clk,
  input  logic reset,

  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [10:0] pair_from,
  input  logic [10:0] pair_to,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [10:0] request_label,
  output logic [2:0]  request_op,
  output logic [10:0] request_parent,
  output logic [64:0] request_stats,
  input  logic [75:0] return_entry,
  input  logic        forget,

  output logic        idle
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_FOLD = 3'd1;
  localparam logic [2:0] OP_LINK = 3'd2;
  localparam logic [2:0] OP_COMPRESS = 3'd3;

  localparam int SOURCES = 8;
  localparam int SOURCE_FROM = 0;
  localparam int SOURCE_TO = 1;
  localparam int SOURCE_FOLD = 2;
  localparam int SOURCE_LINK = 3;
  localparam int SOURCE_COMPRESS_FROM = 4;
  localparam int SOURCE_COMPRESS_TO = 5;
  localparam int SOURCE_PAIR = 6;
  localparam int SOURCE_PAIR_TO = 7;

  // request queue
  logic [3:0][10:0] queue_label;
  logic [3:0][2:0]  queue_op;
  logic [3:0][10:0] queue_parent;
  logic [3:0]       queue_to;
  logic [1:0]       queue_read;
  logic [1:0]       queue_write;
  logic [2:0]       queue_fill;
  logic             accepted;
  logic [2:0]       fill_pushed;

  // read or link in flight, returning this cycle
  logic flight_valid;
  logic flight_to;
  logic flight_link;

  // pair being found and linked
  logic        pair_active;
  logic [10:0] start_from;
  logic [10:0] start_to;
  logic [10:0] current_from;
  logic [10:0] current_to;
  logic        queued_from;
  logic        queued_to;
  logic        done_from;
  logic        done_to;
  logic        first_from;
  logic        first_to;
  logic [10:0] first_parent_from;
  logic [10:0] first_parent_to;
  logic        linked;
  logic        sent_from;
  logic        sent_to;

  // statistics moved at a link
  logic        fold_wanted;
  logic [10:0] move_label;

  logic [10:0] returned_parent;
  logic        return_from;
  logic        return_to;
  logic        root_from;
  logic        root_to;
  logic        chase_from;
  logic        chase_to;
  logic [10:0] low_root;
  logic [10:0] high_root;
  logic        roots_known;
  logic        same_root;
  logic        need_from;
  logic        need_to;
  logic        pair_finished;
  logic        pair_closing;
  logic        move_free;
  logic [10:0] current_from_next;
  logic [10:0] current_to_next;
  logic        from_below;
  logic        same_current;
  logic [1:0]  pair_count;
  logic        pair_taken;
  logic        next_valid;
  logic        to_known;
  logic        known_valid;
  logic [10:0] known_root;
  logic [10:0] next_from;
  logic [10:0] next_to;

  logic [SOURCES-1:0]       wanted;
  logic [SOURCES-1:0][10:0] source_label;
  logic [SOURCES-1:0][2:0]  source_op;
  logic [SOURCES-1:0]       source_to;
  logic [SOURCES-1:0]       upper_pick;
  logic [SOURCES-1:0]       lower_pick;
  logic [SOURCES-1:0]       taken;
  logic                     upper_valid;
  logic                     lower_valid;
  logic [10:0]              upper_label;
  logic [10:0]              lower_label;
  logic [2:0]               upper_op;
  logic [2:0]               lower_op;
  logic                     upper_to;
  logic                     lower_to;
  logic [2:0]               space;
  logic                     chase;
  logic [SOURCES-1:0]       settled;
  logic                     settled_upper_valid;
  logic                     settled_lower_valid;
  logic [10:0]              settled_upper_label;
  logic [10:0]              settled_lower_label;
  logic [2:0]               settled_upper_op;
  logic [2:0]               settled_lower_op;
  logic                     settled_upper_to;
  logic                     settled_lower_to;

  // returns
  assign returned_parent = return_entry[10:0];
  assign return_from = flight_valid && !flight_link && !flight_to;
  assign return_to = flight_valid && !flight_link && flight_to;
  assign root_from = return_from && (returned_parent == current_from);
  assign root_to = return_to && (returned_parent == current_to);
  assign chase_from = return_from && !root_from;
  assign chase_to = return_to && !root_to;

  assign low_root = from_below ? current_from : current_to;
  assign high_root = from_below ? current_to : current_from;
  assign roots_known = pair_active && done_from && done_to;
  assign same_root = same_current;

  // the order of the two current labels is kept in flops, off the request choice
  always_comb begin
    current_from_next = current_from;
    current_to_next = current_to;
    if (chase_from) begin
      current_from_next = returned_parent;
    end
    if (chase_to) begin
      current_to_next = returned_parent;
    end
    if (taken[SOURCE_PAIR]) begin
      current_from_next = next_from;
      current_to_next = next_to;
    end
  end

  // every case has its own compare, so the returned parent reaches a compare without waiting
  // for the chase decision
  always_ff @(posedge clk) begin
    current_from <= current_from_next;
    current_to <= current_to_next;
    if (taken[SOURCE_PAIR]) begin
      from_below <= (next_from < next_to);
      same_current <= (next_from == next_to);
    end else if (chase_from) begin
      from_below <= (returned_parent < current_to);
      same_current <= (returned_parent == current_to);
    end else if (chase_to) begin
      from_below <= (current_from < returned_parent);
      same_current <= (current_from == returned_parent);
    end else begin
      from_below <= (current_from < current_to);
      same_current <= (current_from == current_to);
    end
  end
  assign need_from = (first_parent_from != start_from) && (first_parent_from != low_root) && !sent_from;
  assign need_to = (first_parent_to != start_to) && (first_parent_to != low_root) && !sent_to;
  assign pair_finished = roots_known && (linked || same_root) && !need_from && !need_to;

  // the next pair may start in the cycle its predecessor's link is queued, behind it
  assign pair_closing = roots_known && !need_from && !need_to && (linked || same_root || move_free);

  // a link waits while the move of an earlier link is still to be queued, because its own
  // return would overwrite the moved statistics before the bank takes them
  assign move_free = !fold_wanted && !(flight_valid && flight_link);

  // request sources, in priority order
  // a link is queued ahead of the next pair's reads, so they see it. The move of the old
  // root's statistics may come later, because a fold into a root linked meanwhile is
  // finished by the walk.
  always_comb begin
    wanted = '0;
    source_label = '0;
    source_op = '0;
    source_to = '0;

    wanted[SOURCE_FROM] = chase_from || queued_from;
    source_label[SOURCE_FROM] = chase_from ? returned_parent : current_from;
    source_op[SOURCE_FROM] = OP_READ;

    wanted[SOURCE_TO] = chase_to || queued_to;
    source_label[SOURCE_TO] = chase_to ? returned_parent : current_to;
    source_op[SOURCE_TO] = OP_READ;
    source_to[SOURCE_TO] = 1'b1;

    wanted[SOURCE_FOLD] = fold_wanted;
    source_label[SOURCE_FOLD] = move_label;
    source_op[SOURCE_FOLD] = OP_FOLD;

    wanted[SOURCE_LINK] = roots_known && !same_root && !linked && move_free;
    source_label[SOURCE_LINK] = high_root;
    source_op[SOURCE_LINK] = OP_LINK;

    wanted[SOURCE_COMPRESS_FROM] = roots_known && (linked || same_root) && need_from;
    source_label[SOURCE_COMPRESS_FROM] = start_from;
    source_op[SOURCE_COMPRESS_FROM] = OP_COMPRESS;

    wanted[SOURCE_COMPRESS_TO] = roots_known && (linked || same_root) && need_to;
    source_label[SOURCE_COMPRESS_TO] = start_to;
    source_op[SOURCE_COMPRESS_TO] = OP_COMPRESS;

    wanted[SOURCE_PAIR] = next_valid && (!pair_active || pair_closing);
    source_label[SOURCE_PAIR] = next_from;
    source_op[SOURCE_PAIR] = OP_READ;

    wanted[SOURCE_PAIR_TO] = wanted[SOURCE_PAIR] && !to_known;
    source_label[SOURCE_PAIR_TO] = next_to;
    source_op[SOURCE_PAIR_TO] = OP_READ;
    source_to[SOURCE_PAIR_TO] = 1'b1;
  end

  // up to two requests a cycle into the free places of the queue
  // the choice is made without the returning read, which only takes the upper place at the
  // end and pushes the settled choice down, so the read data passes a few levels
  assign space = 3'd4 - queue_fill;
  assign chase = chase_from || chase_to;

  always_comb begin
    settled = wanted;
    settled[SOURCE_FROM] = queued_from;
    settled[SOURCE_TO] = queued_to;
    upper_pick = '0;
    lower_pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (settled[i]) begin
        lower_pick = upper_pick;
        upper_pick = '0;
        upper_pick[i] = 1'b1;
      end
    end
    if (space == 3'd0) begin
      upper_pick = '0;
    end
    if (space < 3'd2) begin
      lower_pick = '0;
    end
  end

  always_comb begin
    settled_upper_valid = |upper_pick;
    settled_lower_valid = |lower_pick;
    settled_upper_label = '0;
    settled_lower_label = '0;
    settled_upper_op = '0;
    settled_lower_op = '0;
    settled_upper_to = 1'b0;
    settled_lower_to = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      settled_upper_label = settled_upper_label | (upper_pick[i] ? source_label[i] : 11'd0);
      settled_lower_label = settled_lower_label | (lower_pick[i] ? source_label[i] : 11'd0);
      settled_upper_op = settled_upper_op | (upper_pick[i] ? source_op[i] : 3'd0);
      settled_lower_op = settled_lower_op | (lower_pick[i] ? source_op[i] : 3'd0);
      settled_upper_to = settled_upper_to | (upper_pick[i] && source_to[i]);
      settled_lower_to = settled_lower_to | (lower_pick[i] && source_to[i]);
    end
  end

  always_comb begin
    if (chase) begin
      upper_valid = (space != 3'd0);
      upper_label = returned_parent;
      upper_op = OP_READ;
      upper_to = chase_to;
      lower_valid = settled_upper_valid && (space >= 3'd2);
      lower_label = settled_upper_label;
      lower_op = settled_upper_op;
      lower_to = settled_upper_to;
      taken = (space >= 3'd2) ? upper_pick : '0;
      taken[SOURCE_FROM] = chase_from && (space != 3'd0);
      taken[SOURCE_TO] = chase_to && (space != 3'd0);
    end else begin
      upper_valid = settled_upper_valid;
      upper_label = settled_upper_label;
      upper_op = settled_upper_op;
      upper_to = settled_upper_to;
      lower_valid = settled_lower_valid;
      lower_label = settled_lower_label;
      lower_op = settled_lower_op;
      lower_to = settled_lower_to;
      taken = upper_pick | lower_pick;
    end
    taken[SOURCE_PAIR] = pair_taken;
    taken[SOURCE_PAIR_TO] = pair_taken && !to_known && (pair_count == 2'd0) && (space >= 3'd2);
  end

  // queue
  assign fill_pushed = queue_fill + {2'd0, upper_valid} + {2'd0, lower_valid};
  assign request_valid = (queue_fill != 3'd0);
  assign request_label = queue_label[queue_read];
  assign request_op = queue_op[queue_read];
  assign request_parent = queue_parent[queue_read];
  assign accepted = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (upper_valid) begin
      queue_label[queue_write] <= upper_label;
      queue_op[queue_write] <= upper_op;
      queue_parent[queue_write] <= low_root;
      queue_to[queue_write] <= upper_to;
    end
    if (lower_valid) begin
      queue_label[queue_write + 2'd1] <= lower_label;
      queue_op[queue_write + 2'd1] <= lower_op;
      queue_parent[queue_write + 2'd1] <= low_root;
      queue_to[queue_write + 2'd1] <= lower_to;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_fill <= 3'd0;
      flight_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + {1'b0, upper_valid} + {1'b0, lower_valid};
      if (accepted) begin
        queue_read <= queue_read + 2'd1;
        queue_fill <= fill_pushed - 3'd1;
      end else begin
        queue_fill <= fill_pushed;
      end
      flight_valid <= accepted && ((request_op == OP_READ) || (request_op == OP_LINK));
    end
    flight_to <= queue_to[queue_read];
    flight_link <= (request_op == OP_LINK);
  end

  // finders
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_active <= 1'b0;
      queued_from <= 1'b0;
      queued_to <= 1'b0;
      fold_wanted <= 1'b0;
    end else begin
      if (return_from && first_from) begin
        first_parent_from <= returned_parent;
        first_from <= 1'b0;
      end
      if (return_to && first_to) begin
        first_parent_to <= returned_parent;
        first_to <= 1'b0;
      end
      if (root_from) begin
        done_from <= 1'b1;
      end
      if (root_to) begin
        done_to <= 1'b1;
      end
      queued_from <= wanted[SOURCE_FROM] && !taken[SOURCE_FROM];
      queued_to <= (wanted[SOURCE_TO] && !taken[SOURCE_TO]) || (taken[SOURCE_PAIR] && !to_known && !taken[SOURCE_PAIR_TO]);

      if (taken[SOURCE_LINK]) begin
        linked <= 1'b1;
        move_label <= low_root;
      end
      if (taken[SOURCE_COMPRESS_FROM]) begin
        sent_from <= 1'b1;
      end
      if (taken[SOURCE_COMPRESS_TO]) begin
        sent_to <= 1'b1;
      end

      // the old root's statistics move into the new root
      if (flight_valid && flight_link && (return_entry[31:11] != 21'd0)) begin
        fold_wanted <= 1'b1;
        request_stats <= return_entry[75:11];
      end else if (taken[SOURCE_FOLD]) begin
        fold_wanted <= 1'b0;
      end
      if (pair_finished) begin
        pair_active <= 1'b0;
      end

      // next pair
      if (taken[SOURCE_PAIR]) begin
        pair_active <= 1'b1;
        start_from <= next_from;
        start_to <= next_to;
        first_from <= 1'b1;
        first_to <= !to_known;
        first_parent_to <= next_to;
        done_from <= 1'b0;
        done_to <= to_known;
        linked <= 1'b0;
        sent_from <= 1'b0;
        sent_to <= 1'b0;
      end
    end
  end

  // the finders are idle whenever a pair may be taken, so they are left out here
  always_comb begin
    pair_count = {1'b0, fold_wanted} + {1'b0, wanted[SOURCE_LINK]} + {1'b0, wanted[SOURCE_COMPRESS_FROM]}
                 + {1'b0, wanted[SOURCE_COMPRESS_TO]};
  end

  assign pair_taken = wanted[SOURCE_PAIR] && ({1'b0, pair_count} < space) && (pair_count < 2'd2);

  // last root linked to
  // the root of the latest link stays a root until a link takes it as the larger root, and
  // every link refreshes this register, so a pair that joins it needs no read of it
  assign to_known = known_valid && (next_to == known_root);

  always_ff @(posedge clk) begin
    if (reset || forget) begin
      known_valid <= 1'b0;
    end else if (taken[SOURCE_LINK]) begin
      known_valid <= 1'b1;
    end
    if (taken[SOURCE_LINK]) begin
      known_root <= low_root;
    end
  end

  // next pair buffer, so the merge queue sees a ready from a flop
  assign pair_ready = !next_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (pair_valid && pair_ready) begin
      next_valid <= 1'b1;
    end else if (pair_taken) begin
      next_valid <= 1'b0;
    end
    if (pair_valid && pair_ready) begin
      next_from <= pair_from;
      next_to <= pair_to;
    end
  end
  assign idle = !next_valid && !pair_active && (queue_fill == 3'd0) && !flight_valid && !fold_wanted;

endmodule
