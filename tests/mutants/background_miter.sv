module background_miter
  import ccl_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic request,
  input  logic front_idle,
  input  logic back_idle,
  input  logic plane_active,
  input  logic table_ready,
  input  logic [NUM_TABLE_BANKS-1:0] table_fail,
  input  logic [NUM_LINE_RAMS-1:1] other_line_fail,
  input  logic line_ren,
  input  logic [5:0] line_raddr,
  input  logic line_wen,
  input  logic [5:0] line_waddr,
  input  logic [63:0] line_wdata,

  // read data of the design's cut macro, which the mutant's macro returns inverted for every word
  // that it last wrote inverted
  input  logic [63:0] line_read_data
);

  typedef struct packed {
    logic hold;
    logic table_init;
    logic taken;
    logic pending;
    logic running;
    logic done;
    logic failed;
    logic [NUM_TABLE_BANKS+NUM_LINE_RAMS-1:0] pass;
    bist_op_t table_op;
    bist_op_t line_op;
  } ports_t;

  ports_t design_ports;
  ports_t mutant_ports;
  bist_op_t design_line_stage;
  bist_op_t mutant_line_stage;
  logic [NUM_LINE_RAMS-1:0] design_line_fail;
  logic [NUM_LINE_RAMS-1:0] mutant_line_fail;
  logic [NUM_LINE_RAMS-1:0] design_line_fail_stage;
  logic [NUM_LINE_RAMS-1:0] mutant_line_fail_stage;

  ccl_bist u_design (
    .clk(clk),
    .reset(reset),
    .request(request),
    .front_idle(front_idle),
    .back_idle(back_idle),
    .plane_active(plane_active),
    .table_ready(table_ready),
    .hold(design_ports.hold),
    .table_init(design_ports.table_init),
    .table_op(design_ports.table_op),
    .line_op(design_ports.line_op),
    .table_fail(table_fail),
    .line_fail(design_line_fail_stage),
    .taken(design_ports.taken),
    .pending(design_ports.pending),
    .running(design_ports.running),
    .done(design_ports.done),
    .failed(design_ports.failed),
    .pass(design_ports.pass)
  );

  ccl_bist_mutant u_mutant (
    .clk(clk),
    .reset(reset),
    .request(request),
    .front_idle(front_idle),
    .back_idle(back_idle),
    .plane_active(plane_active),
    .table_ready(table_ready),
    .hold(mutant_ports.hold),
    .table_init(mutant_ports.table_init),
    .table_op(mutant_ports.table_op),
    .line_op(mutant_ports.line_op),
    .table_fail(table_fail),
    .line_fail(mutant_line_fail_stage),
    .taken(mutant_ports.taken),
    .pending(mutant_ports.pending),
    .running(mutant_ports.running),
    .done(mutant_ports.done),
    .failed(mutant_ports.failed),
    .pass(mutant_ports.pass)
  );

  // register stages and test enable as ccl_top has them, one line collar on each copy
  bist_op_t design_op_stage;
  bist_op_t mutant_op_stage;

  always_ff @(posedge clk) begin
    design_op_stage <= design_ports.line_op;
    mutant_op_stage <= mutant_ports.line_op;
    design_line_fail_stage <= design_line_fail;
    mutant_line_fail_stage <= mutant_line_fail;
    if (reset) begin
      design_op_stage.enable <= 1'b0;
      mutant_op_stage.enable <= 1'b0;
    end
  end

  always_comb begin
    design_line_stage = design_op_stage;
    design_line_stage.test = test_mode;
    mutant_line_stage = mutant_op_stage;
    mutant_line_stage.test = test_mode;
  end

  assign design_line_fail[NUM_LINE_RAMS-1:1] = other_line_fail;
  assign mutant_line_fail[NUM_LINE_RAMS-1:1] = other_line_fail;

  ccl_line_ram u_design_ram (
    .clk(clk),
    .ren(line_ren),
    .raddr(line_raddr),
    .rdata(),
    .wen(line_wen),
    .waddr(line_waddr),
    .wdata(line_wdata),
    .bist(design_line_stage),
    .bist_fail(design_line_fail[0])
  );

  ccl_line_ram_mutant u_mutant_ram (
    .clk(clk),
    .ren(line_ren),
    .raddr(line_raddr),
    .rdata(),
    .wen(line_wen),
    .waddr(line_waddr),
    .wdata(line_wdata),
    .bist(mutant_line_stage),
    .bist_fail(mutant_line_fail[0])
  );

  // words whose last write was inverted in the mutant, and the flag of the last read
  logic [LINE_WORDS-1:0] inverted;
  logic read_inverted;

  always_ff @(posedge clk) begin
    if (u_design_ram.macro_ren)
      read_inverted <= inverted[u_design_ram.macro_raddr];
    if (u_design_ram.macro_wen)
      inverted[u_design_ram.macro_waddr] <= u_mutant_ram.macro_wdata != u_design_ram.macro_wdata;
  end

  // the copies agree everywhere but in the line operation's data and in the write data while the
  // collar drives the macro
  logic same_pins;
  logic write_relation;

  assign same_pins =
    u_design_ram.macro_ren == u_mutant_ram.macro_ren &&
    u_design_ram.macro_raddr == u_mutant_ram.macro_raddr &&
    u_design_ram.macro_wen == u_mutant_ram.macro_wen &&
    u_design_ram.macro_waddr == u_mutant_ram.macro_waddr;

  assign write_relation =
    u_mutant_ram.macro_wdata == u_design_ram.macro_wdata ||
    (u_mutant_ram.macro_wdata == ~u_design_ram.macro_wdata && u_design_ram.collar_enable);

  always_comb begin
    assert (design_ports.hold == mutant_ports.hold);
    assert (design_ports.table_init == mutant_ports.table_init);
    assert (design_ports.taken == mutant_ports.taken);
    assert (design_ports.pending == mutant_ports.pending);
    assert (design_ports.running == mutant_ports.running);
    assert (design_ports.done == mutant_ports.done);
`ifndef PINS_ONLY
    assert (design_ports.failed == mutant_ports.failed);
    assert (design_ports.pass == mutant_ports.pass);
`endif
    assert (design_ports.table_op == mutant_ports.table_op);
    assert (same_pins);
    if (u_design_ram.macro_wen)
      assert (write_relation);
  end

`ifndef PINS_ONLY
`ifndef PORTS_ONLY
  // The pass bits rest on the order of March C-, which no engine found unaided. The assertions below
  // state that order as invariants of the miter, so they are proved with the ports and let induction close.
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;

  logic [2:0] state;
  logic line_busy;
  logic [2:0] element;
  logic phase;
  logic [5:0] address;
  bist_op_t design_collar;
  bist_op_t mutant_collar;

  assign state = u_design.state;
  assign line_busy = u_design.u_line_march.busy;
  assign element = u_design.u_line_march.element;
  assign phase = u_design.u_line_march.phase;
  assign address = u_design.u_line_march.addr;
  assign design_collar = u_design_ram.collar;
  assign mutant_collar = u_mutant_ram.collar;

  // march position
  logic [6:0] early_step;
  logic marching;
  logic first_element;
  logic words_landed;
  logic cleared;
  logic fail_staged;

  assign early_step = {address, phase};
  assign marching = state == MARCH || state == DRAIN;
  assign first_element = line_busy && element == 3'd0;
  assign words_landed = marching && !first_element && !(line_busy && element == 3'd1 && early_step < 7'd3);
  assign cleared = (marching || state == RELEASE) && !(first_element && address < 6'd3);
  assign fail_staged = cleared && !(first_element && address < 6'd4);

  // enabled operation of one stage
  function automatic logic issues(bist_op_t op, logic write, logic [5:0] word);
    return op.enable && op.ce && op.we == write && op.addr == {2'b00, word};
  endfunction

  // words landed in element 0 and early in element 1
  logic [LINE_WORDS-1:0] landed_first;
  logic [LINE_WORDS-1:0] landed_second;

  always_comb
    for (int word = 0; word < LINE_WORDS; word++) begin
      landed_first[word] = inverted[word] || !(7'(word) + 7'd3 < {1'b0, address});
      landed_second[word] = inverted[word] || !(7'(word) < 7'd61 + early_step);
    end

  always_comb begin
    // copies agree apart from the data bit
    assert (u_design.state == u_mutant.state);
    assert (u_design.u_request_sync.first_stage == u_mutant.u_request_sync.first_stage);
    assert (u_design.u_request_sync.second_stage == u_mutant.u_request_sync.second_stage);
    assert (u_design.hold_time == u_mutant.hold_time);
    assert (u_design.idle_time == u_mutant.idle_time);
    assert (u_design.drain_time == u_mutant.drain_time);
    assert (u_design.sweep_started == u_mutant.sweep_started);
    assert (u_design.u_table_march.busy == u_mutant.u_table_march.busy);
    assert (u_design.u_table_march.element == u_mutant.u_table_march.element);
    assert (u_design.u_table_march.phase == u_mutant.u_table_march.phase);
    assert (u_design.u_table_march.addr == u_mutant.u_table_march.addr);
    assert (u_design.u_line_march.busy == u_mutant.u_line_march.busy);
    assert (u_design.u_line_march.element == u_mutant.u_line_march.element);
    assert (u_design.u_line_march.phase == u_mutant.u_line_march.phase);
    assert (u_design.u_line_march.addr == u_mutant.u_line_march.addr);
    assert (design_ports.line_op.enable == mutant_ports.line_op.enable);
    assert (design_ports.line_op.ce == mutant_ports.line_op.ce);
    assert (design_ports.line_op.we == mutant_ports.line_op.we);
    assert (design_ports.line_op.addr == mutant_ports.line_op.addr);
    assert (design_ports.line_op.check == mutant_ports.line_op.check);
    assert (design_ports.line_op.clear == mutant_ports.line_op.clear);
    assert (design_line_fail_stage[NUM_LINE_RAMS-1:1] == mutant_line_fail_stage[NUM_LINE_RAMS-1:1]);
    assert (design_op_stage.enable == mutant_op_stage.enable);
    assert (design_op_stage.ce == mutant_op_stage.ce);
    assert (design_op_stage.we == mutant_op_stage.we);
    assert (design_op_stage.addr == mutant_op_stage.addr);
    assert (design_op_stage.check == mutant_op_stage.check);
    assert (design_op_stage.clear == mutant_op_stage.clear);
    assert (u_design_ram.collar_enable == u_mutant_ram.collar_enable);
    assert (u_design_ram.u_collar_gate.u_cell.open == u_mutant_ram.u_collar_gate.u_cell.open);
    assert (design_collar.enable == mutant_collar.enable);
    assert (design_collar.ce == mutant_collar.ce);
    assert (design_collar.we == mutant_collar.we);
    assert (design_collar.addr == mutant_collar.addr);
    assert (design_collar.check == mutant_collar.check);
    assert (design_collar.clear == mutant_collar.clear);
    assert (u_design_ram.checking == u_mutant_ram.checking);

    // an enabled collar loaded at the last edge
    if (u_design_ram.collar_enable)
      assert (u_design_ram.u_collar_gate.u_cell.open && design_collar.enable);

    // data bit inverted once enabled
    if (design_ports.line_op.enable)
      assert (mutant_ports.line_op.data != design_ports.line_op.data);
    if (design_op_stage.enable)
      assert (mutant_op_stage.data != design_op_stage.data);
    if (u_design_ram.collar_enable)
      assert (mutant_collar.data != design_collar.data);

    // collar enabled through the march
    if (line_busy)
      assert (state == MARCH && element <= 3'd5);
    if (first_element || element == 3'd5)
      assert (!phase);
    if (marching && !(first_element && address < 6'd2))
      assert (design_ports.line_op.enable && design_op_stage.enable && u_design_ram.collar_enable);

    // clear one stage ahead of the first write
    if (first_element && address == 6'd0)
      assert (design_ports.line_op.enable && design_ports.line_op.clear && !design_ports.line_op.ce);
    if (first_element && address == 6'd1)
      assert (design_op_stage.enable && design_op_stage.clear && !design_op_stage.ce);
    if (first_element && address == 6'd2)
      assert (u_design_ram.collar_enable && design_collar.clear && !design_collar.ce);
    if (first_element && address >= 6'd3)
      assert (!u_design_ram.checking);

    // element 0 writes three stages ahead
    if (first_element && address >= 6'd1)
      assert (issues(design_ports.line_op, 1'b1, address - 6'd1));
    if (first_element && address >= 6'd2)
      assert (issues(design_op_stage, 1'b1, address - 6'd2));
    if (first_element && address >= 6'd3)
      assert (issues(design_collar, 1'b1, address - 6'd3));
    if (first_element)
      assert (&landed_first);

    // last writes of element 0
    if (line_busy && element == 3'd1 && early_step == 7'd0)
      assert (issues(design_ports.line_op, 1'b1, 6'd63));
    if (line_busy && element == 3'd1 && early_step < 7'd2)
      assert (issues(design_op_stage, 1'b1, 6'(early_step + 7'd62)));
    if (line_busy && element == 3'd1 && early_step < 7'd3)
      assert (issues(design_collar, 1'b1, 6'(early_step + 7'd61)) && &landed_second);

    // every word inverted before the first read
    if (words_landed)
      assert (&inverted);
    if (cleared && design_collar.ce && !design_collar.we)
      assert (words_landed);

    // no read left after the march
    if (state == DRAIN)
      assert (!design_ports.line_op.ce);
    if (state == DRAIN && u_design.drain_time >= 2'd1)
      assert (!design_op_stage.ce);
    if (state == DRAIN && u_design.drain_time >= 2'd2)
      assert (!design_collar.ce);
    if (state == DRAIN && u_design.drain_time == 2'd3)
      assert (!u_design_ram.checking);
    if (state == RELEASE)
      assert (!design_ports.line_op.ce && !design_op_stage.ce && !design_collar.ce && !u_design_ram.checking);

    // fail bits alike once the clear has passed
    if (cleared && u_design_ram.checking)
      assert (read_inverted && u_mutant_ram.expected != u_design_ram.expected);
    if (cleared)
      assert (design_line_fail[0] == mutant_line_fail[0]);
    if (fail_staged)
      assert (design_line_fail_stage[0] == mutant_line_fail_stage[0]);
  end
`endif
`endif

endmodule
