// Time-delay-integration core of one detector readout chip.
module etowah_tdi #(
  parameter int COLUMNS = 4
) (
  // Clocks and resets
  input  logic                   clk_smp,
  input  logic                   rst_smp_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  // ADC
  input  logic [64*COLUMNS-1:0]  adc_data,
  input  logic                   adc_valid,

  // Encoder
  input  logic [31:0]            enc_pos,
  input  logic                   enc_valid,

  // Column sums
  output logic [11*COLUMNS-1:0]  sum_data,
  output logic                   sum_valid,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [15:0]            reg_rdata,

  // Scan
  // The flow stitches the chains, so scan_en and scan_in are left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [8:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]             scan_out
);

  localparam int LANES = 8 * COLUMNS;

  // RESETS

  logic smp_rst_n, reg_rst_n;

  etowah_reset_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_pin_n (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  etowah_reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // REGISTER PORT

  logic        port_request, port_write, file_acknowledge;
  logic [7:0]  port_address;
  logic [15:0] port_wdata, file_read_data;

  etowah_reg_port u_reg_port (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (port_request),
    .hold_write   (port_write),
    .hold_address (port_address),
    .hold_wdata   (port_wdata),
    .acknowledge  (file_acknowledge),
    .read_data    (file_read_data)
  );

  // REGISTER FILE

  logic [3:0]           flag_set;
  logic                 cfg_enable, cfg_start;
  logic [15:0]          cfg_pitch;
  logic [8*LANES-1:0]   cfg_offset;
  logic [16*LANES-1:0]  cfg_gain;

  etowah_reg_file #(.COLUMNS(COLUMNS)) u_reg_file (
    .clk          (clk_smp),
    .rst_n        (smp_rst_n),
    .test_mode    (test_mode),
    .request      (port_request),
    .hold_write   (port_write),
    .hold_address (port_address),
    .hold_wdata   (port_wdata),
    .acknowledge  (file_acknowledge),
    .read_data    (file_read_data),
    .flag_set     (flag_set),
    .cfg_enable   (cfg_enable),
    .cfg_start    (cfg_start),
    .cfg_pitch    (cfg_pitch),
    .cfg_offset   (cfg_offset),
    .cfg_gain     (cfg_gain)
  );

  // INPUT REGISTERS

  logic [8*LANES-1:0] raw_samples;

  etowah_input_stage #(.COLUMNS(COLUMNS)) u_input (
    .clk         (clk_smp),
    .test_mode   (test_mode),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .raw_samples (raw_samples)
  );

  // SLIP CONTROLLER

  logic [7:0] stage_valid;
  logic       dec_write, dec_read, sum_valid_e5;
  logic [8:0] dec_read_pointer, dec_write_pointer;
  logic [7:0] dec_position_byte;
  logic [7:0] copy_byte;

  etowah_slip_controller #(.COLUMNS(COLUMNS)) u_slip (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .test_mode         (test_mode),
    .adc_valid         (adc_valid),
    .enc_pos           (enc_pos),
    .enc_valid         (enc_valid),
    .cfg_enable        (cfg_enable),
    .cfg_start         (cfg_start),
    .cfg_pitch         (cfg_pitch),
    .stage_valid       (stage_valid),
    .dec_write         (dec_write),
    .dec_read          (dec_read),
    .dec_read_pointer  (dec_read_pointer),
    .dec_write_pointer (dec_write_pointer),
    .sum_valid_e5      (sum_valid_e5),
    .dec_position_byte (dec_position_byte),
    .copy_byte         (copy_byte),
    .flag_set          (flag_set)
  );

  // CORRECTION LANES

  logic [8*LANES-1:0] corrected;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    etowah_correction_lane u_lane (
      .clk         (clk_smp),
      .test_mode   (test_mode),
      .stage_valid (stage_valid[3:0]),
      .sample      (raw_samples[8*lane +: 8]),
      .offset      (cfg_offset[8*lane +: 8]),
      .gain        (cfg_gain[16*lane +: 16]),
      .corrected   (corrected[8*lane +: 8])
    );
  end

  // RING

  etowah_ring #(.COLUMNS(COLUMNS)) u_ring (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .test_mode         (test_mode),
    .stage_valid       (stage_valid),
    .dec_write         (dec_write),
    .dec_read          (dec_read),
    .dec_read_pointer  (dec_read_pointer),
    .dec_write_pointer (dec_write_pointer),
    .sum_valid_e5      (sum_valid_e5),
    .dec_position_byte (dec_position_byte),
    .corrected         (corrected),
    .copy_byte         (copy_byte),
    .sum_data          (sum_data),
    .sum_valid         (sum_valid)
  );

  // SCAN

  assign scan_out = '0;

endmodule
