`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks come from one source, so every chain shifts on the same edge.
  always #5 clock = ~clock;

  ccl_top dut (
    .clk(clock),
    .rst_n(1'b1),
    .ring_clk(clock),
    .ring_rst_n(1'b1),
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

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int errors [CHAINS];

  // chain list: chain, clock, position, cell_name, polarity
  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    int position;
    string clock_name;
    string cell_name;
    string polarity;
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
      length[chain] = position;
      // scan_out is the last cell's QN, so it is inverted against that cell's polarity
      inverted[chain] = (polarity == "+");
    end
    $fclose(file);
  endtask

  int cycles;
  int longest;
  int total;
  int failed;
  int seed;
  bit expected;
  string chain_path;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("SCAN_SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      errors[k] = 0;
    end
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
    cycles = longest + EXTRA_CYCLES;

    // a pseudo-random pattern of its own for each chain, so that swapped chains differ
    for (int k = 0; k < CHAINS; k++) begin
      seed = 32'h1234_5678 + k * 32'h9e37_79b9;
      for (int t = 0; t < cycles; t++)
        pattern[k][t] = $random(seed) & 1;
    end

    // shift: scan_in changes after the falling edge, scan_out is read before the next rising edge
    @(negedge clock);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[k][t];
      @(posedge clock);
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (t + 1 >= length[k]) begin
          expected = pattern[k][t + 1 - length[k]] ^ inverted[k];
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4)
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", k, t, scan_out[k], expected);
            errors[k]++;
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %2d length %4d %s out, %0d of %0d bits wrong", k, length[k],
               inverted[k] ? "inverted" : "true", errors[k], cycles + 1 - length[k]);
      if (errors[k] != 0)
        failed++;
    end
    $display("scan_shift: %0d flops in %0d chains, %0d shift cycles", total, CHAINS, cycles);
    if (failed == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
