diff --git a/rtl/ecs.sv b/rtl/ecs.sv
index eac0f12..f72abe0 100644
--- a/rtl/ecs.sv
+++ b/rtl/ecs.sv
@@ -49,7 +49,7 @@ module ecs #(
   logic                          bus_done;
   logic                          core_busy;
   logic                          core_reset;
-  logic [2:1]                    core_irq;
+  logic [3:1]                    core_irq;
 
   logic                          sweep;
   logic [7:0]                    sweep_addr;
@@ -63,6 +63,7 @@ module ecs #(
   logic [PIPELINES-1:0][31:0]    reg_rdata;
   logic [PIPELINES-1:0]          parity_event;
   logic [PIPELINES-1:0]          overrun_event;
+  logic [PIPELINES-1:0][3:0]     heap_parity;
 
   // RESETS
   ecs_reset_sync u_core_reset (
@@ -139,7 +140,8 @@ module ecs #(
     .reg_wdata     (reg_wdata),
     .reg_rdata     (reg_rdata),
     .parity_event  (parity_event),
-    .overrun_event (overrun_event)
+    .overrun_event (overrun_event),
+    .heap_parity   (heap_parity)
   );
 
   // PIPELINES
@@ -179,7 +181,8 @@ module ecs #(
       .reg_wdata     (reg_wdata),
       .reg_rdata     (reg_rdata[p]),
       .parity_event  (parity_event[p]),
-      .overrun_event (overrun_event[p])
+      .overrun_event (overrun_event[p]),
+      .heap_parity   (heap_parity[p])
     );
   end
 
diff --git a/rtl/ecs_axi_slave.sv b/rtl/ecs_axi_slave.sv
index d312110..857c552 100644
--- a/rtl/ecs_axi_slave.sv
+++ b/rtl/ecs_axi_slave.sv
@@ -26,7 +26,7 @@ module ecs_axi_slave (
   // Core state
   input  logic        core_busy,
   input  logic        core_reset,
-  input  logic [2:1]  core_irq,
+  input  logic [3:1]  core_irq,
 
   // Register bus to the core
   output logic        bus_valid,
@@ -240,7 +240,7 @@ module ecs_axi_slave (
   end
 
   // INTERRUPT
-  assign irq_causes = {1'b0, core_irq, core_reset_seen};
+  assign irq_causes = {core_irq, core_reset_seen};
 
   always_ff @(posedge aclk) begin
     if (rst) begin
diff --git a/rtl/ecs_global_ctrl.sv b/rtl/ecs_global_ctrl.sv
index b085a9b..7d1be0c 100644
--- a/rtl/ecs_global_ctrl.sv
+++ b/rtl/ecs_global_ctrl.sv
@@ -17,7 +17,7 @@ module ecs_global_ctrl #(
   // Core state seen by the AXI slave
   output logic                      core_busy,
   output logic                      core_reset,
-  output logic [2:1]                core_irq,
+  output logic [3:1]                core_irq,
 
   // Frame and global registers to the pipelines
   output logic                      sweep,
@@ -33,7 +33,8 @@ module ecs_global_ctrl #(
   output logic [31:0]               reg_wdata,
   input  logic [PIPELINES-1:0][31:0] reg_rdata,
   input  logic [PIPELINES-1:0]      parity_event,
-  input  logic [PIPELINES-1:0]      overrun_event
+  input  logic [PIPELINES-1:0]      overrun_event,
+  input  logic [PIPELINES-1:0][3:0] heap_parity
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4543_5301;
@@ -43,6 +44,7 @@ module ecs_global_ctrl #(
   localparam logic [5:0] WORD_CONTROL = 6'h02;
   localparam logic [5:0] WORD_DELTA_V = 6'h03;
   localparam logic [5:0] WORD_IRQ_STATUS = 6'h04;
+  localparam logic [5:0] WORD_HEAP_PARITY_COUNT = 6'h06;
 
   logic                 bus_valid_last;
   logic                 take;
@@ -56,9 +58,11 @@ module ecs_global_ctrl #(
   logic [31:0]          global_rdata;
   logic [31:0]          read_value;
   logic                 rst_last;
-  logic [2:1]           irq_status;
-  logic [2:1]           irq_events;
-  logic [2:1]           irq_clear;
+  logic [3:1]           irq_status;
+  logic [3:1]           irq_events;
+  logic [3:1]           irq_clear;
+  logic [5:0]           heap_parity_sum;
+  logic [31:0]          heap_parity_count;
 
   // FRAME COUNTER
   always_ff @(posedge clk) begin
@@ -166,10 +170,26 @@ module ecs_global_ctrl #(
     end
   end
 
+  // HEAP PARITY COUNTER
+  always_comb begin
+    heap_parity_sum = 6'd0;
+    for (int p = 0; p < PIPELINES; p++) begin
+      heap_parity_sum = heap_parity_sum + 6'(heap_parity[p]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      heap_parity_count <= 32'd0;
+    end else if (heap_parity_sum != 6'd0) begin
+      heap_parity_count <= heap_parity_count + 32'(heap_parity_sum);
+    end
+  end
+
   // INTERRUPT CAUSES
   // An event in the cycle of a clearing write leaves its bit set.
-  assign irq_events = {|overrun_event, |parity_event};
-  assign irq_clear = (global_write && request_addr[7:2] == WORD_IRQ_STATUS) ? request_wdata[2:1] : 2'b00;
+  assign irq_events = {heap_parity_sum != 6'd0, |overrun_event, |parity_event};
+  assign irq_clear = (global_write && request_addr[7:2] == WORD_IRQ_STATUS) ? request_wdata[3:1] : 3'b000;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -187,7 +207,8 @@ module ecs_global_ctrl #(
         WORD_CONFIG:     global_rdata <= 32'(PIPELINES);
         WORD_CONTROL:    global_rdata <= 32'(enable);
         WORD_DELTA_V:    global_rdata <= {16'd0, delta_v};
-        WORD_IRQ_STATUS: global_rdata <= {29'd0, irq_status, 1'b0};
+        WORD_IRQ_STATUS: global_rdata <= {28'd0, irq_status, 1'b0};
+        WORD_HEAP_PARITY_COUNT: global_rdata <= heap_parity_count;
         default:         global_rdata <= 32'd0;
       endcase
     end
diff --git a/rtl/ecs_heap.sv b/rtl/ecs_heap.sv
index 85f4214..0e9acea 100644
--- a/rtl/ecs_heap.sv
+++ b/rtl/ecs_heap.sv
@@ -25,7 +25,8 @@ module ecs_heap
   output logic [KEY_W-1:0] l1_key,
   output logic             l1_flag,          // flag of l1_key's flow, with LEVEL1_FLAG
   output logic             next_root_valid,
-  output logic [KEY_W-1:0] next_root_key
+  output logic [KEY_W-1:0] next_root_key,
+  output logic [3:0]       parity_error      // leaf entries that failed parity in the cycle before
 );
 
   // An operation issued in cycle c is at stage j in cycle c+j-1, where it
@@ -873,8 +874,9 @@ module ecs_heap
   end
 
   // LEAF MEMORY
-  // Word: entries in bits 119:0, valid bits in 123:120. Bits 127:124 are
-  // reserved and written 0. The ranks of the entries are in the level-4 word.
+  // Word: entries in bits 119:0, valid bits in 123:120, and in 127:124 the
+  // even parity of each entry over its tag, flow and valid bit. The ranks of
+  // the entries are in the level-4 word and have no parity.
   logic [127:0]          leaf_rdata;
   logic [127:0]          leaf_wdata;
   logic [4*ENTRY_W-1:0]  leaf_entries;
@@ -887,11 +889,18 @@ module ecs_heap
   logic                  leaf_ce;
   logic                  leaf_we;
   logic [7:0]            leaf_addr;
+  logic [3:0]            leaf_parity;
 
   assign leaf_ce    = sweep | leaf_final | op3_active;
   assign leaf_we    = sweep | leaf_final;
   assign leaf_addr  = sweep ? sweep_addr : (leaf_final ? leaf_address : {op3_position, index4});
-  assign leaf_wdata = {4'd0, leaf_word_valid, leaf_entries};
+  assign leaf_wdata = {leaf_parity, leaf_word_valid, leaf_entries};
+
+  always_comb begin
+    for (int e = 0; e < 4; e++) begin
+      leaf_parity[e] = ^{leaf_word_valid[e], leaf_entries[ENTRY_W*e +: ENTRY_W]};
+    end
+  end
 
   // The held leaf word keeps tag and flow only. Its ranks are read from the
   // held level-4 word at op4_position, which belongs to the same operation in
@@ -1062,6 +1071,29 @@ module ecs_heap
     level4_take <= take_key5;
   end
 
+  // LEAF PARITY
+  // Every macro read is checked in the cycle of its data, except a word that
+  // the bypass replaces. Reads and writes of the leaf fall on alternate edges.
+  logic       leaf_read;
+  logic [3:0] leaf_check;
+
+  always_comb begin
+    for (int e = 0; e < 4; e++) begin
+      leaf_check[e] = leaf_read & ~leaf_bypass & leaf_rdata[120 + e]
+                    & ^{leaf_rdata[124 + e], leaf_rdata[120 + e], leaf_rdata[ENTRY_W*e +: ENTRY_W]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      leaf_read    <= 1'b0;
+      parity_error <= 4'd0;
+    end else begin
+      leaf_read    <= op3_active;
+      parity_error <= leaf_check;
+    end
+  end
+
   // OPERATION RULES
   always_ff @(posedge clk) begin
     if (!rst) begin
diff --git a/rtl/ecs_pipeline.sv b/rtl/ecs_pipeline.sv
index 6c0f4ee..226ce40 100644
--- a/rtl/ecs_pipeline.sv
+++ b/rtl/ecs_pipeline.sv
@@ -22,7 +22,8 @@ module ecs_pipeline
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
   output logic        parity_event,
-  output logic        overrun_event
+  output logic        overrun_event,
+  output logic [3:0]  heap_parity          // leaf parity errors of both heaps
 );
 
   // CYCLE KINDS
@@ -54,6 +55,8 @@ module ecs_pipeline
   logic [KEY_W-1:0]  eligibility_root_key;
   logic              eligibility_next_valid;
   logic [KEY_W-1:0]  eligibility_next_key;
+  logic [3:0]        finish_parity_error;
+  logic [3:0]        eligibility_parity_error;
 
   // UNIT SIGNALS
   logic              message_write;
@@ -246,7 +249,8 @@ module ecs_pipeline
     .l1_key          (finish_level1_key),
     .l1_flag         (finish_level1_active),
     .next_root_valid (),
-    .next_root_key   ()
+    .next_root_key   (),
+    .parity_error    (finish_parity_error)
   );
 
   ecs_heap #(
@@ -272,9 +276,28 @@ module ecs_pipeline
     .l1_key          (),
     .l1_flag         (),
     .next_root_valid (eligibility_next_valid),
-    .next_root_key   (eligibility_next_key)
+    .next_root_key   (eligibility_next_key),
+    .parity_error    (eligibility_parity_error)
   );
 
+  // HEAP PARITY
+  logic [3:0] heap_parity_sum;
+
+  always_comb begin
+    heap_parity_sum = 4'd0;
+    for (int e = 0; e < 4; e++) begin
+      heap_parity_sum = heap_parity_sum + 4'(finish_parity_error[e]) + 4'(eligibility_parity_error[e]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      heap_parity <= 4'd0;
+    end else begin
+      heap_parity <= heap_parity_sum;
+    end
+  end
+
   // TAG UNIT
   ecs_tag_unit u_tag (
     .clk             (clk),
