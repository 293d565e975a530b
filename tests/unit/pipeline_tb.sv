// Unit testbench of one pipeline against a cycle model of the slot, status and strobe rules.
`timescale 1ps/1ps
module pipeline_tb;
  import ecs_pkg::*;
  import ecs_model_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  always begin
    #425 clk = 1'b1;
    #426 clk = 1'b0;
  end

  // DUT PORTS
  logic        rst;
  logic        quiesce;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic [1:0]  phase;
  logic        enable = 1'b0;
  logic [15:0] delta_v = 16'd64;
  logic        status_valid = 1'b0;
  logic [15:0] status_data = '0;
  logic        status_ready;
  logic        strobe = 1'b0;
  logic        credit_valid;
  logic [11:0] credit_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        parity_event;
  logic        overrun_event;

  ecs_pipeline dut (
    .clk           (clk),
    .rst           (rst),
    .quiesce       (quiesce),
    .sweep         (sweep),
    .sweep_addr    (sweep_addr),
    .phase         (phase),
    .enable        (enable),
    .delta_v       (delta_v),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_ready  (status_ready),
    .strobe        (strobe),
    .credit_valid  (credit_valid),
    .credit_data   (credit_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .parity_event  (parity_event),
    .overrun_event (overrun_event)
  );

  // CORE CONTROL AS THE TOP DRIVES IT
  // Two synchronizer flops, quiesce from the second, reset one edge later, then the sweep.
  logic reset_pin_low = 1'b1;
  logic reset_sync1 = 1'b0;
  logic reset_sync2 = 1'b0;

  assign quiesce = ~reset_sync2;

  always @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_sync1 <= ~reset_pin_low;
    reset_sync2 <= reset_sync1;
    rst <= ~reset_sync2;
    if (rst) begin
      phase <= 2'd0;
      sweep <= ~quiesce;
      sweep_addr <= 8'd0;
    end else begin
      phase <= phase + 2'd1;
      if (sweep) begin
        sweep <= sweep_addr != 8'hff;
        sweep_addr <= sweep_addr + 8'd1;
      end
    end
  end

  // STATUS DRIVER
  logic [15:0] message_queue [$];
  int          status_gap_percent = 0;

  always @(posedge clk) begin
    if (status_valid && status_ready) begin
      message_queue.delete(0);
    end
    if (message_queue.size() > 0 && $urandom_range(99) >= status_gap_percent) begin
      status_valid <= 1'b1;
      status_data <= message_queue[0];
    end else begin
      status_valid <= 1'b0;
      status_data <= 16'd0;
    end
  end

  function automatic logic [15:0] message(input int flow, input bit on, input int profile_number);
    logic [15:0] word;
    word = {1'b0, 4'(profile_number), on, 10'(flow)};
    word[15] = ^word[14:0];
    return word;
  endfunction

  task automatic send(input int flow, input bit on, input int profile_number);
    message_queue.push_back(message(flow, on, profile_number));
  endtask

  task automatic send_bad_parity(input int flow, input bit on, input int profile_number);
    logic [15:0] word;
    word = message(flow, on, profile_number);
    word[15] = ~word[15];
    message_queue.push_back(word);
  endtask

  // STROBE DRIVER
  int strobe_period = 0;
  int strobe_countdown = 0;
  int strobe_percent = 0;
  int strobes_sent = 0;

  always @(posedge clk) begin
    logic next;
    next = 1'b0;
    if (strobe_period > 0) begin
      if (strobe_countdown == 0) begin
        next = 1'b1;
        strobe_countdown = strobe_period - 1;
      end else begin
        strobe_countdown--;
      end
    end
    if (strobe_percent > 0 && $urandom_range(99) < strobe_percent) begin
      next = 1'b1;
    end
    strobe <= next;
    strobes_sent += int'(next);
  end

  // CYCLE COUNT AND ERRORS
  int cycle = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // MODEL
  // The reference model of the slot rules, stepped once a cycle. The bench
  // mirrors DELTA_V and the PROFILE writes into it.
  ecs_model    model = new();
  bit          m_live = 1'b0;
  logic [9:0]  m_flow_select;
  logic [31:0] m_rdata;
  bit          m_rdata_known;

  // Observed results
  bit          verbose = $test$plusargs("verbose");
  int          latency_max = 0;
  int          grants = 0;
  int          moves = 0;
  int          finish_discards = 0;
  int          eligibility_discards = 0;
  int          parks = 0;
  int          jumps = 0;
  int          both_stale = 0;
  int          admissions = 0;
  int          accepted = 0;
  int          last_credit_flow = -1;
  int          credits_of_flow [1024];

  task automatic model_reset();
    model.reset();
    m_flow_select = '0;
    m_rdata = '0;
    m_rdata_known = 1'b1;
  endtask

  // Smallest and second smallest key of F
  task automatic finish_top(output bit first_ok, output key_t first, output bit second_ok, output key_t second);
    first_ok = model.finish_heap.size() > 0;
    second_ok = model.finish_heap.size() > 1;
    first = first_ok ? model.finish_heap[0] : '0;
    second = second_ok ? model.finish_heap[1] : '0;
  endtask

  function automatic bit in_finish(input logic [9:0] flow);
    if (model.hold_full && model.hold_key[9:0] == flow) return 1'b1;
    foreach (model.finish_heap[i]) begin
      if (model.finish_heap[i][9:0] == flow) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address, input bit runnable, output bit known);
    logic [5:0] word;
    word = address[7:2];
    known = 1'b1;
    if (word == 6'h00) return {30'd0, runnable, sweep};
    if (word == 6'h01) return {12'd0, model.vtime};
    if (word == 6'h02) return model.credits;
    if (word == 6'h03) return model.empty_strobes;
    if (word == 6'h04) return model.parity_drops;
    if (word == 6'h05) return model.overruns;
    if (word[5:4] == 2'b01) return {12'd0, model.profile_inc[word[3:0]]};
    if (word == 6'h20) return {22'd0, m_flow_select};
    if (word == 6'h21) begin
      known = 1'b0;
      return '0;
    end
    return '0;
  endfunction

  // Strobe history for the latency check on the DUT's own output
  logic [7:0] strobe_history = '0;

  // MODEL CYCLE
  // Runs at each edge with the inputs and outputs of the cycle that the edge
  // ends. The pipeline's credit comes out one cycle before the block's credit
  // port, so a credit that the model gives the port in cycle n is due here in
  // cycle n-1.
  always @(posedge clk) begin
    bit          runnable;
    bit          slot;
    bit          apply;
    bit          accept;
    bit          expect_ready;
    bit          known;
    logic [31:0] read_value;
    bit          due_now;
    credit_t     due;
    logic [19:0] vtime_before;
    logic [31:0] credits_before;
    logic [31:0] empty_before;
    int          finish_before;
    bit          top_ok [3];
    logic [9:0]  top_flow [3];
    bit          root_ok;
    logic [9:0]  root_flow;

    cycle++;

    // CREDIT CHECK
    if (m_live) begin
      due_now = model.credits_due.size() > 0 && model.credits_due[0].cycle == longint'(cycle) + 1;
      if (due_now) begin
        due = model.credits_due.pop_front();
      end
      if (credit_valid !== due_now || credit_data !== (due_now ? {due.sequence_number, due.flow} : 12'h000)) begin
        fail($sformatf("credit %b %h, model %b %h", credit_valid, credit_data, due_now,
                       due_now ? {due.sequence_number, due.flow} : 12'h000));
      end
      if (due_now) begin
        if (due.cycle + 1 - due.strobe_edge > latency_max) latency_max = int'(due.cycle + 1 - due.strobe_edge);
        if (due.cycle + 1 - due.strobe_edge > 5) fail("credit latency above 5 cycles");
      end
    end

    if (rst) begin
      if (m_live) begin
        if (status_ready !== 1'b0) fail("status_ready high in reset");
      end
      model_reset();
      m_live = 1'b1;
      strobe_history = '0;
    end else if (m_live) begin
      runnable = enable && !sweep && !quiesce;
      slot = runnable && !phase[0];
      apply = runnable && phase == 2'd1 && model.status_full && !model.apply_held();
      expect_ready = model.ready(runnable);
      accept = status_valid && expect_ready;

      // OUTPUT CHECKS
      if (status_ready !== expect_ready) fail($sformatf("status_ready %b, model %b", status_ready, expect_ready));
      if (m_rdata_known && reg_rdata !== m_rdata) fail($sformatf("reg_rdata %h, model %h", reg_rdata, m_rdata));
      if (credit_valid === 1'b1) begin
        if (verbose) $display("cycle %0d: credit %0d sequence %0d, V %h", cycle, credit_data[9:0], credit_data[11:10], model.vtime);
        if (!strobe_history[1] && !strobe_history[2]) fail("credit without a strobe 2 or 3 cycles before");
        credits_of_flow[credit_data[9:0]]++;
        last_credit_flow = credit_data[9:0];
        grants++;
      end
      strobe_history = {strobe_history[6:0], strobe};

      // REGISTER ACCESS
      read_value = model_read(reg_addr, runnable, known);

      // STATE BEFORE THE STEP
      vtime_before = model.vtime;
      credits_before = model.credits;
      empty_before = model.empty_strobes;
      finish_before = model.finish_heap.size();
      top_ok[0] = model.finish_heap.size() > 0;
      top_ok[1] = model.finish_heap.size() > 1;
      top_ok[2] = model.hold_full;
      top_flow[0] = top_ok[0] ? model.finish_heap[0][9:0] : '0;
      top_flow[1] = top_ok[1] ? model.finish_heap[1][9:0] : '0;
      top_flow[2] = model.hold_key[9:0];
      root_ok = model.elig_heap.size() > 0;
      root_flow = root_ok ? model.elig_heap[0][9:0] : '0;
      if (apply && !(^model.status_message) && model.status_message[10]
          && !model.queued[model.status_message[9:0]]) begin
        admissions++;
        if (verbose) $display("cycle %0d: apply flow %0d on, admitted", cycle, model.status_message[9:0]);
      end

      model.delta_v = delta_v;
      model.step(longint'(cycle), int'(phase), runnable, strobe, accept, status_data);

      if (parity_event !== model.parity_event) fail($sformatf("parity_event %b, model %b", parity_event, model.parity_event));
      if (overrun_event !== model.overrun_event) fail($sformatf("overrun_event %b, model %b", overrun_event, model.overrun_event));

      // SLOT STATISTICS
      if (slot) begin
        if (model.vtime != vtime_before + ((model.credits != credits_before) ? 20'(delta_v) : 20'd0)) jumps++;
        if (model.empty_strobes != empty_before && finish_before >= 2) both_stale++;
        for (int t = 0; t < 3; t++) begin
          if (top_ok[t] && !model.queued[top_flow[t]]) finish_discards++;
        end
        if (root_ok) begin
          if (model.parked[root_flow]) begin
            parks++;
            if (verbose) $display("cycle %0d: E parks flow %0d", cycle, root_flow);
          end else if (!model.queued[root_flow]) begin
            eligibility_discards++;
            if (verbose) $display("cycle %0d: E discards flow %0d", cycle, root_flow);
          end else if (in_finish(root_flow)) begin
            moves++;
          end
        end
      end

      if (accept) begin
        accepted++;
      end

      // REGISTER WRITES
      if (reg_req) begin
        m_rdata = read_value;
        m_rdata_known = known;
        if (reg_write && reg_addr[7:6] == 2'b01) begin
          model.profile_inc[reg_addr[5:2]] = reg_wdata[19:0];
        end
        if (reg_write && reg_addr[7:2] == 6'h20) begin
          m_flow_select = reg_wdata[9:0];
        end
      end
    end
  end

  // TEST STEPS
  // Stimulus changes at falling edges, half a cycle away from every sampling edge.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset();
    reset_pin_low = 1'b1;
    cycles(6);
    reset_pin_low = 1'b0;
    do @(negedge clk); while (sweep !== 1'b1);
    do @(negedge clk); while (sweep !== 1'b0);
    cycles(1);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    value = reg_rdata;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // The read may see the record before or after a message that meets it.
  task automatic read_record(input int flow, output logic [25:0] record);
    logic [31:0] value;
    int          waited;
    logic [25:0] earlier;
    earlier = model.flow_table[flow];
    reg_write_word(8'h80, 32'(flow));
    waited = 0;
    do begin
      reg_read_word(8'h84, value);
      waited++;
    end while (!value[31] && waited < 200);
    if (!value[31]) fail($sformatf("FLOW_RECORD of flow %0d not done", flow));
    record = value[25:0];
    if (record !== earlier && record !== model.flow_table[flow]
        && !(model.record_pending && model.record_flow == flow && record === model.record_value)) begin
      fail($sformatf("FLOW_RECORD of flow %0d is %h, model %h before and %h after", flow, record, earlier, model.flow_table[flow]));
    end
  endtask

  task automatic expect_record(input int flow);
    logic [25:0] record;
    read_record(flow, record);
    if (record !== model.flow_table[flow]) fail($sformatf("record of flow %0d is %h, model %h", flow, record, model.flow_table[flow]));
  endtask

  task automatic start();
    core_reset();
    enable = 1'b1;
  endtask

  task automatic drain();
    wait (message_queue.size() == 0);
    cycles(12);
  endtask

  task automatic set_profile(input int k, input int value);
    reg_write_word(8'(8'h40 + 4 * k), 32'(value));
  endtask

  // TESTS
  // A lone flow at several weights, with strobes every 4 cycles at each alignment.
  task automatic test_lone();
    int weights [3] = '{64, 256, 65536};
    for (int w = 0; w < 3; w++) begin
      for (int offset = 0; offset < 4; offset++) begin
        int credits_before;
        int strobes_before;
        logic [31:0] value;
        start();
        set_profile(3, weights[w]);
        send(5, 1'b1, 3);
        drain();
        cycles(offset);
        reg_read_word(8'h08, value);
        credits_before = value;
        strobes_before = strobes_sent;
        strobe_period = 4;
        strobe_countdown = 0;
        cycles(400);
        strobe_period = 0;
        cycles(10);
        reg_read_word(8'h08, value);
        if (value - credits_before != strobes_sent - strobes_before) begin
          fail($sformatf("lone flow, increment %0d, offset %0d: %0d credits for %0d strobes",
                         weights[w], offset, value - credits_before, strobes_sent - strobes_before));
        end
        expect_register(8'h0C, 32'd0, "EMPTY_STROBES");
        if (last_credit_flow != 5) fail("lone flow credit went to another flow");
      end
    end
    if (jumps == 0) fail("V never jumped");
  endtask

  // Admissions, grants and moves of flows with different weights.
  task automatic test_weights();
    start();
    set_profile(1, 64);
    set_profile(2, 128);
    set_profile(3, 512);
    for (int f = 0; f < 12; f++) begin
      send(f * 37 % 1024, 1'b1, 1 + f % 3);
    end
    drain();
    strobe_period = 4;
    cycles(4000);
    strobe_period = 0;
    cycles(10);
    if (moves == 0) fail("no flow moved from E to F");
    if (credits_of_flow[0] <= credits_of_flow[37 * 2 % 1024]) fail("weights not followed");
  endtask

  // Stale entries at the top of F and at E's root, and turn-ons against discards in each order.
  task automatic test_stale();
    start();
    for (int f = 1; f <= 8; f++) begin
      send(f, 1'b1, f % 2);
    end
    set_profile(1, 96);
    drain();

    // The two smallest keys of F, as they stand, are turned off and on again.
    for (int trial = 0; trial < 60; trial++) begin
      bit          r_ok;
      bit          l_ok;
      key_t        r;
      key_t        l;
      strobe_period = 2 + trial % 3;
      cycles(trial % 7);
      finish_top(r_ok, r, l_ok, l);
      if (r_ok) send(r[9:0], 1'b0, r[0]);
      if (l_ok) send(l[9:0], 1'b0, l[0]);
      cycles(trial % 5);
      if (trial % 4 == 0 && l_ok) begin
        send(l[9:0], 1'b1, l[0]);
      end
      cycles(trial % 11);
      if (r_ok) send(r[9:0], 1'b1, r[0]);
      if (l_ok) send(l[9:0], 1'b1, l[0]);
      drain();
    end

    // Flows in E turned off, served ones coming back only when their start tag is reached.
    strobe_period = 4;
    for (int f = 1; f <= 8; f++) begin
      cycles(6);
      send(f, 1'b0, 0);
    end
    cycles(200);
    for (int f = 1; f <= 8; f++) begin
      send(f, 1'b1, 0);
    end
    drain();
    cycles(100);
    strobe_period = 0;
    cycles(20);

    // A stale E root ahead of V waits for V and keeps its entry and tags when turned on again with
    // a smaller increment. Flow 30 is served first of ten equal flows, so F keeps active entries
    // and V stays behind its start tag.
    start();
    set_profile(2, 64 * 40);
    for (int f = 30; f < 40; f++) begin
      send(f, 1'b1, 2);
    end
    drain();
    strobe_period = 4;
    wait (credits_of_flow[30] > 0);
    cycles(1);
    send(30, 1'b0, 2);
    cycles(12);
    send(30, 1'b1, 0);
    cycles(400);
    strobe_period = 0;
    cycles(20);
    // Eight stale keys below three active ones, one of them held. With H a
    // strobe finds no credit only once the run reaches the top of F and H is
    // empty or stale, so the three are turned off under the strobes.
    start();
    set_profile(3, 64);
    set_profile(4, 80);
    set_profile(5, 96);
    set_profile(6, 128);
    set_profile(7, 1024);
    send(200, 1'b1, 3);
    send(201, 1'b1, 4);
    send(202, 1'b1, 5);
    for (int f = 40; f < 48; f++) begin
      send(f, 1'b1, 6);
    end
    send(48, 1'b1, 7);
    for (int f = 40; f < 48; f++) begin
      send(f, 1'b0, 6);
    end
    drain();
    strobe_period = 4;
    send(200, 1'b0, 3);
    send(201, 1'b0, 4);
    send(202, 1'b0, 5);
    cycles(100);
    strobe_period = 0;
    cycles(20);

    $display("stale: %0d strobes found both top entries stale", both_stale);
    if (finish_discards == 0) fail("no F discard");
    if (eligibility_discards == 0) fail("no E discard");
    if (both_stale == 0) fail("no strobe found both top entries stale");
    expect_register(8'h0C, model.empty_strobes, "EMPTY_STROBES");
  endtask

  // Messages dropped for parity change nothing but the counter.
  task automatic test_parity();
    logic [25:0] record;
    start();
    send(9, 1'b1, 2);
    send_bad_parity(10, 1'b1, 2);
    send_bad_parity(9, 1'b0, 5);
    drain();
    expect_register(8'h10, 32'd2, "PARITY_DROPS");
    expect_record(9);
    expect_record(10);
    strobe_period = 4;
    cycles(100);
    strobe_period = 0;
    cycles(10);
    if (credits_of_flow[10] != 0) fail("flow with a dropped message was served");
    if (credits_of_flow[9] == 0) fail("flow 9 not served");
  endtask

  // Strobes faster than the slots.
  task automatic test_overrun();
    start();
    send(3, 1'b1, 0);
    drain();
    strobe_period = 1;
    cycles(50);
    strobe_period = 3;
    cycles(60);
    strobe_period = 2;
    cycles(60);
    strobe_period = 0;
    strobe_percent = 70;
    cycles(300);
    strobe_percent = 0;
    cycles(10);
    expect_register(8'h14, model.overruns, "OVERRUNS");
    if (model.overruns == 0) fail("no overrun");
  endtask

  // Every flow in bank 0 with status and strobes at full rate.
  task automatic test_one_bank();
    int          accepted_before;
    int          credits_before;
    int          empty_before;
    int          start_cycle;
    logic [31:0] value;
    start();
    set_profile(1, 64 * 24);
    set_profile(2, 64 * 48);
    for (int f = 0; f < 48; f++) begin
      send(2 * f, 1'b1, 1 + f % 2);
    end
    drain();
    strobe_period = 4;
    cycles(400);

    // Profile changes and repeated turn-ons stream in while every strobe is served.
    start_cycle = cycle;
    accepted_before = accepted;
    credits_before = model.credits;
    empty_before = model.empty_strobes;
    for (int n = 0; n < 400; n++) begin
      int f;
      f = n % 48;
      send(2 * f, 1'b1, 1 + (f + n / 48) % 2);
    end
    wait (message_queue.size() == 0);
    $display("one bank: %0d messages and %0d credits in %0d cycles, %0d empty strobes",
             accepted - accepted_before, model.credits - credits_before, cycle - start_cycle,
             model.empty_strobes - empty_before);
    if ((cycle - start_cycle) > 4 * (accepted - accepted_before) + 8) fail("status messages slower than one per 4 cycles");
    if (model.empty_strobes != empty_before) fail("strobes found no credit with every flow active");
    strobe_period = 0;
    cycles(20);

    // Records of flows that share a word, read back in a quiet period.
    send(0, 1'b1, 7);
    send(2, 1'b0, 5);
    send(4, 1'b1, 9);
    send(6, 1'b1, 11);
    drain();
    cycles(8);
    for (int f = 0; f < 16; f += 2) begin
      expect_record(f);
    end
    expect_record(94);
  endtask

  // Register window.
  task automatic test_registers();
    logic [31:0] value;
    start();
    expect_register(8'h00, 32'h2, "PIPE_STATUS");
    expect_register(8'h04, 32'h0, "VTIME");
    for (int k = 0; k < 16; k++) begin
      expect_register(8'(8'h40 + 4 * k), 32'd64, "PROFILE");
    end
    for (int k = 0; k < 16; k++) begin
      reg_write_word(8'(8'h40 + 4 * k), 32'hfff0_0000 | 32'(k * 4097 + 1));
    end
    for (int k = 0; k < 16; k++) begin
      expect_register(8'(8'h40 + 4 * k + 2), 32'(k * 4097 + 1) & 32'hf_ffff, "PROFILE");
    end
    reg_write_word(8'h80, 32'hffff_f155);
    expect_register(8'h80, 32'h155, "FLOW_SELECT");
    expect_register(8'h83, 32'h155, "FLOW_SELECT");
    cycles(10);
    expect_register(8'h84, 32'h8000_0000, "FLOW_RECORD");
    for (int a = 'h18; a < 'h40; a += 4) begin
      expect_register(8'(a), 32'd0, "unmapped");
    end
    for (int a = 'h88; a < 'h100; a += 12) begin
      expect_register(8'(a), 32'd0, "unmapped");
    end
    reg_write_word(8'h00, 32'hffff_ffff);
    reg_write_word(8'h04, 32'hffff_ffff);
    reg_write_word(8'h08, 32'hffff_ffff);
    reg_write_word(8'h84, 32'hffff_ffff);
    expect_register(8'h04, 32'h0, "VTIME");
    expect_register(8'h08, 32'h0, "CREDITS");
    expect_register(8'h84, 32'h8000_0000, "FLOW_RECORD");
    for (int k = 0; k < 16; k++) begin
      set_profile(k, 64 + k);
    end
    send(21, 1'b1, 4);
    drain();
    strobe_period = 4;
    cycles(40);
    strobe_period = 0;
    cycles(10);
    enable = 1'b0;
    cycles(1);
    expect_register(8'h00, 32'h0, "PIPE_STATUS");
    expect_register(8'h04, {12'd0, model.vtime}, "VTIME");
    expect_register(8'h08, model.credits, "CREDITS");
    expect_register(8'h0C, model.empty_strobes, "EMPTY_STROBES");
    expect_register(8'h10, 32'd0, "PARITY_DROPS");
    expect_register(8'h14, 32'd0, "OVERRUNS");
    expect_record(21);
    enable = 1'b1;

    // Records cleared by the sweep, reads during the sweep and in reset
    for (int f = 0; f < 1024; f += 37) begin
      send(f, 1'b1, 15);
    end
    drain();
    reset_pin_low = 1'b1;
    cycles(4);
    expect_register(8'h08, 32'd0, "CREDITS in reset");
    reset_pin_low = 1'b0;
    wait (sweep === 1'b1);
    cycles(3);
    expect_register(8'h00, 32'h1, "PIPE_STATUS");
    expect_register(8'h48, 32'd64, "PROFILE");

    // An enable bit set during the sweep leaves the pipeline idle.
    send(3, 1'b1, 0);
    strobe_period = 4;
    enable = 1'b1;
    cycles(100);
    expect_register(8'h00, 32'h1, "PIPE_STATUS");
    enable = 1'b0;
    strobe_period = 0;
    wait (sweep === 1'b0);
    cycles(2);
    enable = 1'b1;
    drain();
    for (int f = 0; f < 1024; f += 37) begin
      expect_record(f);
    end

    // Flows queued before the reset are admitted afresh.
    send(37, 1'b1, 0);
    send(999, 1'b1, 0);
    drain();
    strobe_period = 4;
    cycles(40);
    strobe_period = 0;
    cycles(10);
    if (credits_of_flow[37] == 0 || credits_of_flow[999] == 0) fail("flow queued before the reset not admitted");
  endtask

  // Enable cleared and set in mid-traffic, at the pace of register writes.
  task automatic test_enable();
    start();
    for (int f = 0; f < 10; f++) begin
      send(100 + f, 1'b1, f % 2);
    end
    strobe_period = 4;
    for (int n = 0; n < 80; n++) begin
      cycles(2 + $urandom_range(12));
      enable = 1'b0;
      cycles(2 + $urandom_range(9));
      enable = 1'b1;
      if (n % 4 == 0) begin
        send(100 + n % 10, n % 3 != 0, n % 2);
      end
    end
    strobe_period = 0;
    drain();
    for (int f = 0; f < 10; f++) begin
      send(100 + f, 1'b1, f % 2);
    end
    drain();
    strobe_period = 4;
    cycles(400);
    strobe_period = 0;
    cycles(10);
    for (int f = 0; f < 10; f++) begin
      if (credits_of_flow[100 + f] == 0) fail($sformatf("flow %0d never served", 100 + f));
    end
  endtask

  // Late admissions of A and B fill the E admission register with no slot between them that
  // could empty it, and C waits in the status register at the next apply cycle y. The enable
  // input changes in single cycles, which CONTROL writes can not do, so the top-level bench never
  // reaches this hold.
  task automatic test_two_keys();
    int hold_cycle;
    start();
    delta_v = 16'd1;
    set_profile(0, 1 << 17);
    set_profile(1, 1 << 17);
    for (int f = 3; f <= 7; f += 2) begin
      send(f, 1'b1, 0);
    end
    for (int i = 0; i < 12; i++) begin
      send(20 + 2 * i, 1'b1, 1);
    end
    drain();
    strobe_period = 4;
    wait (credits_of_flow[7] > 0);
    strobe_period = 0;
    cycles(8);
    for (int f = 3; f <= 7; f += 2) begin
      send(f, 1'b0, 0);
    end
    drain();
    cycles(40);
    if (!model.parked[3] || !model.parked[5] || !model.parked[7]) fail("flows 3, 5 and 7 not parked");

    // A, B and C are accepted at the ends of cycles c+1, c+5 and c+10, and A and B applied in
    // c+4 and c+8. The slots c+7 and c+9 and the cycles c+11 to c+15 are not runnable.
    do @(negedge clk); while (phase != 2'd1);
    for (int f = 3; f <= 7; f += 2) begin
      send(f, 1'b1, 0);
    end
    hold_cycle = cycle + 16;
    for (int k = 1; k <= 16; k++) begin
      @(negedge clk);
      enable = !(k == 7 || k == 9 || (k >= 11 && k <= 15));
    end
    @(negedge clk);
    if (cycle != hold_cycle + 1 || !model.status_full || model.elig_admission.size() != 2) begin
      fail($sformatf("cycle %0d: flow 7 not held behind two E admission keys (status register full %0b, %0d keys)",
                     cycle, model.status_full, model.elig_admission.size()));
    end
    strobe_period = 4;
    cycles(400);
    strobe_period = 0;
    drain();
    for (int f = 3; f <= 7; f += 2) begin
      if (credits_of_flow[f] < 2) fail($sformatf("flow %0d not served after its late admission", f));
    end
  endtask

  // V runs round the tag ring; flows admitted after V moved by 2^19 and 2^20.
  task automatic test_wrap();
    start();
    delta_v = 16'hffff;
    set_profile(0, 1 << 17);
    set_profile(1, 1 << 16);
    send(1, 1'b1, 0);
    send(2, 1'b1, 1);
    drain();
    strobe_period = 4;
    cycles(64);
    send(3, 1'b1, 1);
    cycles(32);
    send(4, 1'b1, 0);
    send(1, 1'b0, 0);
    cycles(64);
    send(1, 1'b1, 0);
    cycles(400);
    strobe_period = 0;
    delta_v = 16'd64;
    cycles(10);
    for (int flow = 1; flow <= 4; flow++) begin
      if (credits_of_flow[flow] == 0) fail($sformatf("flow %0d starved after V wrapped", flow));
    end
  endtask

  // Mostly bank 0, both halves of its words.
  int random_flows = 12;

  function automatic int random_flow();
    return $urandom_range(random_flows - 1) * 2 + $urandom_range(1) * 512 + int'($urandom_range(3) == 0);
  endfunction

  // Random traffic, compared with the model in every cycle. The wide form has more flows and
  // increments up to 2^16, so that V jumps and stale E roots wait.
  task automatic test_random(input int length, input bit wide);
    start();
    status_gap_percent = 30;
    random_flows = wide ? 120 : 12;
    for (int k = 0; k < 16; k++) begin
      set_profile(k, wide ? 1 + $urandom_range(65535) : 64 * (1 + $urandom_range(15)));
    end
    for (int n = 0; n < length; n++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 30) begin
        send(random_flow(), $urandom_range(99) < 70, $urandom_range(15));
      end else if (choice < 33) begin
        send_bad_parity($urandom_range(23), 1'b1, $urandom_range(15));
      end else if (choice < 40) begin
        logic [31:0] value;
        reg_read_word(8'($urandom_range(63) * 4), value);
      end else if (choice < 41) begin
        set_profile($urandom_range(15), wide ? 1 + $urandom_range(65535) : 64 * (1 + $urandom_range(15)));
      end else if (choice < 43) begin
        logic [25:0] record;
        read_record(random_flow(), record);
      end else if (choice < 44) begin
        enable = 1'b0;
        cycles($urandom_range(7));
        enable = 1'b1;
      end else if (choice < 45) begin
        delta_v = 16'($urandom_range(500) + 1);
      end
      strobe_percent = (n / 200) % 3 == 0 ? 40 : 20;
      cycles($urandom_range(6));
      if (message_queue.size() > 8) begin
        wait (message_queue.size() < 4);
      end
    end
    strobe_percent = 0;
    status_gap_percent = 0;
    drain();
    cycles(40);
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    cycles(3);
    reset_pin_low = 1'b0;
    wait (sweep === 1'b1);
    case (test)
      "lone": test_lone();
      "weights": test_weights();
      "stale": test_stale();
      "parity": test_parity();
      "overrun": test_overrun();
      "one_bank": test_one_bank();
      "registers": test_registers();
      "enable": test_enable();
      "wrap": test_wrap();
      "two_keys": test_two_keys();
      "random": test_random(3000, 1'b0);
      "random_wide": test_random(3000, 1'b1);
      default: fail({"unknown test ", test});
    endcase
    $display("test %s: %0d cycles, %0d credits, %0d moves, %0d F discards, %0d E discards, %0d parks, %0d V jumps, %0d admissions, largest latency %0d",
             test, cycle, grants, moves, finish_discards, eligibility_discards, parks, jumps, admissions, latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(851 * 400000);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
