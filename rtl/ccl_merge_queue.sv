module ccl_merge_queue
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic                         push_valid,
  input  logic [4:0]                   push_count,
  input  logic [MERGE_LANES-1:0][10:0] push_from,
  input  logic [MERGE_LANES-1:0][10:0] push_to,

  output logic        head_valid,
  input  logic        head_ready,
  output logic [10:0] head_from,
  output logic [10:0] head_to,

  output logic [4:0]  credit_return,
  output logic        empty
);

  logic [MERGE_DEPTH-1:0][21:0] entry;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] fill;

  logic [4:0] push_lanes;
  logic [5:0] fill_plain;
  logic       pop;
  logic       fill_nonzero;

  logic [MERGE_DEPTH-1:0][21:0] lane;
  logic [MERGE_DEPTH-1:0][21:0] rotated;
  logic [5:0][MERGE_DEPTH-1:0][21:0] stage;
  logic [MERGE_DEPTH-1:0]       write_enable;

  assign push_lanes = push_valid ? push_count : 5'd0;
  assign fill_plain = fill + {1'b0, push_lanes};

  // lane placement
  always_comb begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      if (i < MERGE_LANES) begin
        lane[i] = {push_to[i], push_from[i]};
      end else begin
        lane[i] = '0;
      end
    end
  end

  assign stage[0] = lane;

  for (genvar k = 0; k < 5; k++) begin : g_rotate
    for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
      assign stage[k + 1][e] = write_pointer[k] ? stage[k][(e - (1 << k) + MERGE_DEPTH) % MERGE_DEPTH] : stage[k][e];
    end
  end

  assign rotated = stage[5];

  always_comb begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      write_enable[e] = (5'(e - int'(write_pointer)) < push_lanes);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      if (write_enable[e]) begin
        entry[e] <= rotated[e];
      end
    end
  end

  // pointers
  assign pop = fill_nonzero && (!head_valid || head_ready);
  assign fill_nonzero = (fill != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      fill <= 6'd0;
    end else begin
      write_pointer <= write_pointer + push_lanes;
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        fill <= fill_plain - 6'd1;
      end else begin
        fill <= fill_plain;
      end
    end
  end

  // head; a pair of two equal labels joins nothing and is dropped here, with
  // its credit returned as for any other pop
  logic [21:0] popped;

  assign popped = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (!head_valid || head_ready) begin
      head_valid <= fill_nonzero && (popped[10:0] != popped[21:11]);
    end
    if (pop) begin
      head_from <= popped[10:0];
      head_to <= popped[21:11];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 5'd0;
    end else begin
      credit_return <= {4'd0, pop};
    end
  end

  assign empty = !fill_nonzero && !head_valid;

endmodule
