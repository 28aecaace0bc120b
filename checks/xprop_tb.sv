`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF     = 0.5;
  localparam real REG_CLK_HALF = 2.5;
  localparam real TCK_HALF     = 10.0;

  // MINIMUM RESET LENGTHS
  localparam int  RST_CYCLES     = 8;     // clk
  localparam int  REG_RST_CYCLES = 4;     // reg_clk
  localparam real TRST_NS        = 10.0;

  localparam int  SETTLE_EDGES = 3;       // outputs are defined from this edge after a reset falls
  localparam int  WATCH_CYCLES = 300;     // clk cycles watched after each reset, past the initial sweep

  // PINS
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          ev_valid = 1'b0;
  logic [1:0]    ev_type;
  logic [45:0]   ev_addr;
  logic [47:0]   ev_pc;
  logic          ev_pred_valid;
  logic          ev_pred_dead;
  logic          chk_fill_valid = 1'b0;
  logic [15:0]   chk_fill_addr;
  logic          chk_snoop_valid = 1'b0;
  logic [15:0]   chk_snoop_addr;
  logic          chk_store_valid = 1'b0;
  logic [15:0]   chk_store_addr;
  logic          chk_fill_hit, chk_fill_sent;
  logic          chk_snoop_hit, chk_snoop_sent;
  logic          chk_store_hit, chk_store_sent;
  logic          dl_valid = 1'b0;
  logic [511:0]  dl_data;
  logic [45:0]   dl_addr;
  logic [17:0]   dl_meta;
  logic          dl_ready;
  logic          dl_done_valid, dl_done_sent;
  logic [45:0]   dl_done_addr;
  logic          mesh_credit = 1'b0;
  logic          mesh_valid;
  logic [575:0]  mesh_flit;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi;
  logic          tdo;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  ragwort_dbp dut (.*);

  always #(CLK_HALF) clk = !clk;
  always #(REG_CLK_HALF) reg_clk = !reg_clk;
  always #(TCK_HALF) tck = !tck;

  // DATA INPUTS
  // Every qualifier stays low, and the buses under them carry known values that change each
  // cycle, so an output that turns unknown has no defined input to blame.
  always @(negedge clk) begin
    ev_type <= 2'($urandom);
    ev_addr <= {$urandom, $urandom};
    ev_pc <= {$urandom, $urandom};
    chk_fill_addr <= 16'($urandom);
    chk_snoop_addr <= 16'($urandom);
    chk_store_addr <= 16'($urandom);
    dl_addr <= {$urandom, $urandom};
    dl_meta <= 18'($urandom);
    for (int word = 0; word < 16; word++)
      dl_data[word*32 +: 32] <= $urandom;
  end

  always @(negedge reg_clk) begin
    reg_we <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
  end

  always @(negedge tck)
    tdi <= 1'($urandom);

  // CONTROL OUTPUTS
  localparam int CLK_OUTPUTS = 10;
  localparam string CLK_NAMES [CLK_OUTPUTS] = '{
    "ev_pred_valid", "chk_fill_hit", "chk_fill_sent", "chk_snoop_hit", "chk_snoop_sent",
    "chk_store_hit", "chk_store_sent", "dl_ready", "dl_done_valid", "mesh_valid"};

  wire [CLK_OUTPUTS-1:0] clk_controls = {mesh_valid, dl_done_valid, dl_ready,
                                         chk_store_sent, chk_store_hit, chk_snoop_sent,
                                         chk_snoop_hit, chk_fill_sent, chk_fill_hit,
                                         ev_pred_valid};

  bit clk_armed = 1'b0;
  bit reg_armed = 1'b0;
  bit tdo_armed = 1'b0;
  int samples = 0;
  int unknowns = 0;
  string phase = "power-up";

  function automatic string unknown_names(logic [CLK_OUTPUTS-1:0] value);
    string names = "";
    for (int i = 0; i < CLK_OUTPUTS; i++)
      if ($isunknown(value[i]))
        names = {names, names == "" ? "" : " ", CLK_NAMES[i]};
    return names;
  endfunction

  function automatic void report_unknown(string names);
    unknowns++;
    if (unknowns <= 20)
      $display("XPROP unknown at %0.3f ns (%s): %s", $realtime, phase, names);
  endfunction

  // Each output is sampled half a period after the edge that drives it.
  always @(negedge clk)
    if (clk_armed) begin
      samples++;
      if ($isunknown(clk_controls))
        report_unknown(unknown_names(clk_controls));
    end

  always @(negedge reg_clk)
    if (reg_armed) begin
      samples++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack");
    end

  always @(posedge tck)
    if (tdo_armed) begin
      samples++;
      if ($isunknown(tdo))
        report_unknown("tdo");
    end

  // RESET DRIVERS
  // Each reset is held for exactly its minimum length, starting a quarter period off the edges.
  task automatic hold_rst();
    rst_n = 1'b0;
    #(RST_CYCLES * 2 * CLK_HALF) rst_n = 1'b1;
  endtask

  task automatic hold_reg_rst();
    reg_rst_n = 1'b0;
    #(REG_RST_CYCLES * 2 * REG_CLK_HALF) reg_rst_n = 1'b1;
  endtask

  task automatic hold_trst();
    trst_n = 1'b0;
    #(TRST_NS) trst_n = 1'b1;
  endtask

  task automatic arm_clk();
    repeat (SETTLE_EDGES) @(posedge clk);
    clk_armed = 1'b1;
  endtask

  task automatic arm_reg();
    repeat (SETTLE_EDGES) @(posedge reg_clk);
    reg_armed = 1'b1;
  endtask

  task automatic arm_tdo();
    @(negedge tck);
    tdo_armed = 1'b1;
  endtask

  task automatic watch();
    repeat (WATCH_CYCLES) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    // Power-up from an all-unknown state. The resets start apart and end together at 40.25 ns,
    // so each one covers the time in which the other domains are still unknown.
    #(20.25);
    fork
      hold_reg_rst();
      arm_reg();
      #(10.0) fork hold_trst(); arm_tdo(); join
      #(12.0) fork hold_rst(); arm_clk(); join
    join
    watch();

    // Each reset alone, at its minimum length, with the other domains running
    phase = "rst_n alone";
    @(negedge clk) #(CLK_HALF / 2) hold_rst();
    watch();

    phase = "reg_rst_n alone";
    @(negedge reg_clk) #(REG_CLK_HALF / 2) hold_reg_rst();
    watch();

    phase = "trst_n alone";
    #(3.3) hold_trst();
    watch();

    if (!clk_armed || !reg_armed || !tdo_armed || samples == 0)
      $error("XPROP FAIL: a check was never armed");
    else if (unknowns > 0)
      $error("XPROP FAIL: %0d unknown samples of %0d", unknowns, samples);
    else
      $display("XPROP PASS: %0d samples, no control output unknown after any reset", samples);
    $finish;
  end

  initial begin
    #(5000.0);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
