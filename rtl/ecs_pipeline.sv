// One scheduling pipeline: 1,024 flows, two heaps, status in and credits out.
module ecs_pipeline
  import ecs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        quiesce,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic [1:0]  phase,
  input  logic        enable,
  input  logic [15:0] delta_v,
  input  logic        status_valid,
  input  logic [15:0] status_data,
  output logic        status_ready,
  input  logic        strobe,
  output logic        credit_valid,
  output logic [11:0] credit_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        parity_event,
  output logic        overrun_event
);

  // CYCLE KINDS
  logic even;
  logic runnable;
  logic slot;
  logic apply_cycle;

  assign even = ~phase[0];
  assign runnable = enable & ~rst & ~sweep & ~quiesce;
  assign slot = runnable & even;
  assign apply_cycle = runnable & (phase == 2'd1);

  // HEAP SIGNALS
  logic              finish_op_valid;
  logic              finish_op_pop;
  logic              finish_op_pop_l1;
  logic              finish_op_push;
  logic [KEY_W-1:0]  finish_op_key;
  logic              finish_root_valid;
  logic [KEY_W-1:0]  finish_root_key;
  logic              finish_level1_valid;
  logic [KEY_W-1:0]  finish_level1_key;
  logic              eligibility_op_valid;
  logic              eligibility_op_pop;
  logic              eligibility_op_push;
  logic [KEY_W-1:0]  eligibility_op_key;
  logic              eligibility_root_valid;
  logic [KEY_W-1:0]  eligibility_root_key;
  logic              eligibility_next_valid;
  logic [KEY_W-1:0]  eligibility_next_key;

  // UNIT SIGNALS
  logic              message_write;
  logic [FLOW_W-1:0] message_flow;
  logic              message_on;
  logic [3:0]        message_profile;
  logic              message_queued;
  logic              message_parked;
  logic [RANK_W-1:0] message_rank;
  logic [31:0]       parity_drops;
  logic              admit;
  logic              admission_full;
  logic [TAG_W-1:0]  admission_tag;
  logic              late_admission;
  logic [TAG_W-1:0]  saved_tag;
  logic              saved_above_v;
  logic              e_admit;
  logic              e_admission_both;
  logic              finish_root_active;
  logic              finish_level1_active;
  logic [1023:0]     flow_active;
  logic              eligibility_root_active;
  logic              finish_discard;
  logic [FLOW_W-1:0] finish_discard_flow;
  logic              eligibility_discard;
  logic              eligibility_park;
  logic              park_close;
  logic              e_word_waits;
  logic              grant;
  logic              grantable;
  logic [FLOW_W-1:0] grant_flow;
  logic              empty_strobe;
  logic [TAG_W-1:0]  vtime;
  logic [TAG_W-1:0]  move_tag;
  logic [RANK_W-1:0] move_rank;
  logic [FLOW_W-1:0] eligibility_root_flow;
  logic              e_at_or_below_v;
  logic [3:0]        e_profile;
  logic [15:0][TAG_W-1:0] profile;
  logic              profile_write;
  logic [3:0]        profile_index;
  logic [TAG_W-1:0]  profile_data;
  logic              select_write;
  logic [9:0]        select_data;
  logic [9:0]        flow_select;
  logic              flow_record_done;
  logic [25:0]       flow_record;
  logic [25:0]       record;
  logic [31:0]       credits;
  logic [31:0]       empty_strobes;
  logic [31:0]       overruns;

  // STATUS INGRESS
  ecs_status_ingress u_status (
    .clk             (clk),
    .rst             (rst),
    .runnable        (runnable),
    .apply_cycle     (apply_cycle),
    .held_off        (admission_full | e_admission_both),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_ready    (status_ready),
    .message_write   (message_write),
    .message_flow    (message_flow),
    .message_on      (message_on),
    .message_profile (message_profile),
    .parity_event    (parity_event),
    .parity_drops    (parity_drops)
  );

  assign eligibility_root_flow = key_flow(eligibility_root_key);

  // ADMISSIONS
  // An idle flow turned on is admitted in the apply cycle. A parked one is admitted late, at the
  // end of the phase 2 cycle after it, when the flow table has read back its saved tag: into E
  // with the saved tag while that lies above V, else into F like an idle flow. The message
  // register still holds the message in that cycle, since the next one is accepted at its end.
  // The late admission is made whether or not its cycle is runnable, so a message is applied only
  // while both admission registers have room for it.

  always_ff @(posedge clk) begin
    if (rst) begin
      late_admission <= 1'b0;
    end else begin
      late_admission <= message_write & message_on & message_parked;
    end
  end

  assign saved_above_v = ~tag_at_or_below(saved_tag, vtime);
  assign e_admit = late_admission & saved_above_v;
  assign admit = (message_write & message_on & ~message_queued & ~message_parked) | (late_admission & ~saved_above_v);
  assign record = {vtime, message_on, message_on | message_queued, message_profile};

  // FLOW STATE
  ecs_flow_state u_state (
    .clk                      (clk),
    .rst                      (rst),
    .slot                     (slot),
    .message_write            (message_write),
    .message_flow             (message_flow),
    .message_on               (message_on),
    .message_queued           (message_queued),
    .message_parked           (message_parked),
    .finish_discard           (finish_discard),
    .finish_discard_flow      (finish_discard_flow),
    .eligibility_discard      (eligibility_discard),
    .eligibility_park         (eligibility_park),
    .eligibility_flow         (key_flow(eligibility_root_key)),
    .park_close               (park_close),
    .finish_root_flow         (key_flow(finish_root_key)),
    .active                   (flow_active),
    .finish_root_active       (finish_root_active),
    .eligibility_root_active  (eligibility_root_active)
  );

  // SLOT CONTROL
  ecs_slot_ctrl u_slot (
    .clk                  (clk),
    .rst                  (rst),
    .runnable             (runnable),
    .slot                 (slot),
    .strobe               (strobe),
    .r_valid              (finish_root_valid),
    .r_key                (finish_root_key),
    .l_valid              (finish_level1_valid),
    .l_key                (finish_level1_key),
    .e_valid              (eligibility_root_valid),
    .e_flow               (eligibility_root_flow),
    .e_tag                (key_tag(eligibility_root_key)),
    .e_word_waits         (e_word_waits),
    .r_active_next        (finish_root_active),
    .l_active             (finish_level1_active),
    .e_active_next        (eligibility_root_active),
    .message_write        (message_write),
    .message_flow         (message_flow),
    .message_on           (message_on),
    .e_at_or_below_v      (e_at_or_below_v),
    .move_tag             (move_tag),
    .move_rank            (move_rank),
    .vtime                (vtime),
    .delta_v              (delta_v),
    .admit                (admit),
    .admission_tag        (admission_tag),
    .admission_rank       (message_rank),
    .admission_flow       (message_flow),
    .admission_full       (admission_full),
    .e_admit              (e_admit),
    .e_admission_key      (make_key(saved_tag, message_rank, message_flow)),
    .e_admission_full     (),
    .e_admission_both     (e_admission_both),
    .finish_op_valid      (finish_op_valid),
    .finish_op_pop        (finish_op_pop),
    .finish_op_pop_l1     (finish_op_pop_l1),
    .finish_op_push       (finish_op_push),
    .finish_op_key        (finish_op_key),
    .eligibility_op_valid (eligibility_op_valid),
    .eligibility_op_pop   (eligibility_op_pop),
    .eligibility_op_push  (eligibility_op_push),
    .eligibility_op_key   (eligibility_op_key),
    .grant                (grant),
    .grantable            (grantable),
    .grant_flow           (grant_flow),
    .empty_strobe         (empty_strobe),
    .overrun              (overrun_event),
    .finish_discard       (finish_discard),
    .finish_discard_flow  (finish_discard_flow),
    .eligibility_discard  (eligibility_discard),
    .eligibility_park     (eligibility_park),
    .park_close           (park_close)
  );

  // HEAPS
  ecs_heap #(
    .LEVEL1_FLAG (1)
  ) u_fheap (
    .clk             (clk),
    .rst             (rst),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .even            (even),
    .op_valid        (finish_op_valid),
    .op_pop          (finish_op_pop),
    .op_pop_l1       (finish_op_pop_l1),
    .op_push         (finish_op_push),
    .op_key          (finish_op_key),
    .flag            (flow_active),
    .flag_write      (message_write),
    .flag_flow       (message_flow),
    .flag_value      (message_on),
    .root_valid      (finish_root_valid),
    .root_key        (finish_root_key),
    .l1_valid        (finish_level1_valid),
    .l1_key          (finish_level1_key),
    .l1_flag         (finish_level1_active),
    .next_root_valid (),
    .next_root_key   ()
  );

  ecs_heap #(
    .RANK_ORDER (1)
  ) u_eheap (
    .clk             (clk),
    .rst             (rst),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .even            (even),
    .op_valid        (eligibility_op_valid),
    .op_pop          (eligibility_op_pop),
    .op_pop_l1       (1'b0),
    .op_push         (eligibility_op_push),
    .op_key          (eligibility_op_key),
    .flag            ('0),
    .flag_write      (1'b0),
    .flag_flow       ('0),
    .flag_value      (1'b0),
    .root_valid      (eligibility_root_valid),
    .root_key        (eligibility_root_key),
    .l1_valid        (),
    .l1_key          (),
    .l1_flag         (),
    .next_root_valid (eligibility_next_valid),
    .next_root_key   (eligibility_next_key)
  );

  // TAG UNIT
  ecs_tag_unit u_tag (
    .clk             (clk),
    .rst             (rst),
    .delta_v         (delta_v),
    .slot            (slot),
    .grant           (grant),
    .grantable       (grantable),
    .e_valid         (eligibility_root_valid),
    .e_tag           (key_tag(eligibility_root_key)),
    .e_at_or_below_v (e_at_or_below_v),
    .move_tag        (move_tag),
    .message_profile (message_profile),
    .e_profile       (e_profile),
    .profile_write   (profile_write),
    .profile_index   (profile_index),
    .profile_data    (profile_data),
    .profile         (profile),
    .admission_tag   (admission_tag),
    .message_rank    (message_rank),
    .e_rank          (move_rank),
    .vtime           (vtime)
  );

  // FLOW TABLE
  ecs_flow_table u_table (
    .clk              (clk),
    .rst              (rst),
    .sweep            (sweep),
    .sweep_addr       (sweep_addr),
    .phase            (phase),
    .e_next_valid     (eligibility_next_valid),
    .e_next_flow      (key_flow(eligibility_next_key)),
    .e_flow           (key_flow(eligibility_root_key)),
    .e_profile        (e_profile),
    .e_word_waits     (e_word_waits),
    .park             (eligibility_park),
    .park_tag         (key_tag(eligibility_root_key)),
    .record_write     (message_write),
    .record_flow      (message_flow),
    .record           (record),
    .record_keep_tag  (message_parked & ~message_on),
    .saved_tag        (saved_tag),
    .select_write     (select_write),
    .select_data      (select_data),
    .flow_select      (flow_select),
    .flow_record_done (flow_record_done),
    .flow_record      (flow_record)
  );

  // CREDIT EGRESS
  ecs_credit_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .grant         (grant),
    .grant_flow    (grant_flow),
    .empty_strobe  (empty_strobe),
    .overrun       (overrun_event),
    .credit_valid  (credit_valid),
    .credit_data   (credit_data),
    .credits       (credits),
    .empty_strobes (empty_strobes),
    .overruns      (overruns)
  );

  // REGISTER WINDOW
  ecs_pipe_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .sweep            (sweep),
    .runnable         (runnable),
    .vtime            (vtime),
    .credits          (credits),
    .empty_strobes    (empty_strobes),
    .parity_drops     (parity_drops),
    .overruns         (overruns),
    .profile          (profile),
    .flow_select      (flow_select),
    .flow_record_done (flow_record_done),
    .flow_record      (flow_record),
    .profile_write    (profile_write),
    .profile_index    (profile_index),
    .profile_data     (profile_data),
    .select_write     (select_write),
    .select_data      (select_data)
  );

  // NO ADMISSION OVERWRITTEN
  assert property (@(posedge clk) disable iff (rst || quiesce) admit |-> !admission_full);

  // LATE ADMISSIONS
  // A parked flow's saved tag lies less than 2^17 above V or less than 2^18 below it when the flow
  // is turned on again, so the modular order of the two is exact.
  assert property (@(posedge clk) disable iff (rst || quiesce)
    late_admission |-> saved_above_v ? (saved_tag - vtime) < TAG_W'(1 << (TAG_W - 3))
                                     : (vtime - saved_tag) < TAG_W'(1 << (TAG_W - 2)));

  // QUEUED ROOTS
  // A flow with an entry is queued, so its state never reads as parked or idle.
  assert property (@(posedge clk) disable iff (rst || quiesce)
    slot && finish_root_valid |-> u_state.queued[key_flow(finish_root_key)]);
  assert property (@(posedge clk) disable iff (rst || quiesce)
    slot && eligibility_root_valid |-> u_state.queued[key_flow(eligibility_root_key)]);

  // HEAP TIMING ASSUMPTIONS
  // The slot uses lookups made in the odd cycle before it, and the odd cycle selects the prefetched
  // profile by E's root. Both need a root register that is loaded with the next root at the end of
  // the slot and holds still through the odd cycle.
  assert property (@(posedge clk) disable iff (rst || quiesce)
    !even |=> finish_root_valid == $past(finish_root_valid)
              && (!finish_root_valid || finish_root_key == $past(finish_root_key)));
  assert property (@(posedge clk) disable iff (rst || quiesce)
    !even |=> eligibility_root_valid == $past(eligibility_root_valid)
              && (!eligibility_root_valid || eligibility_root_key == $past(eligibility_root_key)));
  assert property (@(posedge clk) disable iff (rst || quiesce)
    even |=> eligibility_root_valid == $past(eligibility_next_valid)
             && (!eligibility_root_valid || eligibility_root_key == $past(eligibility_next_key)));

endmodule
