// Status register of one pipeline, its ready flag, parity check and apply.
module ecs_status_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        runnable,
  input  logic        apply_cycle,      // runnable with phase 1
  input  logic        held_off,         // no room for an admission

  // PORT
  input  logic        status_valid,
  input  logic [15:0] status_data,
  output logic        status_ready,

  // APPLIED MESSAGE
  output logic        message_write,    // good parity
  output logic [9:0]  message_flow,
  output logic        message_on,
  output logic [3:0]  message_profile,
  output logic        parity_event,
  output logic [31:0] parity_drops
);

  logic [15:0] message;
  logic        full;
  logic        accept;
  logic        apply;
  logic        parity_good;
  logic        full_next;

  assign message_flow = message[9:0];
  assign message_on = message[10];
  assign message_profile = message[14:11];
  assign parity_good = ~^message;

  assign apply = apply_cycle & full & ~held_off;
  assign message_write = apply & parity_good;
  assign parity_event = apply & ~parity_good;

  // HANDSHAKE
  // status_ready is the full flag gated by the runnable terms, all of them flops. A ready flop of
  // its own would either repeat the full flag or miss the quiesce cycle and the cycle in which the
  // enable bit changes, which the pipeline cannot see one cycle ahead.
  assign status_ready = runnable & ~full;
  assign accept = status_valid & status_ready;
  assign full_next = accept | (full & ~apply);

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
    end else begin
      full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      message <= status_data;
    end
  end

  // PARITY DROPS
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_drops <= '0;
    end else if (parity_event) begin
      parity_drops <= parity_drops + 32'd1;
    end
  end

endmodule
