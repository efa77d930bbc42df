module ccl_tb;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REVISION = 8'h01;
  localparam logic [7:0] REG_WIDTH = 8'h02;
  localparam logic [7:0] REG_HEIGHT_LOW = 8'h03;
  localparam logic [7:0] REG_HEIGHT_HIGH = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h05;
  localparam logic [7:0] REG_ACTIVE_WIDTH = 8'h06;
  localparam logic [7:0] REG_ACTIVE_HEIGHT_LOW = 8'h07;
  localparam logic [7:0] REG_ACTIVE_HEIGHT_HIGH = 8'h08;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h10;
  localparam logic [7:0] REG_BIST_PASS_TABLE = 8'h11;
  localparam logic [7:0] REG_BIST_PASS_LINE = 8'h12;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_LAST_FLAGS = 8'h19;
  localparam logic [7:0] REG_LAST_OBJECTS_LOW = 8'h1A;
  localparam logic [7:0] REG_LAST_OBJECTS_HIGH = 8'h1B;
  localparam logic [7:0] REG_PLANES_LOW = 8'h1C;
  localparam logic [7:0] REG_PLANES_HIGH = 8'h1D;
  localparam logic [7:0] REG_OVERFLOW_PLANES = 8'h1E;
  localparam logic [7:0] REG_ERROR_PLANES = 8'h1F;

  localparam int DEFAULT_WIDTH = 30;
  localparam int DEFAULT_HEIGHT = 1080;
  localparam int INIT_SWEEP_CYCLES = 256;
  localparam int BIST_CYCLE_LIMIT = 4000;
  // March C- on the table banks (2,560 cycles) and the table initialisation after it (256 cycles)
  localparam int BIST_CYCLE_MINIMUM = 2816;
  // an idle core holds s_mask_tready low for seven cycles before the grant and 2,829 from the grant to done
  localparam int BIST_READY_LOW_CYCLES = 7 + 2829;
  localparam int RESOLVE_CYCLE_LIMIT = 4800;
  // resolve at one cycle per label, after the folds queued at the last beat (a full fold FIFO of 32 and
  // about eight words in flight of up to 16 folds each) and the start and end of the walk
  localparam int RESOLVE_LABEL_MARGIN = 192;

  localparam int BEAT_CAPACITY = 262144;
  localparam int RECORD_CAPACITY = 32768;

  // dut ports
  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic [63:0] s_mask_tdata = '0;
  logic s_mask_tvalid = 0;
  logic s_mask_tready;
  logic s_mask_tuser = 0;
  logic s_mask_tlast = 0;
  logic [127:0] m_desc_tdata;
  logic m_desc_tvalid;
  logic m_desc_tready = 0;
  logic m_desc_tlast;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  logic ring_in_ready;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_ready = 0;
  logic test_mode = 0;
  logic scan_en = 0;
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

  // run settings
  string test_name = "directed";
  int seed = 1;
  real period_ns = 1.122;
  real ring_period_ns = 5.0;
  real ring_phase_ns = 1.37;

  // clocks
  // inputs change on falling edges and outputs are sampled on rising edges, because a change made on the
  // rising edge can race the design's own flops in this simulator. the fall times tell a driver that it
  // already stands on a falling edge.
  realtime clk_fall_time = -1.0;
  realtime ring_fall_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.122;
    forever begin
      #(period_ns * 0.5ns);
      if (clk) clk_fall_time = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 5.0;
    ring_phase_ns = 0.37 + 0.61 * (seed % 7);
    #(ring_phase_ns * 1ns);
    forever begin
      #(ring_period_ns * 0.5ns);
      if (ring_clk) ring_fall_time = $realtime;
      ring_clk = ~ring_clk;
    end
  end

  // random streams
  int unsigned mask_random = 1;
  int unsigned desc_random = 2;
  int unsigned ring_random = 3;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // traffic knobs
  int gap_percent = 0;
  int gap_max = 4;
  int desc_ready_percent = 100;
  int desc_stall_percent = 0;
  int desc_stall_max = 0;
  int ring_ready_percent = 100;

  // case data
  logic [65:0] beat_memory [0:BEAT_CAPACITY-1];
  logic [128:0] expect_memory [0:RECORD_CAPACITY-1];
  logic [31:0] meta_memory [0:7];
  string case_name = "";
  int case_beats = 0;
  int case_records = 0;
  int case_width = 0;
  int case_height = 0;

  // expectation
  localparam int POLICY_CHECK = 0;
  localparam int POLICY_DISCARD = 1;
  int record_policy = POLICY_CHECK;
  int expect_count = 0;
  int expect_index = 0;
  int expect_offset = 0;
  logic capture_records = 0;
  logic [128:0] records_captured [$];

  // core side tracking, counted since the last core reset
  longint cycle = 0;
  int beats_accepted = 0;
  int beats_taken = 0;
  int planes_started = 0;
  int records_accepted = 0;
  int records_compared = 0;
  int eop_total = 0;
  int overflow_total = 0;
  int error_total = 0;
  int last_objects = 0;
  logic [4:0] last_flags = '0;
  int plane_lines = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = 0;
  longint last_eop_cycle = 0;
  longint plane_end_cycles [$];
  longint plane_stream_cycles [$];
  longint plane_start_cycle = 0;
  int committed_height = DEFAULT_HEIGHT;
  int report_resolve = 0;
  longint plane_total_cycles [$];
  logic resolve_per_label = 0;
  logic send_abort = 0;

  // core monitor state
  // at power-on the reset synchronizers start unknown, so the reset checks wait for a few edges
  localparam int POWER_ON_EDGES = 4;
  logic core_power_on = 1;
  logic first_beat_pending = 0;
  int core_reset_edges = 0;
  logic core_reset_at_edge = 1;
  int cycles_since_release = 0;
  logic desc_stalled = 0;
  logic [128:0] desc_held = '0;
  longint ready_low_start = -1;
  longint ready_low_cycles = 0;

  // transfers at the stream ports, counted in reset too
  int port_beats = 0;
  int port_records = 0;

  // transfers in the first cycle after a reset ends, counted for each link
  logic first_record_pending = 0;
  logic stream_first_pending = 0;
  logic ring_first_pending = 0;
  logic first_out_pending = 0;
  int beats_after_core = 0;
  int records_after_core = 0;
  int ring_in_after_core = 0;
  int ring_out_after_core = 0;
  int beats_after_ring = 0;
  int records_after_ring = 0;
  int ring_in_after_ring = 0;
  int ring_out_after_ring = 0;

  // ring side tracking
  logic ring_power_on = 1;
  logic first_byte_pending = 0;
  int ring_reset_edges = 0;
  longint ring_cycle = 0;
  int ring_bytes_sent = 0;
  longint ring_byte_cycle = 0;
  longint ring_frame_cycle = 0;
  logic [23:0] ring_frames [$];
  logic [23:0] ring_partial = '0;
  int ring_partial_count = 0;
  logic ring_reset_at_edge = 1;
  logic ring_out_stalled = 0;
  logic [7:0] ring_out_held = '0;

  // failure reporting
  int error_count = 0;
  string first_error = "";

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endtask

  function automatic string describe(input logic [128:0] record);
    if (record[128])
      return $sformatf("end of plane %0d: objects %0d labels %0d overflow %0d flags %b zero fields %0s",
        record[119:112], record[11:0], record[27:16], record[32], record[36:33],
        ({record[126:120], record[111:37], record[31:28], record[15:12]} == 0 && record[127]) ? "ok" : "bad");
    return $sformatf("descriptor plane %0d: label %0d count %0d x %0d..%0d y %0d..%0d zero fields %0s",
      record[119:112], record[10:0], record[36:16], record[58:48], record[74:64], record[90:80], record[106:96],
      ({record[127:120], record[111:107], record[95:91], record[79:75], record[63:59], record[47:37],
        record[15:11]} == 0) ? "ok" : "bad");
  endfunction

  task automatic record_accepted(input logic [128:0] record);
    logic [128:0] expected;
    records_accepted++;
    if (record[128]) begin
      eop_total++;
      last_objects = record[11:0];
      last_flags = {record[32], record[36:33]};
      if (record[32] && overflow_total < 255) overflow_total++;
      if (record[36:33] != 0 && error_total < 255) error_total++;
      last_eop_cycle = cycle;
      if (report_resolve != 0) begin
        if (plane_end_cycles.size() == 0)
          fail($sformatf("end-of-plane record at cycle %0d with no completed plane", cycle));
        else begin
          $display("resolve cycles %0d (plane %0d, labels %0d, objects %0d, %0d cycles from its first beat to its last)",
            cycle - plane_end_cycles[0], record[119:112], record[27:16], record[11:0], plane_stream_cycles[0]);
          plane_total_cycles.push_back(cycle - plane_end_cycles[0] + plane_stream_cycles[0]);
          if (cycle - plane_end_cycles[0] > RESOLVE_CYCLE_LIMIT)
            fail($sformatf("plane %0d took %0d cycles from its last beat to its end-of-plane record, limit %0d",
              record[119:112], cycle - plane_end_cycles[0], RESOLVE_CYCLE_LIMIT));
          if (resolve_per_label && cycle - plane_end_cycles[0] > record[27:16] + RESOLVE_LABEL_MARGIN)
            fail($sformatf("plane %0d resolved %0d labels in %0d cycles, limit %0d", record[119:112],
              record[27:16], cycle - plane_end_cycles[0], record[27:16] + RESOLVE_LABEL_MARGIN));
        end
      end
      if (plane_end_cycles.size() != 0) begin
        void'(plane_end_cycles.pop_front());
        void'(plane_stream_cycles.pop_front());
      end
    end
    if (capture_records) records_captured.push_back(record);
    if (record_policy == POLICY_DISCARD) return;
    if (expect_index >= expect_count) begin
      fail($sformatf("unexpected record %0d after case %s: %s", expect_index, case_name, describe(record)));
      return;
    end
    expected = expect_memory[expect_index];
    expected[119:112] = expected[119:112] + expect_offset[7:0];
    if (record !== expected) begin
      $display("case %s record %0d", case_name, expect_index);
      $display("  expected %h  %s", expected, describe(expected));
      $display("  received %h  %s", record, describe(record));
      fail($sformatf("case %s record %0d mismatch: expected %s, received %s", case_name, expect_index,
        describe(expected), describe(record)));
    end
    expect_index++;
    records_compared++;
  endtask

  task automatic beat_accepted(input logic tuser, input logic tlast);
    beats_taken++;
    if (first_beat_cycle < 0) first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    beats_accepted++;
    if (tuser) begin
      planes_started++;
      plane_lines = 0;
      plane_start_cycle = cycle;
    end
    if (tlast) begin
      plane_lines++;
      if (plane_lines == committed_height) begin
        plane_end_cycles.push_back(cycle);
        plane_stream_cycles.push_back(cycle - plane_start_cycle + 1);
      end
    end
  endtask

  // core domain monitor
  always @(posedge clk) begin
    cycle++;
    if (s_mask_tvalid && s_mask_tready) port_beats++;
    if (m_desc_tvalid && m_desc_tready) port_records++;

    if (!rst_n) begin
      core_reset_edges++;
      if (!core_power_on || core_reset_edges > POWER_ON_EDGES) begin
        if (s_mask_tready !== 1'b0) fail("s_mask_tready not low while rst_n is low");
        if (m_desc_tvalid !== 1'b0) fail("m_desc_tvalid not low while rst_n is low");
      end
      desc_stalled = 0;
      cycles_since_release = 0;
      ready_low_start = -1;
    end else begin
      if (core_reset_at_edge && !core_power_on) first_record_pending = 1;
      core_reset_edges = 0;
      core_power_on = 0;
      if ($isunknown({s_mask_tready, m_desc_tvalid}))
        fail($sformatf("unknown control output: s_mask_tready %b m_desc_tvalid %b", s_mask_tready, m_desc_tvalid));
      if (m_desc_tvalid && $isunknown({m_desc_tlast, m_desc_tdata}))
        fail("unknown m_desc data while m_desc_tvalid is high");

      if (cycles_since_release < INIT_SWEEP_CYCLES) begin
        if (s_mask_tready) fail($sformatf("s_mask_tready high %0d cycles after core reset", cycles_since_release));
        if (m_desc_tvalid) fail($sformatf("m_desc_tvalid high %0d cycles after core reset", cycles_since_release));
      end
      cycles_since_release++;

      if (desc_stalled) begin
        if (!m_desc_tvalid) fail("m_desc_tvalid fell before the record was accepted");
        else if ({m_desc_tlast, m_desc_tdata} !== desc_held)
          fail($sformatf("m_desc record changed while stalled: %s to %s", describe(desc_held),
            describe({m_desc_tlast, m_desc_tdata})));
      end
      desc_stalled = m_desc_tvalid && !m_desc_tready;
      desc_held = {m_desc_tlast, m_desc_tdata};

      if (s_mask_tready) begin
        if (ready_low_start >= 0) ready_low_cycles = cycle - ready_low_start;
        ready_low_start = -1;
      end else if (ready_low_start < 0) begin
        ready_low_start = cycle;
      end

      if (first_beat_pending && s_mask_tready) begin
        if (!(s_mask_tvalid && s_mask_tuser)) fail("no TUSER beat offered in the first ready cycle after core reset");
        else beats_after_core++;
        first_beat_pending = 0;
      end
      if (first_record_pending && m_desc_tvalid) begin
        if (m_desc_tready) records_after_core++;
        first_record_pending = 0;
      end
      if (stream_first_pending) begin
        if (s_mask_tvalid && s_mask_tready) beats_after_ring++;
        if (m_desc_tvalid && m_desc_tready) records_after_ring++;
        stream_first_pending = 0;
      end

      if (m_desc_tvalid && m_desc_tready) record_accepted({m_desc_tlast, m_desc_tdata});
      if (s_mask_tvalid && s_mask_tready) beat_accepted(s_mask_tuser, s_mask_tlast);
    end
    core_reset_at_edge = !rst_n;
  end

  // descriptor backpressure
  int desc_stall_left = 0;

  always @(negedge clk) begin
    if (desc_stall_left > 0) begin
      desc_stall_left--;
      m_desc_tready = 0;
    end else if (desc_stall_percent != 0 && next_random(desc_random) % 1000 < desc_stall_percent) begin
      desc_stall_left = 1 + next_random(desc_random) % desc_stall_max;
      m_desc_tready = 0;
    end else begin
      m_desc_tready = (next_random(desc_random) % 100) < desc_ready_percent;
    end
  end

  // ring domain monitor
  int ring_in_accepted = 0;

  always @(negedge ring_clk) begin
    ring_out_ready = (next_random(ring_random) % 100) < ring_ready_percent;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_at_edge && (!ring_power_on || ring_reset_edges > POWER_ON_EDGES)) begin
        if (ring_in_ready !== 1'b0) fail("ring_in_ready not low while ring_rst_n is low");
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not low while ring_rst_n is low");
      end
      ring_partial_count = 0;
      ring_frames.delete();
      ring_out_stalled = 0;
    end else begin
      ring_reset_edges = 0;
      ring_power_on = 0;
      if ($isunknown({ring_in_ready, ring_out_valid}))
        fail($sformatf("unknown ring control output: ring_in_ready %b ring_out_valid %b", ring_in_ready,
          ring_out_valid));
      if (ring_out_valid && $isunknown(ring_out_data)) fail("unknown ring_out_data while ring_out_valid is high");

      if (ring_out_stalled) begin
        if (!ring_out_valid) fail("ring_out_valid fell before the byte was accepted");
        else if (ring_out_data !== ring_out_held) fail("ring_out_data changed while stalled");
      end
      ring_out_stalled = ring_out_valid && !ring_out_ready;
      ring_out_held = ring_out_data;

      if (first_byte_pending && ring_in_ready) begin
        if (!ring_in_valid) fail("no byte offered in the first ready cycle after ring reset");
        else ring_in_after_ring++;
        first_byte_pending = 0;
      end
      if (first_out_pending && ring_out_valid) begin
        if (ring_out_ready) ring_out_after_ring++;
        first_out_pending = 0;
      end
      if (ring_first_pending) begin
        if (ring_in_valid && ring_in_ready) ring_in_after_core++;
        if (ring_out_valid && ring_out_ready) ring_out_after_core++;
        ring_first_pending = 0;
      end

      if (ring_in_valid && ring_in_ready) begin
        ring_in_accepted++;
        ring_byte_cycle = cycle;
      end

      if (ring_out_valid && ring_out_ready) begin
        ring_partial = {ring_partial[15:0], ring_out_data};
        ring_partial_count++;
        if (ring_partial_count == 3) begin
          ring_frames.push_back(ring_partial);
          ring_partial_count = 0;
          ring_frame_cycle = cycle;
        end
      end
    end
    ring_reset_at_edge = !ring_rst_n;
  end

  // first cycle of the other clock after a reset ends
  always @(posedge rst_n) ring_first_pending = 1;
  always @(posedge ring_rst_n) stream_first_pending = 1;

  // core reset acts asynchronously, so the stream ports fall before the next clk edge and stay low
  always @(negedge rst_n) begin
    #(period_ns * 0.02ns);
    if (!core_power_on && rst_n === 1'b0) begin
      if (s_mask_tready !== 1'b0) fail("s_mask_tready not low right after rst_n fell");
      if (m_desc_tvalid !== 1'b0) fail("m_desc_tvalid not low right after rst_n fell");
    end
  end

  always @(posedge s_mask_tready or posedge m_desc_tvalid) begin
    if (!core_power_on && rst_n === 1'b0)
      fail($sformatf("stream port rose while rst_n is low: s_mask_tready %b m_desc_tvalid %b", s_mask_tready,
        m_desc_tvalid));
  end

  // ring reset acts asynchronously, so the ring ports fall before the next ring_clk edge
  always @(negedge ring_rst_n) begin
    #(ring_period_ns * 0.1ns);
    if (!ring_power_on && ring_rst_n === 1'b0) begin
      if (ring_in_ready !== 1'b0) fail("ring_in_ready not low right after ring_rst_n fell");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid not low right after ring_rst_n fell");
    end
  end

  // ring transaction server
  // a request is a run of bytes sent back to back, after which the wanted number of response frames is
  // collected in order
  int ring_request = 0;
  int ring_complete = 0;
  int ring_count = 0;
  int ring_wanted = 0;
  longint ring_deadline = 0;
  logic [7:0] ring_bytes [$];
  logic [23:0] ring_responses [$];

  initial begin
    forever begin
      wait (ring_request != ring_complete);
      if (ring_frames.size() != 0) begin
        fail($sformatf("unexpected ring frame %h", ring_frames[0]));
        ring_frames.delete();
      end
      ring_responses.delete();

      if (!(ring_clk == 0 && $realtime == ring_fall_time)) @(negedge ring_clk);
      foreach (ring_bytes[index]) begin
        ring_in_valid = 1;
        ring_in_data = ring_bytes[index];
        ring_count = ring_in_accepted;
        while (ring_in_accepted == ring_count) @(negedge ring_clk);
        ring_in_valid = 0;
        ring_bytes_sent++;
      end

      for (int frame = 0; frame < ring_wanted; frame++) begin
        ring_deadline = ring_cycle + 400;
        wait (ring_frames.size() != 0 || ring_cycle >= ring_deadline);
        if (ring_frames.size() == 0) begin
          fail($sformatf("%0d of %0d ring responses received", frame, ring_wanted));
          break;
        end
        ring_responses.push_back(ring_frames.pop_front());
      end
      ring_complete = ring_request;
    end
  end

  task automatic ring_send_burst(input logic [23:0] frames [$], output logic [23:0] responses [$]);
    ring_bytes.delete();
    foreach (frames[i]) ring_bytes = {ring_bytes, frames[i][23:16], frames[i][15:8], frames[i][7:0]};
    ring_wanted = frames.size();
    ring_request++;
    wait (ring_complete == ring_request);
    responses = ring_responses;
  endtask

  task automatic ring_transfer(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                               output logic [23:0] response);
    logic [23:0] responses [$];
    ring_send_burst('{{header, address, data}}, responses);
    response = (responses.size() != 0) ? responses[0] : 24'h0;
  endtask

  // bytes without waiting for responses, used to leave a transfer or a frame unfinished at a ring reset
  task automatic ring_send_bytes(input logic [7:0] bytes [$]);
    ring_bytes = bytes;
    ring_wanted = 0;
    ring_request++;
    wait (ring_complete == ring_request);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [23:0] response;
    ring_transfer(8'h00, address, data, response);
    if (response !== {8'h40, address, data})
      fail($sformatf("ring write %h = %h answered %h", address, data, response));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    logic [23:0] response;
    ring_transfer(8'h80, address, 8'h00, response);
    if (response[23:8] !== {8'hC0, address})
      fail($sformatf("ring read %h answered %h", address, response));
    data = response[7:0];
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic write_geometry(input int width, input int height);
    ring_write(REG_WIDTH, width[7:0]);
    ring_write(REG_HEIGHT_LOW, height[7:0]);
    ring_write(REG_HEIGHT_HIGH, {5'b0, height[10:8]});
  endtask

  // mask source server
  int mask_request = 0;
  int mask_complete = 0;
  int mask_first = 0;
  int mask_count = 0;
  logic mask_probe = 0;
  int probe_width = 1;
  int probe_height = 1;
  int probe_x = 0;
  int probe_y = 0;

  task automatic send_beat(input logic [65:0] beat);
    int count;
    if (send_abort) return;
    if (gap_percent != 0 && (next_random(mask_random) % 100) < gap_percent) begin
      s_mask_tvalid = 0;
      repeat (1 + next_random(mask_random) % gap_max) @(negedge clk);
    end
    s_mask_tvalid = 1;
    s_mask_tuser = beat[65];
    s_mask_tlast = beat[64];
    s_mask_tdata = beat[63:0];
    count = beats_taken;
    while (beats_taken == count && !send_abort) @(negedge clk);
    s_mask_tvalid = 0;
  endtask

  initial begin
    forever begin
      wait (mask_request != mask_complete);
      if (!(clk == 0 && $realtime == clk_fall_time)) @(negedge clk);
      if (!mask_probe) begin
        for (int index = mask_first; index < mask_first + mask_count && !send_abort; index++)
          send_beat(beat_memory[index]);
      end else begin
        for (int index = 0; index < probe_width * probe_height && !send_abort; index++)
          send_beat({index == 0, index % probe_width == probe_width - 1,
            (index == probe_y * probe_width + probe_x / 64) ? (64'd1 << (probe_x % 64)) : 64'd0});
      end
      mask_complete = mask_request;
    end
  end

  task automatic start_case_beats(input int first, input int count);
    mask_first = first;
    mask_count = count;
    mask_probe = 0;
    mask_request++;
  endtask

  task automatic finish_case_beats();
    wait (mask_complete == mask_request);
  endtask

  task automatic send_case_beats(input int first, input int count);
    start_case_beats(first, count);
    finish_case_beats();
  endtask

  task automatic expect_case();
    record_policy = POLICY_CHECK;
    expect_offset = planes_started;
    expect_index = 0;
    expect_count = case_records;
  endtask

  task automatic wait_records(input int limit);
    int waited = 0;
    while (expect_index < expect_count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expect_index < expect_count)
      fail($sformatf("case %s: %0d of %0d records received after %0d cycles", case_name, expect_index,
        expect_count, waited));
  endtask

  function automatic int record_limit();
    return 20000 + 4 * case_beats + 4 * case_records;
  endfunction

  // sequence server steps
  task automatic do_poll(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] value,
                         input int limit, input string what);
    logic [7:0] data;
    int polls = 0;
    forever begin
      ring_read(address, data);
      if ((data & mask) == value) break;
      polls++;
      if (polls >= limit) begin
        fail($sformatf("%s: register %h reads %h after %0d polls, expected %h under mask %h", what, address, data,
          polls, value, mask));
        break;
      end
    end
  endtask

  task automatic do_wait_active(input int width, input int height, input string what);
    logic [7:0] active_width;
    logic [7:0] active_low;
    logic [7:0] active_high;
    int polls = 0;
    forever begin
      ring_read(REG_ACTIVE_WIDTH, active_width);
      ring_read(REG_ACTIVE_HEIGHT_LOW, active_low);
      ring_read(REG_ACTIVE_HEIGHT_HIGH, active_high);
      if (active_width == width[7:0] && {active_high, active_low} == height[15:0]) break;
      polls++;
      if (polls >= 40) begin
        fail($sformatf("%s: ACTIVE_* reads width %0d height %0d, expected %0d x %0d", what, active_width,
          {active_high, active_low}, width, height));
        break;
      end
    end
    do_poll(REG_COMMIT, 8'h01, 8'h00, 40, {what, ": transfer still pending"});
  endtask

  task automatic do_commit(input int width, input int height);
    logic [7:0] commit_status;
    do_poll(REG_COMMIT, 8'h01, 8'h00, 40, "commit idle");
    write_geometry(width, height);
    ring_write(REG_COMMIT, 8'h01);
    do_wait_active(width, height, $sformatf("commit %0d x %0d", width, height));
    ring_read(REG_COMMIT, commit_status);
    if (commit_status[1]) fail($sformatf("commit of %0d x %0d reported as rejected", width, height));
    committed_height = height;
  endtask

  task automatic do_load(input string name);
    string path;
    int file;
    case_name = name;
    case_beats = 0;
    case_records = 0;
    foreach (meta_memory[i]) meta_memory[i] = '0;
    path = $sformatf("tests/cases/%s.meta.hex", name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    $fclose(file);
    $readmemh(path, meta_memory);
    if (meta_memory[0] > BEAT_CAPACITY || meta_memory[1] > RECORD_CAPACITY || meta_memory[0] == 0) begin
      fail($sformatf("case %s has %0d beats and %0d records, outside the bench memories", name, meta_memory[0],
        meta_memory[1]));
      return;
    end
    case_beats = meta_memory[0];
    case_records = meta_memory[1];
    case_width = meta_memory[2];
    case_height = meta_memory[3];
    $readmemh($sformatf("tests/cases/%s.beats.hex", name), beat_memory, 0, case_beats - 1);
    if (case_records > 0)
      $readmemh($sformatf("tests/cases/%s.expect.hex", name), expect_memory, 0, case_records - 1);
  endtask

  // status registers against the records seen since the core reset, with the undefined STATUS bits masked
  task automatic do_check_status(input string what);
    logic [7:0] value [0:7];
    logic [7:0] wanted [0:7];
    logic [7:0] mask [0:7];
    logic [7:0] address [0:7];
    logic matched;
    int polls = 0;
    address = '{REG_LAST_FLAGS, REG_LAST_OBJECTS_LOW, REG_LAST_OBJECTS_HIGH, REG_PLANES_LOW, REG_PLANES_HIGH,
      REG_OVERFLOW_PLANES, REG_ERROR_PLANES, REG_STATUS};
    wanted = '{{3'b0, last_flags}, last_objects[7:0], {4'b0, last_objects[11:8]}, eop_total[7:0],
      eop_total[15:8], overflow_total[7:0], error_total[7:0], 8'h01};
    mask = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h03};
    forever begin
      matched = 1;
      for (int i = 0; i < 8; i++) begin
        ring_read(address[i], value[i]);
        if ((value[i] & mask[i]) !== wanted[i]) matched = 0;
      end
      if (matched) break;
      polls++;
      if (polls >= 10) begin
        for (int i = 0; i < 8; i++)
          if ((value[i] & mask[i]) !== wanted[i])
            fail($sformatf("%s: status register %h reads %h, expected %h", what, address[i], value[i], wanted[i]));
        break;
      end
    end
  endtask

  task automatic do_run_case(input string name);
    do_load(name);
    if (case_beats == 0) return;
    do_commit(case_width, case_height);
    expect_case();
    send_case_beats(0, case_beats);
    wait_records(record_limit());
    do_check_status({"after ", name});
  endtask

  task automatic do_defaults(input string what);
    ring_expect(REG_ID, 8'hCC, what);
    ring_expect(REG_REVISION, 8'h01, what);
    ring_expect(REG_WIDTH, 8'h1E, what);
    ring_expect(REG_HEIGHT_LOW, 8'h38, what);
    ring_expect(REG_HEIGHT_HIGH, 8'h04, what);
    do_wait_active(DEFAULT_WIDTH, DEFAULT_HEIGHT, what);
    ring_expect(REG_COMMIT, 8'h00, what);
  endtask

  // one-pixel plane built by the bench: one descriptor and one end-of-plane record
  task automatic do_probe(input int width, input int height, input int x, input int y);
    logic [128:0] record;
    record = '0;
    record[36:16] = 1;
    record[58:48] = x[10:0];
    record[74:64] = x[10:0];
    record[90:80] = y[10:0];
    record[106:96] = y[10:0];
    expect_memory[0] = record;
    record = '0;
    record[128] = 1;
    record[127] = 1;
    record[11:0] = 1;
    record[27:16] = 1;
    expect_memory[1] = record;
    case_name = $sformatf("probe %0d x %0d with pixel (%0d, %0d)", width, height, x, y);
    case_records = 2;
    expect_case();
    probe_width = width;
    probe_height = height;
    probe_x = x;
    probe_y = y;
    mask_probe = 1;
    mask_request++;
    wait (mask_complete == mask_request);
    wait_records(20000);
  endtask

  // BIST request, optionally with a plane offered some cycles after the request's last byte
  logic bist_done_seen = 0;
  longint bist_request_cycle = 0;
  longint bist_done_cycle = 0;

  task automatic do_bist(input int traffic_delay, input int measure);
    logic [7:0] control;
    logic running_seen;
    int polls;
    int request_bytes;
    request_bytes = ring_bytes_sent + 3;
    running_seen = 0;
    bist_done_seen = 0;
    fork
      begin
        ring_write(REG_BIST_CONTROL, 8'h01);
        polls = 0;
        forever begin
          ring_read(REG_BIST_CONTROL, control);
          if (control[1]) running_seen = 1;
          if (running_seen && control[2:0] == 3'b100) break;

          // done and failed read 0 from the request until this test's done
          if (control[3:2] != 2'b00) begin
            fail($sformatf("BIST_CONTROL %h before this test's done, bits 2 and 3 must read 0", control));
            break;
          end
          polls++;
          if (polls >= 400) begin
            fail($sformatf("BIST not done after %0d polls, BIST_CONTROL %h", polls, control));
            break;
          end
        end
        bist_done_cycle = ring_frame_cycle;
        bist_done_seen = 1;
      end
      begin
        wait (ring_bytes_sent >= request_bytes);
        bist_request_cycle = ring_byte_cycle;
        if (traffic_delay >= 0) begin
          repeat (traffic_delay) @(posedge clk);
          expect_case();
          send_case_beats(0, case_beats);
        end
      end
    join
    if (measure != 0) begin
      $display("s_mask_tready low for %0d cycles around an idle BIST", ready_low_cycles);
      if (ready_low_cycles != BIST_READY_LOW_CYCLES)
        fail($sformatf("s_mask_tready low for %0d cycles around an idle BIST, expected %0d", ready_low_cycles,
          BIST_READY_LOW_CYCLES));
    end
    if (control[3]) fail($sformatf("BIST reports a failed macro, BIST_CONTROL %h", control));
    ring_expect(REG_BIST_PASS_TABLE, 8'hFF, "table macros pass");
    ring_expect(REG_BIST_PASS_LINE, 8'h3F, "line memory macros pass");
    if (traffic_delay >= 0)
      $display("BIST with a plane offered %0d cycles after the request: done read back after %0d cycles",
        traffic_delay, bist_done_cycle - bist_request_cycle);
    if (bist_done_cycle - bist_request_cycle < BIST_CYCLE_MINIMUM)
      fail($sformatf("BIST done read back %0d cycles after the request, sooner than March C- and the table sweep",
        bist_done_cycle - bist_request_cycle));
    if (measure != 0) begin
      $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_request_cycle);
      if (bist_done_cycle - bist_request_cycle > BIST_CYCLE_LIMIT)
        fail($sformatf("BIST took %0d cycles, limit %0d", bist_done_cycle - bist_request_cycle, BIST_CYCLE_LIMIT));
    end
    if (traffic_delay >= 0) begin
      wait_records(record_limit());
      do_check_status($sformatf("plane offered %0d cycles after the BIST request", traffic_delay));
    end
  endtask

  // geometry that the core uses against ACTIVE_*
  // ACTIVE_* is read once COMMIT bit 0 is 0 and a plane is sent at what it shows. a word that must never
  // reach the core (a replaced commit) is watched for in ACTIVE_HEIGHT_LOW while the node is busy.
  int active_width = 0;
  int active_height = 0;

  task automatic do_core_geometry(input int width, input int height, input int never_low, input string what);
    logic [7:0] value [0:2];
    logic [7:0] commit_status;
    int polls = 0;
    forever begin
      if (never_low >= 0) begin
        ring_read(REG_ACTIVE_HEIGHT_LOW, value[1]);
        if (value[1] == never_low[7:0])
          fail($sformatf("%s: ACTIVE_HEIGHT_LOW reads %0d, a commit that was replaced", what, value[1]));
      end
      ring_read(REG_COMMIT, commit_status);
      if (commit_status[0] == 1'b0) break;
      polls++;
      if (polls >= 40) begin
        fail($sformatf("%s: COMMIT reads %h after %0d polls", what, commit_status, polls));
        break;
      end
    end
    ring_read(REG_ACTIVE_WIDTH, value[0]);
    ring_read(REG_ACTIVE_HEIGHT_LOW, value[1]);
    ring_read(REG_ACTIVE_HEIGHT_HIGH, value[2]);
    active_width = value[0];
    active_height = {value[2], value[1]};
    if (active_width != width || active_height != height)
      fail($sformatf("%s: ACTIVE_* reads %0d x %0d once COMMIT bit 0 is 0, expected %0d x %0d", what, active_width,
        active_height, width, height));
    if (active_width < 1 || active_width > 30 || active_height < 1 || active_height > 1080) return;
    committed_height = active_height;
    do_probe(active_width, active_height, 64 * active_width - 1, active_height - 1);
  endtask

  // frames sent back to back, each answer compared under its mask
  logic [23:0] burst_frames [$];
  logic [23:0] burst_wanted [$];
  logic [23:0] burst_masks [$];

  function automatic void burst_write(input logic [7:0] address, input logic [7:0] data);
    burst_frames.push_back({8'h00, address, data});
    burst_wanted.push_back({8'h40, address, data});
    burst_masks.push_back(24'hFFFFFF);
  endfunction

  function automatic void burst_read(input logic [7:0] address, input logic [7:0] value, input logic [7:0] mask);
    burst_frames.push_back({8'h80, address, 8'h00});
    burst_wanted.push_back({8'hC0, address, value & mask});
    burst_masks.push_back({16'hFFFF, mask});
  endfunction

  task automatic do_burst(input string what);
    logic [23:0] answers [$];
    ring_send_burst(burst_frames, answers);
    foreach (burst_wanted[i])
      if (i >= answers.size() || (answers[i] & burst_masks[i]) !== burst_wanted[i])
        fail($sformatf("%s: frame %0d answered %h, expected %h under mask %h", what, i,
          i < answers.size() ? answers[i] : 24'h0, burst_wanted[i], burst_masks[i]));
    burst_frames.delete();
    burst_wanted.delete();
    burst_masks.delete();
  endtask

  // sequence server
  // the simulator inlines every task at each call, so the longer steps run in this one process and are
  // reached through small requests, which keeps the compiled bench small
  localparam int STEP_RUN_CASE = 0;
  localparam int STEP_LOAD = 1;
  localparam int STEP_COMMIT = 2;
  localparam int STEP_WAIT_ACTIVE = 3;
  localparam int STEP_CHECK_STATUS = 4;
  localparam int STEP_DEFAULTS = 5;
  localparam int STEP_POLL = 6;
  localparam int STEP_PROBE = 7;
  localparam int STEP_BIST = 8;
  localparam int STEP_CORE_GEOMETRY = 9;
  localparam int STEP_BURST = 10;
  localparam int STEP_WRITE = 11;

  int step_request = 0;
  int step_complete = 0;
  int step_code = 0;
  int step_values [0:3];
  string step_text = "";

  initial begin
    forever begin
      wait (step_request != step_complete);
      case (step_code)
        STEP_RUN_CASE: do_run_case(step_text);
        STEP_LOAD: do_load(step_text);
        STEP_COMMIT: do_commit(step_values[0], step_values[1]);
        STEP_WAIT_ACTIVE: do_wait_active(step_values[0], step_values[1], step_text);
        STEP_CHECK_STATUS: do_check_status(step_text);
        STEP_DEFAULTS: do_defaults(step_text);
        STEP_POLL: do_poll(step_values[0][7:0], step_values[1][7:0], step_values[2][7:0], step_values[3], step_text);
        STEP_PROBE: do_probe(step_values[0], step_values[1], step_values[2], step_values[3]);
        STEP_BIST: do_bist(step_values[0], step_values[1]);
        STEP_CORE_GEOMETRY: do_core_geometry(step_values[0], step_values[1], step_values[2], step_text);
        STEP_BURST: do_burst(step_text);
        STEP_WRITE: ring_write(step_values[0][7:0], step_values[1][7:0]);
        default: fail($sformatf("unknown step %0d", step_code));
      endcase
      step_complete = step_request;
    end
  end

  task automatic step(input int code, input int first, input int second, input int third, input int fourth,
                      input string text);
    step_code = code;
    step_values = '{first, second, third, fourth};
    step_text = text;
    step_request++;
    wait (step_complete == step_request);
  endtask

  task automatic run_cases(input string names [$]);
    foreach (names[i]) step(STEP_RUN_CASE, 0, 0, 0, 0, names[i]);
  endtask

  task automatic load_case(input string name);
    step(STEP_LOAD, 0, 0, 0, 0, name);
  endtask

  task automatic commit_geometry(input int width, input int height);
    step(STEP_COMMIT, width, height, 0, 0, "");
  endtask

  task automatic wait_active(input int width, input int height, input string what);
    step(STEP_WAIT_ACTIVE, width, height, 0, 0, what);
  endtask

  task automatic check_status(input string what);
    step(STEP_CHECK_STATUS, 0, 0, 0, 0, what);
  endtask

  task automatic ring_defaults(input string what);
    step(STEP_DEFAULTS, 0, 0, 0, 0, what);
  endtask

  task automatic ring_poll(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] value,
                           input string what);
    step(STEP_POLL, address, mask, value, 40, what);
  endtask

  task automatic send_probe_plane(input int width, input int height, input int x, input int y);
    step(STEP_PROBE, width, height, x, y, "");
  endtask

  task automatic bist_run(input int traffic_delay, input int measure);
    step(STEP_BIST, traffic_delay, measure, 0, 0, "");
  endtask

  task automatic check_core_geometry(input int width, input int height, input int never_low, input string what);
    step(STEP_CORE_GEOMETRY, width, height, never_low, 0, what);
  endtask

  task automatic send_burst(input string what);
    step(STEP_BURST, 0, 0, 0, 0, what);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] data);
    step(STEP_WRITE, address, data, 0, 0, "");
  endtask

  // resets
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3ns);
    core_reset_now();
  endtask

  task automatic core_reset_now();
    rst_n = 0;
    record_policy = POLICY_DISCARD;
    @(posedge clk);
    beats_accepted = 0;
    planes_started = 0;
    eop_total = 0;
    overflow_total = 0;
    error_total = 0;
    last_objects = 0;
    last_flags = '0;
    plane_lines = 0;
    plane_end_cycles.delete();
    plane_stream_cycles.delete();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(ring_period_ns * 0.2ns);
    ring_rst_n = 0;
  endtask

  // released on a falling edge, so the caller can offer a byte for the first cycle after the reset
  task automatic ring_reset_release(input logic offer_byte);
    @(negedge ring_clk);
    ring_rst_n = 1;
    first_byte_pending = offer_byte;
    first_out_pending = offer_byte;
  endtask

  // tests
  task automatic test_directed();
    ring_ready_percent = 70;
    run_cases('{"shape_u", "shape_spiral", "shape_diagonal", "shape_checkerboard", "shape_edge_pixels",
      "shape_solid", "r1_word_edge", "r1_solid_half", "r3_line_edge", "r3_line_edge_wide", "narrow_w1",
      "narrow_w2", "narrow_w3", "tiny_single_beat", "random_dense", "resolve_window", "edge_columns_w1",
      "edge_columns_w2", "edge_columns_w3", "edge_columns_w5", "edge_columns_w30", "closed_u_in_word",
      "closed_u_word_edge", "carry_fresh_run", "fold_lane_counts"});
  endtask

  task automatic test_workload();
    real words_per_cycle;
    longint cycles;
    report_resolve = 1;
    load_case("workload_road");
    if (case_beats == 0) return;
    commit_geometry(case_width, case_height);
    expect_case();
    first_beat_cycle = -1;
    beats_accepted = 0;
    send_case_beats(0, case_beats);
    wait_records(record_limit());
    cycles = last_eop_cycle - first_beat_cycle + 1;
    words_per_cycle = 2.0 * beats_accepted / cycles;
    $display("workload_road: %0d beats, %0d records, %0d cycles from the first beat to the last end-of-plane record",
      beats_accepted, records_accepted, cycles);
    $display("FIGURE words_per_cycle %0.4f", words_per_cycle);
    if (words_per_cycle < 0.9) fail($sformatf("words_per_cycle %0.4f is below 0.9", words_per_cycle));
    check_status("after workload_road");
  endtask

  task automatic test_bist();
    int delays [$] = '{0, 1, 3, 8, 14, 20};
    load_case("shape_u");
    if (case_beats == 0) return;
    commit_geometry(case_width, case_height);
    foreach (delays[i]) bist_run(delays[i], 0);

    // request while an end-of-plane record waits at a stalled descriptor port
    desc_ready_percent = 0;
    expect_case();
    start_case_beats(0, case_beats);
    wait (m_desc_tvalid === 1'b1);
    fork
      bist_run(-1, 0);
      begin
        repeat (300) @(posedge clk);
        desc_ready_percent = 100;
      end
    join
    finish_case_beats();
    wait_records(record_limit());
    check_status("BIST requested with records waiting");

    // plane offered in the first cycle after done is read back
    fork
      bist_run(-1, 1);
      begin
        wait (bist_done_seen == 0);
        wait (bist_done_seen == 1);
        expect_case();
        send_case_beats(0, case_beats);
      end
    join
    wait_records(record_limit());
    check_status("plane offered in the first cycle after BIST done");
  endtask

  // the first beat is offered during the reset and held, so it moves in the first ready cycle
  task automatic core_reset_then_case(input string what);
    expect_case();
    start_case_beats(0, case_beats);
    repeat (20) @(posedge clk);
    first_beat_pending = beat_memory[0][65];
    core_reset_release();
    finish_case_beats();
    wait_records(record_limit());
    check_status(what);
  endtask

  task automatic core_reset_during_case(input int beats, input logic stall_output);
    int started;
    started = beats_accepted;
    expect_case();
    if (stall_output) desc_ready_percent = 0;
    fork
      send_case_beats(0, case_beats);
      begin
        if (stall_output) begin
          wait (m_desc_tvalid === 1'b1);
        end else begin
          wait (beats_accepted >= started + beats);
          ring_expect(REG_STATUS, 8'h03, "STATUS during a plane");
        end
        repeat (stall_output ? 50 : 0) @(posedge clk);

        // reset in a cycle where s_mask_tready (or m_desc_tvalid) is high, so the reset checks see it fall
        forever begin
          @(posedge clk);
          #(period_ns * 0.3ns);
          if (stall_output ? m_desc_tvalid : s_mask_tready) break;
        end
        send_abort = 1;
        core_reset_now();
      end
    join
    send_abort = 0;
    desc_ready_percent = 100;
  endtask

  // a ring burst runs across both edges of rst_n while a plane streams, so that every link carries a
  // transfer in mid-traffic and in the first cycle of its clock after the release
  task automatic core_reset_every_link();
    logic [23:0] burst [$];
    logic [23:0] wanted [$];
    logic [23:0] answers [$];
    int started;
    beats_after_core = 0;
    records_after_core = 0;
    ring_in_after_core = 0;
    ring_out_after_core = 0;
    ring_ready_percent = 100;
    for (int i = 0; i < 6; i++) begin
      burst.push_back({8'h80, REG_ID, 8'h00});
      wanted.push_back({8'hC0, REG_ID, 8'hCC});
      burst.push_back({8'h00, REG_WIDTH, case_width[7:0]});
      wanted.push_back({8'h40, REG_WIDTH, case_width[7:0]});
      burst.push_back({8'h80, REG_ACTIVE_WIDTH, 8'h00});
      wanted.push_back({8'hC0, REG_ACTIVE_WIDTH, case_width[7:0]});
      burst.push_back({8'h80, REG_ACTIVE_HEIGHT_LOW, 8'h00});
      wanted.push_back({8'hC0, REG_ACTIVE_HEIGHT_LOW, case_height[7:0]});
    end
    started = beats_accepted;
    expect_case();
    fork
      ring_send_burst(burst, answers);
      start_case_beats(0, case_beats);
      begin
        wait (beats_accepted >= started + 40);
        send_abort = 1;
        core_reset_now();
        finish_case_beats();
        send_abort = 0;
        expect_case();
        start_case_beats(0, case_beats);
        repeat (8) @(posedge clk);
        first_beat_pending = beat_memory[0][65];
        core_reset_release();
      end
    join
    foreach (wanted[i])
      if (i >= answers.size() || answers[i] !== wanted[i])
        fail($sformatf("frame %0d across the core reset answered %h, expected %h", i,
          i < answers.size() ? answers[i] : 24'h0, wanted[i]));
    finish_case_beats();
    wait_records(record_limit());
    check_status("core reset with every link busy");
    $display("first-cycle transfers after core reset: beats %0d, records %0d, ring in %0d, ring out %0d",
      beats_after_core, records_after_core, ring_in_after_core, ring_out_after_core);
    if (beats_after_core == 0 || records_after_core == 0 || ring_in_after_core == 0 ||
        ring_out_after_core == 0)
      fail("a link carried no transfer in its first cycle after a core reset");
  endtask

  task automatic test_core_reset();
    load_case("r1_solid_half");
    if (case_beats == 0) return;
    commit_geometry(case_width, case_height);
    core_reset_every_link();

    // mid-plane, input side
    core_reset_during_case(case_beats / 2, 0);
    core_reset_then_case("core reset mid-plane");

    // records waiting at a stalled descriptor port
    core_reset_during_case(0, 1);
    core_reset_then_case("core reset with records pending");

    // shadow geometry after one and after two writes
    ring_write(REG_HEIGHT_LOW, case_height[7:0] ^ 8'h55);
    core_reset_assert();
    core_reset_then_case("core reset after one geometry write");
    ring_write(REG_HEIGHT_HIGH, {5'b0, case_height[10:8] ^ 3'b101});
    core_reset_assert();
    core_reset_then_case("core reset after two geometry writes");
    wait_active(case_width, case_height, "ACTIVE_* after core resets");

    // beats without TUSER right after a core reset are dropped and flagged
    load_case("r6_missing_tuser");
    commit_geometry(case_width, case_height);
    core_reset_assert();
    core_reset_then_case("core reset before beats without TUSER");

    // reset low across a single rising edge
    @(posedge clk);
    #(period_ns * 0.3ns);
    core_reset_now();
    #(period_ns * 0.3ns);
    rst_n = 1;
    expect_case();
    send_case_beats(0, case_beats);
    wait_records(record_limit());
    check_status("after a one-cycle core reset");
  endtask

  // rst_n falls at a fraction of the cycle that began at the last clk edge, for which the caller stands 2%
  // into the cycle. returns at the falling edge after the next clk edge with what the ports transferred at
  // that edge, counted at the ports because core_reset_now clears the bench's own counts there.
  task automatic reset_inside_cycle(input real fraction, output int beats, output int records);
    int beats_before;
    int records_before;
    #(period_ns * (fraction - 0.02) * 1ns);
    fork
      core_reset_now();
      begin
        #(period_ns * (1.0 - fraction) * 0.5ns);
        if (s_mask_tready !== 1'b0 || m_desc_tvalid !== 1'b0)
          fail($sformatf("rst_n fell at %0.0f%% of the cycle: s_mask_tready %b m_desc_tvalid %b before the next edge",
            100.0 * fraction, s_mask_tready, m_desc_tvalid));
        beats_before = port_beats;
        records_before = port_records;
      end
    join
    @(negedge clk);
    beats = port_beats - beats_before;
    records = port_records - records_before;
  endtask

  task automatic test_core_reset_edge();
    real fractions [4];
    real random_fraction;
    int record_edges [4] = '{2, 4, 6, 3};
    int beat_edges [4] = '{6, 2, 3, 5};
    int record_index [4] = '{0, 30, 60, 86};
    int unsigned edge_random;
    int beats;
    int records;
    int started;
    int waited;
    int after_core;
    string record_kind;
    edge_random = 32'h27D4EB2F ^ seed;
    random_fraction = 0.06 + (next_random(edge_random) % 900) / 1000.0;
    fractions = '{0.1, 0.5, 0.9, random_fraction};
    load_case("reset_edge");
    if (case_beats == 0) return;
    commit_geometry(case_width, case_height);

    foreach (fractions[i]) begin
      // records streaming to a consumer that is always ready
      expect_case();
      started = records_accepted;
      send_case_beats(0, case_beats);
      forever begin
        @(posedge clk);
        #(period_ns * 0.02ns);
        if (m_desc_tvalid === 1'b1 && records_accepted >= started + record_index[i]) break;
      end
      record_kind = m_desc_tlast ? "end-of-plane record" : "descriptor";
      reset_inside_cycle(fractions[i], beats, records);
      if (records != 0)
        fail($sformatf("record %0d handed over at the first clk edge after rst_n fell at %0.0f%% of the cycle",
          records_accepted - started, 100.0 * fractions[i]));
      repeat (record_edges[i] - 2) @(posedge clk);
      core_reset_release();
      $display("rst_n fell at %0.1f%% of a cycle with %s %0d on m_desc: %0d records at the edge, low for %0d edges",
        100.0 * fractions[i], record_kind, records_accepted - started, records, record_edges[i]);

      // TUSER beat raised just after the edge of the cycle in which rst_n falls
      waited = 0;
      while (s_mask_tready !== 1'b1 && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 5000) fail("s_mask_tready still low 5,000 cycles after a core reset");
      @(posedge clk);
      #(period_ns * 0.02ns);
      if (s_mask_tready !== 1'b1) fail("s_mask_tready fell in an idle block");
      s_mask_tvalid = 1;
      s_mask_tuser = beat_memory[0][65];
      s_mask_tlast = beat_memory[0][64];
      s_mask_tdata = beat_memory[0][63:0];
      reset_inside_cycle(fractions[i], beats, records);
      expect_case();
      after_core = beats_after_core;

      // the source holds the beat until a transfer, and otherwise goes on with the rest of the plane
      if (beats == 0) begin
        first_beat_pending = 1;
        start_case_beats(0, case_beats);
      end else begin
        fail($sformatf("TUSER beat transferred at the first clk edge after rst_n fell at %0.0f%% of the cycle",
          100.0 * fractions[i]));
        s_mask_tvalid = 0;
      end
      repeat (beat_edges[i] - 2) @(posedge clk);
      core_reset_release();
      if (beats != 0) begin
        while (s_mask_tready !== 1'b1) @(negedge clk);
        start_case_beats(1, case_beats - 1);
      end
      finish_case_beats();
      wait_records(2000);
      if (beats == 0 && beats_after_core != after_core + 1)
        fail("held TUSER beat not accepted in the first ready cycle after the core reset");
      if (beats_accepted != case_beats)
        fail($sformatf("%0d of %0d beats accepted after the core reset", beats_accepted, case_beats));
      check_status($sformatf("plane after rst_n fell at %0.0f%% of the cycle of its TUSER beat", 100.0 * fractions[i]));
      $display("rst_n fell at %0.1f%% of the cycle of a TUSER beat: %0d beats at the edge, low for %0d edges, %0d of %0d records",
        100.0 * fractions[i], beats, beat_edges[i], expect_index, expect_count);
    end
  endtask

  // an end-of-plane record waits at a stalled descriptor port and the core waits for a plane while the
  // ring is reset. the record, a TUSER beat, a ring byte and its response then move in the first cycle
  // of their clocks in which the port can take them.
  task automatic ring_reset_every_link();
    int waited;
    load_case("ring_reset_links");
    if (case_beats == 0) return;
    beats_after_ring = 0;
    records_after_ring = 0;
    ring_in_after_ring = 0;
    ring_out_after_ring = 0;
    commit_geometry(case_width, case_height);
    expect_case();
    desc_ready_percent = 0;
    ring_ready_percent = 100;
    send_case_beats(0, case_width * case_height);
    waited = 0;
    while (!(m_desc_tvalid === 1'b1 && m_desc_tlast === 1'b1 && s_mask_tready === 1'b1) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) fail("s_mask_tready low while the end-of-plane record waits at the descriptor port");
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    ring_rst_n = 1;
    first_byte_pending = 1;
    first_out_pending = 1;
    desc_ready_percent = 100;
    m_desc_tready = 1;
    fork
      send_case_beats(case_width * case_height, 10 * case_width);
      begin
        ring_write(REG_HEIGHT_LOW, 8'h5A);
        ring_expect(REG_HEIGHT_LOW, 8'h5A, "write in the first cycle after ring reset");
      end
    join
    committed_height = DEFAULT_HEIGHT;
    wait_active(DEFAULT_WIDTH, DEFAULT_HEIGHT, "default geometry after the ring reset");
    commit_geometry(case_width, case_height);
    send_case_beats((case_height + 10) * case_width, case_beats - (case_height + 10) * case_width);
    wait_records(record_limit());
    check_status("ring reset with every link busy");
    $display("first-cycle transfers after ring reset: beats %0d, records %0d, ring in %0d, ring out %0d",
      beats_after_ring, records_after_ring, ring_in_after_ring, ring_out_after_ring);
    if (beats_after_ring == 0 || records_after_ring == 0 || ring_in_after_ring == 0 ||
        ring_out_after_ring == 0)
      fail("a link carried no transfer in its first cycle after a ring reset");
  endtask

  task automatic test_ring_reset();
    int half;
    ring_ready_percent = 60;
    load_case("r1_solid_half");
    if (case_beats == 0) return;
    commit_geometry(case_width, case_height);
    half = beats_accepted + case_beats / 2;

    // mid-plane, mid-transfer and mid-frame
    expect_case();
    fork
      send_case_beats(0, case_beats);
      begin
        wait (beats_accepted >= half);
        write_geometry(DEFAULT_WIDTH - 1, case_height + 1);
        ring_send_bytes('{8'h00, REG_COMMIT, 8'h01, 8'h00, REG_WIDTH});
        ring_reset_assert();
        repeat (6) @(posedge ring_clk);
        ring_reset_release(1);
        ring_write(REG_HEIGHT_LOW, 8'h5A);
      end
    join
    ring_expect(REG_HEIGHT_LOW, 8'h5A, "write in the first cycle after ring reset");
    ring_write(REG_HEIGHT_LOW, 8'h38);
    wait_records(record_limit());
    committed_height = DEFAULT_HEIGHT;
    ring_defaults("after ring reset mid-plane");
    check_status("after ring reset mid-plane");
    send_probe_plane(DEFAULT_WIDTH, DEFAULT_HEIGHT, 64 * DEFAULT_WIDTH - 1, DEFAULT_HEIGHT - 1);

    // shadow geometry after one and after two writes
    for (int writes = 1; writes <= 2; writes++) begin
      commit_geometry(case_width, case_height);
      ring_write(REG_HEIGHT_LOW, 8'h03);
      if (writes == 2) ring_write(REG_HEIGHT_HIGH, 8'h00);
      ring_reset_assert();
      repeat (3) @(posedge ring_clk);
      ring_reset_release(1);
      ring_write(REG_WIDTH, 8'h1E);
      committed_height = DEFAULT_HEIGHT;
      ring_defaults($sformatf("after ring reset following %0d geometry writes", writes));
    end
    send_probe_plane(DEFAULT_WIDTH, DEFAULT_HEIGHT, 0, DEFAULT_HEIGHT - 1);
    check_status("after default-geometry planes");

    // reset low across a single rising edge
    commit_geometry(case_width, case_height);
    ring_write(REG_HEIGHT_HIGH, 8'h01);
    ring_reset_assert();
    @(posedge ring_clk);
    ring_reset_release(0);
    ring_defaults("after a one-cycle ring reset");

    ring_reset_every_link();
  endtask

  task automatic test_geometry();
    int first_width;
    int first_height;
    int started;
    int rejected_width [$];
    int rejected_height [$];
    load_case("narrow_w3");
    if (case_beats == 0) return;
    first_width = case_width;
    first_height = case_height;
    commit_geometry(case_width, case_height);

    // plane starts between the height writes
    ring_write(REG_HEIGHT_LOW, first_height[7:0] ^ 8'hA5);
    for (int writes = 1; writes <= 2; writes++) begin
      expect_case();
      send_case_beats(0, case_beats);
      wait_records(record_limit());
      if (writes == 1) ring_write(REG_HEIGHT_HIGH, {5'b0, first_height[10:8] ^ 3'b011});
    end
    wait_active(first_width, first_height, "ACTIVE_* before commit");

    // commit while a long plane is in progress
    load_case("r1_solid_half");
    commit_geometry(case_width, case_height);
    write_geometry(first_width + 1, first_height + 1);
    expect_case();
    started = beats_accepted;
    fork
      send_case_beats(0, case_beats);
      begin
        wait (beats_accepted > started + 100);
        ring_write(REG_COMMIT, 8'h01);
        ring_expect(REG_STATUS, 8'h03, "STATUS after a commit during a plane");
        wait_active(first_width + 1, first_height + 1, "commit during a plane");
      end
    join
    wait_records(record_limit());
    send_probe_plane(first_width + 1, first_height + 1, 64 * first_width + 63, first_height);

    // rejected commits keep the active geometry
    rejected_width = '{0, 31, first_width, first_width};
    rejected_height = '{first_height, first_height, 0, 1081};
    foreach (rejected_width[i]) begin
      write_geometry(rejected_width[i], rejected_height[i]);
      ring_write(REG_COMMIT, 8'h01);
      ring_poll(REG_COMMIT, 8'h03, 8'h02, "rejected commit");
    end
    wait_active(first_width + 1, first_height + 1, "ACTIVE_* after rejected commits");
    send_probe_plane(first_width + 1, first_height + 1, 0, 0);

    run_cases('{"narrow_w3"});
  endtask

  task automatic test_errors();
    ring_ready_percent = 80;
    run_cases('{"r6_early_tlast", "r6_late_tlast", "r6_missing_tuser", "r6_extra_tuser", "r6_back_to_back",
      "tiny_single_beat"});

    // plane numbers past 255, the high byte of PLANES and a saturated ERROR_PLANES
    load_case("r6_extra_tuser");
    commit_geometry(case_width, case_height);
    for (int pass = 0; pass < 64; pass++) begin
      expect_case();
      send_case_beats(0, case_beats);
      wait_records(record_limit());
    end
    check_status("after 64 more passes of r6_extra_tuser");
  endtask

  task automatic test_overflow();
    run_cases('{"overflow_dots", "last_label_steps"});
  endtask

  task automatic test_fences();
    real words_per_cycle;
    report_resolve = 1;
    run_cases('{"r8_fence_960", "r8_fence_2048"});

    // teeth of one label per word while the fold FIFO is kept full by checkerboard words
    run_cases('{"comb_under_bar"});

    // statistics folded into linked labels reach their distant root through the collect register
    resolve_per_label = 1;
    run_cases('{"resolve_far_folds"});
    resolve_per_label = 0;

    // the credit rules depend on counts alone, so twin planes shifted by one column take equal time
    plane_total_cycles.delete();
    run_cases('{"reserve_shift_odd", "reserve_shift_even"});
    if (plane_total_cycles.size() != 2)
      fail($sformatf("reserve_shift: %0d planes timed, expected 2", plane_total_cycles.size()));
    else if (plane_total_cycles[0] != plane_total_cycles[1])
      fail($sformatf("reserve_shift: twin planes took %0d and %0d cycles from first beat to end-of-plane record",
        plane_total_cycles[0], plane_total_cycles[1]));

    load_case("r7_rail_posts");
    if (case_beats == 0) return;
    commit_geometry(case_width, case_height);
    expect_case();
    first_beat_cycle = -1;
    beats_accepted = 0;
    send_case_beats(0, case_beats);
    words_per_cycle = 2.0 * beats_accepted / (last_beat_cycle - first_beat_cycle + 1);
    $display("r7_rail_posts: %0.4f words per cycle from the first beat to the last", words_per_cycle);
    if (words_per_cycle < 0.9) fail($sformatf("r7_rail_posts streams at %0.4f words per cycle", words_per_cycle));
    wait_records(record_limit());
    check_status("after r7_rail_posts");
  endtask

  task automatic test_backpressure();
    gap_percent = 25;
    gap_max = 6;
    desc_ready_percent = 40;
    desc_stall_percent = 5;
    desc_stall_max = 300;
    ring_ready_percent = 50;
    run_cases('{"shape_spiral", "shape_checkerboard", "shape_diagonal", "shape_edge_pixels", "r1_word_edge",
      "r1_solid_half", "r6_extra_tuser", "r6_back_to_back", "overflow_dots", "random_dense", "resolve_window"});
  endtask

  task automatic test_registers();
    logic [23:0] response;
    logic [7:0] unknown [$] = '{8'h09, 8'h0F, 8'h13, 8'h17, 8'h20, 8'hFF};
    logic [7:0] read_only [$] = '{REG_ID, REG_REVISION, REG_ACTIVE_WIDTH, REG_ACTIVE_HEIGHT_LOW,
      REG_ACTIVE_HEIGHT_HIGH, REG_COMMIT, REG_BIST_CONTROL, REG_PLANES_LOW};
    logic [7:0] shadow [$] = '{REG_WIDTH, REG_HEIGHT_LOW, REG_HEIGHT_HIGH};
    int shadow_bits [$] = '{5, 8, 3};
    logic [23:0] burst [$];
    logic [23:0] wanted [$];
    logic [23:0] answers [$];
    ring_ready_percent = 50;
    ring_defaults("register defaults");
    foreach (unknown[i]) begin
      ring_write(unknown[i], 8'hA5);
      ring_expect(unknown[i], 8'h00, "unknown address");
    end
    for (int address = 16; address < 32; address++)
      if (address != 24) ring_expect(address[7:0], 8'h00, "status default after reset");

    // read-only registers ignore writes
    foreach (read_only[i]) ring_write(read_only[i], 8'h00);
    ring_defaults("after writes to read-only registers");
    ring_expect(REG_BIST_CONTROL, 8'h00, "BIST_CONTROL after writing 0");
    ring_expect(REG_PLANES_LOW, 8'h00, "PLANES_LOW after a write");

    // walking one through the shadow registers
    foreach (shadow[i])
      for (int bit_index = 0; bit_index < shadow_bits[i]; bit_index++) begin
        ring_write(shadow[i], 8'd1 << bit_index);
        ring_expect(shadow[i], 8'd1 << bit_index, "shadow walking one");
      end

    // frames for other nodes
    ring_transfer(8'h01, REG_WIDTH, 8'h07, response);
    if (response !== {8'h00, REG_WIDTH, 8'h07}) fail($sformatf("write with hop 1 forwarded as %h", response));
    ring_transfer(8'h85, REG_ID, 8'h3C, response);
    if (response !== {8'h84, REG_ID, 8'h3C}) fail($sformatf("read with hop 5 forwarded as %h", response));
    ring_transfer(8'h40, REG_WIDTH, 8'h09, response);
    if (response !== {8'h40, REG_WIDTH, 8'h09}) fail($sformatf("write response forwarded as %h", response));
    ring_transfer(8'h3F, REG_ID, 8'h12, response);
    if (response !== {8'h3E, REG_ID, 8'h12}) fail($sformatf("write with hop 63 forwarded as %h", response));
    ring_transfer(8'hC3, REG_ID, 8'h12, response);
    if (response !== {8'hC3, REG_ID, 8'h12}) fail($sformatf("read response forwarded as %h", response));
    ring_expect(REG_WIDTH, 8'h10, "WIDTH after frames for other nodes");

    // back-to-back frames against a mostly stalled downstream link
    ring_ready_percent = 20;
    burst = '{{8'h00, REG_WIDTH, 8'h03}, {8'h80, REG_WIDTH, 8'h00}, {8'h00, REG_HEIGHT_LOW, 8'h11},
      {8'h02, REG_HEIGHT_LOW, 8'h22}, {8'h80, REG_HEIGHT_LOW, 8'h00}, {8'h80, REG_ID, 8'hFF},
      {8'hC0, REG_ID, 8'h77}, {8'h00, REG_HEIGHT_HIGH, 8'h02}, {8'h80, REG_HEIGHT_HIGH, 8'h00},
      {8'h80, REG_REVISION, 8'h00}, {8'h81, REG_WIDTH, 8'h00}, {8'h80, REG_WIDTH, 8'h00}};
    wanted = '{{8'h40, REG_WIDTH, 8'h03}, {8'hC0, REG_WIDTH, 8'h03}, {8'h40, REG_HEIGHT_LOW, 8'h11},
      {8'h01, REG_HEIGHT_LOW, 8'h22}, {8'hC0, REG_HEIGHT_LOW, 8'h11}, {8'hC0, REG_ID, 8'hCC},
      {8'hC0, REG_ID, 8'h77}, {8'h40, REG_HEIGHT_HIGH, 8'h02}, {8'hC0, REG_HEIGHT_HIGH, 8'h02},
      {8'hC0, REG_REVISION, 8'h01}, {8'h80, REG_WIDTH, 8'h00}, {8'hC0, REG_WIDTH, 8'h03}};
    ring_send_burst(burst, answers);
    foreach (wanted[i])
      if (i >= answers.size() || answers[i] !== wanted[i])
        fail($sformatf("burst frame %0d answered %h, expected %h", i, i < answers.size() ? answers[i] : 24'h0,
          wanted[i]));
    ring_ready_percent = 50;

    // largest and smallest geometries
    commit_geometry(30, 1080);
    commit_geometry(1, 1);
    write_geometry(30, 1081);
    ring_write(REG_COMMIT, 8'h01);
    ring_poll(REG_COMMIT, 8'h03, 8'h02, "height 1081 rejected");
    wait_active(1, 1, "ACTIVE_* after a rejected commit");
    send_probe_plane(1, 1, 63, 0);
    check_status("after a 1 x 1 plane");
    run_cases('{"r6_early_tlast", "shape_u"});
  endtask

  // one-pixel planes at (0, 0) without expectations, for planes whose geometry is open
  task automatic offer_plane(input int width, input int height);
    probe_width = width;
    probe_height = height;
    probe_x = 0;
    probe_y = 0;
    mask_probe = 1;
    mask_request++;
    wait (mask_complete == mask_request);
  endtask

  function automatic logic [128:0] origin_pixel_record(input int plane);
    logic [128:0] record;
    record = '0;
    record[36:16] = 1;
    record[119:112] = plane[7:0];
    return record;
  endfunction

  function automatic logic [128:0] one_object_end_record(input int plane, input logic [3:0] flags);
    logic [128:0] record;
    record = '0;
    record[128] = 1;
    record[127] = 1;
    record[11:0] = 1;
    record[27:16] = 1;
    record[36:33] = flags;
    record[119:112] = plane[7:0];
    return record;
  endfunction

  task automatic test_commit_overlap();
    int ring_clocks;
    int sent;
    int width;
    int height;
    int offset;
    int waited;
    int first_plane;
    int delay;
    int new_after_old;
    int old_planes;
    int new_planes;
    longint release_cycle;
    longint ready_cycles;
    longint start_offset;
    longint latest_old;
    longint earliest_new;
    logic [3:0] old_flags [0:1];
    logic [128:0] as_new [$];
    logic [128:0] as_old [$];
    logic matches_new;
    logic matches_old;
    string offsets;
    ring_clocks = int'($ceil(ring_period_ns / period_ns));
    ring_ready_percent = 100;
    commit_geometry(3, 4);

    // commits six ring cycles apart in one burst, so the later ones meet the transfer of the first
    burst_write(REG_WIDTH, 8'd2);
    burst_write(REG_HEIGHT_LOW, 8'd5);
    burst_write(REG_COMMIT, 8'h01);
    burst_write(REG_HEIGHT_LOW, 8'd6);
    burst_write(REG_COMMIT, 8'h01);
    burst_read(REG_COMMIT, 8'h00, 8'h02);
    send_burst("commit during a transfer");
    check_core_geometry(2, 6, -1, "commit during a transfer");

    burst_write(REG_HEIGHT_LOW, 8'd7);
    burst_write(REG_COMMIT, 8'h01);
    burst_write(REG_HEIGHT_LOW, 8'd8);
    burst_write(REG_COMMIT, 8'h01);
    burst_write(REG_HEIGHT_LOW, 8'd9);
    burst_write(REG_COMMIT, 8'h01);
    send_burst("three commits in one burst");
    check_core_geometry(2, 9, -1, "three commits in one burst");

    burst_write(REG_WIDTH, 8'd3);
    burst_write(REG_HEIGHT_LOW, 8'd10);
    burst_write(REG_COMMIT, 8'h01);
    burst_write(REG_HEIGHT_LOW, 8'd11);
    burst_write(REG_COMMIT, 8'h01);
    burst_write(REG_WIDTH, 8'd0);
    burst_write(REG_COMMIT, 8'h01);
    burst_read(REG_COMMIT, 8'h02, 8'h02);
    burst_write(REG_WIDTH, 8'd3);
    send_burst("rejected commit behind a valid one");
    check_core_geometry(3, 11, -1, "rejected commit behind a valid one");
    ring_poll(REG_COMMIT, 8'h03, 8'h02, "COMMIT after the rejected commit");

    // a core held in reset takes no transfer, so the first commit stays in transfer and the others wait
    core_reset_assert();
    repeat (4) @(posedge clk);
    burst_write(REG_WIDTH, 8'd2);
    burst_write(REG_HEIGHT_LOW, 8'd12);
    burst_write(REG_COMMIT, 8'h01);
    burst_read(REG_COMMIT, 8'h01, 8'h03);
    burst_write(REG_HEIGHT_LOW, 8'd13);
    burst_write(REG_COMMIT, 8'h01);
    burst_read(REG_COMMIT, 8'h01, 8'h03);
    burst_write(REG_HEIGHT_LOW, 8'd14);
    burst_write(REG_COMMIT, 8'h01);
    burst_write(REG_WIDTH, 8'd0);
    burst_write(REG_COMMIT, 8'h01);
    burst_read(REG_COMMIT, 8'h03, 8'h03);
    burst_write(REG_WIDTH, 8'd2);
    burst_read(REG_ACTIVE_WIDTH, 8'd3, 8'hFF);
    burst_read(REG_ACTIVE_HEIGHT_LOW, 8'd11, 8'hFF);
    send_burst("commits while the core is in reset");
    core_reset_release();
    check_core_geometry(2, 14, 13, "commits while the core is in reset");
    ring_poll(REG_COMMIT, 8'h03, 8'h02, "COMMIT after the core reset");
    check_status("after commits during a core reset");

    // core reset asserted at each ring cycle of a transfer
    for (int step_index = 0; step_index < 10; step_index++) begin
      width = (step_index % 2 == 0) ? 3 : 2;
      height = (step_index % 2 == 0) ? 5 : 7;
      burst_write(REG_WIDTH, width[7:0]);
      burst_write(REG_HEIGHT_LOW, height[7:0]);
      send_burst("shadow geometry");
      sent = ring_bytes_sent;
      fork
        write_register(REG_COMMIT, 8'h01);
        begin
          wait (ring_bytes_sent >= sent + 3);
          repeat (step_index * ring_clocks) @(posedge clk);
          core_reset_assert();
          repeat (2) @(posedge clk);
          core_reset_release();
        end
      join
      check_core_geometry(width, height, -1, $sformatf("core reset %0d cycles after COMMIT", step_index * ring_clocks));
    end
    check_status("after core resets during transfers");

    // commits around the core's geometry request, from 12 ring cycles before ready rises to 2 after
    core_reset_assert();
    repeat (2) @(posedge clk);
    core_reset_release();
    waited = 0;
    while (s_mask_tready !== 1'b1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 5000) fail("s_mask_tready still low 5,000 cycles after a core reset");
    ready_cycles = waited;
    offsets = "";
    for (int step_index = 0; step_index < 8; step_index++) begin
      width = (step_index % 2 == 0) ? 3 : 2;
      height = (step_index % 2 == 0) ? 5 : 7;
      offset = ready_cycles - (12 - 2 * step_index) * ring_clocks - 3 * ring_clocks;
      burst_write(REG_WIDTH, width[7:0]);
      burst_write(REG_HEIGHT_LOW, height[7:0]);
      send_burst("shadow geometry");
      core_reset_assert();
      repeat (2) @(posedge clk);
      core_reset_release();
      release_cycle = cycle;
      while (cycle < release_cycle + offset) @(posedge clk);
      write_register(REG_COMMIT, 8'h01);
      offsets = {offsets, $sformatf(" %0d", ring_byte_cycle - release_cycle)};
      check_core_geometry(width, height, -1, $sformatf("COMMIT %0d cycles after a core reset",
        ring_byte_cycle - release_cycle));
    end
    $display("core ready %0d cycles after release, COMMIT written%s cycles after release", ready_cycles, offsets);
    check_status("after commits against the geometry request");

    // TUSER offered one cycle later on each pass from one ring cycle after the COMMIT byte, until the new
    // geometry is seen four times after the old
    commit_geometry(2, 2);
    capture_records = 1;
    new_after_old = 0;
    old_planes = 0;
    new_planes = 0;
    latest_old = -1;
    earliest_new = -1;
    for (delay = ring_clocks; delay <= 14 * ring_clocks && new_after_old < 4; delay++) begin
      if (old_planes == 0 && delay > 4 * ring_clocks) break;
      width = ((delay - ring_clocks) % 2 == 0) ? 1 : 2;
      height = ((delay - ring_clocks) % 2 == 0) ? 3 : 2;
      burst_write(REG_WIDTH, width[7:0]);
      burst_write(REG_HEIGHT_LOW, height[7:0]);
      send_burst("shadow geometry");
      record_policy = POLICY_DISCARD;
      records_captured.delete();
      first_plane = planes_started;
      sent = ring_bytes_sent;
      fork
        write_register(REG_COMMIT, 8'h01);
        begin
          wait (ring_bytes_sent >= sent + 3);
          repeat (delay) @(posedge clk);
          offer_plane(width, height);
        end
      join
      start_offset = plane_start_cycle - ring_byte_cycle;

      // the second plane starts once the transfer has completed, and closes the first under the old height
      ring_poll(REG_COMMIT, 8'h01, 8'h00, "transfer before the second plane");
      offer_plane(width, height);
      waited = 0;
      while (records_captured.size() < 4 && waited < 20000) begin
        @(posedge clk);
        waited++;
      end

      // under the old 2 x 2 the 1 x 3 plane has short lines and leaves a beat dropped before the next plane.
      // under the old 1 x 3 the 2 x 2 plane has long lines and is closed by the next TUSER.
      old_flags = (width == 1) ? '{4'b0010, 4'b1000} : '{4'b0101, 4'b0000};
      as_new = '{origin_pixel_record(first_plane), one_object_end_record(first_plane, 4'b0000),
        origin_pixel_record(first_plane + 1), one_object_end_record(first_plane + 1, 4'b0000)};
      as_old = '{origin_pixel_record(first_plane), one_object_end_record(first_plane, old_flags[0]),
        origin_pixel_record(first_plane + 1), one_object_end_record(first_plane + 1, old_flags[1])};
      matches_new = records_captured.size() == 4;
      matches_old = records_captured.size() == 4;
      foreach (records_captured[i]) begin
        if (i < 4 && records_captured[i] !== as_new[i]) matches_new = 0;
        if (i < 4 && records_captured[i] !== as_old[i]) matches_old = 0;
      end
      if (matches_new) begin
        new_planes++;
        if (old_planes != 0) new_after_old++;
        if (earliest_new < 0 || start_offset < earliest_new) earliest_new = start_offset;
      end else if (matches_old) begin
        old_planes++;
        new_after_old = 0;
        if (start_offset > latest_old) latest_old = start_offset;
      end else begin
        foreach (records_captured[i]) $display("  received %s", describe(records_captured[i]));
        fail($sformatf("%0d x %0d plane started %0d cycles after COMMIT matches neither the old nor the new geometry",
          width, height, start_offset));
      end
    end
    capture_records = 0;
    $display("plane start against a transfer: %0d planes at the old geometry (TUSER up to %0d cycles after the COMMIT byte), %0d at the new (from %0d cycles)",
      old_planes, latest_old, new_planes, earliest_new);
    if (old_planes == 0 || new_planes == 0)
      fail($sformatf("plane start sweep saw %0d planes at the old and %0d at the new geometry, so it missed the transfer",
        old_planes, new_planes));
    check_status("after commit_overlap");
  endtask

  // a run may name several tests, separated by commas
  string test_list [$];

  function automatic void split_tests(input string names);
    int start = 0;
    test_list.delete();
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // watchdog
  initial begin
    longint limit_cycles;
    real slowdown;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "directed";
    if (!$value$plusargs("ring_period_ns=%f", slowdown)) slowdown = 5.0;
    slowdown = (slowdown > 5.0) ? slowdown / 5.0 : 1.0;
    split_tests(name);
    limit_cycles = 0;
    foreach (test_list[i])
      limit_cycles += (test_list[i] == "workload") ? 600000 : (test_list[i] == "ring_reset") ? 400000 : 200000;
    limit_cycles = longint'(limit_cycles * slowdown);
    #(limit_cycles * period_ns * 1ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", name, limit_cycles));
    $finish;
  end

  // ring released first, then the core
  task automatic start_block();
    repeat (8) @(posedge ring_clk);
    #(1.1ns);
    ring_rst_n = 1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3ns);
    rst_n = 1;
    step(STEP_POLL, REG_STATUS, 8'h01, 8'h01, 400, "core ready after reset");
  endtask

  // both resets between the tests of one run, with the traffic settings back at their defaults
  task automatic restart_block();
    gap_percent = 0;
    gap_max = 4;
    desc_ready_percent = 100;
    desc_stall_percent = 0;
    desc_stall_max = 0;
    ring_ready_percent = 100;
    report_resolve = 0;
    resolve_per_label = 0;
    repeat (500) @(posedge clk);
    if (expect_index != expect_count)
      fail($sformatf("case %s ended with %0d of %0d records", case_name, expect_index, expect_count));
    ring_reset_assert();
    core_reset_assert();
    committed_height = DEFAULT_HEIGHT;
    record_policy = POLICY_CHECK;
    expect_index = 0;
    expect_count = 0;
    start_block();
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    mask_random = 32'h9E3779B9 ^ seed;
    desc_random = 32'h85EBCA6B ^ (seed * 3);
    ring_random = 32'hC2B2AE35 ^ (seed * 7);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    split_tests(test_name);
    start_block();
    if (ring_period_ns != 5.0)
      $display("ring period %0.3f ns, %0.2f core clock periods", ring_period_ns, ring_period_ns / period_ns);
    if (ring_period_ns < 3.0 * period_ns || ring_period_ns > 10.0 * period_ns)
      fail($sformatf("ring period %0.3f ns is outside 3 to 10 core clock periods", ring_period_ns));

    foreach (test_list[index]) begin
      if (index > 0) restart_block();
      case (test_list[index])
        "directed": test_directed();
        "workload": test_workload();
        "bist": test_bist();
        "core_reset": test_core_reset();
        "core_reset_edge": test_core_reset_edge();
        "ring_reset": test_ring_reset();
        "geometry": test_geometry();
        "errors": test_errors();
        "overflow": test_overflow();
        "fences": test_fences();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "commit_overlap": test_commit_overlap();
        default: fail($sformatf("unknown test %s", test_list[index]));
      endcase
    end

    gap_percent = 0;
    desc_ready_percent = 100;
    desc_stall_percent = 0;
    repeat (500) @(posedge clk);
    if (expect_index != expect_count)
      fail($sformatf("case %s ended with %0d of %0d records", case_name, expect_index, expect_count));
    $display("%0d records compared, %0d beats accepted, %0d cycles", records_compared,
      beats_taken, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
