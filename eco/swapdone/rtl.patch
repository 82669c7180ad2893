diff -ru a/rtl/bank_state.sv b/rtl/bank_state.sv
--- a/rtl/bank_state.sv
+++ b/rtl/bank_state.sv
@@ -24,6 +24,7 @@
   input  logic [15:0] swap_block,
   output logic        active_valid_next,
   output logic        active_bank_next,
+  output logic        swap_event,
 
   output logic        active_valid,
   output logic        active_bank,
@@ -131,6 +132,7 @@
   assign swap = swap_check && armed && swap_distance < 16'd64;
   assign active_valid_next = active_valid || swap;
   assign active_bank_next = swap ? armed_bank : active_bank;
+  assign swap_event = swap;
 
   // Loaded flags: a swap clears the bank it deactivates, and the first
   // message of an update clears its bank.
diff -ru a/rtl/feedback.sv b/rtl/feedback.sv
--- a/rtl/feedback.sv
+++ b/rtl/feedback.sv
@@ -35,6 +35,7 @@
   input  logic [15:0] swap_block,
   output logic        active_valid_next,
   output logic        active_bank_next,
+  output logic        swap_event,
   output logic        entry_write,
   output logic        entry_bank,
   output logic [6:0]  entry_address,
@@ -74,6 +75,7 @@
     .swap_block          (swap_block),
     .active_valid_next   (active_valid_next),
     .active_bank_next    (active_bank_next),
+    .swap_event          (swap_event),
     .active_valid        (active_valid),
     .active_bank         (active_bank),
     .loaded              (loaded),
diff -ru a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -47,7 +47,7 @@
   localparam int DSP  = 1;
   localparam int RX   = 2;
 
-  localparam logic [31:0] IDENTITY = {16'h5458, 8'h02, 8'(W)};
+  localparam logic [31:0] IDENTITY = {16'h5458, 8'h03, 8'(W)};
 
   logic [2:0]  acknowledge_seen;
   logic [4:0]  reset_seen_n;
diff -ru a/rtl/regs_dsp.sv b/rtl/regs_dsp.sv
--- a/rtl/regs_dsp.sv
+++ b/rtl/regs_dsp.sv
@@ -39,7 +39,8 @@
   input  logic [15:0] last_block,
   input  logic        last_block_valid,
   input  logic [15:0] drop_active_count,
-  input  logic [15:0] drop_sequence_count
+  input  logic [15:0] drop_sequence_count,
+  input  logic        swap_event
 );
 
   localparam logic [2:0] SKEW          = 3'd0;
@@ -53,6 +54,8 @@
   logic [31:0] access_read_data;
   logic        skew_write;
   logic        arm_write;
+  logic        swap_status_write;
+  logic        swap_done;
   logic        config_clk;
 
   reg_port u_port (
@@ -68,12 +71,13 @@
 
   assign skew_write = access & write & (address == SKEW);
   assign arm_write  = access & write & (address == ARM);
+  assign swap_status_write = access & write & (address == SWAP_STATUS);
 
   always_comb begin
     case (address)
       SKEW:          access_read_data = {16'd0, invert_yq, skew_yq, invert_yi, skew_yi, invert_xq, skew_xq, invert_xi, skew_xi};
       ARM:           access_read_data = {armed, 14'd0, armed_bank, armed_block};
-      SWAP_STATUS:   access_read_data = {last_swap_block, 9'd0, refused_unloaded, refused_late, armed,
+      SWAP_STATUS:   access_read_data = {last_swap_block, 8'd0, swap_done, refused_unloaded, refused_late, armed,
                                          loaded[1], loaded[0], active_bank, active_valid};
       LAST_BLOCK:    access_read_data = {15'd0, last_block_valid, last_block};
       DROP_ACTIVE:   access_read_data = {16'd0, drop_active_count};
@@ -120,6 +124,20 @@
     end
   end
 
+  // Swap done, set by a swap and cleared by any write to SWAP_STATUS. A swap
+  // in the cycle of the clearing write wins, so that no swap is lost. The
+  // flop is on the free-running clock because the swap comes from the bank
+  // state, not from a register write.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      swap_done <= 1'b0;
+    end else if (swap_event) begin
+      swap_done <= 1'b1;
+    end else if (swap_status_write) begin
+      swap_done <= 1'b0;
+    end
+  end
+
   // One-cycle requests to the bank state
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/txdsp.sv b/rtl/txdsp.sv
--- a/rtl/txdsp.sv
+++ b/rtl/txdsp.sv
@@ -199,6 +199,7 @@
   logic                refused_late;
   logic                refused_unloaded;
   logic [15:0]         last_swap_block;
+  logic                swap_event;
   logic [15:0]         last_block;
   logic                last_block_valid;
   logic [15:0]         drop_active_count;
@@ -409,6 +410,7 @@
     .swap_block         (swap_block),
     .active_valid_next  (active_valid_next),
     .active_bank_next   (active_bank_next),
+    .swap_event         (swap_event),
     .entry_write        (entry_write),
     .entry_bank         (entry_bank),
     .entry_address      (entry_address),
@@ -507,7 +509,8 @@
     .last_block         (last_block),
     .last_block_valid   (last_block_valid),
     .drop_active_count  (drop_active_count),
-    .drop_sequence_count(drop_sequence_count)
+    .drop_sequence_count(drop_sequence_count),
+    .swap_event         (swap_event)
   );
 
   regs_rx u_regs_rx (
