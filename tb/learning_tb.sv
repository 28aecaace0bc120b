`timescale 1ns/1ps

module learning_tb;

  localparam longint LINES_PER_MB = 16384;      // 64-byte lines
  localparam longint WS_LINES     = 4096;       // 256 KB
  localparam int     WS_PASSES    = 8;
  localparam int     MAX_MB       = 240;

  // REGISTERS
  localparam bit [15:0] THRESHOLD     = 16'h008;
  localparam bit [15:0] SAMPLE_SELECT = 16'h00C;
  localparam bit [15:0] STATUS        = 16'h010;
  localparam bit [15:0] LOOKUPS       = 16'h020;
  localparam bit [15:0] DEAD          = 16'h024;
  localparam bit [15:0] TRAINED       = 16'h028;
  localparam bit [15:0] FORCED        = 16'h02C;
  localparam bit [15:0] SKIPPED       = 16'h030;

  // PCS
  // PC_B has PC_A's signature: it differs in the same bits of pc[11:0] and pc[23:12].
  localparam bit [47:0] PC_A     = 48'h0000_7f3a_91c4;
  localparam bit [47:0] PC_B     = PC_A ^ 48'h0000_005a_55a5;
  localparam bit [47:0] PC_EVICT = 48'h0000_0000_0000;
  localparam bit [45:0] EVICT_ADDR = 46'h0000_1fff_fff5;   // never looked up

  logic         clk = 1'b0, reg_clk = 1'b0, tck = 1'b0;
  logic         rst_n = 1'b0, reg_rst_n = 1'b0, trst_n = 1'b0;
  logic         ev_valid = 1'b0;
  logic [1:0]   ev_type = 2'd0;
  logic [45:0]  ev_addr = '0;
  logic [47:0]  ev_pc = '0;
  logic         ev_pred_valid, ev_pred_dead;
  logic         reg_req = 1'b0, reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         chk_fill_hit, chk_fill_sent, chk_snoop_hit, chk_snoop_sent, chk_store_hit, chk_store_sent;
  logic         dl_ready, dl_done_valid, dl_done_sent;
  logic [45:0]  dl_done_addr;
  logic         mesh_valid;
  logic [575:0] mesh_flit;
  logic         tdo;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;
  always #10.0 tck = ~tck;

  ragwort_dbp dut (
    .clk, .rst_n, .ev_valid, .ev_type, .ev_addr, .ev_pc, .ev_pred_valid, .ev_pred_dead,
    .chk_fill_valid(1'b0), .chk_fill_addr(16'd0), .chk_snoop_valid(1'b0), .chk_snoop_addr(16'd0),
    .chk_store_valid(1'b0), .chk_store_addr(16'd0),
    .chk_fill_hit, .chk_fill_sent, .chk_snoop_hit, .chk_snoop_sent, .chk_store_hit, .chk_store_sent,
    .dl_valid(1'b0), .dl_data(512'd0), .dl_addr(46'd0), .dl_meta(18'd0), .dl_ready,
    .dl_done_valid, .dl_done_sent, .dl_done_addr,
    .mesh_credit(1'b0), .mesh_valid, .mesh_flit,
    .reg_clk, .reg_rst_n, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .tck, .trst_n, .tms(1'b1), .tdi(1'b0), .tdo,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out
  );

  int unsigned errors = 0;
  int unsigned misses = 0;

  task automatic error(string message);
    $display("LEARNING ERROR: %s", message);
    errors++;
  endtask

  function automatic bit [11:0] signature(bit [47:0] pc);
    return pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ pc[47:36];
  endfunction

  // REGISTER PORT
  task automatic reg_transfer(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int n;
    @(negedge reg_clk);
    reg_req = 1'b1; reg_we = we; reg_addr = addr; reg_wdata = wdata;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (reg_ack !== 1'b1 && n < 100);
    if (reg_ack !== 1'b1)
      error($sformatf("no reg_ack for %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (reg_ack !== 1'b0 && n < 100);
    if (reg_ack !== 1'b0)
      error($sformatf("reg_ack stuck high after %h", addr));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    reg_transfer(1'b0, addr, '0, data);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  // REGIONS
  // Line address bits 24..18 are the 16 MB region. Table 1's boundaries lie at multiples of
  // 32 MB, table 2's where bits 6..2 of region + 1 change (48 MB, then every 64 MB).
  function automatic longint lines_to_boundary(bit [45:0] addr);
    longint offset, table1, table2;
    int     region, next2;
    offset = longint'(addr[24:0]);
    region = int'(addr[24:18]);
    table1 = (longint'(addr[24:19]) + 1) * 524288 - offset;
    next2  = ((region + 1) / 4) * 4 + 3;              // next region r with (r + 1) % 4 == 0
    table2 = longint'(next2) * 262144 - offset;
    return (table1 < table2) ? table1 : table2;
  endfunction

  // Distance modulo 2 GB (in lines) between the line ranges [a, a + na) and [b, b + nb).
  function automatic longint range_distance(bit [45:0] a, longint na, bit [45:0] b, longint nb);
    longint span, d_ab, d_ba;
    span = 64'd1 << 25;
    d_ab = (longint'(b[24:0]) - longint'(a[24:0]) - na) % span;  // gap from a's end to b
    if (d_ab < 0) d_ab += span;
    d_ba = (longint'(a[24:0]) - longint'(b[24:0]) - nb) % span;  // gap from b's end to a
    if (d_ba < 0) d_ba += span;
    if (na + nb + d_ab + d_ba != span)                             // the ranges overlap
      return 0;
    return (d_ab < d_ba) ? d_ab : d_ba;
  endfunction

  function automatic real mb_of(bit [45:0] addr);
    return real'(addr[24:0]) / real'(LINES_PER_MB);
  endfunction

  // TRAFFIC
  // Answer classes: the stream (bucket = MB of the stream line) and the working set (bucket
  // = pass in target 3, MB of the paired stream line in target 4).
  typedef struct packed {
    bit        ws;
    bit [15:0] bucket;
    bit [31:0] line;
  } tag_t;

  tag_t        pending[$];
  int          slot = 0;                 // lookups since the last eviction
  longint      cycle = 0;
  longint      last_sampled = -100;
  bit [3:0]    sample_select;
  longint      issued = 0;

  task automatic evict();
    ev_valid = 1'b1;
    ev_type  = 2'd2;
    ev_pc    = PC_EVICT;
    ev_addr  = EVICT_ADDR;
    @(negedge clk);
    cycle++;
    slot = 0;
  endtask

  task automatic lookup(bit [47:0] pc, bit [45:0] addr, tag_t tag);
    if (slot == 7)
      evict();
    if (addr[3:0] == sample_select) begin
      if (cycle - last_sampled < 3)
        error($sformatf("sampled lookups %0d cycles apart at line %h", cycle - last_sampled, addr));
      last_sampled = cycle;
    end
    ev_valid = 1'b1;
    ev_type  = 2'd0;
    ev_pc    = pc;
    ev_addr  = addr;
    pending.push_back(tag);
    issued++;
    @(negedge clk);
    cycle++;
    slot++;
  endtask

  task automatic idle(int n);
    ev_valid = 1'b0;
    ev_type  = 2'd0;
    ev_pc    = '0;
    ev_addr  = '0;
    repeat (n) @(negedge clk);
    cycle += n;
  endtask

  // ANSWERS
  longint answers = 0, dead_answers = 0;
  longint first_dead = -1;                          // stream line of the first dead answer
  int     dead_b[2][MAX_MB + 16];
  int     total_b[2][MAX_MB + 16];

  always @(posedge clk) begin
    if (rst_n && ev_pred_valid === 1'b1) begin
      tag_t t;
      if (pending.size() == 0) begin
        error("answer without a lookup");
      end else begin
        t = pending.pop_front();
        total_b[t.ws][t.bucket]++;
        if (ev_pred_dead === 1'b1) begin
          dead_answers++;
          dead_b[t.ws][t.bucket]++;
          if (!t.ws && first_dead < 0)
            first_dead = longint'(t.line);
        end else if (ev_pred_dead !== 1'b0) begin
          error($sformatf("ev_pred_dead is %b for answer %0d", ev_pred_dead, answers));
        end
      end
      answers++;
    end
  end

  // Share of dead answers in buckets [from, to) of one class, and its counts.
  function automatic real dead_pct(bit ws, int from, int to, output longint dead, output longint total);
    dead = 0;
    total = 0;
    for (int b = from; b < to; b++) begin
      dead  += dead_b[ws][b];
      total += total_b[ws][b];
    end
    return (total == 0) ? -1.0 : 100.0 * real'(dead) / real'(total);
  endfunction

  function automatic string profile(bit ws, int from, int to);
    string s = "";
    for (int b = from; b < to; b++)
      s = {s, $sformatf(" %.1f", (total_b[ws][b] == 0) ? -1.0 : 100.0 * real'(dead_b[ws][b]) / real'(total_b[ws][b]))};
    return s;
  endfunction

  function automatic string verdict(bit pass);
    if (!pass)
      misses++;
    return pass ? "PASS" : "MISS";
  endfunction

  initial begin : main
    int        target, mb, threshold, ws_lag;
    bit        threshold_set, ahead;
    string     run_case, threshold_kind;
    bit [45:0] base, ws, addr;
    longint    lines, ws_pos, ws_needed, dead, total, d2, t2;
    bit [31:0] data, status, trained, forced, skipped;
    real       pct, pct2;
    int        n, first_mb;
    tag_t      tag;
    bit        signoff;

    // PLUSARGS
    // +target=1 to 4, +base and +ws (line addresses), +case=together or ahead, +mb (stream
    // length, or MB past the working set's start), +threshold (written before the traffic),
    // +ws_lag (lookups between the two PCs' sampled lookups), +signoff (sign-off's verdict
    // and figures as well)
    target = 1;
    void'($value$plusargs("target=%d", target));
    mb = 48;
    void'($value$plusargs("mb=%d", mb));
    threshold_set = $value$plusargs("threshold=%d", threshold);
    run_case = "together";
    void'($value$plusargs("case=%s", run_case));
    ahead = (run_case == "ahead");
    ws_lag = 17;
    void'($value$plusargs("ws_lag=%d", ws_lag));
    signoff = $test$plusargs("signoff");
    case (target)
      2:       base = 46'h000_0400_0000;         // 4 GB, the 1 GB block below it in 2 GB
      4:       base = 46'h000_0123_4000;         // 1,165 MB
      default: base = 46'h000_0107_c000;         // 1,055 MB, 1 MB below a table 1 boundary
    endcase
    void'($value$plusargs("base=%h", base));
    ws = 46'h000_00a0_0000;                      // 640 MB
    void'($value$plusargs("ws=%h", ws));
    if (target < 1 || target > 4)
      error($sformatf("no target %0d", target));
    if (run_case != "together" && run_case != "ahead")
      error($sformatf("no case %s", run_case));
    if (mb < 1 || mb > MAX_MB - 8)
      error($sformatf("+mb=%0d outside 1 to %0d", mb, MAX_MB - 8));
    if (ws_lag % 2 != 1 || ws_lag < 1 || ws_lag > 31)
      error($sformatf("+ws_lag=%0d is not odd from 1 to 31", ws_lag));
    if (signature(PC_A) != signature(PC_B) || signature(PC_A) == signature(PC_EVICT))
      error("PC signatures");
    lines = longint'(mb) * LINES_PER_MB;

    // RESETS
    // The TAP stays in Test-Logic-Reset with tms high.
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // INITIAL SWEEP
    n = 0;
    do begin
      reg_read(STATUS, status);
      n++;
    end while (status[0] !== 1'b1 && n < 20);
    if (status[0] !== 1'b1)
      error("STATUS.INIT_DONE did not rise");
    reg_read(SAMPLE_SELECT, data);
    sample_select = data[3:0];
    if (threshold_set) begin
      reg_write(THRESHOLD, 32'(threshold));
      reg_read(THRESHOLD, data);
      if (data !== 32'(threshold))
        error($sformatf("THRESHOLD reads %h, %0d written", data, threshold));
      threshold_kind = "written";
    end else begin
      reg_read(THRESHOLD, data);
      threshold = int'(data);
      threshold_kind = "reset";
    end
    $display("LEARNING threshold %0d %s sample_select %0d", threshold, threshold_kind, sample_select);
    $display("LEARNING run target %0d start 0x%0h start_mb %.2f mb %0d%s", target, base, mb_of(base), mb,
             (target == 4) ? $sformatf(" case %s ws 0x%0h", run_case, ws) : "");

    // CONFIGURATION
    if ((target == 1 || target == 3) && lines_to_boundary(base) < LINES_PER_MB)
      error($sformatf("start 0x%0h is %0d lines below a region boundary, less than 1 MB", base,
                      lines_to_boundary(base)));
    if (target == 2 && base[23:0] != 0)
      error($sformatf("scattered base 0x%0h is not a multiple of 1 GB", base));
    if (target == 3) begin
      // The working set follows the stream's last line in its 16 MB region, from the next
      // multiple of 16 lines.
      addr = base + 46'(lines - 1);
      ws = ((addr + 46'd16) >> 4) << 4;
      if (ws[45:18] != addr[45:18] || ws[45:18] != (ws + 46'(WS_LINES - 1)) >> 18)
        error($sformatf("no room for 256 KB of fresh lines after 0x%0h in its region", addr));
      $display("LEARNING run target 3 ws 0x%0h ws_mb %.2f region %0d", ws, mb_of(ws), ws[24:18]);
    end
    if (target == 4) begin
      // The stream's sampled lookups are every 32nd, the working set's ws_lag lookups later:
      // stream line ws_pos + j and working-set line j take lookups 2j and 2j + 1 of the
      // interleaved part, so the working set's addr[3:0] runs (ws_lag - 1) / 2 behind.
      ws_pos = ahead ? 2 * LINES_PER_MB : 0;
      ws = {ws[45:4], 4'(base + 46'(ws_pos) - 46'((ws_lag - 1) / 2))};
      ws_needed = ws_pos + lines;
      if (ws[45:18] != (ws + 46'(WS_LINES - 1)) >> 18)
        error($sformatf("working set 0x%0h crosses a region boundary", ws));
      // the stream's regions, whole
      addr = {base[45:18], 18'd0};
      total = ((longint'(base[17:0]) + ws_needed + 262143) / 262144) * 262144;
      if (range_distance(addr, total, ws, WS_LINES) < 64 * LINES_PER_MB)
        error($sformatf("working set 0x%0h is %.2f MB from the regions that the stream passes, less than 64 MB",
                        ws, real'(range_distance(addr, total, ws, WS_LINES)) / real'(LINES_PER_MB)));
      $display("LEARNING run target 4 ws 0x%0h ws_mb %.2f region %0d stream_regions %0d to %0d ws_distance_mb %.2f",
               ws, mb_of(ws), ws[24:18], base[24:18], 7'((base + 46'(ws_needed - 1)) >> 18),
               real'(range_distance(addr, total, ws, WS_LINES)) / real'(LINES_PER_MB));
    end

    // TRAFFIC
    @(negedge clk);
    cycle = 0;
    if (errors != 0) begin
      // no traffic on a bad configuration
    end else if (target == 1 || target == 3) begin
      for (longint i = 0; i < lines; i++) begin
        tag = '{ws: 1'b0, bucket: 16'(i / LINES_PER_MB), line: 32'(i)};
        lookup(PC_A, base + 46'(i), tag);
      end
      if (target == 3) begin
        for (int p = 0; p < WS_PASSES; p++)
          for (longint i = 0; i < WS_LINES; i++) begin
            tag = '{ws: 1'b1, bucket: 16'(p), line: 32'(i)};
            lookup(PC_A, ws + 46'(i), tag);
          end
      end
    end else if (target == 2) begin
      // Group g of 16 lines keeps addr[3:0] counting like consecutive lines, so the sampled
      // lookups stay 16 apart. Above it, g times an odd constant modulo 2^20 scatters the
      // groups over the 1 GB block at base, each line once.
      for (longint i = 0; i < lines; i++) begin
        bit [19:0] group;
        group = 20'((i >> 4) * 64'h9_e3b5);
        tag = '{ws: 1'b0, bucket: 16'(i / LINES_PER_MB), line: 32'(i)};
        lookup(PC_A, base + {2'b00, group, 4'(i)}, tag);
      end
    end else begin
      for (longint i = 0; i < ws_pos; i++) begin
        tag = '{ws: 1'b0, bucket: 16'(i / LINES_PER_MB), line: 32'(i)};
        lookup(PC_A, base + 46'(i), tag);
      end
      for (longint j = 0; j < lines; j++) begin
        tag = '{ws: 1'b0, bucket: 16'((ws_pos + j) / LINES_PER_MB), line: 32'(ws_pos + j)};
        lookup(PC_A, base + 46'(ws_pos + j), tag);
        tag = '{ws: 1'b1, bucket: 16'((ws_pos + j) / LINES_PER_MB), line: 32'(j % WS_LINES)};
        lookup(PC_B, ws + 46'(j % WS_LINES), tag);
      end
    end
    idle(20);

    // COUNTERS
    if (answers != issued)
      error($sformatf("%0d answers for %0d lookups", answers, issued));
    reg_read(LOOKUPS, data);
    if (data != 32'(issued))
      error($sformatf("LOOKUPS reads %0d, %0d lookups", data, issued));
    reg_read(DEAD, data);
    if (data != 32'(dead_answers))
      error($sformatf("DEAD reads %0d, %0d dead answers seen", data, dead_answers));
    reg_read(SKIPPED, skipped);
    if (skipped != 0)
      error($sformatf("SKIPPED reads %0d", skipped));
    reg_read(FORCED, forced);
    if (forced != 0)
      error($sformatf("FORCED reads %0d", forced));
    reg_read(TRAINED, trained);
    $display("LEARNING counters target %0d threshold %0d lookups %0d dead %0d trained %0d forced %0d skipped %0d cycles %0d",
             target, threshold, issued, dead_answers, trained, forced, skipped, cycle);

    // FIGURES
    if (errors == 0 && (target == 1 || target == 3)) begin
      first_mb = (mb < 2) ? mb : 2;
      pct = dead_pct(1'b0, first_mb, mb, dead, total);
      $display("LEARNING target 1 threshold %0d start 0x%0h start_mb %.2f first_dead_mb %.2f dead_pct %.1f mb %0d to %0d %s",
               threshold, base, mb_of(base), (first_dead < 0) ? -1.0 : real'(first_dead) / real'(LINES_PER_MB),
               pct, first_mb, mb,
               verdict(first_dead >= 0 && first_dead * 2 < 3 * LINES_PER_MB && dead * 10 >= total * 9));
      $display("LEARNING profile target 1 start 0x%0h stream dead_pct by MB:%s", base, profile(1'b0, 0, mb));
      if (signoff) begin
        $display("FIGURE learning_first_dead_mb %.2f", (first_dead < 0) ? 999.0 : real'(first_dead) / real'(LINES_PER_MB));
        $display("FIGURE learning_dead_pct %.1f", pct);
      end
    end
    if (errors == 0 && target == 3) begin
      pct  = dead_pct(1'b1, 1, WS_PASSES, dead, total);
      pct2 = dead_pct(1'b1, 0, 1, d2, t2);
      $display("LEARNING target 3 threshold %0d start 0x%0h ws 0x%0h first_pass_dead_pct %.1f dead_pct %.1f passes 2 to %0d %s",
               threshold, base, ws, pct2, pct, WS_PASSES, verdict(dead * 20 <= total));
      $display("LEARNING profile target 3 start 0x%0h ws dead_pct by pass:%s", base, profile(1'b1, 0, WS_PASSES));
    end
    if (errors == 0 && target == 2) begin
      first_mb = (mb < 4) ? mb : 4;
      pct = dead_pct(1'b0, first_mb, mb, dead, total);
      $display("LEARNING target 2 threshold %0d start 0x%0h first_dead_mb %.2f dead_pct %.1f mb %0d to %0d %s",
               threshold, base, (first_dead < 0) ? -1.0 : real'(first_dead) / real'(LINES_PER_MB),
               pct, first_mb, mb, verdict(dead * 10 >= total * 9));
      $display("LEARNING profile target 2 start 0x%0h stream dead_pct by MB:%s", base, profile(1'b0, 0, mb));
    end
    if (errors == 0 && target == 4) begin
      int from, to;
      from = ahead ? 6 : 4;
      to   = (ahead ? 2 : 0) + mb;
      if (from > to)
        from = to;
      pct  = dead_pct(1'b0, from, to, dead, total);
      pct2 = dead_pct(1'b1, from, to, d2, t2);
      $display("LEARNING target 4 threshold %0d case %s start 0x%0h ws 0x%0h stream_dead_pct %.1f ws_dead_pct %.1f mb %0d to %0d %s",
               threshold, run_case, base, ws, pct, pct2, from, to,
               verdict(dead * 10 >= total * 8 && d2 * 10 <= t2));
      $display("LEARNING profile target 4 case %s stream dead_pct by MB:%s", run_case, profile(1'b0, 0, to));
      $display("LEARNING profile target 4 case %s ws dead_pct by MB:%s", run_case, profile(1'b1, 0, to));
    end

    if (errors == 0 && misses == 0) begin
      $display("LEARNING PASS");
      if (signoff)
        $display("BENCH PASS");
      $finish;
    end else begin
      $display("LEARNING FAIL");
      if (signoff)
        $display("BENCH FAIL");
      $fatal(1, "%0d errors, %0d missed targets", errors, misses);
    end
  end

endmodule
