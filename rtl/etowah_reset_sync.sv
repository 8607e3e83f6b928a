// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module etowah_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) stage_q <= '0;
    else            stage_q <= {stage_q[0], 1'b1};
  end

  // Test mode takes the reset straight from the pin for scan
  assign rst_n = test_mode ? rst_pin_n : stage_q[1];

endmodule
