`timescale 1ns/1ps

module reg_latency_tb;

  localparam int  COLUMNS          = 4;
  localparam int  SMP_RESET_CYCLES = 32;      // shortest rst_smp_n
  localparam int  REG_RESET_CYCLES = 4;       // shortest rst_reg_n
  localparam int  RISE_LIMIT       = 8;       // clk_reg cycles
  localparam int  FALL_LIMIT       = 6;       // clk_reg cycles
  localparam int  LOST_CYCLES      = 64;      // a request still waiting this long is lost
  localparam int  CASE_CYCLES      = 400;     // longest case, clk_reg cycles
  localparam int  MAX_ERRORS       = 20;
  localparam real NEVER            = 1.0e15;  // leave-reset time of a domain still in reset

  localparam logic [15:0] ID_VALUE = 16'hE710 | 16'(COLUMNS);
  localparam logic [7:0]  ADDRESS_ID = 8'h00;

  // PORTS

  logic                  clk_smp = 1'b0;
  logic                  clk_reg = 1'b0;
  logic                  rst_smp_n = 1'b1;
  logic                  rst_reg_n = 1'b1;
  logic [64*COLUMNS-1:0] adc_data = '0;
  logic                  adc_valid = 1'b0;
  logic [31:0]           enc_pos = '0;
  logic                  enc_valid = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [7:0]            reg_addr = '0;
  logic [15:0]           reg_wdata = '0;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [8:0]            scan_in = '0;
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

  // SETTINGS

  real   smp_ns = 13.333;
  real   reg_ns = 100.0;
  real   phase_ns = 3.1;                      // clk_reg starts this late
  real   step_cycles = 0.437;                 // reset position step against the request
  bit    judged = 1'b1;                       // the limits hold at this clock ratio
  string run_name = "run";
  bit    configured = 1'b0;

  initial begin
    void'($value$plusargs("smp_ns=%f", smp_ns));
    void'($value$plusargs("reg_ns=%f", reg_ns));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("step=%f", step_cycles));
    void'($value$plusargs("name=%s", run_name));
    if ($test$plusargs("no_limits")) judged = 1'b0;
    configured = 1'b1;
  end

  // CLOCKS

  initial begin
    wait (configured);
    forever #(smp_ns / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    wait (configured);
    #(phase_ns);
    forever #(reg_ns / 2.0) clk_reg = ~clk_reg;
  end

  // DOMAINS LEAVING RESET

  realtime smp_free = 0.0;
  realtime reg_free = 0.0;
  realtime smp_reset_fall = 0.0;

  always @(negedge rst_smp_n) begin
    smp_free = NEVER;
    smp_reset_fall = $realtime;
  end
  always @(negedge rst_reg_n) reg_free = NEVER;

  always @(posedge rst_smp_n) begin
    repeat (2) @(posedge clk_smp);
    if (rst_smp_n === 1'b1) smp_free = $realtime;
  end

  always @(posedge rst_reg_n) begin
    repeat (2) @(posedge clk_reg);
    if (rst_reg_n === 1'b1) reg_free = $realtime;
  end

  // RESULTS

  int      errors = 0;
  int      requests = 0;
  int      rises = 0;
  int      early_rises = 0;                   // stale acknowledges before both domains left reset
  int      falls = 0;
  int      worst_rise = -1;
  int      worst_fall = -1;
  int      worst_request_rise = -1;           // counted from reg_req
  int      worst_reset_rise = -1;             // counted from both domains leaving reset
  string   worst_rise_case = "none";
  string   worst_reset_case = "none";
  string   worst_fall_case = "none";
  string   first_error = "";
  string   case_name = "power-on";
  string   request_name = "";
  int      case_kind = 0;
  int      worst_by_kind [3] = '{-1, -1, -1};  // counted from the reset, by kind of reset
  bit      measuring = 1'b0;
  realtime req_rise = 0.0;
  realtime req_fall = 0.0;
  realtime case_start = 0.0;

  task automatic error(input string text);
    errors++;
    if (first_error == "") first_error = $sformatf("%s, case %s, %s", text, case_name, request_name);
    if (errors <= MAX_ERRORS) $display("reg_latency: %s at %0.1f ns, case %s, %s", text, $realtime, case_name, request_name);
  endtask

  function automatic realtime reference();
    realtime latest;
    latest = req_rise;
    if (smp_free > latest) latest = smp_free;
    if (reg_free > latest) latest = reg_free;
    return latest;
  endfunction

  function automatic int cycles_since(input realtime start);
    real span;
    span = ($realtime - start) / reg_ns;
    if (span <= 0.0) return 0;
    return int'($ceil(span - 1.0e-6));
  endfunction

  // ACKNOWLEDGE MONITOR

  always @(posedge reg_req) req_rise = $realtime;
  always @(negedge reg_req) req_fall = $realtime;

  always @(posedge reg_ack) if (measuring) begin
    int    cycles;
    string source;
    // Only an acknowledge that the sample side raised before its reset can arrive early.
    if (reg_req !== 1'b1) begin
      error("reg_ack rose without reg_req");
    end else if (reg_free == NEVER) begin
      error("reg_ack rose while the front end was in reset");
    end else if (smp_free == NEVER && req_rise > smp_reset_fall) begin
      error("reg_ack rose for a request raised inside the sample-domain reset");
    end else if (smp_free == NEVER || reference() >= $realtime) begin
      early_rises++;
    end else begin
      rises++;
      cycles = cycles_since(reference());
      if (reference() == req_rise) begin
        source = "the rise of reg_req";
        if (cycles > worst_request_rise) worst_request_rise = cycles;
      end else begin
        source = "both domains leaving reset";
        if (cycles > worst_by_kind[case_kind]) worst_by_kind[case_kind] = cycles;
        if (cycles > worst_reset_rise) begin
          worst_reset_rise = cycles;
          worst_reset_case = {case_name, ", ", request_name};
        end
      end
      if (cycles > worst_rise) begin
        worst_rise = cycles;
        worst_rise_case = $sformatf("%s, %s, counted from %s", case_name, request_name, source);
      end
      if (judged && cycles > RISE_LIMIT)
        error($sformatf("late rise: reg_ack rose %0d clk_reg cycles after %s (limit %0d)", cycles, source, RISE_LIMIT));
    end
  end

  always @(negedge reg_ack) if (measuring) begin
    int cycles;
    if (reg_req === 1'b1) begin
      if (rst_reg_n !== 1'b0) error("reg_ack fell while reg_req was high and rst_reg_n was high");
    end else begin
      falls++;
      cycles = cycles_since(req_fall);
      if (cycles > worst_fall) begin
        worst_fall = cycles;
        worst_fall_case = {case_name, ", ", request_name};
      end
      if (judged && cycles > FALL_LIMIT)
        error($sformatf("late fall: reg_ack fell %0d clk_reg cycles after reg_req (limit %0d)", cycles, FALL_LIMIT));
    end
  end

  always @(negedge clk_reg) if (measuring && $realtime - case_start > CASE_CYCLES * reg_ns) begin
    error($sformatf("time-out: the case took more than %0d clk_reg cycles", CASE_CYCLES));
    finish();
  end

  // HOST
  // The host lowers reg_req only while it sees reg_ack high. A register-domain reset that clears
  // an acknowledge under a held request therefore leaves the request waiting for a new one.

  logic [31:0] noise = 32'h1F2E_3D4C;

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  task automatic host_idle();
    noise = next_noise(noise);
    reg_req = 1'b0;
    reg_we = noise[0];
    reg_addr = noise[15:8];
    reg_wdata = noise[31:16];
  endtask

  function automatic bit waited_too_long();
    return smp_free != NEVER && reg_free != NEVER && cycles_since(reference()) > LOST_CYCLES;
  endfunction

  // One four-phase access from a falling edge of clk_reg. Reads go to ID and writes to a lane's
  // gain or offset, so every acknowledge carries a known reg_rdata.
  task automatic access(input bit write, input int hold);
    int held;
    noise = next_noise(noise);
    reg_we = write;
    reg_addr = write ? {noise[5] ? 3'b010 : 3'b001, noise[4:0]} : ADDRESS_ID;
    reg_wdata = noise[31:16];
    reg_req = 1'b1;
    requests++;

    forever begin
      while (reg_ack !== 1'b1) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 && waited_too_long()) begin
          error($sformatf("lost request: no reg_ack %0d clk_reg cycles after the later of the rise of reg_req and both domains leaving reset",
                          LOST_CYCLES));
          host_idle();
          return;
        end
      end
      if (write && reg_rdata !== 16'h0000)
        error($sformatf("write %h acknowledged with reg_rdata %h", reg_addr, reg_rdata));
      if (!write && reg_rdata !== ID_VALUE)
        error($sformatf("read of ID acknowledged with reg_rdata %h", reg_rdata));
      held = 0;
      while (held < hold && reg_ack === 1'b1) begin
        @(negedge clk_reg);
        held++;
      end
      if (reg_ack === 1'b1) break;
    end

    host_idle();
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0 && cycles_since(req_fall) > LOST_CYCLES) begin
        error($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", LOST_CYCLES));
        return;
      end
    end
  endtask

  // RESETS

  localparam int REG_ALONE = 0;
  localparam int SMP_ALONE = 1;
  localparam int BOTH      = 2;

  function automatic real reset_span(input int kind, input real gap, input real extra);
    real smp_length, reg_length;
    smp_length = SMP_RESET_CYCLES * smp_ns + extra;
    reg_length = REG_RESET_CYCLES * reg_ns + extra;
    case (kind)
      REG_ALONE: return reg_length;
      SMP_ALONE: return smp_length;
      default:   return (smp_length > reg_length ? smp_length : reg_length) + gap;
    endcase
  endfunction

  // Both pins fall together. The first released waits out the longer minimum, the other follows
  // after the gap.
  task automatic apply_reset(input int kind, input bit smp_first, input real gap, input real extra);
    real smp_length, reg_length, length;
    smp_length = SMP_RESET_CYCLES * smp_ns + extra;
    reg_length = REG_RESET_CYCLES * reg_ns + extra;
    if (kind != SMP_ALONE) rst_reg_n = 1'b0;
    if (kind != REG_ALONE) rst_smp_n = 1'b0;
    case (kind)
      REG_ALONE: begin
        #(reg_length);
        rst_reg_n = 1'b1;
      end
      SMP_ALONE: begin
        #(smp_length);
        rst_smp_n = 1'b1;
      end
      default: begin
        length = smp_length > reg_length ? smp_length : reg_length;
        #(length);
        if (smp_first) rst_smp_n = 1'b1;
        else           rst_reg_n = 1'b1;
        #(gap);
        rst_smp_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    endcase
  endtask

  // CASES
  // The reset falls at offset ns after the first request rises, so a negative offset raises the
  // request inside or after the reset. A second request follows as soon as the host sees reg_ack
  // low.

  task automatic run_case(input int kind, input bit smp_first, input real gap, input real offset, input real extra,
                          input bit write_first, input int hold);
    int lead;
    string order, first, second;
    lead = (offset < 0.0) ? int'($ceil(-offset / reg_ns)) + 2 : 2;
    case (kind)
      REG_ALONE: order = "rst_reg_n alone";
      SMP_ALONE: order = "rst_smp_n alone";
      default:   order = $sformatf("both, %s released first, gap %0.1f ns", smp_first ? "rst_smp_n" : "rst_reg_n", gap);
    endcase
    first = "read";
    second = "write";
    if (write_first) begin
      first = "write";
      second = "read";
    end
    case_name = $sformatf("%s %s: %s, length +%0.1f ns, reset falls %0.1f ns after reg_req, %s then %s, hold %0d",
                          run_name, clocks(), order, extra, offset, first, second, hold);
    case_kind = kind;
    case_start = $realtime;
    fork
      begin
        repeat (lead) @(negedge clk_reg);
        request_name = "first request";
        access(write_first, hold);
        request_name = "second request, raised on seeing reg_ack low";
        access(!write_first, hold);
      end
      begin
        #(lead * reg_ns + offset);
        apply_reset(kind, smp_first, gap, extra);
      end
    join

    // SETTLE
    // Both sides of the handshake must be idle before the next case.
    while (smp_free == NEVER || reg_free == NEVER) @(negedge clk_reg);
    repeat (12) @(negedge clk_reg);
  endtask

  function automatic string clocks();
    return $sformatf("(clk_smp %0.3f ns, clk_reg %0.1f ns, phase %0.2f ns)", smp_ns, reg_ns, phase_ns);
  endfunction

  task automatic sweep(input int kind, input bit smp_first, input real gap);
    real span, offset;
    int  index;
    span = reset_span(kind, gap, 0.0);
    index = 0;
    for (offset = -(span + 3.0 * reg_ns); offset <= 20.0 * reg_ns; offset += step_cycles * reg_ns) begin
      run_case(kind, smp_first, gap, offset, (index % 3 == 2) ? 1.7 * reg_ns : 0.0, (index + kind) % 2 == 1, index % 3);
      index++;
      if (errors > MAX_ERRORS) finish();
    end
  endtask

  // TWO SAMPLE-DOMAIN RESETS UNDER ONE READ
  // rst_smp_n falls just before a read rises, and a second reset of minimum length falls delay
  // ns after the first ends, so the sample side performs the read after the first reset and
  // again after the second. Once the sample side raises the repeated access's acknowledge, the
  // host lowers reg_req at the next falling edge of clk_reg if it sees reg_ack high there, and
  // otherwise waits for reg_ack as usual. A second read follows on seeing reg_ack low. The
  // sequence is reached when reg_req falls before the rising edge of clk_reg after that
  // acknowledge: the front end then leaves PORT_WAIT while the repeated acknowledge is still in
  // its synchronizer, and must hold the next request back until acknowledge_sync falls. The
  // delays step the acknowledge's phase against clk_reg, and a run with the limits fails when no
  // case reaches the sequence. At the shift mode's clocks the two clocks keep one phase for the
  // whole sweep, so there the count is only reported.

  int      double_cases = 0;
  int      double_reached = 0;
  realtime last_reg_rise = 0.0;
  bit      second_reset_over = 1'b0;

  always @(posedge clk_reg) last_reg_rise = $realtime;

  task automatic double_reset_case(input real delay);
    realtime acknowledge_rise;
    bit      dropped;
    case_name = $sformatf("%s %s: read held through two rst_smp_n of minimum length, the second %0.1f ns after the first",
                          run_name, clocks(), delay);
    case_kind = SMP_ALONE;
    case_start = $realtime;
    second_reset_over = 1'b0;
    double_cases++;
    fork
      begin
        repeat (2) @(negedge clk_reg);
        request_name = "read held through both resets";
        reg_we = 1'b0;
        reg_addr = ADDRESS_ID;
        reg_req = 1'b1;
        requests++;
        wait (second_reset_over);
        wait (dut.u_reg_file.acknowledge === 1'b1);
        acknowledge_rise = $realtime;
        @(negedge clk_reg);
        dropped = 1'b0;
        if (reg_ack === 1'b1) begin
          if (reg_rdata !== ID_VALUE) error($sformatf("read of ID acknowledged with reg_rdata %h", reg_rdata));
          if (last_reg_rise < acknowledge_rise) double_reached++;
          host_idle();
          dropped = 1'b1;
        end
        if (!dropped) begin
          while (reg_ack !== 1'b1) begin
            @(negedge clk_reg);
            if (reg_ack !== 1'b1 && waited_too_long()) begin
              error($sformatf("lost request: no reg_ack %0d clk_reg cycles after the later of the rise of reg_req and both domains leaving reset",
                              LOST_CYCLES));
              break;
            end
          end
          if (reg_ack === 1'b1 && reg_rdata !== ID_VALUE)
            error($sformatf("read of ID acknowledged with reg_rdata %h", reg_rdata));
          host_idle();
        end
        while (reg_ack !== 1'b0) begin
          @(negedge clk_reg);
          if (reg_ack !== 1'b0 && cycles_since(req_fall) > LOST_CYCLES) begin
            error($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", LOST_CYCLES));
            break;
          end
        end
        request_name = "second request, raised on seeing reg_ack low";
        access(1'b0, 0);
      end
      begin
        @(negedge clk_reg);
        #(reg_ns - 7.0);
        apply_reset(SMP_ALONE, 1'b0, 0.0, 0.0);
        #(delay);
        apply_reset(SMP_ALONE, 1'b0, 0.0, 0.0);
        second_reset_over = 1'b1;
      end
    join

    while (smp_free == NEVER || reg_free == NEVER) @(negedge clk_reg);
    repeat (12) @(negedge clk_reg);
  endtask

  task automatic double_reset_sweep();
    for (real delay = 0.0; delay <= 4.0 * reg_ns + 8.0 * smp_ns; delay += 0.173 * reg_ns) begin
      double_reset_case(delay);
      if (errors > MAX_ERRORS) finish();
    end
  endtask

  task automatic finish();
    string rise_limit, fall_limit;
    if (rises == 0 || falls == 0) error("no acknowledge was measured");
    if (judged && double_reached == 0) error("no case lowered reg_req between a repeated acknowledge and the next clk_reg edge");
    $display("reg_latency: %s: two-reset cases %0d, reg_req lowered before the clk_reg edge after the repeated acknowledge in %0d",
             run_name, double_cases, double_reached);
    $display("reg_latency: %s: worst rise %0d cycles, first in case %s", run_name, worst_rise, worst_rise_case);
    $display("reg_latency: %s: worst rise counted from both domains leaving reset %0d cycles, first in case %s",
             run_name, worst_reset_rise, worst_reset_case);
    $display("reg_latency: %s: worst rise counted from the reset %0d with rst_reg_n alone, %0d with rst_smp_n alone, %0d with both",
             run_name, worst_by_kind[REG_ALONE], worst_by_kind[SMP_ALONE], worst_by_kind[BOTH]);
    $display("reg_latency: %s: worst fall %0d cycles, first in case %s", run_name, worst_fall, worst_fall_case);
    $display("reg_latency: %s: %0d rises counted, worst %0d from reg_req and %0d from both domains leaving reset, %0d more before both left reset",
             run_name, rises, worst_request_rise, worst_reset_rise, early_rises);
    rise_limit = "not judged";
    fall_limit = "not judged";
    if (judged) begin
      rise_limit = $sformatf("limit %0d", RISE_LIMIT);
      fall_limit = $sformatf("limit %0d", FALL_LIMIT);
    end
    if (errors == 0)
      $display("REG LATENCY PASS %s worst rise %0d cycles (%s), worst fall %0d (%s), %0d requests", run_name,
               worst_rise, rise_limit, worst_fall, fall_limit, requests);
    else
      $display("REG LATENCY FAIL %s worst rise %0d cycles (%s), worst fall %0d (%s), %0d errors in %0d requests, first: %s",
               run_name, worst_rise, rise_limit, worst_fall, fall_limit, errors, requests, first_error);
    $finish;
  endtask

  // SEQUENCE

  localparam int GAPS = 9;
  real gap_ns [GAPS] = '{0.0, 1.3, 6.1, 17.9, 42.7, 95.3, 181.9, 337.1, 512.3};

  initial begin
    wait (configured);
    host_idle();

    // Power-on reset once every synchronizer holds a defined value
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    apply_reset(BOTH, 1'b0, 0.0, reg_ns);
    while (smp_free == NEVER || reg_free == NEVER) @(negedge clk_reg);
    repeat (12) @(negedge clk_reg);
    measuring = 1'b1;

    sweep(REG_ALONE, 1'b0, 0.0);
    sweep(SMP_ALONE, 1'b0, 0.0);
    for (int gap = 0; gap < GAPS; gap++) begin
      sweep(BOTH, 1'b0, gap_ns[gap]);
      if (gap != 0) sweep(BOTH, 1'b1, gap_ns[gap]);
    end
    double_reset_sweep();
    finish();
  end

endmodule
