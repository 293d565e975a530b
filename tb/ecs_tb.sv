module ecs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ecs_model_pkg::*;

  localparam int        PIPES = 2;                    // must equal the block's PIPELINES
  localparam bit [31:0] ALL_PIPES = (32'd1 << PIPES) - 32'd1;

  // Per-pipeline arrays keep four entries for every PIPES. The simulator loses
  // the contents of a queue reached through an array of three.
  localparam int        ARRAY_PIPES = 4;
  localparam longint    NEVER = 64'h3fff_ffff_ffff_ffff;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID                = 12'h000;
  localparam bit [11:0] ADDR_CONFIG            = 12'h004;
  localparam bit [11:0] ADDR_CONTROL           = 12'h008;
  localparam bit [11:0] ADDR_DELTA_V           = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_STATUS        = 12'h010;
  localparam bit [11:0] ADDR_IRQ_ENABLE        = 12'h014;
  localparam bit [11:0] ADDR_HEAP_PARITY_COUNT = 12'h018;
  localparam bit [11:0] OFFSET_PIPE_STATUS     = 12'h000;
  localparam bit [11:0] OFFSET_VTIME           = 12'h004;
  localparam bit [11:0] OFFSET_CREDITS         = 12'h008;
  localparam bit [11:0] OFFSET_EMPTY_STROBES   = 12'h00C;
  localparam bit [11:0] OFFSET_PARITY_DROPS    = 12'h010;
  localparam bit [11:0] OFFSET_OVERRUNS        = 12'h014;
  localparam bit [11:0] OFFSET_PROFILE         = 12'h040;
  localparam bit [11:0] OFFSET_FLOW_SELECT     = 12'h080;
  localparam bit [11:0] OFFSET_FLOW_RECORD     = 12'h084;

  typedef enum int {
    REG_UNMAPPED, REG_ID, REG_CONFIG, REG_CONTROL, REG_DELTA_V, REG_IRQ_STATUS,
    REG_IRQ_ENABLE, REG_HEAP_PARITY_COUNT, REG_PIPE_STATUS, REG_VTIME, REG_CREDITS,
    REG_EMPTY_STROBES, REG_PARITY_DROPS, REG_OVERRUNS, REG_PROFILE, REG_FLOW_SELECT,
    REG_FLOW_RECORD
  } register_t;

  typedef enum int {CORE_UNKNOWN, CORE_RUN, CORE_RESET, CORE_SWEEP} core_state_t;
  typedef enum int {STROBE_OFF, STROBE_PERIODIC, STROBE_RANDOM} strobe_mode_t;

  typedef struct {
    bit [15:0] data;
    longint    not_before;
  } message_t;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  write_strobe;
    longint    start_edge;
    int        address_delay;
    int        data_delay;
    bit        started;
    bit        address_done;
    bit        data_done;
    bit        done;
    bit        dropped;
    bit [1:0]  response;
    bit [31:0] read_data;
    longint    issue_cycle;
    longint    address_edge;
    longint    data_edge;
    longint    response_edge;
    longint    shown_edge;      // first aclk cycle of the response valid
    bit [1:0]  shown_response;
    int        reset_epoch;
    int        handshake_epoch;
    bit        expected_known;  // read value that edge H+1 loads
    bit [31:0] expected_value;
    bit [31:0] expected_mask;
    bit        high_known;      // counter value when a core reset cleared it
    bit [31:0] high_value;
    bit [31:0] low_value;
    bit        low_runnable;
    bit [2:0]  low_irq_must;
    bit [2:0]  low_irq_may;
    bit        unchecked;
  } axi_request_t;

  // PORTS
  logic                clk = 1'b0;
  logic                aclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                aresetn = 1'b0;
  logic [PIPES-1:0]    status_valid = '0;
  logic [16*PIPES-1:0] status_data = '0;
  logic [PIPES-1:0]    status_ready;
  logic [PIPES-1:0]    credit_slot = '0;
  logic [PIPES-1:0]    credit_valid;
  logic [12*PIPES-1:0] credit_data;
  logic                axi_awvalid = 1'b0;
  logic                axi_awready;
  logic [11:0]         axi_awaddr = '0;
  logic                axi_wvalid = 1'b0;
  logic                axi_wready;
  logic [31:0]         axi_wdata = '0;
  logic [3:0]          axi_wstrb = '0;
  logic                axi_bvalid;
  logic                axi_bready = 1'b0;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid = 1'b0;
  logic                axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic                axi_rvalid;
  logic                axi_rready = 1'b0;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                irq;
  logic                scan_en = 1'b0;
  logic [31:0]         scan_in = '0;
  logic [31:0]         scan_out;

  ecs dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .status_valid (status_valid),
    .status_data  (status_data),
    .status_ready (status_ready),
    .credit_slot  (credit_slot),
    .credit_valid (credit_valid),
    .credit_data  (credit_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ecs_access_frame access_frame ();

  // RUN CONTROL
  string   test_name = "workload";
  int      seed = 1;
  int      errors = 0;
  bit      started = 1'b0;
  bit      finished = 1'b0;
  longint  cycle = 0;
  int      period_ps = 851;
  int      high_ps = 425;
  int      low_ps = 426;
  longint  watchdog_cycles = 60000;
  event    rising;
  bit      verbose = 1'b0;
  bit      model_only = 1'b0;  // development aid: the model's credits stand in for the block's

  // RESET TRACKING
  bit          rst_seen = 1'b1;
  bit          areset_seen = 1'b1;
  longint      core_k = NEVER;
  longint      core_m = NEVER;
  longint      axi_k = NEVER;
  longint      axi_m = NEVER;
  core_state_t core_state = CORE_UNKNOWN;
  longint      sweep_start = 0;
  int          reset_epoch = 0;
  bit          axi_live = 1'b0;
  bit          core_reset_irq_must = 1'b0;  // CORE_RESET certainly set
  bit          core_reset_irq_may = 1'b0;   // CORE_RESET possibly set

  // PIPELINE STATE SEEN BY THE BENCH
  ecs_model    model[ARRAY_PIPES];
  bit          runnable[ARRAY_PIPES];
  bit          enable_wait[ARRAY_PIPES];
  bit          disable_wait[ARRAY_PIPES];
  int          control_writes[$];             // CONTROL writes taken, until they act at edge H+2
  bit          strobe_previous[ARRAY_PIPES];
  longint      strobe_edges[ARRAY_PIPES][$];
  bit [1:0]    sequence_expected[ARRAY_PIPES];
  bit          grace_valid[ARRAY_PIPES];      // credit due in the first cycle of a core reset
  credit_t     grace_credit[ARRAY_PIPES];
  bit          shadow_full[ARRAY_PIPES];
  bit [15:0]   shadow_message[ARRAY_PIPES];
  bit          flow_on_now[ARRAY_PIPES][1024];
  bit          flow_on_before[ARRAY_PIPES][1024];
  longint      flow_on_from[ARRAY_PIPES][1024];

  // STATUS AND STROBE STIMULUS
  message_t     message_queue[ARRAY_PIPES][$];
  bit           driver_valid[ARRAY_PIPES];
  bit [15:0]    driver_data[ARRAY_PIPES];
  strobe_mode_t strobe_mode[ARRAY_PIPES];
  int           strobe_period[ARRAY_PIPES];
  int           strobe_gap_min[ARRAY_PIPES];
  int           strobe_gap_max[ARRAY_PIPES];
  longint       strobe_next[ARRAY_PIPES];
  longint       strobe_at[ARRAY_PIPES][$];

  // TRAFFIC GENERATOR
  bit           traffic_on[ARRAY_PIPES];
  int           traffic_flow_step[ARRAY_PIPES];
  int           traffic_flow_count[ARRAY_PIPES];
  int           traffic_target[ARRAY_PIPES];
  int           traffic_gap_max[ARRAY_PIPES];
  int           traffic_parity_percent[ARRAY_PIPES];
  int           traffic_profile_max[ARRAY_PIPES];
  int           traffic_repeat_percent[ARRAY_PIPES];
  bit           intended_on[ARRAY_PIPES][1024];
  int           intended_count[ARRAY_PIPES];
  bit           off_after_credit[ARRAY_PIPES][1024];
  int           traffic_drain_percent[ARRAY_PIPES];  // chance that a served flow turns off
  int           drained[ARRAY_PIPES][$];

  // MEASUREMENT
  bit           measure_on = 1'b0;
  longint       credit_first[ARRAY_PIPES];
  longint       credit_last[ARRAY_PIPES];
  longint       credit_count[ARRAY_PIPES];
  longint       accept_first[ARRAY_PIPES];
  longint       accept_last[ARRAY_PIPES];
  longint       accept_count[ARRAY_PIPES];
  int           latency_max = 0;
  bit [31:0]    empty_mark[ARRAY_PIPES];
  int           grace_credits = 0;
  int           credits_of[ARRAY_PIPES][1024];
  int           credit_log[ARRAY_PIPES][$];
  bit           port_log = 1'b0;
  longint       accept_edges[ARRAY_PIPES][$];     // status handshakes
  longint       credit_cycles[ARRAY_PIPES][$];
  longint       vtime_advance[ARRAY_PIPES];
  bit [19:0]    vtime_last[ARRAY_PIPES];
  longint       credits_seen = 0;
  longint       messages_seen = 0;
  real          credit_interval_worst = 0.0;
  real          status_interval_worst = 0.0;

  // VIRTUAL TIME HISTORY FOR VTIME READS
  longint       vtime_change_cycle[ARRAY_PIPES][$];
  bit [19:0]    vtime_change_value[ARRAY_PIPES][$];

  // REGISTER MIRROR
  bit [31:0]    mirror_control = '0;
  bit [15:0]    mirror_delta_v = 16'h40;
  bit [3:0]     mirror_irq_enable = 4'h1;
  bit [19:0]    mirror_profile[ARRAY_PIPES][16];
  bit [9:0]     mirror_flow_select[ARRAY_PIPES];
  bit [2:0]     irq_expected = '0;             // core interrupt causes since their last W1C
  longint       irq_set_edge[3];               // edge that last set each core cause

  // REGISTERS THAT A CORE RESET RETURNS
  bit [15:0]    setup_delta_v = 16'h40;
  bit [19:0]    setup_profiles[ARRAY_PIPES][16];
  bit [31:0]    setup_enable = ALL_PIPES;

  // AXI MASTER
  axi_request_t axi_slots[64];
  int           axi_next_id = 0;
  int           axi_write_queue[$];
  int           axi_read_queue[$];
  int           axi_write_current = -1;
  int           axi_read_current = -1;
  int           axi_write_watch = -1;          // dropped by a reset master, response still watched
  int           axi_read_watch = -1;
  bit           axi_hold = 1'b0;               // master keeps its valids through an AXI reset
  longint       first_handshake = NEVER;       // first AXI handshake after edge k+3 of the last core reset
  bit           handshake_aw = 1'b0;
  bit           handshake_w = 1'b0;
  bit           handshake_b = 1'b0;
  bit           handshake_ar = 1'b0;
  bit           handshake_r = 1'b0;
  bit [1:0]     sampled_bresp = '0;
  bit [1:0]     sampled_rresp = '0;
  bit [31:0]    sampled_rdata = '0;
  int           address_wait = 0;
  int           data_wait = 0;
  bit           response_backpressure = 1'b0;
  bit           axi_abort = 1'b0;

  // PSEUDO-RANDOM NUMBERS
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Payload noise has a generator of its own, so that it leaves the stimulus of every run unchanged
  bit [31:0] noise_state = 32'h2545_f491;

  function automatic bit [31:0] noise_word();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic string heap_text(input key_t heap[$]);
    string text;
    text = "";
    for (int i = 0; i < heap.size() && i < 6; i++) begin
      text = {text, $sformatf(" {%0d,%0d,%0d}", heap[i][29:10], heap[i][33:30], heap[i][9:0])};
    end
    if (heap.size() > 6) begin
      text = {text, $sformatf(" ... (%0d)", heap.size())};
    end
    return text;
  endfunction

  function automatic void model_dump(int p);
    $display("  model %0d: V %0d pending %0b admission %0b status %0b park window %0b B %0d M %0d", p, model[p].vtime,
             model[p].pending, model[p].admission_full, model[p].status_full, model[p].window_open,
             model[p].window_base, model[p].window_top);
    if (model[p].hold_full) begin
      $display("  H: {%0d,%0d}", model[p].hold_key[29:10], model[p].hold_key[9:0]);
    end
    $display("  F:%s", heap_text(model[p].finish_heap));
    $display("  E:%s", heap_text(model[p].elig_heap));
  endfunction

  function automatic void finish_bench();
    int unsigned backlogged_empty;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    backlogged_empty = 0;
    for (int p = 0; p < PIPES; p++) begin
      if (model[p].window_faults != 0) begin
        fail($sformatf("pipeline %0d: tags spread beyond 2^18 %0d times, so the stimulus left the specified range", p, model[p].window_faults));
      end
      if (model[p].rule_faults != 0) begin
        fail($sformatf("pipeline %0d: the model reached a state the slot rules exclude %0d times", p, model[p].rule_faults));
      end
      backlogged_empty += model[p].backlogged_empty_strobes;
    end
    if (credits_seen > 0) begin
      $display("FIGURE credit_latency_cycles %0d", latency_max);
    end
    $display("FIGURE backlogged_empty_strobes %0d", backlogged_empty);
    if (grace_credits > 0) begin
      $display("%0d credits came out in the first cycle of a core reset, as the last grants predicted", grace_credits);
    end
    $display("credits %0d, status messages %0d, cycles %0d, errors %0d", credits_seen, messages_seen, cycle, errors);
    // A model-only run never passes the bench
    if (model_only) begin
      $display("MODEL ONLY: the block's credits, counters, records and status_ready were not compared");
      if (errors == 0) begin
        $display("MODEL PASS");
      end else begin
        $display("MODEL FAIL");
      end
    end else if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  endfunction

  // CLOCKS
  initial begin
    string text;
    real   period_ns;
    period_ns = 0.851;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    // The bench steps from here: an always block on a clock edge can miss the
    // edge in Verilator when another process wakes at the same time.
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      aclk = ~aclk;
      rising_edge();
      -> rising;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      falling_edge();
    end
  end

  // ASSERTION START
  // Assertions of the block and the bench are off until both resets have
  // cleared every register, at edge k+3 of the first core reset and aclk edge
  // k+3 of the first AXI reset. Before that a random or unknown start state
  // fails them, although the reset has not yet reached their logic.
  initial begin
    $assertoff(0);
    do @(rising); while (core_k == NEVER || axi_k == NEVER || cycle < core_k + 3 || cycle < axi_k + 6);
    #(real'(high_ps) / 2000.0);
    $asserton(0);
  end

  // Edge n starts cycle n; aclk rises on the odd edges.
  function automatic void rising_edge();
    cycle = cycle + 1;
    if (rst_n !== rst_seen) begin
      if (rst_n === 1'b0) begin
        core_k = cycle;
        core_m = NEVER;
      end else begin
        core_m = cycle;
      end
      rst_seen = rst_n;
    end
    if (cycle[0]) begin
      if (aresetn !== areset_seen) begin
        if (aresetn === 1'b0) begin
          axi_k = cycle;
          axi_m = NEVER;
        end else begin
          axi_m = cycle;
        end
        areset_seen = aresetn;
      end
    end
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: %0s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  endfunction

  // STATUS MESSAGES
  function automatic bit [15:0] message(bit [9:0] flow, bit on, bit [3:0] profile);
    bit [14:0] body;
    body = {profile, on, flow};
    return {^body, body};
  endfunction

  function automatic void send(int p, bit [9:0] flow, bit on, bit [3:0] profile, longint not_before = 0);
    message_t entry;
    entry.data = message(flow, on, profile);
    entry.not_before = not_before;
    message_queue[p].push_back(entry);
  endfunction

  function automatic void send_raw(int p, bit [15:0] data, longint not_before = 0);
    message_t entry;
    entry.data = data;
    entry.not_before = not_before;
    message_queue[p].push_back(entry);
  endfunction

  function automatic int pick_flow(int p, bit want_on);
    int flow;
    for (int attempt = 0; attempt < 16; attempt++) begin
      flow = random_range(0, traffic_flow_count[p] - 1) * traffic_flow_step[p];
      if (intended_on[p][flow] == want_on) begin
        return flow;
      end
    end
    return -1;
  endfunction

  function automatic void generate_message(int p, longint n);
    int  flow;
    bit  on;
    int  chance;
    int  bit_index;
    bit [15:0] data;
    message_t entry;
    chance = intended_count[p] < traffic_target[p] ? 75 : 25;
    on = random_percent(chance);
    while (drained[p].size() > 0 && !intended_on[p][drained[p][0]]) begin
      void'(drained[p].pop_front());
    end
    if (traffic_drain_percent[p] > 0) begin
      on = drained[p].size() == 0;
    end
    if (!on && drained[p].size() > 0) begin
      flow = drained[p].pop_front();
    end else if (random_percent(traffic_repeat_percent[p])) begin
      flow = random_range(0, traffic_flow_count[p] - 1) * traffic_flow_step[p];
    end else begin
      flow = pick_flow(p, !on);
      if (flow < 0) begin
        flow = random_range(0, traffic_flow_count[p] - 1) * traffic_flow_step[p];
      end
    end
    data = message(flow[9:0], on, random_range(0, traffic_profile_max[p]));
    if (random_percent(traffic_parity_percent[p])) begin
      bit_index = random_range(0, 15);
      data[bit_index] = ~data[bit_index];
    end else begin
      if (intended_on[p][flow] != on) begin
        intended_count[p] += on ? 1 : -1;
      end
      intended_on[p][flow] = on;
    end
    entry.data = data;
    entry.not_before = n + random_range(0, traffic_gap_max[p]);
    message_queue[p].push_back(entry);
  endfunction

  function automatic void drive_status(int p, longint n);
    if (!driver_valid[p]) begin
      if (message_queue[p].size() == 0 && traffic_on[p]) begin
        generate_message(p, n);
      end
      if (message_queue[p].size() > 0 && message_queue[p][0].not_before <= n) begin
        driver_valid[p] = 1'b1;
        driver_data[p] = message_queue[p][0].data;
        void'(message_queue[p].pop_front());
      end
    end
    status_valid[p] = driver_valid[p];
    status_data[16*p +: 16] = driver_valid[p] ? driver_data[p] : 16'(random_word());
  endfunction

  function automatic bit drive_strobe(int p, longint n);
    bit strobe;
    strobe = 1'b0;
    while (strobe_at[p].size() > 0 && strobe_at[p][0] <= n) begin
      if (strobe_at[p][0] == n) begin
        strobe = 1'b1;
      end
      void'(strobe_at[p].pop_front());
    end
    if (strobe_mode[p] == STROBE_PERIODIC && n >= strobe_next[p]) begin
      strobe = 1'b1;
      strobe_next[p] = n + strobe_period[p];
    end
    if (strobe_mode[p] == STROBE_RANDOM && n >= strobe_next[p]) begin
      strobe = 1'b1;
      strobe_next[p] = n + random_range(strobe_gap_min[p], strobe_gap_max[p]);
    end
    credit_slot[p] = strobe;
    return strobe;
  endfunction

  // CORE RESET SEQUENCE
  function automatic void enter_core_reset();
    register_t kind;
    int        pipe;
    int        index;
    reset_epoch++;
    first_handshake = NEVER;
    if (axi_read_current >= 0 && axi_slots[axi_read_current].address_done) begin
      kind = decode(axi_slots[axi_read_current].address, pipe, index);
      if (kind inside {REG_CREDITS, REG_EMPTY_STROBES, REG_PARITY_DROPS, REG_OVERRUNS}) begin
        axi_slots[axi_read_current].high_value = counter_value(kind, pipe);
        axi_slots[axi_read_current].high_known = 1'b1;
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      grace_valid[p] = model[p].credits_due.size() > 0 && model[p].credits_due[0].cycle == core_k + 2;
      if (grace_valid[p]) begin
        grace_credit[p] = model[p].credits_due[0];
      end
      model[p].reset();
      runnable[p] = 1'b0;
      enable_wait[p] = 1'b0;
      disable_wait[p] = 1'b0;
      strobe_edges[p].delete();
      sequence_expected[p] = '0;
      shadow_full[p] = 1'b0;
      for (int f = 0; f < 1024; f++) begin
        flow_on_now[p][f] = 1'b0;
        flow_on_before[p][f] = 1'b0;
        flow_on_from[p][f] = 0;
        intended_on[p][f] = 1'b0;
      end
      intended_count[p] = 0;
      drained[p].delete();
      for (int k = 0; k < 16; k++) begin
        mirror_profile[p][k] = 20'h40;
      end
      mirror_flow_select[p] = '0;
      vtime_change_cycle[p].delete();
      vtime_change_value[p].delete();
      vtime_last[p] = '0;
    end
    mirror_control = '0;
    mirror_delta_v = 16'h40;
    irq_expected[2:1] = '0;
  endfunction

  function automatic void update_core_state(longint n);
    if (core_k != NEVER && n >= core_k + 2 && (core_m == NEVER || n <= core_m + 1)) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        enter_core_reset();
      end
    end else if (core_state == CORE_RESET && core_m != NEVER && n == core_m + 2) begin
      core_state = CORE_SWEEP;
      sweep_start = n;
      for (int p = 0; p < PIPES; p++) begin
        vtime_change_cycle[p].push_back(n);
        vtime_change_value[p].push_back('0);
      end
    end else if (core_state == CORE_SWEEP && n == sweep_start + 256) begin
      core_state = CORE_RUN;
    end
  endfunction

  function automatic int phase_of(longint n);
    return int'((n - sweep_start) % 4);
  endfunction

  // CREDIT CHECKS
  function automatic void check_credit(int p, longint n, bit valid, bit [11:0] data);
    credit_t due;
    bit      expected;
    bit      active_then;
    bit [9:0] flow;
    int      latency;

    expected = 1'b0;
    if (model[p].credits_due.size() > 0 && model[p].credits_due[0].cycle == n) begin
      expected = 1'b1;
      due = model[p].credits_due.pop_front();
    end
    if (model_only) begin
      valid = expected;
      data = expected ? {due.sequence_number, due.flow} : '0;
    end
    if (valid !== expected || (expected && data !== {due.sequence_number, due.flow}) || (!valid && data !== '0)) begin
      if (expected) begin
        fail($sformatf("pipeline %0d: credit valid %0b data %03h, expected flow %0d sequence %0d (strobe edge %0d)",
                       p, valid, data, due.flow, due.sequence_number, due.strobe_edge));
      end else begin
        fail($sformatf("pipeline %0d: credit valid %0b data %03h, expected no credit", p, valid, data));
      end
      model_dump(p);
    end
    if (valid !== 1'b1) begin
      return;
    end

    // Independent port checks
    flow = data[9:0];
    credits_seen++;
    if (data[11:10] != sequence_expected[p]) begin
      fail($sformatf("pipeline %0d: credit sequence %0d, expected %0d", p, data[11:10], sequence_expected[p]));
    end
    sequence_expected[p] = data[11:10] + 2'd1;
    active_then = flow_on_from[p][flow] <= n - 2 ? flow_on_now[p][flow] : flow_on_before[p][flow];
    if (!active_then) begin
      fail($sformatf("pipeline %0d: credit to flow %0d, which was idle in slot cycle %0d", p, flow, n - 2));
    end
    while (strobe_edges[p].size() > 0 && strobe_edges[p][0] < n - 4) begin
      void'(strobe_edges[p].pop_front());
    end
    if (strobe_edges[p].size() == 0 || strobe_edges[p][0] > n - 3) begin
      fail($sformatf("pipeline %0d: credit to flow %0d with no strobe sampled 4 or 5 edges before edge %0d", p, flow, n + 1));
    end else begin
      latency = int'(n + 1 - strobe_edges[p][0]);
      void'(strobe_edges[p].pop_front());
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (measure_on) begin
      if (credit_count[p] == 0) begin
        credit_first[p] = n;
      end
      credit_last[p] = n;
      credit_count[p]++;
    end
    credits_of[p][flow]++;
    credit_log[p].push_back(int'(flow));
    if (traffic_on[p] && traffic_drain_percent[p] > 0 && intended_on[p][flow]
        && random_percent(intended_count[p] > traffic_target[p] ? 75 : traffic_drain_percent[p])) begin
      drained[p].push_back(int'(flow));
    end
    if (off_after_credit[p][flow]) begin
      off_after_credit[p][flow] = 1'b0;
      send(p, flow, 1'b0, 4'd0);
    end
  endfunction

  // Port view of the flow state, kept apart from the model but for the apply cycle, which the
  // admission registers can put off by a frame
  function automatic void shadow_step(int p, longint n, bit accept, bit [15:0] data);
    bit [9:0] flow;
    if (shadow_full[p] && model[p].message_applied) begin
      shadow_full[p] = 1'b0;
      if (!(^shadow_message[p])) begin
        flow = shadow_message[p][9:0];
        if (flow_on_from[p][flow] <= n) begin
          flow_on_before[p][flow] = flow_on_now[p][flow];
        end
        flow_on_now[p][flow] = shadow_message[p][10];
        flow_on_from[p][flow] = n + 1;
      end
    end
    if (accept) begin
      shadow_full[p] = 1'b1;
      shadow_message[p] = data;
    end
  endfunction

  // ONE CORE CYCLE
  function automatic void step_pipe(int p, longint n);
    bit       ready;
    bit       valid;
    bit [11:0] data;
    bit       expected_ready;
    bit       accept;
    bit       strobe_register;
    bit       strobe;
    bit       power_on;
    int       phase;

    ready = status_ready[p];
    valid = credit_valid[p];
    data = credit_data[12*p +: 12];
    strobe_register = strobe_previous[p];

    // Outputs that only the first reset set may still be unknown in cycle k+2
    power_on = reset_epoch == 1 && n == core_k + 2;
    if (core_state != CORE_UNKNOWN && !power_on) begin
      if ($isunknown(status_ready[p]) || $isunknown(credit_valid[p]) || $isunknown(credit_data[12*p +: 12])) begin
        fail($sformatf("pipeline %0d: unknown value on status_ready, credit_valid or credit_data", p));
      end
    end

    // Credits
    if (core_state == CORE_RUN) begin
      check_credit(p, n, valid, data);
    end else if (core_state == CORE_RESET && n == core_k + 2 && grace_valid[p]) begin
      // Registers clear at edge k+3, so the credit of slot cycle k still comes out
      if (valid !== 1'b1 || data !== {grace_credit[p].sequence_number, grace_credit[p].flow}) begin
        fail($sformatf("pipeline %0d: credit valid %0b data %03h in cycle k+2 of a core reset, expected flow %0d sequence %0d",
                       p, valid, data, grace_credit[p].flow, grace_credit[p].sequence_number));
      end else begin
        grace_credits++;
      end
    end else if (core_state != CORE_UNKNOWN && !power_on) begin
      if (valid !== 1'b0 || data !== '0) begin
        fail($sformatf("pipeline %0d: credit %0b %03h during core reset or sweep (reset sampled at edge %0d, released at edge %0d)",
                       p, valid, data, core_k, core_m));
      end
    end

    // Status ready
    if (core_state == CORE_RUN) begin
      expected_ready = model[p].ready(runnable[p]);
      if (core_k != NEVER && core_m == NEVER && n >= core_k + 1) begin
        expected_ready = 1'b0;
      end
      if (ready !== expected_ready && !model_only) begin
        fail($sformatf("pipeline %0d: status_ready %0b, expected %0b (runnable %0b, status register full %0b)",
                       p, ready, expected_ready, runnable[p], model[p].status_full));
      end
    end else if (core_state != CORE_UNKNOWN) begin
      if (ready !== 1'b0) begin
        fail($sformatf("pipeline %0d: status_ready high during core reset or sweep", p));
      end
    end

    // Stimulus for this cycle
    drive_status(p, n);
    strobe = drive_strobe(p, n);
    strobe_previous[p] = strobe;
    accept = driver_valid[p] && ready === 1'b1;
    if (port_log) begin
      if (accept) begin
        accept_edges[p].push_back(n + 1);
      end
      if (valid === 1'b1) begin
        credit_cycles[p].push_back(n);
      end
    end

    if (core_state == CORE_RUN || core_state == CORE_SWEEP) begin
      phase = phase_of(n);
      if (strobe_register && runnable[p]) begin
        strobe_edges[p].push_back(n);
      end
      model[p].step(n, phase, runnable[p], strobe_register, accept, driver_data[p]);
      shadow_step(p, n, accept, driver_data[p]);
      if (model[p].parity_event) begin
        irq_expected[1] = 1'b1;
        irq_set_edge[1] = n + 1;
      end
      if (model[p].overrun_event) begin
        irq_expected[2] = 1'b1;
        irq_set_edge[2] = n + 1;
      end
      vtime_advance[p] += longint'(model[p].vtime - vtime_last[p]);
      vtime_last[p] = model[p].vtime;
      if (vtime_change_value[p].size() == 0 || vtime_change_value[p][$] != model[p].vtime) begin
        vtime_change_cycle[p].push_back(n + 1);
        vtime_change_value[p].push_back(model[p].vtime);
        while (vtime_change_cycle[p].size() > 64) begin
          void'(vtime_change_cycle[p].pop_front());
          void'(vtime_change_value[p].pop_front());
        end
      end
    end

    if (accept) begin
      driver_valid[p] = 1'b0;
      messages_seen++;
      if (measure_on) begin
        if (accept_count[p] == 0) begin
          accept_first[p] = n;
        end
        accept_last[p] = n;
        accept_count[p]++;
      end
    end
  endfunction

  // AXI MASTER AND MONITOR
  function automatic register_t decode(bit [11:0] address, output int p, output int index);
    bit [11:0] word;
    bit [11:0] offset;
    word = {address[11:2], 2'b00};
    p = 0;
    index = 0;
    if (word < 12'h100) begin
      case (word)
        ADDR_ID:                return REG_ID;
        ADDR_CONFIG:            return REG_CONFIG;
        ADDR_CONTROL:           return REG_CONTROL;
        ADDR_DELTA_V:           return REG_DELTA_V;
        ADDR_IRQ_STATUS:        return REG_IRQ_STATUS;
        ADDR_IRQ_ENABLE:        return REG_IRQ_ENABLE;
        ADDR_HEAP_PARITY_COUNT: return REG_HEAP_PARITY_COUNT;
        default:                return REG_UNMAPPED;
      endcase
    end
    if (word >= 12'h100 * (PIPES + 1)) begin
      return REG_UNMAPPED;
    end
    p = int'(word[11:8]) - 1;
    offset = {4'h0, word[7:0]};
    if (offset >= OFFSET_PROFILE && offset < OFFSET_PROFILE + 12'h40) begin
      index = int'((offset - OFFSET_PROFILE) >> 2);
      return REG_PROFILE;
    end
    case (offset)
      OFFSET_PIPE_STATUS:   return REG_PIPE_STATUS;
      OFFSET_VTIME:         return REG_VTIME;
      OFFSET_CREDITS:       return REG_CREDITS;
      OFFSET_EMPTY_STROBES: return REG_EMPTY_STROBES;
      OFFSET_PARITY_DROPS:  return REG_PARITY_DROPS;
      OFFSET_OVERRUNS:      return REG_OVERRUNS;
      OFFSET_FLOW_SELECT:   return REG_FLOW_SELECT;
      OFFSET_FLOW_RECORD:   return REG_FLOW_RECORD;
      default:              return REG_UNMAPPED;
    endcase
  endfunction

  function automatic bit [2:0] irq_must();
    return {irq_expected[2:1], core_reset_irq_must};
  endfunction

  function automatic bit [2:0] irq_may();
    return {irq_expected[2:1], core_reset_irq_may};
  endfunction

  function automatic bit [31:0] counter_value(register_t kind, int p);
    case (kind)
      REG_CREDITS:       return model[p].credits;
      REG_EMPTY_STROBES: return model[p].empty_strobes;
      REG_PARITY_DROPS:  return model[p].parity_drops;
      REG_OVERRUNS:      return model[p].overruns;
      default:           return '0;
    endcase
  endfunction

  function automatic bit vtime_seen(int p, bit [19:0] value, longint from, longint to);
    for (int i = 0; i < vtime_change_cycle[p].size(); i++) begin
      longint valid_to;
      valid_to = i + 1 < vtime_change_cycle[p].size() ? vtime_change_cycle[p][i + 1] - 1 : NEVER;
      if (vtime_change_value[p][i] == value && vtime_change_cycle[p][i] <= to && valid_to >= from) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint handshake_edge(int id);
    if (axi_slots[id].write && axi_slots[id].data_edge > axi_slots[id].address_edge) begin
      return axi_slots[id].data_edge;
    end
    return axi_slots[id].address_edge;
  endfunction

  // SLVERR for a handshake from edge k-1 of a core reset to the last one before the sweep
  function automatic bit [1:0] stated_response(int id);
    longint h;
    h = handshake_edge(id);
    return core_k != NEVER && h >= core_k - 1 && h <= core_k + 3 ? 2'b10 : 2'b00;
  endfunction

  function automatic string response_name(bit [1:0] response);
    return response == 2'b00 ? "OKAY" : (response == 2'b10 ? "SLVERR" : $sformatf("response %0d", response));
  endfunction

  function automatic string access_text(int id);
    longint h;
    string  kind;
    h = handshake_edge(id);
    kind = "read";
    if (axi_slots[id].write) begin
      kind = "write";
    end
    if (core_k == NEVER) begin
      return $sformatf("%s of %03h, handshake at edge %0d", kind, axi_slots[id].address, h);
    end
    return $sformatf("%s of %03h, handshake at edge %0d = k%s%0d of the core reset first sampled at edge %0d (alignment %s)",
                     kind, axi_slots[id].address, h, h < core_k ? "-" : "+",
                     h < core_k ? core_k - h : h - core_k, core_k, core_k[0] ? "A" : "B");
  endfunction

  // Value of a register that the bench mirrors, and the bits that hold it
  function automatic bit mirror_value(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
    register_t kind;
    int        p;
    int        index;
    kind = decode(address, p, index);
    value = '0;
    mask = '1;
    case (kind)
      REG_ID:                value = 32'h4543_5301;
      REG_CONFIG:            value = 32'(PIPES);
      REG_CONTROL:           value = mirror_control;
      REG_DELTA_V:           begin value = 32'(mirror_delta_v); mask = 32'hFFFF; end
      REG_IRQ_ENABLE:        begin value = 32'(mirror_irq_enable); mask = 32'hF; end
      REG_HEAP_PARITY_COUNT: value = '0;
      REG_UNMAPPED:          value = '0;
      REG_PROFILE:           begin value = 32'(mirror_profile[p][index]); mask = 32'hF_FFFF; end
      REG_FLOW_SELECT:       begin value = 32'(mirror_flow_select[p]); mask = 32'h3FF; end
      default:               return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // A read answered OKAY after a core reset cleared the mirror returns what edge H+1 loaded
  function automatic void check_met_read(int id);
    register_t kind;
    int        p;
    int        index;
    bit [31:0] value;
    kind = decode(axi_slots[id].address, p, index);
    value = axi_slots[id].read_data;
    if (axi_slots[id].expected_known) begin
      if ((value & axi_slots[id].expected_mask) != axi_slots[id].expected_value) begin
        fail($sformatf("%s: read %08h, stated %08h (the value that edge H+1 loaded)", access_text(id), value,
                       axi_slots[id].expected_value));
      end
    end else if (axi_slots[id].high_known) begin
      if (value - axi_slots[id].low_value > axi_slots[id].high_value - axi_slots[id].low_value) begin
        fail($sformatf("%s: %s %0d read %0d, expected %0d to %0d", access_text(id), kind.name(), p, value,
                       axi_slots[id].low_value, axi_slots[id].high_value));
      end
    end
  endfunction

  function automatic void check_read(int id);
    register_t kind;
    int        p;
    int        index;
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    kind = decode(axi_slots[id].address, p, index);
    value = axi_slots[id].read_data;
    case (kind)
      REG_ID: if (value != 32'h4543_5301) fail($sformatf("ID read %08h", value));
      REG_CONFIG: if (value != 32'(PIPES)) fail($sformatf("CONFIG read %08h", value));
      REG_CONTROL: if (value != mirror_control) fail($sformatf("CONTROL read %08h, expected %0h", value, mirror_control));
      REG_DELTA_V: if (value[15:0] != mirror_delta_v) fail($sformatf("DELTA_V read %08h, expected %0h", value, mirror_delta_v));
      REG_IRQ_ENABLE: if (value[3:0] != mirror_irq_enable) fail($sformatf("IRQ_ENABLE read %08h, expected %0h", value, mirror_irq_enable));
      REG_IRQ_STATUS: begin
        // A bit set over the whole access must read 1, and one clear over it 0
        if (value[3] != 1'b0 || |(axi_slots[id].low_irq_must & irq_must() & ~value[2:0])
            || |(~axi_slots[id].low_irq_may & ~irq_may() & value[2:0])) begin
          fail($sformatf("IRQ_STATUS read %08h, expected bits %03b set and %03b clear", value,
                         axi_slots[id].low_irq_must & irq_must(), ~axi_slots[id].low_irq_may & ~irq_may()));
        end
      end
      REG_HEAP_PARITY_COUNT: if (value != '0) fail($sformatf("HEAP_PARITY_COUNT read %08h", value));
      REG_PIPE_STATUS: begin
        if (value[0] != 1'b0 || (value[1] != runnable[p] && value[1] != axi_slots[id].low_runnable)) begin
          fail($sformatf("PIPE_STATUS %0d read %08h, runnable %0b", p, value, runnable[p]));
        end
      end
      REG_VTIME: begin
        if (!vtime_seen(p, value[19:0], axi_slots[id].address_edge - 2, cycle) && !model_only) begin
          fail($sformatf("VTIME %0d read %0d, which V did not hold between edges %0d and %0d (V now %0d)",
                         p, value[19:0], axi_slots[id].address_edge, cycle, model[p].vtime));
        end
      end
      REG_CREDITS, REG_EMPTY_STROBES, REG_PARITY_DROPS, REG_OVERRUNS: begin
        low = axi_slots[id].low_value;
        high = counter_value(kind, p);
        if (value - low > high - low && !model_only) begin
          fail($sformatf("%s %0d read %0d, expected %0d to %0d", kind.name(), p, value, low, high));
        end
      end
      REG_PROFILE: begin
        if (value[19:0] != mirror_profile[p][index]) begin
          fail($sformatf("PROFILE[%0d] %0d read %0h, expected %0h", index, p, value, mirror_profile[p][index]));
        end
      end
      REG_FLOW_SELECT: if (value[9:0] != mirror_flow_select[p]) fail($sformatf("FLOW_SELECT %0d read %0h", p, value));
      REG_UNMAPPED: if (value != '0) fail($sformatf("unmapped address %03h read %08h", axi_slots[id].address, value));
      default: ;
    endcase
  endfunction

  // A write met by a core reset keeps only its AXI-domain effect
  function automatic void written(int id, bit met);
    register_t kind;
    int        p;
    int        index;
    bit [31:0] value;
    kind = decode(axi_slots[id].address, p, index);
    value = axi_slots[id].data;
    if (met && kind != REG_IRQ_ENABLE) begin
      return;
    end
    case (kind)
      REG_CONTROL: mirror_control = value & ALL_PIPES;
      REG_DELTA_V: begin
        mirror_delta_v = value[15:0];
        for (int q = 0; q < PIPES; q++) begin
          model[q].delta_v = value[15:0];
        end
      end
      REG_IRQ_ENABLE: if (!in_axi_reset(cycle)) mirror_irq_enable = value[3:0];
      REG_IRQ_STATUS: begin
        if (value[0] && !in_axi_reset(cycle)) begin
          core_reset_irq_must = 1'b0;
          core_reset_irq_may = 1'b0;
        end
        // The core clears at the second edge after the last handshake, and an event at that edge wins
        for (int b = 1; b < 3; b++) begin
          if (value[b] && irq_set_edge[b] < (axi_slots[id].address_edge > axi_slots[id].data_edge
                                             ? axi_slots[id].address_edge : axi_slots[id].data_edge) + 2) begin
            irq_expected[b] = 1'b0;
          end
        end
      end
      REG_PROFILE: begin
        mirror_profile[p][index] = value[19:0];
        model[p].profile_inc[index] = value[19:0];
      end
      REG_FLOW_SELECT: mirror_flow_select[p] = value[9:0];
      default: ;
    endcase
  endfunction

  // Every response shows from edge H+4, and its kind follows from H and the core reset
  function automatic void complete(int id, bit [1:0] response, bit [31:0] data, longint edge_number);
    bit [1:0] stated;
    bit       met;
    axi_slots[id].done = 1'b1;
    axi_slots[id].response = response;
    axi_slots[id].read_data = data;
    axi_slots[id].response_edge = edge_number;
    if (axi_slots[id].shown_edge != handshake_edge(id) + 4) begin
      fail($sformatf("%s: response shows from edge %0d, stated edge H+4 = %0d", access_text(id), axi_slots[id].shown_edge,
                     handshake_edge(id) + 4));
    end
    stated = stated_response(id);
    if (response != stated) begin
      fail($sformatf("%s: answered %s, stated %s", access_text(id), response_name(response), response_name(stated)));
      return;
    end
    if (response == 2'b10) begin
      if (!axi_slots[id].write && data != '0) begin
        fail($sformatf("%s: SLVERR read returned %08h, stated 0", access_text(id), data));
      end
      return;
    end
    met = axi_slots[id].handshake_epoch != reset_epoch;
    if (axi_slots[id].write) begin
      written(id, met);
    end else if (!axi_slots[id].unchecked) begin
      if (met) begin
        check_met_read(id);
      end else begin
        check_read(id);
      end
    end
  endfunction

  function automatic string reset_text();
    return $sformatf(" (rst_n low from edge %0d, high from %0d; aresetn low from edge %0d, high from %0d)",
                     core_k, core_m, axi_k, axi_m);
  endfunction

  function automatic bit core_in_reset(longint n);
    return core_k != NEVER && n >= core_k + 2 && (core_m == NEVER || n <= core_m + 1);
  endfunction

  function automatic bit in_axi_reset(longint s);
    return axi_k != NEVER && s >= axi_k + 4 && (axi_m == NEVER || s <= axi_m + 2);
  endfunction

  // Registers certainly at their reset values; aclk cycle k+2 may still show the old ones
  function automatic bit axi_cleared(longint s);
    return axi_k != NEVER && s >= axi_k + 6 && (axi_m == NEVER || s <= axi_m + 2);
  endfunction

  function automatic void step_axi(longint s);
    bit aw_ready;
    bit w_ready;
    bit ar_ready;
    bit b_valid;
    bit r_valid;
    bit readies_low;
    bit in_reset;
    register_t kind;
    int p;
    int index;
    bit [31:0] mask;

    aw_ready = axi_awready === 1'b1;
    w_ready = axi_wready === 1'b1;
    ar_ready = axi_arready === 1'b1;
    b_valid = axi_bvalid === 1'b1;
    r_valid = axi_rvalid === 1'b1;

    if (axi_live) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq})) begin
        fail("unknown value on an AXI ready, valid or irq");
      end
      if ((b_valid && $isunknown(axi_bresp)) || (r_valid && $isunknown({axi_rresp, axi_rdata}))) begin
        fail("unknown AXI response");
      end
    end

    // Readies are low from the first aclk edge after edge k+1 of a core reset, through the sweep
    readies_low = (axi_k != NEVER && s >= axi_k + 2 && (axi_m == NEVER || s <= axi_m + 2))
               || (core_k != NEVER && s > core_k + 1 && (core_m == NEVER || s <= core_m + 257));
    in_reset = in_axi_reset(s);
    if (axi_live || core_state != CORE_UNKNOWN) begin
      if (readies_low && (aw_ready || w_ready || ar_ready)) begin
        fail($sformatf("AXI ready high in the aclk cycle from edge %0d, during a reset or the sweep%s", s, reset_text()));
      end
      if (axi_cleared(s) && (b_valid || r_valid || irq === 1'b1)) begin
        fail($sformatf("bvalid %0b, rvalid %0b, irq %0b in the aclk cycle from edge %0d, with the AXI slave in reset%s",
                       b_valid, r_valid, irq, s, reset_text()));
      end
    end
    if (axi_m != NEVER && s >= axi_m + 4 && axi_k != NEVER) begin
      axi_live = 1'b1;
    end
    if (in_reset) begin
      mirror_irq_enable = 4'h1;
      core_reset_irq_must = 1'b0;
      core_reset_irq_may = 1'b0;
    end else if (core_in_reset(s) && core_in_reset(s + 1)) begin
      core_reset_irq_must = 1'b1;
      core_reset_irq_may = 1'b1;
    end else if (core_in_reset(s) || core_in_reset(s + 1)) begin
      core_reset_irq_may = 1'b1;
    end

    // Handshakes at edge s
    if ((handshake_aw || handshake_w || handshake_ar) && first_handshake == NEVER && core_k != NEVER && s > core_k + 3) begin
      first_handshake = s;
    end
    if (handshake_aw) begin
      axi_slots[axi_write_current].address_done = 1'b1;
      axi_slots[axi_write_current].address_edge = s;
      axi_slots[axi_write_current].handshake_epoch = reset_epoch;
    end
    if (handshake_w) begin
      axi_slots[axi_write_current].data_done = 1'b1;
      axi_slots[axi_write_current].data_edge = s;
      axi_slots[axi_write_current].handshake_epoch = reset_epoch;
    end
    if ((handshake_aw || handshake_w) && axi_slots[axi_write_current].address_done
        && axi_slots[axi_write_current].data_done && decode(axi_slots[axi_write_current].address, p, index) == REG_CONTROL) begin
      control_writes.push_back(axi_write_current);
    end
    if (handshake_b) begin
      complete(axi_write_current, sampled_bresp, '0, s);
      axi_write_current = -1;
    end
    if (handshake_ar) begin
      axi_slots[axi_read_current].address_done = 1'b1;
      axi_slots[axi_read_current].address_edge = s;
      axi_slots[axi_read_current].handshake_epoch = reset_epoch;
    end
    if (handshake_r) begin
      complete(axi_read_current, sampled_rresp, sampled_rdata, s);
      axi_read_current = -1;
    end

    // First cycle of each response, also of one whose access a reset master dropped
    if (axi_k != NEVER && s >= axi_k + 6) begin
      axi_write_watch = -1;
      axi_read_watch = -1;
    end
    if (b_valid) begin
      index = axi_write_current >= 0 ? axi_write_current : axi_write_watch;
      if (index >= 0 && axi_slots[index].shown_edge == 0) begin
        axi_slots[index].shown_edge = s;
        axi_slots[index].shown_response = axi_bresp;
      end
    end
    if (r_valid) begin
      index = axi_read_current >= 0 ? axi_read_current : axi_read_watch;
      if (index >= 0 && axi_slots[index].shown_edge == 0) begin
        axi_slots[index].shown_edge = s;
        axi_slots[index].shown_response = axi_rresp;
      end
    end

    // A reset master drops what is in flight
    if ((aresetn !== 1'b1 && !axi_hold) || axi_abort) begin
      if (axi_write_current >= 0) begin
        axi_slots[axi_write_current].dropped = 1'b1;
        if (axi_slots[axi_write_current].address_done && axi_slots[axi_write_current].data_done) begin
          axi_write_watch = axi_write_current;
        end
        axi_write_current = -1;
      end
      if (axi_read_current >= 0) begin
        axi_slots[axi_read_current].dropped = 1'b1;
        if (axi_slots[axi_read_current].address_done) begin
          axi_read_watch = axi_read_current;
        end
        axi_read_current = -1;
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      handshake_aw = 1'b0;
      handshake_w = 1'b0;
      handshake_ar = 1'b0;
      handshake_b = 1'b0;
      handshake_r = 1'b0;
      if (aresetn === 1'b1) begin
        axi_abort = 1'b0;
      end
      return;
    end

    // Start the next transfers
    if (axi_write_current < 0 && axi_write_queue.size() > 0 && axi_slots[axi_write_queue[0]].start_edge <= s) begin
      axi_write_current = axi_write_queue.pop_front();
      axi_slots[axi_write_current].started = 1'b1;
      address_wait = axi_slots[axi_write_current].address_delay;
      data_wait = axi_slots[axi_write_current].data_delay;
    end
    if (axi_read_current < 0 && axi_read_queue.size() > 0 && axi_slots[axi_read_queue[0]].start_edge <= s) begin
      axi_read_current = axi_read_queue.pop_front();
      axi_slots[axi_read_current].started = 1'b1;
    end

    // Drive, with random payloads on every channel whose valid is low
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'(noise_word());
    axi_wdata = noise_word();
    axi_wstrb = 4'(noise_word());
    axi_araddr = 12'(noise_word());
    if (axi_write_current >= 0) begin
      if (!axi_slots[axi_write_current].address_done) begin
        if (address_wait > 0) begin
          address_wait--;
        end else begin
          axi_awvalid = 1'b1;
          axi_awaddr = axi_slots[axi_write_current].address;
        end
      end
      if (!axi_slots[axi_write_current].data_done) begin
        if (data_wait > 0) begin
          data_wait--;
        end else begin
          axi_wvalid = 1'b1;
          axi_wdata = axi_slots[axi_write_current].data;
          axi_wstrb = axi_slots[axi_write_current].write_strobe;
        end
      end
    end
    axi_arvalid = 1'b0;
    if (axi_read_current >= 0 && !axi_slots[axi_read_current].address_done) begin
      axi_arvalid = 1'b1;
      axi_araddr = axi_slots[axi_read_current].address;
    end
    axi_bready = response_backpressure ? random_percent(40) : 1'b1;
    axi_rready = response_backpressure ? random_percent(40) : 1'b1;

    if (verbose) begin
      $display("aclk %0d: aw %0b%0b w %0b%0b b %0b%0b/%0d ar %0b%0b r %0b%0b/%0d %08h irq %0b aresetn %0b rst_n %0b core %s",
               s, axi_awvalid, aw_ready, axi_wvalid, w_ready, b_valid, axi_bready, axi_bresp, axi_arvalid, ar_ready,
               r_valid, axi_rready, axi_rresp, axi_rdata, irq, aresetn, rst_n, core_state.name());
    end

    // Handshakes at edge s+2
    handshake_aw = axi_awvalid && aw_ready;
    handshake_w = axi_wvalid && w_ready;
    handshake_ar = axi_arvalid && ar_ready;
    handshake_b = b_valid && axi_bready;
    handshake_r = r_valid && axi_rready;
    sampled_bresp = axi_bresp;
    sampled_rresp = axi_rresp;
    sampled_rdata = axi_rdata;
    if (handshake_ar) begin
      kind = decode(axi_slots[axi_read_current].address, p, index);
      axi_slots[axi_read_current].expected_known = mirror_value(axi_slots[axi_read_current].address,
                                                                axi_slots[axi_read_current].expected_value, mask);
      axi_slots[axi_read_current].expected_mask = mask;
      axi_slots[axi_read_current].low_value = counter_value(kind, p);
      axi_slots[axi_read_current].low_runnable = runnable[p];
      axi_slots[axi_read_current].low_irq_must = irq_must();
      axi_slots[axi_read_current].low_irq_may = irq_may();
    end
    if (b_valid && (axi_write_current < 0 || !axi_slots[axi_write_current].address_done
                    || !axi_slots[axi_write_current].data_done)) begin
      fail("axi_bvalid with no complete write outstanding");
      handshake_b = 1'b0;
    end
    if (r_valid && (axi_read_current < 0 || !axi_slots[axi_read_current].address_done)) begin
      fail("axi_rvalid with no read outstanding");
      handshake_r = 1'b0;
    end
  endfunction

  // A CONTROL write acts at edge H+2, unless a core reset answers it SLVERR
  function automatic void control_step(longint n);
    int id;
    while (control_writes.size() > 0 && handshake_edge(control_writes[0]) + 2 <= n) begin
      id = control_writes.pop_front();
      if (core_state == CORE_RUN && stated_response(id) == 2'b00) begin
        for (int p = 0; p < PIPES; p++) begin
          runnable[p] = axi_slots[id].data[p];
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        enable_wait[p] = 1'b0;
        disable_wait[p] = 1'b0;
      end
    end
  endfunction

  // MAIN CYCLE
  function automatic void falling_edge();
    if (started && !finished) begin
      update_core_state(cycle);
      control_step(cycle);
      for (int p = 0; p < PIPES; p++) begin
        step_pipe(p, cycle);
      end
      if (cycle[0]) begin
        step_axi(cycle);
      end
      if (errors >= 20) begin
        finish_bench();
      end
    end
  endfunction

  // TEST HELPERS
  task automatic tick(int count = 1);
    repeat (count) begin
      @(rising);
      #0.01;
    end
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      tick();
    end
  endtask

  function automatic int new_request(bit write, bit [11:0] address, bit [31:0] data);
    int id;
    id = axi_next_id % 64;
    axi_next_id++;
    axi_slots[id] = '{default: '0};
    axi_slots[id].write = write;
    axi_slots[id].address = address;
    axi_slots[id].data = data;
    axi_slots[id].write_strobe = 4'hF;
    axi_slots[id].issue_cycle = cycle;
    axi_slots[id].reset_epoch = reset_epoch;
    return id;
  endfunction

  function automatic void note_control(bit [31:0] data);
    for (int p = 0; p < PIPES; p++) begin
      if (data[p] && !mirror_control[p]) begin
        enable_wait[p] = 1'b1;
      end
      if (!data[p] && mirror_control[p]) begin
        disable_wait[p] = 1'b1;
      end
    end
  endfunction

  task automatic wait_request(int id, int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while (!axi_slots[id].done && !axi_slots[id].dropped && cycle < deadline) begin
      tick();
    end
    if (!axi_slots[id].done && !axi_slots[id].dropped) begin
      fail($sformatf("no AXI response for the %s of %03h within %0d cycles", axi_slots[id].write ? "write" : "read",
                     axi_slots[id].address, limit));
    end
  endtask

  function automatic int post_write(bit [11:0] address, bit [31:0] data, longint start_edge = 0,
                                    int address_delay = 0, int data_delay = 0, bit [3:0] write_strobe = 4'hF);
    int id;
    register_t kind;
    int p;
    int index;
    id = new_request(1'b1, address, data);
    axi_slots[id].start_edge = start_edge;
    axi_slots[id].address_delay = address_delay;
    axi_slots[id].data_delay = data_delay;
    axi_slots[id].write_strobe = write_strobe;
    kind = decode(address, p, index);
    if (kind == REG_CONTROL) begin
      note_control(data);
    end
    axi_write_queue.push_back(id);
    return id;
  endfunction

  function automatic int post_read(bit [11:0] address, longint start_edge = 0);
    int id;
    id = new_request(1'b0, address, '0);
    axi_slots[id].start_edge = start_edge;
    axi_read_queue.push_back(id);
    return id;
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    int id;
    id = post_write(address, data);
    wait_request(id);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    int id;
    id = post_read(address);
    wait_request(id);
    data = axi_slots[id].read_data;
  endtask

  function automatic bit [11:0] pipe_address(int p, bit [11:0] offset);
    return 12'h100 * (p + 1) + offset;
  endfunction

  // Pipeline numbers of the four-pipeline tests, folded onto those the block has
  function automatic int existing_pipe(int p);
    return p % PIPES;
  endfunction

  task automatic expect_read(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %08h, expected %08h under mask %08h", what, value, expected, mask));
    end
  endtask

  // Waits until every enable or disable written to CONTROL has been seen
  task automatic wait_control();
    longint deadline;
    bit     waiting;
    deadline = cycle + 400;
    do begin
      waiting = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        waiting |= enable_wait[p] | disable_wait[p];
      end
      if (waiting) begin
        tick();
      end
    end while (waiting && cycle < deadline);
    if (waiting) begin
      fail("a CONTROL write never acted");
      for (int p = 0; p < PIPES; p++) begin
        enable_wait[p] = 1'b0;
        disable_wait[p] = 1'b0;
      end
    end
  endtask

  task automatic set_control(bit [31:0] mask);
    axi_write(ADDR_CONTROL, 32'(mask));
    wait_control();
  endtask

  // Reset pins change off the clock edges, so the first edge that samples them is known
  function automatic real off_edge(int offset_ps);
    int picoseconds;
    picoseconds = offset_ps < 20 ? 20 : (offset_ps > period_ps - 20 ? period_ps - 20 : offset_ps);
    if (picoseconds > high_ps - 10 && picoseconds < high_ps + 10) begin
      picoseconds = high_ps + 10;
    end
    return real'(picoseconds) / 1000.0;
  endfunction

  task automatic drive_core_reset(int low_cycles, int offset_ps);
    @(rising);
    #(off_edge(offset_ps));
    rst_n = 1'b0;
    repeat (low_cycles) @(rising);
    #(off_edge(offset_ps));
    rst_n = 1'b1;
    #0.001;
  endtask

  task automatic drive_axi_reset(int low_cycles, int offset_ps, bit hold = 1'b0);
    do @(rising); while (!cycle[0]);
    #(off_edge(offset_ps));
    aresetn = 1'b0;
    axi_abort = !hold;
    repeat (2 * low_cycles) @(rising);
    #(off_edge(offset_ps));
    aresetn = 1'b1;
    #0.001;
  endtask

  task automatic wait_run();
    while (core_state != CORE_RUN) begin
      tick();
    end
  endtask

  // Writes the registers that a core reset returned to 64
  task automatic restore();
    bit [31:0] value;
    if (setup_delta_v != mirror_delta_v) begin
      axi_write(ADDR_DELTA_V, 32'(setup_delta_v));
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 16; k++) begin
        if (setup_profiles[p][k] != mirror_profile[p][k]) begin
          axi_write(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)), 32'(setup_profiles[p][k]));
        end
      end
    end
    axi_read(ADDR_IRQ_STATUS, value);
    if ((core_reset_irq_must && !value[0]) || (!core_reset_irq_may && value[0])) begin
      fail($sformatf("IRQ_STATUS %08h after a core reset, CORE_RESET expected %s", value,
                     core_reset_irq_must ? "set" : "clear"));
    end
    axi_write(ADDR_IRQ_STATUS, 32'h1);
    if (setup_enable != mirror_control) begin
      set_control(setup_enable);
    end
  endtask

  task automatic power_up();
    bit [31:0] value;
    rst_n = 1'b0;
    aresetn = 1'b0;
    started = 1'b1;
    tick(8);
    @(rising);
    #(off_edge(random_range(20, period_ps - 20)));
    aresetn = 1'b1;
    tick(4);
    @(rising);
    #(off_edge(random_range(20, period_ps - 20)));
    rst_n = 1'b1;
    wait_run();

    // Pipeline count
    axi_read(ADDR_CONFIG, value);
    if (value != 32'(PIPES)) begin
      fail($sformatf("CONFIG reads %0d pipelines, but the bench is built for %0d", value, PIPES));
      finish_bench();
    end
  endtask

  function automatic void traffic(int p, bit on, int flow_step = 1, int flow_count = 1024, int target = 512,
                                  int gap_max = 0, int profile_max = 7, int parity_percent = 0, int repeat_percent = 5,
                                  int drain_percent = 0);
    traffic_on[p] = on;
    traffic_drain_percent[p] = drain_percent;
    drained[p].delete();
    traffic_flow_step[p] = flow_step;
    traffic_flow_count[p] = flow_count;
    traffic_target[p] = target;
    traffic_gap_max[p] = gap_max;
    traffic_profile_max[p] = profile_max;
    traffic_parity_percent[p] = parity_percent;
    traffic_repeat_percent[p] = repeat_percent;
  endfunction

  function automatic void strobes(int p, strobe_mode_t mode, int period = 4, int gap_max = 4, int start_delay = 0);
    strobe_mode[p] = mode;
    strobe_period[p] = period;
    strobe_gap_min[p] = period;
    strobe_gap_max[p] = gap_max;
    strobe_next[p] = cycle + start_delay;
  endfunction

  // Strobe sampled at edge e is driven in cycle e-1
  function automatic void strobe_sampled_at(int p, longint edge_number);
    strobe_at[p].push_back(edge_number - 1);
  endfunction

  task automatic wait_messages(int p, int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while ((message_queue[p].size() > 0 || driver_valid[p] || model[p].status_full || model[p].admission_full
            || model[p].late_pending) && cycle < deadline) begin
      tick();
    end
    if (cycle >= deadline) begin
      fail($sformatf("pipeline %0d: status messages still waiting after %0d cycles", p, limit));
    end
  endtask

  task automatic quiesce(int settle = 64);
    for (int p = 0; p < PIPES; p++) begin
      traffic_on[p] = 1'b0;
    end
    for (int p = 0; p < PIPES; p++) begin
      wait_messages(p);
    end
    for (int p = 0; p < PIPES; p++) begin
      strobe_mode[p] = STROBE_OFF;
      strobe_at[p].delete();
    end
    tick(settle);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    if (model_only) begin
      return;
    end
    for (int p = 0; p < PIPES; p++) begin
      expect_read(pipe_address(p, OFFSET_CREDITS), '1, model[p].credits, $sformatf("CREDITS %0d", p));
      expect_read(pipe_address(p, OFFSET_EMPTY_STROBES), '1, model[p].empty_strobes, $sformatf("EMPTY_STROBES %0d", p));
      expect_read(pipe_address(p, OFFSET_PARITY_DROPS), '1, model[p].parity_drops, $sformatf("PARITY_DROPS %0d", p));
      expect_read(pipe_address(p, OFFSET_OVERRUNS), '1, model[p].overruns, $sformatf("OVERRUNS %0d", p));
      axi_read(pipe_address(p, OFFSET_VTIME), value);
    end
  endtask

  task automatic check_record(int p, bit [9:0] flow);
    bit [31:0] value;
    longint    deadline;
    axi_write(pipe_address(p, OFFSET_FLOW_SELECT), 32'(flow));
    deadline = cycle + 400;
    do begin
      axi_read(pipe_address(p, OFFSET_FLOW_RECORD), value);
    end while (!value[31] && cycle < deadline);
    if (!value[31]) begin
      fail($sformatf("pipeline %0d: FLOW_RECORD of flow %0d never done", p, flow));
    end else if (value[25:0] != model[p].record(flow) && !model_only) begin
      fail($sformatf("pipeline %0d: FLOW_RECORD of flow %0d is %07h, expected %07h", p, flow, value[25:0], model[p].record(flow)));
    end
  endtask

  function automatic void measure_start();
    for (int p = 0; p < PIPES; p++) begin
      credit_count[p] = 0;
      accept_count[p] = 0;
      empty_mark[p] = model[p].empty_strobes;
      model[p].clear_statistics();
    end
    measure_on = 1'b1;
  endfunction

  function automatic void measure_stop(string phase_name);
    real credit_interval;
    real status_interval;
    measure_on = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      credit_interval = credit_count[p] > 1 ? real'(credit_last[p] - credit_first[p]) / real'(credit_count[p] - 1) : 1.0e9;
      status_interval = accept_count[p] > 1 ? real'(accept_last[p] - accept_first[p]) / real'(accept_count[p] - 1) : 1.0e9;
      $display("%s pipeline %0d: %0d credits, %.3f cycles each; %0d messages, %.3f cycles each; %0d strobes without credit, %0d of them with stale keys in H or at the top of F; %0d deviations",
               phase_name, p, credit_count[p], credit_interval, accept_count[p], status_interval,
               model[p].empty_strobes - empty_mark[p], model[p].stale_strobes, model[p].deviations);
      if (credit_interval > credit_interval_worst) begin
        credit_interval_worst = credit_interval;
      end
      if (status_interval > status_interval_worst) begin
        status_interval_worst = status_interval;
      end
    end
  endfunction

  // TESTS
  function automatic void default_setup();
    setup_delta_v = 16'h40;
    setup_enable = ALL_PIPES;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 16; k++) begin
        setup_profiles[p][k] = 20'h40;
      end
    end
  endfunction

  task automatic core_reset_and_restore(int low_cycles = 6);
    for (int p = 0; p < PIPES; p++) begin
      traffic_on[p] = 1'b0;
      strobe_mode[p] = STROBE_OFF;
      strobe_at[p].delete();
      message_queue[p].delete();
    end
    drive_core_reset(low_cycles, random_range(20, period_ps - 20));
    wait_run();
    restore();
  endtask

  task automatic expect_every_strobe(int p, int window, string what);
    bit [31:0] empty_before;
    bit [31:0] credits_before;
    int        granted;
    empty_before = model[p].empty_strobes;
    credits_before = model[p].credits;
    tick(window);
    granted = int'(model[p].credits - credits_before);
    if (model[p].empty_strobes != empty_before || granted < window / 4 - 1) begin
      fail($sformatf("%s: %0d credits and %0d empty strobes in %0d cycles of strobes", what, granted,
                     model[p].empty_strobes - empty_before, window));
    end
  endtask

  task automatic wait_credits(int p, int flow, int count, int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (credits_of[p][flow] < count && cycle < deadline) begin
      tick();
    end
    if (credits_of[p][flow] < count) begin
      fail($sformatf("%s: flow %0d has %0d credits after %0d cycles, expected %0d", what, flow, credits_of[p][flow], limit, count));
    end
  endtask

  task automatic wait_heaps_empty(int p, int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while ((model[p].finish_heap.size() > 0 || model[p].elig_heap.size() > 0 || model[p].hold_full) && cycle < deadline) begin
      tick();
    end
    if (cycle >= deadline) begin
      fail($sformatf("pipeline %0d: heaps or H not empty after %0d cycles", p, limit));
    end
  endtask

  // First cycle at or after the given one with the given frame phase
  function automatic longint next_phase(longint from, int phase);
    longint n;
    n = from;
    while (phase_of(n) != phase) begin
      n++;
    end
    return n;
  endfunction

  // Without exact, the log may go on beyond the expected credits
  function automatic void expect_log(int p, int expected[$], string what, bit exact = 1'b0);
    string seen;
    bit    match;
    match = exact ? credit_log[p].size() == expected.size() : credit_log[p].size() >= expected.size();
    seen = "";
    for (int i = 0; i < credit_log[p].size(); i++) begin
      seen = {seen, $sformatf(" %0d", credit_log[p][i])};
    end
    foreach (expected[i]) begin
      if (i < credit_log[p].size() && credit_log[p][i] != expected[i]) begin
        match = 1'b0;
      end
    end
    if (!match) begin
      fail($sformatf("%s: credits to flows%s, expected %p%s", what, seen, expected, exact ? "" : " first"));
    end
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint deviations;
    longint granted;
    watchdog_cycles = 40000;
    default_setup();
    setup_delta_v = 16'd16;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 8; k++) begin
        setup_profiles[p][k] = 20'd1024 << k;
      end
    end
    power_up();
    restore();
    deviations = 0;
    granted = 0;
    for (int part = 0; part < 2; part++) begin
      if (part == 1) begin
        core_reset_and_restore();
      end
      for (int p = 0; p < PIPES; p++) begin
        if (part == 0) begin
          traffic(p, 1'b1, 1, 1024, 400);
        end else begin
          traffic(p, 1'b1, 2, 512, 400);
        end
        strobes(p, STROBE_PERIODIC, 4, 4, p);
      end
      tick(2500);
      measure_start();
      tick(12000);
      measure_stop(part == 0 ? "ordinary flows" : "even flows");
      for (int p = 0; p < PIPES; p++) begin
        deviations += model[p].deviations;
        granted += model[p].grants;
      end
      quiesce();
      check_counters();
    end
    $display("FIGURE credit_interval_cycles %.3f", credit_interval_worst);
    $display("FIGURE status_interval_cycles %.3f", status_interval_worst);
    $display("FIGURE wf2q_deviation_credits %0d", deviations);
    if (granted == 0) begin
      fail("workload: no credits in the measured phases");
    end else begin
      $display("FIGURE wf2q_deviation_share %.4f", real'(deviations) / real'(granted));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic pause_pipeline(int p);
    bit was_on;
    was_on = traffic_on[p];
    traffic_on[p] = 1'b0;
    wait_messages(p);
    set_control(mirror_control & ~(32'b1 << p));
    tick(random_range(10, 200));
    set_control(mirror_control | (32'b1 << p));
    traffic_on[p] = was_on;
  endtask

  task automatic test_random();
    int counts[3] = '{8, 64, 1024};
    int gaps[4] = '{0, 0, 3, 12};
    int flow_count;
    int flow_step;
    int choice;
    int p;
    watchdog_cycles = 30000;
    default_setup();
    setup_delta_v = 16'(random_range(1, 16));
    for (int q = 0; q < PIPES; q++) begin
      for (int k = 0; k < 16; k++) begin
        setup_profiles[q][k] = 20'(random_range(setup_delta_v, 2048)) << random_range(0, 6);
      end
    end
    power_up();
    restore();
    for (int segment = 0; segment < 6; segment++) begin
      for (int q = 0; q < PIPES; q++) begin
        flow_count = counts[random_range(0, 2)];
        flow_step = random_percent(25) && flow_count < 1024 ? 2 : 1;
        traffic(q, random_percent(85), flow_step, flow_count, random_range(1, flow_count), gaps[random_range(0, 3)],
                15, random_percent(30) ? 3 : 0, 10, random_percent(30) ? 20 : 0);
        choice = random_range(0, 9);
        if (choice < 4) begin
          strobes(q, STROBE_PERIODIC, random_range(4, 6));
        end else if (choice < 9) begin
          strobes(q, STROBE_RANDOM, 4, random_range(4, 16));
        end else begin
          strobes(q, STROBE_OFF);
        end
      end
      for (int part = 0; part < 4; part++) begin
        tick(random_range(300, 500));
        p = random_range(0, PIPES - 1);
        void'(post_read(pipe_address(p, 12'(4 * random_range(1, 5)))));
      end
      if (random_percent(50)) begin
        pause_pipeline(random_range(0, PIPES - 1));
      end
    end
    quiesce(300);
    check_counters();
    for (int q = 0; q < PIPES; q++) begin
      for (int i = 0; i < 4; i++) begin
        check_record(q, 10'(random_range(0, 1023)));
      end
    end
  endtask

  // FULL HEAPS
  // Every pipeline keeps close to 1,024 flows queued, so that both heaps use
  // their macro levels and leaf words under inserts, removals and discards.
  // The weights of all 1,024 flows sum to at most 1, which keeps most served
  // flows waiting in E.
  int heap_peak_finish[ARRAY_PIPES];
  int heap_peak_elig[ARRAY_PIPES];

  task automatic tick_heaps(int p, int count);
    repeat (count) begin
      tick();
      if (model[p].finish_heap.size() > heap_peak_finish[p]) begin
        heap_peak_finish[p] = model[p].finish_heap.size();
      end
      if (model[p].elig_heap.size() > heap_peak_elig[p]) begin
        heap_peak_elig[p] = model[p].elig_heap.size();
      end
    end
  endtask

  task automatic full_heaps_pipe(int p);
    int order[$];
    int index;
    int flow;
    if (p >= PIPES) begin
      return;
    end

    // Turn-ons of 1,000 flows in random order under sparse strobes
    for (int f = 0; f < 1024; f++) begin
      order.push_back(f);
    end
    for (int i = 1023; i > 0; i--) begin
      index = random_range(0, i);
      flow = order[i];
      order[i] = order[index];
      order[index] = flow;
    end
    for (int i = 0; i < 1000; i++) begin
      send(p, 10'(order[i]), 1'b1, 4'(random_range(0, 15)));
      intended_on[p][order[i]] = 1'b1;
    end
    intended_count[p] = 1000;
    strobes(p, STROBE_RANDOM, 16, 48);
    while (message_queue[p].size() > 0) begin
      tick_heaps(p, 1);
    end
    wait_messages(p);

    // Strobes at full rate move the served flows into E
    strobes(p, STROBE_PERIODIC, 4);
    tick_heaps(p, 8000);

    // Turn-offs and turn-ons at full rate leave stale entries at every depth
    traffic(p, 1'b1, 1, 1024, 960, 0, 15, 0, 5, 10);
    tick_heaps(p, 14000);
    $display("pipeline %0d: up to %0d entries in F and %0d in E, V advanced %0d", p, heap_peak_finish[p], heap_peak_elig[p],
             vtime_advance[p]);
    if (heap_peak_finish[p] < 800 || heap_peak_elig[p] < 900) begin
      fail($sformatf("pipeline %0d: the heaps held at most %0d and %0d entries, short of the 800 in F and 900 in E that reach the leaf words",
                     p, heap_peak_finish[p], heap_peak_elig[p]));
    end
  endtask

  task automatic empty_heaps_pipe(int p);
    if (p >= PIPES) begin
      return;
    end

    // Every flow turned off, so that the heaps empty by discards alone
    for (int f = 0; f < 1024; f++) begin
      if (intended_on[p][f]) begin
        send(p, 10'(f), 1'b0, 4'(random_range(0, 15)));
        intended_on[p][f] = 1'b0;
      end
    end
    intended_count[p] = 0;
    wait_messages(p);
    wait_heaps_empty(p, 6000);

    // A second turn-off writes records of flows that are no longer queued
    for (int f = 0; f < 16; f++) begin
      send(p, 10'(f), 1'b0, 4'(f));
    end
    wait_messages(p);
  endtask

  // Record bits seen at 0 and at 1, for each record position (flow[1:0])
  bit [25:0] record_zero[ARRAY_PIPES][4];
  bit [25:0] record_one[ARRAY_PIPES][4];

  task automatic check_new_records(int p, int first, int count);
    int        flow;
    bit [25:0] value;
    for (int i = 0; i < count; i++) begin
      flow = first + i;
      value = model[p].record(10'(flow));
      if (|(~value & ~record_zero[p][flow % 4]) || |(value & ~record_one[p][flow % 4])) begin
        check_record(p, 10'(flow));
        record_zero[p][flow % 4] |= ~value;
        record_one[p][flow % 4] |= value;
      end
    end
  endtask

  task automatic test_full_heaps();
    watchdog_cycles = 50000;
    default_setup();
    setup_delta_v = 16'd101;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 16; k++) begin
        setup_profiles[p][k] = 20'(random_range(103424, 131072));
      end
    end
    power_up();
    restore();
    fork
      full_heaps_pipe(0);
      full_heaps_pipe(1);
      full_heaps_pipe(2);
      full_heaps_pipe(3);
    join
    quiesce(300);
    check_counters();

    // Records that show each bit at 0 and at 1 in each half of each flow-table macro
    for (int p = 0; p < PIPES; p++) begin
      check_new_records(p, 0, 1024);
    end
    fork
      empty_heaps_pipe(0);
      empty_heaps_pipe(1);
      empty_heaps_pipe(2);
      empty_heaps_pipe(3);
    join
    quiesce();
    check_counters();
    for (int p = 0; p < PIPES; p++) begin
      check_new_records(p, 0, 16);
      for (int position = 0; position < 4; position++) begin
        if (record_zero[p][position] != '1 || record_one[p][position] != '1) begin
          fail($sformatf("pipeline %0d: records at position %0d never held bits %07h at 0 or bits %07h at 1", p, position,
                         ~record_zero[p][position], ~record_one[p][position]));
        end
      end
    end
  endtask

  // EMPTY_STROBES as the block counts it, read while the pipeline has no strobes
  task automatic read_empty_strobes(int p, output bit [31:0] value);
    axi_read(pipe_address(p, OFFSET_EMPTY_STROBES), value);
    if (model_only) begin
      value = model[p].empty_strobes;
    end
  endtask

  task automatic expect_empty_strobes(int p, bit [31:0] empty_start, int expected, string what, output int counted);
    bit [31:0] value;
    read_empty_strobes(p, value);
    counted = int'(value - empty_start);
    if (counted != expected) begin
      fail($sformatf("%s: EMPTY_STROBES %0d counted %0d, expected %0d", what, p, counted, expected));
    end
  endtask

  task automatic turn_off_and_drain(int p, int flows[$]);
    foreach (flows[i]) begin
      send(p, 10'(flows[i]), 1'b0, 4'd0);
    end
    wait_messages(p);
    wait_heaps_empty(p);
  endtask

  // A spare flow is served until V reaches every saved tag (rule P3). With
  // strobes stopped, V2 then moves it to F, where its turn-off discards it.
  task automatic close_park_window(int p, bit [9:0] flow, bit [3:0] profile);
    longint deadline;
    if (!model[p].window_open) begin
      return;
    end
    send(p, flow, 1'b1, profile);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    deadline = cycle + 2000;
    while (model[p].window_open && cycle < deadline) begin
      tick();
    end
    strobes(p, STROBE_OFF);
    tick(16);
    turn_off_and_drain(p, '{flow});
    if (model[p].window_open) begin
      fail($sformatf("pipeline %0d: parked flows left after flow %0d was served", p, flow));
    end
  endtask

  // REVIEW CASES
  task automatic review_lone_flows(int p);
    // A lone flow at full, quarter and 1/1024 weight takes every strobe
    for (int k = 0; k < 3; k++) begin
      send(p, 10'(5 + k), 1'b1, 4'(k));
      wait_messages(p);
      strobes(p, STROBE_PERIODIC, 4);
      tick(24);
      expect_every_strobe(p, 200, $sformatf("lone flow of profile %0d", k));
      strobes(p, STROBE_OFF);
      send(p, 10'(5 + k), 1'b0, 4'(k));
      wait_messages(p);
      tick(16);
    end

    // Two flows share by weight
    send(p, 10'd8, 1'b1, 4'd0);
    send(p, 10'd9, 1'b1, 4'd1);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    tick(24);
    credits_of[p][8] = 0;
    credits_of[p][9] = 0;
    tick(400);
    if (credits_of[p][8] < 4 * credits_of[p][9] - 8 || credits_of[p][8] > 4 * credits_of[p][9] + 8) begin
      fail($sformatf("weights 1 and 1/4 got %0d and %0d credits", credits_of[p][8], credits_of[p][9]));
    end
    strobes(p, STROBE_OFF);
    send(p, 10'd8, 1'b0, 4'd0);
    send(p, 10'd9, 1'b0, 4'd1);
    wait_messages(p);
    wait_heaps_empty(p);

    // A flow turned on again while its start tag is ahead of V
    send(p, 10'd10, 1'b1, 4'd2);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    wait_credits(p, 10, 1, 100, "re-admission ahead of V");
    strobes(p, STROBE_OFF);
    send(p, 10'd10, 1'b0, 4'd2);
    send(p, 10'd10, 1'b1, 4'd2);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    wait_credits(p, 10, credits_of[p][10] + 1, 40, "re-admission ahead of V");
    expect_every_strobe(p, 100, "flow turned on again ahead of V");
    strobes(p, STROBE_OFF);
  endtask

  task automatic review_stale_level_one(int p);
    // Flows 10 (A), 11 (X) and 12 (Y), with X and Y turned off behind A
    send(p, 10'd11, 1'b1, 4'd4);
    send(p, 10'd12, 1'b1, 4'd5);
    send(p, 10'd10, 1'b1, 4'd3);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    send(p, 10'd11, 1'b0, 4'd4);
    send(p, 10'd12, 1'b0, 4'd5);
    send(p, 10'd13, 1'b1, 4'd6);
    send(p, 10'd10, 1'b0, 4'd3);
    wait_messages(p, 64);
    wait_credits(p, 13, 1, 200, "flow admitted behind stale entries");
    strobes(p, STROBE_OFF);
  endtask

  task automatic review_key_order(int p);
    // Root X (10), Y (11), B (12), C (30), D (40), E (50); Y and then X turned off
    for (int i = 0; i < 6; i++) begin
      send(p, 10'(20 + i), 1'b1, 4'(7 + i));
    end
    wait_messages(p);
    send(p, 10'd21, 1'b0, 4'd8);
    send(p, 10'd20, 1'b0, 4'd7);
    wait_messages(p);
    credit_log[p].delete();
    strobes(p, STROBE_PERIODIC, 4);
    tick(20);
    expect_log(p, '{22}, "root and level-1 entry stale");
    strobes(p, STROBE_OFF);
  endtask

  task automatic review_stale_pair(int p);
    longint    t;
    bit [31:0] empty_before;
    int        empty;
    // P (5) and Q (6) lead stale X (10) and Y (11). P is held, so X and Y
    // leave F in the slots after their turn-offs.
    send(p, 10'd26, 1'b1, 4'd13);
    send(p, 10'd27, 1'b1, 4'd14);
    for (int i = 0; i < 6; i++) begin
      send(p, 10'(20 + i), 1'b1, 4'(7 + i));
    end
    wait_messages(p);
    send(p, 10'd20, 1'b0, 4'd7);
    send(p, 10'd21, 1'b0, 4'd8);
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 0);
    send(p, 10'd26, 1'b0, 4'd13, t - 2);
    send(p, 10'd27, 1'b0, 4'd14, t + 2);
    for (int i = 0; i < 4; i++) begin
      strobe_sampled_at(p, t - 1 + 4 * i);
    end
    wait_cycle(t + 24);
    expect_log(p, '{26, 27, 22, 23}, "two stale keys below a held key", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "two stale keys below a held key", empty);
  endtask

  task automatic review_eligible_pair(int p, int offset, output int deviation);
    // Flows 3 and 7 reach E with S 100 and move with F 164 and 104
    send(p, 10'd3, 1'b1, 4'd1);
    send(p, 10'd7, 1'b1, 4'd1);
    send(p, 10'd3, 1'b1, 4'd2);
    send(p, 10'd7, 1'b1, 4'd3);
    wait_messages(p);
    model[p].clear_statistics();
    strobes(p, STROBE_PERIODIC, 4, 4, offset);
    tick(40);
    strobes(p, STROBE_OFF);
    tick(8);
    deviation = int'(model[p].deviations);
  endtask

  task automatic review_turn_on_order(int p);
    longint t;
    int     expected[$];
    // A (1), B (2) and C (4) at 10, X (3) at 11 turned off, Z (0) at 12.
    // A is held, so C keeps X third in F and off the top until A's grant.
    for (int d = -7; d <= 7; d += 2) begin
      send(p, 10'd1, 1'b1, 4'd4);
      send(p, 10'd2, 1'b1, 4'd4);
      send(p, 10'd4, 1'b1, 4'd4);
      send(p, 10'd3, 1'b1, 4'd5);
      send(p, 10'd0, 1'b1, 4'd6);
      send(p, 10'd3, 1'b0, 4'd5);
      wait_messages(p);
      credit_log[p].delete();
      t = next_phase(cycle + 24, (1 - d + 8) % 4);
      strobe_sampled_at(p, t - 1);
      send(p, 10'd3, 1'b1, 4'd5, t + d - 3);
      for (int i = 1; i <= 4; i++) begin
        strobe_sampled_at(p, t - 1 + 4 * i);
      end
      wait_cycle(t + 30);
      if (d <= 1) begin
        expected = '{1, 2, 4, 3, 0};
      end else begin
        expected = '{1, 2, 4, 0, 3};
      end
      expect_log(p, expected, $sformatf("turn-on applied %0d cycles after the grant slot", d), 1'b1);
      turn_off_and_drain(p, '{0, 1, 2, 3, 4});
      close_park_window(p, 10'd5, 4'd4);
    end
  endtask

  task automatic review_stale_run(int p, output int empty, output int deep_empty);
    longint    t;
    bit [31:0] empty_before;
    int        flows[$];
    // A1 (5), A2 (6), flows 40 to 47 of ingress chip 5 (12) turned off, C (30).
    // A1 is held, so each of the eight leaves F in the slot after its turn-off.
    // A1 and A2 are parked in E, so C goes there straight to the root.
    send(p, 10'd200, 1'b1, 4'd7);
    send(p, 10'd201, 1'b1, 4'd8);
    for (int i = 0; i < 8; i++) begin
      send(p, 10'(40 + i), 1'b1, 4'd9);
    end
    send(p, 10'd48, 1'b1, 4'd10);
    for (int i = 0; i < 8; i++) begin
      send(p, 10'(40 + i), 1'b0, 4'd9);
    end
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 0);
    send(p, 10'd200, 1'b0, 4'd7, t - 2);
    send(p, 10'd201, 1'b0, 4'd8, t + 2);
    for (int i = 0; i < 8; i++) begin
      send(p, 10'(100 + i), 1'b1, 4'd11, t + 6);
    end
    for (int i = 0; i < 8; i++) begin
      strobe_sampled_at(p, t - 1 + 4 * i);
    end
    wait_cycle(t + 40);
    expect_log(p, '{200, 201, 48, 100, 48, 101, 102, 103}, "eight stale entries of one ingress chip", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "eight stale entries of one ingress chip", empty);
    flows = '{48};
    for (int i = 0; i < 8; i++) begin
      flows.push_back(100 + i);
    end
    turn_off_and_drain(p, flows);
    close_park_window(p, 10'd49, 4'd7);

    // The eight again, now below A1 held and A2 and A3 (8) in F, so they reach
    // the top together under the strobes and empty H
    send(p, 10'd200, 1'b1, 4'd7);
    send(p, 10'd201, 1'b1, 4'd8);
    send(p, 10'd202, 1'b1, 4'd12);
    for (int i = 0; i < 8; i++) begin
      send(p, 10'(40 + i), 1'b1, 4'd9);
    end
    send(p, 10'd48, 1'b1, 4'd10);
    for (int i = 0; i < 8; i++) begin
      send(p, 10'(40 + i), 1'b0, 4'd9);
    end
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 0);
    send(p, 10'd200, 1'b0, 4'd7, t - 2);
    send(p, 10'd201, 1'b0, 4'd8, t + 2);
    send(p, 10'd202, 1'b0, 4'd12, t + 6);
    for (int i = 0; i < 6; i++) begin
      strobe_sampled_at(p, t - 1 + 4 * i);
    end
    wait_cycle(t + 32);
    expect_log(p, '{200, 201, 202, 48}, "eight stale entries below three active keys", 1'b1);
    expect_empty_strobes(p, empty_before, 2, "eight stale entries below three active keys", deep_empty);
  endtask

  // HOLD REGISTER CASES
  task automatic review_held_off(int p);
    longint    t;
    bit [31:0] empty_before;
    int        empty;
    // 60 (5) held over 61 (8) and 62 (9), turned off before its strobe and
    // admitted again at V + 5, below 62 held by then
    send(p, 10'd60, 1'b1, 4'd1);
    send(p, 10'd61, 1'b1, 4'd4);
    send(p, 10'd62, 1'b1, 4'd5);
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 0);
    send(p, 10'd60, 1'b0, 4'd1, t - 2);
    send(p, 10'd60, 1'b1, 4'd1, t + 2);
    strobe_sampled_at(p, t + 1);
    strobe_sampled_at(p, t + 7);
    strobe_sampled_at(p, t + 11);
    wait_cycle(t + 24);
    expect_log(p, '{61, 60, 62}, "held key turned off, grant from r", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "held key turned off, grant from r", empty);
    turn_off_and_drain(p, '{60, 61, 62});

    // 63 (8) held over 64 (5), 65 (6), 66 (7) and 67 (9), 66 turned off.
    // 65 turns off before slot t, which grants 64 from r, and slot t+2
    // discards 65. 63 turns off before slot t+4, so h and r (66) are stale
    // and l (67) is granted.
    send(p, 10'd63, 1'b1, 4'd4);
    wait_messages(p);
    send(p, 10'd64, 1'b1, 4'd1);
    send(p, 10'd65, 1'b1, 4'd2);
    send(p, 10'd66, 1'b1, 4'd3);
    send(p, 10'd67, 1'b1, 4'd5);
    send(p, 10'd66, 1'b0, 4'd3);
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 2);
    send(p, 10'd65, 1'b0, 4'd2, t - 4);
    send(p, 10'd63, 1'b0, 4'd4, t);
    strobe_sampled_at(p, t - 1);
    strobe_sampled_at(p, t + 3);
    wait_cycle(t + 20);
    expect_log(p, '{64, 67}, "held key turned off, grant from l", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "held key turned off, grant from l", empty);
    turn_off_and_drain(p, '{63, 64, 65, 66, 67});
  endtask

  task automatic review_held_off_on(int p);
    longint    t;
    bit [31:0] empty_before;
    int        empty;
    // 80 (2) held over 82 (10) and 81 (11). After 80's grant 82 is held and
    // turned off and on again at the full message rate. The slot between the
    // two discards it, so it comes back at V + 10 = 11, behind 81.
    send(p, 10'd80, 1'b1, 4'd1);
    send(p, 10'd82, 1'b1, 4'd2);
    send(p, 10'd81, 1'b1, 4'd3);
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 0);
    send(p, 10'd82, 1'b0, 4'd2, t - 2);
    send(p, 10'd82, 1'b1, 4'd2, t + 2);
    send(p, 10'd80, 1'b0, 4'd1, t + 6);
    strobe_sampled_at(p, t - 1);
    strobe_sampled_at(p, t + 7);
    strobe_sampled_at(p, t + 11);
    wait_cycle(t + 24);
    expect_log(p, '{80, 81, 82}, "held key turned off and on again", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "held key turned off and on again", empty);
    turn_off_and_drain(p, '{80, 81, 82});
  endtask

  task automatic review_below_held(int p);
    longint    t;
    bit [31:0] empty_before;
    int        empty;
    // 93 (3) held, then 94 (1) admitted below it and moved back below it
    send(p, 10'd93, 1'b1, 4'd1);
    send(p, 10'd94, 1'b1, 4'd2);
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    t = next_phase(cycle + 24, 0);
    for (int i = 0; i < 4; i++) begin
      strobe_sampled_at(p, t - 1 + 4 * i);
    end
    wait_cycle(t + 24);
    expect_log(p, '{94, 94, 93, 94}, "keys admitted and moved below the held key", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "keys admitted and moved below the held key", empty);
    turn_off_and_drain(p, '{93, 94});
  endtask

  task automatic review_held_over_second(int p);
    longint    t;
    bit [31:0] empty_before;
    int        empty;
    // 95 (10) held, 96 (4) and 97 (6) admitted below it, 96 turned off. With r
    // stale, h goes before the smaller l, which exact WF2Q+ would serve.
    send(p, 10'd95, 1'b1, 4'd1);
    send(p, 10'd96, 1'b1, 4'd2);
    send(p, 10'd97, 1'b1, 4'd3);
    wait_messages(p);
    credit_log[p].delete();
    read_empty_strobes(p, empty_before);
    model[p].clear_statistics();
    t = next_phase(cycle + 24, 0);
    send(p, 10'd96, 1'b0, 4'd2, t - 2);
    strobe_sampled_at(p, t + 1);
    strobe_sampled_at(p, t + 5);
    wait_cycle(t + 20);
    expect_log(p, '{95, 97}, "held key over a smaller second key", 1'b1);
    expect_empty_strobes(p, empty_before, 0, "held key over a smaller second key", empty);
    if (model[p].deviations != 1) begin
      fail($sformatf("held key over a smaller second key: the model counted %0d deviations, expected 1", model[p].deviations));
    end
    turn_off_and_drain(p, '{95, 96, 97});
  endtask

  // PARKED FLOWS
  // The model's key for a flow, wherever it is
  function automatic bit model_key(int p, int flow, output key_t key);
    key = '0;
    if (model[p].hold_full && model[p].hold_key[9:0] == 10'(flow)) begin
      key = model[p].hold_key;
      return 1'b1;
    end
    foreach (model[p].finish_heap[i]) begin
      if (model[p].finish_heap[i][9:0] == 10'(flow)) begin
        key = model[p].finish_heap[i];
        return 1'b1;
      end
    end
    foreach (model[p].elig_heap[i]) begin
      if (model[p].elig_heap[i][9:0] == 10'(flow)) begin
        key = model[p].elig_heap[i];
        return 1'b1;
      end
    end
    foreach (model[p].elig_admission[i]) begin
      if (model[p].elig_admission[i][9:0] == 10'(flow)) begin
        key = model[p].elig_admission[i];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A late admission above V must bring the saved tag back into E
  function automatic void expect_late_key(int p, int flow, bit [19:0] saved, string what);
    key_t key;
    bit   in_elig;
    in_elig = 1'b0;
    foreach (model[p].elig_heap[i]) begin
      in_elig |= model[p].elig_heap[i][9:0] == 10'(flow);
    end
    foreach (model[p].elig_admission[i]) begin
      in_elig |= model[p].elig_admission[i][9:0] == 10'(flow);
    end
    if (!model_key(p, flow, key) || !in_elig || key[29:10] != saved) begin
      fail($sformatf("%s: the model holds flow %0d at %0d (in E: %0d), expected the saved tag %0d in E", what, flow,
                     key[29:10], in_elig, saved));
    end
  endfunction

  task automatic review_park_at_once(int p);
    longint    t;
    key_t      key;
    bit [19:0] saved;
    int        parks;
    // P (2) and Q (3) at 10, K (8) at 15. P and Q are served, then P is
    // turned off and on at once while its E entry (10) is the root above V.
    send(p, 10'd2, 1'b1, 4'd1);
    send(p, 10'd3, 1'b1, 4'd1);
    send(p, 10'd8, 1'b1, 4'd2);
    wait_messages(p);
    credit_log[p].delete();
    t = next_phase(cycle + 8, 0);
    strobe_sampled_at(p, t - 1);
    strobe_sampled_at(p, t + 3);
    wait_cycle(t + 12);
    void'(model_key(p, 2, key));
    saved = key[29:10];
    parks = model[p].parks;
    send(p, 10'd2, 1'b0, 4'd1);
    send(p, 10'd2, 1'b1, 4'd1);
    wait_messages(p);
    if (model[p].parks != parks + 1) begin
      fail($sformatf("flow turned off and on at once: the model parked %0d flows, expected 1", model[p].parks - parks));
    end
    expect_late_key(p, 2, saved, "flow turned off and on at once");
    strobes(p, STROBE_PERIODIC, 4);
    tick(40);
    strobes(p, STROBE_OFF);
    tick(8);
    expect_log(p, '{2, 3, 8, 2, 3}, "flow turned off and on at once above V");
    turn_off_and_drain(p, '{2, 3, 8});
    close_park_window(p, 10'd5, 4'd1);

    // P (2) and Q (3) at 10, K (11) at 2. P is turned off after its first
    // credit, parked, and turned on again two strobes later, before V
    // reaches its saved tag.
    send(p, 10'd2, 1'b1, 4'd1);
    send(p, 10'd3, 1'b1, 4'd1);
    send(p, 10'd11, 1'b1, 4'd3);
    wait_messages(p);
    credit_log[p].delete();
    parks = model[p].parks;
    off_after_credit[p][2] = 1'b1;
    strobes(p, STROBE_PERIODIC, 4);
    t = cycle + 400;
    while (!model[p].parked[2] && cycle < t) begin
      tick();
    end
    if (!model[p].parked[2]) begin
      fail("flow parked and turned on later: the model never parked flow 2");
    end
    saved = model[p].record(10'd2) >> 6;
    tick(8);
    send(p, 10'd2, 1'b1, 4'd1);
    wait_messages(p);
    if (!model[p].window_open || model[p].late_admissions == 0) begin
      fail("flow parked and turned on later: V reached the saved tag first, or no late admission");
    end
    expect_late_key(p, 2, saved, "flow parked and turned on later");
    tick(60);
    strobes(p, STROBE_OFF);
    tick(8);
    expect_log(p, '{11, 2, 11, 3, 11, 11, 11, 11, 2, 11, 3, 11}, "flow parked and turned on later");
    turn_off_and_drain(p, '{2, 3, 11});
    close_park_window(p, 10'd5, 4'd1);
  endtask

  task automatic review_park_macro(int p);
    longint    t;
    int        displaced;
    int        parks;
    int        second;
    // P (2) and R at 10 turned off after their credits, with K (8) at 15
    // keeping F busy. With R = 4 the two stale roots share flow-table macro
    // 0, so P's park displaces R's profile read and R parks one slot later.
    // With R = 5 both park with no displaced read.
    for (int pass = 0; pass < 2; pass++) begin
      second = pass == 0 ? 4 : 5;
      send(p, 10'd2, 1'b1, 4'd1);
      send(p, 10'(second), 1'b1, 4'd1);
      send(p, 10'd8, 1'b1, 4'd2);
      wait_messages(p);
      credit_log[p].delete();
      displaced = model[p].displaced_reads;
      parks = model[p].parks;
      t = next_phase(cycle + 8, 0);
      strobe_sampled_at(p, t - 1);
      strobe_sampled_at(p, t + 3);
      send(p, 10'd2, 1'b0, 4'd1, t + 4);
      send(p, 10'(second), 1'b0, 4'd1, t + 4);
      for (int i = 2; i < 6; i++) begin
        strobe_sampled_at(p, t - 1 + 8 * i);
      end
      wait_cycle(t + 56);
      expect_log(p, '{2, second, 8, 8, 8, 8}, $sformatf("stale roots 2 and %0d", second), 1'b1);
      if (model[p].parks != parks + 2) begin
        fail($sformatf("stale roots 2 and %0d: the model parked %0d flows, expected 2", second, model[p].parks - parks));
      end
      if ((model[p].displaced_reads != displaced) != (pass == 0)) begin
        fail($sformatf("stale roots 2 and %0d: %0d displaced profile reads, expected %s", second,
                       model[p].displaced_reads - displaced, pass == 0 ? "some" : "none"));
      end
      turn_off_and_drain(p, '{2, second, 8});
      close_park_window(p, 10'd6, 4'd1);
    end
  endtask

  // SCENES ONE, TWO AND FIVE
  // Scene five (index 2) holds the cases of the hold register.
  int review_pair_deviations[2];
  int review_stale_run_empty;
  int review_deep_run_empty;

  function automatic void review_profiles(int scene, int part, int p);
    case (4 * scene + part)
      0: begin
        setup_profiles[p][0] = 20'd1;
        setup_profiles[p][1] = 20'd4;
        setup_profiles[p][2] = 20'd1024;
      end
      1: begin
        setup_profiles[p][3] = 20'd100;
        setup_profiles[p][4] = 20'd110;
        setup_profiles[p][5] = 20'd120;
        setup_profiles[p][6] = 20'd130;
      end
      2, 3: begin
        setup_profiles[p][7] = 20'd10;
        setup_profiles[p][8] = 20'd11;
        setup_profiles[p][9] = 20'd12;
        setup_profiles[p][10] = 20'd30;
        setup_profiles[p][11] = 20'd40;
        setup_profiles[p][12] = 20'd50;
        setup_profiles[p][13] = 20'd5;
        setup_profiles[p][14] = 20'd6;
      end
      4, 5: begin
        setup_profiles[p][1] = 20'd100;
        setup_profiles[p][2] = 20'd64;
        setup_profiles[p][3] = 20'd4;
      end
      6: begin
        setup_profiles[p][4] = 20'd10;
        setup_profiles[p][5] = 20'd11;
        setup_profiles[p][6] = 20'd12;
      end
      7: begin
        setup_profiles[p][7] = 20'd5;
        setup_profiles[p][8] = 20'd6;
        setup_profiles[p][9] = 20'd12;
        setup_profiles[p][10] = 20'd30;
        setup_profiles[p][11] = 20'd1000;
        setup_profiles[p][12] = 20'd8;
      end
      8: begin
        for (int k = 1; k <= 5; k++) begin
          setup_profiles[p][k] = 20'(4 + k);
        end
      end
      9: begin
        setup_profiles[p][1] = 20'd2;
        setup_profiles[p][2] = 20'd10;
        setup_profiles[p][3] = 20'd11;
      end
      10: begin
        setup_profiles[p][1] = 20'd3;
        setup_profiles[p][2] = 20'd1;
      end
      11: begin
        setup_profiles[p][1] = 20'd10;
        setup_profiles[p][2] = 20'd4;
        setup_profiles[p][3] = 20'd6;
      end
      12, 13: begin
        setup_profiles[p][1] = 20'd10;
        setup_profiles[p][2] = 20'd15;
        setup_profiles[p][3] = 20'd2;
      end
      default: ;
    endcase
  endfunction

  task automatic review_part(int scene, int part, int p);
    case (4 * scene + part)
      0: review_lone_flows(p);
      1: review_stale_level_one(p);
      2: review_key_order(p);
      3: review_stale_pair(p);
      4: review_eligible_pair(p, 0, review_pair_deviations[0]);
      5: review_eligible_pair(p, 2, review_pair_deviations[1]);
      6: review_turn_on_order(p);
      7: review_stale_run(p, review_stale_run_empty, review_deep_run_empty);
      8: review_held_off(p);
      9: review_held_off_on(p);
      10: review_below_held(p);
      11: review_held_over_second(p);
      12: review_park_at_once(p);
      13: review_park_macro(p);
      default: ;
    endcase
  endtask

  task automatic review_wave_part(int scene, int first, int p);
    if (p < PIPES && first + p < 4) begin
      review_part(scene, first + p, p);
    end
  endtask

  // Each of the four parts of a scene has a pipeline to itself. With fewer
  // than four pipelines the parts run in waves, each after a core reset.
  task automatic review_scene(int scene);
    for (int first = 0; first < 4; first += PIPES) begin
      default_setup();
      setup_delta_v = 16'd1;
      for (int p = 0; p < PIPES && first + p < 4; p++) begin
        review_profiles(scene, first + p, p);
      end
      if (scene == 0 && first == 0) begin
        restore();
      end else begin
        core_reset_and_restore();
      end
      fork
        review_wave_part(scene, first, 0);
        review_wave_part(scene, first, 1);
        review_wave_part(scene, first, 2);
        review_wave_part(scene, first, 3);
      join
    end
  endtask

  task automatic review_scene_three();
    longint mark;
    // Flow 9 turned on again after V moved 2^19 and 2^20, with flow 1 busy
    default_setup();
    setup_delta_v = 16'hFFFF;
    setup_profiles[0][1] = 20'h20000;
    core_reset_and_restore();
    send(0, 10'd1, 1'b1, 4'd1);
    send(0, 10'd9, 1'b1, 4'd1);
    wait_messages(0);
    strobes(0, STROBE_PERIODIC, 4);
    wait_credits(0, 9, 1, 100, "flow 9 before the turn-off");
    for (int turn = 0; turn < 2; turn++) begin
      send(0, 10'd9, 1'b0, 4'd1);
      wait_messages(0);
      mark = vtime_advance[0];
      while (vtime_advance[0] - mark < (64'h80000 << turn) && cycle < watchdog_cycles) begin
        tick();
      end
      send(0, 10'd9, 1'b1, 4'd1);
      wait_messages(0);
      wait_credits(0, 9, credits_of[0][9] + 1, 40, $sformatf("flow 9 after V moved 2^%0d", 19 + turn));
    end
    strobes(0, STROBE_OFF);
  endtask

  task automatic review_park_window(output int forced);
    bit [31:0] late;
    bit [19:0] saved;
    longint    mark;
    int        flow;
    int        last;
    // Flow 1 (32,768) stays on. Even flows from 100 (131,072) are turned on
    // one at a time and off after their credit, so each is parked above V and
    // raises M while B stays. V moves 2^18 past B before it reaches M, and
    // P3 closes the window with the last parked flow still ahead of V.
    default_setup();
    setup_delta_v = 16'h4000;
    setup_profiles[0][1] = 20'h8000;
    setup_profiles[0][2] = 20'h20000;
    core_reset_and_restore();
    send(0, 10'd1, 1'b1, 4'd1);
    wait_messages(0);
    model[0].clear_statistics();
    strobes(0, STROBE_PERIODIC, 4);
    last = -1;
    for (int i = 0; i < 24 && model[0].forced_closes == 0; i++) begin
      flow = 100 + 2 * i;
      off_after_credit[0][flow] = 1'b1;
      send(0, 10'(flow), 1'b1, 4'd2);
      wait_credits(0, flow, credits_of[0][flow] + 1, 400, "short flow under the park window");
      mark = cycle + 40;
      while (!model[0].parked[flow] && model[0].forced_closes == 0 && cycle < mark) begin
        tick();
      end
    end
    forced = int'(model[0].forced_closes);
    if (forced == 0) begin
      fail("park window: V never moved 2^18 past B with the window open");
    end

    // A flow that lost its saved tag to the forced close is admitted at V,
    // not late, although its saved tag is still ahead of V.
    if (model[0].lost_tags == 0) begin
      fail("park window: the forced close made no flow idle with its saved tag above V");
    end
    last = model[0].lost_flow;
    saved = model[0].record(10'(last)) >> 6;
    late = model[0].late_admissions;
    send(0, 10'(last), 1'b1, 4'd2);
    wait_messages(0);
    if (model[0].late_admissions != late) begin
      fail($sformatf("park window: flow %0d was admitted late after the forced close", last));
    end
    wait_credits(0, last, credits_of[0][last] + 1, 40, "last short flow after the forced close");

    // Flow 100 was made idle too. V then moves another 2^19, so its saved
    // tag would read as ahead of V had it been kept.
    mark = vtime_advance[0];
    while ((model[0].window_open || vtime_advance[0] - mark < 64'h80000) && cycle < watchdog_cycles) begin
      tick();
    end
    if (model[0].parked[100] || model[0].wrap_closes == 0) begin
      fail("park window: flow 100 still parked after the window closed");
    end
    late = model[0].late_admissions;
    send(0, 10'd100, 1'b1, 4'd2);
    wait_messages(0);
    if (model[0].late_admissions != late) begin
      fail("park window: flow 100 was admitted late after P3 made it idle");
    end
    wait_credits(0, 100, credits_of[0][100] + 1, 40, "flow 100 after the window closed");
    strobes(0, STROBE_OFF);
    turn_off_and_drain(0, '{1, last, 100});
  endtask

  // EVERY FLOW PARKED
  // Strobes stop once the flow is served, so that V stays well below its saved tag.
  task automatic park_one(int p, int flow);
    longint deadline;
    off_after_credit[p][flow] = 1'b1;
    send(p, 10'(flow), 1'b1, 4'd2);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    wait_credits(p, flow, credits_of[p][flow] + 1, 400, "flow parked to hold the window open");
    strobes(p, STROBE_OFF);
    deadline = cycle + 200;
    while (!model[p].parked[flow] && cycle < deadline) begin
      tick();
    end
    if (!model[p].parked[flow]) begin
      fail($sformatf("pipeline %0d: flow %0d was served but not parked", p, flow));
    end
  endtask

  task automatic advance_vtime(int p, bit [19:0] base, int distance);
    longint deadline;
    strobes(p, STROBE_PERIODIC, 4);
    deadline = cycle + 2000;
    while (int'(20'(model[p].vtime - base)) < distance && cycle < deadline) begin
      tick();
    end
    strobes(p, STROBE_OFF);
    tick(16);
    if (int'(20'(model[p].vtime - base)) < distance) begin
      fail($sformatf("pipeline %0d: V is %0d past B, expected %0d", p, 20'(model[p].vtime - base), distance));
    end
  endtask

  // Flow 0 (4,096) drives V. Every other flow (131,072) is parked above V in
  // one window, and a forced close must make all 1,023 idle. A flow whose
  // parked state P3 misses is admitted late at its saved tag, far ahead of V,
  // so the credit comparison of the turn-on that follows fails at its turn.
  task automatic park_every_flow(int p, output int lost);
    bit [19:0] base;
    longint    start;
    longint    deadline;
    int        closes;
    int        forced;
    int        lost_before;
    int        parks;
    int        served;
    int        credits_before[1024];

    // Window opened by flow 1 and held open by flow 2 (B, then B + 98,304)
    send(p, 10'd0, 1'b1, 4'd1);
    wait_messages(p);
    closes = int'(model[p].wrap_closes);
    forced = int'(model[p].forced_closes);
    lost_before = int'(model[p].lost_tags);
    park_one(p, 1);
    base = model[p].window_base;
    advance_vtime(p, base, 98304);
    park_one(p, 2);
    advance_vtime(p, base, 180224);
    if (!model[p].window_open || int'(model[p].wrap_closes) != closes) begin
      fail($sformatf("pipeline %0d: the park window closed before every flow was turned on", p));
    end

    // Flows 1 and 3 to 1,023 turned on at one V, with flow 0 off. Flow 2 is
    // still parked ahead of V and would hold the stale entries behind it in E.
    // A stale root parks only while F offers an active entry, or else V
    // jumps to it and discards it. So the strobes stop before flow 1,023,
    // last in F, is served, and flow 0 keeps F busy from then on.
    send(p, 10'd0, 1'b0, 4'd1);
    for (int f = 1; f < 1024; f++) begin
      if (f != 2) begin
        send(p, 10'(f), 1'b1, 4'd2);
        off_after_credit[p][f] = 1'b1;
      end
    end
    wait_messages(p);
    parks = int'(model[p].parks);
    start = next_phase(cycle + 8, 0);
    for (int i = 0; i < 1021; i++) begin
      strobe_sampled_at(p, start + 4 * i);
    end
    wait_cycle(start + 4 * 1021 + 16);
    deadline = cycle + 400;
    while (int'(model[p].parks) - parks < 1021 && cycle < deadline) begin
      tick();
    end
    send(p, 10'd0, 1'b1, 4'd1);
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    deadline = cycle + 400;
    while (!model[p].parked[1023] && cycle < deadline) begin
      tick();
    end
    strobes(p, STROBE_OFF);
    tick(16);
    park_one(p, 2);
    for (int f = 1; f < 1024; f++) begin
      if (!model[p].parked[f]) begin
        fail($sformatf("pipeline %0d: flow %0d not parked after its credit", p, f));
        break;
      end
    end

    // Forced close
    strobes(p, STROBE_PERIODIC, 4);
    deadline = cycle + 2000;
    while (int'(model[p].wrap_closes) == closes && cycle < deadline) begin
      tick();
    end
    strobes(p, STROBE_OFF);
    tick(16);
    lost = int'(model[p].lost_tags) - lost_before;
    if (int'(model[p].forced_closes) != forced + 1 || lost != 1023) begin
      fail($sformatf("pipeline %0d: %0d forced closes made %0d flows idle with their saved tag above V, expected 1 and 1,023",
                     p, int'(model[p].forced_closes) - forced, lost));
    end

    // Every flow turned on again at one V and served once
    for (int f = 1; f < 1024; f++) begin
      send(p, 10'(f), 1'b1, 4'd2);
      credits_before[f] = credits_of[p][f];
    end
    wait_messages(p);
    strobes(p, STROBE_PERIODIC, 4);
    deadline = cycle + 6000;
    served = 0;
    while (served < 1023 && cycle < deadline) begin
      tick(16);
      served = 0;
      for (int f = 1; f < 1024; f++) begin
        served += int'(credits_of[p][f] > credits_before[f]);
      end
    end
    strobes(p, STROBE_OFF);
    if (served < 1023) begin
      fail($sformatf("pipeline %0d: %0d of 1,023 flows served after the forced close", p, served));
    end
  endtask

  task automatic review_park_every_flow();
    int lost[2];
    default_setup();
    setup_delta_v = 16'd16;
    for (int p = 0; p < PIPES; p++) begin
      setup_profiles[p][1] = 20'h1000;
      setup_profiles[p][2] = 20'h20000;
    end
    core_reset_and_restore();
    fork
      park_every_flow(0, lost[0]);
      park_every_flow(1, lost[1]);
    join
    $display("every flow parked: the forced close made %0d and %0d flows idle above V", lost[0], lost[1]);
  endtask

  task automatic review_short_flows(int p, output int empty);
    bit [31:0] empty_before;
    // Flow 1000 (65,536) and flows 0 to 499 (8,192), each turned off after one credit
    send(p, 10'd1000, 1'b1, 4'd2);
    for (int f = 0; f < 500; f++) begin
      send(p, 10'(f), 1'b1, 4'd1);
      off_after_credit[p][f] = 1'b1;
    end
    wait_messages(p);
    empty_before = model[p].empty_strobes;
    strobes(p, STROBE_PERIODIC, 4);
    wait_credits(p, 1000, 2, 8000, "slow flow behind 500 short flows");
    empty = int'(model[p].empty_strobes - empty_before);
    strobes(p, STROBE_OFF);
  endtask

  task automatic review_equal_starts(int p, output int deviation);
    longint deadline;
    // Flows 0 to 499 (16,384) and 500 to 999 (8,192) turned on together
    for (int f = 0; f < 1000; f++) begin
      send(p, 10'(f), 1'b1, f < 500 ? 4'd1 : 4'd2);
    end
    wait_messages(p);
    model[p].clear_statistics();
    strobes(p, STROBE_PERIODIC, 4);
    deadline = cycle + 12000;
    while (model[p].grants < 2500 && cycle < deadline) begin
      tick();
    end
    if (model[p].grants < 2500) begin
      fail("equal start tags: fewer than 2,500 credits");
    end
    deviation = int'(model[p].deviations);
    strobes(p, STROBE_OFF);
  endtask

  task automatic review_scene_four(output int empty, output int deviation);
    default_setup();
    setup_delta_v = 16'd8;
    setup_profiles[0][1] = 20'd8192;
    setup_profiles[0][2] = 20'd65536;
    setup_profiles[1][1] = 20'd16384;
    setup_profiles[1][2] = 20'd8192;
    core_reset_and_restore();
    fork
      review_short_flows(0, empty);
      review_equal_starts(1, deviation);
    join
  endtask

  task automatic test_review();
    int forced_closes;
    int pair_deviation;
    int stale_run_empty;
    int short_flows_empty;
    int equal_start_deviation;
    watchdog_cycles = 64000;
    default_setup();
    power_up();
    review_scene(0);
    review_scene(1);
    $display("eligible pair: %0d and %0d deviations for the two strobe phases", review_pair_deviations[0],
             review_pair_deviations[1]);
    pair_deviation = review_pair_deviations[0] > review_pair_deviations[1] ? review_pair_deviations[0]
                                                                           : review_pair_deviations[1];
    stale_run_empty = review_stale_run_empty;
    review_scene_three();
    review_scene_four(short_flows_empty, equal_start_deviation);
    review_scene(2);
    review_scene(3);
    review_park_window(forced_closes);
    review_park_every_flow();
    quiesce();
    check_counters();
    $display("FIGURE eligible_pair_deviation_credits %0d", pair_deviation);
    $display("FIGURE stale_run_empty_strobes %0d", stale_run_empty);
    $display("FIGURE deep_stale_run_empty_strobes %0d", review_deep_run_empty);
    $display("FIGURE short_flows_empty_strobes %0d", short_flows_empty);
    $display("FIGURE equal_start_deviation_credits %0d", equal_start_deviation);
  endtask

  // RESETS
  function automatic longint first_sample_point(longint from);
    return from[0] ? from : from + 1;
  endfunction

  task automatic check_read_back_profile(int p, int k, bit [19:0] old_value, bit [19:0] new_value, string what);
    bit [31:0] value;
    int        id;
    id = post_read(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)));
    axi_slots[id].unchecked = 1'b1;
    wait_request(id);
    value = axi_slots[id].read_data;
    if (value[19:0] != old_value && value[19:0] != new_value) begin
      fail($sformatf("%s: PROFILE[%0d] %0d reads %0h, expected %0h or %0h", what, k, p, value[19:0], old_value, new_value));
    end
    mirror_profile[p][k] = value[19:0];
  endtask

  task automatic accesses_after_core_reset(string what, longint from);
    longint s;
    longint first;
    int     read_id;
    int     write_id;
    // Status valid is held and strobes run; AXI accesses start in the first cycle after the reset
    while (core_k == NEVER || core_k < from || core_m == NEVER || cycle < core_m + 1) begin
      tick();
    end
    s = first_sample_point(core_m + 2);
    for (int p = 0; p < PIPES; p++) begin
      strobe_sampled_at(p, core_m + 2);
    end
    read_id = post_read(ADDR_DELTA_V, s);
    write_id = post_write(pipe_address(existing_pipe(2), OFFSET_PROFILE + 12'(4 * 14)), 32'h00123, s);
    wait_request(read_id);
    wait_request(write_id);
    if (axi_slots[read_id].response != 2'b00 || axi_slots[write_id].response != 2'b00) begin
      fail($sformatf("%s: an access started in the first cycle after the reset was answered %0d and %0d", what,
                     axi_slots[read_id].response, axi_slots[write_id].response));
    end
    // The first handshake is m+261, or m+262 on an aclk edge m, or m+4 of an AXI reset that ends later
    first = core_m[0] ? core_m + 262 : core_m + 261;
    if (axi_k != NEVER && axi_k >= from && axi_m + 8 > first) begin
      first = axi_m + 8;
    end
    if (first_handshake != first) begin
      fail($sformatf("%s: first handshake after the reset at edge %0d, stated %0d (core reset released at edge %0d)",
                     what, first_handshake, first, core_m));
    end
    wait_run();
  endtask

  task automatic accesses_after_axi_reset(string what, longint from);
    longint s;
    int     read_id;
    int     write_id;
    while (axi_k == NEVER || axi_k < from || axi_m == NEVER || cycle < axi_m + 1) begin
      tick();
    end
    s = axi_m + 4;
    write_id = post_write(ADDR_IRQ_ENABLE, 32'h7, s);
    read_id = post_read(ADDR_ID, s);
    wait_request(read_id);
    wait_request(write_id);
    if (axi_slots[read_id].response != 2'b00 || axi_slots[write_id].response != 2'b00) begin
      fail($sformatf("%s: an access started in the first cycle after the AXI reset was answered %0d and %0d", what,
                     axi_slots[read_id].response, axi_slots[write_id].response));
    end
    if (handshake_edge(read_id) != axi_m + 8 && handshake_edge(write_id) != axi_m + 8) begin
      fail($sformatf("%s: first handshakes after the AXI reset at edges %0d and %0d, stated aclk edge m+4 = %0d", what,
                     handshake_edge(read_id), handshake_edge(write_id), axi_m + 8));
    end
    expect_read(ADDR_IRQ_ENABLE, 32'hF, 32'h7, $sformatf("%s: IRQ_ENABLE", what));
  endtask

  task automatic resume_traffic();
    for (int p = 0; p < PIPES; p++) begin
      traffic(p, 1'b1, 1, 1024, 200, 0, 3);
      strobes(p, STROBE_PERIODIC, 4, 4, p);
    end
  endtask

  // STATUS AND STROBES AT A CORE RESET
  // Status valid is held high on pipeline 0 with a live flow, and one strobe is sampled at edge
  // k + strobe_offset, where cycle k has frame phase `phase`.
  task automatic core_reset_ports(int phase, int strobe_offset);
    longint k;
    longint n;
    longint last;
    longint applied;
    longint discarded;
    longint accepted[$];
    longint credits[$];
    bit     credit_stated;
    int     id;
    string  what;
    for (int p = 0; p < PIPES; p++) begin
      traffic_on[p] = 1'b0;
      strobe_mode[p] = STROBE_OFF;
      strobe_at[p].delete();
    end
    send(0, 10'd5, 1'b1, 4'd0);
    wait_messages(0);
    tick(16);
    for (int i = 0; i < 40; i++) begin
      send(0, 10'(600 + 2 * i), 1'b1, 4'(i % 4));
    end
    k = cycle + 24;
    while (phase_of(k) != phase) begin
      k++;
    end
    what = $sformatf("core reset with phase %0d in cycle k, strobe sampled at edge k%s%0d", phase, strobe_offset < 0 ? "-" : "+",
                     strobe_offset < 0 ? -strobe_offset : strobe_offset);
    strobe_sampled_at(0, k + strobe_offset);
    accept_edges[0].delete();
    credit_cycles[0].delete();
    port_log = 1'b1;
    core_reset_at(k, 4);
    wait_run();
    port_log = 1'b0;
    accepted = accept_edges[0];
    credits = credit_cycles[0];

    // Messages: the last one applied and the one accepted and discarded
    case (phase)
      0:       begin applied = k - 5; discarded = k - 1; end
      1:       begin applied = k - 2; discarded = 0; end
      2:       begin applied = k - 3; discarded = k + 1; end
      default: begin applied = k - 4; discarded = k; end
    endcase
    while (accepted.size() > 0 && accepted[0] < applied) begin
      void'(accepted.pop_front());
    end
    if (accepted.size() != (discarded == 0 ? 1 : 2) || accepted[0] != applied || (discarded != 0 && accepted[1] != discarded)) begin
      fail($sformatf("%s: messages accepted at edges %p from edge %0d, stated %0d (applied) and %0d (discarded, 0 for none)",
                     what, accepted, applied, applied, discarded));
    end

    // Strobe: credit by cycle k+2 from k-2, at k+2 from k-1 in a slot cycle k, none later
    n = k + strobe_offset;
    credit_stated = strobe_offset <= -2 || (strobe_offset == -1 && phase % 2 == 0);
    last = credits.size() > 0 ? credits[$] : 0;
    if (credits.size() != (credit_stated ? 1 : 0) || (credit_stated && (last < n + 3 || last > n + 4 || last > k + 2))) begin
      fail($sformatf("%s: credits in cycles %p, stated %s", what, credits,
                     credit_stated ? $sformatf("one in cycle %0d to %0d", n + 3, k + 2 < n + 4 ? k + 2 : n + 4) : "none"));
    end

    // Counters read 0, strobes are ignored until CONTROL enables the pipeline
    strobe_sampled_at(0, cycle + 4);
    tick(8);
    expect_read(pipe_address(0, OFFSET_CREDITS), '1, 32'h0, {what, ": CREDITS after the reset"});
    expect_read(pipe_address(0, OFFSET_EMPTY_STROBES), '1, 32'h0, {what, ": EMPTY_STROBES after the reset"});
    expect_read(pipe_address(0, OFFSET_OVERRUNS), '1, 32'h0, {what, ": OVERRUNS after the reset"});
    accept_edges[0].delete();
    port_log = 1'b1;
    id = post_write(ADDR_CONTROL, setup_enable);
    wait_request(id);
    wait_control();
    tick(8);
    port_log = 1'b0;
    if (accept_edges[0].size() == 0 || accept_edges[0][0] != handshake_edge(id) + 3) begin
      fail($sformatf("%s: first message after the CONTROL write with handshake at edge %0d accepted at %p, stated edge %0d", what,
                     handshake_edge(id), accept_edges[0], handshake_edge(id) + 3));
    end
    restore();
    wait_messages(0);
  endtask

  task automatic core_reset_port_cases();
    for (int phase = 0; phase < 4; phase++) begin
      core_reset_ports(phase, -1);
    end
    core_reset_ports(0, -2);
    core_reset_ports(3, -2);
    core_reset_ports(1, 0);
    core_reset_ports(2, 0);
  endtask

  task automatic test_resets();
    int     write_id;
    int     read_id;
    int     length;
    longint start;
    watchdog_cycles = 20000;
    default_setup();
    setup_delta_v = 16'd16;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 4; k++) begin
        setup_profiles[p][k] = 20'd512 << k;
      end
    end
    power_up();
    restore();
    resume_traffic();
    tick(800);

    // Core reset alone in mid-traffic, with accesses in flight
    read_id = post_read(pipe_address(0, OFFSET_CREDITS));
    write_id = post_write(pipe_address(1, OFFSET_PROFILE + 12'(4 * 15)), 32'h00456);
    length = random_range(4, 10);
    start = cycle;
    fork
      drive_core_reset(length, random_range(20, period_ps - 20));
      accesses_after_core_reset("core reset alone", start);
    join
    wait_request(read_id);
    wait_request(write_id);
    restore();
    tick(600);

    // AXI reset alone in mid-traffic, with a write in flight
    write_id = post_write(pipe_address(existing_pipe(3), OFFSET_PROFILE + 12'(4 * 15)), 32'h00789);
    read_id = post_read(pipe_address(existing_pipe(2), OFFSET_VTIME));
    tick(random_range(0, 6));
    start = cycle;
    fork
      drive_axi_reset(random_range(4, 8), random_range(20, period_ps - 20));
      accesses_after_axi_reset("AXI reset alone", start);
    join
    check_read_back_profile(existing_pipe(3), 15, 20'h40, 20'h789, "write cut by an AXI reset");
    tick(400);

    // Both resets together
    start = cycle;
    fork
      drive_core_reset(random_range(4, 12), random_range(20, period_ps - 20));
      begin
        tick(random_range(0, 4));
        drive_axi_reset(random_range(4, 8), random_range(20, period_ps - 20));
      end
    join
    accesses_after_core_reset("both resets", start);
    restore();
    tick(400);

    // Minimum lengths
    start = cycle;
    fork
      drive_core_reset(4, random_range(20, period_ps - 20));
      accesses_after_core_reset("core reset of 4 cycles", start);
    join
    restore();
    tick(400);
    start = cycle;
    fork
      drive_axi_reset(4, random_range(20, period_ps - 20));
      accesses_after_axi_reset("AXI reset of 4 cycles", start);
    join
    tick(400);
    start = cycle;
    fork
      drive_core_reset(4, random_range(20, period_ps - 20));
      drive_axi_reset(4, random_range(20, period_ps - 20));
    join
    accesses_after_core_reset("both resets of minimum length", start);
    restore();
    tick(400);
    quiesce();
    check_counters();

    watchdog_cycles = cycle + 20000;
    core_reset_port_cases();
    quiesce();
    check_counters();
  endtask

  task automatic check_crossing_read(int id, bit [31:0] expected, string what);
    if (axi_slots[id].read_data != expected) begin
      fail($sformatf("%s: %s returned %08h, stated %08h", what, access_text(id), axi_slots[id].read_data, expected));
    end
  endtask

  // An access taken by aclk edge k of an AXI reset is answered OKAY from edge H+4, one taken at k+1
  // is not answered, and no handshake comes later while the reset lasts
  function automatic void check_axi_cut(int id, string what);
    longint h;
    bit     whole;
    whole = axi_slots[id].write ? axi_slots[id].address_done && axi_slots[id].data_done : axi_slots[id].address_done;
    h = handshake_edge(id);
    if (!whole) begin
      if (axi_slots[id].shown_edge != 0) begin
        fail($sformatf("%s: response from edge %0d to an access never accepted", what, axi_slots[id].shown_edge));
      end
      return;
    end
    if (h > axi_k + 2 && h < axi_m + 8) begin
      fail($sformatf("%s: handshake at edge %0d, aclk edge k+%0d of the AXI reset", what, h, (h - axi_k) / 2));
    end else if (h <= axi_k && (axi_slots[id].shown_edge != h + 4 || axi_slots[id].shown_response != 2'b00)) begin
      fail($sformatf("%s: handshake at aclk edge k%0d of the AXI reset, response %s from edge %0d, stated OKAY from %0d",
                     what, (h - axi_k) / 2, axi_slots[id].shown_edge == 0 ? "none" : response_name(axi_slots[id].shown_response),
                     axi_slots[id].shown_edge, h + 4));
    end else if (h == axi_k + 2 && axi_slots[id].shown_edge != 0) begin
      fail($sformatf("%s: handshake at aclk edge k+1 of the AXI reset, response %s from edge %0d, stated none", what,
                     response_name(axi_slots[id].shown_response), axi_slots[id].shown_edge));
    end
  endfunction


  // STATED OUTCOMES AT A RESET
  // Accesses: 0 PROFILE[15] write, 1 PROFILE[0] read, 2 IRQ_ENABLE write, 3 PROFILE[15] write whose
  // address alone is taken at H, 4 the same with its data alone taken at H.
  localparam bit [19:0] CASE_PATTERN = 20'h5A5;
  localparam bit [31:0] CASE_ENABLE = 32'h6;

  function automatic string access_name(int access);
    case (access)
      0:       return "PROFILE[15] write";
      1:       return "PROFILE[0] read";
      2:       return "IRQ_ENABLE write";
      3:       return "PROFILE[15] write, address first";
      default: return "PROFILE[15] write, data first";
    endcase
  endfunction

  // The slave raises arready one aclk cycle after arvalid, so a read starts one aclk cycle earlier
  function automatic int post_case(int access, longint h, int other_delay);
    longint s;
    s = access == 1 ? h - 4 : h - 2;
    case (access)
      0:       return post_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'(CASE_PATTERN), s);
      1:       return post_read(pipe_address(0, OFFSET_PROFILE), s);
      2:       return post_write(ADDR_IRQ_ENABLE, CASE_ENABLE, s);
      3:       return post_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'(CASE_PATTERN), s, 0, other_delay);
      default: return post_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'(CASE_PATTERN), s, other_delay, 0);
    endcase
  endfunction

  function automatic longint first_taken(int id);
    if (axi_slots[id].write && axi_slots[id].address_done && axi_slots[id].data_done) begin
      return axi_slots[id].data_edge < axi_slots[id].address_edge ? axi_slots[id].data_edge : axi_slots[id].address_edge;
    end
    return axi_slots[id].address_done ? axi_slots[id].address_edge : axi_slots[id].data_edge;
  endfunction

  task automatic case_setup();
    axi_write(pipe_address(0, OFFSET_PROFILE), 32'h777);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    axi_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  // Registers after a case: PROFILE[15], PROFILE[0], IRQ_ENABLE and CORE_RESET
  task automatic expect_case_registers(string what, bit [19:0] profile_15, bit [19:0] profile_0, bit [3:0] enable,
                                       bit core_reset);
    expect_read(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'hF_FFFF, 32'(profile_15), {what, ": PROFILE[15] afterwards"});
    expect_read(pipe_address(0, OFFSET_PROFILE), 32'hF_FFFF, 32'(profile_0), {what, ": PROFILE[0] afterwards"});
    expect_read(ADDR_IRQ_ENABLE, 32'hF, 32'(enable), {what, ": IRQ_ENABLE afterwards"});
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'(core_reset), {what, ": CORE_RESET afterwards"});
  endtask

  // Handshake, response, its first cycle and its read data, against the stated ones
  function automatic void expect_case_response(int id, string what, longint h, bit answered, bit [1:0] response,
                                               bit [31:0] read_data);
    if (handshake_edge(id) != h || !(axi_slots[id].write ? axi_slots[id].address_done && axi_slots[id].data_done
                                                         : axi_slots[id].address_done)) begin
      fail($sformatf("%s: handshake at edge %0d, stated edge %0d", what, handshake_edge(id), h));
    end else if (!answered) begin
      if (axi_slots[id].shown_edge != 0) begin
        fail($sformatf("%s: %s from edge %0d, stated no response", what, response_name(axi_slots[id].shown_response),
                       axi_slots[id].shown_edge));
      end
    end else if (axi_slots[id].shown_edge != h + 4 || axi_slots[id].shown_response != response) begin
      fail($sformatf("%s: %s from edge %0d, stated %s from edge %0d", what,
                     axi_slots[id].shown_edge == 0 ? "no response" : response_name(axi_slots[id].shown_response),
                     axi_slots[id].shown_edge, response_name(response), h + 4));
    end else if (!axi_slots[id].write && axi_slots[id].done && axi_slots[id].read_data != read_data) begin
      fail($sformatf("%s: read %08h, stated %08h", what, axi_slots[id].read_data, read_data));
    end
  endfunction

  // Core reset of minimum length, first sampled at edge k = H - offset. Alignment A has k on an aclk
  // edge (odd), B has k+1 there. A handshake after the last one of the alignment waits for the sweep.
  task automatic core_reset_outcome(int offset, int access);
    longint   s;
    longint   h;
    longint   k;
    longint   m;
    longint   last;
    longint   stated_h;
    bit [1:0] stated;
    bit       kept;
    int       id;
    string    what;
    case_setup();
    s = first_sample_point(cycle + 14);
    h = s + 2;
    k = h - offset;
    m = k + 4;
    last = k[0] ? k + 2 : k + 3;
    what = $sformatf("core reset, alignment %s, %s, handshake intended at k%s%0d", k[0] ? "A" : "B", access_name(access),
                     offset > 0 ? "+" : (offset < 0 ? "-" : "+"), offset < 0 ? -offset : offset);
    id = post_case(access, h, 8);
    fork
      core_reset_at(k, 4);
      wait_request(id, 3000);
    join
    wait_run();
    if (core_k != k || core_m != m) begin
      fail($sformatf("%s: core reset sampled low at edge %0d and high at %0d, intended %0d and %0d", what, core_k, core_m, k, m));
    end
    stated_h = access >= 3 || h > last ? (m[0] ? m + 262 : m + 261) : h;
    stated = stated_h >= k - 1 && stated_h <= last ? 2'b10 : 2'b00;
    kept = stated == 2'b00 && stated_h > last;
    if (access >= 3 && first_taken(id) != h) begin
      fail($sformatf("%s: first half taken at edge %0d, intended %0d", what, first_taken(id), h));
    end
    expect_case_response(id, what, stated_h, 1'b1, stated, stated != 2'b00 ? 32'h0 : (kept ? 32'h40 : 32'h777));
    expect_case_registers(what, access != 1 && access != 2 && kept ? CASE_PATTERN : 20'h40, 20'h40,
                          access == 2 && stated == 2'b00 ? 4'(CASE_ENABLE) : 4'h1, 1'b1);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    restore();
  endtask

  // AXI reset of minimum length, first sampled at aclk edge k; H = k + offset in aclk edges. The
  // master keeps its valids up through edge k+3 and then drops what is left. Accesses whose valids
  // rise in aclk cycles m to m+3 follow, which the slave takes at m+4.
  task automatic axi_reset_outcome(int offset, int access);
    longint e;
    longint k;
    longint m;
    longint h;
    int     id;
    int     after_id;
    bit     whole;
    string  what;
    case_setup();
    e = first_sample_point(cycle + 14);
    k = e + 2;
    m = k + 8;
    h = k + 2 * offset;
    what = $sformatf("AXI reset, %s, handshake intended at aclk edge k%s%0d", access_name(access), offset < 0 ? "-" : "+",
                     offset < 0 ? -offset : offset);
    id = post_case(access, h, 20);
    if (access == 1) begin
      after_id = post_read(pipe_address(0, OFFSET_PROFILE + 12'(4 * 14)), m + 4);
    end else begin
      after_id = post_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 14)), 32'h321, access == 0 ? m : m + 6);
    end
    axi_hold = 1'b1;
    wait_cycle(e - 1);
    fork
      drive_axi_reset(4, period_ps / 3, 1'b1);
      begin
        wait_cycle(k + 5);
        axi_abort = 1'b1;
        axi_hold = 1'b0;
      end
    join
    wait_request(after_id);
    if (axi_k != k || axi_m != m) begin
      fail($sformatf("%s: AXI reset sampled low at edge %0d and high at %0d, intended %0d and %0d", what, axi_k, axi_m, k, m));
    end
    whole = access < 3;
    if (whole) begin
      expect_case_response(id, what, h, offset <= 0, 2'b00, 32'h777);
    end else if (first_taken(id) != h || axi_slots[id].shown_edge != 0
                 || (axi_slots[id].address_done && axi_slots[id].data_done)) begin
      fail($sformatf("%s: first half at edge %0d, both halves %0b, response from edge %0d; stated the half at %0d and no response",
                     what, first_taken(id), axi_slots[id].address_done && axi_slots[id].data_done, axi_slots[id].shown_edge, h));
    end
    expect_case_response(after_id, {what, ", first access after the reset"}, m + 8, 1'b1, 2'b00, 32'h40);
    if (access == 0) begin
      mirror_profile[0][15] = CASE_PATTERN;
    end
    expect_case_registers(what, access == 0 ? CASE_PATTERN : 20'h40, 20'h777, 4'h1, 1'b0);
    axi_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 14)), 32'h40);
    axi_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'h40);
  endtask

  // Both resets. The AXI reset is first sampled at aclk edge k, H = k + axi_offset in aclk edges, and
  // the core reset's k is H - core_offset. An access after both waits for the later first handshake.
  task automatic both_resets_outcome(int access, int axi_offset, int core_offset, int core_length, int axi_length);
    longint   e;
    longint   k;
    longint   m;
    longint   h;
    longint   core_first;
    longint   core_reset_edge;
    longint   stated_after;
    bit [1:0] stated;
    bit       core_last;
    int       id;
    int       after_id;
    string    what;
    case_setup();
    e = first_sample_point(cycle + 16);
    k = e + 2;
    m = k + 2 * axi_length;
    h = k + 2 * axi_offset;
    core_reset_edge = h - core_offset;
    core_first = core_reset_edge + core_length;
    core_first = core_first[0] ? core_first + 262 : core_first + 261;
    stated_after = core_first > m + 8 ? core_first : m + 8;
    core_last = core_reset_edge + core_length > m;
    what = $sformatf("both resets, %s, handshake intended at aclk edge k%s%0d of the AXI reset and k%s%0d of the core reset (alignment %s)",
                     access_name(access), axi_offset < 0 ? "-" : "+", axi_offset < 0 ? -axi_offset : axi_offset,
                     core_offset > 0 ? "+" : "-", core_offset < 0 ? -core_offset : core_offset, core_reset_edge[0] ? "A" : "B");
    id = post_case(access, h, 20);
    after_id = post_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 14)), 32'h321, m);
    axi_hold = 1'b1;
    fork
      core_reset_at(core_reset_edge, core_length);
      begin
        wait_cycle(e - 1);
        drive_axi_reset(axi_length, period_ps / 3, 1'b1);
      end
      begin
        wait_cycle(k + 5);
        axi_abort = 1'b1;
        axi_hold = 1'b0;
      end
    join
    wait_request(after_id, 3000);
    wait_run();
    stated = h >= core_reset_edge - 1 ? 2'b10 : 2'b00;
    expect_case_response(id, what, h, h <= k, stated, stated == 2'b00 ? 32'h777 : 32'h0);
    expect_case_response(after_id, {what, ", first access after both"}, stated_after, 1'b1, 2'b00, 32'h0);
    expect_case_registers(what, 20'h40, 20'h40, 4'h1, core_last);
    axi_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 14)), 32'h40);
    restore();
  endtask

  task automatic stated_outcomes();
    watchdog_cycles = cycle + 60000;
    // Core reset, alignment A (even offsets) and B (odd)
    for (int access = 0; access < 3; access++) begin
      for (int offset = -5; offset <= 5; offset++) begin
        core_reset_outcome(offset, access);
      end
    end
    core_reset_outcome(2, 3);
    core_reset_outcome(3, 3);
    core_reset_outcome(2, 4);
    core_reset_outcome(3, 4);
    // AXI reset
    for (int access = 0; access < 3; access++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        axi_reset_outcome(offset, access);
      end
    end
    axi_reset_outcome(-1, 3);
    axi_reset_outcome(0, 4);
    // Both resets, the core reset ending last and then the AXI reset
    both_resets_outcome(2, 0, -2, 40, 4);
    both_resets_outcome(0, 0, -1, 4, 140);
    both_resets_outcome(1, 1, 2, 40, 4);
    both_resets_outcome(2, -1, 1, 4, 140);
  endtask

  // RESETS ACROSS AN AXI TRANSFER
  task automatic test_reset_crossing();
    int        id;
    int        span;
    longint    s;
    bit [19:0] pattern;
    watchdog_cycles = 30000;
    default_setup();
    setup_enable = 4'h1;
    power_up();
    restore();

    // Span of one register write, in clk cycles
    s = first_sample_point(cycle + 4);
    id = post_write(ADDR_DELTA_V, 32'h40, s);
    wait_request(id);
    span = int'(axi_slots[id].response_edge - s) + 4;
    $display("register write takes %0d clk cycles from its first aclk cycle to the response", span - 4);

    for (int kind = 0; kind < 4; kind++) begin
      for (int d = 0; d <= 2 * span + 1; d++) begin
        pattern = 20'h100 + 20'(d);
        axi_write(pipe_address(0, OFFSET_PROFILE), 32'h777);
        s = first_sample_point(cycle + 6);
        if (kind == 0 || kind == 2) begin
          id = post_write(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'(pattern), s);
        end else begin
          id = post_read(pipe_address(0, OFFSET_PROFILE), s);
        end
        wait_cycle(s + d / 2 - 2);
        if (kind < 2) begin
          // Core reset first sampled at edge s+d/2, falling mid-cycle or just before that edge
          drive_core_reset(4, d[0] ? period_ps - 20 : period_ps / 2);
        end else begin
          drive_axi_reset(4, d[0] ? period_ps - 20 : period_ps / 2);
        end
        wait_request(id);
        if (verbose) begin
          $display("crossing kind %0d offset %0d: first aclk cycle %0d, address edge %0d, reset edge %0d, response %0d at %0d%s",
                   kind, d, s, axi_slots[id].address_edge, kind < 2 ? core_k : axi_k, axi_slots[id].response,
                   axi_slots[id].response_edge, axi_slots[id].done ? "" : " (none)");
        end
        if (kind < 2) begin
          if (!axi_slots[id].done) begin
            fail($sformatf("%s accepted at edge %0d, core reset first sampled at edge %0d: never answered; an AXI reset follows",
                           axi_slots[id].write ? "write" : "read", axi_slots[id].address_edge, core_k));
            drive_axi_reset(4, period_ps / 3);
            tick(8);
          end
          wait_run();
          axi_write(ADDR_IRQ_STATUS, 32'h1);
          // Only a write accepted after the sweep stands
          if (kind == 0) begin
            expect_read(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'hF_FFFF,
                        handshake_edge(id) > core_k + 3 ? 32'(pattern) : 32'h40,
                        $sformatf("PROFILE[15] after a write cut by a core reset at offset %0d (%s)", d, access_text(id)));
          end else if (axi_slots[id].done) begin
            check_crossing_read(id, stated_response(id) != 2'b00 ? 32'h0 : (handshake_edge(id) <= core_k - 2 ? 32'h777 : 32'h40),
                                $sformatf("read cut by a core reset at offset %0d", d));
          end
        end else begin
          while (cycle < axi_m + 6) begin
            tick();
          end
          check_axi_cut(id, $sformatf("%s cut by an AXI reset at offset %0d", kind == 2 ? "write" : "read", d));
          if (kind == 2) begin
            if (axi_slots[id].address_done && axi_slots[id].data_done) begin
              mirror_profile[0][15] = pattern;
            end
            expect_read(pipe_address(0, OFFSET_PROFILE + 12'(4 * 15)), 32'hF_FFFF, 32'(mirror_profile[0][15]),
                        $sformatf("PROFILE[15] after a write cut by an AXI reset at offset %0d", d));
          end else if (axi_slots[id].done && axi_slots[id].read_data[19:0] != 20'h777) begin
            fail($sformatf("read answered before an AXI reset at offset %0d returned %08h", d, axi_slots[id].read_data));
          end
        end
      end
    end
    expect_read(ADDR_ID, '1, 32'h4543_5301, "ID after the crossing resets");

    stated_outcomes();
  endtask

  // REGISTERS
  task automatic test_regs();
    bit [31:0] value;
    bit [11:0] unmapped[$];
    int        id;
    watchdog_cycles = 20000;
    default_setup();
    power_up();

    // Reset values
    tick(8);
    if (irq !== 1'b1) begin
      fail("irq low with CORE_RESET set and enabled after power-up");
    end
    expect_read(ADDR_ID, '1, 32'h4543_5301, "ID");
    expect_read(ADDR_CONFIG, '1, 32'(PIPES), "CONFIG");
    expect_read(ADDR_CONTROL, '1, '0, "CONTROL");
    expect_read(ADDR_DELTA_V, '1, 32'h40, "DELTA_V");
    expect_read(ADDR_IRQ_STATUS, '1, 32'h1, "IRQ_STATUS");
    expect_read(ADDR_IRQ_ENABLE, '1, 32'h1, "IRQ_ENABLE");
    expect_read(ADDR_HEAP_PARITY_COUNT, '1, '0, "HEAP_PARITY_COUNT");
    for (int p = 0; p < PIPES; p++) begin
      for (bit [11:0] offset = 0; offset <= 12'h14; offset += 4) begin
        expect_read(pipe_address(p, offset), '1, '0, $sformatf("pipeline %0d register %02h", p, offset));
      end
      for (int k = 0; k < 16; k++) begin
        expect_read(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)), '1, 32'h40, $sformatf("PROFILE[%0d] %0d", k, p));
      end
      expect_read(pipe_address(p, OFFSET_FLOW_SELECT), '1, '0, "FLOW_SELECT");
      expect_read(pipe_address(p, OFFSET_FLOW_RECORD), '1, '0, "FLOW_RECORD");
    end

    // W1C
    axi_write(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after writing 0");
    axi_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after writing 1s");
    tick(8);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_STATUS clear");
    end

    // RW registers
    for (int i = 0; i < 3; i++) begin
      value = i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0 : random_word());
      axi_write(ADDR_DELTA_V, value);
      axi_read(ADDR_DELTA_V, value);
      axi_write(ADDR_IRQ_ENABLE, i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0 : random_word()));
      axi_read(ADDR_IRQ_ENABLE, value);
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 16; k++) begin
          axi_write(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)), i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0 : random_word()));
        end
        axi_write(pipe_address(p, OFFSET_FLOW_SELECT), i == 0 ? 32'hFFFF_FFFF : (i == 1 ? 32'h0 : random_word()));
      end
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 16; k++) begin
          axi_read(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)), value);
        end
        axi_read(pipe_address(p, OFFSET_FLOW_SELECT), value);
      end
    end
    set_control('1);
    axi_read(ADDR_CONTROL, value);
    set_control(4'h5);
    axi_read(ADDR_CONTROL, value);
    for (int p = 0; p < PIPES; p++) begin
      axi_read(pipe_address(p, OFFSET_PIPE_STATUS), value);
    end
    set_control(4'h0);
    axi_read(ADDR_CONTROL, value);
    axi_write(ADDR_DELTA_V, 32'h40);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);

    // Read-only registers ignore writes
    axi_write(ADDR_ID, '1);
    axi_write(ADDR_CONFIG, '1);
    axi_write(ADDR_HEAP_PARITY_COUNT, '1);
    for (int p = 0; p < PIPES; p++) begin
      for (bit [11:0] offset = 0; offset <= 12'h14; offset += 4) begin
        axi_write(pipe_address(p, offset), '1);
      end
      axi_write(pipe_address(p, OFFSET_FLOW_RECORD), '1);
    end
    axi_read(ADDR_ID, value);
    axi_read(ADDR_CONFIG, value);
    axi_read(ADDR_HEAP_PARITY_COUNT, value);
    for (int p = 0; p < PIPES; p++) begin
      for (bit [11:0] offset = 0; offset <= 12'h14; offset += 4) begin
        axi_read(pipe_address(p, offset), value);
      end
    end

    // Unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h118, 12'h13C, 12'h188, 12'h1FC, 12'h2A0, 12'h3F0, 12'h4C4,
                 12'h500, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], '1);
      axi_read(unmapped[i], value);
    end
    axi_read(ADDR_DELTA_V, value);

    // Windows of pipelines that the block does not have
    for (int p = PIPES; p < 4; p++) begin
      for (int word = 0; word < 64; word++) begin
        axi_write(pipe_address(p, 12'(4 * word)), '1);
        axi_read(pipe_address(p, 12'(4 * word)), value);
      end
    end

    // Registers of the pipelines that exist, untouched by those writes
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 16; k++) begin
        axi_read(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)), value);
      end
      axi_read(pipe_address(p, OFFSET_FLOW_SELECT), value);
    end
    axi_read(ADDR_CONTROL, value);

    // Low address bits, write strobes and channel order
    for (int low = 1; low < 4; low++) begin
      axi_read(ADDR_ID + 12'(low), value);
    end
    id = post_write(ADDR_DELTA_V + 12'd3, 32'h1357, 0, 0, 0, 4'h0);
    wait_request(id);
    axi_read(ADDR_DELTA_V, value);
    id = post_write(pipe_address(1, OFFSET_PROFILE), 32'h2468, 0, 4, 0);
    wait_request(id);
    id = post_write(pipe_address(existing_pipe(2), OFFSET_PROFILE), 32'h1111, 0, 0, 4);
    wait_request(id);
    axi_read(pipe_address(1, OFFSET_PROFILE), value);
    axi_read(pipe_address(existing_pipe(2), OFFSET_PROFILE), value);

    // Read and write waiting together
    for (int i = 0; i < 4; i++) begin
      read_beside_write(i);
    end

    // Responses held by the master
    response_backpressure = 1'b1;
    for (int i = 0; i < 8; i++) begin
      axi_write(pipe_address(i % PIPES, OFFSET_PROFILE + 12'(4 * i)), random_word());
      axi_read(pipe_address(i % PIPES, OFFSET_PROFILE + 12'(4 * i)), value);
    end
    response_backpressure = 1'b0;
    axi_write(ADDR_DELTA_V, 32'h40);

    // Flow records
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 16; k++) begin
        axi_write(pipe_address(p, OFFSET_PROFILE + 12'(4 * k)), 32'h40 + 32'(k));
      end
    end
    set_control(ALL_PIPES);
    for (int p = 0; p < PIPES; p++) begin
      send(p, 10'd1, 1'b1, 4'd3);
      send(p, 10'd2, 1'b1, 4'd5);
      send(p, 10'd3, 1'b1, 4'd7);
      send(p, 10'd1023, 1'b1, 4'd15);
      strobes(p, STROBE_PERIODIC, 4);
    end
    tick(100);
    for (int p = 0; p < PIPES; p++) begin
      send(p, 10'd2, 1'b0, 4'd6);
      send(p, 10'd512, 1'b1, 4'd1);
    end
    quiesce();
    for (int p = 0; p < PIPES; p++) begin
      check_record(p, 10'd0);
      check_record(p, 10'd1);
      check_record(p, 10'd2);
      check_record(p, 10'd3);
      check_record(p, 10'd512);
      check_record(p, 10'd1023);
      axi_read(pipe_address(p, OFFSET_FLOW_SELECT), value);
    end
    check_counters();
  endtask

  task automatic read_beside_write(int i);
    int write_id;
    int read_id;
    int p;
    bit [31:0] old_value;
    bit [31:0] after;
    p = existing_pipe(3);
    old_value = 32'(mirror_profile[p][i]);
    after = 32'h3000 + 32'(i);
    write_id = post_write(pipe_address(p, OFFSET_PROFILE + 12'(4 * i)), after, first_sample_point(cycle + 4), i % 2, i / 2);
    read_id = post_read(pipe_address(p, OFFSET_PROFILE + 12'(4 * i)), first_sample_point(cycle + 4));
    axi_slots[read_id].unchecked = 1'b1;
    wait_request(write_id);
    wait_request(read_id);
    if (axi_slots[read_id].read_data != old_value && axi_slots[read_id].read_data != after) begin
      fail($sformatf("read beside a write returned %08h, expected %08h or %08h", axi_slots[read_id].read_data, old_value, after));
    end
  endtask

  // PARITY, EMPTY STROBES AND OVERRUNS
  task automatic check_irq_pin(bit expected, string what);
    tick(8);
    if (irq !== expected) begin
      fail($sformatf("%s: irq %0b, expected %0b", what, irq, expected));
    end
  endtask

  // Parity drops, overruns, empty strobes and a disabled pipeline each have a
  // pipeline. With fewer than four pipelines the roles run in passes, each after
  // a core reset, and parity drops and overruns share the first pass for the
  // interrupt checks.
  function automatic int role_pipe(int role, int first);
    return role >= first && role < first + PIPES ? role - first : -1;
  endfunction

  task automatic test_parity_empty();
    watchdog_cycles = 20000;
    default_setup();
    power_up();
    for (int first = 0; first < 4; first += PIPES) begin
      parity_empty_pass(first);
    end
  endtask

  task automatic parity_empty_pass(int first);
    bit [31:0] value;
    bit [31:0] overruns_before;
    bit [31:0] overruns_between;
    bit [15:0] data;
    int        parity;
    int        overrun;
    int        empty;
    int        disabled;
    parity = role_pipe(0, first);
    overrun = role_pipe(1, first);
    empty = role_pipe(2, first);
    disabled = role_pipe(3, first);
    setup_enable = disabled < 0 ? ALL_PIPES : ALL_PIPES & ~(32'b1 << disabled);
    if (first == 0) begin
      restore();
    end else begin
      core_reset_and_restore();
    end
    axi_write(ADDR_IRQ_ENABLE, 32'h6);
    check_irq_pin(1'b0, "no cause set");

    // Bad parity, every bit once and then at random
    if (parity >= 0) begin
      for (int b = 0; b < 16; b++) begin
        data = message(10'(b), 1'b1, 4'd1);
        data[b] ^= 1'b1;
        send_raw(parity, data);
        send(parity, 10'(100 + b), 1'b1, 4'd2);
      end
      traffic(parity, 1'b1, 1, 64, 32, 0, 3, 20);
      strobes(parity, STROBE_PERIODIC, 4);
    end

    // Strobes with no flow, then with stale flows only
    if (empty >= 0) begin
      strobes(empty, STROBE_PERIODIC, 4);
      tick(200);
      for (int f = 0; f < 6; f++) begin
        send(empty, 10'(f), 1'b1, 4'd0);
      end
      for (int f = 0; f < 6; f++) begin
        send(empty, 10'(f), 1'b0, 4'd0);
      end
    end

    // Strobes 1, 2 and 3 cycles apart
    if (overrun >= 0) begin
      for (int f = 0; f < 8; f++) begin
        send(overrun, 10'(f), 1'b1, 4'd0);
      end
      strobes(overrun, STROBE_RANDOM, 1, 3);
    end

    // Disabled pipeline ignores strobes and status messages
    if (disabled >= 0) begin
      strobes(disabled, STROBE_PERIODIC, 2);
      for (int f = 0; f < 4; f++) begin
        send(disabled, 10'(f), 1'b1, 4'd0);
      end
    end
    tick(600);
    if (disabled >= 0 && (model[disabled].credits != 0 || model[disabled].empty_strobes != 0
                          || model[disabled].overruns != 0)) begin
      fail("disabled pipeline counted strobes");
    end
    check_irq_pin(parity >= 0 || overrun >= 0, "parity drops and overruns");

    // Overruns go on every 2 cycles while the bit is cleared, so it is set again
    if (overrun >= 0) begin
      strobes(overrun, STROBE_PERIODIC, 1);
      tick(8);
      overruns_before = model[overrun].overruns;
      axi_write(ADDR_IRQ_STATUS, 32'h4);
      overruns_between = model[overrun].overruns;
      axi_read(ADDR_IRQ_STATUS, value);
      if (!value[2]) begin
        fail($sformatf("IRQ_STATUS %08h: STROBE_OVERRUN cleared while overruns went on (%0d before the write, %0d at its response, %0d now)",
                       value, overruns_before, overruns_between, model[overrun].overruns));
      end
      strobes(overrun, STROBE_OFF);
      traffic_on[parity] = 1'b0;
      wait_messages(parity);
      tick(20);
      axi_read(ADDR_IRQ_STATUS, value);
      if (value[2:0] != 3'b110) begin
        fail($sformatf("IRQ_STATUS %08h, expected bits 1 and 2", value));
      end
      axi_write(ADDR_IRQ_STATUS, 32'h2);
      expect_read(ADDR_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after clearing STATUS_PARITY");
      check_irq_pin(1'b1, "STROBE_OVERRUN still set");
      axi_write(ADDR_IRQ_ENABLE, 32'h2);
      check_irq_pin(1'b0, "STROBE_OVERRUN masked");
      axi_write(ADDR_IRQ_ENABLE, 32'h4);
      check_irq_pin(1'b1, "STROBE_OVERRUN enabled");
      axi_write(ADDR_IRQ_STATUS, 32'h4);
      check_irq_pin(1'b0, "IRQ_STATUS clear");
    end

    // Disabled pipeline enabled under held status valid and strobes
    set_control(ALL_PIPES);
    tick(200);
    quiesce();
    check_counters();
    if (parity >= 0) begin
      for (int f = 0; f < 4; f++) begin
        check_record(parity, 10'(f));
        check_record(parity, 10'(100 + f));
      end
    end
  endtask

  // MEETINGS AND INTERRUPT TIMING
  logic   irq_trace[longint];           // irq in the aclk cycle from each odd edge
  longint event_cycles[$];              // interrupt events of the traced pipeline and cause

  task automatic trace_to(int p, int cause, longint target);
    while (cycle < target) begin
      tick();
      if (cycle[0]) begin
        irq_trace[cycle] = irq;
      end
      // The model stepped cycle-1 last
      if ((cause == 1 && model[p].parity_event) || (cause == 2 && model[p].overrun_event)) begin
        event_cycles.push_back(cycle - 1);
      end
    end
  endtask

  // A cause bit: set at the edge that ends its event, cleared at the edge of a W1C write unless an event sets it there
  function automatic bit cause_bit(longint edge_number, bit earlier, longint set_edge, longint clear_edge);
    if (set_edge <= edge_number && set_edge >= clear_edge) begin
      return 1'b1;
    end
    if (clear_edge <= edge_number) begin
      return 1'b0;
    end
    return set_edge <= edge_number ? 1'b1 : earlier;
  endfunction

  // irq at each aclk edge s follows the enabled bit as it stood after edge s-lag: 1 for a core
  // cause, 2 for CORE_RESET, whose edges are aclk edges
  function automatic void expect_irq(longint from, longint to, int lag, bit earlier, longint set_edge,
                                     longint clear_edge, string what);
    bit want;
    for (longint s = first_sample_point(from); s <= to; s += 2) begin
      want = cause_bit(s - lag, earlier, set_edge, clear_edge);
      if (!irq_trace.exists(s) || irq_trace[s] !== want) begin
        fail($sformatf("%s: irq %0b in the aclk cycle from edge %0d, expected %0b (bit set at edge %0d, W1C at edge %0d)",
                       what, irq_trace.exists(s) ? irq_trace[s] : 1'bx, s, want, set_edge, clear_edge));
        return;
      end
    end
  endfunction

  // A parity drop comes in an apply cycle, an overrun in any cycle between slots
  function automatic bit event_fits(int cause, longint n);
    return cause == 1 ? phase_of(n) == 1 : phase_of(n) % 2 == 1;
  endfunction

  function automatic void schedule_event(int p, int cause, longint n);
    if (cause == 1) begin
      send_raw(p, message(10'd7, 1'b1, 4'd0) ^ 16'h8000, n - 1);
    end else begin
      strobe_sampled_at(p, n - 1);
      strobe_sampled_at(p, n);
    end
  endfunction

  function automatic string cause_name(int cause);
    return cause == 0 ? "CORE_RESET" : (cause == 1 ? "STATUS_PARITY" : "STROBE_OVERRUN");
  endfunction

  task automatic core_irq_delay(int p, int cause);
    bit [31:0] mask;
    longint    n;
    longint    start;
    mask = 32'b1 << cause;
    axi_write(ADDR_IRQ_ENABLE, mask);
    axi_write(ADDR_IRQ_STATUS, mask);
    n = cycle + 6;
    while (!event_fits(cause, n)) begin
      n++;
    end
    schedule_event(p, cause, n);
    event_cycles.delete();
    start = cycle;
    trace_to(p, cause, n + 12);
    if (event_cycles.size() != 1 || event_cycles[0] != n) begin
      fail($sformatf("%s irq delay: event in cycles %p, intended %0d", cause_name(cause), event_cycles, n));
    end else begin
      expect_irq(start + 1, n + 12, 1, 1'b0, n + 1, NEVER, $sformatf("%s irq delay", cause_name(cause)));
    end
  endtask

  // A W1C write of one core cause meets an event of it `offset` cycles after the write's handshake
  // edge h. The core clears at edge h+2, so offset 1 puts the event on the clearing edge.
  task automatic meet_core(int p, int cause, int offset, bit set_before);
    bit [31:0] mask;
    longint    s;
    longint    h;
    longint    n;
    longint    start;
    int        id;
    string     what;
    string     state;
    mask = 32'b1 << cause;
    state = set_before ? "set" : "clear";
    what = $sformatf("%s W1C, event %0d cycles after the handshake, bit %s before", cause_name(cause), offset, state);
    axi_write(ADDR_IRQ_ENABLE, mask);
    axi_write(ADDR_IRQ_STATUS, mask);
    if (set_before) begin
      n = cycle + 4;
      while (!event_fits(cause, n)) begin
        n++;
      end
      schedule_event(p, cause, n);
      wait_cycle(n + 4);
    end
    expect_read(ADDR_IRQ_STATUS, mask, set_before ? mask : '0, {what, ": IRQ_STATUS before the write"});

    s = first_sample_point(cycle + 8);
    for (int attempt = 0; attempt < 4 && !event_fits(cause, s + 2 + offset); attempt++) begin
      s += 2;
    end
    if (!event_fits(cause, s + 2 + offset)) begin
      fail($sformatf("%s: no event cycle at this offset in this frame alignment", what));
      return;
    end
    h = s + 2;
    n = h + offset;
    id = post_write(ADDR_IRQ_STATUS, mask, s);
    schedule_event(p, cause, n);
    event_cycles.delete();
    start = cycle;
    trace_to(p, cause, h + 14);
    wait_request(id);
    if (axi_slots[id].address_edge != h || axi_slots[id].data_edge != h || event_cycles.size() != 1 || event_cycles[0] != n) begin
      fail($sformatf("%s: handshake at edge %0d and events in cycles %p, intended %0d and %0d", what,
                     axi_slots[id].address_edge, event_cycles, h, n));
      return;
    end
    expect_irq(start + 1, h + 14, 1, set_before, n + 1, h + 2, what);
    expect_read(ADDR_IRQ_STATUS, mask, offset != 0 ? mask : '0, {what, ": IRQ_STATUS after the write"});
  endtask

  // A core reset first sampled at edge k
  task automatic core_reset_at(longint k, int low_cycles);
    wait_cycle(k - 2);
    drive_core_reset(low_cycles, period_ps / 2);
  endtask

  task automatic resume_after_reset(longint k, string what);
    if (core_k != k) begin
      fail($sformatf("%s: core reset sampled first at edge %0d, intended %0d", what, core_k, k));
    end
    wait_run();
    set_control(setup_enable);
  endtask

  // CORE_RESET is set at the first aclk edge after cycle k+2, and irq follows one aclk cycle later
  task automatic core_reset_irq_delay(int p, bit odd_edge);
    longint k;
    longint set_edge;
    longint start;
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    axi_write(ADDR_IRQ_STATUS, 32'h1);
    k = cycle + 8;
    if (k[0] != odd_edge) begin
      k++;
    end
    set_edge = first_sample_point(k + 3);
    start = cycle;
    fork
      core_reset_at(k, 5);
      trace_to(p, 0, k + 16);
    join
    expect_irq(start + 1, k + 16, 2, 1'b0, set_edge, NEVER, $sformatf("CORE_RESET irq delay, reset sampled first at edge %0d", k));
    resume_after_reset(k, "CORE_RESET irq delay");
  endtask

  // A W1C write of CORE_RESET acts at aclk edge w = h+4. The core reset is timed so that the first
  // aclk cycle with the core in reset ends at w (offset 0) or at w+2 (offset 2). Offset 0 puts the
  // handshake at edge k-1 of alignment B, so the write is answered SLVERR and has no effect.
  task automatic meet_core_reset(int p, int offset);
    longint   s;
    longint   h;
    longint   w;
    longint   k;
    longint   start;
    int       id;
    string    what;
    bit [1:0] stated;
    what = $sformatf("CORE_RESET W1C, first reset cycle seen %0d clk cycles after the write acts", offset);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS before the write"});
    s = first_sample_point(cycle + 8);
    h = s + 2;
    w = h + 4;
    k = w - 3 + offset;
    id = post_write(ADDR_IRQ_STATUS, 32'h1, s);
    start = cycle;
    fork
      core_reset_at(k, 8);
      trace_to(p, 0, w + 14);
    join
    wait_request(id);
    stated = offset == 0 ? 2'b10 : 2'b00;
    if (axi_slots[id].address_edge != h || !axi_slots[id].done || axi_slots[id].response != stated) begin
      fail($sformatf("%s: handshake at edge %0d, %s, intended edge %0d (k%0d) and %s", what, axi_slots[id].address_edge,
                     axi_slots[id].done ? response_name(axi_slots[id].response) : "no response", h, h - k,
                     response_name(stated)));
    end else begin
      expect_irq(start + 1, w + 14, 2, 1'b1, w + offset, stated == 2'b00 ? w : NEVER, what);
    end
    resume_after_reset(k, what);
    expect_read(ADDR_IRQ_STATUS, 32'h1, 32'h1, {what, ": IRQ_STATUS after the reset"});
  endtask

  // A FLOW_SELECT read under full-rate messages waits for a frame without one. The messages go to
  // flows 0, 4, 8 and so on, in the same flow-table macro as flow 2, whose word they share with flow 0.
  task automatic select_under_messages(int p);
    bit [31:0] value;
    longint    start;
    longint    accepted;
    longint    deadline;
    send(p, 10'd2, 1'b1, 4'd5);
    wait_messages(p);
    traffic(p, 1'b1, 4, 256, 64, 0, 7);
    strobes(p, STROBE_PERIODIC, 4);
    tick(64);
    axi_write(pipe_address(p, OFFSET_FLOW_SELECT), 32'd2);
    start = cycle;
    accepted = messages_seen;
    while (cycle < start + 400) begin
      axi_read(pipe_address(p, OFFSET_FLOW_RECORD), value);
      if (value[31]) begin
        fail($sformatf("pipeline %0d: FLOW_RECORD done %0d cycles after FLOW_SELECT, under a message in every frame", p, cycle - start));
        break;
      end
    end
    if (messages_seen - accepted < (cycle - start) / 4 - 1) begin
      fail($sformatf("pipeline %0d: %0d messages in %0d cycles, so the read met a gap", p, messages_seen - accepted, cycle - start));
    end

    traffic_on[p] = 1'b0;
    wait_messages(p);
    deadline = cycle + 200;
    do begin
      axi_read(pipe_address(p, OFFSET_FLOW_RECORD), value);
    end while (!value[31] && cycle < deadline);
    if (!value[31]) begin
      fail($sformatf("pipeline %0d: FLOW_RECORD of flow 2 not done after the messages stopped", p));
    end else if (value[25:0] != model[p].record(10'd2)) begin
      fail($sformatf("pipeline %0d: FLOW_RECORD of flow 2 is %07h after the messages stopped, expected %07h", p, value[25:0],
                     model[p].record(10'd2)));
    end
    strobes(p, STROBE_OFF);
  endtask

  // Frames start at odd edges after power-up, so core events end on aclk edges and can meet a
  // W1C write. The first core reset moves them to even edges for the cases one cycle away.
  task automatic test_meetings();
    watchdog_cycles = 20000;
    default_setup();
    power_up();
    restore();

    core_irq_delay(0, 1);
    core_irq_delay(0, 2);
    meet_core(0, 1, 1, 1'b1);
    meet_core(0, 2, 1, 1'b1);
    meet_core(0, 2, 1, 1'b0);

    core_reset_irq_delay(0, 1'b1);
    core_irq_delay(0, 1);
    core_irq_delay(0, 2);
    meet_core(0, 1, 0, 1'b0);
    meet_core(0, 1, 2, 1'b0);
    meet_core(0, 2, 0, 1'b1);
    meet_core(0, 2, 2, 1'b1);

    meet_core_reset(0, 2);
    meet_core_reset(0, 0);
    axi_write(ADDR_IRQ_STATUS, 32'h7);

    select_under_messages(1);
    quiesce();
    check_counters();
    admission_cases();
  endtask

  // ADMISSION REGISTERS
  // Each case loads the admission register or the E admission register of pipeline p where the
  // slot that would empty it does not come, after a core reset of its own.
  task automatic admission_setup(int p, int delta_v, int increment_0, int increment_1);
    default_setup();
    setup_delta_v = 16'(delta_v);
    setup_profiles[p][0] = 20'(increment_0);
    setup_profiles[p][1] = 20'(increment_1);
  endtask

  // A core reset released at an even edge, so that apply cycles start at aclk edges and a CONTROL
  // write can act at the first edge of one
  task automatic reset_to_control_frame();
    longint k;
    for (int p = 0; p < PIPES; p++) begin
      traffic_on[p] = 1'b0;
      strobe_mode[p] = STROBE_OFF;
      strobe_at[p].delete();
      message_queue[p].delete();
    end
    k = cycle + 8;
    core_reset_at(k, k[0] ? 5 : 6);
    wait_run();
    restore();
    if (phase_of(first_sample_point(cycle)) != 1 && phase_of(first_sample_point(cycle)) != 3) begin
      fail("admission cases: apply cycles do not start at aclk edges after the core reset");
    end
  endtask

  // Strobes sampled every 4 cycles from the given edge on
  function automatic void strobes_from(int p, longint edge_number);
    strobes(p, STROBE_PERIODIC, 4, 4, int'(edge_number - 1 - cycle));
  endfunction

  // The given number of strobes, 4 cycles apart, and the cycles that their credits take
  task automatic serve(int p, int count);
    longint first;
    first = cycle + 8;
    for (int i = 0; i < count; i++) begin
      strobe_sampled_at(p, first + 4 * i);
    end
    wait_cycle(first + 4 * count + 8);
  endtask

  // The flows are turned on at V + 131,072 with profile 0 behind the busy flows (512, 516 and so
  // on, profile 1), served once and turned off, so each is parked as it reaches E's root. The
  // busy flows keep F grantable, so V does not jump.
  task automatic park_flows(int p, int flows[$], int busy);
    longint deadline;
    bit     parked;
    foreach (flows[i]) begin
      send(p, 10'(flows[i]), 1'b1, 4'd0);
    end
    for (int i = 0; i < busy; i++) begin
      send(p, 10'(512 + 4 * i), 1'b1, 4'd1);
    end
    wait_messages(p);
    serve(p, flows.size());
    foreach (flows[i]) begin
      send(p, 10'(flows[i]), 1'b0, 4'd0);
    end
    wait_messages(p);
    deadline = cycle + 8 * flows.size() + 64;
    do begin
      tick();
      parked = 1'b1;
      foreach (flows[i]) begin
        parked &= model[p].parked[flows[i]];
      end
    end while (!parked && cycle < deadline);
    if (!parked) begin
      fail($sformatf("pipeline %0d: the flows to be parked are not all parked", p));
    end
  endtask

  // A CONTROL write with its handshake at edge h
  function automatic int control_at(longint h, bit [31:0] value);
    return post_write(ADDR_CONTROL, value, h - 2);
  endfunction

  function automatic void expect_handshake(int id, longint h, string what);
    if (!axi_slots[id].done || handshake_edge(id) != h) begin
      fail($sformatf("%s: CONTROL write with its handshake at edge %0d, intended %0d", what, handshake_edge(id), h));
    end
  endfunction

  task automatic expect_served(int p, int flows[$], int limit, string what);
    foreach (flows[i]) begin
      wait_credits(p, flows[i], credits_of[p][flows[i]] + 1, limit, what);
    end
  endtask

  // A (3) and C (11) are parked at 65,536 and 131,072 and V is taken past A's saved tag. A's turn-on
  // is applied in cycle a, and its late admission loads the admission register at the end of
  // a+1. The pipeline is disabled from edge a+2 to edge a+16, so slot a+3 does not come, and B
  // (600) is applied in cycle a+16 while A's key still waits.
  task automatic disable_admission(int p);
    longint a;
    int     off_id;
    int     on_id;
    string  what;
    what = $sformatf("pipeline %0d: admission register across a disable", p);
    admission_setup(p, 8192, 65536, 131072);
    reset_to_control_frame();
    send(p, 10'd3, 1'b1, 4'd0);
    send(p, 10'd11, 1'b1, 4'd1);
    for (int i = 0; i < 12; i++) begin
      send(p, 10'(512 + 4 * i), 1'b1, 4'd1);
    end
    wait_messages(p);
    serve(p, 2);
    send(p, 10'd3, 1'b0, 4'd0);
    send(p, 10'd11, 1'b0, 4'd1);
    wait_messages(p);
    tick(32);
    if (!model[p].parked[3] || !model[p].parked[11]) begin
      fail($sformatf("%s: flows 3 and 11 not parked", what));
    end
    serve(p, 10);
    if (model[p].vtime != 20'd98304 || !model[p].window_open) begin
      fail($sformatf("%s: V %0d with the park window %s, expected 98,304 and open", what, model[p].vtime,
                     model[p].window_open ? "open" : "closed"));
    end

    a = next_phase(cycle + 16, 1);
    send(p, 10'd3, 1'b1, 4'd0, a - 3);
    send(p, 10'd600, 1'b1, 4'd1, a + 1);
    off_id = control_at(a, mirror_control & ~(32'b1 << p));
    on_id = control_at(a + 14, mirror_control);
    accept_edges[p].delete();
    port_log = 1'b1;
    strobes_from(p, a + 20);
    wait_cycle(a + 17);
    if (!model[p].status_full || !model[p].admission_full || model[p].admission_key[9:0] != 10'd3) begin
      fail($sformatf("%s: in cycle %0d the model did not hold flow 600's message behind flow 3's key", what, a + 16));
    end
    expect_served(p, '{3, 600}, 200, what);
    strobes(p, STROBE_OFF);
    port_log = 1'b0;
    expect_handshake(off_id, a, what);
    expect_handshake(on_id, a + 14, what);
    if (accept_edges[p].size() != 2 || accept_edges[p][0] != a - 2 || accept_edges[p][1] != a + 2) begin
      fail($sformatf("%s: messages accepted at edges %p, intended %0d and %0d", what, accept_edges[p], a - 2, a + 2));
    end
    quiesce();
    check_counters();
  endtask

  // Flows 3, 11, 19 and 27 are parked at 131,072. A (3) is turned on in cycle a and its late
  // admission loads the E admission register at the end of a+1. The pipeline is disabled from edge
  // a+2 to edge a+16, and B (11) is applied in cycle a+16 under a strobe, so the slot that ends
  // with B's late admission grants.
  task automatic disable_e_admission(int p);
    longint    a;
    int        off_id;
    int        on_id;
    bit [31:0] granted;
    string     what;
    what = $sformatf("pipeline %0d: E admission register across a disable", p);
    admission_setup(p, 1, 131072, 131072);
    reset_to_control_frame();
    park_flows(p, '{3, 11, 19, 27}, 12);

    a = next_phase(cycle + 16, 1);
    send(p, 10'd3, 1'b1, 4'd0, a - 3);
    send(p, 10'd11, 1'b1, 4'd0, a + 1);
    off_id = control_at(a, mirror_control & ~(32'b1 << p));
    on_id = control_at(a + 14, mirror_control);
    strobe_sampled_at(p, a + 16);
    accept_edges[p].delete();
    port_log = 1'b1;
    strobes_from(p, a + 20);
    wait_cycle(a + 17);
    granted = model[p].credits;
    tick();
    if (model[p].elig_admission.size() != 2 || model[p].elig_admission[0][9:0] != 10'd3
        || model[p].elig_admission[1][9:0] != 10'd11 || model[p].credits != granted + 1) begin
      fail($sformatf("%s: after the granting slot %0d the model did not hold the keys of flows 3 and 11", what, a + 17));
    end
    expect_served(p, '{3, 11}, 400, what);
    strobes(p, STROBE_OFF);
    port_log = 1'b0;
    expect_handshake(off_id, a, what);
    expect_handshake(on_id, a + 14, what);
    if (accept_edges[p].size() != 2 || accept_edges[p][0] != a - 2 || accept_edges[p][1] != a + 2) begin
      fail($sformatf("%s: messages accepted at edges %p, intended %0d and %0d", what, accept_edges[p], a - 2, a + 2));
    end
    quiesce();
    check_counters();
  endtask

  // Six flows parked at 131,072, forty busy flows, strobes 2 or 3 cycles apart, and four parked
  // flows turned on back to back
  task automatic fast_strobes(int p);
    int        flows[$];
    bit [31:0] overruns;
    int        late;
    string     what;
    admission_setup(p, 1, 131072, 131072);
    flows = '{3, 11, 19, 27, 35, 43};
    for (int gap = 2; gap <= 3; gap++) begin
      what = $sformatf("pipeline %0d: strobes %0d cycles apart", p, gap);
      core_reset_and_restore();
      park_flows(p, flows, 40);
      overruns = model[p].overruns;
      late = model[p].late_admissions;
      strobes(p, STROBE_PERIODIC, gap, gap, 1);
      tick(16);
      for (int i = 0; i < 4; i++) begin
        send(p, 10'(flows[i]), 1'b1, 4'd0);
      end
      wait_messages(p);
      tick(16);
      strobes(p, STROBE_OFF);
      tick(8);
      if (model[p].overruns == overruns || model[p].late_admissions != late + 4) begin
        fail($sformatf("%s: %0d strobes dropped and %0d late admissions, expected some and 4", what,
                       model[p].overruns - overruns, model[p].late_admissions - late));
      end
      expect_read(ADDR_IRQ_STATUS, 32'h4, 32'h4, {what, ": STROBE_OVERRUN"});
      axi_write(ADDR_IRQ_STATUS, 32'h4);
      strobes(p, STROBE_PERIODIC, 4);
      expect_served(p, flows[0:3], 600, what);
      strobes(p, STROBE_OFF);
      quiesce();
      check_counters();
    end
  endtask

  // Twenty-four flows parked at 131,072 are turned on back to back under strobes every 4 cycles,
  // taken in the φ=0 slots and then in the φ=2 slots. A message must be accepted every 4 cycles.
  task automatic parked_stream(int p);
    int     flows[$];
    longint first;
    real    interval;
    string  what;
    admission_setup(p, 1, 131072, 131072);
    for (int i = 0; i < 24; i++) begin
      flows.push_back(3 + 8 * i);
    end
    for (int slot_phase = 0; slot_phase <= 2; slot_phase += 2) begin
      what = $sformatf("pipeline %0d: parked turn-ons with strobes taken in the phase %0d slots", p, slot_phase);
      core_reset_and_restore();
      park_flows(p, flows, 40);
      first = cycle + 8;
      while (phase_of(first) != (slot_phase + 3) % 4) begin
        first++;
      end
      strobes_from(p, first);
      tick(16);
      accept_edges[p].delete();
      credit_cycles[p].delete();
      port_log = 1'b1;
      foreach (flows[i]) begin
        send(p, 10'(flows[i]), 1'b1, 4'd0);
      end
      wait_messages(p);
      port_log = 1'b0;
      interval = accept_edges[p].size() > 1 ? real'(accept_edges[p][$] - accept_edges[p][0]) / real'(accept_edges[p].size() - 1) : 0.0;
      $display("%s: %0d messages, %.3f cycles each", what, accept_edges[p].size(), interval);
      if (accept_edges[p].size() != flows.size() || interval > 4.0) begin
        fail($sformatf("%s: %0d messages accepted, %.3f cycles apart, expected %0d every 4 cycles", what,
                       accept_edges[p].size(), interval, flows.size()));
      end
      for (int i = 0; i < credit_cycles[p].size(); i++) begin
        if (phase_of(credit_cycles[p][i] - 2) != slot_phase) begin
          fail($sformatf("%s: credit in cycle %0d, from a phase %0d slot", what, credit_cycles[p][i],
                         phase_of(credit_cycles[p][i] - 2)));
          break;
        end
      end
      expect_served(p, flows, 600, what);
      strobes(p, STROBE_OFF);
      quiesce();
      check_counters();
    end
  endtask

  // Every pipeline in turn
  task automatic admission_cases();
    watchdog_cycles = cycle + 8000 * PIPES;
    for (int p = 0; p < PIPES; p++) begin
      disable_admission(p);
      disable_e_admission(p);
      fast_strobes(p);
      parked_stream(p);
    end
  endtask

  // One case alone, on every pipeline in turn
  task automatic test_admission(string name);
    watchdog_cycles = 2000 + 4000 * PIPES;
    power_up();
    for (int p = 0; p < PIPES; p++) begin
      admission_case(name, p);
    end
  endtask

  task automatic admission_case(string name, int p);
    case (name)
      "disable_admission":   disable_admission(p);
      "disable_e_admission": disable_e_admission(p);
      "fast_strobes":        fast_strobes(p);
      default:               parked_stream(p);
    endcase
  endtask

  // MODEL SELF-CHECK
  task automatic model_case(ecs_model m, longint cycles, longint strobe_edges_in[$], longint accept_cycles[$],
                            bit [15:0] accept_data[$]);
    int message_index;
    bit strobe;
    bit accept;
    message_index = 0;
    for (longint n = 0; n < cycles; n++) begin
      strobe = 1'b0;
      foreach (strobe_edges_in[i]) begin
        if (strobe_edges_in[i] == n) begin
          strobe = 1'b1;
        end
      end
      accept = message_index < accept_cycles.size() && accept_cycles[message_index] == n;
      m.step(n, int'(n % 4), 1'b1, strobe, accept, accept ? accept_data[message_index] : 16'h0);
      if (accept) begin
        message_index++;
      end
    end
  endtask

  function automatic void model_expect(ecs_model m, int flows[$], string what);
    string text;
    bit    match;
    match = m.credits_due.size() == flows.size();
    text = "";
    foreach (m.credits_due[i]) begin
      text = {text, $sformatf(" %0d@%0d", m.credits_due[i].flow, m.credits_due[i].cycle)};
      if (i < flows.size() && m.credits_due[i].flow != flows[i]) begin
        match = 1'b0;
      end
    end
    if (!match) begin
      fail($sformatf("model %s: credits%s, expected %p", what, text, flows));
    end
  endfunction

  task automatic test_model_check();
    ecs_model m;
    key_t     key;
    bit       found;
    bit       late;
    longint   grant_edges[$];
    longint   no_cycles[$];
    bit [15:0] no_data[$];

    // Pipeline count of the block
    power_up();

    // Admission, grant, move, sequence and latency
    m = new();
    model_case(m, 20, '{6, 11}, '{2}, '{message(10'd5, 1'b1, 4'd0)});
    model_expect(m, '{5, 5}, "admission");
    if (m.credits_due.size() == 2 && (m.credits_due[0].cycle != 10 || m.credits_due[0].sequence_number != 0
        || m.credits_due[1].cycle != 14 || m.credits_due[1].sequence_number != 1 || m.vtime != 20'd128)) begin
      fail("model admission: credit cycles 10 and 14, sequences 0 and 1, V 128 expected");
    end

    // Flows 3 and 7 with S 100 and F 164 and 104
    m = new();
    m.delta_v = 16'd10;
    m.profile_inc[1] = 20'd100;
    m.profile_inc[2] = 20'd64;
    m.profile_inc[3] = 20'd4;
    model_case(m, 40, '{21, 25, 29, 33}, '{2, 6, 10, 14},
               '{message(10'd3, 1'b1, 4'd1), message(10'd7, 1'b1, 4'd1), message(10'd3, 1'b1, 4'd2), message(10'd7, 1'b1, 4'd3)});
    model_expect(m, '{3, 7, 3, 7}, "eligible pair");
    if (m.deviations != 1) begin
      fail($sformatf("model eligible pair: %0d deviations, expected 1", m.deviations));
    end

    // Two stale keys below a held key
    m = new();
    m.profile_inc[13] = 20'd5;
    m.profile_inc[14] = 20'd6;
    m.profile_inc[7] = 20'd10;
    m.profile_inc[8] = 20'd11;
    m.profile_inc[9] = 20'd12;
    m.profile_inc[10] = 20'd30;
    m.delta_v = 16'd1;
    model_case(m, 60, '{39, 43, 47, 51}, '{2, 6, 10, 14, 18, 22, 26, 30, 38, 42},
               '{message(10'd26, 1'b1, 4'd13), message(10'd27, 1'b1, 4'd14), message(10'd20, 1'b1, 4'd7),
                 message(10'd21, 1'b1, 4'd8), message(10'd22, 1'b1, 4'd9), message(10'd23, 1'b1, 4'd10),
                 message(10'd20, 1'b0, 4'd7), message(10'd21, 1'b0, 4'd8), message(10'd26, 1'b0, 4'd13),
                 message(10'd27, 1'b0, 4'd14)});
    model_expect(m, '{26, 27, 22, 23}, "stale pair");
    if (m.empty_strobes != 0) begin
      fail($sformatf("model stale pair: %0d empty strobes, expected 0", m.empty_strobes));
    end

    // Held key discarded while the root is stale, so l is granted. 63 (8) is held, 64 (5) is
    // granted from r at slot 30 and 65 (6) discarded at 32, so 66 (7) is a stale r and 67 (9) l
    // when 63 turns off before slot 34.
    m = new();
    for (int k = 1; k <= 5; k++) begin
      m.profile_inc[k] = 20'(4 + k);
    end
    model_case(m, 40, '{29, 33}, '{2, 6, 10, 14, 18, 22, 26, 30},
               '{message(10'd63, 1'b1, 4'd4), message(10'd64, 1'b1, 4'd1), message(10'd65, 1'b1, 4'd2),
                 message(10'd66, 1'b1, 4'd3), message(10'd67, 1'b1, 4'd5), message(10'd66, 1'b0, 4'd3),
                 message(10'd65, 1'b0, 4'd2), message(10'd63, 1'b0, 4'd4)});
    model_expect(m, '{64, 67}, "held key discarded");
    if (m.empty_strobes != 0 || m.queued[63] || m.queued[65]) begin
      fail($sformatf("model held key discarded: %0d empty strobes, flows 63 and 65 queued %0b and %0b, expected 0, 0 and 0",
                     m.empty_strobes, m.queued[63], m.queued[65]));
    end

    // Turn-on applied before and after the discard of a stale entry
    for (int pass = 0; pass < 2; pass++) begin
      late = pass[0];
      m = new();
      m.profile_inc[4] = 20'd10;
      m.profile_inc[5] = 20'd11;
      model_case(m, 40, '{23}, '{2, 6, 10, 14, 18, late ? 26 : 22},
                 '{message(10'd1, 1'b1, 4'd4), message(10'd2, 1'b1, 4'd4), message(10'd4, 1'b1, 4'd4),
                   message(10'd3, 1'b1, 4'd5), message(10'd3, 1'b0, 4'd5), message(10'd3, 1'b1, 4'd5)});
      key = late ? {20'd75, 10'd3} : {20'd11, 10'd3};
      found = m.hold_full && m.hold_key[29:0] == key[29:0];
      foreach (m.finish_heap[i]) begin
        found |= m.finish_heap[i][29:0] == key[29:0];
      end
      if (!found || !m.queued[3]) begin
        fail($sformatf("model turn-on %s the discard: key {%0d,3} expected in F or H", late ? "after" : "before", key[29:10]));
      end
    end

    // Overrun and empty strobes
    m = new();
    no_cycles.delete();
    no_data.delete();
    model_case(m, 12, '{5, 6, 7}, no_cycles, no_data);
    if (m.overruns != 2 || m.empty_strobes != 1) begin
      fail($sformatf("model overrun: %0d overruns and %0d empty strobes, expected 2 and 1", m.overruns, m.empty_strobes));
    end

    // A profile change reaches a move only from the first read after the write edge
    for (int pass = 0; pass < 2; pass++) begin
      late = pass[0];
      m = new();
      m.profile_inc[1] = 20'd1000;
      m.profile_inc[2] = 20'd2000;
      m.profile_inc[3] = 20'd7;
      // Flow 6 (2000) and flow 5 (1000) admitted; 5 served; 5 changed to profile 3 (apply 21, write edge 24)
      grant_edges = '{11, late ? 23 : 21};
      model_case(m, 40, grant_edges, '{2, 6, 18},
                 '{message(10'd6, 1'b1, 4'd2), message(10'd5, 1'b1, 4'd1), message(10'd5, 1'b1, 4'd3)});
      key = late ? {20'd1007, 10'd5} : {20'd2000, 10'd5};
      found = m.hold_full && m.hold_key[29:0] == key[29:0];
      foreach (m.finish_heap[i]) begin
        found |= m.finish_heap[i][29:0] == key[29:0];
      end
      foreach (m.elig_heap[i]) begin
        found |= m.elig_heap[i][29:0] == key[29:0];
      end
      if (!found) begin
        fail($sformatf("model profile timing (%s): key {%0d,5} expected", late ? "late" : "early", key[29:10]));
        $display("  H: {%0d,%0d} %0s", m.hold_key[29:10], m.hold_key[9:0], m.hold_full ? "held" : "empty");
        $display("  F:%s", heap_text(m.finish_heap));
        $display("  E:%s", heap_text(m.elig_heap));
      end
    end
    $display("model self-check done");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":       test_workload();
      "random":         test_random();
      "full_heaps":     test_full_heaps();
      "review":         test_review();
      "resets":         test_resets();
      "reset_crossing": test_reset_crossing();
      "regs":           test_regs();
      "parity_empty":   test_parity_empty();
      "model_check":    test_model_check();
      "meetings":       test_meetings();
      "disable_admission", "disable_e_admission", "fast_strobes", "parked_stream": test_admission(test_name);
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string text;
    for (int p = 0; p < PIPES; p++) begin
      model[p] = new();
      runnable[p] = 1'b0;
      enable_wait[p] = 1'b0;
      disable_wait[p] = 1'b0;
      strobe_previous[p] = 1'b0;
      sequence_expected[p] = '0;
      shadow_full[p] = 1'b0;
      shadow_message[p] = '0;
      driver_valid[p] = 1'b0;
      driver_data[p] = '0;
      strobe_mode[p] = STROBE_OFF;
      strobe_next[p] = 0;
      traffic(p, 1'b0);
      intended_count[p] = 0;
      credit_count[p] = 0;
      accept_count[p] = 0;
      credit_first[p] = 0;
      credit_last[p] = 0;
      accept_first[p] = 0;
      accept_last[p] = 0;
      mirror_flow_select[p] = '0;
      vtime_advance[p] = 0;
      vtime_last[p] = '0;
      for (int f = 0; f < 1024; f++) begin
        flow_on_now[p][f] = 1'b0;
        flow_on_before[p][f] = 1'b0;
        flow_on_from[p][f] = 0;
        intended_on[p][f] = 1'b0;
        off_after_credit[p][f] = 1'b0;
        credits_of[p][f] = 0;
      end
      for (int k = 0; k < 16; k++) begin
        mirror_profile[p][k] = 20'h40;
      end
    end
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    model_only = $test$plusargs("model_only");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(random_word());
    run_test();
    finish_bench();
  end

endmodule
