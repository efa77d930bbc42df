module ccl_status_link #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // core side
  input  logic clk,
  input  logic reset,
  input  logic [WIDTH-1:0] status,

  // ring side
  input  logic ring_clk,
  input  logic ring_reset,
  output logic [WIDTH-1:0] ring_status
);

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic [4:0] core_settle;

  // core side: refresh the held word whenever the last one has been taken
  ccl_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // after a core reset, wait until the ring has seen the request fall (31 core cycles outlast three ring cycles)
  always_ff @(posedge clk) begin
    if (reset)
      core_settle <= '0;
    else if (core_settle != 5'd31)
      core_settle <= core_settle + 5'd1;
  end

  logic load;

  assign load = core_settle == 5'd31 && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else if (load)
      request <= 1'b1;
    else if (request && acknowledge_sync)
      request <= 1'b0;
  end

  // no reset: the word changes only while request and acknowledge are both low
  always_ff @(posedge clk) begin
    if (load)
      held <= status;
  end

  // ring side: copy and acknowledge
  ccl_sync u_request_sync (
    .clk(ring_clk),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      acknowledge <= 1'b0;
      ring_status <= RESET_VALUE;
    end else begin
      acknowledge <= request_sync;
      if (request_sync && !acknowledge)
        ring_status <= held;
    end
  end

endmodule
