diff --git a/rtl/output_stage.sv b/rtl/output_stage.sv
index b54bfc9..03e7771 100644
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -1,8 +1,9 @@
-// Output reorder, DAC rounding and skew delays of the inverse transform's blocks.
+// Output reorder, DAC rounding, skew delays and polarity of the inverse transform's blocks.
 // Each block is written in bit-reversed order into one half of two register
 // files (X and Y, one sample per entry) and read back in natural order from
 // sample 9 to 63, both polarizations at once. Every tributary goes through its
-// own 0 to 7 sample delay, and the DAC port shows undelayed samples 16 to 63.
+// own 0 to 7 sample delay and, if set, an inversion of its code, and the DAC
+// port shows undelayed samples 16 to 63.
 module output_stage
   import txdsp_pkg::*;
 (
@@ -17,6 +18,10 @@ module output_stage
   input  logic [2:0]          skew_xq,
   input  logic [2:0]          skew_yi,
   input  logic [2:0]          skew_yq,
+  input  logic                invert_xi,
+  input  logic                invert_xq,
+  input  logic                invert_yi,
+  input  logic                invert_yq,
   output logic                dac_valid,
   output logic [7:0]          dac_xi,
   output logic [7:0]          dac_xq,
@@ -53,6 +58,10 @@ module output_stage
   logic [2:0]  delay_xq;
   logic [2:0]  delay_yi;
   logic [2:0]  delay_yq;
+  logic        inverted_xi;
+  logic        inverted_xq;
+  logic        inverted_yi;
+  logic        inverted_yq;
   logic [2:0]  window;
   logic [63:0] rdata_x;
   logic [63:0] rdata_y;
@@ -162,7 +171,7 @@ module output_stage
     end
   end
 
-  // skew and tag held for the whole read
+  // skew, polarity and tag held for the whole read
   always_ff @(posedge clk) begin
     if (writing && position == READ_START) begin
       read_tag <= write_tag;
@@ -170,6 +179,10 @@ module output_stage
       delay_xq <= skew_xq;
       delay_yi <= skew_yi;
       delay_yq <= skew_yq;
+      inverted_xi <= invert_xi;
+      inverted_xq <= invert_xq;
+      inverted_yi <= invert_yi;
+      inverted_yq <= invert_yq;
     end
   end
 
@@ -204,10 +217,10 @@ module output_stage
       dac_tag <= '0;
     end else begin
       dac_valid <= 1'b1;
-      dac_xi <= tap_xi[delay_xi];
-      dac_xq <= tap_xq[delay_xq];
-      dac_yi <= tap_yi[delay_yi];
-      dac_yq <= tap_yq[delay_yq];
+      dac_xi <= tap_xi[delay_xi] ^ {8{inverted_xi}};
+      dac_xq <= tap_xq[delay_xq] ^ {8{inverted_xq}};
+      dac_yi <= tap_yi[delay_yi] ^ {8{inverted_yi}};
+      dac_yq <= tap_yq[delay_yq] ^ {8{inverted_yq}};
       dac_tag <= read_tag;
     end
   end
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 4286484..c8d7fab 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -47,7 +47,7 @@ module regs
   localparam int DSP  = 1;
   localparam int RX   = 2;
 
-  localparam logic [31:0] IDENTITY = {16'h5458, 8'h01, 8'(W)};
+  localparam logic [31:0] IDENTITY = {16'h5458, 8'h02, 8'(W)};
 
   logic [2:0]  acknowledge_seen;
   logic [4:0]  reset_seen_n;
diff --git a/rtl/regs_dsp.sv b/rtl/regs_dsp.sv
index fb09966..c211f7d 100644
--- a/rtl/regs_dsp.sv
+++ b/rtl/regs_dsp.sv
@@ -15,6 +15,10 @@ module regs_dsp (
   output logic [2:0]  skew_xq,
   output logic [2:0]  skew_yi,
   output logic [2:0]  skew_yq,
+  output logic        invert_xi,
+  output logic        invert_xq,
+  output logic        invert_yi,
+  output logic        invert_yq,
 
   output logic        arm_request,
   output logic        arm_cancel,
@@ -67,7 +71,7 @@ module regs_dsp (
 
   always_comb begin
     case (address)
-      SKEW:          access_read_data = {17'd0, skew_yq, 1'b0, skew_yi, 1'b0, skew_xq, 1'b0, skew_xi};
+      SKEW:          access_read_data = {16'd0, invert_yq, skew_yq, invert_yi, skew_yi, invert_xq, skew_xq, invert_xi, skew_xi};
       ARM:           access_read_data = {armed, 14'd0, armed_bank, armed_block};
       SWAP_STATUS:   access_read_data = {last_swap_block, 9'd0, refused_unloaded, refused_late, armed,
                                          loaded[1], loaded[0], active_bank, active_valid};
@@ -78,7 +82,7 @@ module regs_dsp (
     endcase
   end
 
-  // Skew and arm fields
+  // Skew, polarity and arm fields
   clock_gate u_config_gate (
     .clk        (clk),
     .enable     (rst | skew_write | arm_write),
@@ -92,11 +96,19 @@ module regs_dsp (
       skew_xq <= '0;
       skew_yi <= '0;
       skew_yq <= '0;
+      invert_xi <= 1'b0;
+      invert_xq <= 1'b0;
+      invert_yi <= 1'b0;
+      invert_yq <= 1'b0;
     end else if (skew_write) begin
       skew_xi <= write_data[2:0];
       skew_xq <= write_data[6:4];
       skew_yi <= write_data[10:8];
       skew_yq <= write_data[14:12];
+      invert_xi <= write_data[3];
+      invert_xq <= write_data[7];
+      invert_yi <= write_data[11];
+      invert_yq <= write_data[15];
     end
   end
 
diff --git a/rtl/txdsp.sv b/rtl/txdsp.sv
index d7deae1..4b185fa 100644
--- a/rtl/txdsp.sv
+++ b/rtl/txdsp.sv
@@ -180,6 +180,10 @@ module txdsp
   logic [2:0]          skew_xq;
   logic [2:0]          skew_yi;
   logic [2:0]          skew_yq;
+  logic                invert_xi;
+  logic                invert_xq;
+  logic                invert_yi;
+  logic                invert_yq;
   logic                arm_request;
   logic                arm_cancel;
   logic                arm_bank;
@@ -358,6 +362,10 @@ module txdsp
     .skew_xq  (skew_xq),
     .skew_yi  (skew_yi),
     .skew_yq  (skew_yq),
+    .invert_xi(invert_xi),
+    .invert_xq(invert_xq),
+    .invert_yi(invert_yi),
+    .invert_yq(invert_yq),
     .dac_valid(dac_valid),
     .dac_xi   (dac_xi),
     .dac_xq   (dac_xq),
@@ -477,6 +485,10 @@ module txdsp
     .skew_xq            (skew_xq),
     .skew_yi            (skew_yi),
     .skew_yq            (skew_yq),
+    .invert_xi          (invert_xi),
+    .invert_xq          (invert_xq),
+    .invert_yi          (invert_yi),
+    .invert_yq          (invert_yq),
     .arm_request        (arm_request),
     .arm_cancel         (arm_cancel),
     .arm_bank           (arm_bank),
