module ccl_march #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic start,
  output logic busy,
  output logic ce,
  output logic we,
  output logic data,
  output logic check,
  output logic [ADDRESS_WIDTH-1:0] addr
);

  localparam logic [ADDRESS_WIDTH-1:0] LAST = {ADDRESS_WIDTH{1'b1}};

  // elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic phase;

  logic descending;
  logic paired;
  logic step_address;
  logic element_end;

  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != 3'd5;
  assign step_address = !paired || phase;
  assign element_end = step_address && addr == (descending ? '0 : LAST);

  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (busy && element_end && element == 3'd5)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element <= '0;
      phase <= 1'b0;
      addr <= '0;
    end else if (busy) begin
      phase <= paired && !phase;
      if (element_end) begin
        element <= element + 3'd1;
        addr <= (element == 3'd2 || element == 3'd3) ? LAST : '0;
      end else if (step_address) begin
        addr <= descending ? addr - 1'b1 : addr + 1'b1;
      end
    end
  end

  // operation of the current step
  always_comb begin
    ce = busy;
    we = 1'b0;
    data = 1'b0;
    check = 1'b0;
    case (element)
      3'd0: begin
        we = 1'b1;
      end
      3'd1, 3'd3: begin
        we = phase;
        data = phase;
        check = !phase;
      end
      3'd2, 3'd4: begin
        we = phase;
        data = !phase;
        check = !phase;
      end
      default: begin
        check = 1'b1;
      end
    endcase
  end

endmodule
