// Slot rules, pending strobe, park window and admission registers of one pipeline.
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
  input  logic [TAG_W-1:0]  e_tag,
  input  logic              e_word_waits,        // its flow-table read was displaced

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
  input  logic [TAG_W-1:0]  vtime,
  input  logic [15:0]       delta_v,

  // ADMISSION
  input  logic              admit,
  input  logic [TAG_W-1:0]  admission_tag,
  input  logic [RANK_W-1:0] admission_rank,
  input  logic [FLOW_W-1:0] admission_flow,
  output logic              admission_full,
  input  logic              e_admit,             // late admission above V
  input  logic [KEY_W-1:0]  e_admission_key,
  output logic              e_admission_full,
  output logic              e_admission_both,    // two keys held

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
  output logic              eligibility_discard,
  output logic              eligibility_park,
  output logic              park_close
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
  // P1 keeps a root whose flow-table read was displaced from moving or parking in this slot.
  assign move = slot & ~admission_full & ~e_word_waits & e_eligible & e_active;

  // E1
  assign eligibility_discard = slot & e_eligible & ~e_active;
  assign eligibility_park = slot & e_valid & ~e_eligible & ~e_active & ~e_word_waits;

  // F OPERATION
  assign finish_op_pop = grant_r | grant_l | hold_take | finish_discard_top;
  assign finish_op_pop_l1 = grant_l | hold_take_l | finish_discard_l;
  assign finish_op_push = (slot & admission_full) | move;
  assign finish_op_valid = finish_op_pop | finish_op_push;
  assign finish_op_key = admission_full ? admission_key : make_key(move_tag, move_rank, e_flow);

  // E OPERATION
  // E2 pushes the granted key unchanged, since its finish tag becomes its start tag and it keeps
  // its rank, and else the
  // E admission key. A pending strobe with a live l always grants, so that pair picks between l
  // and the E admission key ahead of the grant.
  logic [KEY_W-1:0] e_admission_key_held;
  logic [KEY_W-1:0] tail_key;

  assign tail_key = (pending & l_live) ? l_key : e_admission_key_held;
  assign eligibility_op_pop = move | eligibility_discard | eligibility_park;
  assign eligibility_op_push = grant | (slot & e_admission_full);
  assign eligibility_op_valid = eligibility_op_pop | eligibility_op_push;
  assign eligibility_op_key = grant_r ? r_key : grant_h ? hold_key : tail_key;

  // PENDING STROBE
  // A strobe less than 4 cycles after the last one taken is dropped, so two slots in a row never
  // both grant and the E admission register is emptied in every frame.
  logic [2:0] strobe_recent;             // strobes taken in the last three cycles
  logic       strobe_take;

  assign strobe_take = runnable & strobe & ~|strobe_recent;
  assign overrun = runnable & strobe & |strobe_recent;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      strobe_recent <= '0;
    end else begin
      pending <= runnable & (strobe_take | (pending & ~slot));
      strobe_recent <= {strobe_recent[1:0], strobe_take};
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

  // E ADMISSION REGISTER
  // Two keys, oldest first. A slot with a grant gives E's insertion to the granted key, so a key
  // can wait through one slot while the next late admission arrives.
  logic             e_admission_take;
  logic [KEY_W-1:0] e_admission_key_second;

  assign e_admission_take = slot & ~grant & e_admission_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_admission_full <= 1'b0;
      e_admission_both <= 1'b0;
    end else begin
      e_admission_full <= e_admit | e_admission_both | (e_admission_full & ~e_admission_take);
      e_admission_both <= (e_admission_both & (e_admit | ~e_admission_take))
                          | (e_admission_full & e_admit & ~e_admission_take);
    end
  end

  always_ff @(posedge clk) begin
    if (e_admission_take && e_admission_both) begin
      e_admission_key_held <= e_admission_key_second;
    end else if (e_admit && (e_admission_take || !e_admission_full)) begin
      e_admission_key_held <= e_admission_key;
    end
  end

  always_ff @(posedge clk) begin
    if (e_admit) begin
      e_admission_key_second <= e_admission_key;
    end
  end

  // PARK WINDOW
  // P3 tests the slot's new V against M and B. The odd cycle before the slot tests V and E's
  // root, which stand still into the slot, and takes the distances from V to M and to B + 2^18.
  // A credit closes the window when delta V reaches either distance, so the slot compares delta
  // V as it stands then with two registers, and the choice waits for grantable alone. A park
  // needs a grantable F, so its slot's virtual time is V.
  localparam logic [TAG_W-1:0] WINDOW_SPAN = TAG_W'(1 << (TAG_W - 2));

  logic             window_open;
  logic [TAG_W-1:0] window_base;         // B
  logic [TAG_W-1:0] window_max;          // M
  logic [TAG_W-1:0] to_max;
  logic [TAG_W-1:0] to_limit;
  logic             close_if_still;
  logic             close_if_jump;
  logic             max_near;
  logic [15:0]      max_gap;
  logic             limit_near;
  logic [15:0]      limit_gap;
  logic             close_if_credit;
  logic             close_ungranted;
  logic             window_opens;

  function automatic logic window_ends(input logic [TAG_W-1:0] v, input logic [TAG_W-1:0] base,
                                       input logic [TAG_W-1:0] max);
    return tag_at_or_below(max, v) | (TAG_W'(v - base) >= WINDOW_SPAN);
  endfunction

  assign to_max = window_max - vtime;
  assign to_limit = window_base + WINDOW_SPAN - vtime;

  always_ff @(posedge clk) begin
    close_if_still <= window_ends(vtime, window_base, window_max);
    close_if_jump <= window_ends(e_tag, window_base, window_max);
    max_near <= to_max[TAG_W-1:16] == '0;
    max_gap <= to_max[15:0];
    limit_near <= to_limit[TAG_W-1:16] == '0;
    limit_gap <= to_limit[15:0];
  end

  assign close_if_credit = close_if_still | (max_near & (delta_v >= max_gap)) | (limit_near & (delta_v >= limit_gap));
  assign close_ungranted = (e_valid & ~e_at_or_below_v) ? close_if_jump : close_if_still;
  assign park_close = slot & window_open & (grantable ? (pending ? close_if_credit : close_if_still) : close_ungranted);

  assign window_opens = eligibility_park & (park_close | ~window_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
    end else if (eligibility_park) begin
      window_open <= 1'b1;
    end else if (park_close) begin
      window_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_opens) begin
      window_base <= vtime;
      window_max <= e_tag;
    end else if (eligibility_park) begin
      window_max <= tag_max(window_max, e_tag);
    end
  end

  // PARK CHECKS
  // While the window is open V stays within 2^18 of B, and below M from the end of the slot after
  // the one that opened it, so every saved tag compares exactly with V. The opening slot's own
  // credit can take V to M or past it, and the next slot then closes the window. Every park in an
  // open window saves a tag above B.
  assert property (@(posedge clk) disable iff (rst) window_open |-> (vtime - window_base) < WINDOW_SPAN);
  assert property (@(posedge clk) disable iff (rst)
    $past(slot) && window_open && !$past(window_opens) |-> tag_precedes(vtime, window_max));
  assert property (@(posedge clk) disable iff (rst)
    eligibility_park && window_open && !park_close |-> tag_precedes(window_base, e_tag));
  assert property (@(posedge clk) disable iff (rst) eligibility_park |-> grantable && !move);
  assert property (@(posedge clk) disable iff (rst) slot && e_word_waits |-> !move && !eligibility_park);
  assert property (@(posedge clk) disable iff (rst) e_admit |-> !e_admission_both);
  assert property (@(posedge clk) disable iff (rst) strobe_take |-> !pending);

endmodule
