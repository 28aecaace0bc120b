diff -ruN a/rtl/dbp_mbist_1r1w.sv b/rtl/dbp_mbist_1r1w.sv
--- a/rtl/dbp_mbist_1r1w.sv
+++ b/rtl/dbp_mbist_1r1w.sv
@@ -64,6 +64,7 @@
   assign last_element = sweep_only ? (element == W0_UP) : ((element == RALTW0_UP) && second);
 
   // SEQUENCER
+  // done and pass are results, so rst_n leaves them and only a start clears them.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy       <= 1'b0;
@@ -72,8 +73,6 @@
       second     <= 1'b0;
       addr       <= '0;
       tail       <= 2'd0;
-      done       <= 1'b0;
-      pass       <= 1'b0;
     end else if (start || sweep) begin
       busy       <= 1'b1;
       sweep_only <= !start;
diff -ruN a/rtl/dbp_mbist_check.sv b/rtl/dbp_mbist_check.sv
--- a/rtl/dbp_mbist_check.sv
+++ b/rtl/dbp_mbist_check.sv
@@ -73,12 +73,19 @@
 
   // FIRST FAILURE
   always_ff @(posedge clk) begin
-    if (!rst_n || clear) begin
-      failed    <= 1'b0;
-      fail_addr <= '0;
-    end else if (group_check && (|group_miss) && !failed) begin
-      failed    <= 1'b1;
-      fail_addr <= group_addr;
+    if (!rst_n || clear)
+      failed <= 1'b0;
+    else if (group_check && (|group_miss) && !failed)
+      failed <= 1'b1;
+  end
+
+  // The address is a result, so it holds through rst_n and is cleared only by the next start.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      if (clear)
+        fail_addr <= '0;
+      else if (group_check && (|group_miss) && !failed)
+        fail_addr <= group_addr;
     end
   end
 
diff -ruN a/rtl/dbp_mbist_sp.sv b/rtl/dbp_mbist_sp.sv
--- a/rtl/dbp_mbist_sp.sv
+++ b/rtl/dbp_mbist_sp.sv
@@ -56,6 +56,7 @@
   assign last_element = sweep_only ? (element == W0_UP) : (element == R0_UP);
 
   // SEQUENCER
+  // done and pass are results, so rst_n leaves them and only a start clears them.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy        <= 1'b0;
@@ -64,8 +65,6 @@
       addr        <= '0;
       write_phase <= 1'b0;
       tail        <= 2'd0;
-      done        <= 1'b0;
-      pass        <= 1'b0;
     end else if (start || sweep) begin
       busy        <= 1'b1;
       sweep_only  <= !start;
diff -ruN a/tb/ragwort_dbp_tb.sv b/tb/ragwort_dbp_tb.sv
--- a/tb/ragwort_dbp_tb.sv
+++ b/tb/ragwort_dbp_tb.sv
@@ -813,6 +813,41 @@
     status_read          = status;
   endtask
 
+  // BIST_STATUS against results that must hold, compared whole
+  task automatic results_expect(string what, bit [72:0] value);
+    logic [72:0] status;
+    jtag.status_care = '0;
+    dut_dr(73, '0, status);
+    $display("REPORT bist results %s: BIST_STATUS 0x%019h, DONE 0x%02h PASS 0x%02h FAIL_ADDR 0x%014h",
+             what, status, status[8:1], status[16:9], status[72:17]);
+    if (status !== 73'(value))
+      fail($sformatf("BIST_STATUS %h %s, expected %h", status, what, value));
+  endtask
+
+  task automatic wait_init_done(int polls = 40);
+    bit [31:0] data;
+    while (model.in_reset)
+      tick();
+    for (int i = 0; i < polls; i++) begin
+      reg_read(16'h0010, data);
+      if (data[0])
+        return;
+    end
+    fail("STATUS.INIT_DONE did not rise");
+  endtask
+
+  // rst_n alone at its minimum length, with tck running
+  task automatic rst_alone();
+    fork
+      tap_idle(4);
+      begin
+        tick(20);
+        pulse_rst(8);
+      end
+    join
+    wait_init_done();
+  endtask
+
   // RESULT LINES
   function automatic void report_clean();
     for (int k = 0; k < 8; k++) begin
@@ -2404,8 +2439,9 @@
     random_traffic(1500);
     bist_wait(status);
 
-    // rst_n in the middle of a run ends it without results, so the fields of its engines
-    // stay as cleared at the start even where a failure was already found
+    // rst_n in the middle of a run ends it without results, so DONE and PASS of its engines
+    // stay as cleared at the start. FAIL_ADDR may keep a failure found before the reset and
+    // is not checked.
     quiet(20);
     wait_ring_empty();
     dbp_fault_pkg::fault_inst  = "u_sram_hdr";
@@ -2421,7 +2457,7 @@
     random_traffic(1500);
     bist_wait(status);
     jtag.status_expected = '0;
-    jtag.status_care     = engine_fields(8'h81) | 73'd1;
+    jtag.status_care     = status_word(8'h81, 8'h81, '0) | 73'd1;
     dut_dr(73, '0, status);
     jtag.status_care     = '0;
     quiet(40);
@@ -2470,6 +2506,108 @@
       dut_dr(73, '0, status);
       jtag.status_care     = '0;
     end
+
+    // results through every reset
+    begin : results_through_resets
+      bit [72:0] held;
+
+      // clean run, then rst_n alone
+      bist_start(8'hFF);
+      bist_release();
+      bist_wait(status);
+      held = status_word(8'hFF, 8'hFF, '0);
+      results_expect("after a clean run", held);
+      rst_alone();
+      results_expect("after rst_n, clean run", held);
+
+      // a stuck bit fails engine 5, then rst_n alone
+      dbp_fault_pkg::fault_inst  = "u_sram_dat0";
+      dbp_fault_pkg::fault_addr  = 44;
+      dbp_fault_pkg::fault_bit   = 77;
+      dbp_fault_pkg::fault_value = 1'b0;
+      dbp_fault_pkg::fault_on    = 1'b1;
+      bist_start(8'hFF);
+      bist_release();
+      bist_wait(status);
+      dbp_fault_pkg::fault_on = 1'b0;
+      fail_addr = '0;
+      fail_addr[5 * 7 +: 7] = 7'd44;
+      held = status_word(8'hFF, 8'hDF, fail_addr);
+      results_expect("after a run failing engine 5", held);
+      rst_alone();
+      results_expect("after rst_n, engine 5 failed", held);
+
+      // reg_rst_n alone
+      @(negedge reg_clk);
+      reg_rst_n = 1'b0;
+      repeat (4) @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      align();
+      results_expect("after reg_rst_n", held);
+
+      // trst_n alone, which selects IDCODE
+      pulse_trst();
+      tap_idle(2);
+      ir_scan(I_BIST_STATUS);
+      results_expect("after trst_n", held);
+
+      // TMS reset
+      tap_reset();
+      ir_scan(I_BIST_STATUS);
+      results_expect("after a TMS reset", held);
+
+      // rst_n inside repeated reads after a run of engine 7 alone
+      // rst_n falls half a clk cycle before the capture edge of the second of four scans,
+      // so the captures come before, inside and after the reset.
+      begin : reads_across_rst
+        logic [72:0] reads [4];
+        realtime     fell, captured_at;
+        int          same = 0;
+        string       values = "";
+        bist_start(8'h80);
+        bist_release();
+        bist_wait(status);
+        held[1 + 7]           = 1'b1;
+        held[9 + 7]           = 1'b1;
+        held[17 + 7 * 7 +: 7] = 7'd0;
+        fork
+          for (int i = 0; i < 4; i++)
+            dut_dr(73, '0, reads[i]);
+          begin
+            int      captures = 0;
+            realtime capture_edge;
+            while (captures < 2) begin
+              @(posedge tck);
+              if (jtag.state == CAP_DR)
+                captures++;
+            end
+            capture_edge = $realtime + TCK_PERIOD;
+            @(negedge clk);
+            while ($realtime + clk_period < capture_edge)
+              tick();
+            fork
+              pulse_rst(8);
+              begin
+                @(negedge rst_n);
+                fell = $realtime;
+                @(posedge tck);
+                captured_at = $realtime;
+              end
+            join
+          end
+        join
+        wait_init_done();
+        foreach (reads[i]) begin
+          values = {values, $sformatf(" 0x%019h", reads[i])};
+          if (reads[i] === 73'(held))
+            same++;
+          else
+            fail($sformatf("BIST_STATUS %h in scan %0d of 4 around rst_n, expected %h", reads[i], i + 1, held));
+        end
+        $display("REPORT bist results around rst_n %0d ps before a capture: %0d of 4 scans as expected, read%s",
+                 longint'((captured_at - fell) * 1000.0), same, values);
+      end
+    end
   endtask
 
   // STUCK BITS IN EVERY MACRO
