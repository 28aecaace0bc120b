diff --git a/rtl/dbp_predictor.sv b/rtl/dbp_predictor.sv
index afd2660..3d4da90 100644
--- a/rtl/dbp_predictor.sv
+++ b/rtl/dbp_predictor.sv
@@ -5,12 +5,10 @@ module dbp_predictor (
   input  logic        test_mode,
   input  logic        e1_answer,
   input  logic [11:0] e1_sig,
-  input  logic [5:0]  e1_set,
-  input  logic [14:0] e1_tag,
+  input  logic [6:0]  e1_region,       // line address bits 24..18
   input  logic        trn_valid,
   input  logic [11:0] trn_sig,
-  input  logic [5:0]  trn_set,
-  input  logic [14:0] trn_tag,
+  input  logic [6:0]  trn_region,
   input  logic        trn_dead,
   input  logic [3:0]  cfg_threshold,
   input  logic        cfg_predict_en,
@@ -47,22 +45,23 @@ module dbp_predictor (
   localparam int TABLES = 3;
   localparam int QUEUE_DEPTH = 4;
 
-  // The counter of index p is column p[4:0] of row p[11:5]. Tables 1 and 2 add two
-  // folds of address bits 24..4 ({tag, set}) that together determine all 21 bits.
-  function automatic logic [11:0] table_index(input logic [11:0] sig, input logic [5:0] set,
-                                              input logic [14:0] tag, input int k);
-    logic [20:0] line;
-    line = {tag, set};
+  // The counter of index p is column p[4:0] of row p[11:5]. Table 1 adds the 32 MB
+  // region and table 2 a 64 MB region shifted by 16 MB, so that no region boundary
+  // changes both indices.
+  function automatic logic [11:0] table_index(input logic [11:0] sig, input logic [6:0] region,
+                                              input int k);
+    logic [6:0] shifted;
+    shifted = region + 7'd1;
     case (k)
-      1:       return {sig[7:0], sig[11:8]} ^ line[11:0] ^ {3'b000, line[20:12]};
-      2:       return {sig[3:0], sig[11:4]} ^ {line[5:0], line[11:6]} ^ {line[20:12], 3'b000};
+      1:       return {sig[7:0], sig[11:8]} ^ {region[6:1], 6'b000000};
+      2:       return {sig[3:0], sig[11:4]} ^ {7'b0000000, shifted[6:2]};
       default: return sig;
     endcase
   endfunction
 
   // TRAINING QUEUE
-  logic [QUEUE_DEPTH-1:0][33:0] queue;        // {dead, tag, set, sig}, entry 0 oldest
-  logic [QUEUE_DEPTH-1:0][33:0] queue_moved;
+  logic [QUEUE_DEPTH-1:0][19:0] queue;        // {dead, region, sig}, entry 0 oldest
+  logic [QUEUE_DEPTH-1:0][19:0] queue_moved;
   logic [2:0]                   queue_count;
   logic [2:0]                   queue_tail;
   logic                         queue_push;
@@ -74,7 +73,7 @@ module dbp_predictor (
   assign queue_busy = (queue_count != 3'd0);
   assign queue_push = trn_valid && !pred_hold;
   assign queue_tail = queue_count - {2'b00, take_request};
-  assign queue_moved = take_request ? {34'd0, queue[QUEUE_DEPTH-1:1]} : queue;
+  assign queue_moved = take_request ? {20'd0, queue[QUEUE_DEPTH-1:1]} : queue;
 
   always_ff @(posedge clk) begin
     if (!rst_n || pred_hold) begin
@@ -90,7 +89,7 @@ module dbp_predictor (
   always_ff @(posedge clk) begin
     for (int i = 0; i < QUEUE_DEPTH; i++) begin
       if (queue_tail == 3'(i)) begin
-        queue[i] <= {trn_dead, trn_tag, trn_set, trn_sig};
+        queue[i] <= {trn_dead, trn_region, trn_sig};
       end else begin
         queue[i] <= queue_moved[i];
       end
@@ -112,8 +111,8 @@ module dbp_predictor (
     logic [11:0] request_index;
     logic [11:0] event_index;
 
-    assign request_index = table_index(queue[0][11:0], queue[0][17:12], queue[0][32:18], k);
-    assign event_index   = table_index(e1_sig, e1_set, e1_tag, k);
+    assign request_index = table_index(queue[0][11:0], queue[0][18:12], k);
+    assign event_index   = table_index(e1_sig, e1_region, k);
     assign slot_index[k] = take_request ? request_index : event_index;
   end
 
@@ -144,7 +143,7 @@ module dbp_predictor (
 
   always_ff @(posedge clk) begin
     read_index <= slot_index;
-    read_dead  <= queue[0][33];
+    read_dead  <= queue[0][19];
   end
 
   assign cnt_trained = read_request;
diff --git a/rtl/dbp_regs.sv b/rtl/dbp_regs.sv
index ad3eb15..78654db 100644
--- a/rtl/dbp_regs.sv
+++ b/rtl/dbp_regs.sv
@@ -109,7 +109,7 @@ module dbp_regs (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       control       <= 2'b11;
-      threshold     <= 4'h8;
+      threshold     <= 4'h5;
       sample_select <= 4'h0;
     end else if (write) begin
       case (byte_addr)
diff --git a/rtl/dbp_sampler.sv b/rtl/dbp_sampler.sv
index 9c1870e..50c81ff 100644
--- a/rtl/dbp_sampler.sv
+++ b/rtl/dbp_sampler.sv
@@ -10,8 +10,7 @@ module dbp_sampler (
   input  logic         pred_hold,
   output logic         trn_valid,
   output logic [11:0]  trn_sig,
-  output logic [5:0]   trn_set,
-  output logic [14:0]  trn_tag,
+  output logic [6:0]   trn_region,      // line address bits 24..18
   output logic         trn_dead,
   output logic         cnt_skipped,
   output logic         smp_ce,
@@ -81,7 +80,7 @@ module dbp_sampler (
   logic [3:0]      hit_rank;
   logic [11:0]     hit_sig;
   logic [11:0]     oldest_sig;
-  logic [14:0]     oldest_tag;
+  logic [6:0]      oldest_region;
 
   assign set_hit  = |way_hit;
   assign set_full = &way_valid;
@@ -89,24 +88,23 @@ module dbp_sampler (
   assign victim   = set_hit ? way_hit : (set_full ? way_oldest : way_free);
 
   always_comb begin
-    hit_rank   = 4'd0;
-    hit_sig    = 12'd0;
-    oldest_sig = 12'd0;
-    oldest_tag = 15'd0;
+    hit_rank      = 4'd0;
+    hit_sig       = 12'd0;
+    oldest_sig    = 12'd0;
+    oldest_region = 7'd0;
     for (int w = 0; w < WAYS; w++) begin
-      hit_rank   = hit_rank | ({4{way_hit[w]}} & way_rank[w]);
-      hit_sig    = hit_sig | ({12{way_hit[w]}} & way_sig[w]);
-      oldest_sig = oldest_sig | ({12{way_oldest[w]}} & way_sig[w]);
-      oldest_tag = oldest_tag | ({15{way_oldest[w]}} & way_tag[w]);
+      hit_rank      = hit_rank | ({4{way_hit[w]}} & way_rank[w]);
+      hit_sig       = hit_sig | ({12{way_hit[w]}} & way_sig[w]);
+      oldest_sig    = oldest_sig | ({12{way_oldest[w]}} & way_sig[w]);
+      oldest_region = oldest_region | ({7{way_oldest[w]}} & way_tag[w][14:8]);
     end
   end
 
   // TRAINING REQUEST
-  assign trn_valid = compare_valid && !pred_hold && (set_hit || set_full);
-  assign trn_dead  = !set_hit;
-  assign trn_sig   = set_hit ? hit_sig : oldest_sig;
-  assign trn_set   = compare_set;
-  assign trn_tag   = set_hit ? compare_tag : oldest_tag;
+  assign trn_valid  = compare_valid && !pred_hold && (set_hit || set_full);
+  assign trn_dead   = !set_hit;
+  assign trn_sig    = set_hit ? hit_sig : oldest_sig;
+  assign trn_region = set_hit ? compare_tag[14:8] : oldest_region;
 
   // NEW ROW
   logic [511:0] row_next;
diff --git a/rtl/ragwort_dbp.sv b/rtl/ragwort_dbp.sv
index e2ce28f..c31dc1d 100644
--- a/rtl/ragwort_dbp.sv
+++ b/rtl/ragwort_dbp.sv
@@ -116,8 +116,7 @@ module ragwort_dbp #(
   // TRAINING REQUEST
   logic        trn_valid;
   logic [11:0] trn_sig;
-  logic [5:0]  trn_set;
-  logic [14:0] trn_tag;
+  logic [6:0]  trn_region;
   logic        trn_dead;
 
   // MATCH AND RING
@@ -217,12 +216,10 @@ module ragwort_dbp #(
     .test_mode      (test_mode),
     .e1_answer      (e1_answer),
     .e1_sig         (e1_sig),
-    .e1_set         (e1_set),
-    .e1_tag         (e1_tag),
+    .e1_region      (e1_tag[14:8]),
     .trn_valid      (trn_valid),
     .trn_sig        (trn_sig),
-    .trn_set        (trn_set),
-    .trn_tag        (trn_tag),
+    .trn_region     (trn_region),
     .trn_dead       (trn_dead),
     .cfg_threshold  (cfg_threshold),
     .cfg_predict_en (cfg_predict_en),
@@ -267,8 +264,7 @@ module ragwort_dbp #(
     .pred_hold   (pred_hold),
     .trn_valid   (trn_valid),
     .trn_sig     (trn_sig),
-    .trn_set     (trn_set),
-    .trn_tag     (trn_tag),
+    .trn_region  (trn_region),
     .trn_dead    (trn_dead),
     .cnt_skipped (cnt_skipped),
     .smp_ce      (smp_ce),
diff --git a/tb/dbp_model.sv b/tb/dbp_model.sv
index 512260d..3faa10d 100644
--- a/tb/dbp_model.sv
+++ b/tb/dbp_model.sv
@@ -70,7 +70,7 @@ package dbp_model;
     bit       train_en;
   } config_t;
 
-  localparam config_t CONFIG_RESET = '{threshold: 4'd8, sample_select: 4'd0, predict_en: 1'b1, train_en: 1'b1};
+  localparam config_t CONFIG_RESET = '{threshold: 4'd5, sample_select: 4'd0, predict_en: 1'b1, train_en: 1'b1};
 
   typedef struct {
     bit          valid;
@@ -87,9 +87,10 @@ package dbp_model;
     bit [3:0]    rank;
   } way_t;
 
+  // A training request carries its signature and the region bits of its line, addr[24:18].
   typedef struct {
     bit [11:0]   sig;
-    bit [20:0]   line;
+    bit [6:0]    region;
     bit          dead;
     longint      due;
   } request_t;
@@ -146,12 +147,34 @@ package dbp_model;
     return addr[24:4];
   endfunction
 
-  function automatic bit [11:0] table_index(bit [11:0] sig, bit [20:0] line, int k);
+  // The 16 MB region of a line, addr[24:18]: the top seven bits of its partial tag
+  function automatic bit [6:0] region_of(bit [20:0] line);
+    return line[20:14];
+  endfunction
+
+  // Index functions
+  //   p0 = sig
+  //   p1 = rotl(sig, 4) ^ {r1, 6'b000000}     r1 = addr[24:19]
+  //   p2 = rotl(sig, 8) ^ {7'b0000000, r2}    r2 = bits 6..2 of the 7-bit sum addr[24:18] + 1
+  function automatic bit [5:0] region_fold1(bit [6:0] region);
+    return region[6:1];
+  endfunction
+
+  function automatic bit [4:0] region_fold2(bit [6:0] region);
+    bit [6:0] sum = region + 7'd1;          // wraps at 2 GB
+    return sum[6:2];
+  endfunction
+
+  function automatic bit [11:0] table_index(bit [11:0] sig, bit [6:0] region, int k);
     if (k == 0)
       return sig;
     if (k == 1)
-      return rotate_left(sig, 4) ^ line[11:0] ^ {3'b000, line[20:12]};
-    return rotate_left(sig, 8) ^ {line[5:0], line[11:6]} ^ {line[20:12], 3'b000};
+      return rotate_left(sig, 4) ^ {region_fold1(region), 6'b000000};
+    return rotate_left(sig, 8) ^ {7'b0000000, region_fold2(region)};
+  endfunction
+
+  function automatic bit [11:0] line_index(bit [11:0] sig, bit [20:0] line, int k);
+    return table_index(sig, region_of(line), k);
   endfunction
 
   function automatic bit [575:0] flit_of(bit [511:0] data, bit [45:0] addr, bit [17:0] meta);
@@ -244,17 +267,17 @@ package dbp_model;
     function int vote(bit [11:0] sig, bit [20:0] line);
       int sum = 0;
       for (int k = 0; k < 3; k++)
-        sum += int'(counter[k][table_index(sig, line, k)]);
+        sum += int'(counter[k][line_index(sig, line, k)]);
       return sum;
     endfunction
 
     function bit [1:0] counter_of(bit [11:0] sig, bit [20:0] line, int k);
-      return counter[k][table_index(sig, line, k)];
+      return counter[k][line_index(sig, line, k)];
     endfunction
 
     function void train(request_t r);
       for (int k = 0; k < 3; k++) begin
-        bit [11:0] p = table_index(r.sig, r.line, k);
+        bit [11:0] p = table_index(r.sig, r.region, k);
         if (r.dead && counter[k][p] != 2'd3)
           counter[k][p] = counter[k][p] + 2'd1;
         else if (!r.dead && counter[k][p] != 2'd0)
@@ -343,7 +366,8 @@ package dbp_model;
 
       if (hit_way >= 0) begin
         bit [3:0] old_rank = ways[set][hit_way].rank;
-        pending.push_back('{sig: ways[set][hit_way].sig, line: {tag, 6'(set)}, dead: 1'b0, due: t + 3});
+        // a hit trains the stored signature with the region bits of the lookup's own tag
+        pending.push_back('{sig: ways[set][hit_way].sig, region: tag[14:8], dead: 1'b0, due: t + 3});
         for (int w = 0; w < 16; w++)
           if (ways[set][w].valid && ways[set][w].rank < old_rank)
             ways[set][w].rank++;
@@ -359,7 +383,8 @@ package dbp_model;
         for (int w = 0; w < 16; w++)
           if (ways[set][w].rank == 4'd15)
             victim = w;
-        pending.push_back('{sig: ways[set][victim].sig, line: {ways[set][victim].tag, 6'(set)},
+        // a full-set miss trains the victim with the region bits of its stored tag
+        pending.push_back('{sig: ways[set][victim].sig, region: ways[set][victim].tag[14:8],
                             dead: 1'b1, due: t + 3});
         for (int w = 0; w < 16; w++)
           if (w != victim)
diff --git a/tb/ragwort_dbp_tb.sv b/tb/ragwort_dbp_tb.sv
index a048b08..26df942 100644
--- a/tb/ragwort_dbp_tb.sv
+++ b/tb/ragwort_dbp_tb.sv
@@ -10,6 +10,7 @@ module ragwort_dbp_tb;
   localparam int  CHAIN      = 64;
   localparam int  POSITION   = 16;                  // the block is the 17th TAP from TDI
   localparam int  AFTER      = CHAIN - 1 - POSITION; // bypass TAPs between the block and TDO
+  localparam bit [31:0] THRESHOLD_RESET = 32'd5;
 
   real clk_period = 1.0;
 
@@ -1029,7 +1030,7 @@ module ragwort_dbp_tb;
       if (line == planned_lines[i])
         return 1'b0;
       for (int k = 0; k < 3; k++)
-        if (!shared[k] && table_index(sig, line, k) == table_index(planned_sigs[i], planned_lines[i], k))
+        if (!shared[k] && line_index(sig, line, k) == line_index(planned_sigs[i], planned_lines[i], k))
           return 1'b0;
     end
     return 1'b1;
@@ -1048,28 +1049,44 @@ module ragwort_dbp_tb;
     planned_lines.push_back(line);
   endfunction
 
-  // A new line whose index equals that of the given one in table k alone. The line is drawn and
-  // the signature solved from the index of table k:
+  // A new line whose index equals that of the given one in table k alone. The line, and with it
+  // its region a = addr[24:18], is drawn at random and the signature solved from the index of
+  // table k:
   //   p0 = sig
-  //   p1 = rotl(sig, 4) ^ a[11:0] ^ {3'b000, a[20:12]}
-  //   p2 = rotl(sig, 8) ^ {a[5:0], a[11:6]} ^ {a[20:12], 3'b000}
+  //   p1 = rotl(sig, 4) ^ {a[6:1], 6'b000000}
+  //   p2 = rotl(sig, 8) ^ {7'b0000000, bits 6..2 of a + 1}
+  // so sig = rotl(p1 ^ {a[6:1], 6'b0}, 8) for table 1 and rotl(p2 ^ {7'b0, (a + 1)[6:2]}, 4)
+  // for table 2. Sharing table 1 or 2 alone needs another region fold than the given line's,
+  // or the solved signature is the given one and table 0 is shared too; apart rejects that.
   function automatic void plan_sharing(input bit [11:0] sig, input bit [20:0] line, input int k,
                                        input int set, output bit [11:0] new_sig, output bit [20:0] new_line);
-    bit [11:0] target = table_index(sig, line, k);
+    bit [11:0] target = line_index(sig, line, k);
     bit [2:0]  shared = 3'(1 << k);
+    int        tries = 0;
     do begin
+      bit [6:0] a;
+      bit [6:0] a_next;
       new_line = 21'(random.next());
       if (set >= 0)
         new_line[5:0] = 6'(set);
+      a      = new_line[20:14];
+      a_next = a + 7'd1;
       if (k == 0)
         new_sig = sig;
       else if (k == 1)
-        new_sig = rotate_left(target ^ new_line[11:0] ^ {3'b000, new_line[20:12]}, 8);
+        new_sig = rotate_left(target ^ {a[6:1], 6'b000000}, 8);
       else
-        new_sig = rotate_left(target ^ {new_line[5:0], new_line[11:6]} ^ {new_line[20:12], 3'b000}, 4);
+        new_sig = rotate_left(target ^ {7'b0000000, a_next[6:2]}, 4);
+      tries++;
+      if (tries > 10000) begin
+        fail($sformatf("bench solver found no line sharing table %0d alone with %h line %h", k, sig, line));
+        break;
+      end
     end while (!apart(new_sig, new_line, shared) || !untrained(new_sig, new_line, ~shared));
-    if (table_index(new_sig, new_line, k) != target)
-      fail($sformatf("bench solver gave index %h in table %0d, expected %h", table_index(new_sig, new_line, k), k, target));
+    for (int j = 0; j < 3; j++)
+      if ((line_index(new_sig, new_line, j) == line_index(sig, line, j)) != (j == k))
+        fail($sformatf("bench solver gave index %h in table %0d for %h, line %h index %h, sharing table %0d alone",
+                       line_index(new_sig, new_line, j), j, new_sig, new_line, line_index(sig, line, j), k));
     planned_sigs.push_back(new_sig);
     planned_lines.push_back(new_line);
   endfunction
@@ -1146,6 +1163,110 @@ module ragwort_dbp_tb;
       end
   endtask
 
+  // REGION CASES
+  int region_thresholds[6] = '{3, 4, 6, 7, 9, 10};
+
+  // A line of the given region, in the given set, the rest drawn at random
+  function automatic bit [20:0] line_in_region(bit [6:0] region, int set);
+    bit [20:0] line = 21'(random.next());
+    line[20:14] = region;
+    line[5:0]   = 6'(set);
+    return line;
+  endfunction
+
+  // Lines of one new signature in the given regions. The first, X, is in set x_set, and the
+  // others in other sets with other tags. The signature is drawn so that no line of the family
+  // has an index of any planned line or a trained counter, in any table.
+  function automatic void plan_family(input int x_set, input bit [6:0] regions[$], output bit [11:0] sig,
+                                      ref bit [20:0] lines[$]);
+    bit ok;
+    do begin
+      sig = 12'(random.next());
+      lines.delete();
+      foreach (regions[i]) begin
+        bit [20:0] line;
+        if (i == 0)
+          line = line_in_region(regions[i], x_set);
+        else
+          do
+            line = line_in_region(regions[i], random.below(64));
+          while (line[5:0] == 6'(x_set) || line[13:6] == lines[0][13:6]);
+        lines.push_back(line);
+      end
+      ok = 1'b1;
+      foreach (lines[i])
+        if (!apart(sig, lines[i], 3'b000) || !untrained(sig, lines[i], 3'b111))
+          ok = 1'b0;
+    end while (!ok);
+    foreach (lines[i]) begin
+      planned_sigs.push_back(sig);
+      planned_lines.push_back(lines[i]);
+    end
+  endfunction
+
+  // A probe of a region case: the line at a random address, moved by a multiple of 2 GB or by
+  // 16 MB when move is 1 or -1 (2 GB above or below a random address of the line) or 2 (16 MB
+  // above). The tables that it shares with X are stated by the case and checked here against
+  // the index functions.
+  function automatic void add_region_probe(ref bit [11:0] sigs[$], ref bit [45:0] addrs[$], ref int sums[$],
+                                           ref string names[$], input bit [11:0] sig, input bit [20:0] line,
+                                           input int move, input int sum, input bit [2:0] shared,
+                                           input bit [11:0] x_sig, input bit [20:0] x_line, input string name);
+    bit [45:0] addr = {21'(random.next()), line, 4'h0};
+    if (move == 1)
+      addr = addr + (46'd1 << 25);
+    else if (move == -1)
+      addr = addr - (46'd1 << 25);
+    else if (move == 2)
+      addr = addr + (46'd1 << 18);
+    for (int k = 0; k < 3; k++)
+      if ((line_index(sig, line_of(addr), k) == line_index(x_sig, x_line, k)) != shared[k])
+        fail($sformatf("bench setup, %s: index %h in table %0d, X's %h, the case shares tables %b",
+                       name, line_index(sig, line_of(addr), k), k, line_index(x_sig, x_line, k), shared));
+    sigs.push_back(sig);
+    addrs.push_back(addr);
+    sums.push_back(sum);
+    names.push_back(name);
+  endfunction
+
+  // X fills an empty set first and is evicted dead by the 17th miss. It then comes back, and
+  // 15 misses later it is evicted dead again, three times in all.
+  task automatic evict_dead_three(int set, bit [11:0] x_sig, bit [20:0] x_line);
+    bit [11:0] order_sigs[$];
+    bit [20:0] order_lines[$];
+    order_sigs.push_back(x_sig);
+    order_lines.push_back(x_line);
+    for (int i = 0; i < 15; i++) begin
+      bit [11:0] sig;
+      bit [20:0] line;
+      plan_line(set, sig, line);
+      order_sigs.push_back(sig);
+      order_lines.push_back(line);
+    end
+    fill_lines(set, order_sigs, order_lines);
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0) begin
+        sampled_lookup(set, x_line[20:6], x_sig, 1'b0);
+        repeat (15)
+          miss(set);
+      end
+      wait_training_idle();
+      expect_victim(set, x_sig, x_line);
+      miss(set);
+    end
+    wait_training_idle();
+  endtask
+
+  // A lookup or fill at a given line address, never sampled, answered as given here
+  function automatic void probe_at(bit [11:0] sig, bit [45:0] addr, bit dead, string what);
+    bit [1:0]  kind = random.chance(50) ? 2'd0 : 2'd1;
+    bit [47:0] pc = gen.pc_with(sig);
+    if (kind == 2'd0)
+      addr[3:0] = model.cfg.sample_select ^ 4'h8;
+    gen.put_event(kind, addr, pc);
+    expected_answers.push_back('{cycle: now + 5, dead: dead, what: what});
+  endfunction
+
   task automatic test_counters();
     bit [11:0] sigs[$];
     bit [14:0] tags[$];
@@ -1154,49 +1275,147 @@ module ragwort_dbp_tb;
     power_on();
     wait_sweep();
 
-    // two lines of one signature
-    // X is evicted dead three times and Y, of X's signature, never. Tables 1 and 2 keep them
-    // apart, so only X reaches the threshold.
+    // REGION CASES
+    // Two lines of one signature in two regions and in one region, and the neighbours that
+    // share counters across a 32 MB block and the 2 GB wrap. Each line X is evicted dead three
+    // times from a sampled set of its own, so its three counters are 3 and nothing else is
+    // trained at the indices of the probes. A probe of X's signature then sums 3 for table 0 and 3 for each of tables 1 and
+    // 2 whose index it shares with X:
+    //   two regions   X anywhere, Y of X's signature in a region whose folds both differ: 9, 3
+    //   one region    X at addr[24:18] = 2 (32 to 48 MB); Y in X's region with another set and
+    //                 tag 9; 16 MB above (table 1) 6; 32 MB below (table 2) 6; 64 MB above 3
+    //   32 MB block   X at addr[24:18] = 4j; 16 MB above, in X's 32 MB block and 64 MB region,
+    //                 shares all three 9; 32 MB above (table 2) 6; 48 MB above 3; 16 MB below
+    //                 (table 2) 6
+    //   2 GB wrap     X at addr[24:18] = 127 (2,032 MB); X's line 2 GB above and below 9;
+    //                 16 MB above, across the 2 GB boundary at region 0 (table 2) 6; region 1
+    //                 (table 2) 6; 16 MB below at region 126 (table 1) 6; region 3 3
+    // The answers are checked at the reset THRESHOLD of 5, and then at 3, 4, 6, 7, 9 and 10,
+    // which pins each sum.
     begin
-      int        set = next_set++;
-      bit [11:0] x_sig, y_sig, sig;
-      bit [20:0] x_line, y_line, line;
-      bit [11:0] order_sigs[$];
-      bit [20:0] order_lines[$];
+      bit [11:0] x_sigs[$];
+      bit [20:0] x_lines[$];
+      bit [11:0] probe_sigs[$];
+      bit [45:0] probe_addrs[$];
+      int        probe_sums[$];
+      string     probe_names[$];
+      int        block = 4 * random.below(32);
       planned_sigs.delete();
       planned_lines.delete();
-      plan_line(set, x_sig, x_line);
-      plan_sharing(x_sig, x_line, 0, -1, y_sig, y_line);
-      order_sigs.push_back(x_sig);
-      order_lines.push_back(x_line);
-      for (int i = 0; i < 15; i++) begin
-        plan_line(set, sig, line);
-        order_sigs.push_back(sig);
-        order_lines.push_back(line);
-      end
-      fill_lines(set, order_sigs, order_lines);
-      for (int round = 0; round < 3; round++) begin
-        if (round > 0) begin
-          sampled_lookup(set, x_line[20:6], x_sig, 1'b0);
-          repeat (15)
-            miss(set);
-        end
-        wait_training_idle();
-        expect_victim(set, x_sig, x_line);
-        miss(set);
+
+      // two regions, one signature
+      begin
+        bit [11:0] x_sig, y_sig;
+        bit [20:0] x_line, y_line;
+        plan_line(next_set, x_sig, x_line);
+        plan_sharing(x_sig, x_line, 0, -1, y_sig, y_line);
+        x_sigs.push_back(x_sig);
+        x_lines.push_back(x_line);
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, x_sig, x_line, 0, 9, 3'b111,
+                         x_sig, x_line, "two regions: X");
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, y_sig, y_line, 0, 3, 3'b001,
+                         x_sig, x_line, "two regions: Y, X's signature, both region folds differ");
+        primed_sigs  = '{x_sig, y_sig};
+        primed_lines = '{x_line, y_line};
       end
-      wait_training_idle();
-      for (int threshold = 8; threshold >= 4; threshold -= 4) begin
-        reg_write(16'h0008, 32'(threshold));
-        for (int i = 0; i < 2; i++) begin
-          probe(x_sig, x_line, 1'b1, $sformatf("line X at THRESHOLD %0d", threshold));
+
+      // one region, one signature
+      begin
+        bit [6:0]  regions[$] = '{7'd2, 7'd2, 7'd3, 7'd0, 7'd6};
+        int        sums[$]    = '{9, 6, 6, 3};
+        bit [2:0]  shared[$]  = '{3'b111, 3'b011, 3'b101, 3'b001};
+        string     names[$]   = '{"one region: Y in X's region, another set and tag",
+                                  "one region: 16 MB above X, region 3, table 1",
+                                  "one region: 32 MB below X, region 0, table 2",
+                                  "one region: 64 MB above X, region 6"};
+        bit [11:0] sig;
+        bit [20:0] lines[$];
+        plan_family(next_set + 1, regions, sig, lines);
+        x_sigs.push_back(sig);
+        x_lines.push_back(lines[0]);
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[0], 0, 9, 3'b111,
+                         sig, lines[0], "one region: X at region 2");
+        for (int i = 1; i < 5; i++)
+          add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[i], 0, sums[i - 1],
+                           shared[i - 1], sig, lines[0], names[i - 1]);
+      end
+
+      // 16 MB neighbours in one 32 MB block share all three counters (R43)
+      begin
+        bit [6:0]  regions[$] = '{7'(block), 7'(block + 1), 7'(block + 2), 7'(block + 3), 7'(block - 1)};
+        int        sums[$]    = '{9, 6, 3, 6};
+        bit [2:0]  shared[$]  = '{3'b111, 3'b101, 3'b001, 3'b101};
+        string     names[$]   = '{"32 MB block: 16 MB above X, same 32 MB block",
+                                  "32 MB block: 32 MB above X, table 2",
+                                  "32 MB block: 48 MB above X",
+                                  "32 MB block: 16 MB below X, table 2"};
+        bit [11:0] sig;
+        bit [20:0] lines[$];
+        plan_family(next_set + 2, regions, sig, lines);
+        x_sigs.push_back(sig);
+        x_lines.push_back(lines[0]);
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[0], 0, 9, 3'b111,
+                         sig, lines[0], $sformatf("32 MB block: X at region %0d", block));
+        for (int i = 1; i < 5; i++)
+          add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[i], 0, sums[i - 1],
+                           shared[i - 1], sig, lines[0], $sformatf("%s, region %0d", names[i - 1], regions[i]));
+      end
+
+      // the 2 GB wrap: addr[24:18] = 127 and 0 share table 2 (R43)
+      begin
+        bit [6:0]  regions[$] = '{7'd127, 7'd1, 7'd126, 7'd3};
+        int        sums[$]    = '{6, 6, 3};
+        bit [2:0]  shared[$]  = '{3'b101, 3'b011, 3'b001};
+        string     names[$]   = '{"2 GB wrap: region 1, table 2",
+                                  "2 GB wrap: 16 MB below X, region 126, table 1",
+                                  "2 GB wrap: region 3"};
+        bit [11:0] sig;
+        bit [20:0] lines[$];
+        bit [20:0] above;
+        plan_family(next_set + 3, regions, sig, lines);
+        x_sigs.push_back(sig);
+        x_lines.push_back(lines[0]);
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[0], 0, 9, 3'b111,
+                         sig, lines[0], "2 GB wrap: X at region 127");
+        // the same line 2 GB above and below X, and X's line plus 16 MB, whose region wraps to 0
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[0], 1, 9, 3'b111,
+                         sig, lines[0], "2 GB wrap: X's line 2 GB above");
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[0], -1, 9, 3'b111,
+                         sig, lines[0], "2 GB wrap: X's line 2 GB below");
+        add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[0], 2, 6, 3'b101,
+                         sig, lines[0], "2 GB wrap: 16 MB above X, across the 2 GB boundary to region 0, table 2");
+        for (int i = 1; i < 4; i++)
+          add_region_probe(probe_sigs, probe_addrs, probe_sums, probe_names, sig, lines[i], 0, sums[i - 1],
+                           shared[i - 1], sig, lines[0], names[i - 1]);
+      end
+
+      // X of each case evicted dead three times from its own set
+      foreach (x_sigs[c])
+        evict_dead_three(next_set + c, x_sigs[c], x_lines[c]);
+      next_set += x_sigs.size();
+
+      // the sums in the model agree with the plan's
+      foreach (probe_sigs[i])
+        if (model.pred.vote(probe_sigs[i], line_of(probe_addrs[i])) != probe_sums[i])
+          fail($sformatf("%s: the model sums %0d, the plan %0d", probe_names[i],
+                         model.pred.vote(probe_sigs[i], line_of(probe_addrs[i])), probe_sums[i]));
+
+      // at the reset THRESHOLD, then at thresholds around each sum
+      reg_expect(16'h0008, THRESHOLD_RESET);
+      for (int round = 0; round < 2; round++)
+        foreach (probe_sigs[i]) begin
+          probe_at(probe_sigs[i], probe_addrs[i], probe_sums[i] >= int'(THRESHOLD_RESET),
+                   $sformatf("%s, sum %0d, at the reset THRESHOLD 5", probe_names[i], probe_sums[i]));
           tick();
-          probe(y_sig, y_line, 1'b0, $sformatf("line Y at THRESHOLD %0d", threshold));
+        end
+      foreach (region_thresholds[j]) begin
+        reg_write(16'h0008, 32'(region_thresholds[j]));
+        foreach (probe_sigs[i]) begin
+          probe_at(probe_sigs[i], probe_addrs[i], probe_sums[i] >= region_thresholds[j],
+                   $sformatf("%s, sum %0d, at THRESHOLD %0d", probe_names[i], probe_sums[i], region_thresholds[j]));
           tick();
         end
       end
-      primed_sigs  = '{x_sig, y_sig};
-      primed_lines = '{x_line, y_line};
     end
 
     // an update seen in the slots after it
@@ -1501,7 +1720,7 @@ module ragwort_dbp_tb;
     reg_result_t cut;
     reg_result_t after;
     longint      reset_edge;
-    bit [31:0]   earlier = 32'd5;
+    bit [31:0]   earlier = 32'd7;           // neither the reset value nor the written one
     bit [31:0]   value = 32'd11;
     reg_write(16'h0008, earlier);
     fork
@@ -1523,11 +1742,11 @@ module ragwort_dbp_tb;
       bit after_only = reset_edge <= cut.first + 2;
       bit before_only = cut.last < reset_edge;
       if (we) begin
-        if ((after_only && after.rdata != value) || (before_only && after.rdata != 32'd8) ||
-            (after.rdata != value && after.rdata != 32'd8))
+        if ((after_only && after.rdata != value) || (before_only && after.rdata != THRESHOLD_RESET) ||
+            (after.rdata != value && after.rdata != THRESHOLD_RESET))
           fail($sformatf("write cut by rst_n at offset %0d left THRESHOLD %0d", offset, after.rdata));
-      end else if ((after_only && cut.rdata != 32'd8) || (before_only && cut.rdata != earlier) ||
-                   (cut.rdata != 32'd8 && cut.rdata != earlier))
+      end else if ((after_only && cut.rdata != THRESHOLD_RESET) || (before_only && cut.rdata != earlier) ||
+                   (cut.rdata != THRESHOLD_RESET && cut.rdata != earlier))
         fail($sformatf("read cut by rst_n at offset %0d returned %0d", offset, cut.rdata));
     end
     model.adopt(16'h0008, after.rdata);
@@ -1744,7 +1963,7 @@ module ragwort_dbp_tb;
     // reset values
     reg_expect(16'h0000, ID_VALUE);
     reg_expect(16'h0004, 32'h3);
-    reg_expect(16'h0008, 32'h8);
+    reg_expect(16'h0008, THRESHOLD_RESET);
     reg_expect(16'h000C, 32'h0);
     reg_read(16'h0010, data);
     reg_expect(16'h0014, 32'd8);
@@ -1840,7 +2059,7 @@ module ragwort_dbp_tb;
     while (model.in_reset)
       tick();
     tick(4);
-    reg_expect(16'h0008, 32'h8);
+    reg_expect(16'h0008, THRESHOLD_RESET);
     check_counters();
   endtask
 
