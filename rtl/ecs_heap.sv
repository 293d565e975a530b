// Pipelined 4-ary heap of six levels with a registered root and level-1 minimum.
module ecs_heap
  import ecs_pkg::*;
#(
  parameter bit LEVEL1_FLAG = 0,
  parameter bit RANK_ORDER  = 0     // order equal tags by rank, as E does
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             sweep,
  input  logic [7:0]       sweep_addr,
  input  logic             even,
  input  logic             op_valid,
  input  logic             op_pop,
  input  logic             op_pop_l1,
  input  logic             op_push,
  input  logic [KEY_W-1:0] op_key,
  input  logic [1023:0]    flag,             // one bit per flow, with LEVEL1_FLAG
  input  logic             flag_write,       // flag change at the end of this cycle
  input  logic [9:0]       flag_flow,
  input  logic             flag_value,
  output logic             root_valid,
  output logic [KEY_W-1:0] root_key,
  output logic             l1_valid,
  output logic [KEY_W-1:0] l1_key,
  output logic             l1_flag,          // flag of l1_key's flow, with LEVEL1_FLAG
  output logic             next_root_valid,
  output logic [KEY_W-1:0] next_root_key
);

  // An operation issued in cycle c is at stage j in cycle c+j-1, where it
  // decides the slot of level j-1 and the child of level j that it enters.
  // Memory level j is read at edge c+j-1. A slot decided at a stage is formed
  // from registers in the next cycle, so memory level j is written at edge
  // c+j+2 (the leaf at c+7), on the other parity than its reads, and the
  // next operation reads a word still in flight through a bypass.
  //
  // A node word carries the order of its four entries (that of a leaf word
  // sits in the level-4 word), so a stage compares the key with one child.

  function automatic logic less(input logic [KEY_W-1:0] x, input logic [KEY_W-1:0] y);
    return RANK_ORDER ? key_less_ranked(x, y) : key_less(x, y);
  endfunction

  // STORED ENTRIES
  // The memory words keep the tag and flow of an entry, and its rank elsewhere.
  localparam int ENTRY_W = TAG_W + FLOW_W;

  function automatic logic [4*ENTRY_W-1:0] entries_of(input logic [3:0][KEY_W-1:0] word);
    logic [4*ENTRY_W-1:0] entries;
    for (int e = 0; e < 4; e++) begin
      entries[ENTRY_W*e +: ENTRY_W] = {key_tag(word[e]), key_flow(word[e])};
    end
    return entries;
  endfunction

  function automatic logic [4*RANK_W-1:0] ranks_of(input logic [3:0][KEY_W-1:0] word);
    logic [4*RANK_W-1:0] ranks;
    for (int e = 0; e < 4; e++) begin
      ranks[RANK_W*e +: RANK_W] = key_rank(word[e]);
    end
    return ranks;
  endfunction

  function automatic logic [3:0][KEY_W-1:0] keys_of(input logic [4*ENTRY_W-1:0] entries,
                                                    input  logic [4*RANK_W-1:0]   ranks);
    logic        [3:0][KEY_W-1:0] word;
    for (int e = 0; e < 4; e++) begin
      word[e] = make_key(entries[ENTRY_W*e + FLOW_W +: TAG_W], ranks[RANK_W*e +: RANK_W],
                         entries[ENTRY_W*e +: FLOW_W]);
    end
    return word;
  endfunction

  logic [3:0][KEY_W-1:0]  level1_key;
  logic [3:0][8:0]        level1_count;
  logic [1:0]             l1_index;
  logic [15:0][KEY_W-1:0] level2_key;
  logic [15:0][6:0]       level2_count;
  logic [63:0][4:0]       level3_count;

  // Operation at a position of level j, registered behind stage j. The key
  // and position hold until the stage runs again, for the write that follows.
  logic             op1_sift;
  logic             op1_carry;
  logic             op1_push;
  logic [KEY_W-1:0] op1_key;
  logic             op1_key_valid;
  logic [1:0]       op1_position;

  logic             op2_sift;
  logic             op2_carry;
  logic [KEY_W-1:0] op2_key;
  logic             op2_key_valid;
  logic [3:0]       op2_position;
  logic [KEY_W-1:0] op2_resident;

  logic             op3_sift;
  logic             op3_carry;
  logic [KEY_W-1:0] op3_key;
  logic             op3_key_valid;
  logic [5:0]       op3_position;

  logic             op4_sift;
  logic             op4_carry;
  logic [KEY_W-1:0] op4_key;
  logic             op4_key_valid;
  logic [7:0]       op4_position;

  // ROOT
  logic             pop_root;
  logic             push_only;
  logic             ref_valid;
  logic [KEY_W-1:0] ref_key;
  logic             key_below_root;
  logic             key_below_level1;
  logic             key_below_ref;
  logic             take_key;
  logic             enter1;
  logic             carry1;
  logic [1:0]       room1;
  logic [1:0]       position1;
  logic             level1_up;
  logic             level1_down;
  logic [3:0][8:0]  level1_next_count;  // counts after this operation

  assign pop_root        = op_valid & op_pop & ~op_pop_l1;
  assign push_only       = op_valid & op_push & ~op_pop;
  assign ref_valid       = pop_root ? l1_valid : root_valid;
  assign ref_key         = pop_root ? l1_key : root_key;
  assign key_below_root   = less(op_key, root_key);
  assign key_below_level1 = less(op_key, l1_key);
  assign key_below_ref    = pop_root ? key_below_level1 : key_below_root;
  assign take_key        = op_valid & op_push & (~ref_valid | key_below_ref);
  assign next_root_valid = (op_valid & op_push) | ref_valid;
  assign next_root_key   = take_key ? op_key : ref_key;

  ecs_heap_least #(
    .COUNT_W (9)
  ) u_room1 (
    .count (level1_count),
    .index (room1)
  );

  // A push descends into the emptiest subtree, a removal opens the level-1
  // minimum. A replace whose key stays at the root sends the level-1 minimum
  // back into its own slot, which leaves level 1 unchanged.
  assign position1       = push_only ? room1 : l1_index;
  assign enter1          = op_valid & ref_valid;
  assign carry1          = enter1 & push_only & (|level1_count[position1]);
  assign level1_up       = push_only & root_valid;
  assign level1_down     = op_valid & op_pop & ~op_push & l1_valid;

  // Counts are written a node word at a time, so one enable covers a word.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (position1 == 2'(e)) begin
        level1_next_count[e] = level1_up ? level1_count[e] + 9'd1 : level1_count[e] - 9'd1;
      end else begin
        level1_next_count[e] = level1_count[e];
      end
    end
  end

  // Smallest level-1 entry besides the minimum, for a removal there. All six pairs are compared
  // at once, so the choice takes one comparator delay.
  logic [3:0]  other_valid1;
  logic [5:0]  level1_order;
  logic [3:0]  other_first;
  logic [1:0]  l1_other;
  logic        l1_other_valid;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      other_valid1[e] = (|level1_count[e]) & (l1_index != 2'(e));
    end
  end

  assign level1_order[0] = less(level1_key[0], level1_key[1]);
  assign level1_order[1] = less(level1_key[0], level1_key[2]);
  assign level1_order[2] = less(level1_key[0], level1_key[3]);
  assign level1_order[3] = less(level1_key[1], level1_key[2]);
  assign level1_order[4] = less(level1_key[1], level1_key[3]);
  assign level1_order[5] = less(level1_key[2], level1_key[3]);

  ecs_heap_first u_other1 (
    .order   (level1_order),
    .exclude (~other_valid1),
    .first   (other_first)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      op1_sift   <= 1'b0;
      op1_carry  <= 1'b0;
    end else begin
      root_valid <= next_root_valid;
      op1_sift   <= enter1 & ~carry1;
      op1_carry  <= carry1;
    end
    root_key       <= next_root_key;
    op1_push       <= push_only;
    op1_key        <= take_key ? ref_key : op_key;
    op1_key_valid  <= op_push;
    op1_position   <= position1;
    l1_other       <= {other_first[3] | other_first[2], other_first[3] | other_first[1]};
    l1_other_valid <= |other_valid1;
  end

  always_ff @(posedge clk) begin
    if (rst || level1_up || level1_down) begin
      level1_count <= level1_next_count & {36{~rst}};
    end
  end

  // LEVEL 1 SLOT
  // The order of a level-2 word is brought up to date when the word is read
  // next: the entry that the last operation changed is compared again here.
  logic                  op1_active;
  logic                  level2_write;
  logic [KEY_W-1:0]      level2_value;
  logic [3:0][5:0]       level2_order;
  logic [3:0][1:0]       level2_last;
  logic [3:0][KEY_W-1:0] children2_key;
  logic [3:0][6:0]       children2_count;
  logic [3:0]            child2_valid;
  logic [5:0]            order2;
  logic [1:0]            last2;
  logic [3:0]            fresh2;
  logic [KEY_W-1:0]      fresh2_key;
  logic [3:0]            known2;
  logic [3:0]            ahead2;
  logic [5:0]            next_order2;
  logic [KEY_W-1:0]      resident2;
  logic [KEY_W-1:0]      known2_key;
  logic                  fresh2_taken;
  logic                  take_key2;
  logic                  next2_sift;
  logic                  next2_carry;
  logic [1:0]            index2;
  logic [1:0]            room2;
  logic [KEY_W-1:0]      next2_key;
  logic                  next2_key_valid;
  logic                  count_down2;
  logic [KEY_W-1:0]      smallest2_key;
  logic [KEY_W-1:0]      slot2_key;
  logic [3:0][6:0]       level2_next_count;

  assign op1_active = op1_sift | op1_carry;

  // NODE TAKEN AHEAD
  // The root stage takes the level-2 node word at position1, its order, counts and resident into
  // registers. Level 1 and level 2 change only at the end of odd cycles, so the copies hold in the
  // odd cycle that uses them. A level-2 write pending in that cycle is matched here and forwarded there.
  logic [3:0][KEY_W-1:0] node2_key;
  logic [3:0][6:0]       node2_count;
  logic [5:0]            node2_order;
  logic [1:0]            node2_last;
  logic [KEY_W-1:0]      node2_resident;
  logic [3:0]            node2_pending;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      for (int e = 0; e < 4; e++) begin
        node2_key[e]     <= level2_key[{position1, 2'(e)}];
        node2_count[e]   <= level2_count[{position1, 2'(e)}];
        node2_pending[e] <= op2_position == {position1, 2'(e)};
      end
      node2_order    <= level2_order[position1];
      node2_last     <= level2_last[position1];
      node2_resident <= level1_key[position1];
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (level2_write && node2_pending[e]) begin
        children2_key[e] = level2_value;
      end else begin
        children2_key[e] = node2_key[e];
      end
      children2_count[e] = node2_count[e];
      child2_valid[e]    = |children2_count[e];
    end
  end

  assign order2     = node2_order;
  assign last2      = node2_last;
  assign fresh2     = 4'd1 << last2;
  assign fresh2_key = children2_key[last2];
  assign resident2  = node2_resident;

  ecs_heap_first u_known2 (
    .order   (order2),
    .exclude (fresh2),
    .first   (known2)
  );

  ecs_heap_reorder #(
    .RANK_ORDER (RANK_ORDER)
  ) u_reorder2 (
    .key         (children2_key),
    .valid       (child2_valid),
    .order       (order2),
    .index       (last2),
    .value       (fresh2_key),
    .value_valid (child2_valid[last2]),
    .ahead       (ahead2),
    .next_order  (next_order2)
  );

  ecs_heap_node #(
    .COUNT_W    (7),
    .RANK_ORDER (RANK_ORDER)
  ) u_node2 (
    .sift           (op1_sift),
    .carry          (op1_carry),
    .key            (op1_key),
    .key_valid      (op1_key_valid),
    .resident       (resident2),
    .child_key      (children2_key),
    .child_count    (children2_count),
    .known_first    (known2),
    .fresh          (fresh2),
    .fresh_key      (fresh2_key),
    .fresh_first    (|(ahead2 & known2)),
    .known_key      (known2_key),
    .fresh_taken    (fresh2_taken),
    .take_key       (take_key2),
    .slot_write     (),
    .next_sift      (next2_sift),
    .next_carry     (next2_carry),
    .next_index     (index2),
    .room           (room2),
    .next_key       (next2_key),
    .next_key_valid (next2_key_valid),
    .count_down     (count_down2)
  );

  assign smallest2_key = fresh2_taken ? fresh2_key : known2_key;
  assign slot2_key     = take_key2 ? op1_key : (op1_carry ? resident2 : smallest2_key);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (index2 == 2'(e)) begin
        level2_next_count[e] = op1_carry ? children2_count[e] + 7'd1 : children2_count[e] - 7'd1;
      end else begin
        level2_next_count[e] = children2_count[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (op1_active && op1_position == 2'(i)) begin
        level1_key[i]   <= slot2_key;
        level2_order[i] <= next_order2;
        level2_last[i]  <= index2;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (rst || ((op1_carry || count_down2) && op1_position == 2'(w))) begin
        level2_count[4*w +: 4] <= level2_next_count & {28{~rst}};
      end
    end
  end

  // LEVEL-1 MINIMUM
  // A push meets the old minimum. A removal at the minimum meets the
  // smallest other entry, which the root stage found.
  logic [KEY_W-1:0] other_key;
  logic             other_valid;
  logic [1:0]       other_index;
  logic             key_before_other;
  logic             known_before_other;
  logic             fresh_before_other;
  logic             candidate_from_key;
  logic [KEY_W-1:0] candidate_key;
  logic             candidate_valid;
  logic             candidate_first;
  logic             take_candidate;

  assign other_key          = op1_push ? l1_key : level1_key[l1_other];
  assign other_valid        = op1_push ? l1_valid : l1_other_valid;
  assign other_index        = op1_push ? l1_index : l1_other;
  assign key_before_other   = less(op1_key, other_key);
  assign known_before_other = less(known2_key, other_key);
  assign fresh_before_other = less(fresh2_key, other_key);

  assign candidate_from_key = op1_push | take_key2;
  assign candidate_key      = candidate_from_key ? op1_key : smallest2_key;
  assign candidate_valid    = op1_push | ~take_key2 | op1_key_valid;
  assign candidate_first    = candidate_from_key ? key_before_other : (fresh2_taken ? fresh_before_other : known_before_other);
  assign take_candidate     = candidate_valid & (~other_valid | candidate_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else if (op1_active) begin
      l1_valid <= candidate_valid | other_valid;
    end
    if (op1_active) begin
      l1_key   <= take_candidate ? candidate_key : other_key;
      l1_index <= take_candidate ? op1_position : other_index;
    end
  end

  // LEVEL-1 FLAG
  // Flags are looked up in the flag vector as it stands in the cycle, and the change made at the end
  // of the cycle before is applied from a register, so that no lookup waits for a message. l1_flag
  // and the flag of each level-1 and level-2 entry follow their flows in this way. A level-2 entry
  // takes its flag when it is written, and the root stage copies the node's four flags with its keys,
  // so the level-1 stage looks up only the carried key and the value of a pending level-2 write.
  // Changes come only at the end of odd cycles, so none is due on the copy in the level-1 stage. Of
  // the level-2 children only the known-first and the fresh one can rise, and only the fresh one can
  // have a write pending.
  if (LEVEL1_FLAG) begin : g_flag
    logic       change_write;
    logic [9:0] change_flow;
    logic       change_value;
    logic       l1_flag_taken;
    logic [3:0] level1_flag;
    logic [15:0] level2_flag;
    logic [15:0] level2_entry_flag;
    logic [3:0] node2_flag;
    logic [FLOW_W-1:0] value_flow;
    logic       known_flag;
    logic       fresh_flag;
    logic       value_flag;
    logic       key_flag;
    logic       child_flag;
    logic       hold_flag;
    logic [3:0] entry_flag;
    logic       other_flag;
    logic       candidate_flag;
    logic       slot_flag;

    always_ff @(posedge clk) begin
      change_write <= flag_write;
      change_flow  <= flag_flow;
      change_value <= flag_value;
    end

    assign value_flow = key_flow(level2_value);

    // LEVEL-2 FLAGS
    always_comb begin
      for (int i = 0; i < 16; i++) begin
        level2_entry_flag[i] = (change_write && change_flow == key_flow(level2_key[i])) ? change_value : level2_flag[i];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 16; i++) begin
        if (level2_write && op2_position == 4'(i)) begin
          level2_flag[i] <= value_flag;
        end else begin
          level2_flag[i] <= level2_entry_flag[i];
        end
      end
      if (op_valid) begin
        for (int e = 0; e < 4; e++) begin
          node2_flag[e] <= level2_entry_flag[{position1, 2'(e)}];
        end
      end
    end

    assign known_flag = |(node2_flag & known2);
    assign value_flag = flag[value_flow];
    assign key_flag   = flag[key_flow(op1_key)];
    assign fresh_flag = (level2_write && |(fresh2 & node2_pending)) ? value_flag : node2_flag[last2];
    assign hold_flag  = (change_write && change_flow == key_flow(l1_key)) ? change_value : l1_flag_taken;
    assign l1_flag    = hold_flag;

    always_comb begin
      for (int e = 0; e < 4; e++) begin
        entry_flag[e] = (change_write && change_flow == key_flow(level1_key[e])) ? change_value : level1_flag[e];
      end
    end

    assign child_flag     = fresh2_taken ? fresh_flag : known_flag;
    assign other_flag     = op1_push ? hold_flag : entry_flag[l1_other];
    assign candidate_flag = candidate_from_key ? key_flag : child_flag;
    assign slot_flag      = take_key2 ? key_flag : (op1_carry ? entry_flag[op1_position] : child_flag);

    always_ff @(posedge clk) begin
      if (op1_active) begin
        l1_flag_taken <= take_candidate ? candidate_flag : other_flag;
      end else begin
        l1_flag_taken <= hold_flag;
      end
      for (int i = 0; i < 4; i++) begin
        if (op1_active && op1_position == 2'(i)) begin
          level1_flag[i] <= slot_flag;
        end else begin
          level1_flag[i] <= entry_flag[i];
        end
      end
    end

    // The level-1 stage reads the copied flags without a change laid over them.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(flag_write && even));
      end
    end
  end else begin : g_no_flag
    assign l1_flag = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op2_sift  <= 1'b0;
      op2_carry <= 1'b0;
    end else begin
      op2_sift  <= next2_sift;
      op2_carry <= next2_carry;
    end
    if (op1_active) begin
      op2_key       <= next2_key;
      op2_key_valid <= next2_key_valid;
      op2_position  <= {op1_position, index2};
      op2_resident  <= children2_key[room2];
    end
  end

  // LEVEL 3 MEMORY
  // Word: entries in bits 119:0, their order in bits 125:120 and the ranks
  // of entries 0 to 2 in bits 137:126. The rank of entry 3 is in flops
  // beside the macros.
  logic [137:0]            level3_rdata;
  logic [137:0]            level3_wdata;
  logic [3:0][KEY_W-1:0]   level3_word;
  logic [5:0]              level3_word_order;
  logic [3:0]              level3_word_valid;
  logic [3:0][KEY_W-1:0]   level3_final_word;
  logic [4*RANK_W-1:0]     level3_final_rank;
  logic [5:0]              level3_final_order;
  logic                    level3_final;
  logic                    level3_ce;
  logic                    level3_we;
  logic [4:0]              level3_addr;
  logic [15:0][RANK_W-1:0] level3_last_rank;
  logic [3:0][RANK_W-1:0]  level3_last_rank_node;
  logic [RANK_W-1:0]       level3_last_rank_rdata;

  assign level3_ce         = sweep | level3_final | op1_active;
  assign level3_we         = sweep | level3_final;
  assign level3_addr       = sweep ? sweep_addr[4:0] : (level3_final ? {1'b0, op3_position[5:2]} : {1'b0, op1_position, index2});
  assign level3_final_rank = ranks_of(level3_final_word);
  assign level3_wdata      = {level3_final_rank[3*RANK_W-1:0], level3_final_order, entries_of(level3_final_word)};

  for (genvar m = 0; m < 3; m++) begin : g_level3
    ecs_sram_32x46 u_sram (
      .clk   (clk),
      .ce    (level3_ce),
      .we    (level3_we),
      .addr  (level3_addr),
      .wdata (level3_wdata[46*m +: 46]),
      .rdata (level3_rdata[46*m +: 46])
    );
  end

  // The last rank is read and written at the edges of the macro word, so the
  // level-3 bypass covers it. Reads and writes never share an edge, and the
  // read selects by op1_position first because index2 settles late.
  assign level3_last_rank_node = level3_last_rank[4*op1_position +: 4];

  always_ff @(posedge clk) begin
    if (op1_active) begin
      level3_last_rank_rdata <= level3_last_rank_node[index2];
    end
    if (level3_we) begin
      level3_last_rank[level3_addr[3:0]] <= level3_final_rank[3*RANK_W +: RANK_W];
    end
  end

  // LEVEL 2 SLOT
  logic                  op2_active;
  logic                  level3_bypass;
  logic [3:0]            level3_fresh;
  logic [KEY_W-1:0]      level3_value;
  logic [3:0]            level3_ahead;
  logic [5:0]            level3_order;
  logic [3:0][KEY_W-1:0] children3_key;
  logic [3:0][4:0]       children3_count;
  logic [3:0]            known3;
  logic                  take_key3;
  logic                  slot_write3;
  logic                  next3_sift;
  logic                  next3_carry;
  logic [1:0]            index3;
  logic [KEY_W-1:0]      next3_key;
  logic                  next3_key_valid;
  logic                  count_down3;
  logic [3:0][4:0]       level3_next_count;

  assign op2_active    = op2_sift | op2_carry;
  assign level3_bypass = level3_final & (op3_position[5:2] == op2_position);
  assign level3_fresh  = level3_bypass ? (4'd1 << op3_position[1:0]) : 4'd0;
  assign children3_key = level3_bypass ? level3_final_word : keys_of(level3_rdata[119:0], {level3_last_rank_rdata, level3_rdata[137:126]});
  assign level3_order  = level3_bypass ? level3_word_order : level3_rdata[125:120];

  ecs_heap_first u_known3 (
    .order   (level3_order),
    .exclude (level3_fresh),
    .first   (known3)
  );

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      children3_count[e] = level3_count[{op2_position, 2'(e)}];
    end
  end

  ecs_heap_node #(
    .COUNT_W    (5),
    .RANK_ORDER (RANK_ORDER)
  ) u_node3 (
    .sift           (op2_sift),
    .carry          (op2_carry),
    .key            (op2_key),
    .key_valid      (op2_key_valid),
    .resident       (op2_resident),
    .child_key      (children3_key),
    .child_count    (children3_count),
    .known_first    (known3),
    .fresh          (level3_fresh),
    .fresh_key      (level3_value),
    .fresh_first    (|(level3_ahead & known3)),
    .known_key      (),
    .fresh_taken    (),
    .take_key       (take_key3),
    .slot_write     (slot_write3),
    .next_sift      (next3_sift),
    .next_carry     (next3_carry),
    .next_index     (index3),
    .room           (),
    .next_key       (next3_key),
    .next_key_valid (next3_key_valid),
    .count_down     (count_down3)
  );

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (index3 == 2'(e)) begin
        level3_next_count[e] = op2_carry ? children3_count[e] + 5'd1 : children3_count[e] - 5'd1;
      end else begin
        level3_next_count[e] = children3_count[e];
      end
    end
  end

  logic        level2_take;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (rst || ((op2_carry || count_down3) && op2_position == 4'(w))) begin
        level3_count[4*w +: 4] <= level3_next_count & {20{~rst}};
      end
    end
    if (op2_active) begin
      level3_word       <= children3_key;
      level3_word_order <= level3_bypass ? level3_final_order : level3_rdata[125:120];
      for (int e = 0; e < 4; e++) begin
        level3_word_valid[e] <= (op2_carry || count_down3) ? |level3_next_count[e] : |children3_count[e];
      end
    end
    if (rst) begin
      level2_write <= 1'b0;
    end else begin
      level2_write <= op2_active & slot_write3;
    end
    level2_take <= take_key3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op3_sift  <= 1'b0;
      op3_carry <= 1'b0;
    end else begin
      op3_sift  <= next3_sift;
      op3_carry <= next3_carry;
    end
    if (op2_active) begin
      op3_key       <= next3_key;
      op3_key_valid <= next3_key_valid;
      op3_position  <= {op2_position, index3};
    end
  end

  // LEVEL 2 WRITE
  // The slot decided by the level-3 stage, from the key or the child that rose.
  assign level2_value = level2_take ? op2_key : level3_word[op3_position[1:0]];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (level2_write && op2_position == 4'(i)) begin
        level2_key[i] <= level2_value;
      end
    end
  end

  // LEVEL 4 MEMORY
  // Word: entries in bits 119:0, counts in 131:120, their order in 137:132,
  // the order of each entry's leaf word in 161:138, the ranks of the entries
  // in 177:162 and the ranks of each leaf word in 241:178.
  logic [255:0]             level4_rdata;
  logic [255:0]             level4_wdata;
  logic [3:0][KEY_W-1:0]    level4_word;
  logic [3:0][2:0]          level4_word_count;
  logic [5:0]               level4_word_order;
  logic [3:0][5:0]          level4_word_leaf_order;
  logic [3:0][4*RANK_W-1:0] level4_word_leaf_rank;
  logic [3:0][KEY_W-1:0]    level4_final_word;
  logic [3:0][2:0]          level4_final_count;
  logic [5:0]               level4_final_order;
  logic [3:0][5:0]          level4_final_leaf_order;
  logic [3:0][4*RANK_W-1:0] level4_final_leaf_rank;
  logic                     level4_final;
  logic                     level4_ce;
  logic                     level4_we;
  logic [5:0]               level4_addr;

  assign level4_ce    = sweep | level4_final | op2_active;
  assign level4_we    = sweep | level4_final;
  assign level4_addr  = sweep ? sweep_addr[5:0] : (level4_final ? op4_position[7:2] : {op2_position, index3});
  assign level4_wdata = {14'd0, level4_final_leaf_rank, ranks_of(level4_final_word), level4_final_leaf_order,
                         level4_final_order, level4_final_count, entries_of(level4_final_word)};

  ecs_sram_64x256 u_level4 (
    .clk   (clk),
    .ce    (level4_ce),
    .we    (level4_we),
    .addr  (level4_addr),
    .wdata (level4_wdata),
    .rdata (level4_rdata)
  );

  // LEVEL 3 WRITE
  // The held word with the slot decided by the level-4 stage and its order.
  logic             level3_take;
  logic [1:0]       level3_slot;
  logic [5:0]       level3_next_order;

  assign level3_slot  = op3_position[1:0];
  assign level3_value = level3_take ? op3_key : level4_word[op4_position[1:0]];

  ecs_heap_reorder #(
    .RANK_ORDER (RANK_ORDER)
  ) u_reorder3 (
    .key         (level3_word),
    .valid       (level3_word_valid),
    .order       (level3_word_order),
    .index       (level3_slot),
    .value       (level3_value),
    .value_valid (level3_word_valid[level3_slot]),
    .ahead       (level3_ahead),
    .next_order  (level3_next_order)
  );

  // The sweep writes zero words through the same path.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (sweep || level3_slot == 2'(e)) begin
        level3_final_word[e] = level3_value & {KEY_W{~sweep}};
      end else begin
        level3_final_word[e] = level3_word[e];
      end
    end
  end

  assign level3_final_order = level3_next_order & {6{~sweep}};

  // LEVEL 3 SLOT
  logic                  op3_active;
  logic                  level4_write;
  logic                  level4_bypass;
  logic [3:0]            level4_fresh;
  logic [KEY_W-1:0]      level4_value;
  logic [3:0]            level4_ahead;
  logic [5:0]            level4_next_order;
  logic [3:0][KEY_W-1:0] children4_key;
  logic [3:0][2:0]       children4_count;
  logic [5:0]            level4_order;
  logic [3:0]            known4;
  logic                  take_key4;
  logic                  slot_write4;
  logic                  next4_sift;
  logic                  next4_carry;
  logic [1:0]            index4;
  logic [KEY_W-1:0]      next4_key;
  logic                  next4_key_valid;
  logic                  count_down4;

  assign op3_active      = op3_sift | op3_carry;
  assign level4_bypass   = level4_final & (op4_position[7:2] == op3_position);
  assign level4_fresh    = (level4_bypass & level4_write) ? (4'd1 << op4_position[1:0]) : 4'd0;
  assign children4_key   = level4_bypass ? level4_final_word : keys_of(level4_rdata[119:0], level4_rdata[177:162]);
  assign children4_count = level4_bypass ? level4_word_count : level4_rdata[131:120];
  assign level4_order    = level4_bypass ? level4_word_order : level4_rdata[137:132];

  ecs_heap_first u_known4 (
    .order   (level4_order),
    .exclude (level4_fresh),
    .first   (known4)
  );

  ecs_heap_node #(
    .COUNT_W    (3),
    .RANK_ORDER (RANK_ORDER)
  ) u_node4 (
    .sift           (op3_sift),
    .carry          (op3_carry),
    .key            (op3_key),
    .key_valid      (op3_key_valid),
    .resident       (level3_word[op3_position[1:0]]),
    .child_key      (children4_key),
    .child_count    (children4_count),
    .known_first    (known4),
    .fresh          (level4_fresh),
    .fresh_key      (level4_value),
    .fresh_first    (|(level4_ahead & known4)),
    .known_key      (),
    .fresh_taken    (),
    .take_key       (take_key4),
    .slot_write     (slot_write4),
    .next_sift      (next4_sift),
    .next_carry     (next4_carry),
    .next_index     (index4),
    .room           (),
    .next_key       (next4_key),
    .next_key_valid (next4_key_valid),
    .count_down     (count_down4)
  );

  always_ff @(posedge clk) begin
    if (op3_active) begin
      level4_word            <= children4_key;
      level4_word_order      <= level4_bypass ? level4_final_order : level4_rdata[137:132];
      level4_word_leaf_order <= level4_bypass ? level4_final_leaf_order : level4_rdata[161:138];
      level4_word_leaf_rank  <= level4_bypass ? level4_final_leaf_rank : level4_rdata[241:178];
      for (int e = 0; e < 4; e++) begin
        if ((op3_carry || count_down4) && index4 == 2'(e)) begin
          level4_word_count[e] <= op3_carry ? children4_count[e] + 3'd1 : children4_count[e] - 3'd1;
        end else begin
          level4_word_count[e] <= children4_count[e];
        end
      end
    end
    if (rst) begin
      level3_final <= 1'b0;
    end else begin
      level3_final <= op3_active & slot_write4;
    end
    level3_take <= take_key4;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op4_sift  <= 1'b0;
      op4_carry <= 1'b0;
    end else begin
      op4_sift  <= next4_sift;
      op4_carry <= next4_carry;
    end
    if (op3_active) begin
      op4_key       <= next4_key;
      op4_key_valid <= next4_key_valid;
      op4_position  <= {op3_position, index4};
    end
  end

  // LEAF MEMORY
  // Word: entries in bits 119:0, valid bits in 123:120. Bits 127:124 are
  // reserved and written 0. The ranks of the entries are in the level-4 word.
  logic [127:0]          leaf_rdata;
  logic [127:0]          leaf_wdata;
  logic [4*ENTRY_W-1:0]  leaf_entries;
  logic [3:0][KEY_W-1:0] leaf_word;
  logic [3:0]            leaf_word_valid;
  logic [7:0]            leaf_address;
  logic [1:0]            leaf_entry;
  logic                  leaf_pending;
  logic                  leaf_final;
  logic                  leaf_ce;
  logic                  leaf_we;
  logic [7:0]            leaf_addr;

  assign leaf_ce    = sweep | leaf_final | op3_active;
  assign leaf_we    = sweep | leaf_final;
  assign leaf_addr  = sweep ? sweep_addr : (leaf_final ? leaf_address : {op3_position, index4});
  assign leaf_wdata = {4'd0, leaf_word_valid, leaf_entries};

  // The held leaf word keeps tag and flow only. Its ranks are read from the
  // held level-4 word at op4_position, which belongs to the same operation in
  // every cycle that uses the leaf word, the leaf bypass included.
  assign leaf_word = keys_of(leaf_entries, level4_word_leaf_rank[op4_position[1:0]]);

  ecs_sram_256x128 u_leaf (
    .clk   (clk),
    .ce    (leaf_ce),
    .we    (leaf_we),
    .addr  (leaf_addr),
    .wdata (leaf_wdata),
    .rdata (leaf_rdata)
  );

  // LEVEL 4 AND LEAF WRITE
  // The level-4 slot comes from the key or the leaf that rose, and the leaf
  // takes the key that went down. Both words get their order again.
  logic                level4_take;
  logic [1:0]          level4_slot;
  logic                leaf_value_valid;
  logic [KEY_W-1:0]    leaf_value;
  logic [5:0]          leaf_next_order;
  logic [4*RANK_W-1:0] leaf_next_rank;

  assign level4_slot  = op4_position[1:0];
  assign level4_value = level4_take ? op4_key : leaf_word[leaf_entry];

  ecs_heap_reorder #(
    .RANK_ORDER (RANK_ORDER)
  ) u_reorder4 (
    .key         (level4_word),
    .valid       ({|level4_word_count[3], |level4_word_count[2], |level4_word_count[1], |level4_word_count[0]}),
    .order       (level4_word_order),
    .index       (level4_slot),
    .value       (level4_value),
    .value_valid (|level4_word_count[level4_slot]),
    .ahead       (level4_ahead),
    .next_order  (level4_next_order)
  );

  ecs_heap_reorder #(
    .RANK_ORDER (RANK_ORDER)
  ) u_reorder_leaf (
    .key         (leaf_word),
    .valid       (leaf_word_valid),
    .order       (level4_word_leaf_order[level4_slot]),
    .index       (leaf_entry),
    .value       (leaf_value),
    .value_valid (leaf_value_valid),
    .ahead       (),
    .next_order  (leaf_next_order)
  );

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (leaf_entry == 2'(e)) begin
        leaf_next_rank[RANK_W*e +: RANK_W] = key_rank(leaf_value);
      end else begin
        leaf_next_rank[RANK_W*e +: RANK_W] = key_rank(leaf_word[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (sweep || (level4_write && level4_slot == 2'(e))) begin
        level4_final_word[e] = level4_value & {KEY_W{~sweep}};
      end else begin
        level4_final_word[e] = level4_word[e];
      end
      if (sweep || (leaf_pending && level4_slot == 2'(e))) begin
        level4_final_leaf_order[e] = leaf_next_order & {6{~sweep}};
        level4_final_leaf_rank[e]  = leaf_next_rank & {4*RANK_W{~sweep}};
      end else begin
        level4_final_leaf_order[e] = level4_word_leaf_order[e];
        level4_final_leaf_rank[e]  = level4_word_leaf_rank[e];
      end
      level4_final_count[e] = level4_word_count[e] & {3{~sweep}};
    end
  end

  assign level4_final_order = (level4_write ? level4_next_order : level4_word_order) & {6{~sweep}};

  // LEVEL 4 SLOT
  logic                  op4_active;
  logic                  leaf_bypass;
  logic [4*ENTRY_W-1:0]  children5_entries;
  logic [3:0][KEY_W-1:0] children5_key;
  logic [3:0]            children5_valid;
  logic [3:0]            known5;
  logic [KEY_W-1:0]      next5_key;
  logic                  take_key5;
  logic                  slot_write5;
  logic                  next5_sift;
  logic [1:0]            index5;
  logic                  next5_key_valid;

  assign op4_active        = op4_sift | op4_carry;
  assign leaf_bypass       = leaf_final & (leaf_address == op4_position);
  assign children5_entries = leaf_bypass ? leaf_entries : leaf_rdata[119:0];
  assign children5_key     = keys_of(children5_entries, level4_word_leaf_rank[op4_position[1:0]]);
  assign children5_valid   = leaf_bypass ? leaf_word_valid : leaf_rdata[123:120];

  ecs_heap_first u_known5 (
    .order   (level4_word_leaf_order[op4_position[1:0]]),
    .exclude (4'd0),
    .first   (known5)
  );

  ecs_heap_node #(
    .COUNT_W    (1),
    .RANK_ORDER (RANK_ORDER)
  ) u_node5 (
    .sift           (op4_sift),
    .carry          (op4_carry),
    .key            (op4_key),
    .key_valid      (op4_key_valid),
    .resident       (level4_word[op4_position[1:0]]),
    .child_key      (children5_key),
    .child_count    (children5_valid),
    .known_first    (known5),
    .fresh          (4'd0),
    .fresh_key      ('0),
    .fresh_first    (1'b0),
    .known_key      (),
    .fresh_taken    (),
    .take_key       (take_key5),
    .slot_write     (slot_write5),
    .next_sift      (next5_sift),
    .next_carry     (),
    .next_index     (index5),
    .room           (),
    .next_key       (next5_key),
    .next_key_valid (next5_key_valid),
    .count_down     ()
  );

  // A carry always lands in an empty leaf, so it leaves the node as a sift.
  // The leaf word is cleared during reset and sweep, so the sweep writes zero.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst || sweep || (leaf_pending && leaf_entry == 2'(e))) begin
        leaf_entries[ENTRY_W*e +: ENTRY_W] <= {key_tag(leaf_value), key_flow(leaf_value)} & {ENTRY_W{~(rst | sweep)}};
        leaf_word_valid[e]                 <= leaf_value_valid & ~(rst | sweep);
      end else if (op4_active) begin
        leaf_entries[ENTRY_W*e +: ENTRY_W] <= children5_entries[ENTRY_W*e +: ENTRY_W];
        leaf_word_valid[e]                 <= children5_valid[e];
      end
    end
    if (op4_active) begin
      leaf_address       <= op4_position;
      leaf_entry         <= index5;
      leaf_value         <= next5_key;
      leaf_value_valid   <= next5_key_valid;
    end
    if (rst) begin
      level4_final <= 1'b0;
      level4_write <= 1'b0;
      leaf_pending <= 1'b0;
      leaf_final   <= 1'b0;
    end else begin
      level4_final <= op4_active;
      level4_write <= op4_active & slot_write5;
      leaf_pending <= next5_sift;
      leaf_final   <= leaf_pending;
    end
    level4_take <= take_key5;
  end

  // OPERATION RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!op_valid || (even && !sweep));
      assert (!(op_valid && op_pop) || root_valid);
      assert (!(op_valid && op_pop_l1) || (op_pop && l1_valid));
    end
  end

endmodule
