`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;

  logic clock = 1'b0;
  logic core_reset_n = 1'b1;
  logic ring_reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks come from one source, so every chain shifts on the same edge.
  always #5 clock = ~clock;

  ccl_top dut (
    .clk(clock),
    .rst_n(core_reset_n),
    .ring_clk(clock),
    .ring_rst_n(ring_reset_n),
    .s_mask_tdata(64'd0),
    .s_mask_tvalid(1'b0),
    .s_mask_tready(),
    .s_mask_tuser(1'b0),
    .s_mask_tlast(1'b0),
    .m_desc_tdata(),
    .m_desc_tvalid(),
    .m_desc_tready(1'b0),
    .m_desc_tlast(),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_out_data(),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef enum int {NO_RESET, CORE_RESET, RING_RESET} reset_t;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  reset_t set_by [CHAINS][MAX_LENGTH + 1];
  int reset_cells [3];

  // Expected cell contents, in a ring a chain so that a shift moves only the
  // head. The value kept for position p is its content inverted p - 1 times,
  // which a shift leaves unchanged.
  bit kept [CHAINS][MAX_LENGTH];
  bit known [CHAINS][MAX_LENGTH];
  int head [CHAINS];

  // chain list: chain, clock, position, cell_name, polarity
  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    int position;
    string clock_name;
    string cell_name;
    string polarity;
    string wanted;
    string header;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL: cannot open chain list %s", path);
      $finish;
    end
    void'($fgets(header, file));
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %s %s\n", chain, clock_name, position, cell_name, polarity);
      if (fields != 5)
        break;
      if (chain < 0 || chain >= CHAINS || position != length[chain] + 1 || position > MAX_LENGTH) begin
        $display("SCAN_SHIFT FAIL: chain list line out of order: %0d %0d %s", chain, position, cell_name);
        $finish;
      end
      // every scan cell drives the next from QN, so odd positions hold scan_in true
      wanted = (position % 2) ? "+" : "-";
      if (polarity != wanted) begin
        $display("SCAN_SHIFT FAIL: chain list polarity %s at chain %0d position %0d", polarity, chain, position);
        $finish;
      end
      length[chain] = position;
      inverted[chain] = (polarity == "+");
      if (cell_name.substr(0, 12) == "u_core_reset.")
        set_by[chain][position] = CORE_RESET;
      else if (cell_name.substr(0, 12) == "u_ring_reset.")
        set_by[chain][position] = RING_RESET;
      else
        set_by[chain][position] = NO_RESET;
      reset_cells[set_by[chain][position]]++;
    end
    $fclose(file);
  endtask

  function automatic int slot(input int chain, input int position);
    return (head[chain] + position - 1) % length[chain];
  endfunction

  // One shift cycle: scan_in changes after the falling edge, scan_out is read
  // before the next rising edge and compared where the model knows the value.
  task automatic shift(input bit [CHAINS-1:0] value, input int cycle);
    bit expected;
    scan_in = value;
    @(posedge clock);
    @(negedge clock);
    for (int k = 0; k < CHAINS; k++) begin
      head[k] = (head[k] + length[k] - 1) % length[k];
      kept[k][head[k]] = value[k];
      known[k][head[k]] = 1'b1;
      if (known[k][slot(k, length[k])]) begin
        expected = ~(kept[k][slot(k, length[k])] ^ ((length[k] - 1) % 2));
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (errors[k] < 4)
            $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          errors[k]++;
        end
      end
    end
  endtask

  // A short low pulse on one reset while the clock is low. Only the reset
  // synchronizer flops have an asynchronous set, so they alone change, to 1.
  task automatic pulse(input reset_t which, output int changed);
    changed = 0;
    #1;
    if (which == CORE_RESET)
      core_reset_n = 1'b0;
    else
      ring_reset_n = 1'b0;
    #1;
    core_reset_n = 1'b1;
    ring_reset_n = 1'b1;
    for (int k = 0; k < CHAINS; k++)
      for (int p = 1; p <= length[k]; p++)
        if (set_by[k][p] == which) begin
          if (known[k][slot(k, p)] && (kept[k][slot(k, p)] ^ ((p - 1) % 2)) == 1'b0)
            changed++;
          kept[k][slot(k, p)] = 1'b1 ^ ((p - 1) % 2);
          known[k][slot(k, p)] = 1'b1;
        end
  endtask

  int cycles;
  int core_pulse;
  int ring_pulse;
  int longest;
  int total;
  int failed;
  int seed;
  int core_changed;
  int ring_changed;
  bit [CHAINS-1:0] value;
  string chain_path;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("SCAN_SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      errors[k] = 0;
      checked[k] = 0;
      head[k] = 0;
      for (int p = 0; p < MAX_LENGTH; p++)
        known[k][p] = 1'b0;
    end
    reset_cells = '{0, 0, 0};
    read_chains(chain_path);

    longest = 0;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0) begin
        $display("SCAN_SHIFT FAIL: chain %0d is missing from the chain list", k);
        $finish;
      end
      longest = (length[k] > longest) ? length[k] : longest;
      total += length[k];
    end
    if (reset_cells[CORE_RESET] == 0 || reset_cells[RING_RESET] == 0) begin
      $display("SCAN_SHIFT FAIL: the chain list holds %0d u_core_reset and %0d u_ring_reset flops",
               reset_cells[CORE_RESET], reset_cells[RING_RESET]);
      $finish;
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    core_pulse = longest;
    ring_pulse = longest + 1;

    // A pseudo-random pattern of its own for each chain, so that swapped chains
    // differ. The bits that reach a reset synchronizer flop just before its
    // reset pulse are chosen to leave it at 0, so that the set shows as one
    // flipped bit at the cycle that its listed position gives.
    for (int k = 0; k < CHAINS; k++) begin
      seed = 32'h1234_5678 + k * 32'h9e37_79b9;
      for (int t = 0; t < cycles; t++)
        pattern[k][t] = $random(seed) & 1;
      for (int p = 1; p <= length[k]; p++)
        if (set_by[k][p] != NO_RESET)
          pattern[k][(set_by[k][p] == CORE_RESET ? core_pulse : ring_pulse) - p] = (p - 1) % 2;
    end

    @(negedge clock);
    for (int t = 0; t < cycles; t++) begin
      if (t == core_pulse)
        pulse(CORE_RESET, core_changed);
      if (t == ring_pulse)
        pulse(RING_RESET, ring_changed);
      for (int k = 0; k < CHAINS; k++)
        value[k] = pattern[k][t];
      shift(value, t);
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %2d length %4d %s out, %0d of %0d bits wrong", k, length[k],
               inverted[k] ? "inverted" : "true", errors[k], checked[k]);
      if (errors[k] != 0)
        failed++;
    end
    $display("scan_shift: %0d flops in %0d chains, %0d shift cycles", total, CHAINS, cycles);
    $display("scan_shift: rst_n pulsed on %0d of %0d u_core_reset flops holding 0, ring_rst_n on %0d of %0d u_ring_reset flops holding 0",
             core_changed, reset_cells[CORE_RESET], ring_changed, reset_cells[RING_RESET]);
    if (core_changed != reset_cells[CORE_RESET] || ring_changed != reset_cells[RING_RESET]) begin
      $display("SCAN_SHIFT FAIL: a reset synchronizer flop held 1 before its reset pulse");
      failed++;
    end
    if (failed == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
