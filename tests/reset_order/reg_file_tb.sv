`timescale 1ns/1ps

module reg_file_tb;

  localparam real PERIOD       = 13.333;   // clk_smp
  localparam real SKEW         = 2.0;      // second copy of the reset after the first
  localparam real LEAD_STEP    = 0.5;      // first copy before the clock edge, swept over a cycle
  localparam int  RESET_CYCLES = 32;
  localparam int  ACK_LIMIT    = 12;       // clk_smp cycles

  localparam logic [7:0]  ADDRESS_PITCH = 8'h03;
  localparam logic [15:0] VALUE         = 16'h1234;
  localparam logic [15:0] PITCH_RESET   = 16'h07D0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;               // request synchronizer
  logic        rst_flops_n = 1'b0;         // every other flop
  logic        request = 1'b0;
  logic        hold_write = 1'b0;
  logic [7:0]  hold_address = '0;
  logic [15:0] hold_wdata = '0;
  wire         acknowledge;
  wire  [15:0] read_data;
  wire         cfg_enable;
  wire         cfg_start;
  wire  [15:0] cfg_pitch;
  wire  [255:0] cfg_offset;
  wire  [511:0] cfg_gain;

  etowah_reg_file dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_flops_n  (rst_flops_n),
    .test_mode    (1'b0),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .flag_set     (4'd0),
    .cfg_enable   (cfg_enable),
    .cfg_start    (cfg_start),
    .cfg_pitch    (cfg_pitch),
    .cfg_offset   (cfg_offset),
    .cfg_gain     (cfg_gain)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int  errors = 0;
  int  runs = 0;
  bit  watching = 1'b0;
  string run_name;

  task automatic error(input string text);
    errors++;
    $display("reset_order: reg_file %s: %s at %0.3f ns", run_name, text, $realtime);
  endtask

  // READ-DATA WATCH
  always @(read_data)
    if (watching && read_data !== VALUE) error($sformatf("read_data changed to %h", read_data));

  // HANDSHAKE
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data, input bit finish);
    int count;
    @(negedge clk);
    hold_write   = write;
    hold_address = address;
    hold_wdata   = data;
    request      = 1'b1;
    count = 0;
    while (acknowledge !== 1'b1 && count < ACK_LIMIT) begin
      @(negedge clk);
      count++;
    end
    if (acknowledge !== 1'b1) error($sformatf("no acknowledge for %h", address));
    if (!finish) return;
    request = 1'b0;
    count = 0;
    while (acknowledge !== 1'b0 && count < ACK_LIMIT) begin
      @(negedge clk);
      count++;
    end
    if (acknowledge !== 1'b0) error($sformatf("acknowledge stayed high for %h", address));
  endtask

  // Both copies rise together, 1 ns after a clock edge, as the reset synchronizer releases them.
  task automatic release_reset();
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    rst_flops_n = 1'b1;
  endtask

  // The first copy falls lead ns before a clock edge and the second SKEW ns after the first.
  task automatic assert_reset(input bit synchronizer_first, input real lead);
    @(posedge clk);
    #(PERIOD - lead);
    if (synchronizer_first) rst_n = 1'b0;
    else                    rst_flops_n = 1'b0;
    #(SKEW);
    rst_n = 1'b0;
    rst_flops_n = 1'b0;
  endtask

  task automatic scenario(input bit synchronizer_first, input real lead);
    int errors_before;
    if (synchronizer_first) run_name = $sformatf("synchronizer first, lead %0.1f ns", lead);
    else                    run_name = $sformatf("flops first, lead %0.1f ns", lead);
    errors_before = errors;
    runs++;

    // RESET AND WRITE
    rst_n = 1'b0;
    rst_flops_n = 1'b0;
    repeat (3) @(posedge clk);
    release_reset();
    repeat (3) @(posedge clk);
    if (cfg_pitch !== PITCH_RESET) error($sformatf("PITCH %h after the reset", cfg_pitch));
    access(1'b1, ADDRESS_PITCH, VALUE, 1'b1);

    // READ, ACKNOWLEDGED AND HELD
    access(1'b0, ADDRESS_PITCH, 16'h0000, 1'b0);
    if (read_data !== VALUE) error($sformatf("read_data %h after the access edge", read_data));
    watching = 1'b1;
    repeat (3) @(posedge clk);

    // RESET WITH SKEW
    assert_reset(synchronizer_first, lead);
    repeat (4) @(negedge clk);
    if (cfg_pitch !== PITCH_RESET || acknowledge !== 1'b0)
      error($sformatf("the reset did not act: PITCH %h, acknowledge %b", cfg_pitch, acknowledge));
    request = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    release_reset();
    repeat (10) @(negedge clk);
    watching = 1'b0;
    if (read_data !== VALUE) error($sformatf("read_data %h after the reset", read_data));

    // The register file works again and reads the reset value.
    access(1'b0, ADDRESS_PITCH, 16'h0000, 1'b1);
    if (read_data !== PITCH_RESET) error($sformatf("read_data %h on a read after the reset", read_data));

    if (errors == errors_before) $display("reset_order: reg_file %s: read_data held %h", run_name, VALUE);
  endtask

  initial begin
    #(PERIOD / 4.0);
    for (int order = 0; order < 2; order++)
      for (real lead = LEAD_STEP; lead < PERIOD; lead += LEAD_STEP)
        scenario(order == 1, lead);
    if (errors == 0) $display("RESET ORDER PASS reg_file, %0d runs", runs);
    else             $display("RESET ORDER FAIL reg_file, %0d errors in %0d runs", errors, runs);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("RESET ORDER FAIL reg_file: time-out");
    $finish;
  end

endmodule
