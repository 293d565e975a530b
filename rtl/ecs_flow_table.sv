// Flow-table macros of one pipeline and their fixed access frame.
module ecs_flow_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic [1:0]  phase,

  // PROFILE PREFETCH
  input  logic        e_next_valid,       // E's root after this cycle's operation
  input  logic [9:0]  e_next_flow,
  input  logic [9:0]  e_flow,             // E's root
  output logic [3:0]  e_profile,          // odd cycles
  output logic        e_word_waits,       // registered, the root's read was displaced

  // PARK WRITE
  input  logic        park,               // slot cycle, parks E's root
  input  logic [19:0] park_tag,

  // RECORD WRITE
  input  logic        record_write,       // apply cycle
  input  logic [9:0]  record_flow,
  input  logic [25:0] record,
  input  logic        record_keep_tag,    // the flow stays parked
  output logic [19:0] saved_tag,          // phase 2, from the record's word

  // SOFTWARE READ
  input  logic        select_write,
  input  logic [9:0]  select_data,
  output logic [9:0]  flow_select,
  output logic        flow_record_done,
  output logic [25:0] flow_record
);

  logic        even;
  logic        store_pending;
  logic [9:0]  store_flow;
  logic        store_keep_tag;
  logic [25:0] store_own;
  logic [25:0] store_partner;
  logic        select_pending;
  logic        select_capture;
  logic [1:0]  prefetch;
  logic [1:0]  park_write;
  logic [1:0]  message_read;
  logic [1:0]  record_store;
  logic [1:0]  select_issue;
  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr [2];
  logic [63:0] wdata;
  logic [63:0] rdata [2];
  logic [63:0] store_word;
  logic [63:0] store_data;
  logic [63:0] park_data;
  logic [63:0] select_word;
  logic [63:0] e_word;
  logic [19:0] own_tag;
  logic [25:0] partner_read;

  assign even = ~phase[0];

  // MACROS
  ecs_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wdata),
    .rdata (rdata[0])
  );

  ecs_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wdata),
    .rdata (rdata[1])
  );

  // ACCESS FRAME
  // Even cycles drive the profile prefetch of E's next root straight onto the address pins, and
  // the other accesses take the odd cycles. A park writes its record at the end of the slot on
  // its own bank and takes that edge from the prefetch, which then waits for the next slot.
  // Software reads use an odd-cycle edge that the status message leaves free on their bank.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign park_write[b] = even & park & (e_flow[0] == 1'(b));
    assign prefetch[b] = even & e_next_valid & (e_next_flow[0] == 1'(b)) & ~park_write[b];
    assign message_read[b] = record_write & (record_flow[0] == 1'(b));
    assign record_store[b] = (phase == 2'd3) & store_pending & (store_flow[0] == 1'(b));
    assign select_issue[b] = ~even & select_pending & (flow_select[0] == 1'(b)) & ~message_read[b] & ~record_store[b];
    assign ce[b] = sweep | prefetch[b] | park_write[b] | message_read[b] | record_store[b] | select_issue[b];
    assign we[b] = sweep | park_write[b] | record_store[b];

    assign addr[b] = (even & ~sweep & ~park_write[b]) ? e_next_flow[9:2] :
                     sweep ? sweep_addr :
                     park_write[b] ? e_flow[9:2] :
                     message_read[b] ? record_flow[9:2] :
                     record_store[b] ? store_flow[9:2] :
                     flow_select[9:2];
  end

  assign store_data = store_flow[1] ? {6'd0, store_own, 6'd0, store_partner} : {6'd0, store_partner, 6'd0, store_own};
  assign wdata = sweep ? 64'd0 : even ? park_data : store_data;

  // RECORD READ-MODIFY-WRITE
  // The applied record waits in the store, the partner record is taken from the word read at the
  // phase 2 edge, and the word is written at the next phase 0 edge. A park in the phase 2 slot
  // writes the same word in between, so its record goes into the store as well: the saved tag,
  // and for the partner also the cleared queued bit. A message that leaves its flow parked keeps
  // the saved tag of its word.
  logic park_word;
  logic park_partner;
  logic park_own;

  assign store_word = rdata[store_flow[0]];
  assign own_tag = store_flow[1] ? store_word[57:38] : store_word[25:6];
  assign partner_read = store_flow[1] ? store_word[25:0] : store_word[57:32];
  assign saved_tag = own_tag;

  assign park_word = park & (e_flow[0] == store_flow[0]) & (e_flow[9:2] == store_flow[9:2]);
  assign park_partner = park_word & (e_flow[1] != store_flow[1]);
  assign park_own = park_word & (e_flow[1] == store_flow[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
    end else if (record_write) begin
      store_pending <= 1'b1;
    end else if (phase == 2'd3) begin
      store_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      store_flow <= record_flow;
      store_keep_tag <= record_keep_tag;
      store_own <= record;
    end else if (phase == 2'd2 && park_own) begin
      store_own[25:6] <= park_tag;
    end else if (phase == 2'd2 && store_keep_tag) begin
      store_own[25:6] <= own_tag;
    end
    if (phase == 2'd2) begin
      store_partner <= park_partner ? {park_tag, partner_read[5], 1'b0, partner_read[3:0]} : partner_read;
    end
  end

  // PARKED WORD
  // The odd cycle before a slot keeps the word of E's root from its profile read, with the status
  // write of the coming phase 0 edge laid over it when that write hits the same word. A park
  // writes it back with the root's tag and queued bit changed.
  logic        store_hits_e;
  logic        store_same_half;
  logic [4:0]  e_own;                     // active and profile
  logic [25:0] e_partner;
  logic [4:0]  kept_own;                  // active and profile
  logic [25:0] kept_partner;
  logic        park_last;
  logic        park_last_bank;

  assign e_word = rdata[e_flow[0]];
  assign store_hits_e = record_store[e_flow[0]] & (store_flow[9:2] == e_flow[9:2]);
  assign store_same_half = store_flow[1] == e_flow[1];

  always_comb begin
    if (store_hits_e) begin
      e_own = store_same_half ? {store_own[5], store_own[3:0]} : {store_partner[5], store_partner[3:0]};
      e_partner = store_same_half ? store_partner : store_own;
    end else begin
      e_own = e_flow[1] ? {e_word[37], e_word[35:32]} : {e_word[5], e_word[3:0]};
      e_partner = e_flow[1] ? e_word[25:0] : e_word[57:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!even) begin
      kept_own <= e_own;
      kept_partner <= e_partner;
    end
  end

  assign park_data = e_flow[1] ? {6'd0, park_tag, kept_own[4], 1'b0, kept_own[3:0], 6'd0, kept_partner}
                               : {6'd0, kept_partner, 6'd0, park_tag, kept_own[4], 1'b0, kept_own[3:0]};

  // DISPLACED READ
  // In the odd cycle after a park the new root is known, and its read was displaced when it lies
  // on the park's bank.
  always_ff @(posedge clk) begin
    park_last <= even & park;
    park_last_bank <= e_flow[0];
    e_word_waits <= park_last & (e_flow[0] == park_last_bank);
  end

  // PROFILE OF E'S ROOT
  assign e_profile = e_flow[1] ? e_word[35:32] : e_word[3:0];

  // SOFTWARE READ
  assign select_word = rdata[flow_select[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      flow_select <= '0;
      select_pending <= 1'b0;
      select_capture <= 1'b0;
      flow_record_done <= 1'b0;
      flow_record <= '0;
    end else if (select_write) begin
      flow_select <= select_data;
      select_pending <= 1'b1;
      select_capture <= 1'b0;
      flow_record_done <= 1'b0;
    end else begin
      select_pending <= select_pending & ~(|select_issue);
      select_capture <= |select_issue;
      if (select_capture) begin
        flow_record_done <= 1'b1;
        flow_record <= flow_select[1] ? select_word[57:32] : select_word[25:0];
      end
    end
  end

  // ACCESS CHECKS
  // Each bank takes one access per cycle, and a prefetch that a park took over leaves the root
  // waiting in the next slot.
  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || sweep)
      $onehot0({prefetch[b], park_write[b], message_read[b], record_store[b], select_issue[b]}));
    assert property (@(posedge clk) disable iff (rst || sweep)
      $past(park_write[b] && e_next_valid && e_next_flow[0] == 1'(b), 2) |-> e_word_waits);
  end

endmodule
