`timescale 1ps/1ps

module ccl_xprop_tb;

  // half periods in ps (891 MHz core, 200 MHz ring)
  localparam int CORE_HALF_PERIOD = 561;
  localparam int RING_HALF_PERIOD = 2500;

  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int TAIL_CORE_CYCLES = 200;
  localparam int POLL_LIMIT = 40;
  localparam int TIMEOUT_CORE_CYCLES = 5000;
  localparam int MESSAGE_LIMIT = 10;

  // register map
  localparam logic [7:0] REG_WIDTH = 8'h02;
  localparam logic [7:0] REG_HEIGHT_LOW = 8'h03;
  localparam logic [7:0] REG_HEIGHT_HIGH = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_ACTIVE_WIDTH = 8'h06;
  localparam logic [7:0] REG_ACTIVE_HEIGHT_LOW = 8'h07;

  // test plane, one beat wide and two lines high
  localparam logic [4:0] PLANE_WIDTH = 5'd1;
  localparam logic [10:0] PLANE_HEIGHT = 11'd2;
  localparam logic [63:0] PLANE_LINE = 64'h0000_0000_0000_000F;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] s_mask_tdata = '0;
  logic s_mask_tvalid = 1'b0;
  logic s_mask_tready;
  logic s_mask_tuser = 1'b0;
  logic s_mask_tlast = 1'b0;
  logic [127:0] m_desc_tdata;
  logic m_desc_tvalid;
  logic m_desc_tready = 1'b1;
  logic m_desc_tlast;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ccl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_mask_tdata(s_mask_tdata),
    .s_mask_tvalid(s_mask_tvalid),
    .s_mask_tready(s_mask_tready),
    .s_mask_tuser(s_mask_tuser),
    .s_mask_tlast(s_mask_tlast),
    .m_desc_tdata(m_desc_tdata),
    .m_desc_tvalid(m_desc_tvalid),
    .m_desc_tready(m_desc_tready),
    .m_desc_tlast(m_desc_tlast),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #CORE_HALF_PERIOD clk = ~clk;
  always #RING_HALF_PERIOD ring_clk = ~ring_clk;

  // violations, counted per output check and in total
  localparam int CHECKS = 7;

  function automatic string check_name(input int check);
    case (check)
      0: return "s_mask_tready unknown";
      1: return "m_desc_tvalid unknown";
      2: return "m_desc_tlast unknown";
      3: return "m_desc_tdata unknown while valid";
      4: return "ring_in_ready unknown";
      5: return "ring_out_valid unknown";
      default: return "ring_out_data unknown while valid";
    endcase
  endfunction

  int violations = 0;
  int check_count [CHECKS];
  longint check_first [CHECKS];
  string step = "reset";

  initial
    for (int check = 0; check < CHECKS; check++)
      check_count[check] = 0;

  task automatic violation(input string message);
    violations++;
    if (violations <= MESSAGE_LIMIT)
      $display("xprop: %0t ps: %s", $time, message);
  endtask

  task automatic output_violation(input int check, input string value);
    if (check_count[check] == 0)
      check_first[check] = $time;
    check_count[check]++;
    violation({check_name(check), ", ", value});
  endtask

  // Outputs are sampled and inputs driven at the falling edge, so the bench
  // sees the same values as the design at the next rising edge for RTL and
  // for a zero-delay netlist alike.
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;

  always @(negedge clk) begin
    core_cycles++;
    if (core_checking) begin
      if ($isunknown(s_mask_tready))
        output_violation(0, $sformatf("%b", s_mask_tready));
      if ($isunknown(m_desc_tvalid))
        output_violation(1, $sformatf("%b", m_desc_tvalid));
      if ($isunknown(m_desc_tlast))
        output_violation(2, $sformatf("%b", m_desc_tlast));
      if (m_desc_tvalid === 1'b1 && $isunknown(m_desc_tdata))
        output_violation(3, $sformatf("%h", m_desc_tdata));
    end
  end

  always @(negedge ring_clk) begin
    ring_cycles++;
    if (ring_checking) begin
      if ($isunknown(ring_in_ready))
        output_violation(4, $sformatf("%b", ring_in_ready));
      if ($isunknown(ring_out_valid))
        output_violation(5, $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        output_violation(6, $sformatf("%h", ring_out_data));
    end
  end

  // descriptor port
  int descriptors = 0;
  int end_records = 0;
  logic [127:0] descriptor_record;
  logic [127:0] end_record;

  always @(negedge clk) begin
    if (m_desc_tvalid === 1'b1 && m_desc_tready) begin
      if (m_desc_tlast === 1'b1) begin
        end_records++;
        end_record = m_desc_tdata;
      end else begin
        if (end_records != 0)
          violation("descriptor after the end-of-plane record");
        descriptors++;
        descriptor_record = m_desc_tdata;
      end
    end
  end

  // ring output, three bytes per returned frame
  logic [7:0] returned [0:2];
  int returned_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (returned_count < 3)
        returned[returned_count] = ring_out_data;
      returned_count++;
    end
  end

  // ring frames
  task automatic ring_send_byte(input logic [7:0] value);
    ring_in_data = value;
    ring_in_valid = 1'b1;
    while (ring_in_ready !== 1'b1)
      @(negedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] answer);
    returned_count = 0;
    ring_send_byte(header);
    ring_send_byte(address);
    ring_send_byte(data);
    while (returned_count < 3)
      @(negedge ring_clk);
    if (returned_count != 3 || returned[0] !== (header | 8'h40) || returned[1] !== address)
      violation($sformatf("ring frame %h %h %h came back as %h %h %h", header, address, data,
                          returned[0], returned[1], returned[2]));
    answer = returned[2];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] answer;
    ring_frame(8'h00, address, data, answer);
  endtask

  task automatic ring_poll(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] answer;
    int polls;
    polls = 0;
    do begin
      ring_frame(8'h80, address, 8'h00, answer);
      polls++;
    end while (answer !== value && polls < POLL_LIMIT);
    if (answer !== value)
      violation($sformatf("register %h reads %h, not %h", address, answer, value));
  endtask

  // mask beats
  task automatic send_beat(input logic [63:0] data, input logic user, input logic last);
    s_mask_tdata = data;
    s_mask_tuser = user;
    s_mask_tlast = last;
    s_mask_tvalid = 1'b1;
    while (s_mask_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    s_mask_tvalid = 1'b0;
    s_mask_tuser = 1'b0;
    s_mask_tlast = 1'b0;
    s_mask_tdata = '0;
  endtask

  // Checks start a few cycles into the reset, so an output that is unknown
  // while its domain is held in reset fails as well.
  initial begin
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    ring_checking = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk);
    core_checking = 1'b1;
  end

  // release
  initial begin
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  // watchdog
  initial begin
    repeat (TIMEOUT_CORE_CYCLES) @(negedge clk);
    violation($sformatf("time-out during %s", step));
    report_result;
  end

  // sequence
  initial begin
    wait (rst_n && ring_rst_n);
    step = "idle after reset";
    repeat (IDLE_CORE_CYCLES) @(negedge clk);
    if (s_mask_tready !== 1'b1)
      violation($sformatf("s_mask_tready is %b after %0d idle cycles", s_mask_tready, IDLE_CORE_CYCLES));

    step = "configuration";
    @(negedge ring_clk);
    ring_write(REG_WIDTH, {3'b000, PLANE_WIDTH});
    ring_write(REG_HEIGHT_LOW, PLANE_HEIGHT[7:0]);
    ring_write(REG_HEIGHT_HIGH, {5'b00000, PLANE_HEIGHT[10:8]});
    ring_write(REG_COMMIT, 8'h01);
    ring_poll(REG_ACTIVE_WIDTH, {3'b000, PLANE_WIDTH});
    ring_poll(REG_ACTIVE_HEIGHT_LOW, PLANE_HEIGHT[7:0]);

    step = "plane";
    @(negedge clk);
    send_beat(PLANE_LINE, 1'b1, 1'b1);
    send_beat(PLANE_LINE, 1'b0, 1'b1);

    step = "descriptor output";
    while (end_records == 0)
      @(negedge clk);

    step = "tail";
    repeat (TAIL_CORE_CYCLES) @(negedge clk);
    report_result;
  end

  task automatic report_result;
    if (descriptors != 1)
      violation($sformatf("%0d descriptors instead of 1", descriptors));
    if (end_records != 1)
      violation($sformatf("%0d end-of-plane records instead of 1", end_records));
    if (descriptors > 0)
      $display("xprop: descriptor label %0d pixels %0d x %0d..%0d y %0d..%0d plane %0d",
               descriptor_record[10:0], descriptor_record[36:16], descriptor_record[58:48],
               descriptor_record[74:64], descriptor_record[90:80], descriptor_record[106:96],
               descriptor_record[119:112]);
    if (end_records > 0)
      $display("xprop: end of plane objects %0d labels %0d overflow %0d errors %b plane %0d",
               end_record[11:0], end_record[27:16], end_record[32], end_record[36:33],
               end_record[119:112]);
    for (int check = 0; check < CHECKS; check++)
      if (check_count[check] != 0)
        $display("xprop: %s in %0d cycles, first at %0d ps", check_name(check), check_count[check],
                 check_first[check]);
    $display("xprop: %0d core and %0d ring cycles, %0d violations", core_cycles, ring_cycles, violations);
    if (violations == 0)
      $display("XPROP_RESULT PASS");
    else
      $display("XPROP_RESULT FAIL");
    $finish;
  endtask

endmodule
