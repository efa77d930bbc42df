module ccl_config_link (
  // ring side
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic load,
  input  logic [4:0] load_width,
  input  logic [10:0] load_height,
  output logic ready,
  output logic busy,
  output logic complete,
  output logic wanted,
  output logic [4:0] held_width,
  output logic [10:0] held_height,

  // core side
  input  logic clk,
  input  logic reset,
  output logic [4:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic configured
);

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic configuration_request;

  // ring side: held word and request
  ccl_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  ccl_sync u_wanted_sync (
    .clk(ring_clk),
    .d(configuration_request),
    .q(wanted)
  );

  assign ready = !request && !acknowledge_sync;
  assign busy = request;
  assign complete = request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      request <= 1'b0;
    else if (load && ready)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;
  end

  // no reset: the word changes only while request and acknowledge are both low
  always_ff @(posedge ring_clk) begin
    if (load && ready) begin
      held_width <= load_width;
      held_height <= load_height;
    end
  end

  // core side: capture, acknowledge and request after reset
  ccl_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  logic capture;

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      configuration_request <= 1'b1;
      configured <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (capture) begin
        configuration_request <= 1'b0;
        configured <= 1'b1;
      end
    end
  end

  // no reset: nothing reads the geometry before the first capture
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_width <= held_width;
      cfg_height <= held_height;
    end
  end

endmodule
