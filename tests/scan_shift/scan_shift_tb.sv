`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 9;
  localparam int PERIOD_NS  = 50;               // 20 MHz on both clocks
  localparam int DRIVE_NS   = 10;               // tester drives 10 ns after the edge
  localparam int STROBE_NS  = PERIOD_NS - 10;   // and strobes 10 ns before the next one
  localparam int CHECKED    = 160;              // bits compared past the longest chain
  localparam int MAX_REPORT = 8;

  // CLOCKS AND PINS

  logic clk_smp = 1'b0;
  logic clk_reg = 1'b0;

  always #(PERIOD_NS / 2) begin
    clk_smp = !clk_smp;
    clk_reg = !clk_reg;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [43:0]       sum_data;
  wire               sum_valid, reg_ack;
  wire  [15:0]       reg_rdata;

  etowah_tdi dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (1'b1),
    .clk_reg   (clk_reg),
    .rst_reg_n (1'b1),
    .adc_data  ('0),
    .adc_valid (1'b0),
    .enc_pos   ('0),
    .enc_valid (1'b0),
    .sum_data  (sum_data),
    .sum_valid (sum_valid),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE

  int length   [CHAINS];
  bit inverted [CHAINS];
  bit listed   [CHAINS];

  task automatic read_chains();
    string path;
    int    file, chain, chain_length, chain_inverted, count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-shift: cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted);
      if (count != 3) break;
      if (chain < 0 || chain >= CHAINS || chain_length < 1) $fatal(1, "scan-shift: bad line for chain %0d in %s", chain, path);
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
      listed[chain]   = 1'b1;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++)
      if (!listed[index]) $fatal(1, "scan-shift: chain %0d is not in %s", index, path);
  endtask

  // PATTERNS
  // Each chain gets a 0011 toggle, a walking one and a walking zero at a position of its
  // own, then a pseudo-random tail from a seed of its own.

  bit pattern [];                               // bit of chain c at cycle t is at t*CHAINS+c

  task automatic make_patterns(int total);
    logic [31:0] state;
    pattern = new[total * CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < total; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < 8)       pattern[cycle * CHAINS + chain] = cycle[1];
        else if (cycle < 24) pattern[cycle * CHAINS + chain] = cycle == 8 + chain;
        else if (cycle < 40) pattern[cycle * CHAINS + chain] = cycle != 24 + chain;
        else                 pattern[cycle * CHAINS + chain] = state[0];
      end
    end
  endtask

  function automatic logic [CHAINS-1:0] stimulus(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) stimulus[chain] = pattern[cycle * CHAINS + chain];
  endfunction

  // SHIFT AND COMPARE

  int longest, total, errors, compared;
  int chain_errors [CHAINS];

  initial begin
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) if (length[chain] > longest) longest = length[chain];
    total = longest + CHECKED;
    make_patterns(total);

    @(posedge clk_smp);
    #(DRIVE_NS) scan_in = stimulus(0);

    for (int cycle = 1; cycle <= total; cycle++) begin
      @(posedge clk_smp);
      #(DRIVE_NS) scan_in = cycle < total ? stimulus(cycle) : '0;
      #(STROBE_NS - DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) continue;
        expected = pattern[(cycle - length[chain]) * CHAINS + chain] ^ inverted[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          errors++;
          chain_errors[chain]++;
          if (chain_errors[chain] <= MAX_REPORT)
            $display("scan-shift: chain %0d shift %0d bit %0d: scan_out is %b, expected %b",
                     chain, cycle, cycle - length[chain], scan_out[chain], expected);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_errors[chain] > 0)
        $display("scan-shift: chain %0d: %0d wrong or unknown bits of %0d", chain, chain_errors[chain], total - length[chain] + 1);
    if (errors == 0 && compared > 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts, %0d bits compared", CHAINS, total, compared);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong or unknown", errors, compared);
    $finish;
  end

endmodule
