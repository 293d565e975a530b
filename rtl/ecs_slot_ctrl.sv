// Slot rules, pending strobe and admission register of one pipeline.
module ecs_slot_ctrl
  import ecs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              runnable,
  input  logic              slot,
  input  logic              strobe,

  // HEAP TOPS
  input  logic              r_valid,             // F's root
  input  logic [KEY_W-1:0]  r_key,
  input  logic              l_valid,             // F's level-1 minimum
  input  logic [KEY_W-1:0]  l_key,
  input  logic              e_valid,             // E's root
  input  logic [FLOW_W-1:0] e_flow,

  // FLOW STATE AND TAGS
  input  logic              r_active_next,       // before this cycle's message
  input  logic              l_active,            // with the last message applied
  input  logic              e_active_next,       // before this cycle's message
  input  logic              message_write,
  input  logic [FLOW_W-1:0] message_flow,
  input  logic              message_on,
  input  logic              e_at_or_below_v,
  input  logic [TAG_W-1:0]  move_tag,

  // ADMISSION
  input  logic              admit,
  input  logic [TAG_W-1:0]  admission_tag,
  input  logic [FLOW_W-1:0] admission_flow,
  output logic              admission_full,

  // HEAP OPERATIONS
  output logic              finish_op_valid,
  output logic              finish_op_pop,
  output logic              finish_op_pop_l1,
  output logic              finish_op_push,
  output logic [KEY_W-1:0]  finish_op_key,
  output logic              eligibility_op_valid,
  output logic              eligibility_op_pop,
  output logic              eligibility_op_push,
  output logic [KEY_W-1:0]  eligibility_op_key,

  // RESULTS
  output logic              grant,
  output logic              grantable,
  output logic [FLOW_W-1:0] grant_flow,
  output logic              empty_strobe,
  output logic              overrun,
  output logic              finish_discard,
  output logic [FLOW_W-1:0] finish_discard_flow,
  output logic              eligibility_discard
);

  logic             pending;
  logic             r_active;
  logic             e_active;
  logic [KEY_W-1:0] admission_key;
  logic             r_live;
  logic             r_stale;
  logic             l_live;
  logic             l_stale;
  logic             e_eligible;
  logic             grant_l;
  logic             finish_discard_l;
  logic             move;

  // LOOKUPS AHEAD OF THE SLOT
  // The slot uses the active bits of both roots as looked up in the odd cycle before it, in which
  // the roots already hold their slot values. The message applied at the end of that cycle is kept
  // in a register and laid over the bits here, so no lookup waits for it. F's level-1 bit comes from
  // its heap in the same way. The registers load in every cycle, and what they take in a slot cycle
  // is never used.
  logic              r_active_taken;
  logic              e_active_taken;
  logic              change_write;
  logic [FLOW_W-1:0] change_flow;
  logic              change_on;

  always_ff @(posedge clk) begin
    r_active_taken <= r_active_next;
    e_active_taken <= e_active_next;
    change_write   <= message_write;
    change_flow    <= message_flow;
    change_on      <= message_on;
  end

  assign r_active = (change_write && change_flow == r_key[FLOW_W-1:0]) ? change_on : r_active_taken;
  assign e_active = (change_write && change_flow == e_flow) ? change_on : e_active_taken;

  // V1 TO V3
  // Without a grantable F the slot's virtual time is max(V, e.tag), which e always reaches, so e is
  // compared with V only when F is grantable.
  assign r_live = r_valid & r_active;
  assign r_stale = r_valid & ~r_active;
  assign l_live = l_valid & l_active;
  assign l_stale = l_valid & ~l_active;
  assign grantable = r_live | l_live;
  assign e_eligible = e_valid & (~grantable | e_at_or_below_v);

  // G1
  assign grant = slot & pending & grantable;
  assign grant_l = grant & ~r_live;
  assign grant_flow = r_live ? r_key[FLOW_W-1:0] : l_key[FLOW_W-1:0];
  assign empty_strobe = slot & pending & ~grantable;

  // F1
  assign finish_discard = slot & ~grant & (r_stale | l_stale);
  assign finish_discard_l = finish_discard & ~r_stale;
  assign finish_discard_flow = r_stale ? r_key[FLOW_W-1:0] : l_key[FLOW_W-1:0];

  // F2
  assign move = slot & ~admission_full & e_eligible & e_active;

  // E1
  assign eligibility_discard = slot & e_eligible & ~e_active;

  // F OPERATION
  assign finish_op_pop = grant | finish_discard;
  assign finish_op_pop_l1 = grant_l | finish_discard_l;
  assign finish_op_push = (slot & admission_full) | move;
  assign finish_op_valid = finish_op_pop | finish_op_push;
  assign finish_op_key = admission_full ? admission_key : {move_tag, e_flow};

  // E OPERATION
  // E2 pushes the granted key unchanged, since its finish tag becomes its start tag.
  assign eligibility_op_pop = move | eligibility_discard;
  assign eligibility_op_push = grant;
  assign eligibility_op_valid = eligibility_op_pop | eligibility_op_push;
  assign eligibility_op_key = r_live ? r_key : l_key;

  // PENDING STROBE
  assign overrun = runnable & strobe & pending & ~slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= runnable & (strobe | (pending & ~slot));
    end
  end

  // ADMISSION REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      admission_full <= 1'b0;
    end else if (admit) begin
      admission_full <= 1'b1;
    end else if (slot) begin
      admission_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      admission_key <= {admission_tag, admission_flow};
    end
  end

endmodule
