module ccl_pe
  import ccl_pkg::*;
#(
  parameter bit LEFT_EDGE = 1'b0,
  parameter bit RIGHT_EDGE = 1'b0
) (
  input  logic pixel_left,
  input  logic pixel,
  input  logic pixel_right,
  input  logic [2:0] previous_foreground,
  input  logic [2:0][LABEL_WIDTH-1:0] previous_label,
  output logic foreground,
  output logic run_start,
  output logic run_end,
  output logic [LABEL_WIDTH:0] touch
);

  // previous line columns i - 1, i and i + 1
  // background forces the whole key to none, so that a stale or unwritten
  // label cannot make the compare unknown in simulation
  logic [2:0][LABEL_WIDTH:0] key;
  logic [LABEL_WIDTH:0] low;

  always_comb begin
    for (int k = 0; k < 3; k++)
      key[k] = {~previous_foreground[k], previous_label[k] | {LABEL_WIDTH{~previous_foreground[k]}}};
    low = key[0] < key[1] ? key[0] : key[1];
    touch = key[2] < low ? key[2] : low;
  end

  logic left;
  logic right;

  assign left = LEFT_EDGE ? 1'b0 : pixel_left;
  assign right = RIGHT_EDGE ? 1'b0 : pixel_right;
  assign foreground = pixel;
  assign run_start = pixel & ~left;
  assign run_end = pixel & ~right;

endmodule
