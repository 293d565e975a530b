// Active and queued bits of the 1,024 flows of one pipeline.
module ecs_flow_state (
  input  logic       clk,
  input  logic       rst,
  input  logic       slot,

  // APPLIED MESSAGE
  input  logic       message_write,         // good parity, apply cycle
  input  logic [9:0] message_flow,
  input  logic       message_on,
  output logic       message_queued,

  // DISCARDS
  input  logic       finish_discard,        // slot cycle
  input  logic [9:0] finish_discard_flow,
  input  logic       eligibility_discard,   // slot cycle
  input  logic [9:0] eligibility_discard_flow,

  // LOOKUPS
  input  logic [9:0] finish_root_flow,
  input  logic [9:0] eligibility_root_flow,
  output logic [1023:0] active,
  output logic       finish_root_active,
  output logic       eligibility_root_active
);

  logic [1023:0] queued;

  // WRITE DECODE
  // Messages come in apply cycles and finish discards in slot cycles, so one address serves both.
  // The slot flag picks it, which keeps the parity check off the address. Reset drives the row
  // lines and the active and clear column lines, so that both bits of every flow clear through
  // their selects. No message or discard comes in a reset cycle.
  logic [9:0]  write_flow;
  logic [31:0] write_row;
  logic [31:0] active_column;
  logic [31:0] queued_column;
  logic [31:0] clear_row;
  logic [31:0] clear_column;

  assign write_flow = slot ? finish_discard_flow : message_flow;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      write_row[j] = (write_flow[9:5] == 5'(j)) | rst;
      active_column[j] = ((write_flow[4:0] == 5'(j)) & message_write) | rst;
      queued_column[j] = (write_flow[4:0] == 5'(j)) & ((message_write & message_on) | finish_discard);
      clear_row[j] = (eligibility_discard_flow[9:5] == 5'(j)) | rst;
      clear_column[j] = ((eligibility_discard_flow[4:0] == 5'(j)) & eligibility_discard) | rst;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 1024; i++) begin
      if (write_row[i / 32] && active_column[i % 32]) begin
        active[i] <= message_write & message_on;
      end
      if (write_row[i / 32] && queued_column[i % 32]) begin
        queued[i] <= message_write;
      end else if (clear_row[i / 32] && clear_column[i % 32]) begin
        queued[i] <= 1'b0;
      end
    end
  end

  // LOOKUPS
  // The roots' bits are taken without this cycle's message, which the slot control applies later.
  // F's level-1 minimum is looked up inside its heap in the same way.
  assign message_queued = queued[message_flow];

  assign finish_root_active = active[finish_root_flow];
  assign eligibility_root_active = active[eligibility_root_flow];

endmodule
