module ccl_ring_node (
  input  logic ring_clk,
  input  logic ring_reset,

  // ring links
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,

  // geometry crossing
  input  logic geometry_ready,
  input  logic geometry_busy,
  input  logic geometry_complete,
  input  logic geometry_wanted,
  input  logic [4:0] geometry_held_width,
  input  logic [10:0] geometry_held_height,
  output logic geometry_load,
  output logic [4:0] geometry_width,
  output logic [10:0] geometry_height,

  // memory test request
  output logic bist_request,

  // status copy
  input  logic core_ready,
  input  logic plane_active,
  input  logic [3:0] last_errors,
  input  logic last_overflow,
  input  logic [11:0] last_objects,
  input  logic [15:0] planes,
  input  logic [7:0] overflow_planes,
  input  logic [7:0] error_planes,
  input  logic bist_taken,
  input  logic bist_pending,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_failed,
  input  logic [7:0] bist_pass_table,
  input  logic [5:0] bist_pass_line
);

  localparam logic [7:0] ID_VALUE = 8'hCC;
  localparam logic [7:0] REVISION_VALUE = 8'h01;
  localparam logic [4:0] DEFAULT_WIDTH = 5'd30;
  localparam logic [10:0] DEFAULT_HEIGHT = 11'd1080;

  // input buffer, two bytes
  logic [7:0] buffer [2];
  logic [1:0] count;
  logic [1:0] count_next;
  logic in_ready;
  logic out_valid;
  logic push;
  logic pop;

  assign ring_in_ready = in_ready & ~ring_reset;
  assign push = ring_in_valid & ring_in_ready;
  assign pop = count != 2'd0 && (!out_valid || ring_out_ready);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      buffer[0] <= buffer[1];
    end
    if (push) begin
      if (count == 2'd0 || (count == 2'd1 && pop))
        buffer[0] <= ring_in_data;
      else
        buffer[1] <= ring_in_data;
    end
  end

  // frame position and header
  logic [7:0] head;
  logic [1:0] position;
  logic execute;
  logic read;
  logic [7:0] address;
  logic header_execute;
  logic [7:0] header_out;

  assign head = buffer[0];
  assign header_execute = !head[6] && head[5:0] == 6'd0;

  always_comb begin
    if (head[6])
      header_out = head;
    else if (header_execute)
      header_out = head | 8'h40;
    else
      header_out = {head[7:6], head[5:0] - 6'd1};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      position <= '0;
    else if (pop)
      position <= position == 2'd2 ? 2'd0 : position + 2'd1;
  end

  always_ff @(posedge ring_clk) begin
    if (pop && position == 2'd0) begin
      execute <= header_execute;
      read <= head[7];
    end
    if (pop && position == 2'd1)
      address <= head;
  end

  logic write;

  assign write = pop && position == 2'd2 && execute && !read;

  // geometry registers
  logic [4:0] shadow_width;
  logic [10:0] shadow_height;
  logic [4:0] commit_width;
  logic [10:0] commit_height;
  logic commit_queued;
  logic rejected;
  logic resend;
  logic [4:0] active_width;
  logic [10:0] active_height;
  logic shadow_valid;
  logic commit;

  assign commit = write && address == 8'h05 && head[0];

  assign shadow_valid = shadow_width != 5'd0 && shadow_width <= 5'd30 &&
                        shadow_height != 11'd0 && shadow_height <= 11'd1080;

  // a commit goes first, and it also answers a request from the core
  assign geometry_load = geometry_ready && (commit_queued || resend || geometry_wanted);
  assign geometry_width = commit_queued ? commit_width : active_width;
  assign geometry_height = commit_queued ? commit_height : active_height;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow_width <= DEFAULT_WIDTH;
      shadow_height <= DEFAULT_HEIGHT;
      commit_queued <= 1'b0;
      rejected <= 1'b0;
      resend <= 1'b1;
      active_width <= DEFAULT_WIDTH;
      active_height <= DEFAULT_HEIGHT;
    end else begin
      if (geometry_load) begin
        commit_queued <= 1'b0;
        resend <= 1'b0;
      end
      if (geometry_complete) begin
        active_width <= geometry_held_width;
        active_height <= geometry_held_height;
      end
      if (write && address == 8'h02)
        shadow_width <= head[4:0];
      if (write && address == 8'h03)
        shadow_height[7:0] <= head;
      if (write && address == 8'h04)
        shadow_height[10:8] <= head[2:0];
      if (commit)
        rejected <= !shadow_valid;
      if (commit && shadow_valid)
        commit_queued <= 1'b1;
    end
  end

  // word taken at the commit, sent once the crossing is free
  always_ff @(posedge ring_clk) begin
    if (commit && shadow_valid) begin
      commit_width <= shadow_width;
      commit_height <= shadow_height;
    end
  end

  // memory test request, handed over once the core reports it taken
  logic bist_queued;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      bist_queued <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      if (bist_request && bist_taken)
        bist_request <= 1'b0;
      else if (bist_queued && !bist_taken) begin
        bist_request <= 1'b1;
        bist_queued <= 1'b0;
      end
      if (write && address == 8'h10 && head[0])
        bist_queued <= 1'b1;
    end
  end

  // register read
  logic [7:0] read_value;
  logic bist_asked;

  // the copy may still show the last run as done until the core takes the request
  assign bist_asked = bist_queued | bist_request;

  always_comb begin
    case (address)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = REVISION_VALUE;
      8'h02: read_value = {3'b000, shadow_width};
      8'h03: read_value = shadow_height[7:0];
      8'h04: read_value = {5'b00000, shadow_height[10:8]};
      8'h05: read_value = {6'b000000, rejected, commit_queued | geometry_busy};
      8'h06: read_value = {3'b000, active_width};
      8'h07: read_value = active_height[7:0];
      8'h08: read_value = {5'b00000, active_height[10:8]};
      8'h10: read_value = {4'b0000, bist_failed & ~bist_asked, bist_done & ~bist_asked, bist_running,
                           bist_asked | bist_pending};
      8'h11: read_value = bist_pass_table;
      8'h12: read_value = {2'b00, bist_pass_line};
      8'h18: read_value = {6'b000000, plane_active, core_ready};
      8'h19: read_value = {3'b000, last_overflow, last_errors};
      8'h1A: read_value = last_objects[7:0];
      8'h1B: read_value = {4'b0000, last_objects[11:8]};
      8'h1C: read_value = planes[7:0];
      8'h1D: read_value = planes[15:8];
      8'h1E: read_value = overflow_planes;
      8'h1F: read_value = error_planes;
      default: read_value = 8'h00;
    endcase
  end

  // output register
  logic [7:0] forward;

  always_comb begin
    if (position == 2'd0)
      forward = header_out;
    else if (position == 2'd2 && execute && read)
      forward = read_value;
    else
      forward = head;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      out_valid <= 1'b0;
    else if (pop)
      out_valid <= 1'b1;
    else if (ring_out_ready)
      out_valid <= 1'b0;
  end

  // both link handshakes fall as soon as the reset is asserted
  assign ring_out_valid = out_valid & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (pop)
      ring_out_data <= forward;
  end

endmodule
