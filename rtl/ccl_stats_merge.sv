module ccl_stats_merge #(
  parameter int OPERANDS = 2
) (
  input  logic [64:0] first,
  input  logic [64:0] second,
  input  logic [64:0] third,
  output logic [64:0] sum
);

  // the adder and the compares sit between the table's read data and write data, so both
  // are written as parallel-prefix trees
  function automatic logic [20:0] count_sum(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] generate_bits;
    logic [20:0] propagate_bits;
    logic [20:0] carry_generate;
    logic [20:0] carry_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    for (int distance = 1; distance < 21; distance = distance * 2) begin
      for (int i = 20; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    return propagate_bits ^ {carry_generate[19:0], 1'b0};
  endfunction

  // a < b from a tree of (less, equal) pairs, most significant half first
  function automatic logic coordinate_less(input logic [10:0] a, input logic [10:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i < 11; i++) begin
      less[i] = !a[i] && b[i];
      equal[i] = (a[i] == b[i]);
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i + width < 16; i += 2 * width) begin
        less[i] = less[i + width] | (equal[i + width] & less[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return less[0];
  endfunction

  function automatic logic [10:0] smallest(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    logic b_below_a;
    logic c_below_a;
    logic c_below_b;
    b_below_a = coordinate_less(b, a);
    c_below_a = coordinate_less(c, a);
    c_below_b = coordinate_less(c, b);
    if (!b_below_a && !c_below_a) begin
      return a;
    end else if (b_below_a && !c_below_b) begin
      return b;
    end
    return c;
  endfunction

  function automatic logic [10:0] largest(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    logic a_below_b;
    logic a_below_c;
    logic b_below_c;
    a_below_b = coordinate_less(a, b);
    a_below_c = coordinate_less(a, c);
    b_below_c = coordinate_less(b, c);
    if (!a_below_b && !a_below_c) begin
      return a;
    end else if (a_below_b && !b_below_c) begin
      return b;
    end
    return c;
  endfunction

  if (OPERANDS == 3) begin : g_three

    // three counts reduce to two by a carry-save stage
    logic [20:0] save_sum;
    logic [19:0] save_carry;

    assign save_sum = first[20:0] ^ second[20:0] ^ third[20:0];
    assign save_carry = (first[19:0] & second[19:0]) | (first[19:0] & third[19:0]) | (second[19:0] & third[19:0]);

    assign sum[20:0] = count_sum(save_sum, {save_carry, 1'b0});
    assign sum[31:21] = smallest(first[31:21], second[31:21], third[31:21]);
    assign sum[42:32] = largest(first[42:32], second[42:32], third[42:32]);
    assign sum[53:43] = smallest(first[53:43], second[53:43], third[53:43]);
    assign sum[64:54] = largest(first[64:54], second[64:54], third[64:54]);

  end else begin : g_two

    assign sum[20:0] = count_sum(first[20:0], second[20:0]);
    assign sum[31:21] = coordinate_less(second[31:21], first[31:21]) ? second[31:21] : first[31:21];
    assign sum[42:32] = coordinate_less(first[42:32], second[42:32]) ? second[42:32] : first[42:32];
    assign sum[53:43] = coordinate_less(second[53:43], first[53:43]) ? second[53:43] : first[53:43];
    assign sum[64:54] = coordinate_less(first[64:54], second[64:54]) ? second[64:54] : first[64:54];

  end

endmodule
