diff --git a/rtl/dbp_sram_128x64.sv b/rtl/dbp_sram_128x64.sv
index a967be2..a9955cb 100644
--- a/rtl/dbp_sram_128x64.sv
+++ b/rtl/dbp_sram_128x64.sv
@@ -1,4 +1,4 @@
-// Predictor table register file with the memory BIST input mux.
+// Predictor table register file with the memory BIST input mux and the test bypass.
 module dbp_sram_128x64 (
   input  logic        clk,
   input  logic        rd_en,
@@ -14,7 +14,8 @@ module dbp_sram_128x64 (
   input  logic        bist_wr_en,
   input  logic [6:0]  bist_wr_addr,
   input  logic [63:0] bist_wr_data,
-  input  logic [63:0] bist_wr_mask
+  input  logic [63:0] bist_wr_mask,
+  input  logic        bypass_sel
 );
 
   logic        macro_rd_en;
@@ -23,6 +24,8 @@ module dbp_sram_128x64 (
   logic [6:0]  macro_wr_addr;
   logic [63:0] macro_wr_data;
   logic [63:0] macro_wr_mask;
+  logic [63:0] macro_rd_data;
+  (* keep *) logic [15:0] observe;      // read by the scan chains alone
 
   // BIST MUX
   assign macro_rd_en   = bist_sel ? bist_rd_en   : rd_en;
@@ -37,7 +40,7 @@ module dbp_sram_128x64 (
     .rclk      (clk),
     .ren_in    (macro_rd_en),
     .raddr_in  (macro_rd_addr),
-    .rdata_out (rd_data),
+    .rdata_out (macro_rd_data),
     .wclk      (clk),
     .wen_in    (macro_wr_en),
     .waddr_in  (macro_wr_addr),
@@ -45,4 +48,15 @@ module dbp_sram_128x64 (
     .wmask_in  (macro_wr_mask)
   );
 
+  // BYPASS
+  assign rd_data = bypass_sel ? macro_wr_data : macro_rd_data;
+
+  // OBSERVATION
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 8; i++) begin
+      observe[i]     <= ^macro_wr_data[8*i +: 8];
+      observe[i + 8] <= ^macro_wr_mask[8*i +: 8];
+    end
+  end
+
 endmodule
diff --git a/rtl/dbp_sram_64x256.sv b/rtl/dbp_sram_64x256.sv
index bfeab5e..cb4612c 100644
--- a/rtl/dbp_sram_64x256.sv
+++ b/rtl/dbp_sram_64x256.sv
@@ -1,5 +1,7 @@
-// Sampler and demote data RAM with the memory BIST input mux.
-module dbp_sram_64x256 (
+// Sampler and demote data RAM with the memory BIST input mux and the test bypass.
+module dbp_sram_64x256 #(
+  parameter bit OBSERVE = 1'b0          // observation flops on the write data
+) (
   input  logic         clk,
   input  logic         ce,
   input  logic         we,
@@ -10,13 +12,15 @@ module dbp_sram_64x256 (
   input  logic         bist_ce,
   input  logic         bist_we,
   input  logic [5:0]   bist_addr,
-  input  logic [255:0] bist_wdata
+  input  logic [255:0] bist_wdata,
+  input  logic         bypass_sel
 );
 
   logic         macro_ce;
   logic         macro_we;
   logic [5:0]   macro_addr;
   logic [255:0] macro_wdata;
+  logic [255:0] macro_rdata;
 
   // BIST MUX
   assign macro_ce    = bist_sel ? bist_ce    : ce;
@@ -31,7 +35,21 @@ module dbp_sram_64x256 (
     .we_in   (macro_we),
     .addr_in (macro_addr),
     .wd_in   (macro_wdata),
-    .rd_out  (rdata)
+    .rd_out  (macro_rdata)
   );
 
+  // BYPASS
+  assign rdata = bypass_sel ? macro_wdata : macro_rdata;
+
+  // OBSERVATION
+  if (OBSERVE) begin : g_observe
+    (* keep *) logic [31:0] observe;    // read by the scan chains alone
+
+    always_ff @(posedge clk) begin
+      for (int i = 0; i < 32; i++) begin
+        observe[i] <= ^macro_wdata[8*i +: 8];
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/dbp_sram_64x64.sv b/rtl/dbp_sram_64x64.sv
index 0e76e83..536202e 100644
--- a/rtl/dbp_sram_64x64.sv
+++ b/rtl/dbp_sram_64x64.sv
@@ -1,4 +1,4 @@
-// Demote header register file with the memory BIST input mux.
+// Demote header register file with the memory BIST input mux and the test bypass.
 module dbp_sram_64x64 (
   input  logic        clk,
   input  logic        rd_en,
@@ -14,7 +14,8 @@ module dbp_sram_64x64 (
   input  logic        bist_wr_en,
   input  logic [5:0]  bist_wr_addr,
   input  logic [63:0] bist_wr_data,
-  input  logic [63:0] bist_wr_mask
+  input  logic [63:0] bist_wr_mask,
+  input  logic        bypass_sel
 );
 
   logic        macro_rd_en;
@@ -23,6 +24,7 @@ module dbp_sram_64x64 (
   logic [5:0]  macro_wr_addr;
   logic [63:0] macro_wr_data;
   logic [63:0] macro_wr_mask;
+  logic [63:0] macro_rd_data;
 
   // BIST MUX
   assign macro_rd_en   = bist_sel ? bist_rd_en   : rd_en;
@@ -37,7 +39,7 @@ module dbp_sram_64x64 (
     .rclk      (clk),
     .ren_in    (macro_rd_en),
     .raddr_in  (macro_rd_addr),
-    .rdata_out (rd_data),
+    .rdata_out (macro_rd_data),
     .wclk      (clk),
     .wen_in    (macro_wr_en),
     .waddr_in  (macro_wr_addr),
@@ -45,4 +47,7 @@ module dbp_sram_64x64 (
     .wmask_in  (macro_wr_mask)
   );
 
+  // BYPASS
+  assign rd_data = bypass_sel ? macro_wr_data : macro_rd_data;
+
 endmodule
diff --git a/rtl/dbp_test_points.sv b/rtl/dbp_test_points.sv
new file mode 100644
index 0000000..ecaa59e
--- /dev/null
+++ b/rtl/dbp_test_points.sv
@@ -0,0 +1,25 @@
+// Scan-loaded controls of the input hold and the macro bypasses.
+module dbp_test_points (
+  input  logic       clk,
+  input  logic       test_mode,
+  input  logic       scan_en,
+  output logic       capture_scan_en,   // scan enable of the input registers
+  output logic [7:0] bypass_sel         // tbl0, tbl1, tbl2, smp0, smp1, dat0, dat1, hdr
+);
+
+  logic [7:0] bypass;
+  (* keep *) logic input_hold;          // its only loads are wired in the layout
+
+  // CONTROL FLOPS
+  // They have no reset, so that a pattern can pulse rst_n without clearing them. test_mode low
+  // clears them at every clk edge, and while it is high only the scan shift changes them.
+  always_ff @(posedge clk) begin
+    input_hold <= test_mode & input_hold;
+    bypass     <= {8{test_mode}} & bypass;
+  end
+
+  // OUTPUTS
+  assign capture_scan_en = scan_en | (test_mode & input_hold);
+  assign bypass_sel      = {8{test_mode}} & bypass;
+
+endmodule
diff --git a/rtl/ragwort_dbp.sv b/rtl/ragwort_dbp.sv
index c31dc1d..4e8e26b 100644
--- a/rtl/ragwort_dbp.sv
+++ b/rtl/ragwort_dbp.sv
@@ -193,6 +193,10 @@ module ragwort_dbp #(
   logic [63:0] hdr_bist_wr_data;
   logic [63:0] hdr_bist_wr_mask;
 
+  // TEST POINTS
+  logic        capture_scan_en;         // wired to the input registers in the layout
+  logic [7:0]  bypass_sel;
+
   // L2 EVENT AND PREDICTION
   dbp_event u_event (
     .clk               (clk),
@@ -482,6 +486,15 @@ module ragwort_dbp #(
     .hdr_rd_data       (hdr_rd_data)
   );
 
+  // TEST POINTS
+  dbp_test_points u_test_points (
+    .clk             (clk),
+    .test_mode       (test_mode),
+    .scan_en         (scan_en),
+    .capture_scan_en (capture_scan_en),
+    .bypass_sel      (bypass_sel)
+  );
+
   // PREDICTOR TABLES
   dbp_sram_128x64 u_sram_tbl0 (
     .clk          (clk),
@@ -498,7 +511,8 @@ module ragwort_dbp #(
     .bist_wr_en   (tbl0_bist_wr_en),
     .bist_wr_addr (tbl0_bist_wr_addr),
     .bist_wr_data (tbl0_bist_wr_data),
-    .bist_wr_mask (tbl0_bist_wr_mask)
+    .bist_wr_mask (tbl0_bist_wr_mask),
+    .bypass_sel   (bypass_sel[0])
   );
 
   dbp_sram_128x64 u_sram_tbl1 (
@@ -516,7 +530,8 @@ module ragwort_dbp #(
     .bist_wr_en   (tbl1_bist_wr_en),
     .bist_wr_addr (tbl1_bist_wr_addr),
     .bist_wr_data (tbl1_bist_wr_data),
-    .bist_wr_mask (tbl1_bist_wr_mask)
+    .bist_wr_mask (tbl1_bist_wr_mask),
+    .bypass_sel   (bypass_sel[1])
   );
 
   dbp_sram_128x64 u_sram_tbl2 (
@@ -534,11 +549,14 @@ module ragwort_dbp #(
     .bist_wr_en   (tbl2_bist_wr_en),
     .bist_wr_addr (tbl2_bist_wr_addr),
     .bist_wr_data (tbl2_bist_wr_data),
-    .bist_wr_mask (tbl2_bist_wr_mask)
+    .bist_wr_mask (tbl2_bist_wr_mask),
+    .bypass_sel   (bypass_sel[2])
   );
 
   // SAMPLER MACROS
-  dbp_sram_64x256 u_sram_smp0 (
+  dbp_sram_64x256 #(
+    .OBSERVE (1'b1)
+  ) u_sram_smp0 (
     .clk        (clk),
     .ce         (smp_ce),
     .we         (smp_we),
@@ -549,10 +567,13 @@ module ragwort_dbp #(
     .bist_ce    (smp0_bist_ce),
     .bist_we    (smp0_bist_we),
     .bist_addr  (smp0_bist_addr),
-    .bist_wdata (smp0_bist_wdata)
+    .bist_wdata (smp0_bist_wdata),
+    .bypass_sel (bypass_sel[3])
   );
 
-  dbp_sram_64x256 u_sram_smp1 (
+  dbp_sram_64x256 #(
+    .OBSERVE (1'b1)
+  ) u_sram_smp1 (
     .clk        (clk),
     .ce         (smp_ce),
     .we         (smp_we),
@@ -563,7 +584,8 @@ module ragwort_dbp #(
     .bist_ce    (smp1_bist_ce),
     .bist_we    (smp1_bist_we),
     .bist_addr  (smp1_bist_addr),
-    .bist_wdata (smp1_bist_wdata)
+    .bist_wdata (smp1_bist_wdata),
+    .bypass_sel (bypass_sel[4])
   );
 
   // DEMOTE DATA AND HEADER MACROS
@@ -578,7 +600,8 @@ module ragwort_dbp #(
     .bist_ce    (dat0_bist_ce),
     .bist_we    (dat0_bist_we),
     .bist_addr  (dat0_bist_addr),
-    .bist_wdata (dat0_bist_wdata)
+    .bist_wdata (dat0_bist_wdata),
+    .bypass_sel (bypass_sel[5])
   );
 
   dbp_sram_64x256 u_sram_dat1 (
@@ -592,7 +615,8 @@ module ragwort_dbp #(
     .bist_ce    (dat1_bist_ce),
     .bist_we    (dat1_bist_we),
     .bist_addr  (dat1_bist_addr),
-    .bist_wdata (dat1_bist_wdata)
+    .bist_wdata (dat1_bist_wdata),
+    .bypass_sel (bypass_sel[6])
   );
 
   dbp_sram_64x64 u_sram_hdr (
@@ -610,7 +634,8 @@ module ragwort_dbp #(
     .bist_wr_en   (hdr_bist_wr_en),
     .bist_wr_addr (hdr_bist_wr_addr),
     .bist_wr_data (hdr_bist_wr_data),
-    .bist_wr_mask (hdr_bist_wr_mask)
+    .bist_wr_mask (hdr_bist_wr_mask),
+    .bypass_sel   (bypass_sel[7])
   );
 
   // Scan chains are stitched in the layout flow.
diff --git a/tb/ragwort_dbp_tb.sv b/tb/ragwort_dbp_tb.sv
index 26df942..71f4f5d 100644
--- a/tb/ragwort_dbp_tb.sv
+++ b/tb/ragwort_dbp_tb.sv
@@ -144,6 +144,7 @@ module ragwort_dbp_tb;
   longint    answers_total = 0;
   longint    flits_total = 0;
   bit        traffic_on = 1'b0;
+  bit        model_paused = 1'b0;  // outputs unchecked while test points change them
 
   // mesh stop and L2 agents
   int        credit_delay = 4;
@@ -243,7 +244,7 @@ module ragwort_dbp_tb;
       o.mesh_flit     = mesh_flit;
       if (model.cycle >= 4)
         checking = 1'b1;
-      if (checking) begin
+      if (checking && !model_paused) begin
         while (expected_answers.size() > 0 && expected_answers[0].cycle <= model.cycle)
           check_expected(expected_answers.pop_front(), o);
         model.check(o);
@@ -2706,6 +2707,220 @@ module ragwort_dbp_tb;
     check_counters();
   endtask
 
+  // TEST POINTS TEST
+`ifdef TEST_POINT_DEPOSITS
+  // The RTL has no scan chains, so this run deposits the test point flops through
+  // hierarchical references into the design. The other runs must not reach inside it,
+  // because gate-level and mutant runs have no such names, and this code is built only
+  // with TEST_POINT_DEPOSITS defined.
+  string     macro_names[8] = '{"tbl0", "tbl1", "tbl2", "smp0", "smp1", "dat0", "dat1", "hdr"};
+  int        bypass_differs[8];         // cycles in which a bypass showed other data than its macro
+  longint    observe_checked = 0;
+
+  task automatic deposit_controls(bit hold, bit [7:0] bypass);
+    dut.u_test_points.input_hold = hold;
+    dut.u_test_points.bypass     = bypass;
+  endtask
+
+  function automatic bit [8:0] control_flops();
+    return {dut.u_test_points.input_hold, dut.u_test_points.bypass};
+  endfunction
+
+  // Read data out of the wrapper, write data on the macro's pins and read data out of the macro
+  function automatic void wrapper_pins(input int k, output bit [255:0] read_data, output bit [255:0] write_data,
+                                       output bit [255:0] macro_data);
+    case (k)
+      0: begin
+        read_data  = 256'(dut.u_sram_tbl0.rd_data);
+        write_data = 256'(dut.u_sram_tbl0.macro_wr_data);
+        macro_data = 256'(dut.u_sram_tbl0.macro_rd_data);
+      end
+      1: begin
+        read_data  = 256'(dut.u_sram_tbl1.rd_data);
+        write_data = 256'(dut.u_sram_tbl1.macro_wr_data);
+        macro_data = 256'(dut.u_sram_tbl1.macro_rd_data);
+      end
+      2: begin
+        read_data  = 256'(dut.u_sram_tbl2.rd_data);
+        write_data = 256'(dut.u_sram_tbl2.macro_wr_data);
+        macro_data = 256'(dut.u_sram_tbl2.macro_rd_data);
+      end
+      3: begin
+        read_data  = dut.u_sram_smp0.rdata;
+        write_data = dut.u_sram_smp0.macro_wdata;
+        macro_data = dut.u_sram_smp0.macro_rdata;
+      end
+      4: begin
+        read_data  = dut.u_sram_smp1.rdata;
+        write_data = dut.u_sram_smp1.macro_wdata;
+        macro_data = dut.u_sram_smp1.macro_rdata;
+      end
+      5: begin
+        read_data  = dut.u_sram_dat0.rdata;
+        write_data = dut.u_sram_dat0.macro_wdata;
+        macro_data = dut.u_sram_dat0.macro_rdata;
+      end
+      6: begin
+        read_data  = dut.u_sram_dat1.rdata;
+        write_data = dut.u_sram_dat1.macro_wdata;
+        macro_data = dut.u_sram_dat1.macro_rdata;
+      end
+      default: begin
+        read_data  = 256'(dut.u_sram_hdr.rd_data);
+        write_data = 256'(dut.u_sram_hdr.macro_wr_data);
+        macro_data = 256'(dut.u_sram_hdr.macro_rd_data);
+      end
+    endcase
+  endfunction
+
+  // Each wrapper's read data is its macro's write data when its bypass is selected, and its
+  // macro's read data otherwise.
+  function automatic void check_bypass(bit [7:0] selected);
+    for (int k = 0; k < 8; k++) begin
+      bit [255:0] read_data, write_data, macro_data;
+      wrapper_pins(k, read_data, write_data, macro_data);
+      if (selected[k]) begin
+        if (read_data != write_data)
+          fail($sformatf("%s bypassed: read data differs from its write data in bits %h", macro_names[k],
+                         read_data ^ write_data));
+        if (write_data != macro_data)
+          bypass_differs[k]++;
+      end else if (read_data != macro_data)
+        fail($sformatf("%s not bypassed (select %b): read data differs from its macro's in bits %h", macro_names[k],
+                       selected, read_data ^ macro_data));
+    end
+  endfunction
+
+  // The byte parities of each observed wrapper's write pins, in the order of its observe bits
+  function automatic bit [111:0] write_parities();
+    bit [111:0] parity;
+    for (int i = 0; i < 8; i++) begin
+      parity[i]      = ^dut.u_sram_tbl0.macro_wr_data[8*i +: 8];
+      parity[i + 8]  = ^dut.u_sram_tbl0.macro_wr_mask[8*i +: 8];
+      parity[i + 16] = ^dut.u_sram_tbl1.macro_wr_data[8*i +: 8];
+      parity[i + 24] = ^dut.u_sram_tbl1.macro_wr_mask[8*i +: 8];
+      parity[i + 32] = ^dut.u_sram_tbl2.macro_wr_data[8*i +: 8];
+      parity[i + 40] = ^dut.u_sram_tbl2.macro_wr_mask[8*i +: 8];
+    end
+    for (int i = 0; i < 32; i++) begin
+      parity[i + 48] = ^dut.u_sram_smp0.macro_wdata[8*i +: 8];
+      parity[i + 80] = ^dut.u_sram_smp1.macro_wdata[8*i +: 8];
+    end
+    return parity;
+  endfunction
+
+  function automatic bit [111:0] observe_flops();
+    return {dut.u_sram_smp1.g_observe.observe, dut.u_sram_smp0.g_observe.observe,
+            dut.u_sram_tbl2.observe, dut.u_sram_tbl1.observe, dut.u_sram_tbl0.observe};
+  endfunction
+
+  // One cycle of random traffic from a rising edge to the next. A quarter period after the
+  // edge the control flops are read and then given new values when load is set. The unit's
+  // outputs are checked an eighth later, and the wrapper pins a quarter after the falling edge.
+  bit [111:0] parity_expected;
+  bit         parity_known = 1'b0;
+
+  task automatic test_point_cycle(bit hold, bit [7:0] bypass, bit load, bit [8:0] expected_flops);
+    bit [8:0] flops;
+    gen.random_cycle();
+    #(clk_period / 4.0);
+    if (control_flops() !== expected_flops)
+      fail($sformatf("input_hold and bypass read %b after the edge, expected %b", control_flops(), expected_flops));
+    if (parity_known) begin
+      if (observe_flops() !== parity_expected)
+        fail($sformatf("observation flops differ from the write data parities in bits %h", observe_flops() ^ parity_expected));
+      observe_checked++;
+    end
+    if (load)
+      deposit_controls(hold, bypass);
+    #(clk_period / 8.0);
+    flops = control_flops();
+    if (dut.bypass_sel !== (test_mode ? flops[7:0] : 8'h00))
+      fail($sformatf("bypass_sel %b with test_mode %b and bypass %b", dut.bypass_sel, test_mode, flops[7:0]));
+    if (dut.capture_scan_en !== (scan_en | (test_mode & flops[8])))
+      fail($sformatf("capture_scan_en %b with scan_en %b, test_mode %b and input_hold %b", dut.capture_scan_en,
+                     scan_en, test_mode, flops[8]));
+    @(negedge clk);
+    #(clk_period / 4.0);
+    check_bypass(test_mode ? control_flops()[7:0] : 8'h00);
+    parity_expected = write_parities();
+    parity_known    = 1'b1;
+    @(posedge clk);
+  endtask
+
+  task automatic test_testpoints();
+    bit [8:0] flops = 9'd0;             // what the control flops hold after the next edge
+    power_on();
+    wait_sweep();
+    gen.fill_pools(24, 12);
+
+    // test_mode 0: both controls loaded in every cycle and cleared by the next edge, with the
+    // outputs checked against the model as in every other run
+    for (int i = 0; i < 600; i++) begin
+      scan_en = random.chance(30);
+      test_point_cycle(random.chance(50), 8'(random.next()), 1'b1, 9'd0);
+    end
+    scan_en      = 1'b0;
+    parity_known = 1'b0;
+    quiet(40);
+    wait_ring_empty();
+    wait_training_idle();
+    check_counters();
+
+    // test_mode 1: the model's outputs no longer hold, because the bypasses feed write data
+    // to the logic. One bypass at a time, held through every edge.
+    model_paused       = 1'b1;
+    gen.stim.test_mode = 1'b1;
+    tick(4);
+    for (int k = 0; k < 8; k++) begin
+      test_point_cycle(1'b0, 8'(1 << k), 1'b1, flops);
+      flops = {1'b0, 8'(1 << k)};
+      repeat (150)
+        test_point_cycle(1'b0, 8'h00, 1'b0, flops);
+      test_point_cycle(1'b0, 8'h00, 1'b1, flops);
+      flops = 9'd0;
+    end
+    foreach (bypass_differs[k])
+      if (bypass_differs[k] == 0)
+        fail($sformatf("%s bypassed: its write data never differed from its read data, so the check saw nothing",
+                       macro_names[k]));
+      else
+        $display("bypass %s: %0d cycles with write data unlike the macro's read data", macro_names[k], bypass_differs[k]);
+
+    // input_hold against scan_en, with every bypass on
+    for (int i = 0; i < 4; i++) begin
+      scan_en = i[0];
+      test_point_cycle(i[1], 8'hFF, 1'b1, flops);
+      flops = {i[1], 8'hFF};
+      repeat (2)
+        test_point_cycle(1'b0, 8'h00, 1'b0, flops);
+    end
+
+    // test_mode falls with both controls set, and the next edge clears them
+    scan_en = 1'b1;
+    test_point_cycle(1'b1, 8'hFF, 1'b1, flops);
+    gen.stim.test_mode = 1'b0;
+    test_point_cycle(1'b0, 8'h00, 1'b0, 9'h1FF);
+    test_point_cycle(1'b0, 8'h00, 1'b0, 9'd0);
+    scan_en      = 1'b0;
+    parity_known = 1'b0;
+
+    // back to the model after a reset, which clears what the bypasses wrote
+    gen.stim.rst_n = 1'b0;
+    tick(4);
+    model_paused = 1'b0;
+    tick(4);
+    gen.stim.rst_n = 1'b1;
+    wait_sweep();
+    random_traffic(300);
+    quiet(40);
+    wait_ring_empty();
+    wait_training_idle();
+    check_counters();
+    $display("observation flops checked in %0d cycles", observe_checked);
+  endtask
+`endif
+
   // RANDOM TRAFFIC TEST
   task automatic test_random();
     power_on();
@@ -2768,6 +2983,9 @@ module ragwort_dbp_tb;
     case (test_name)
       "workload", "ordering", "counters", "sampler", "resets",
       "regs", "tap", "bist", "faults", "limits", "random": ;
+`ifdef TEST_POINT_DEPOSITS
+      "testpoints": ;
+`endif
       default: begin
         fail({"unknown test ", test_name});
         finish_run();
@@ -2868,4 +3086,14 @@ module ragwort_dbp_tb;
     end
   end
 
+`ifdef TEST_POINT_DEPOSITS
+  initial begin
+    wait (started);
+    if (test_name == "testpoints") begin
+      test_testpoints();
+      finish_run();
+    end
+  end
+`endif
+
 endmodule
