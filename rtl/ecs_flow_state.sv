// Active and queued bits of the 1,024 flows of one pipeline, which also encode the parked state.
module ecs_flow_state (
  input  logic       clk,
  input  logic       rst,
  input  logic       slot,

  // APPLIED MESSAGE
  input  logic       message_write,         // good parity, apply cycle
  input  logic [9:0] message_flow,
  input  logic       message_on,
  output logic       message_queued,
  output logic       message_parked,

  // DISCARDS AND PARKS
  input  logic       finish_discard,        // slot cycle
  input  logic [9:0] finish_discard_flow,
  input  logic       eligibility_discard,   // slot cycle
  input  logic       eligibility_park,      // slot cycle
  input  logic [9:0] eligibility_flow,      // E's root
  input  logic       park_close,            // slot cycle

  // LOOKUPS
  input  logic [9:0] finish_root_flow,
  output logic [1023:0] active,
  output logic       finish_root_active,
  output logic       eligibility_root_active
);

  // A parked flow is held as active and not queued. Only flows with an entry are ever looked up
  // by scheduling, and those are queued, so the pair never reads as an active flow there. An off
  // message writes the active bit only of a queued flow, so a parked flow stays parked.
  logic [1023:0] queued;

  // WRITE DECODE
  // Messages come in apply cycles and E's removals in slot cycles, so one address serves both.
  // The slot flag picks it, which keeps the parity check off the address. F's and H's discards
  // clear queued bits through a second address. Reset drives the row lines and the active and
  // clear column lines, so that both bits of every flow clear through their selects. No message,
  // discard or park comes in a reset cycle.
  logic [9:0]  write_flow;
  logic        active_data;
  logic [31:0] write_row;
  logic [31:0] active_column;
  logic [31:0] queued_column;
  logic [31:0] clear_row;
  logic [31:0] clear_column;

  assign write_flow = slot ? eligibility_flow : message_flow;
  assign active_data = slot | (message_write & message_on);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      write_row[j] = (write_flow[9:5] == 5'(j)) | rst;
      active_column[j] = ((write_flow[4:0] == 5'(j)) & ((message_write & (message_on | message_queued)) | eligibility_park))
                         | rst;
      queued_column[j] = (write_flow[4:0] == 5'(j))
                         & ((message_write & message_on) | eligibility_discard | eligibility_park);
      clear_row[j] = (finish_discard_flow[9:5] == 5'(j)) | rst;
      clear_column[j] = ((finish_discard_flow[4:0] == 5'(j)) & finish_discard) | rst;
    end
  end

  // The active data is 1 in every slot cycle, where only parks write active bits, so the late
  // park decision reaches the flops through the column lines alone.

  // STATE
  // Closing the park window idles every parked flow at once. A park in the same slot writes
  // through its select and so stays parked.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 1024; i++) begin
      if (write_row[i / 32] && active_column[i % 32]) begin
        active[i] <= active_data;
      end else if (park_close && !queued[i]) begin
        active[i] <= 1'b0;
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
  assign message_parked = active[message_flow] & ~queued[message_flow];

  assign finish_root_active = active[finish_root_flow];
  assign eligibility_root_active = active[eligibility_flow];

  // PARKED STATE
  // A park takes a stale queued flow and leaves it active and not queued.
  assert property (@(posedge clk) disable iff (rst)
    eligibility_park |-> queued[eligibility_flow] && !active[eligibility_flow]);
  assert property (@(posedge clk) disable iff (rst)
    eligibility_park |=> active[$past(eligibility_flow)] && !queued[$past(eligibility_flow)]);

endmodule
