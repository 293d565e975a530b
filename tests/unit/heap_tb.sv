// Self-checking testbench of the heap against a model of its key set.
module heap_tb
  import ecs_pkg::*;
#(
  parameter bit RANK_ORDER  = 0,    // E's order
  parameter bit LEVEL1_FLAG = 1     // F's active bits
);

  localparam int FLOWS = 1024;

  logic        clk = 1'b0;
  logic        rst;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        even;
  logic        op_valid;
  logic        op_pop;
  logic        op_pop_l1;
  logic        op_push;
  logic [KEY_W-1:0] op_key;
  logic        root_valid;
  logic [KEY_W-1:0] root_key;
  logic        l1_valid;
  logic [KEY_W-1:0] l1_key;
  logic        l1_flag;
  logic        next_root_valid;
  logic [KEY_W-1:0] next_root_key;
  logic [FLOWS-1:0] flag = '0;
  logic        flag_write;
  logic [9:0]  flag_flow;
  logic        flag_value;

  always #5 clk = ~clk;

  ecs_heap #(
    .LEVEL1_FLAG (LEVEL1_FLAG),
    .RANK_ORDER  (RANK_ORDER)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .even            (even),
    .op_valid        (op_valid),
    .op_pop          (op_pop),
    .op_pop_l1       (op_pop_l1),
    .op_push         (op_push),
    .op_key          (op_key),
    .flag            (flag),
    .flag_write      (flag_write),
    .flag_flow       (flag_flow),
    .flag_value      (flag_value),
    .root_valid      (root_valid),
    .root_key        (root_key),
    .l1_valid        (l1_valid),
    .l1_key          (l1_key),
    .l1_flag         (l1_flag),
    .next_root_valid (next_root_valid),
    .next_root_key   (next_root_key)
  );

  // FLAG VECTOR
  // A change given in an odd cycle takes effect at the edge that ends it.
  always @(posedge clk) begin
    if (flag_write) begin
      flag[flag_flow] <= flag_value;
    end
  end

  // RANDOM NUMBERS
  // A fixed xorshift generator gives the same sequence in every simulator.
  // Ranks and flag changes draw from a second one, so that the operations
  // and tags of a seed stay those of the bench before keys had ranks.
  longint unsigned random_state;
  longint unsigned extra_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic int unsigned extra_below(input int unsigned limit);
    extra_state ^= extra_state << 13;
    extra_state ^= extra_state >> 7;
    extra_state ^= extra_state << 17;
    return int'(extra_state[47:16] % limit);
  endfunction

  // MODEL
  // Keys are ordered by their tag distance from base_tag, which is never
  // above a live tag, then in E by rank, then by flow.
  logic [KEY_W-1:0] model_key [FLOWS];
  bit          flow_used [FLOWS];
  int          model_size;
  int          first_index;
  int          second_index;
  logic [19:0] base_tag;

  function automatic logic [KEY_W-1:0] order(input logic [KEY_W-1:0] key);
    logic [19:0] distance;
    distance = key_tag(key) - base_tag;
    return RANK_ORDER ? {distance, key_rank(key), key_flow(key)} : {distance, 4'd0, key_flow(key)};
  endfunction

  function automatic void find_top();
    first_index  = -1;
    second_index = -1;
    for (int i = 0; i < model_size; i++) begin
      if (first_index < 0 || order(model_key[i]) < order(model_key[first_index])) begin
        second_index = first_index;
        first_index  = i;
      end else if (second_index < 0 || order(model_key[i]) < order(model_key[second_index])) begin
        second_index = i;
      end
    end
  endfunction

  function automatic void model_insert(input logic [KEY_W-1:0] key);
    model_key[model_size] = key;
    flow_used[key_flow(key)] = 1'b1;
    if (first_index < 0 || order(key) < order(model_key[first_index])) begin
      second_index = first_index;
      first_index  = model_size;
    end else if (second_index < 0 || order(key) < order(model_key[second_index])) begin
      second_index = model_size;
    end
    model_size++;
  endfunction

  function automatic void model_remove(input int index);
    flow_used[key_flow(model_key[index])] = 1'b0;
    model_size--;
    model_key[index] = model_key[model_size];
    find_top();
  endfunction

  function automatic void model_clear();
    for (int f = 0; f < FLOWS; f++) begin
      flow_used[f] = 1'b0;
    end
    model_size   = 0;
    first_index  = -1;
    second_index = -1;
  endfunction

  // KEY CHOICE
  // New tags lie within span of base_tag, which follows the smallest tag,
  // so every live tag stays within 2^18 of it.
  int unsigned span;
  int          wraps;

  function automatic logic [KEY_W-1:0] new_key();
    int unsigned flow;
    int unsigned offset;
    if (model_size > 0) begin
      wraps += int'(key_tag(model_key[first_index]) < base_tag);
      base_tag = key_tag(model_key[first_index]);
    end
    flow = random_below(FLOWS);
    while (flow_used[flow]) begin
      flow = (flow + 1) % FLOWS;
    end
    offset = (random_below(8) == 0) ? 0 : random_below(span + 1);
    return make_key(base_tag + offset[19:0], 4'(extra_below(16)), flow[9:0]);
  endfunction

  // CHECKS
  int errors;
  int checks;
  int operations;
  int peak;
  int replace_below_root;
  int counts [5];

  task automatic fail(input string what, input logic [KEY_W:0] seen, input logic [KEY_W:0] expected);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %0t %s seen %0d/%h expected %0d/%h size %0d", $time, what,
               seen[KEY_W], seen[KEY_W-1:0], expected[KEY_W], expected[KEY_W-1:0], model_size);
    end
  endtask

  task automatic check_entry(input string what, input logic valid, input logic [KEY_W-1:0] key, input int index);
    logic [KEY_W:0] expected;
    expected = (index < 0) ? '0 : {1'b1, model_key[index]};
    checks++;
    if ($isunknown(valid) || valid != expected[KEY_W] || (valid && ($isunknown(key) || key != expected[KEY_W-1:0]))) begin
      fail(what, {valid, key}, expected);
    end
  endtask

  // l1_flag follows the flag of the level-1 minimum's flow in every even cycle.
  int flag_changes;

  task automatic check_flag();
    logic expected;
    if (!LEVEL1_FLAG || second_index < 0) begin
      return;
    end
    expected = flag[key_flow(model_key[second_index])];
    checks++;
    if ($isunknown(l1_flag) || l1_flag != expected) begin
      fail("l1 flag", {1'b1, KEY_W'(l1_flag)}, {1'b1, KEY_W'(expected)});
    end
  endtask

  // Half the changes name a flow in the heap.
  task automatic change_flag();
    int unsigned flow;
    if (!LEVEL1_FLAG || extra_below(2) == 0) begin
      return;
    end
    flow = (model_size > 0 && extra_below(2) == 0) ? key_flow(model_key[extra_below(model_size)]) : extra_below(FLOWS);
    flag_write = 1'b1;
    flag_flow  = flow[9:0];
    flag_value = extra_below(2) == 1;
    flag_changes++;
  endtask

  // STIMULUS
  int cycle;
  int next_issue;
  int parity;

  task automatic idle_inputs();
    op_valid  = 1'b0;
    op_pop    = 1'b0;
    op_pop_l1 = 1'b0;
    op_push   = 1'b0;
    op_key    = '0;
    flag_write = 1'b0;
    flag_flow  = '0;
    flag_value = 1'b0;
  endtask

  // The sweep leaves every macro word zero.
  task automatic check_cleared();
    int dirty;
    dirty = 0;
    for (int a = 0; a < 32; a++) begin
      dirty += int'(dut.g_level3[0].u_sram.u_macro.memory[a] != '0);
      dirty += int'(dut.g_level3[1].u_sram.u_macro.memory[a] != '0);
      dirty += int'(dut.g_level3[2].u_sram.u_macro.memory[a] != '0);
    end
    for (int a = 0; a < 64; a++) begin
      dirty += int'(dut.u_level4.u_macro.memory[a] != '0);
    end
    for (int a = 0; a < 256; a++) begin
      dirty += int'(dut.u_leaf.u_macro.memory[a] != '0);
    end
    checks++;
    if (dirty != 0) begin
      fail("sweep words", 31'(dirty), 31'd0);
    end
  endtask

  task automatic reset_and_sweep();
    rst   = 1'b1;
    sweep = 1'b0;
    sweep_addr = '0;
    even  = 1'b0;
    idle_inputs();
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      if (i > 1) begin
        check_entry("reset root", root_valid, root_key, -1);
        check_entry("reset l1", l1_valid, l1_key, -1);
      end
    end
    model_clear();
    rst    = 1'b0;
    sweep  = 1'b1;
    parity = 0;
    for (int i = 0; i < 256; i++) begin
      sweep_addr = i[7:0];
      even       = (parity == 0);
      @(negedge clk);
      parity ^= 1;
      check_entry("sweep root", root_valid, root_key, -1);
      check_entry("sweep l1", l1_valid, l1_key, -1);
    end
    sweep      = 1'b0;
    even       = (parity == 0);
    next_issue = cycle;
    check_cleared();
  endtask

  // Weights of push, pop, pop_l1, replace at the root and replace at level 1.
  int weight [5];

  function automatic int choose_kind();
    int total;
    int pick;
    bit allowed [5];
    allowed[0] = model_size < FLOWS;
    allowed[1] = model_size > 0;
    allowed[2] = model_size > 1;
    allowed[3] = model_size > 0 && model_size < FLOWS;
    allowed[4] = model_size > 1 && model_size < FLOWS;
    total = 0;
    for (int k = 0; k < 5; k++) begin
      if (allowed[k]) begin
        total += weight[k];
      end
    end
    if (total == 0) begin
      return model_size > 0 ? 1 : 0;
    end
    pick = random_below(total);
    for (int k = 0; k < 5; k++) begin
      if (allowed[k]) begin
        if (pick < weight[k]) begin
          return k;
        end
        pick -= weight[k];
      end
    end
    return 0;
  endfunction

  function automatic int choose_gap();
    int pick;
    pick = random_below(100);
    if (pick < 70) begin
      return 2;
    end else if (pick < 85) begin
      return 4;
    end else if (pick < 98) begin
      return 2 * (3 + random_below(8));
    end
    return 2 * (25 + random_below(100));
  endfunction

  task automatic issue(input int kind);
    logic [KEY_W-1:0] key;
    op_valid  = 1'b1;
    op_pop    = (kind != 0);
    op_pop_l1 = (kind == 2 || kind == 4);
    op_push   = (kind == 0 || kind >= 3);
    if (op_push) begin
      key    = new_key();
      op_key = key;
      // a replace at level 1 whose key goes to the root
      if (kind == 4 && order(key) < order(model_key[first_index])) begin
        replace_below_root++;
      end
    end else begin
      op_key = {4'(extra_below(16)), 30'(random_below(1 << 30))};
    end
    case (kind)
      1, 3: model_remove(first_index);
      2, 4: model_remove(second_index);
      default: ;
    endcase
    if (op_push) begin
      model_insert(key);
    end
    counts[kind]++;
    operations++;
  endtask

  // One cycle: registered outputs first, then this cycle's operation and
  // the combinational next root.
  task automatic step(input bit allow);
    @(negedge clk);
    cycle++;
    parity ^= 1;
    even = (parity == 0);
    idle_inputs();
    check_entry("root", root_valid, root_key, first_index);
    if (even) begin
      check_entry("l1", l1_valid, l1_key, second_index);
      check_flag();
    end else if (allow) begin
      change_flag();
    end
    if (allow && even && cycle >= next_issue) begin
      issue(choose_kind());
      next_issue = cycle + choose_gap();
      peak = (model_size > peak) ? model_size : peak;
    end
    #1;
    if (op_valid) begin
      check_entry("next root", next_root_valid, next_root_key, first_index);
    end else begin
      checks++;
      if (next_root_valid != root_valid || (root_valid && next_root_key != root_key)) begin
        fail("idle next root", {next_root_valid, next_root_key}, {root_valid, root_key});
      end
    end
  endtask

  task automatic set_weights(input int push, input int pop, input int pop_l1, input int replace, input int replace_l1);
    weight[0] = push;
    weight[1] = pop;
    weight[2] = pop_l1;
    weight[3] = replace;
    weight[4] = replace_l1;
  endtask

  task automatic pick_span();
    case (random_below(4))
      0: span = 3;
      1: span = 1023;
      default: span = (1 << 18) - 1;
    endcase
  endtask

  // PHASES
  int unsigned seed;
  int          total_ops;
  int          phase_end;
  int          resets;
  int          target;
  string       heap_name;
  string       flag_note;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ops=%d", total_ops)) begin
      total_ops = 200000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 1);
    extra_state  = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 1);
    flag_changes = 0;
    void'(random_below(2));
    errors     = 0;
    checks     = 0;
    operations = 0;
    cycle      = 0;
    peak       = 0;
    wraps      = 0;
    resets     = 0;
    replace_below_root = 0;
    base_tag   = 20'hFFFFF - 20'(random_below(1 << 17));
    span       = (1 << 18) - 1;
    model_clear();
    reset_and_sweep();

    while (operations < total_ops) begin
      pick_span();
      // at least one reset in every run
      if (resets == 0 && operations >= total_ops / 2) begin
        for (int i = 0; i < 8; i++) begin
          step(1'b0);
        end
        reset_and_sweep();
        resets++;
      end
      case (random_below(5))
        // fill to near the flow count, then drain to empty
        0: begin
          target = FLOWS - random_below(64);
          set_weights(70, 8, 7, 8, 7);
          while (model_size < target && operations < total_ops) begin
            step(1'b1);
          end
          set_weights(30, 5, 5, 30, 30);
          phase_end = operations + 2000;
          while (operations < phase_end && operations < total_ops) begin
            step(1'b1);
          end
          set_weights(5, 50, 30, 8, 7);
          while (model_size > 0 && operations < total_ops) begin
            step(1'b1);
          end
        end
        // small heaps, where the top levels change most
        1: begin
          set_weights(30, 25, 15, 15, 15);
          phase_end = operations + 5000;
          while (operations < phase_end && operations < total_ops) begin
            step(1'b1);
            if (model_size > 40) begin
              set_weights(10, 40, 20, 15, 15);
            end else if (model_size < 5) begin
              set_weights(40, 20, 10, 15, 15);
            end
          end
        end
        // replace-heavy churn at a random size
        2: begin
          target = 1 + random_below(FLOWS - 1);
          set_weights(60, 10, 10, 10, 10);
          while (model_size < target && operations < total_ops) begin
            step(1'b1);
          end
          set_weights(5, 5, 5, 45, 40);
          phase_end = operations + 4000;
          while (operations < phase_end && operations < total_ops) begin
            step(1'b1);
            if (model_size < 2) begin
              set_weights(60, 5, 5, 15, 15);
            end
          end
        end
        // a reset in the middle of a run empties the heap
        3: begin
          if (random_below(4) == 0) begin
            for (int i = 0; i < 8; i++) begin
              step(1'b0);
            end
            reset_and_sweep();
            resets++;
          end
        end
        default: begin
          set_weights(25, 20, 20, 20, 15);
          phase_end = operations + 3000;
          while (operations < phase_end && operations < total_ops) begin
            step(1'b1);
          end
        end
      endcase
    end
    for (int i = 0; i < 12; i++) begin
      step(1'b0);
    end

    heap_name = RANK_ORDER ? "E" : "F";
    flag_note = LEVEL1_FLAG ? ", flags" : "";
    $display("heap_tb seed %0d (%s order%s): %0d operations (push %0d, pop %0d, pop_l1 %0d, replace %0d, replace_l1 %0d, of which %0d below the root), peak size %0d, %0d tag wraps, %0d flag changes, %0d resets, %0d cycles, %0d checks, %0d mismatches",
             seed, heap_name, flag_note, operations, counts[0], counts[1], counts[2], counts[3], counts[4],
             replace_below_root, peak, wraps, flag_changes, resets, cycle, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    repeat (40 * total_ops + 100000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
