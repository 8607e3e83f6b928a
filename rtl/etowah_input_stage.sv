// ADC input registers (E0).
module etowah_input_stage #(
  parameter int COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic [64*COLUMNS-1:0]  adc_data,
  input  logic                   adc_valid,
  output logic [64*COLUMNS-1:0]  raw_samples
);

  logic sample_clk;

  etowah_clock_gate u_gate (
    .clk       (clk),
    .enable    (adc_valid),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) raw_samples <= adc_data;

endmodule
