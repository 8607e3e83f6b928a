// Gain and offset correction of one lane, pipelined over E1 to E4.
module etowah_correction_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [3:0]  stage_valid,
  input  logic [7:0]  sample,
  input  logic [7:0]  offset,
  input  logic [15:0] gain,
  output logic [7:0]  corrected
);

  // STAGE CLOCK GATES

  logic e1_clk, e2_clk, e3_clk, e4_clk;

  etowah_clock_gate u_gate_e1 (.clk(clk), .enable(stage_valid[0]), .test_mode(test_mode), .gated_clk(e1_clk));
  etowah_clock_gate u_gate_e2 (.clk(clk), .enable(stage_valid[1]), .test_mode(test_mode), .gated_clk(e2_clk));
  etowah_clock_gate u_gate_e3 (.clk(clk), .enable(stage_valid[2]), .test_mode(test_mode), .gated_clk(e3_clk));
  etowah_clock_gate u_gate_e4 (.clk(clk), .enable(stage_valid[3]), .test_mode(test_mode), .gated_clk(e4_clk));

  // E1 OFFSET

  logic signed [8:0] sample_signed, offset_signed;
  logic signed [8:0] difference_q;               // -255 to 255

  assign sample_signed = {1'b0, sample};
  assign offset_signed = {1'b0, offset};

  always_ff @(posedge e1_clk) difference_q <= sample_signed - offset_signed;

  // E2 PARTIAL PRODUCTS

  logic signed [8:0]  gain_low, gain_high;
  logic signed [16:0] low_product_q, high_product_q;

  assign gain_low  = {1'b0, gain[7:0]};
  assign gain_high = {1'b0, gain[15:8]};

  always_ff @(posedge e2_clk) begin
    low_product_q  <= difference_q * gain_low;
    high_product_q <= difference_q * gain_high;
  end

  // E3 SUM AND ROUNDING

  logic signed [24:0] high_shifted, low_extended;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] rounded_sum;               // bits 11:0 are dropped by the shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] scaled_q;                  // -4080 to 4080

  assign high_shifted = {high_product_q, 8'd0};
  assign low_extended = {{8{low_product_q[16]}}, low_product_q};
  assign rounded_sum  = high_shifted + low_extended + 25'sd2048;

  always_ff @(posedge e3_clk) scaled_q <= rounded_sum[24:12];

  // E4 SATURATION

  logic negative, overflow;

  assign negative = scaled_q[12];
  assign overflow = !scaled_q[12] && (scaled_q[11:8] != '0);

  always_ff @(posedge e4_clk) begin
    if (negative)      corrected <= 8'd0;
    else if (overflow) corrected <= 8'd255;
    else               corrected <= scaled_q[7:0];
  end

endmodule
