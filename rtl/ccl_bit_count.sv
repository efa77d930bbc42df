module ccl_bit_count #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = 6,
  parameter int LEVELS = 6
) (
  input  logic [WIDTH-1:0] bits,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int SIZE = 1 << LEVELS;

  // adder tree, one level per doubling
  logic [LEVELS:0][SIZE-1:0][COUNT_WIDTH-1:0] partial;

  always_comb begin
    partial = '0;
    for (int i = 0; i < WIDTH; i++)
      partial[0][i] = COUNT_WIDTH'(bits[i]);
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (SIZE >> level); i++)
        partial[level][i] = partial[level-1][2*i] + partial[level-1][2*i+1];
    end
  end

  assign count = partial[LEVELS][0];

endmodule
