// Ring of partial sums with its macros, stage adders and output registers.
module etowah_ring #(
  parameter int COLUMNS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              stage_valid,
  /* verilator lint_on UNUSEDSIGNAL */

  // Decision at E2
  input  logic                    dec_write,
  input  logic                    dec_read,
  input  logic [8:0]              dec_read_pointer,
  input  logic [8:0]              dec_write_pointer,
  input  logic                    sum_valid_e5,     // the set's column sums are valid, at E5
  input  logic [7:0]              dec_position_byte,

  // Corrected samples at E4, lane COLUMNS*row+column
  input  logic [64*COLUMNS-1:0]   corrected,

  output logic [7:0]              copy_byte,
  output logic [11*COLUMNS-1:0]   sum_data,
  output logic                    sum_valid
);

  localparam int ENTRY_BITS = 8 + 70 * COLUMNS;
  localparam int NUM_BANKS  = (ENTRY_BITS + 31) / 32;
  localparam int RING_BITS  = 32 * NUM_BANKS;
  localparam int DELAY      = 13;             // D+1 written sets

  function automatic int sum_width(input int stage);
    return stage == 0 ? 8 : stage == 1 ? 9 : stage <= 3 ? 10 : 11;
  endfunction

  function automatic int sum_base(input int stage);
    int base = 8;
    for (int previous = 0; previous < stage; previous++)
      base += COLUMNS * sum_width(previous);
    return base;
  endfunction

  // SHARED PIPELINE E3 TO E5
  // Only the position byte travels in one chain, to bank 0. Every bank keeps its own copy of
  // the write and read flags and the write pointer (below), so that no single flop drives all
  // the macros across the block. The output flag comes from the slip controller at E5.

  logic       e3_clk, e4_clk, e5_clk;
  logic [7:0] position_byte_e3, position_byte_e4, position_byte_e5;

  etowah_clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .test_mode (test_mode),
    .gated_clk (e3_clk)
  );

  etowah_clock_gate u_e4_gate (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .test_mode (test_mode),
    .gated_clk (e4_clk)
  );

  etowah_clock_gate u_e5_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .test_mode (test_mode),
    .gated_clk (e5_clk)
  );

  always_ff @(posedge e3_clk) position_byte_e3 <= dec_position_byte;

  always_ff @(posedge e4_clk) position_byte_e4 <= position_byte_e3;

  always_ff @(posedge e5_clk) position_byte_e5 <= position_byte_e4;

  // E5 STAGE CHANNEL REGISTERS

  logic [7:0][8*COLUMNS-1:0] row;

  for (genvar stage = 0; stage < 8; stage++) begin : gen_row
    logic row_clk;

    etowah_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (stage_valid[4]),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk)
      row[stage] <= corrected[8*COLUMNS*stage +: 8*COLUMNS];
  end

  // E6 STAGE ADDERS

  wire  [RING_BITS-1:0]   read_entry;         // read data as captured at E5, zero without a read
  wire  [RING_BITS-1:0]   new_entry;
  wire  [11*COLUMNS-1:0]  column_sum;

  assign new_entry[7:0]   = position_byte_e5;
  assign copy_byte        = read_entry[7:0];

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    assign new_entry[sum_base(0) + 8*column +: 8] = row[0][8*column +: 8];

    for (genvar stage = 1; stage < 7; stage++) begin : gen_stage
      localparam int WIDTH    = sum_width(stage);
      localparam int PREVIOUS = sum_width(stage - 1);

      assign new_entry[sum_base(stage) + WIDTH*column +: WIDTH] =
        WIDTH'(read_entry[sum_base(stage - 1) + PREVIOUS*column +: PREVIOUS]) +
        WIDTH'(row[stage][8*column +: 8]);
    end

    assign column_sum[11*column +: 11] =
      read_entry[sum_base(6) + 11*column +: 11] + 11'(row[7][8*column +: 8]);
  end

  if (ENTRY_BITS < RING_BITS) begin : gen_pad
    assign new_entry[RING_BITS-1:ENTRY_BITS] = '0;
  end

  // MACRO 0 DELAY LINE

  // Macro 0 is written D+1 entries late, so its copy byte read at R belongs to entry R+D+1.
  // Its sum bits wait here for that many written sets.
  logic        delay_clk, delay_advance;
  logic [DELAY-1:0][23:0] delay_line;

  etowah_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (delay_advance),
    .test_mode (test_mode),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk)
    delay_line <= {delay_line[DELAY-2:0], new_entry[31:8]};

  // MACROS

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic        copy_clk, pointer_e4_clk, pointer_e5_clk, capture_clk, write_clk;
    logic        write_e3, write_e4, write_e5, read_e4;
    logic        read_enable, write_enable;
    logic [8:0]  read_address, write_address;
    logic [8:0]  write_pointer_e3, write_pointer_e4, write_pointer_e5;
    logic [31:0] read_data, read_capture, write_data;

    // Each macro has its own copies of the pointers and flags behind its own gates, so the
    // copies stay separate registers through synthesis and are placed beside their macros.
    // The gate also opens to clear the read enable after the last read.
    etowah_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (stage_valid[2] || read_enable),
      .test_mode (test_mode),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n)
      if (!rst_n) read_enable <= 1'b0;
      else        read_enable <= dec_write && dec_read;

    always_ff @(posedge copy_clk) begin
      read_address     <= dec_read_pointer;
      write_pointer_e3 <= dec_write_pointer;
    end

    // flags
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_e3 <= 1'b0;
        write_e4 <= 1'b0;
        write_e5 <= 1'b0;
        read_e4  <= 1'b0;
      end else begin
        write_e3 <= dec_write;
        write_e4 <= write_e3;
        write_e5 <= write_e4;
        read_e4  <= read_enable;
      end

    etowah_clock_gate u_pointer_e4_gate (
      .clk       (clk),
      .enable    (write_e3),
      .test_mode (test_mode),
      .gated_clk (pointer_e4_clk)
    );

    etowah_clock_gate u_pointer_e5_gate (
      .clk       (clk),
      .enable    (write_e4),
      .test_mode (test_mode),
      .gated_clk (pointer_e5_clk)
    );

    always_ff @(posedge pointer_e4_clk) write_pointer_e4 <= write_pointer_e3;

    always_ff @(posedge pointer_e5_clk) write_pointer_e5 <= write_pointer_e4;

    // read capture, zero for a set that made no read
    etowah_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (stage_valid[4]),
      .test_mode (test_mode),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk)
      read_capture <= read_e4 ? read_data : '0;

    assign read_entry[32*bank +: 32] = read_capture;

    // write registers
    etowah_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_e5 || write_enable),
      .test_mode (test_mode),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n)
      if (!rst_n) write_enable <= 1'b0;
      else        write_enable <= write_e5;

    if (bank == 0) begin : gen_delayed
      assign delay_advance = write_e5;

      always_ff @(posedge write_clk) begin
        write_address <= write_pointer_e5 - 9'(DELAY);
        write_data    <= {delay_line[DELAY - 1], new_entry[7:0]};
      end
    end else begin : gen_direct
      always_ff @(posedge write_clk) begin
        write_address <= write_pointer_e5;
        write_data    <= new_entry[32*bank +: 32];
      end
    end

    etowah_ring_sram u_mem (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // OUTPUT REGISTERS

  logic output_clk;

  etowah_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sum_valid_e5),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n)
    if (!rst_n) sum_data <= '0;
    else        sum_data <= column_sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sum_valid <= 1'b0;
    else        sum_valid <= sum_valid_e5;

endmodule
