`timescale 1ns/1ps

module reg_port_tb;

  localparam real PERIOD       = 100.0;    // clk_reg
  localparam real SKEW         = 2.0;      // second copy of the reset after the first
  localparam real LEAD         = 1.0;      // first copy before the clock edge
  localparam real SAMPLE_DELAY = 40.0;     // request to acknowledge on the sample side, three clk_smp cycles
  localparam int  RESET_CYCLES = 5;
  localparam int  ACK_LIMIT    = 12;       // clk_reg cycles
  localparam int  EDGES        = 6;        // edges after the new request at which the reset is tried

  localparam logic [24:0] FIRST  = {1'b1, 8'h03, 16'h1234};
  localparam logic [24:0] SECOND = {1'b1, 8'h41, 16'hBEEF};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;               // acknowledge synchronizer
  logic        rst_flops_n = 1'b0;         // every other flop
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  wire         request;
  wire         hold_write;
  wire  [7:0]  hold_address;
  wire  [15:0] hold_wdata;
  logic        acknowledge = 1'b0;
  logic [15:0] read_data = '0;

  etowah_reg_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_flops_n  (rst_flops_n),
    .test_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .hold_write   (hold_write),
    .hold_address (hold_address),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // SAMPLE SIDE
  always @(request) acknowledge <= #(SAMPLE_DELAY) request;
  always @(posedge acknowledge) read_data <= {8'h5A, hold_address};

  int          errors = 0;
  int          runs = 0;
  int          meaningful = 0;
  bit          watching = 1'b0;
  logic [24:0] held;
  string       run_name;

  task automatic error(input string text);
    errors++;
    $display("reset_order: reg_port %s: %s at %0.1f ns", run_name, text, $realtime);
  endtask

  function automatic logic [24:0] hold();
    return {hold_write, hold_address, hold_wdata};
  endfunction

  // HOLD WATCH
  always @(hold_write or hold_address or hold_wdata)
    if (watching && hold() !== held) error($sformatf("hold changed from %h to %h inside the reset", held, hold()));

  // HOST
  task automatic raise(input logic [24:0] access);
    {reg_we, reg_addr, reg_wdata} = access;
    reg_req = 1'b1;
  endtask

  task automatic wait_ack(input logic level);
    int count;
    count = 0;
    while (reg_ack !== level && count < ACK_LIMIT) begin
      @(negedge clk);
      count++;
    end
    if (reg_ack !== level) error($sformatf("reg_ack not %b within %0d cycles", level, ACK_LIMIT));
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    rst_flops_n = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    rst_flops_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // A write completes, and at the falling edge that sees reg_ack low the host raises the next
  // request; returns at that edge.
  task automatic write_then_raise();
    reset_all();
    raise(FIRST);
    @(negedge clk);
    wait_ack(1'b1);
    reg_req = 1'b0;
    wait_ack(1'b0);
    raise(SECOND);
    if (hold() !== FIRST) error($sformatf("hold %h after the first write", hold()));
  endtask

  // The rising edge after the new request at which the hold loads without a reset.
  task automatic load_edge(output int found);
    realtime start;
    run_name = "without a reset";
    write_then_raise();
    start = $realtime;
    found = 0;
    for (int edge_number = 1; edge_number <= EDGES && found == 0; edge_number++) begin
      @(posedge clk);
      #1.0;
      if (hold() === SECOND) found = edge_number;
    end
    if (found == 0) error("the hold never loaded the second request");
    wait_ack(1'b1);
    reg_req = 1'b0;
    wait_ack(1'b0);
  endtask

  task automatic scenario(input bit synchronizer_first, input int edge_number, input int load);
    realtime start;
    int errors_before;
    if (synchronizer_first) run_name = $sformatf("synchronizer first, edge %0d", edge_number);
    else                    run_name = $sformatf("flops first, edge %0d", edge_number);
    errors_before = errors;
    runs++;

    write_then_raise();
    start = $realtime;

    // RESET WITH SKEW, LEAD ns BEFORE THE CHOSEN EDGE
    // The watch starts when the reset reaches the flops that open the hold's gate. In the other
    // order the front end can still accept the request at the edge inside the skew.
    #(start + PERIOD / 2.0 + (edge_number - 1) * PERIOD - LEAD - $realtime);
    if (synchronizer_first) begin
      rst_n = 1'b0;
      #(SKEW);
    end
    held = hold();
    if (held === FIRST) meaningful++;
    watching = 1'b1;
    rst_flops_n = 1'b0;
    #(synchronizer_first ? 0.0 : SKEW);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    rst_flops_n = 1'b1;

    // ACCEPTED AT THE SECOND EDGE AFTER THE RESET ENDS
    @(posedge clk);
    #1.0;
    watching = 1'b0;
    if (hold() !== held) error($sformatf("hold %h at the first edge after the reset", hold()));
    @(posedge clk);
    #1.0;
    if (hold() !== SECOND) error($sformatf("hold %h at the second edge after the reset, expected %h", hold(), SECOND));
    @(negedge clk);
    wait_ack(1'b1);
    reg_req = 1'b0;
    wait_ack(1'b0);

    if (errors == errors_before)
      $display("reset_order: reg_port %s: hold kept %h through the reset", run_name, held);
  endtask

  initial begin
    int load;
    #(PERIOD / 4.0);
    load_edge(load);
    $display("reset_order: reg_port: without a reset the hold loads at edge %0d after the new request", load);
    for (int order = 0; order < 2; order++)
      for (int edge_number = 1; edge_number <= load + 1; edge_number++)
        scenario(order == 1, edge_number, load);
    if (meaningful == 0) error("no run reset the front end before the hold loaded");
    if (errors == 0) $display("RESET ORDER PASS reg_port, %0d runs, %0d before the load", runs, meaningful);
    else             $display("RESET ORDER FAIL reg_port, %0d errors in %0d runs", errors, runs);
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("RESET ORDER FAIL reg_port: time-out");
    $finish;
  end

endmodule
