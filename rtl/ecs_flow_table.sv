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
  input  logic [1:0]  e_flow_low,         // E's root in the odd cycle after the prefetch
  output logic [3:0]  e_profile,          // odd cycles

  // RECORD WRITE
  input  logic        record_write,       // apply cycle
  input  logic [9:0]  record_flow,
  input  logic [25:0] record,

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
  logic [25:0] store_low;
  logic [25:0] store_high;
  logic        select_pending;
  logic        select_capture;
  logic [1:0]  prefetch;
  logic [1:0]  message_read;
  logic [1:0]  record_store;
  logic [1:0]  select_issue;
  logic [1:0]  ce;
  logic [1:0]  we;
  logic [7:0]  addr [2];
  logic [63:0] wdata;
  logic [63:0] rdata [2];
  logic [63:0] store_word;
  logic [63:0] select_word;
  logic [63:0] e_word;
  logic [25:0] partner;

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
  // the other accesses take the odd cycles. Software reads use an odd-cycle edge that the status
  // message leaves free on their bank.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign prefetch[b] = even & e_next_valid & (e_next_flow[0] == 1'(b));
    assign message_read[b] = record_write & (record_flow[0] == 1'(b));
    assign record_store[b] = (phase == 2'd3) & store_pending & (store_flow[0] == 1'(b));
    assign select_issue[b] = ~even & select_pending & (flow_select[0] == 1'(b)) & ~message_read[b] & ~record_store[b];
    assign ce[b] = sweep | prefetch[b] | message_read[b] | record_store[b] | select_issue[b];
    assign we[b] = sweep | record_store[b];

    assign addr[b] = (even & ~sweep) ? e_next_flow[9:2] :
                     sweep ? sweep_addr :
                     message_read[b] ? record_flow[9:2] :
                     record_store[b] ? store_flow[9:2] :
                     flow_select[9:2];
  end

  assign wdata = sweep ? 64'd0 : {6'd0, store_high, 6'd0, store_low};

  // RECORD READ-MODIFY-WRITE
  // The applied record waits in its half of the store word, the partner record is taken from the
  // word read at the phase 2 edge, and the word is written at the next phase 0 edge.
  assign store_word = rdata[store_flow[0]];
  assign partner = store_flow[1] ? store_word[25:0] : store_word[57:32];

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
    end
    if (record_write && !record_flow[1]) begin
      store_low <= record;
    end else if (phase == 2'd2 && store_flow[1]) begin
      store_low <= partner;
    end
    if (record_write && record_flow[1]) begin
      store_high <= record;
    end else if (phase == 2'd2 && !store_flow[1]) begin
      store_high <= partner;
    end
  end

  // PROFILE OF E'S ROOT
  assign e_word = rdata[e_flow_low[0]];
  assign e_profile = e_flow_low[1] ? e_word[35:32] : e_word[3:0];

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

endmodule
