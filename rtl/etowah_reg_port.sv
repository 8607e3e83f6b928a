// Register port front end in the clk_reg domain.
module etowah_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // Register file side
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_address,
  output logic [15:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_DONE,
    PORT_WAIT
  } port_state_t;

  port_state_t state, state_next;
  logic        idle;                          // state is PORT_IDLE, cleared by the reset
  logic        request_next, reg_ack_next;
  logic        acknowledge_sync;
  logic        accept, complete;

  // ACKNOWLEDGE SYNCHRONIZER

  etowah_sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // HANDSHAKE

  // accept opens the gate of the hold, which has no reset. The state decode would turn it on
  // while the reset is still reaching the state flops, so a flop that the reset clears stands
  // in for it. acknowledge_sync can be high in PORT_IDLE: when a second sample-domain reset
  // cuts an acknowledge short and the sample side repeats the access, the repeated acknowledge
  // can reach the second synchronizer flop at the edge where PORT_WAIT ends. The term
  // !acknowledge_sync holds the next request back until it falls.
  assign accept   = idle && reg_req && !acknowledge_sync;
  assign complete = (state == PORT_BUSY) && acknowledge_sync;

  always_comb begin
    state_next   = state;
    request_next = request;
    reg_ack_next = reg_ack;
    case (state)
      PORT_IDLE: if (accept) begin
        state_next   = PORT_BUSY;
        request_next = 1'b1;
      end
      PORT_BUSY: if (complete) begin
        state_next   = PORT_DONE;
        reg_ack_next = 1'b1;
      end
      PORT_DONE: if (!reg_req) begin
        state_next   = PORT_WAIT;
        request_next = 1'b0;
        reg_ack_next = 1'b0;
      end
      PORT_WAIT: if (!acknowledge_sync) state_next = PORT_IDLE;
      default:   state_next = PORT_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= PORT_IDLE;
      idle    <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      state   <= state_next;
      idle    <= state_next == PORT_IDLE;
      request <= request_next;
      reg_ack <= reg_ack_next;
    end
  end

  // REQUEST HOLD
  // No reset here, so that a register-domain reset during a write can never present a
  // partly cleared address or data to the sample side.

  logic hold_clk;

  etowah_clock_gate u_gate_hold (.clk(clk), .enable(accept), .test_mode(test_mode), .gated_clk(hold_clk));

  always_ff @(posedge hold_clk) begin
    hold_write   <= reg_we;
    hold_address <= reg_addr;
    hold_wdata   <= reg_wdata;
  end

  // READ DATA
  // The sample side holds read_data from its acknowledge until its next access, so it is
  // stable whenever the synchronized acknowledge is high.

  logic read_clk;

  etowah_clock_gate u_gate_read (.clk(clk), .enable(complete), .test_mode(test_mode), .gated_clk(read_clk));

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) reg_rdata <= '0;
    else        reg_rdata <= read_data;
  end

  // ASSERTIONS

  // The checks start at the first falling edge of the reset. A random start state breaks every
  // invariant, and flops behind a closed clock gate take their reset only from that edge.
  logic checks_armed = 1'b0;

  always_ff @(negedge rst_n) checks_armed <= 1'b1;

  idle_follows_state: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !idle || state == PORT_IDLE);

  request_rises_after_acknowledge_low: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    request || !request_next || !acknowledge_sync);

  acknowledge_only_when_done: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    reg_ack == (state == PORT_DONE));

  request_held_until_done: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    request == (state == PORT_BUSY || state == PORT_DONE));

endmodule
