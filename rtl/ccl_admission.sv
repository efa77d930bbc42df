module ccl_admission
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // word from the ingress
  input  logic word_valid,
  output logic word_ready,
  input  logic [31:0] word_pixels,
  input  logic [5:0] word_index,
  input  logic [10:0] word_line,
  input  logic word_first,
  input  logic word_last,
  input  logic [5:0] word_read_index,
  input  logic word_line_zero,
  input  logic word_plane_first,

  // line memory read port
  output logic memory_read,
  output logic [5:0] memory_read_address,
  input  logic [12*NUM_PE-1:0] memory_read_data,

  // words not yet written back (stages 1 to 6)
  input  logic [5:0] pending_valid,
  input  logic [5:0][5:0] pending_index,

  // credits
  input  logic [4:0] merge_unused,
  input  logic carry_unused,
  input  logic [4:0] fold_unused,
  input  logic [4:0] merge_credit_return,
  input  logic [4:0] fold_credit_return,

  // admitted word
  output logic admit,
  output logic [31:0] admit_pixels,
  output logic [NUM_PE+1:0] admit_previous_foreground,
  output logic [NUM_PE+1:0][LABEL_WIDTH-1:0] admit_previous_label,
  output logic [5:0] admit_index,
  output logic [10:0] admit_line,
  output logic admit_plane_first,
  output logic admit_carry,
  output logic [4:0] admit_merge_bound,
  output logic [NUM_PE-1:0] admit_boundary,
  output logic [4:0] admit_fold_bound,
  output logic holding
);

  // word register
  logic held_valid;
  logic [31:0] held_pixels;
  logic [5:0] held_index;
  logic [10:0] held_line;
  logic held_last;
  logic held_line_zero;
  logic held_plane_first;
  logic held_carry;
  logic [4:0] held_merge_bound;
  logic [4:0] held_fold_bound;
  logic [12*NUM_PE-1:0] previous_word;
  logic [11:0] previous_left;
  logic last_pixel;

  // read of the next previous-line word
  logic [5:0] read_index;
  logic hazard;
  logic space;
  logic enter;

  assign read_index = word_read_index;

  // a read must not pass the write-back of the same word
  always_comb begin
    hazard = held_valid & held_index == read_index;
    for (int s = 0; s < 6; s++) begin
      if (pending_valid[s] & pending_index[s] == read_index)
        hazard = 1'b1;
    end
  end

  assign space = ~held_valid | admit;
  assign enter = word_valid & space & ~hazard;
  assign word_ready = enter;
  assign memory_read = enter;
  assign memory_read_address = read_index;

  // bounds known before entry, so the admission decision depends on
  // registers alone
  logic [NUM_PE-1:0] entry_previous;
  logic entry_left;
  logic entry_carry;
  logic entry_touch;
  logic entry_saving;
  logic [NUM_PE:0] segment_start;
  logic [NUM_PE-1:0] run_start;
  logic [5:0] segment_count;
  logic [4:0] run_count;
  logic [4:0] entry_merge_bound;
  logic [4:0] entry_fold_bound;

  always_comb begin
    for (int i = 0; i < NUM_PE; i++)
      entry_previous[i] = memory_read_data[12*i+11] & ~word_line_zero;
    entry_left = previous_word[12*NUM_PE-1] & ~word_first;
    entry_carry = ~word_first & word_pixels[0] & last_pixel;

    entry_touch = entry_carry | (word_pixels[0] & entry_left);
    for (int i = 0; i < NUM_PE; i++) begin
      if (word_pixels[i] & (entry_previous[i] | (i > 0 && entry_previous[(i + NUM_PE - 1) % NUM_PE]) |
                            (i < NUM_PE - 1 && entry_previous[(i + 1) % NUM_PE])))
        entry_touch = 1'b1;
    end

    // segments start at column -1, at column 0 and after each gap
    segment_start[0] = entry_left;
    segment_start[1] = entry_previous[0];
    for (int i = 1; i < NUM_PE; i++)
      segment_start[i+1] = entry_previous[i] & ~entry_previous[i-1];

    run_start[0] = word_pixels[0];
    for (int i = 1; i < NUM_PE; i++)
      run_start[i] = word_pixels[i] & ~word_pixels[i-1];
  end

  ccl_bit_count #(.WIDTH(NUM_PE + 1), .COUNT_WIDTH(6), .LEVELS(6)) u_segment_count (
    .bits(segment_start),
    .count(segment_count)
  );

  // at most 16 runs in a word
  ccl_bit_count #(.WIDTH(NUM_PE), .COUNT_WIDTH(5), .LEVELS(5)) u_run_count (
    .bits(run_start),
    .count(run_count)
  );

  // a run with a touching label takes one of them as its own, which saves a
  // pair. the saving is dropped when pixel 31 is foreground, because the
  // segment over column 32 is not counted and can add a pair to that run
  assign entry_saving = entry_touch & ~word_pixels[NUM_PE-1];
  assign entry_merge_bound = 5'(segment_count + 6'(entry_carry) - 6'(entry_saving));
  assign entry_fold_bound = run_count;

  always_ff @(posedge clk) begin
    if (reset)
      held_valid <= 1'b0;
    else if (space)
      held_valid <= enter;
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      held_pixels <= word_pixels;
      held_index <= word_index;
      held_line <= word_line;
      held_last <= word_last;
      held_line_zero <= word_line_zero;
      held_plane_first <= word_plane_first;
      held_carry <= entry_carry;
      held_merge_bound <= entry_merge_bound;
      held_fold_bound <= entry_fold_bound;
      for (int i = 0; i < NUM_PE; i++)
        previous_word[12*i +: 12] <= {entry_previous[i], memory_read_data[12*i +: LABEL_WIDTH]};
      previous_left <= {entry_left, previous_word[12*NUM_PE-2 -: LABEL_WIDTH]};
      last_pixel <= word_pixels[31];
    end
  end

  // boundaries between previous-line segments that one current run joins,
  // from registers alone; the one at column 32 waits for the PE row
  logic [NUM_PE-1:0] boundary;

  always_comb begin
    logic [NUM_PE:0] reach;
    logic [NUM_PE:0] pass;
    logic [NUM_PE:0] reach_shift;
    logic [NUM_PE:0] pass_shift;

    for (int k = 0; k <= NUM_PE; k++) begin
      reach[k] = admit_previous_foreground[k];
      pass[k] = ~admit_previous_foreground[k] & (k >= 1 ? held_pixels[(k + NUM_PE - 1) % NUM_PE] : 1'b0);
    end
    for (int level = 0; level < 6; level++) begin
      reach_shift = reach;
      pass_shift = pass;
      for (int k = 0; k <= NUM_PE; k++) begin
        if (k >= (1 << level) && pass_shift[k]) begin
          reach[k] = reach_shift[k - (1 << level)];
          pass[k] = pass_shift[k - (1 << level)];
        end
      end
    end

    // columns -1 and 0 are split at the word edge
    boundary[0] = admit_previous_foreground[0] & admit_previous_foreground[1] & held_pixels[0] &
                  (admit_previous_label[0] != admit_previous_label[1]);
    for (int s = 1; s < NUM_PE; s++)
      boundary[s] = admit_previous_foreground[s+1] & ~admit_previous_foreground[s] & reach[s];
  end

  // The count of joined boundaries, plus one for column 32 and one for the
  // carry, is often far lower than the bound from entry, but it is too deep for
  // the word's first cycle. A word admitted at once reserves its entry bound,
  // and a word that waits is judged by, and reserves, the smaller of the two.
  logic [5:0] boundary_count;
  logic [5:0] joined_bound;
  logic [4:0] merge_reserve;

  ccl_bit_count #(.WIDTH(NUM_PE), .COUNT_WIDTH(6), .LEVELS(5)) u_boundary_count (
    .bits(boundary),
    .count(boundary_count)
  );

  assign joined_bound = boundary_count + 6'(held_pixels[NUM_PE-1]) + 6'(held_carry);
  assign merge_reserve = joined_bound < 6'(held_merge_bound) ? joined_bound[4:0] : held_merge_bound;

  // admission by credit
  logic [5:0] merge_free;
  logic [5:0] fold_free;

  logic [4:0] held_reserve;
  logic reserve_known;
  logic [4:0] merge_need;

  always_ff @(posedge clk) begin
    if (reset | enter)
      reserve_known <= 1'b0;
    else if (held_valid)
      reserve_known <= 1'b1;
    held_reserve <= merge_reserve;
  end

  assign merge_need = reserve_known ? held_reserve : held_merge_bound;
  assign admit = held_valid & merge_free >= 6'(merge_need) & fold_free >= 6'(held_fold_bound);

  logic signed [7:0] merge_free_next;
  logic signed [7:0] fold_free_next;

  assign merge_free_next = 8'(merge_free) - (admit ? 8'(merge_need) : 8'd0) + 8'(merge_unused) + 8'(carry_unused)
                           + 8'(merge_credit_return);
  assign fold_free_next = 8'(fold_free) - (admit ? 8'(held_fold_bound) : 8'd0) + 8'(fold_unused) + 8'(fold_credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_free <= 6'(MERGE_DEPTH);
      fold_free <= 6'(FOLD_DEPTH);
    end else begin
      merge_free <= merge_free_next[5:0];
      fold_free <= fold_free_next[5:0];
    end
  end

  merge_credit_range: assert property (@(posedge clk) disable iff (reset)
    merge_free_next >= 8'sd0 && merge_free_next <= signed'(8'(MERGE_DEPTH)));
  fold_credit_range: assert property (@(posedge clk) disable iff (reset)
    fold_free_next >= 8'sd0 && fold_free_next <= signed'(8'(FOLD_DEPTH)));

  // previous line window, columns -1 to 32
  assign admit_pixels = held_pixels;
  assign admit_index = held_index;
  assign admit_line = held_line;
  assign admit_plane_first = held_plane_first;
  assign admit_carry = held_carry;
  assign admit_merge_bound = merge_need;
  assign admit_boundary = boundary;
  assign admit_fold_bound = held_fold_bound;

  always_comb begin
    admit_previous_foreground[0] = previous_left[11];
    admit_previous_label[0] = previous_left[10:0];
    for (int i = 0; i < NUM_PE; i++) begin
      admit_previous_foreground[i+1] = previous_word[12*i+11];
      admit_previous_label[i+1] = previous_word[12*i +: LABEL_WIDTH];
    end
    admit_previous_foreground[NUM_PE+1] = memory_read_data[11] & ~held_line_zero & ~held_last;
    admit_previous_label[NUM_PE+1] = memory_read_data[LABEL_WIDTH-1:0];
  end

  assign holding = held_valid;

endmodule
