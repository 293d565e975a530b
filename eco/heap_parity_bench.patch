diff --git a/macros/fakeram_256x128.sv b/macros/fakeram_256x128.sv
index f0cecb0..7843491 100644
--- a/macros/fakeram_256x128.sv
+++ b/macros/fakeram_256x128.sv
@@ -1,4 +1,4 @@
-// Behavioural model of the single-port 256x128 SRAM macro.
+// Behavioural model of the single-port 256x128 SRAM macro, with fault hooks for the leaf parity bench.
 package fakeram_256x128_pins;
 
   localparam int INSTANCES = 8;
@@ -14,6 +14,130 @@ package fakeram_256x128_pins;
 
 endpackage
 
+package ecs_leaf_fault_pkg;
+
+  localparam int MACROS = 16;
+
+  typedef enum int {FAULT_NONE, FAULT_PARITY, FAULT_PAIR, FAULT_KEY, FAULT_VALID, FAULT_DOUBLE, FAULT_BYPASS, FAULT_HELD} fault_t;
+
+  int        macros = 0;
+  string     macro_path[MACROS];
+  fault_t    request[MACROS];          // taken at the first read of a word that suits it
+  int        request_choice[MACROS];   // picks the entries and the key bit
+  bit        together[MACROS];         // taken only at an edge that suits every such request
+  int unsigned candidate_edge[MACROS];
+  bit [127:0] candidate_mask[MACROS];
+  int        applied[MACROS];
+  bit [7:0]  applied_address[MACROS];
+  bit [127:0] applied_mask[MACROS];
+  int        lost[MACROS];             // faults overwritten by the write that the bypass forwards, taken again
+  longint    counted[MACROS];          // failing entries, by the parity rules
+  int        pair_reads[MACROS];       // reads with two or more failing entries
+  bit        held[MACROS];             // a held word is still on rd_out
+
+  function automatic int enroll(string path);
+    int id;
+    id = macros;
+    if (id < MACROS) begin
+      macro_path[id] = path;
+      request[id] = FAULT_NONE;
+      request_choice[id] = 0;
+      together[id] = 1'b0;
+      candidate_edge[id] = 0;
+      candidate_mask[id] = '0;
+      applied[id] = 0;
+      applied_address[id] = '0;
+      applied_mask[id] = '0;
+      lost[id] = 0;
+      counted[id] = 0;
+      pair_reads[id] = 0;
+      held[id] = 1'b0;
+    end
+    macros++;
+    return id;
+  endfunction
+
+  function automatic bit group_ready(int unsigned edge_number);
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      if (together[id] && request[id] != FAULT_NONE && (candidate_edge[id] != edge_number || candidate_mask[id] == '0)) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // Entries that fail: valid as read, with an odd number of flipped bits
+  // among key, valid and parity.
+  function automatic int failing(bit [127:0] word, bit [127:0] flipped);
+    int count;
+    count = 0;
+    for (int e = 0; e < 4; e++) begin
+      if (word[120 + e] && ^{flipped[124 + e], flipped[120 + e], flipped[30*e +: 30]}) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Mask of the requested fault for a word, or 0 if the word does not suit it
+  function automatic bit [127:0] fault_mask(fault_t kind, int choice, bit [127:0] word);
+    int        valid_entries[$];
+    int        empty_entries[$];
+    int        first;
+    int        second;
+    bit [127:0] mask;
+    for (int e = 0; e < 4; e++) begin
+      if (word[120 + e]) begin
+        valid_entries.push_back(e);
+      end else begin
+        empty_entries.push_back(e);
+      end
+    end
+    mask = '0;
+    if (valid_entries.size() == 0) begin
+      return mask;
+    end
+    first = valid_entries[choice % valid_entries.size()];
+    case (kind)
+      FAULT_PARITY, FAULT_BYPASS: mask[124 + first] = 1'b1;
+      FAULT_PAIR: begin
+        if (valid_entries.size() >= 2) begin
+          second = valid_entries[(choice + 1) % valid_entries.size()];
+          mask[124 + first] = 1'b1;
+          mask[124 + second] = 1'b1;
+        end
+      end
+      FAULT_KEY: mask[30*first + 10 + (choice / 4) % 20] = 1'b1;
+      FAULT_VALID: begin
+        if (empty_entries.size() > 0) begin
+          mask[120 + empty_entries[choice % empty_entries.size()]] = 1'b1;
+        end
+      end
+      FAULT_DOUBLE: begin
+        mask[30*first + 10 + (choice / 4) % 20] = 1'b1;
+        mask[124 + first] = 1'b1;
+      end
+      default: ;
+    endcase
+    return mask;
+  endfunction
+
+  // Four valid entries with good parity, then the parity bit of one flipped
+  function automatic bit [127:0] held_word(int choice);
+    bit [127:0] word;
+    bit [29:0]  entry;
+    word = '0;
+    for (int e = 0; e < 4; e++) begin
+      entry = 30'(32'h1555_5555 ^ (32'(choice + 1) << (5 * e)));
+      word[30*e +: 30] = entry;
+      word[120 + e] = 1'b1;
+      word[124 + e] = ~^entry;
+    end
+    return word ^ fault_mask(FAULT_PARITY, choice, word);
+  endfunction
+
+endpackage
+
 module fakeram_256x128 (
   output logic [127:0] rd_out,
   input  logic [7:0]   addr_in,
@@ -23,18 +147,128 @@ module fakeram_256x128 (
   input  logic         ce_in
 );
 
+  import ecs_leaf_fault_pkg::*;
+
   logic [127:0] memory [0:255];
 
+  // FAULT STATE
+  int         id;
+  int unsigned edges = 0;
+  bit [127:0] flipped [0:255];        // bits flipped since the last write of each word
+  bit         read_last = 1'b0;
+  bit [7:0]   read_address = '0;
+  bit [127:0] read_word = '0;
+  bit [127:0] read_flipped = '0;
+  bit         read_fault = 1'b0;      // the read took a request
+
+  initial begin
+    id = enroll($sformatf("%m"));
+    for (int a = 0; a < 256; a++) begin
+      flipped[a] = '0;
+    end
+  end
+
   // A write returns the old word on rd_out.
-  always_ff @(posedge clk) begin
+  always @(posedge clk) begin
+    bit [127:0] word;
+    bit [127:0] mask;
+    int         count;
+
+    edges++;
+    if (ce_in && id < MACROS) begin
+      held[id] = 1'b0;
+    end
+
+    // The read of the edge before, unless this edge writes its word
+    if (read_last && id < MACROS) begin
+      if (ce_in && we_in && addr_in == read_address) begin
+        if (read_fault && request[id] == FAULT_BYPASS) begin
+          applied[id]++;
+          request[id] = FAULT_NONE;
+        end else if (read_fault) begin
+          lost[id]++;
+        end
+      end else begin
+        count = failing(read_word, read_flipped);
+        counted[id] += count;
+        if (count >= 2) begin
+          pair_reads[id]++;
+        end
+        if (read_fault) begin
+          applied[id]++;
+          request[id] = FAULT_NONE;
+        end
+      end
+    end
+    read_last = 1'b0;
+    read_fault = 1'b0;
+
     if (ce_in) begin
-      rd_out <= memory[addr_in];
+      word = memory[addr_in];
+      if (!we_in && id < MACROS) begin
+        if (request[id] != FAULT_NONE && request[id] != FAULT_BYPASS) begin
+          mask = fault_mask(request[id], request_choice[id], word);
+          if (together[id]) begin
+            candidate_edge[id] = edges;
+            candidate_mask[id] = mask;
+          end else if (mask != '0) begin
+            word ^= mask;
+            memory[addr_in] = word;
+            flipped[addr_in] ^= mask;
+            applied_address[id] = addr_in;
+            applied_mask[id] = mask;
+            read_fault = 1'b1;
+          end
+        end
+        read_last = 1'b1;
+        read_address = addr_in;
+        read_word = word;
+        read_flipped = flipped[addr_in];
+      end
+      rd_out <= word;
       if (we_in) begin
-        memory[addr_in] <= wd_in;
+        memory[addr_in] = wd_in;
+        flipped[addr_in] = '0;
       end
     end
   end
 
+  // A request posted together with others flips the word of this edge's
+  // read in mid-cycle, once every macro of the group has read a word that
+  // suits it. A bypass request does so when the next edge writes the word.
+  always @(negedge clk) begin
+    bit [127:0] mask;
+    mask = '0;
+    if (id < MACROS && read_last && together[id] && request[id] != FAULT_NONE && group_ready(edges)) begin
+      mask = candidate_mask[id];
+    end
+    if (id < MACROS && read_last && request[id] == FAULT_BYPASS && ce_in && we_in && addr_in == read_address) begin
+      mask = fault_mask(FAULT_BYPASS, request_choice[id], read_word);
+    end
+    if (mask != '0) begin
+      memory[read_address] ^= mask;
+      flipped[read_address] ^= mask;
+      read_word ^= mask;
+      read_flipped ^= mask;
+      rd_out <= read_word;
+      applied_address[id] = read_address;
+      applied_mask[id] = mask;
+      read_fault = 1'b1;
+    end
+
+    // A held word replaces rd_out in a cycle without access, as the word of
+    // an earlier read would stay there through a core reset. It is no read,
+    // so the macro counts nothing for it.
+    if (id < MACROS && request[id] == FAULT_HELD && !ce_in) begin
+      rd_out <= held_word(request_choice[id]);
+      applied_address[id] = '0;
+      applied_mask[id] = held_word(request_choice[id]);
+      applied[id]++;
+      held[id] = 1'b1;
+      request[id] = FAULT_NONE;
+    end
+  end
+
   // PINS FOR THE BENCH
   // The pins of each edge are kept for the bench's access-frame check, so
   // that the bench needs no path into the block.
diff --git a/model/ecs_model.sv b/model/ecs_model.sv
index 69a979a..88891b5 100644
--- a/model/ecs_model.sv
+++ b/model/ecs_model.sv
@@ -95,6 +95,7 @@ package ecs_model_pkg;
     bit [31:0] empty_strobes;
     bit [31:0] parity_drops;
     bit [31:0] overruns;
+    bit [31:0] heap_parity;     // this pipeline's share of HEAP_PARITY_COUNT
 
     // EVENTS OF THE LAST STEP
     bit       parity_event;
@@ -175,11 +176,17 @@ package ecs_model_pkg;
       empty_strobes = '0;
       parity_drops = '0;
       overruns = '0;
+      heap_parity = '0;
       parity_event = 1'b0;
       overrun_event = 1'b0;
       message_applied = 1'b0;
     endfunction
 
+    // Failing leaf entries of both heaps, found by the bench at the macros
+    function void heap_parity_errors(int count);
+      heap_parity += 32'(count);
+    endfunction
+
     function void clear_statistics();
       grants = 0;
       deviations = 0;
diff --git a/tb/ecs_tb.sv b/tb/ecs_tb.sv
index 3005ad8..1c7cc5d 100644
--- a/tb/ecs_tb.sv
+++ b/tb/ecs_tb.sv
@@ -3,6 +3,7 @@ module ecs_tb;
   timeprecision 1ps;
 
   import ecs_model_pkg::*;
+  import ecs_leaf_fault_pkg::*;
 
   localparam int        PIPES = 2;                    // must equal the block's PIPELINES
   localparam bit [31:0] ALL_PIPES = (32'd1 << PIPES) - 32'd1;
@@ -75,8 +76,8 @@ module ecs_tb;
     bit [31:0] high_value;
     bit [31:0] low_value;
     bit        low_runnable;
-    bit [2:0]  low_irq_must;
-    bit [2:0]  low_irq_may;
+    bit [3:0]  low_irq_must;
+    bit [3:0]  low_irq_may;
     bit        unchecked;
   } axi_request_t;
 
@@ -254,8 +255,17 @@ module ecs_tb;
   bit [3:0]     mirror_irq_enable = 4'h1;
   bit [19:0]    mirror_profile[ARRAY_PIPES][16];
   bit [9:0]     mirror_flow_select[ARRAY_PIPES];
-  bit [2:0]     irq_expected = '0;             // core interrupt causes since their last W1C
-  longint       irq_set_edge[3];               // edge that last set each core cause
+  bit [3:0]     irq_expected = '0;             // core interrupt causes since their last W1C
+  longint       irq_set_edge[4];               // edge that last set each core cause
+
+  // LEAF PARITY
+  int           leaf_pipe[MACROS];
+  int           leaf_heap[MACROS];             // 0 for F, 1 for E
+  longint       leaf_seen[MACROS];
+  bit           fault_posted[MACROS];
+  bit           schedule_open[ARRAY_PIPES];    // keys flipped: credits unchecked until a core reset
+  int           counts_across_pipes = 0;       // cycles with counts from two pipelines
+  int           counts_across_heaps = 0;       // cycles with counts from both heaps of one pipeline
 
   // REGISTERS THAT A CORE RESET RETURNS
   bit [15:0]    setup_delta_v = 16'h40;
@@ -603,10 +613,11 @@ module ecs_tb;
       vtime_change_cycle[p].delete();
       vtime_change_value[p].delete();
       vtime_last[p] = '0;
+      schedule_open[p] = 1'b0;
     end
     mirror_control = '0;
     mirror_delta_v = 16'h40;
-    irq_expected[2:1] = '0;
+    irq_expected[3:1] = '0;
   endfunction
 
   function automatic void update_core_state(longint n);
@@ -750,7 +761,11 @@ module ecs_tb;
     end
 
     // Credits
-    if (core_state == CORE_RUN) begin
+    if (core_state == CORE_RUN && schedule_open[p]) begin
+      while (model[p].credits_due.size() > 0 && model[p].credits_due[0].cycle <= n) begin
+        void'(model[p].credits_due.pop_front());
+      end
+    end else if (core_state == CORE_RUN) begin
       check_credit(p, n, valid, data);
     end else if (core_state == CORE_RESET && n == core_k + 2 && grace_valid[p]) begin
       // Registers clear at edge k+3, so the credit of slot cycle k still comes out
@@ -878,16 +893,26 @@ module ecs_tb;
     endcase
   endfunction
 
-  function automatic bit [2:0] irq_must();
-    return {irq_expected[2:1], core_reset_irq_must};
+  function automatic bit [3:0] irq_must();
+    return {irq_expected[3:1], core_reset_irq_must};
+  endfunction
+
+  function automatic bit [3:0] irq_may();
+    return {irq_expected[3:1], core_reset_irq_may};
   endfunction
 
-  function automatic bit [2:0] irq_may();
-    return {irq_expected[2:1], core_reset_irq_may};
+  function automatic bit [31:0] heap_parity_total();
+    bit [31:0] total;
+    total = '0;
+    for (int p = 0; p < PIPES; p++) begin
+      total += model[p].heap_parity;
+    end
+    return total;
   endfunction
 
   function automatic bit [31:0] counter_value(register_t kind, int p);
     case (kind)
+      REG_HEAP_PARITY_COUNT: return heap_parity_total();
       REG_CREDITS:       return model[p].credits;
       REG_EMPTY_STROBES: return model[p].empty_strobes;
       REG_PARITY_DROPS:  return model[p].parity_drops;
@@ -994,6 +1019,9 @@ module ecs_tb;
     bit [31:0] high;
     kind = decode(axi_slots[id].address, p, index);
     value = axi_slots[id].read_data;
+    if (schedule_open[p] && (kind == REG_VTIME || kind == REG_CREDITS || kind == REG_EMPTY_STROBES)) begin
+      return;
+    end
     case (kind)
       REG_ID: if (value != 32'h4543_5301) fail($sformatf("ID read %08h", value));
       REG_CONFIG: if (value != 32'(PIPES)) fail($sformatf("CONFIG read %08h", value));
@@ -1002,13 +1030,12 @@ module ecs_tb;
       REG_IRQ_ENABLE: if (value[3:0] != mirror_irq_enable) fail($sformatf("IRQ_ENABLE read %08h, expected %0h", value, mirror_irq_enable));
       REG_IRQ_STATUS: begin
         // A bit set over the whole access must read 1, and one clear over it 0
-        if (value[3] != 1'b0 || |(axi_slots[id].low_irq_must & irq_must() & ~value[2:0])
-            || |(~axi_slots[id].low_irq_may & ~irq_may() & value[2:0])) begin
-          fail($sformatf("IRQ_STATUS read %08h, expected bits %03b set and %03b clear", value,
+        if (|(axi_slots[id].low_irq_must & irq_must() & ~value[3:0])
+            || |(~axi_slots[id].low_irq_may & ~irq_may() & value[3:0])) begin
+          fail($sformatf("IRQ_STATUS read %08h, expected bits %04b set and %04b clear", value,
                          axi_slots[id].low_irq_must & irq_must(), ~axi_slots[id].low_irq_may & ~irq_may()));
         end
       end
-      REG_HEAP_PARITY_COUNT: if (value != '0) fail($sformatf("HEAP_PARITY_COUNT read %08h", value));
       REG_PIPE_STATUS: begin
         if (value[0] != 1'b0 || (value[1] != runnable[p] && value[1] != axi_slots[id].low_runnable)) begin
           fail($sformatf("PIPE_STATUS %0d read %08h, runnable %0b", p, value, runnable[p]));
@@ -1020,7 +1047,7 @@ module ecs_tb;
                          p, value[19:0], axi_slots[id].address_edge, cycle, model[p].vtime));
         end
       end
-      REG_CREDITS, REG_EMPTY_STROBES, REG_PARITY_DROPS, REG_OVERRUNS: begin
+      REG_CREDITS, REG_EMPTY_STROBES, REG_PARITY_DROPS, REG_OVERRUNS, REG_HEAP_PARITY_COUNT: begin
         low = axi_slots[id].low_value;
         high = counter_value(kind, p);
         if (value - low > high - low && !model_only) begin
@@ -1064,7 +1091,7 @@ module ecs_tb;
           core_reset_irq_may = 1'b0;
         end
         // The core clears at the second edge after the last handshake, and an event at that edge wins
-        for (int b = 1; b < 3; b++) begin
+        for (int b = 1; b < 4; b++) begin
           if (value[b] && irq_set_edge[b] < (axi_slots[id].address_edge > axi_slots[id].data_edge
                                              ? axi_slots[id].address_edge : axi_slots[id].data_edge) + 2) begin
             irq_expected[b] = 1'b0;
@@ -1371,11 +1398,45 @@ module ecs_tb;
     end
   endfunction
 
+  // Failing leaf entries that the macros counted at this edge, for the reads of the edge before
+  function automatic void collect_leaf_counts();
+    longint delta;
+    bit [3:0] pipes;
+    bit [3:0] finish_heaps;
+    bit [3:0] eligibility_heaps;
+    pipes = '0;
+    finish_heaps = '0;
+    eligibility_heaps = '0;
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      delta = counted[id] - leaf_seen[id];
+      leaf_seen[id] = counted[id];
+      // Faults go only to mapped macros, and a core reset clears what was counted.
+      if (delta != 0 && leaf_pipe[id] >= 0 && core_state == CORE_RUN) begin
+        model[leaf_pipe[id]].heap_parity_errors(int'(delta));
+        irq_expected[3] = 1'b1;
+        irq_set_edge[3] = cycle + 2;
+        pipes[leaf_pipe[id]] = 1'b1;
+        if (leaf_heap[id] == 0) begin
+          finish_heaps[leaf_pipe[id]] = 1'b1;
+        end else begin
+          eligibility_heaps[leaf_pipe[id]] = 1'b1;
+        end
+      end
+    end
+    if ($countones(pipes) >= 2) begin
+      counts_across_pipes++;
+    end
+    if (|(finish_heaps & eligibility_heaps)) begin
+      counts_across_heaps++;
+    end
+  endfunction
+
   // MAIN CYCLE
   function automatic void falling_edge();
     if (started && !finished) begin
       update_core_state(cycle);
       control_step(cycle);
+      collect_leaf_counts();
       for (int p = 0; p < PIPES; p++) begin
         step_pipe(p, cycle);
       end
@@ -1585,6 +1646,67 @@ module ecs_tb;
     end
   endtask
 
+  // Number that follows the first occurrence of name in a path, or -1
+  function automatic int path_number(string path, string name);
+    int position;
+    int number;
+    position = -1;
+    for (int i = 0; i + name.len() <= path.len(); i++) begin
+      if (path.substr(i, i + name.len() - 1) == name) begin
+        position = i + name.len();
+        break;
+      end
+    end
+    if (position < 0) begin
+      return -1;
+    end
+    while (position < path.len() && (path.getc(position) < "0" || path.getc(position) > "9")) begin
+      position++;
+    end
+    if (position >= path.len()) begin
+      return -1;
+    end
+    number = 0;
+    while (position < path.len() && path.getc(position) >= "0" && path.getc(position) <= "9") begin
+      number = 10 * number + int'(path.getc(position) - "0");
+      position++;
+    end
+    return number;
+  endfunction
+
+  function automatic bit path_has(string path, string name);
+    for (int i = 0; i + name.len() <= path.len(); i++) begin
+      if (path.substr(i, i + name.len() - 1) == name) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Each leaf macro is placed by its instance path: pipeline and heap
+  function automatic void map_leaf_macros();
+    bit [1:0] found[ARRAY_PIPES];
+    int       p;
+    int       heap;
+    if (macros != 2 * PIPES) begin
+      fail($sformatf("%0d leaf macros enrolled, expected %0d", macros, 2 * PIPES));
+    end
+    for (int q = 0; q < ARRAY_PIPES; q++) begin
+      found[q] = '0;
+    end
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      p = path_number(macro_path[id], "u_pipe");
+      heap = path_has(macro_path[id], "u_fheap") ? 0 : (path_has(macro_path[id], "u_eheap") ? 1 : -1);
+      if (p < 0 || p >= PIPES || heap < 0 || found[p][heap]) begin
+        fail($sformatf("leaf macro %s has no pipeline and heap of its own", macro_path[id]));
+      end else begin
+        found[p][heap] = 1'b1;
+        leaf_pipe[id] = p;
+        leaf_heap[id] = heap;
+      end
+    end
+  endfunction
+
   task automatic power_up();
     bit [31:0] value;
     rst_n = 1'b0;
@@ -1599,6 +1721,7 @@ module ecs_tb;
     #(off_edge(random_range(20, period_ps - 20)));
     rst_n = 1'b1;
     wait_run();
+    map_leaf_macros();
 
     // Pipeline count
     axi_read(ADDR_CONFIG, value);
@@ -4614,6 +4737,304 @@ module ecs_tb;
     endcase
   endtask
 
+  // LEAF PARITY
+  // Faults are put into the leaf words through the hooks of the macro model,
+  // at a read of a word that suits them, and faults posted at once at one
+  // edge in every macro. Flipped parity bits leave the keys alone, so every
+  // credit is still checked. Flipped key and valid bits leave the schedule
+  // unspecified, so credits go unchecked until a core reset.
+  function automatic void post_fault(int p, int heap, fault_t kind, bit at_once = 1'b0);
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      if (leaf_pipe[id] == p && (heap < 0 || leaf_heap[id] == heap)) begin
+        request_choice[id] = int'(random_word() >> 1);
+        together[id] = at_once;
+        request[id] = kind;
+        fault_posted[id] = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic string heap_name(int heap);
+    return heap == 0 ? "F" : "E";
+  endfunction
+
+  task automatic wait_faults(string what, int limit = 4000);
+    longint deadline;
+    bit     waiting;
+    deadline = cycle + limit;
+    do begin
+      waiting = 1'b0;
+      for (int id = 0; id < macros && id < MACROS; id++) begin
+        waiting |= fault_posted[id] && request[id] != FAULT_NONE;
+      end
+      if (waiting) begin
+        tick();
+      end
+    end while (waiting && cycle < deadline);
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      if (!fault_posted[id]) begin
+        continue;
+      end
+      if (request[id] != FAULT_NONE) begin
+        fail($sformatf("%s: no read of a suitable word in %s of pipeline %0d within %0d cycles", what,
+                       heap_name(leaf_heap[id]), leaf_pipe[id], limit));
+        request[id] = FAULT_NONE;
+      end else begin
+        $display("%s: %s of pipeline %0d, word %0d, bits %032h flipped by cycle %0d, %0d failing entries counted there so far",
+                 what, heap_name(leaf_heap[id]), leaf_pipe[id], applied_address[id], applied_mask[id], cycle, counted[id]);
+      end
+      fault_posted[id] = 1'b0;
+    end
+  endtask
+
+  task automatic wait_heap_sizes(int finish_size, int eligibility_size, int limit);
+    longint deadline;
+    bit     waiting;
+    deadline = cycle + limit;
+    do begin
+      waiting = 1'b0;
+      for (int p = 0; p < PIPES; p++) begin
+        waiting |= model[p].finish_heap.size() < finish_size || model[p].elig_heap.size() < eligibility_size;
+      end
+      if (waiting) begin
+        tick();
+      end
+    end while (waiting && cycle < deadline);
+    if (waiting) begin
+      fail($sformatf("heaps short of %0d entries in F and %0d in E after %0d cycles", finish_size, eligibility_size, limit));
+    end
+  endtask
+
+  // Exact in quiet phases. The other runs read both only at their end, so
+  // that their stimulus stays as it was.
+  task automatic check_heap_parity();
+    expect_read(ADDR_HEAP_PARITY_COUNT, '1, heap_parity_total(), "HEAP_PARITY_COUNT");
+    expect_read(ADDR_IRQ_STATUS, 32'h8, {28'd0, irq_expected[3], 3'd0}, "IRQ_STATUS bit 3");
+  endtask
+
+  // Both reads are checked against the macros' counts over the access
+  task automatic read_heap_parity(string what);
+    bit [31:0] count;
+    bit [31:0] status;
+    axi_read(ADDR_HEAP_PARITY_COUNT, count);
+    axi_read(ADDR_IRQ_STATUS, status);
+    $display("%s: HEAP_PARITY_COUNT %0d (macros %0d), IRQ_STATUS %08h, irq %0b", what, count, heap_parity_total(), status, irq);
+  endtask
+
+  // Turn-ons of 1,000 flows fill F beyond its level-4 entries
+  task automatic fill_finish_heaps();
+    int order[$];
+    int index;
+    int flow;
+    for (int p = 0; p < PIPES; p++) begin
+      order.delete();
+      for (int f = 0; f < 1024; f++) begin
+        order.push_back(f);
+      end
+      for (int i = 1023; i > 0; i--) begin
+        index = random_range(0, i);
+        flow = order[i];
+        order[i] = order[index];
+        order[index] = flow;
+      end
+      for (int i = 0; i < 1000; i++) begin
+        send(p, 10'(order[i]), 1'b1, 4'(random_range(0, 15)));
+      end
+      strobes(p, STROBE_RANDOM, 16, 48);
+    end
+  endtask
+
+  // A word with a failing entry is put on the read data of every leaf macro
+  // in cycle k+4 of a core reset, after the last access at edge k+3. It must
+  // still be there in cycle m+2, the first out of reset, which judges no read.
+  task automatic core_reset_with_held_words();
+    bit missing;
+    for (int p = 0; p < PIPES; p++) begin
+      traffic_on[p] = 1'b0;
+      strobe_mode[p] = STROBE_OFF;
+      strobe_at[p].delete();
+      message_queue[p].delete();
+    end
+    @(rising);
+    #(off_edge(period_ps / 2));
+    rst_n = 1'b0;
+    wait_cycle(core_k + 4);
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      together[id] = 1'b0;
+      request_choice[id] = id;
+      request[id] = FAULT_HELD;
+    end
+    tick();
+    wait_cycle(core_k + 8);
+    #(off_edge(period_ps / 2));
+    rst_n = 1'b1;
+    #0.001;
+    while (core_m == NEVER || cycle < core_m + 2) begin
+      tick();
+    end
+
+    missing = 1'b0;
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      if (request[id] != FAULT_NONE || !held[id]) begin
+        fail($sformatf("held word: not on the read data of %s of pipeline %0d in cycle %0d, the first out of reset",
+                       heap_name(leaf_heap[id]), leaf_pipe[id], cycle));
+        request[id] = FAULT_NONE;
+        missing = 1'b1;
+      end else begin
+        $display("held word: %s of pipeline %0d, %032h on the read data from cycle %0d to %0d",
+                 heap_name(leaf_heap[id]), leaf_pipe[id], applied_mask[id], core_k + 4, cycle);
+      end
+    end
+    if (!missing) begin
+      wait_run();
+      restore();
+    end
+  endtask
+
+  task automatic test_heap_parity();
+    int lost_total;
+    watchdog_cycles = 40000;
+    default_setup();
+    setup_delta_v = 16'd101;
+    for (int p = 0; p < PIPES; p++) begin
+      for (int k = 0; k < 16; k++) begin
+        setup_profiles[p][k] = 20'(random_range(103424, 131072));
+      end
+    end
+    power_up();
+    restore();
+    axi_write(ADDR_IRQ_ENABLE, 32'h8);
+    check_irq_pin(1'b0, "no leaf fault yet");
+
+    fill_finish_heaps();
+    wait_heap_sizes(700, 0, 6000);
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 0, FAULT_PARITY);
+    end
+    wait_faults("parity bit");
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 0, FAULT_PAIR);
+    end
+    wait_faults("two parity bits");
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 0, FAULT_BYPASS);
+    end
+    wait_faults("parity bit in a word that the bypass replaces");
+    for (int p = 0; p < PIPES; p++) begin
+      wait_messages(p);
+    end
+    read_heap_parity("faults in F under turn-ons");
+
+    // Strobes at full rate move the served flows into E
+    for (int p = 0; p < PIPES; p++) begin
+      strobes(p, STROBE_PERIODIC, 4);
+    end
+    wait_heap_sizes(400, 400, 4000);
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, -1, FAULT_PARITY, 1'b1);
+    end
+    wait_faults("parity bit in every leaf at one edge");
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 1, FAULT_BYPASS);
+    end
+    wait_faults("parity bit in a word that the bypass replaces");
+    wait_heap_sizes(0, 700, 4000);
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 1, FAULT_PAIR);
+    end
+    wait_faults("two parity bits");
+    tick(20);
+    check_irq_pin(1'b1, "leaf parity errors counted");
+    quiesce(100);
+    read_heap_parity("parity-bit faults");
+    check_counters();
+    check_heap_parity();
+
+    // W1C with the heaps idle
+    axi_write(ADDR_IRQ_STATUS, 32'h8);
+    expect_read(ADDR_IRQ_STATUS, 32'h8, 32'h0, "HEAP_PARITY after its W1C");
+    check_irq_pin(1'b0, "HEAP_PARITY cleared");
+    read_heap_parity("after the W1C");
+
+    // Key and valid bits, with the schedule open until the core reset
+    for (int p = 0; p < PIPES; p++) begin
+      schedule_open[p] = 1'b1;
+      strobes(p, STROBE_PERIODIC, 4);
+    end
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 1, FAULT_KEY);
+    end
+    wait_faults("key bit");
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 1, FAULT_VALID);
+    end
+    wait_faults("valid bit of an empty entry");
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 1, FAULT_DOUBLE);
+    end
+    wait_faults("key bit and parity bit of one entry");
+    tick(20);
+    quiesce(100);
+    read_heap_parity("key and valid faults");
+    check_irq_pin(1'b1, "key and valid faults");
+
+    // The core reset clears the count and the bit and closes the open schedule
+    core_reset_and_restore();
+    read_heap_parity("after the core reset");
+    check_irq_pin(1'b0, "after the core reset");
+    for (int p = 0; p < PIPES; p++) begin
+      traffic(p, 1'b1, 1, 1024, 300, 0, 7);
+      strobes(p, STROBE_PERIODIC, 4, 4, p);
+    end
+    tick(1500);
+    quiesce();
+    check_counters();
+    check_heap_parity();
+
+    // Failing words held on the read data through a core reset count nothing,
+    // and the first faulty read after it counts as usual
+    core_reset_with_held_words();
+    tick(20);
+    check_irq_pin(1'b0, "words held through the core reset");
+    expect_read(ADDR_HEAP_PARITY_COUNT, '1, 32'd0, "HEAP_PARITY_COUNT after words held through the core reset");
+    expect_read(ADDR_IRQ_STATUS, 32'h8, 32'h0, "HEAP_PARITY after words held through the core reset");
+    fill_finish_heaps();
+    wait_heap_sizes(700, 0, 6000);
+    check_irq_pin(1'b0, "turn-ons after the held words");
+    for (int p = 0; p < PIPES; p++) begin
+      post_fault(p, 0, FAULT_PARITY);
+    end
+    wait_faults("parity bit after the held words");
+    tick(20);
+    check_irq_pin(1'b1, "first faulty read after the held words");
+    quiesce(100);
+    read_heap_parity("after the held words");
+    check_counters();
+    check_heap_parity();
+
+    lost_total = 0;
+    for (int id = 0; id < macros && id < MACROS; id++) begin
+      lost_total += lost[id];
+    end
+    $display("leaf parity: %0d cycles with counts from two pipelines, %0d from both heaps of one pipeline, %0d faults lost to the bypass and taken again",
+             counts_across_pipes, counts_across_heaps, lost_total);
+    if (counts_across_pipes == 0 || counts_across_heaps == 0) begin
+      fail("no cycle counted failing entries from two pipelines, or from both heaps of one pipeline");
+    end
+  endtask
+
+  // Every run ends with the count and the bit as the macros found them
+  task automatic heap_parity_final();
+    bit [31:0] value;
+    int        id;
+    id = post_read(ADDR_HEAP_PARITY_COUNT);
+    wait_request(id);
+    value = axi_slots[id].read_data;
+    id = post_read(ADDR_IRQ_STATUS);
+    wait_request(id);
+    $display("leaf parity: %0d failing entries found at the macros, HEAP_PARITY_COUNT read %0d", heap_parity_total(), value);
+  endtask
+
   // MODEL SELF-CHECK
   task automatic model_case(ecs_model m, longint cycles, longint strobe_edges_in[$], longint accept_cycles[$],
                             bit [15:0] accept_data[$]);
@@ -4792,8 +5213,10 @@ module ecs_tb;
       "model_check":    test_model_check();
       "meetings":       test_meetings();
       "disable_admission", "disable_e_admission", "fast_strobes", "parked_stream": test_admission(test_name);
+      "heap_parity":    test_heap_parity();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
+    heap_parity_final();
   endtask
 
   initial begin
@@ -4834,6 +5257,15 @@ module ecs_tb;
         mirror_profile[p][k] = 20'h40;
       end
     end
+    for (int id = 0; id < MACROS; id++) begin
+      leaf_pipe[id] = -1;
+      leaf_heap[id] = -1;
+      leaf_seen[id] = 0;
+      fault_posted[id] = 1'b0;
+    end
+    for (int p = 0; p < ARRAY_PIPES; p++) begin
+      schedule_open[p] = 1'b0;
+    end
     if ($value$plusargs("test=%s", text)) begin
       test_name = text;
     end
