module ccl_segmented_bus
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic [NUM_PE-1:0] foreground,
  input  logic [NUM_PE-1:0] run_start,
  input  logic [NUM_PE-1:0] run_end,
  input  logic [NUM_PE-1:0][LABEL_WIDTH:0] touch,
  output logic [NUM_PE-1:0][LABEL_WIDTH:0] run_minimum
);

  localparam logic [LABEL_WIDTH:0] NONE = '1;

  // stage 2: prefix minimum over distance 1, behind the touching minimum
  logic [NUM_PE-1:0][LABEL_WIDTH:0] value_a;
  logic [NUM_PE-1:0] cut_a;
  logic [NUM_PE-1:0] end_a;
  logic [NUM_PE-1:0][LABEL_WIDTH:0] value_a_next;
  logic [NUM_PE-1:0] cut_a_next;

  always_comb begin
    logic [NUM_PE-1:0][LABEL_WIDTH:0] value;
    logic [NUM_PE-1:0] cut;
    logic [NUM_PE-1:0][LABEL_WIDTH:0] value_shift;
    logic [NUM_PE-1:0] cut_shift;

    for (int i = 0; i < NUM_PE; i++) begin
      value[i] = foreground[i] ? touch[i] : NONE;
      cut[i] = run_start[i] | ~foreground[i];
    end

    for (int level = 0; level < 1; level++) begin
      value_shift = value;
      cut_shift = cut;
      for (int i = 0; i < NUM_PE; i++) begin
        if (i >= (1 << level) && !cut_shift[i]) begin
          value[i] = value_shift[i - (1 << level)] < value_shift[i] ? value_shift[i - (1 << level)] : value_shift[i];
          cut[i] = cut_shift[i - (1 << level)];
        end
      end
    end

    value_a_next = value;
    cut_a_next = cut;
  end

  always_ff @(posedge clk) begin
    value_a <= value_a_next;
    cut_a <= cut_a_next;
    end_a <= run_end | ~foreground;
  end

  // stage 3: distances 2, 4 and 8
  logic [NUM_PE-1:0][LABEL_WIDTH:0] value_b;
  logic [NUM_PE-1:0] cut_b;
  logic [NUM_PE-1:0] end_b;
  logic [NUM_PE-1:0][LABEL_WIDTH:0] value_b_next;
  logic [NUM_PE-1:0] cut_b_next;

  always_comb begin
    logic [NUM_PE-1:0][LABEL_WIDTH:0] value;
    logic [NUM_PE-1:0] cut;
    logic [NUM_PE-1:0][LABEL_WIDTH:0] value_shift;
    logic [NUM_PE-1:0] cut_shift;

    value = value_a;
    cut = cut_a;
    for (int level = 1; level < 4; level++) begin
      value_shift = value;
      cut_shift = cut;
      for (int i = 0; i < NUM_PE; i++) begin
        if (i >= (1 << level) && !cut_shift[i]) begin
          value[i] = value_shift[i - (1 << level)] < value_shift[i] ? value_shift[i - (1 << level)] : value_shift[i];
          cut[i] = cut_shift[i - (1 << level)];
        end
      end
    end
    value_b_next = value;
    cut_b_next = cut;
  end

  always_ff @(posedge clk) begin
    value_b <= value_b_next;
    cut_b <= cut_b_next;
    end_b <= end_a;
  end

  // stage 4: distance 16, then the run end value back across the run
  logic [NUM_PE-1:0][LABEL_WIDTH:0] value_c_next;

  always_comb begin
    logic [NUM_PE-1:0][LABEL_WIDTH:0] value;
    logic [NUM_PE-1:0][LABEL_WIDTH:0] value_shift;
    logic [NUM_PE-1:0] mark;
    logic [NUM_PE-1:0] mark_shift;

    value = value_b;
    for (int i = 16; i < NUM_PE; i++) begin
      if (!cut_b[i])
        value[i] = value_b[i - 16] < value_b[i] ? value_b[i - 16] : value_b[i];
    end

    mark = end_b;
    for (int level = 0; level < 5; level++) begin
      value_shift = value;
      mark_shift = mark;
      for (int i = 0; i < NUM_PE; i++) begin
        if (i + (1 << level) < NUM_PE && !mark_shift[i]) begin
          value[i] = value_shift[i + (1 << level)];
          mark[i] = mark_shift[i + (1 << level)];
        end
      end
    end
    value_c_next = value;
  end

  always_ff @(posedge clk)
    run_minimum <= value_c_next;

endmodule
