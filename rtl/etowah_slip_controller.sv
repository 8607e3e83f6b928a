// Slip controller with the position stream, the lookahead table and the read pointer decision.
module etowah_slip_controller #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int COLUMNS = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Pins
  input  logic        adc_valid,
  input  logic [31:0] enc_pos,
  input  logic        enc_valid,

  // Configuration
  input  logic        cfg_enable,
  input  logic        cfg_start,
  input  logic [15:0] cfg_pitch,

  // Pipeline and decision
  output logic [7:0]  stage_valid,
  output logic        dec_write,
  output logic        dec_read,
  output logic [8:0]  dec_read_pointer,
  output logic [8:0]  dec_write_pointer,
  output logic        sum_valid_e5,
  output logic [7:0]  dec_position_byte,

  input  logic [7:0]  copy_byte,
  output logic [3:0]  flag_set
);

  localparam int LOOKAHEAD   = 12;
  localparam int SHORT_LIMIT = 32;
  localparam int LONG_LIMIT  = 504;
  localparam int MARGIN_BITS = 18;
  localparam int FULL_DEPTH  = 7;

  // VALID BITS

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage_valid <= '0;
    else        stage_valid <= {stage_valid[6:0], adc_valid};

  // E0 TAGS AND POSITION

  logic        enabled_e0, start_e0, start_pending, start_request, written_e0;
  logic        position_clk;
  logic [31:0] position;

  // A start waits for the first valid set and is dropped when the block is disabled.
  assign start_request = cfg_enable && (cfg_start || start_pending);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      enabled_e0    <= 1'b0;
      start_e0      <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      enabled_e0    <= cfg_enable;
      start_e0      <= start_request;
      start_pending <= start_request && !adc_valid;
    end

  assign written_e0 = stage_valid[0] && enabled_e0;

  etowah_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (enc_valid),
    .test_mode (test_mode),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n)
    if (!rst_n) position <= '0;
    else        position <= enc_pos;

  // E1 POSITION STEP

  logic [8:0]  write_count;                   // entry number of a written set in E0
  logic        last_clk, e1_clk;
  logic [31:0] last_position, position_step;
  logic        written_e1, start_e1;
  logic [8:0]  write_pointer_e1;
  logic [7:0]  position_byte_e1;
  logic [6:0]  step_e1;
  logic        gap_e1;

  assign position_step = position - last_position;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_count <= '0;
      written_e1  <= 1'b0;
      start_e1    <= 1'b0;
    end else begin
      write_count <= write_count + 9'(written_e0);
      written_e1  <= written_e0;
      start_e1    <= written_e0 && start_e0;
    end

  etowah_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (written_e0),
    .test_mode (test_mode),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n)
    if (!rst_n) last_position <= '0;
    else        last_position <= position;

  etowah_clock_gate u_e1_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .test_mode (test_mode),
    .gated_clk (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    write_pointer_e1 <= write_count;
    position_byte_e1 <= position[7:0];
    step_e1          <= position_step[6:0];
    gap_e1           <= |position_step[31:7];
  end

  // POSITION MACRO

  logic       copy_clk, capture_clk;
  logic       pos_read_enable;
  logic [8:0] pos_read_address;
  logic [7:0] pos_read_data, pos_capture;
  logic       tag_e4;

  // Entry W is stored at W-D, so a read at R returns the byte of entry R+D.
  etowah_pos_sram u_pos_mem (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (pos_read_enable),
    .read_address  (pos_read_address),
    .read_data     (pos_read_data),
    .write_enable  (written_e0),
    .write_address (write_count - 9'(LOOKAHEAD)),
    .write_data    (position[7:0])
  );

  // The gate also opens to clear the read enable after the last read.
  etowah_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (stage_valid[2] || pos_read_enable),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n)
    if (!rst_n) pos_read_enable <= 1'b0;
    else        pos_read_enable <= dec_read;

  always_ff @(posedge copy_clk)
    pos_read_address <= dec_read_pointer;

  etowah_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (tag_e4),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk)
    pos_capture <= pos_read_data;

  // LOOKAHEAD TABLE READ

  logic [15:0][7:0] table_byte;
  logic [15:0] read_slot;                     // one-hot slot of R
  logic        at_base;                       // R = F-1
  logic [7:0]  ahead [6];                     // bytes of entries R to R+5
  logic [7:0]  lower [3];
  logic [7:0]  near [3], pair [3], last [3];
  logic [8:0]  triple [3];

  always_comb
    for (int k = 0; k < 6; k++) begin
      ahead[k] = '0;
      for (int slot = 0; slot < 16; slot++)
        ahead[k] = ahead[k] | (table_byte[(slot + k) % 16] & {8{read_slot[slot]}});
    end

  // Distances from entry R+a to the next three entries, for an advance of a. Entry F-1 takes
  // the byte of entry F, so its own slot is never read. Two steps of at most 127 counts fit in
  // eight bits, so the pair distance is one subtraction.
  always_comb
    for (int a = 0; a < 3; a++) begin
      lower[a]  = (a == 0 && at_base) ? ahead[1] : ahead[a];
      near[a]   = ahead[a + 1] - lower[a];
      pair[a]   = ahead[a + 2] - lower[a];
      last[a]   = ahead[a + 3] - ahead[a + 2];
      triple[a] = 9'(pair[a]) + 9'(last[a]);
    end

  // DECISION

  logic                   decision_clk;
  logic [MARGIN_BITS-1:0] margin;             // travel minus pitch
  logic [7:0]             window_near, window_pair;
  logic [8:0]             window_triple;
  logic [8:0]             read_pointer;
  logic [8:0]             span;               // W - R after the last decision
  logic [2:0]             read_depth;         // depth of entry R
  logic [8:0]             boundary;           // first entry one row deeper than R
  logic [3:0]             load_count;
  logic [1:0]             backlog;            // valid sets in a row with r+3 due

  logic [MARGIN_BITS-1:0] sum_stay, sum_one, sum_two, sum_three;
  logic                   due_one, due_two, due_three;
  logic                   advance_one, advance_two;
  logic [8:0]             pointer_one, pointer_two, base_pointer;
  logic [8:0]             span_stay, span_two;
  logic                   behind;
  logic                   check_gap, check_short, check_rate, check_long;
  logic                   fill_start, fill_now, at_base_next;
  logic                   passed, deepen, full_next;

  // margin + step - distance with one carry-save level ahead of the adder
  function automatic logic [MARGIN_BITS-1:0] margin_less(
    input logic [MARGIN_BITS-1:0] value,
    input logic [6:0]             step,
    input logic [8:0]             distance
  );
    logic [MARGIN_BITS-1:0] first, second, third;
    logic [MARGIN_BITS-2:0] carry;
    first  = value;
    second = MARGIN_BITS'(step);
    third  = ~MARGIN_BITS'(distance);
    carry  = (MARGIN_BITS-1)'((first & second) | (first & third) | (second & third));
    return (first ^ second ^ third) + {carry, 1'b1};
  endfunction

  assign sum_stay  = margin + MARGIN_BITS'(step_e1);
  assign sum_one   = margin_less(margin, step_e1, 9'(window_near));
  assign sum_two   = margin_less(margin, step_e1, 9'(window_pair));
  assign sum_three = margin_less(margin, step_e1, window_triple);

  assign due_one   = !sum_one[MARGIN_BITS-1];
  assign due_two   = !sum_two[MARGIN_BITS-1];
  assign due_three = !sum_three[MARGIN_BITS-1];

  assign advance_two = due_one && due_two;
  assign advance_one = due_one && !due_two;

  assign pointer_one  = read_pointer + 9'd1;
  assign pointer_two  = read_pointer + 9'd2;
  assign base_pointer = write_pointer_e1 - 9'd1;
  assign span_stay    = span + 9'd1;
  assign span_two     = span - 9'd1;

  // Checks in priority order. The distance n-(r+1) of the short check equals the last span.
  // With entry r+3 due, R still moves two and reads the backlog on the following sets, so a
  // single missing cycle at a step that is not a whole number of counts is absorbed. RATE
  // fires when the backlog outlasts two sets, or at once when the step is longer than entries
  // r to r+3 span by more than a count, which takes two or more missing cycles.
  assign check_gap   = gap_e1;
  assign check_short = due_one && span < 9'(SHORT_LIMIT);
  assign behind      = due_one && due_two && due_three;
  assign check_rate  = behind && (backlog == 2'd2 || 9'(step_e1) > window_triple + 9'd1);
  assign check_long  = advance_two ? span_two >= 9'(LONG_LIMIT) :
                       advance_one ? span >= 9'(LONG_LIMIT) : span_stay >= 9'(LONG_LIMIT);

  assign fill_start   = start_e1 || check_gap || check_short || check_rate || check_long;
  assign fill_now     = written_e1 && fill_start;
  assign at_base_next = fill_start || (at_base && !due_one);

  // Depth of R rises by one when R passes the boundary, which then moves to this set.
  assign passed    = (due_one && boundary == pointer_one) || (advance_two && boundary == pointer_two);
  assign deepen    = passed && read_depth != 3'(FULL_DEPTH);
  assign full_next = read_depth == 3'(FULL_DEPTH) || (read_depth == 3'(FULL_DEPTH - 1) && passed);

  etowah_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (written_e1),
    .test_mode (test_mode),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n)
    if (!rst_n) begin
      margin        <= '0;
      window_near   <= '0;
      window_pair   <= '0;
      window_triple <= '0;
      read_pointer  <= '0;
      read_slot     <= 16'd1;
      span          <= '0;
      at_base       <= 1'b1;
      read_depth    <= '0;
      boundary      <= '0;
      load_count    <= '0;
      backlog       <= '0;
    end else if (fill_start) begin
      margin        <= ~MARGIN_BITS'(cfg_pitch) + 1'b1;
      window_near   <= '0;
      window_pair   <= '0;
      window_triple <= '0;
      read_pointer  <= base_pointer;
      read_slot     <= 16'd1 << base_pointer[3:0];
      span          <= 9'd1;
      at_base       <= 1'b1;
      read_depth    <= '0;
      boundary      <= write_pointer_e1;
      load_count    <= 4'd15;
      backlog       <= '0;
    end else begin
      margin        <= advance_two ? sum_two : advance_one ? sum_one : sum_stay;
      window_near   <= advance_two ? near[2] : advance_one ? near[1] : near[0];
      window_pair   <= advance_two ? pair[2] : advance_one ? pair[1] : pair[0];
      window_triple <= advance_two ? triple[2] : advance_one ? triple[1] : triple[0];
      read_pointer  <= advance_two ? pointer_two : advance_one ? pointer_one : read_pointer;
      read_slot     <= advance_two ? {read_slot[13:0], read_slot[15:14]} :
                       advance_one ? {read_slot[14:0], read_slot[15]} : read_slot;
      span          <= advance_two ? span_two : advance_one ? span : span_stay;
      at_base       <= at_base_next;
      backlog       <= behind ? backlog + 2'd1 : 2'd0;
      if (deepen) begin
        read_depth <= read_depth + 3'd1;
        boundary   <= write_pointer_e1;
      end
      if (load_count != '0) load_count <= load_count - 4'd1;
    end

  assign dec_read_pointer = read_pointer;

  // E2 DECISION OUTPUTS

  logic       e2_clk;
  logic       load_e2;
  logic       tag_e3, tag_e5;
  logic       dec_sum_valid, sum_valid_e3, sum_valid_e4;
  logic [3:0] slot_e3, slot_e4, slot_e5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec_write     <= 1'b0;
      dec_read      <= 1'b0;
      dec_sum_valid <= 1'b0;
      sum_valid_e3  <= 1'b0;
      sum_valid_e4  <= 1'b0;
      sum_valid_e5  <= 1'b0;
      flag_set      <= '0;
      load_e2       <= 1'b0;
      tag_e3        <= 1'b0;
      tag_e4        <= 1'b0;
      tag_e5        <= 1'b0;
    end else begin
      dec_write     <= written_e1;
      dec_read      <= written_e1 && !at_base_next;
      dec_sum_valid <= written_e1 && !fill_start && full_next;
      sum_valid_e3  <= dec_sum_valid;
      sum_valid_e4  <= sum_valid_e3;
      sum_valid_e5  <= sum_valid_e4;
      flag_set[0]   <= written_e1 && !start_e1 && check_gap;
      flag_set[1]   <= written_e1 && !start_e1 && !check_gap && check_short;
      flag_set[2]   <= written_e1 && !start_e1 && !check_gap && !check_short && check_rate;
      flag_set[3]   <= written_e1 && !start_e1 && !check_gap && !check_short && !check_rate &&
                       check_long;
      load_e2       <= written_e1 && (fill_start || load_count != '0);
      tag_e3        <= dec_read && !fill_now;
      tag_e4        <= tag_e3 && !fill_now;
      tag_e5        <= tag_e4 && !fill_now;
    end

  etowah_clock_gate u_e2_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .test_mode (test_mode),
    .gated_clk (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    dec_write_pointer <= write_pointer_e1;
    dec_position_byte <= position_byte_e1;
  end

  always_ff @(posedge clk) begin
    slot_e3 <= read_pointer[3:0];
    slot_e4 <= slot_e3;
    slot_e5 <= slot_e4;
  end

  // LOOKAHEAD TABLE WRITE

  // The write side loads the first 16 entries of a fill one cycle after the decision. After
  // that the two streams return entries R+D and R+D+1, and a fill start drops every read still
  // in flight. A result returning at the very edge of the fill start is written, because the
  // decision is too late to stop it; the write side reloads every slot over the first 16 sets
  // of the fill, and until then only due(R+1) can act, which restarts the fill (SHORT).
  logic [3:0] stream_slot, copy_slot;
  logic       stream_write;

  assign stream_slot  = slot_e5 + 4'(LOOKAHEAD);
  assign copy_slot    = slot_e5 + 4'(LOOKAHEAD + 1);
  assign stream_write = tag_e5;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_byte <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++)
        if (load_e2 && dec_write_pointer[3:0] == 4'(slot))
          table_byte[slot] <= dec_position_byte;
        else if (stream_write && stream_slot == 4'(slot))
          table_byte[slot] <= pos_capture;
        else if (stream_write && copy_slot == 4'(slot))
          table_byte[slot] <= copy_byte;
    end

  // CHECKS

  // The checks start at the first falling edge of the reset. A random start state breaks every
  // invariant, and flops behind a closed clock gate take their reset only from that edge.
  logic checks_armed = 1'b0;

  always_ff @(negedge rst_n) checks_armed <= 1'b1;

  span_limit: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    span < 9'(LONG_LIMIT));

  slot_follows_pointer: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    read_slot == 16'd1 << read_pointer[3:0]);

  backlog_bounded: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    backlog != 2'd3);

  advance_on_legal_step: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(written_e1 && !fill_start && due_one) || window_near <= 8'd127);

endmodule
