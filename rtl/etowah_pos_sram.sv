// Position byte macro wrapper, using the lower half of the 1024-word macro.
module etowah_pos_sram (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       read_enable,
  input  logic [8:0] read_address,
  output logic [7:0] read_data,
  input  logic       write_enable,
  input  logic [8:0] write_address,
  input  logic [7:0] write_data
);

  // Test mode holds both chip selects off.
  logic write_select_n, read_select_n;

  assign write_select_n = !write_enable || test_mode;
  assign read_select_n  = !read_enable || test_mode;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  ({1'b0, write_address}),
    .din0   (write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  ({1'b0, read_address}),
    .dout1  (read_data)
  );

endmodule
