`timescale 1ns/1ps

module xcheck_tb;

  localparam int  COLUMNS          = 4;
  localparam real SMP_PERIOD_NS    = 13.333;
  localparam real REG_PERIOD_NS    = 100.0;
  localparam real REG_PHASE_NS     = 37.1;    // clk_reg starts off the clk_smp grid
  localparam int  SMP_RESET_CYCLES = 32;      // shortest rst_smp_n
  localparam int  REG_RESET_CYCLES = 4;       // shortest rst_reg_n
  localparam int  ACK_LIMIT        = 40;      // clk_reg cycles
  localparam int  PITCH            = 40;      // one count per set, so a 40-entry window
  localparam int  MAX_SETS         = 400;
  localparam int  VALID_SETS       = 16;      // valid sums to see before the sets stop
  localparam real WATCHDOG_NS      = 200000.0;

  localparam logic [15:0] ID_VALUE = 16'hE710 | 16'(COLUMNS);

  // PORTS
  // Every input starts at X, as does every flop and memory word.

  logic                  clk_smp = 1'b0;
  logic                  clk_reg = 1'b0;
  logic                  rst_smp_n;
  logic                  rst_reg_n;
  logic [64*COLUMNS-1:0] adc_data;
  logic                  adc_valid;
  logic [31:0]           enc_pos;
  logic                  enc_valid;
  logic                  reg_req;
  logic                  reg_we;
  logic [7:0]            reg_addr;
  logic [15:0]           reg_wdata;
  logic                  scan_en;
  logic                  test_mode;
  logic [8:0]            scan_in;
  wire  [11*COLUMNS-1:0] sum_data;
  wire                   sum_valid;
  wire                   reg_ack;
  wire  [15:0]           reg_rdata;
  wire  [8:0]            scan_out;

  etowah_tdi dut (
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .enc_pos   (enc_pos),
    .enc_valid (enc_valid),
    .sum_data  (sum_data),
    .sum_valid (sum_valid),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // With +clocks_first the clocks run for three cycles with every input at X before the resets
  // are asserted, so gated clocks see X edges. Otherwise the clocks start once both resets are
  // asserted, and a flop behind a closed clock gate keeps its X until its own reset clears it.

  bit clocks_first, clocks_on;

  initial begin
    wait (clocks_on);
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    wait (clocks_on);
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = !clk_reg;
  end

  // X AND Z MONITOR
  // Each domain's outputs are watched from the end of its shortest reset.

  bit smp_armed, reg_armed;
  int errors;
  bit reported [5];

  task automatic judge(int index, string name, bit unknown, string value);
    if (unknown) begin
      errors++;
      if (!reported[index]) $display("xcheck: %s is %s at %0.3f ns", name, value, $realtime);
      reported[index] = 1'b1;
    end
  endtask

  task automatic check_smp();
    judge(0, "sum_valid", $isunknown(sum_valid), $sformatf("%b", sum_valid));
    judge(1, "sum_data", $isunknown(sum_data), $sformatf("%h", sum_data));
    judge(4, "scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
  endtask

  task automatic check_reg();
    judge(2, "reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack));
    judge(3, "reg_rdata", $isunknown(reg_rdata), $sformatf("%h", reg_rdata));
  endtask

  always @(sum_valid or sum_data or scan_out or posedge clk_smp or negedge clk_smp or posedge clk_reg or negedge clk_reg)
    if (smp_armed) check_smp();

  always @(reg_ack or reg_rdata or posedge clk_smp or negedge clk_smp or posedge clk_reg or negedge clk_reg)
    if (reg_armed) check_reg();

  // RESETS

  task automatic reset_smp();
    repeat (SMP_RESET_CYCLES) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    smp_armed = 1'b1;
    check_smp();
  endtask

  task automatic reset_reg();
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_armed = 1'b1;
    check_reg();
  endtask

  // REGISTER PORT

  int accesses;

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data,
                        output logic [15:0] read_value);
    int waited;
    @(posedge clk_reg);
    #10;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      #1 waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("xcheck: no acknowledge for address %h within %0d clk_reg cycles", address, ACK_LIMIT);
    end
    read_value = reg_rdata;
    @(posedge clk_reg);
    #10 reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      #1 waited++;
    end
    accesses++;
  endtask

  // SAMPLE SETS
  // One count per set at a 40-count pitch keeps the window at 40 entries, so the column sums
  // turn valid after about 7 x 40 sets.

  int sets, valid_sums;

  always @(posedge clk_smp) if (sum_valid === 1'b1) valid_sums++;

  task automatic run_sets();
    while (sets < MAX_SETS && valid_sums < VALID_SETS) begin
      @(posedge clk_smp);
      #2;
      adc_valid = 1'b1;
      enc_valid = 1'b1;
      enc_pos   = enc_pos + 1;
      for (int word = 0; word < 2 * COLUMNS; word++) adc_data[32*word +: 32] = $urandom;
      sets++;
    end
    @(posedge clk_smp);
    #2;
    adc_valid = 1'b0;
    enc_valid = 1'b0;
    adc_data  = '0;
    repeat (20) @(posedge clk_smp);
  endtask

  // SEQUENCE

  logic [15:0] value;

  initial begin
    clocks_first = $test$plusargs("clocks_first");
    if (clocks_first) begin
      clocks_on = 1'b1;
      repeat (3) @(posedge clk_smp);
    end

    // Idle inputs, both resets
    #2;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    adc_valid = 1'b0;
    adc_data  = '0;
    enc_valid = 1'b0;
    enc_pos   = '0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    #2 clocks_on = 1'b1;
    fork
      reset_smp();
      reset_reg();
    join
    repeat (100) @(posedge clk_smp);

    // Register accesses
    access(1'b0, 8'h00, 16'h0000, value);
    if (value !== ID_VALUE) begin
      errors++;
      $display("xcheck: ID reads %h, expected %h", value, ID_VALUE);
    end
    access(1'b1, 8'h03, 16'(PITCH), value);
    access(1'b1, 8'h20, 16'h1200, value);
    access(1'b1, 8'h47, 16'h0010, value);
    access(1'b0, 8'h20, 16'h0000, value);
    access(1'b1, 8'h02, 16'h000F, value);
    access(1'b0, 8'h7F, 16'h0000, value);
    access(1'b1, 8'h01, 16'h0001, value);

    // Sample sets through the ring
    run_sets();
    access(1'b0, 8'h02, 16'h0000, value);
    access(1'b0, 8'h01, 16'h0000, value);

    if (valid_sums == 0) begin
      errors++;
      $display("xcheck: sum_valid never rose in %0d sets", sets);
    end
    if (errors == 0)
      $display("XCHECK PASS: no X or Z on sum_valid, sum_data, reg_ack, reg_rdata or scan_out after reset (%0d accesses, %0d sets, %0d valid sums)",
               accesses, sets, valid_sums);
    else
      $display("XCHECK FAIL: %0d unknown samples or errors", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
