// Configuration and status registers in the clk_smp domain.
module etowah_reg_file #(
  parameter int COLUMNS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Front end, held in the clk_reg domain
  input  logic                    request,
  input  logic                    hold_write,
  input  logic [7:0]              hold_address,
  input  logic [15:0]             hold_wdata,
  output logic                    acknowledge,
  output logic [15:0]             read_data,

  // Slip controller
  input  logic [3:0]              flag_set,
  output logic                    cfg_enable,
  output logic                    cfg_start,
  output logic [15:0]             cfg_pitch,

  // Correction lanes
  output logic [64*COLUMNS-1:0]   cfg_offset,
  output logic [128*COLUMNS-1:0]  cfg_gain
);

  localparam int LANES = 8 * COLUMNS;

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
  localparam logic [7:0]  ADDRESS_PITCH   = 8'h03;
  localparam logic [2:0]  PAGE_GAIN       = 3'b001;  // 0x20 + lane
  localparam logic [2:0]  PAGE_OFFSET     = 3'b010;  // 0x40 + lane

  localparam logic [15:0] ID_VALUE        = 16'hE710 | 16'(COLUMNS);
  localparam logic [15:0] PITCH_RESET     = 16'h07D0;
  localparam logic [15:0] GAIN_RESET      = 16'h1000;

  // REQUEST SYNCHRONIZER AND ACCESS EDGE

  logic request_sync;
  logic ready;                                // acknowledge low, cleared by the reset
  logic access, write_access;

  etowah_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The access term also opens the read-data gate. It is built from two flops that the reset
  // clears, so no arrival order of the reset across the block can open that gate.
  assign access       = request_sync && ready;
  assign write_access = access && hold_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      ready       <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
      ready       <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      ready       <= 1'b1;
    end
  end

  // ADDRESS DECODE

  logic [4:0] lane_index;
  logic       lane_mapped;
  logic       control_selected, status_selected, pitch_selected;
  logic       gain_selected, offset_selected;

  assign lane_index       = hold_address[4:0];
  assign lane_mapped      = 32'(lane_index) < LANES;
  assign control_selected = hold_address == ADDRESS_CONTROL;
  assign status_selected  = hold_address == ADDRESS_STATUS;
  assign pitch_selected   = hold_address == ADDRESS_PITCH;
  assign gain_selected    = hold_address[7:5] == PAGE_GAIN && lane_mapped;
  assign offset_selected  = hold_address[7:5] == PAGE_OFFSET && lane_mapped;

  // WRITE STROBES
  // Offsets load one cycle after the access edge, and gains and the pitch two cycles after
  // it, because the lanes read the gain one stage after the offset and the slip controller
  // reads the pitch at E2. Every set captured after the access edge then uses the new values
  // in all stages. The held address and data stay stable until the front end sees the
  // acknowledge fall, long after these loads.

  logic       offset_write_q;
  logic [1:0] gain_write_q, pitch_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_write_q <= 1'b0;
      gain_write_q   <= '0;
      pitch_write_q  <= '0;
    end else begin
      offset_write_q <= write_access && offset_selected;
      gain_write_q   <= {gain_write_q[0], write_access && gain_selected};
      pitch_write_q  <= {pitch_write_q[0], write_access && pitch_selected};
    end
  end

  // CONTROL

  logic control_clk;

  etowah_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (write_access && control_selected),
    .test_mode (test_mode),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) cfg_enable <= 1'b0;
    else        cfg_enable <= hold_wdata[0];
  end

  // Fill start on a rising enable or a pitch write while enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) cfg_start <= 1'b0;
    else        cfg_start <= write_access && ((control_selected && hold_wdata[0] && !cfg_enable) ||
                                              (pitch_selected && cfg_enable));
  end

  // STATUS
  // The flags sit in ungated flops so that a flag pulse is never lost, and a flag set at
  // the edge of a clearing write stays set.

  logic [3:0] status_q;
  logic [3:0] status_clear;

  assign status_clear = (write_access && status_selected) ? hold_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) status_q <= '0;
    else        status_q <= (status_q & ~status_clear) | flag_set;
  end

  // PITCH

  logic pitch_clk;

  etowah_clock_gate u_gate_pitch (
    .clk       (clk),
    .enable    (pitch_write_q[1]),
    .test_mode (test_mode),
    .gated_clk (pitch_clk)
  );

  always_ff @(posedge pitch_clk or negedge rst_n) begin
    if (!rst_n) cfg_pitch <= PITCH_RESET;
    else        cfg_pitch <= hold_wdata;
  end

  // LANE GAINS AND OFFSETS

  logic [15:0] lane_gain   [LANES];
  logic [7:0]  lane_offset [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        selected;
    logic        gain_clk, offset_clk;
    logic [15:0] gain_q;
    logic [7:0]  offset_q;

    assign selected = 32'(lane_index) == lane;

    etowah_clock_gate u_gate_gain (
      .clk       (clk),
      .enable    (gain_write_q[1] && selected),
      .test_mode (test_mode),
      .gated_clk (gain_clk)
    );

    etowah_clock_gate u_gate_offset (
      .clk       (clk),
      .enable    (offset_write_q && selected),
      .test_mode (test_mode),
      .gated_clk (offset_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) gain_q <= GAIN_RESET;
      else        gain_q <= hold_wdata;
    end

    always_ff @(posedge offset_clk or negedge rst_n) begin
      if (!rst_n) offset_q <= '0;
      else        offset_q <= hold_wdata[7:0];
    end

    assign cfg_gain[16*lane +: 16]  = gain_q;
    assign cfg_offset[8*lane +: 8]  = offset_q;
    assign lane_gain[lane]          = gain_q;
    assign lane_offset[lane]        = offset_q;
  end

  // READ DATA

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (!hold_write) begin
      case (hold_address)
        ADDRESS_ID:      read_value = ID_VALUE;
        ADDRESS_CONTROL: read_value = {15'd0, cfg_enable};
        ADDRESS_STATUS:  read_value = {12'd0, status_q};
        ADDRESS_PITCH:   read_value = cfg_pitch;
        default: begin
          if (gain_selected)   read_value = lane_gain[lane_index];
          if (offset_selected) read_value = {8'd0, lane_offset[lane_index]};
        end
      endcase
    end
  end

  // The hold has no reset, so a sample-domain reset cannot change it while the front end
  // may still be loading it behind a stale acknowledge. Its gate opens only on access.
  logic read_clk;

  etowah_clock_gate u_gate_read (.clk(clk), .enable(access), .test_mode(test_mode), .gated_clk(read_clk));

  always_ff @(posedge read_clk) read_data <= read_value;

  // ASSERTIONS

  // The checks start at the first falling edge of the reset. A random start state breaks every
  // invariant, and flops behind a closed clock gate take their reset only from that edge.
  logic checks_armed = 1'b0;

  always_ff @(negedge rst_n) checks_armed <= 1'b1;

  // A raised acknowledge blocks the next access, so a start pulse lasts one cycle.
  ready_inverts_acknowledge: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !request_sync || ready == !acknowledge);

  start_within_access: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !cfg_start || acknowledge);

endmodule
