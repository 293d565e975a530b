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
  input  logic [RANK_W-1:0] move_rank,

  // ADMISSION
  input  logic              admit,
  input  logic [TAG_W-1:0]  admission_tag,
  input  logic [RANK_W-1:0] admission_rank,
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
  logic             grant_r;
  logic             grant_h;
  logic             grant_l;
  logic             finish_discard_top;
  logic             finish_discard_l;
  logic             move;

  // HOLD REGISTER
  logic             hold_full;
  logic [KEY_W-1:0] hold_key;
  logic             hold_active;
  logic             hold_first;          // h below r, compared in the odd cycle
  logic             h_live;
  logic             h_stale;
  logic             hold_free;
  logic             hold_take;
  logic             hold_take_l;
  logic [KEY_W-1:0] top_key;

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

  // H changes only at the end of slot cycles, so the odd cycle ahead of a slot compares it with the
  // root that the slot will see, and the slot reads the result from a register.
  always_ff @(posedge clk) begin
    hold_first <= key_less(hold_key, r_key);
  end

  assign r_active = (change_write && change_flow == key_flow(r_key)) ? change_on : r_active_taken;
  assign e_active = (change_write && change_flow == e_flow) ? change_on : e_active_taken;

  // V1 TO V3
  // Without a grantable F the slot's virtual time is max(V, e.tag), which e always reaches, so e is
  // compared with V only when F is grantable.
  assign r_live = r_valid & r_active;
  assign r_stale = r_valid & ~r_active;
  assign l_live = l_valid & l_active;
  assign l_stale = l_valid & ~l_active;
  assign h_live = hold_full & hold_active;
  assign h_stale = hold_full & ~hold_active;
  assign grantable = h_live | r_live | l_live;
  assign e_eligible = e_valid & (~grantable | e_at_or_below_v);

  // G1
  assign grant = slot & pending & grantable;
  assign grant_r = grant & r_live & ~(h_live & hold_first);
  assign grant_h = grant & ~grant_r & h_live;
  assign grant_l = grant & ~grant_r & ~h_live;
  assign grant_flow = grant_r ? key_flow(r_key) : grant_h ? key_flow(hold_key) : key_flow(l_key);
  assign empty_strobe = slot & pending & ~grantable;

  // H1
  assign hold_free = ~hold_full | grant_h | h_stale;

  // F1
  // A stale h takes the slot's one queued-bit clear, so F then discards nothing.
  assign top_key = r_live ? r_key : l_key;
  assign hold_take = slot & hold_free & ~grant_r & ~grant_l & (r_live | l_live);
  assign hold_take_l = hold_take & ~r_live;
  assign finish_discard_top = slot & ~grant_r & ~grant_l & ~hold_take & ~h_stale & (r_stale | l_stale);
  assign finish_discard_l = finish_discard_top & ~r_stale;
  assign finish_discard = (slot & h_stale) | finish_discard_top;
  assign finish_discard_flow = h_stale ? key_flow(hold_key) : r_stale ? key_flow(r_key) : key_flow(l_key);

  // F2
  assign move = slot & ~admission_full & e_eligible & e_active;

  // E1
  assign eligibility_discard = slot & e_eligible & ~e_active;

  // F OPERATION
  assign finish_op_pop = grant_r | grant_l | hold_take | finish_discard_top;
  assign finish_op_pop_l1 = grant_l | hold_take_l | finish_discard_l;
  assign finish_op_push = (slot & admission_full) | move;
  assign finish_op_valid = finish_op_pop | finish_op_push;
  assign finish_op_key = admission_full ? admission_key : make_key(move_tag, move_rank, e_flow);

  // E OPERATION
  // E2 pushes the granted key unchanged, since its finish tag becomes its start tag and it keeps
  // its rank.
  assign eligibility_op_pop = move | eligibility_discard;
  assign eligibility_op_push = grant;
  assign eligibility_op_valid = eligibility_op_pop | eligibility_op_push;
  assign eligibility_op_key = grant_r ? r_key : grant_h ? hold_key : l_key;

  // PENDING STROBE
  assign overrun = runnable & strobe & pending & ~slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= runnable & (strobe | (pending & ~slot));
    end
  end

  // HOLD REGISTER
  // The held flow was active in the slot that took it, and its bit then follows each applied
  // message. Messages come only in apply cycles, never in slot cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
      hold_active <= 1'b0;
    end else if (slot) begin
      hold_full <= hold_take | (hold_full & ~hold_free);
      hold_active <= hold_take | hold_active;
    end else if (message_write && message_flow == key_flow(hold_key)) begin
      hold_active <= message_on;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      hold_key <= top_key;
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
      admission_key <= make_key(admission_tag, admission_rank, admission_flow);
    end
  end

endmodule
