module ccl_bist
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // request from the ring, asynchronous
  input  logic request,

  // core state
  input  logic front_idle,
  input  logic back_idle,
  input  logic plane_active,
  input  logic table_ready,
  output logic hold,
  output logic table_init,

  // collars, through the register stages
  output bist_op_t table_op,
  output bist_op_t line_op,
  input  logic [NUM_TABLE_BANKS-1:0] table_fail,
  input  logic [NUM_LINE_RAMS-1:0] line_fail,

  // status
  output logic taken,
  output logic pending,
  output logic running,
  output logic done,
  output logic failed,
  output logic [NUM_TABLE_BANKS+NUM_LINE_RAMS-1:0] pass
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    CLEAR,
    MARCH,
    DRAIN,
    RELEASE,
    INIT,
    SWEEP
  } state_t;

  localparam int SETTLE_CYCLES = 7;

  state_t state;
  logic request_sync;
  logic [2:0] hold_time;
  logic [1:0] idle_time;
  logic [1:0] drain_time;
  logic sweep_started;
  logic grant;

  ccl_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // march sequencers
  logic march_start;
  logic table_busy;
  logic table_ce;
  logic table_we;
  logic table_data;
  logic table_check;
  logic [7:0] table_addr;
  logic line_busy;
  logic line_ce;
  logic line_we;
  logic line_data;
  logic line_check;
  logic [5:0] line_addr;

  assign march_start = state == CLEAR;

  ccl_march #(.ADDRESS_WIDTH(8)) u_table_march (
    .clk(clk),
    .reset(reset),
    .start(march_start),
    .busy(table_busy),
    .ce(table_ce),
    .we(table_we),
    .data(table_data),
    .check(table_check),
    .addr(table_addr)
  );

  ccl_march #(.ADDRESS_WIDTH(6)) u_line_march (
    .clk(clk),
    .reset(reset),
    .start(march_start),
    .busy(line_busy),
    .ce(line_ce),
    .we(line_we),
    .data(line_data),
    .check(line_check),
    .addr(line_addr)
  );

  // grant once hold has settled and both halves stay idle
  assign grant = state == WAIT && hold_time == 3'(SETTLE_CYCLES) && idle_time == 2'd3 && table_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      taken <= 1'b0;
      hold <= 1'b0;
      table_init <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      pass <= '0;
    end else begin
      table_init <= 1'b0;

      // request handshake, acknowledged through the status word
      if (!request_sync)
        taken <= 1'b0;
      else if (state == IDLE && !taken)
        taken <= 1'b1;

      case (state)
        IDLE: begin
          hold <= 1'b0;
          if (request_sync && !taken) begin
            state <= WAIT;
            done <= 1'b0;
            failed <= 1'b0;
            pass <= '0;
          end
        end
        // hold follows the plane while waiting, so a plane already started can finish
        WAIT: begin
          hold <= !plane_active;
          if (grant)
            state <= CLEAR;
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          drain_time <= '0;
          if (!table_busy && !line_busy)
            state <= DRAIN;
        end
        // four cycles with the collars still enabled, then four to hand the macros back
        DRAIN: begin
          drain_time <= drain_time + 2'd1;
          if (drain_time == 2'd3)
            state <= RELEASE;
        end
        RELEASE: begin
          drain_time <= drain_time + 2'd1;
          if (drain_time == 2'd3) begin
            state <= INIT;
            pass <= ~{line_fail, table_fail};
            failed <= |{line_fail, table_fail};
            table_init <= 1'b1;
          end
        end
        INIT: begin
          sweep_started <= 1'b0;
          state <= SWEEP;
        end
        SWEEP: begin
          if (!table_ready)
            sweep_started <= 1'b1;
          if (sweep_started && table_ready) begin
            state <= IDLE;
            done <= 1'b1;
            hold <= 1'b0;
          end
        end
      endcase
    end
  end

  assign pending = state == WAIT;
  assign running = state != IDLE && state != WAIT;

  always_ff @(posedge clk) begin
    if (!hold || state != WAIT)
      hold_time <= '0;
    else if (hold_time != 3'(SETTLE_CYCLES))
      hold_time <= hold_time + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!(front_idle && back_idle))
      idle_time <= '0;
    else if (idle_time != 2'd3)
      idle_time <= idle_time + 2'd1;
  end

  // operations to the collars, only the enables need a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      table_op.enable <= 1'b0;
      line_op.enable <= 1'b0;
    end else begin
      table_op.enable <= state == CLEAR || state == MARCH || state == DRAIN;
      line_op.enable <= state == CLEAR || state == MARCH || state == DRAIN;
    end
    table_op.clear <= state == CLEAR;
    table_op.test <= 1'b0;
    table_op.ce <= table_ce;
    table_op.we <= table_we;
    table_op.addr <= table_addr;
    table_op.data <= table_data;
    table_op.check <= table_check;
    line_op.clear <= state == CLEAR;
    line_op.test <= 1'b0;
    line_op.ce <= line_ce;
    line_op.we <= line_we;
    line_op.addr <= {2'b00, line_addr};
    line_op.data <= line_data;
    line_op.check <= line_check;
  end

endmodule
