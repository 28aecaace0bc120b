--- a/rtl/dbp_match_group.sv
+++ b/rtl/dbp_match_group.sv
@@ -85,4 +85,12 @@
   // cancelled flag and the head is never committed. This keeps the commit decision off the cancel path.
   assign cancel = match[0] | match[2];
 
+  // OBSERVATION
+  // The snoop matches reach only the two snoop answer flops, through one OR over every entry,
+  // so the scan chains see this group's snoop matches through their parity as well.
+  (* keep *) logic snoop_observe;       // read by the scan chains alone
+
+  always_ff @(posedge clk)
+    snoop_observe <= ^match[1];
+
 endmodule
--- a/rtl/dbp_mbist_check.sv
+++ b/rtl/dbp_mbist_check.sv
@@ -61,6 +61,16 @@
       group_miss[g] <= |(rd_data[g*16 +: 16] ^ expected[g*16 +: 16]);
   end
 
+  // OBSERVATION
+  // A group miss shows a failing bit only while the other fifteen bits match, which the macro
+  // bypass seldom gives in capture, so the scan chains see each group's compare through its parity.
+  (* keep *) logic [GROUPS-1:0] compare_observe;   // read by the scan chains alone
+
+  always_ff @(posedge clk) begin
+    for (int g = 0; g < GROUPS; g++)
+      compare_observe[g] <= ^(rd_data[g*16 +: 16] ^ expected[g*16 +: 16]);
+  end
+
   // FIRST FAILURE
   always_ff @(posedge clk) begin
     if (!rst_n || clear) begin
--- a/rtl/dbp_sram_128x64.sv
+++ b/rtl/dbp_sram_128x64.sv
@@ -26,6 +26,7 @@
   logic [63:0] macro_wr_mask;
   logic [63:0] macro_rd_data;
   (* keep *) logic [15:0] observe;      // read by the scan chains alone
+  (* keep *) logic [1:0]  control_observe;  // read by the scan chains alone
 
   // BIST MUX
   assign macro_rd_en   = bist_sel ? bist_rd_en   : rd_en;
@@ -52,6 +53,12 @@
   assign rd_data = bypass_sel ? macro_wr_data : macro_rd_data;
 
   // OBSERVATION
+  // The logic ahead of the address and enable pins is seen only through a read of the macro.
+  always_ff @(posedge clk) begin
+    control_observe[0] <= ^{macro_rd_addr, macro_rd_en};
+    control_observe[1] <= ^{macro_wr_addr, macro_wr_en};
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < 8; i++) begin
       observe[i]     <= ^macro_wr_data[8*i +: 8];
--- a/rtl/dbp_sram_64x256.sv
+++ b/rtl/dbp_sram_64x256.sv
@@ -42,6 +42,12 @@
   assign rdata = bypass_sel ? macro_wdata : macro_rdata;
 
   // OBSERVATION
+  // The logic ahead of the address and enable pins is seen only through a read of the macro.
+  (* keep *) logic control_observe;     // read by the scan chains alone
+
+  always_ff @(posedge clk)
+    control_observe <= ^{macro_addr, macro_we, macro_ce};
+
   if (OBSERVE) begin : g_observe
     (* keep *) logic [31:0] observe;    // read by the scan chains alone
 
--- a/rtl/dbp_sram_64x64.sv
+++ b/rtl/dbp_sram_64x64.sv
@@ -25,6 +25,7 @@
   logic [63:0] macro_wr_data;
   logic [63:0] macro_wr_mask;
   logic [63:0] macro_rd_data;
+  (* keep *) logic [1:0]  control_observe;  // read by the scan chains alone
 
   // BIST MUX
   assign macro_rd_en   = bist_sel ? bist_rd_en   : rd_en;
@@ -50,4 +51,11 @@
   // BYPASS
   assign rd_data = bypass_sel ? macro_wr_data : macro_rd_data;
 
+  // OBSERVATION
+  // The logic ahead of the address and enable pins is seen only through a read of the macro.
+  always_ff @(posedge clk) begin
+    control_observe[0] <= ^{macro_rd_addr, macro_rd_en};
+    control_observe[1] <= ^{macro_wr_addr, macro_wr_en};
+  end
+
 endmodule
