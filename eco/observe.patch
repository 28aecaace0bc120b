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
--- a/tb/ragwort_dbp_tb.sv
+++ b/tb/ragwort_dbp_tb.sv
@@ -2814,6 +2814,108 @@
             dut.u_sram_tbl2.observe, dut.u_sram_tbl1.observe, dut.u_sram_tbl0.observe};
   endfunction
 
+  // OBSERVATION POINTS
+  // Each release 1.4 flop is wired below beside the parity of its own sources, one line for
+  // each group of points. POINTS must equal the number wired.
+  localparam int POINTS = 100;
+  wire   [POINTS-1:0] point_parity;
+  wire   [POINTS-1:0] point_flop;
+  string              point_names[POINTS];
+
+`define SNOOP_POINTS(first, groups) \
+  for (genvar g = 0; g < groups; g++) begin : g_snoop_point \
+    assign point_parity[first + g] = ^dut.u_match.g_group[g].u_group.match[1]; \
+    assign point_flop[first + g]   = dut.u_match.g_group[g].u_group.snoop_observe; \
+    initial point_names[first + g] = $sformatf("u_match.g_group[%0d].u_group.snoop_observe", g); \
+  end
+`define COMPARE_POINTS(engine, first, groups) \
+  for (genvar g = 0; g < groups; g++) begin : g_compare_point_``engine \
+    assign point_parity[first + g] = ^(dut.u_mbist.engine.u_check.rd_data[16*g +: 16] \
+                                       ^ dut.u_mbist.engine.u_check.expected[16*g +: 16]); \
+    assign point_flop[first + g]   = dut.u_mbist.engine.u_check.compare_observe[g]; \
+    initial point_names[first + g] = $sformatf(`"u_mbist.engine.u_check.compare_observe[%0d]`", g); \
+  end
+`define RAM_CONTROL_POINT(wrapper, first) \
+  assign point_parity[first] = ^{dut.wrapper.macro_addr, dut.wrapper.macro_we, dut.wrapper.macro_ce}; \
+  assign point_flop[first]   = dut.wrapper.control_observe; \
+  initial point_names[first] = `"wrapper.control_observe`";
+`define FILE_CONTROL_POINTS(wrapper, first) \
+  assign point_parity[first]     = ^{dut.wrapper.macro_rd_addr, dut.wrapper.macro_rd_en}; \
+  assign point_parity[first + 1] = ^{dut.wrapper.macro_wr_addr, dut.wrapper.macro_wr_en}; \
+  assign point_flop[first +: 2]  = dut.wrapper.control_observe; \
+  initial point_names[first]     = `"wrapper.control_observe[0]`"; \
+  initial point_names[first + 1] = `"wrapper.control_observe[1]`";
+
+  `SNOOP_POINTS(0, 8)
+  `COMPARE_POINTS(u_tbl0, 8, 4)
+  `COMPARE_POINTS(u_tbl1, 12, 4)
+  `COMPARE_POINTS(u_tbl2, 16, 4)
+  `COMPARE_POINTS(u_smp0, 20, 16)
+  `COMPARE_POINTS(u_smp1, 36, 16)
+  `COMPARE_POINTS(u_dat0, 52, 16)
+  `COMPARE_POINTS(u_dat1, 68, 16)
+  `COMPARE_POINTS(u_hdr, 84, 4)
+  `FILE_CONTROL_POINTS(u_sram_tbl0, 88)
+  `FILE_CONTROL_POINTS(u_sram_tbl1, 90)
+  `FILE_CONTROL_POINTS(u_sram_tbl2, 92)
+  `FILE_CONTROL_POINTS(u_sram_hdr, 94)
+  `RAM_CONTROL_POINT(u_sram_smp0, 96)
+  `RAM_CONTROL_POINT(u_sram_smp1, 97)
+  `RAM_CONTROL_POINT(u_sram_dat0, 98)
+  `RAM_CONTROL_POINT(u_sram_dat1, 99)
+
+`undef SNOOP_POINTS
+`undef COMPARE_POINTS
+`undef RAM_CONTROL_POINT
+`undef FILE_CONTROL_POINTS
+
+  // The points are checked in every clk cycle of the run. Pins change at the falling edge and
+  // deposits come a quarter period after the rising one, so the sources are read a quarter
+  // period after the falling edge and the flops a quarter period after the rising edge.
+  bit              points_on = 1'b0;
+  bit              points_known = 1'b0;
+  bit [POINTS-1:0] points_expected;
+  bit [POINTS-1:0] points_seen_low = '0;
+  bit [POINTS-1:0] points_seen_high = '0;
+  longint          points_checked = 0;
+
+  always @(negedge clk) begin
+    #(clk_period / 4.0);
+    points_expected = point_parity;
+    points_known    = points_on;
+  end
+
+  always @(posedge clk) begin
+    int shown;
+    #(clk_period / 4.0);
+    if (points_on && points_known) begin
+      shown = 0;
+      for (int i = 0; i < POINTS && shown < 4; i++)
+        if (point_flop[i] !== points_expected[i]) begin
+          fail($sformatf("observation point %s reads %b, the parity of its sources was %b", point_names[i],
+                         point_flop[i], points_expected[i]));
+          shown++;
+        end
+      points_seen_low  |= ~point_flop;
+      points_seen_high |= point_flop;
+      points_checked++;
+    end
+  end
+
+  // Every point must be wired, and must have held both values, or the check saw nothing.
+  function automatic void report_points();
+    int unseen = 0;
+    for (int i = 0; i < POINTS; i++)
+      if (point_names[i] == "")
+        fail($sformatf("observation point %0d is not wired to a flop", i));
+      else if (!points_seen_low[i] || !points_seen_high[i]) begin
+        if (unseen++ < 8)
+          fail($sformatf("observation point %s never read %0d", point_names[i], points_seen_low[i]));
+      end
+    $display("observation points: %0d flops checked in %0d cycles, %0d of them seen at 0 and 1", POINTS,
+             points_checked, $countones(points_seen_low & points_seen_high));
+  endfunction
+
   // One cycle of random traffic from a rising edge to the next. A quarter period after the
   // edge the control flops are read and then given new values when load is set. The unit's
   // outputs are checked an eighth later, and the wrapper pins a quarter after the falling edge.
@@ -2849,7 +2951,9 @@
   endtask
 
   task automatic test_testpoints();
-    bit [8:0] flops = 9'd0;             // what the control flops hold after the next edge
+    bit [8:0]    flops = 9'd0;          // what the control flops hold after the next edge
+    logic [72:0] status;
+    points_on = 1'b1;
     power_on();
     wait_sweep();
     gen.fill_pools(24, 12);
@@ -2917,7 +3021,40 @@
     wait_ring_empty();
     wait_training_idle();
     check_counters();
+
+    // all eight engines, so that the compare points see the expected words and the control
+    // points the BIST side of each mux
+    tap_idle(2);
+    bist_start(8'hFF);
+    bist_release();
+    bist_wait(status);
+    bist_expect(status_word(8'hFF, 8'hFF, '0));
+    wait_hold_over();
+
+    // The ring is filled with the credits held back, and each of its lines is snooped, so
+    // that every match group sees a snoop hit.
+    credit_hold = 1'b1;
+    for (int i = 0; i < 20 * DEPTH && model.ring.valid_entries() < DEPTH; i++) begin
+      if (!gen.stim.dl_valid)
+        gen.put_random_line(16'(random.next()));
+      tick();
+    end
+    gen.stim.dl_valid = 1'b0;
+    foreach (gen.line_tags[i]) begin
+      gen.put_check(SNOOP, gen.line_tags[i]);
+      tick();
+    end
+    credit_hold = 1'b0;
+    wait_ring_empty();
+    wait_credits_home();
+    random_traffic(100);
+    quiet(40);
+    wait_ring_empty();
+    wait_training_idle();
+    check_counters();
+    points_on = 1'b0;
     $display("observation flops checked in %0d cycles", observe_checked);
+    report_points();
   endtask
 `endif
 
