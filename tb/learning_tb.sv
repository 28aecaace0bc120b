`timescale 1ns/1ps

module learning_tb;

  localparam int LINES_PER_MB = 16384;       // 64-byte lines

  // REGISTERS
  localparam bit [15:0] THRESHOLD = 16'h008;
  localparam bit [15:0] STATUS    = 16'h010;
  localparam bit [15:0] LOOKUPS   = 16'h020;
  localparam bit [15:0] DEAD      = 16'h024;
  localparam bit [15:0] TRAINED   = 16'h028;
  localparam bit [15:0] FORCED    = 16'h02C;
  localparam bit [15:0] SKIPPED   = 16'h030;

  localparam bit [47:0] PC   = 48'h0000_7f3a_91c4;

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

  task automatic fail(string message);
    $display("LEARNING FAIL: %s", message);
    errors++;
  endtask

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
      fail($sformatf("no reg_ack for %h", addr));
    rdata = reg_rdata;
    reg_req = 1'b0;
    n = 0;
    do begin
      @(negedge reg_clk);
      n++;
    end while (reg_ack !== 1'b0 && n < 100);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after %h", addr));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    reg_transfer(1'b0, addr, '0, data);
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_transfer(1'b1, addr, data, unused);
  endtask

  // ANSWERS
  longint answers = 0, dead_answers = 0, first_dead = -1;
  longint window_dead[$];

  always @(posedge clk) begin
    if (rst_n && ev_pred_valid === 1'b1) begin
      if (answers % LINES_PER_MB == 0)
        window_dead.push_back(0);
      if (ev_pred_dead === 1'b1) begin
        dead_answers++;
        window_dead[window_dead.size() - 1]++;
        if (first_dead < 0)
          first_dead = answers;
      end else if (ev_pred_dead !== 1'b0) begin
        fail($sformatf("ev_pred_dead is %b for line %0d", ev_pred_dead, answers));
      end
      answers++;
    end
  end

  initial begin : main
    int threshold, mb;
    bit [45:0] base;
    bit        scattered;
    string     order;
    longint lines, half_mb, most_mb;
    bit [31:0] data, status;
    int n;

    // PLUSARGS
    threshold = 8;
    mb = 24;
    void'($value$plusargs("threshold=%d", threshold));
    void'($value$plusargs("mb=%d", mb));
    base = 46'h123_4000;
    void'($value$plusargs("base=%h", base));
    scattered = $test$plusargs("scattered");
    order = scattered ? "scattered" : "consecutive";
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
      fail("STATUS.INIT_DONE did not rise");
    reg_write(THRESHOLD, 32'(threshold));
    reg_read(THRESHOLD, data);
    if (data !== 32'(threshold))
      fail($sformatf("THRESHOLD reads %h", data));

    // STREAM
    // A lookup every other cycle, so that training requests take the idle slots and no
    // answer is forced.
    @(negedge clk);
    for (longint i = 0; i < lines; i++) begin
      ev_valid = 1'b1;
      ev_type  = 2'd0;
      ev_pc    = PC;
      // An odd multiplier permutes the line numbers below 2^30, so every line stays fresh.
      ev_addr  = scattered ? base + 46'((i * 64'h9e37_79b1) & 64'h3fff_ffff) : base + 46'(i);
      @(negedge clk);
      ev_valid = 1'b0;
      ev_addr  = '0;
      ev_pc    = '0;
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (answers != lines)
      fail($sformatf("%0d answers for %0d lookups", answers, lines));
    reg_read(LOOKUPS, data);
    if (data != 32'(lines))
      fail($sformatf("LOOKUPS reads %0d, %0d lookups", data, lines));
    reg_read(DEAD, data);
    if (data != 32'(dead_answers))
      fail($sformatf("DEAD reads %0d, %0d dead answers seen", data, dead_answers));
    reg_read(FORCED, data);
    if (data != 0)
      fail($sformatf("FORCED reads %0d", data));
    reg_read(SKIPPED, data);
    if (data != 0)
      fail($sformatf("SKIPPED reads %0d", data));
    reg_read(TRAINED, data);
    $display("LEARNING threshold %0d: %0d %s lines from line address %h, %0d answered dead, %0d training requests",
             threshold, lines, order, base, dead_answers, data);

    half_mb = -1;
    most_mb = -1;
    foreach (window_dead[w]) begin
      $display("LEARNING threshold %0d %s MB %0d: %.1f%% dead", threshold, order, w + 1,
               100.0 * real'(window_dead[w]) / real'(LINES_PER_MB));
      if (half_mb < 0 && window_dead[w] * 2 >= LINES_PER_MB)
        half_mb = w + 1;
      if (most_mb < 0 && window_dead[w] * 10 >= 9 * LINES_PER_MB)
        most_mb = w + 1;
    end
    $display("LEARNING threshold %0d %s summary: first dead answer at line %0d, half dead from MB %0d, 90%% dead from MB %0d (-1: not within %0d MB)",
             threshold, order, first_dead, half_mb, most_mb, mb);
    if (errors == 0)
      $display("LEARNING DONE");
    $finish;
  end

endmodule
