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
  output logic [LABEL_WIDTH:0] touch,
  output logic slot_valid,
  output logic [LABEL_WIDTH-1:0] slot_from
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

  // one previous-line segment per position, so every segment and run that
  // touch get a pair: a run start takes the segment starting above it, a run
  // position the next segment to its right, a background position the
  // segment above it for the run that starts next
  logic own_segment;
  logic next_segment;
  logic over_segment;

  assign own_segment = run_start & previous_foreground[1] & (LEFT_EDGE | ~previous_foreground[0]);
  assign next_segment = ~RIGHT_EDGE & pixel & previous_foreground[2] & ~previous_foreground[1];
  assign over_segment = ~RIGHT_EDGE & ~pixel & pixel_right & previous_foreground[1];

  assign slot_valid = own_segment | next_segment | over_segment;
  assign slot_from = next_segment & ~own_segment ? previous_label[2] : previous_label[1];

endmodule
