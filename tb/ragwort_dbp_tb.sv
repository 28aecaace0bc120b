`timescale 1ns/1ps

module ragwort_dbp_tb;

  import dbp_model::*;
  import dbp_traffic::*;

  localparam real REG_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int  CHAIN      = 64;
  localparam int  POSITION   = 16;                  // the block is the 17th TAP from TDI
  localparam int  AFTER      = CHAIN - 1 - POSITION; // bypass TAPs between the block and TDO

  real clk_period = 1.0;

  // PINS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ev_valid = 1'b0;
  logic [1:0]    ev_type = '0;
  logic [45:0]   ev_addr = '0;
  logic [47:0]   ev_pc = '0;
  logic          ev_pred_valid;
  logic          ev_pred_dead;
  logic          chk_fill_valid = 1'b0;
  logic [15:0]   chk_fill_addr = '0;
  logic          chk_snoop_valid = 1'b0;
  logic [15:0]   chk_snoop_addr = '0;
  logic          chk_store_valid = 1'b0;
  logic [15:0]   chk_store_addr = '0;
  logic          chk_fill_hit, chk_fill_sent;
  logic          chk_snoop_hit, chk_snoop_sent;
  logic          chk_store_hit, chk_store_sent;
  logic          dl_valid = 1'b0;
  logic [511:0]  dl_data = '0;
  logic [45:0]   dl_addr = '0;
  logic [17:0]   dl_meta = '0;
  logic          dl_ready;
  logic          dl_done_valid, dl_done_sent;
  logic [45:0]   dl_done_addr;
  logic          mesh_credit = 1'b0;
  logic          mesh_valid;
  logic [575:0]  mesh_flit;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          tck = 1'b0;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  wire  [CHAIN:0] chain;

  assign chain[0] = tdi;

  // DESIGN
  ragwort_dbp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev_valid        (ev_valid),
    .ev_type         (ev_type),
    .ev_addr         (ev_addr),
    .ev_pc           (ev_pc),
    .ev_pred_valid   (ev_pred_valid),
    .ev_pred_dead    (ev_pred_dead),
    .chk_fill_valid  (chk_fill_valid),
    .chk_fill_addr   (chk_fill_addr),
    .chk_snoop_valid (chk_snoop_valid),
    .chk_snoop_addr  (chk_snoop_addr),
    .chk_store_valid (chk_store_valid),
    .chk_store_addr  (chk_store_addr),
    .chk_fill_hit    (chk_fill_hit),
    .chk_fill_sent   (chk_fill_sent),
    .chk_snoop_hit   (chk_snoop_hit),
    .chk_snoop_sent  (chk_snoop_sent),
    .chk_store_hit   (chk_store_hit),
    .chk_store_sent  (chk_store_sent),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .dl_addr         (dl_addr),
    .dl_meta         (dl_meta),
    .dl_ready        (dl_ready),
    .dl_done_valid   (dl_done_valid),
    .dl_done_sent    (dl_done_sent),
    .dl_done_addr    (dl_done_addr),
    .mesh_credit     (mesh_credit),
    .mesh_valid      (mesh_valid),
    .mesh_flit       (mesh_flit),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (chain[POSITION]),
    .tdo             (chain[POSITION + 1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // DAISY CHAIN
  for (genvar i = 0; i < CHAIN; i++) begin : g_chain
    if (i != POSITION) begin : g_bypass
      dbp_bypass_tap u_tap (
        .tck       (tck),
        .trst_n    (trst_n),
        .test_mode (test_mode),
        .tms       (tms),
        .tdi       (chain[i]),
        .tdo       (chain[i + 1])
      );
    end
  end

  // BENCH STATE
  block      model;
  tap_chain  jtag;
  rng        random;
  traffic    gen;
  string     test_name = "";
  int        seed = 1;
  bit        started = 1'b0;
  int        errors = 0;
  bit        checking = 1'b0;
  bit        reg_checking = 1'b0;
  bit        jtag_checking = 1'b0;
  longint    now = 1;           // current cycle, as the model counts it
  longint    answers_total = 0;
  longint    flits_total = 0;
  bit        traffic_on = 1'b0;

  // mesh stop and L2 agents
  int        credit_delay = 4;
  int        credit_jitter = 0;
  bit        credit_hold = 1'b0;
  longint    credit_due[$];
  bit        store_on_report = 1'b0;

  // answers that a directed case expects, in cycle order
  typedef struct {
    longint cycle;
    bit     dead;
    string  what;
  } expected_t;
  expected_t expected_answers[$];
  bit        answer_logging = 1'b0;
  bit        answer_log [longint];      // ev_pred_dead by cycle, while logging
  int        expected_checked = 0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test_name, $time, text);
    if (errors >= 25)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (model != null)
      $display("cycles %0d answers %0d dead %0d trained %0d forced %0d skipped %0d lines %0d sent %0d cancelled %0d",
               now, model.pred.lookups, model.pred.dead, model.pred.trained, model.pred.forced,
               model.pred.skipped, model.ring.serial, model.ring.sent, model.ring.cancelled);
    if (expected_checked > 0)
      $display("directed answers %0d", expected_checked);
    if (model != null)
      $display("matches port %0d live %0d committed %0d reported %0d cancelled %0d",
               model.ring.matched[0], model.ring.matched[1], model.ring.matched[2],
               model.ring.matched[3], model.ring.matched[4]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic void check_expected(expected_t e, outputs_t o);
    answer_t a;
    if (e.cycle != model.cycle || !model.answers.exists(e.cycle)) begin
      fail($sformatf("%s: no answer in cycle %0d", e.what, e.cycle));
      return;
    end
    a = model.answers[e.cycle];
    expected_checked++;
    if (a.allow1 != e.dead || a.allow0 != !e.dead)
      fail($sformatf("%s: model allows dead %b and not dead %b, the case expects dead %b",
                     e.what, a.allow1, a.allow0, e.dead));
    if (o.ev_pred_valid !== 1'b1 || o.ev_pred_dead !== e.dead)
      fail($sformatf("%s: ev_pred_valid %b ev_pred_dead %b, expected dead %b",
                     e.what, o.ev_pred_valid, o.ev_pred_dead, e.dead));
  endfunction

  // CLOCKS
  // clk stops low while clk_running is 0.
  bit clk_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (clk_running || clk)
        clk = ~clk;
    end
  end

  initial begin
    #0.137;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // CYCLE ENGINE
  // At every falling edge of clk the outputs of the cycle are checked, the agents answer
  // them, the pins of the cycle are driven and the model steps.
  always @(negedge clk) begin : engine
    outputs_t o;
    pins_t    p;
    bit       accepted;
    if (started) begin
      o.ev_pred_valid = ev_pred_valid;
      o.ev_pred_dead  = ev_pred_dead;
      o.chk_hit       = {chk_store_hit, chk_snoop_hit, chk_fill_hit};
      o.chk_sent      = {chk_store_sent, chk_snoop_sent, chk_fill_sent};
      o.dl_ready      = dl_ready;
      o.dl_done_valid = dl_done_valid;
      o.dl_done_sent  = dl_done_sent;
      o.dl_done_addr  = dl_done_addr;
      o.mesh_valid    = mesh_valid;
      o.mesh_flit     = mesh_flit;
      if (model.cycle >= 4)
        checking = 1'b1;
      if (checking) begin
        while (expected_answers.size() > 0 && expected_answers[0].cycle <= model.cycle)
          check_expected(expected_answers.pop_front(), o);
        model.check(o);
        while (model.errors.size() > 0)
          fail(model.errors.pop_front());
      end
      while (model.hazards.size() > 0)
        fail({"bench hazard, ", model.hazards.pop_front()});
      gen.seen = o;
      if (o.ev_pred_valid === 1'b1)
        answers_total++;
      if (answer_logging && o.ev_pred_valid === 1'b1)
        answer_log[model.cycle] = o.ev_pred_dead === 1'b1;
      if (o.mesh_valid === 1'b1)
        flits_total++;

      p = gen.stim;

      // mesh stop returns one credit for each flit
      if (model.in_reset)
        credit_due.delete();
      else if (o.mesh_valid === 1'b1)
        credit_due.push_back(now + credit_delay + random.below(credit_jitter + 1));
      if (!credit_hold && credit_due.size() > 0 && !p.mesh_credit) begin
        int first;
        first = 0;
        foreach (credit_due[i])
          if (credit_due[i] < credit_due[first])
            first = i;
        if (credit_due[first] <= now) begin
          p.mesh_credit = 1'b1;
          credit_due.delete(first);
        end
      end

      // L2 stores to a line in the cycle of its report
      if (store_on_report && o.dl_done_valid === 1'b1 && !p.chk_valid[STORE]) begin
        p.chk_valid[STORE] = 1'b1;
        p.chk_addr[STORE]  = o.dl_done_addr[15:0];
      end

      rst_n           = p.rst_n;
      test_mode       = p.test_mode;
      ev_valid        = p.ev_valid;
      ev_type         = p.ev_type;
      ev_addr         = p.ev_addr;
      ev_pc           = p.ev_pc;
      chk_fill_valid  = p.chk_valid[FILL];
      chk_fill_addr   = p.chk_addr[FILL];
      chk_snoop_valid = p.chk_valid[SNOOP];
      chk_snoop_addr  = p.chk_addr[SNOOP];
      chk_store_valid = p.chk_valid[STORE];
      chk_store_addr  = p.chk_addr[STORE];
      dl_valid        = p.dl_valid;
      dl_data         = p.dl_data;
      dl_addr         = p.dl_addr;
      dl_meta         = p.dl_meta;
      mesh_credit     = p.mesh_credit;

      accepted = p.dl_valid && dl_ready === 1'b1;
      model.step(p, dl_ready === 1'b1);
      now = model.cycle;
      gen.consumed(accepted);
    end
  end

  // TIMING HELPERS
  // Tests set the pins of a cycle at its rising edge and then call tick.
  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  // Register and TAP operations end between clk edges, and a test that goes on to set pins
  // must first reach a rising edge, or its first cycle is taken one cycle late.
  task automatic align();
    if (clk_running)
      @(posedge clk);
  endtask

  task automatic wait_ring_empty(int limit = 4000);
    int n = 0;
    while (model.ring.valid_entries() != 0 || model.ring.port_valid || gen.stim.dl_valid) begin
      tick();
      n++;
      if (n > limit) begin
        fail("demote buffer did not drain");
        return;
      end
    end
  endtask

  task automatic wait_credits_home(int limit = 200);
    int n = 0;
    while (model.ring.credits != MESH_CREDITS) begin
      tick();
      n++;
      if (n > limit) begin
        fail("credits did not return");
        return;
      end
    end
  endtask

  task automatic wait_training_idle(int limit = 400);
    int n = 0;
    while (!model.training_idle()) begin
      tick();
      n++;
      if (n > limit) begin
        fail("training queue did not drain");
        return;
      end
    end
  endtask

  task automatic wait_sweep();
    while (now < model.sweep_until + 2)
      tick();
  endtask

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      gen.random_cycle();
      tick();
    end
  endtask

  task automatic traffic_while_on();
    while (traffic_on) begin
      gen.random_cycle();
      tick();
    end
  endtask

  task automatic quiet(int cycles = 40);
    gen.stim.dl_valid = 1'b0;
    tick(cycles);
  endtask

  // RESET SEQUENCES
  task automatic power_on();
    gen.stim       = '0;
    gen.stim.rst_n = 1'b0;
    tick(10);
    gen.stim.rst_n = 1'b1;
    while (model.in_reset || !jtag_checking)
      tick();
  endtask

  task automatic pulse_rst(int length = 8);
    gen.stim.rst_n = 1'b0;
    tick(length);
    gen.stim.rst_n = 1'b1;
  endtask

  // The asynchronous clear needs a falling edge, so trst_n starts high for a moment.
  initial begin
    #1.0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    jtag_checking = 1'b1;
  end

  initial begin
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // REGISTER PORT
  // One process makes every transfer. Tests queue them and wait for the result.
  typedef struct {
    bit        we;
    bit [15:0] addr;
    bit [31:0] wdata;
  } reg_request_t;

  typedef struct {
    bit [31:0] rdata;
    longint    first;
    longint    last;
    bit        done;
  } reg_result_t;

  reg_request_t reg_requests[$];
  reg_result_t  reg_results[$];
  event         reg_wake;
  event         reg_finished;
  bit           reg_busy = 1'b0;
  bit           reg_pin_history [3] = '{1'b0, 1'b0, 1'b0};
  logic         reg_ack_before = 1'b0;
  int           reg_cycles = 0;
  int           reg_served = 0;

  always @(posedge reg_clk) begin
    reg_pin_history[2] <= reg_pin_history[1];
    reg_pin_history[1] <= reg_pin_history[0];
    reg_pin_history[0] <= reg_rst_n;
  end

  always @(negedge reg_clk) begin
    reg_cycles++;
    if (reg_cycles >= 4)
      reg_checking = 1'b1;
    if (reg_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail($sformatf("reg_ack is %b", reg_ack));
      else if (!(test_mode ? reg_pin_history[0] : reg_pin_history[2]) && reg_ack !== 1'b0)
        fail("reg_ack high while reg_rst_n holds the port in reset");
      else if (reg_ack === 1'b1 && reg_ack_before !== 1'b1 && !reg_busy
               && reg_rst_n && reg_pin_history[0] && reg_pin_history[1])
        fail("reg_ack rose without a request");
    end
    reg_ack_before = reg_ack;
  end

  initial begin : reg_server
    reg_request_t request;
    reg_result_t  result;
    int           n;
    forever begin
      while (reg_requests.size() == 0)
        @(reg_wake);
      request = reg_requests.pop_front();
      result  = '{rdata: '0, first: 0, last: 0, done: 1'b0};
      reg_busy = 1'b1;

      // a new SAMPLE_SELECT or TRAIN_EN is announced so that sampled lookups keep clear of it
      if (request.we && request.addr[15:6] == 0 && (request.addr[5:2] == 4'd1 || request.addr[5:2] == 4'd3)) begin
        gen.write_coming        = 1'b1;
        gen.write_coming_select = request.addr[5:2] == 4'd3 ? request.wdata[3:0] : model.cfg.sample_select;
        repeat (2) @(negedge reg_clk);
      end
      @(negedge reg_clk);
      reg_we       = request.we;
      reg_addr     = request.addr;
      reg_wdata    = request.wdata;
      reg_req      = 1'b1;
      result.first = now;
      if (request.we)
        model.write_begin(request.addr, request.wdata);
      n = 0;
      do begin
        @(negedge reg_clk);
        n++;
      end while (reg_ack !== 1'b1 && n < 200 && reg_rst_n);
      result.last = now;
      if (reg_ack === 1'b1) begin
        result.rdata = reg_rdata;
        result.done  = 1'b1;
      end else if (reg_rst_n)
        fail($sformatf("no reg_ack for %s of %h", request.we ? "write" : "read", request.addr));

      // a write cut by reg_rst_n stays open in the model until it is read back
      if (request.we && result.done)
        model.write_end();

      // The request is sometimes held a few cycles past reg_ack, which must hold with it.
      if (result.done) begin
        repeat (reg_served % 4) begin
          @(negedge reg_clk);
          if (reg_rst_n && reg_pin_history[0] && reg_pin_history[1] && reg_pin_history[2]
              && (reg_ack !== 1'b1 || (!request.we && reg_rdata !== result.rdata)))
            fail($sformatf("reg_ack %b, reg_rdata %h while reg_req still holds %h", reg_ack, reg_rdata, request.addr));
        end
        reg_served++;
      end
      reg_req          = 1'b0;
      gen.write_coming = 1'b0;
      if (result.done) begin
        n = 0;
        do begin
          @(negedge reg_clk);
          n++;
        end while (reg_ack !== 1'b0 && n < 200);
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack stuck high after %h", request.addr));
      end
      reg_busy = 1'b0;
      reg_results.push_back(result);
      -> reg_finished;
    end
  end

  task automatic reg_transfer(bit we, bit [15:0] addr, bit [31:0] wdata, output reg_result_t result);
    reg_requests.push_back('{we: we, addr: addr, wdata: wdata});
    -> reg_wake;
    while (reg_results.size() == 0)
      @(reg_finished);
    result = reg_results.pop_front();
    align();
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    reg_result_t result;
    reg_transfer(1'b1, addr, data, result);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    reg_result_t result;
    reg_transfer(1'b0, addr, '0, result);
    data = result.rdata;
    if (result.done && !model.read_matches(addr, data, result.first - 3, result.last + 6))
      fail($sformatf("register %h read %h, model %h", addr, data, model_value(addr)));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("register %h read %h, expected %h", addr, data, value));
  endtask

  function automatic bit [31:0] model_value(bit [15:0] addr);
    bit [31:0] care;
    if (addr[15:6] != 0)
      return 0;
    return model.register_value(int'(addr[5:2]), care);
  endfunction

  task automatic check_counters();
    bit [31:0] data;
    for (int index = R_LOOKUPS; index <= R_CANCELLED; index++)
      reg_read(16'(index * 4), data);
    reg_read(16'h0014, data);
    reg_read(16'h0010, data);
  endtask

  // TAP
  // One process clocks TCK. Tests queue TMS and TDI bits and collect TDO. Every other TAP of
  // the chain is kept in BYPASS and each shift is padded with one bit for each of them before
  // and after the block (chain-driver reference, dumpling.Drivers.JTAG module, JTAGDriver
  // jtag_set_ir and jtag_set_dr).
  bit   tap_tms_queue[$];
  bit   tap_tdi_queue[$];
  logic tap_tdo_queue[$];
  event tap_wake;
  event tap_finished;

  initial begin : tap_server
    bit   tms_value;
    bit   tdi_value;
    logic tdo_value;
    bit   expected;
    forever begin
      while (tap_tms_queue.size() == 0)
        @(tap_wake);
      tms_value = tap_tms_queue.pop_front();
      tdi_value = tap_tdi_queue.pop_front();
      tms = tms_value;
      tdi = tdi_value;
      #(TCK_PERIOD / 4.0);
      tdo_value = chain[CHAIN];
      expected  = jtag.tdo();
      if (jtag_checking && jtag.tdo_known() && tdo_value !== expected)
        fail($sformatf("tdo %b, expected %b in TAP state %s", tdo_value, expected, jtag.state.name()));
      tck = 1'b1;
      jtag.rise(tms_value, tdi_value);
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      jtag.fall();
      if (jtag.request_seen) begin
        jtag.request_seen = 1'b0;
        model.bist_requested(jtag.request_mask);
      end
      #(TCK_PERIOD / 4.0);
      tap_tdo_queue.push_back(tdo_value);
      -> tap_finished;
    end
  end

  task automatic tap_run(ref bit tms_bits[$], ref bit tdi_bits[$], ref logic tdo_bits[$]);
    int count = tms_bits.size();
    tap_tdo_queue.delete();
    foreach (tms_bits[i]) begin
      tap_tms_queue.push_back(tms_bits[i]);
      tap_tdi_queue.push_back(tdi_bits[i]);
    end
    -> tap_wake;
    while (tap_tdo_queue.size() < count)
      @(tap_finished);
    tdo_bits = tap_tdo_queue;
    align();
  endtask

  task automatic tap_step(bit tms_value, bit tdi_value = 1'b0);
    bit   tms_bits[$] = '{tms_value};
    bit   tdi_bits[$] = '{tdi_value};
    logic tdo_bits[$];
    tap_run(tms_bits, tdi_bits, tdo_bits);
  endtask

  function automatic void tms_path(ref bit tms_bits[$], ref bit tdi_bits[$], input bit [7:0] path, input int length);
    for (int i = 0; i < length; i++) begin
      tms_bits.push_back(path[i]);
      tdi_bits.push_back(1'b0);
    end
  endfunction

  // Five TCK cycles with TMS high reach Test-Logic-Reset from any state (TAP state machine
  // article, section on practical use).
  task automatic tap_reset();
    bit   tms_bits[$];
    bit   tdi_bits[$];
    logic tdo_bits[$];
    tms_path(tms_bits, tdi_bits, 8'b0001_1111, 6);
    tap_run(tms_bits, tdi_bits, tdo_bits);
  endtask

  task automatic tap_idle(int n);
    bit   tms_bits[$];
    bit   tdi_bits[$];
    logic tdo_bits[$];
    tms_path(tms_bits, tdi_bits, 8'h00, n);
    tap_run(tms_bits, tdi_bits, tdo_bits);
  endtask

  int ir_shift_bits = 0;         // length of the last Shift-IR
  int dr_shift_bits = 0;         // length of the last Shift-DR

  // From Run-Test/Idle to Run-Test/Idle
  task automatic ir_scan(bit [3:0] instruction);
    bit   tms_bits[$];
    bit   tdi_bits[$];
    logic tdo_bits[$];
    tms_path(tms_bits, tdi_bits, 8'b0000_0011, 4);
    for (int k = 0; k < 4 * CHAIN; k++) begin
      tms_bits.push_back(k == 4 * CHAIN - 1);
      tdi_bits.push_back((k / 4 == AFTER) ? instruction[k % 4] : 1'b1);
    end
    tms_path(tms_bits, tdi_bits, 8'b0000_0001, 2);
    tap_run(tms_bits, tdi_bits, tdo_bits);
    ir_shift_bits = 4 * CHAIN;
  endtask

  // Shift the whole chain from Run-Test/Idle, with bits in and out in shift order
  task automatic chain_dr(int length, bit [255:0] bits_in, output logic [255:0] bits_out);
    bit   tms_bits[$];
    bit   tdi_bits[$];
    logic tdo_bits[$];
    tms_path(tms_bits, tdi_bits, 8'b0000_0001, 3);
    for (int k = 0; k < length; k++) begin
      tms_bits.push_back(k == length - 1);
      tdi_bits.push_back(bits_in[k]);
    end
    tms_path(tms_bits, tdi_bits, 8'b0000_0001, 2);
    tap_run(tms_bits, tdi_bits, tdo_bits);
    dr_shift_bits = length;
    bits_out = '0;
    for (int k = 0; k < length; k++)
      bits_out[k] = tdo_bits[3 + k];
  endtask

  task automatic dut_dr(int length, bit [72:0] value, output logic [72:0] captured);
    bit   [255:0] bits_in = '0;
    logic [255:0] bits_out;
    for (int j = 0; j < length; j++)
      bits_in[AFTER + j] = value[j];
    tap_idle(4);
    chain_dr(CHAIN - 1 + length, bits_in, bits_out);
    captured = '0;
    for (int j = 0; j < length; j++)
      captured[j] = bits_out[AFTER + j];
  endtask

  logic [31:0] idcode_read = '0;

  task automatic read_idcode();
    logic [72:0] captured;
    dut_dr(32, '0, captured);
    idcode_read = captured[31:0];
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE));
  endtask

  // A pattern shifted through a chain of one-bit registers comes out behind the captured 0
  // of every TAP, so the block's own register is the delay less the 63 bypass TAPs.
  task automatic report_one_bit(string name, logic [255:0] bits_out, int width, bit [7:0] pattern);
    int delay = 0;
    bit whole = 1'b1;
    while (delay < dr_shift_bits && bits_out[delay] === 1'b0)
      delay++;
    for (int j = 0; j < width; j++)
      if (delay + j >= dr_shift_bits || bits_out[delay + j] !== pattern[j])
        whole = 1'b0;
    $display("REPORT tap %s: %0d-bit register, 0x%0h out after %0d captured zeros of %0d TAPs, DR shift %0d bits",
             name, delay - (CHAIN - 1), pattern, delay, CHAIN, dr_shift_bits);
    if (delay != CHAIN || !whole)
      fail($sformatf("%s pattern %h came out after %0d bits, expected %0d", name, pattern, delay, CHAIN));
  endtask

  task automatic pulse_trst();
    // TCK stays low for the whole pulse.
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b0;
    if (!test_mode)
      jtag.trst();
    #10.0;
    trst_n = 1'b1;
    #(TCK_PERIOD / 4.0);
  endtask

  // BIST THROUGH THE TAP
  string engine_names [8] = '{"predictor table 0", "predictor table 1", "predictor table 2",
                              "sampler ways 0-7", "sampler ways 8-15", "demote data 255..0",
                              "demote data 511..256", "demote header"};
  string engine_macros [8] = '{"u_sram_tbl0", "u_sram_tbl1", "u_sram_tbl2", "u_sram_smp0",
                               "u_sram_smp1", "u_sram_dat0", "u_sram_dat1", "u_sram_hdr"};

  function automatic string engine_label(int engine);
    return $sformatf("engine %0d (%s, %s)", engine, engine_names[engine], engine_macros[engine]);
  endfunction

  task automatic bist_start(bit [7:0] mask);
    logic [72:0] captured;
    ir_scan(I_BIST_CTRL);
    gen.sampling_blocked = 1'b1;
    dut_dr(9, {64'd0, 1'b1, mask}, captured);
    gen.sampling_blocked = 1'b0;
  endtask

  // The shortest run of any engine is over 600 cycles, so dl_ready must stay low that long
  // after the ring has emptied. The hold may end from then on.
  task automatic bist_release(int cycles = 500);
    longint from;
    while (model.ring.valid_entries() != 0 || model.ring.port_valid || model.bist_phase == 1)
      tick();
    from = now > model.bist_request ? now : model.bist_request;
    while (now < from + cycles)
      tick();
    model.bist_may_end(1'b1);
  endtask

  // Sampled lookups wait until the hold and any sweep after a run have ended.
  task automatic wait_hold_over();
    while (model.bist_phase != 0 || model.hold_class(now + 1) != FREE)
      tick();
  endtask

  task automatic bist_wait(output logic [72:0] status, input int polls = 20);
    jtag.status_care = '0;
    ir_scan(I_BIST_STATUS);
    for (int i = 0; i < polls; i++) begin
      dut_dr(73, '0, status);
      if (status[0] === 1'b0)
        return;
    end
    fail("BIST_STATUS.ACTIVE did not fall");
  endtask

  function automatic bit [72:0] status_word(bit [7:0] done, bit [7:0] pass, bit [55:0] fail_addr);
    return {fail_addr, pass, done, 1'b0};
  endfunction

  // BIST_STATUS against a value where care is set, read after ACTIVE was seen at 0
  bit   [72:0] last_status = '0;      // value of the last such read
  logic [72:0] status_read = '0;      // bits of that read as shifted out

  task automatic bist_expect(bit [72:0] value, bit [72:0] care = '1);
    logic [72:0] status;
    jtag.status_expected = value;
    jtag.status_care     = care;
    dut_dr(73, '0, status);
    jtag.status_care     = '0;
    last_status          = (value & care) | (73'(status) & ~care);
    status_read          = status;
  endtask

  // RESULT LINES
  function automatic void report_clean();
    for (int k = 0; k < 8; k++) begin
      $display("REPORT bist clean %s: done %b pass %b", engine_label(k), status_read[1 + k], status_read[9 + k]);
      if (status_read[1 + k] !== 1'b1 || status_read[9 + k] !== 1'b1)
        fail($sformatf("engine %0d on a clean macro read DONE %b PASS %b", k, status_read[1 + k], status_read[9 + k]));
    end
  endfunction

  function automatic void report_fault(int engine, int word, int position, bit value);
    logic [6:0] reported = status_read[17 + 7 * engine +: 7];
    $display("REPORT bist fault %s address 0x%02h bit %0d stuck at %0d: fail reported at address 0x%02h, done %b pass %b",
             engine_label(engine), 7'(word), position, value, reported, status_read[1 + engine], status_read[9 + engine]);
    if (status_read[1 + engine] !== 1'b1 || status_read[9 + engine] !== 1'b0 || reported !== 7'(word))
      fail($sformatf("engine %0d read DONE %b PASS %b FAIL_ADDR %h for a stuck bit at %h", engine,
                     status_read[1 + engine], status_read[9 + engine], reported, 7'(word)));
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int        warm = 200;
    int        window = 2000;
    longint    answers_start, flits_start, cycle_start, time_start;
    longint    answers_end, flits_end, cycle_end, time_end;
    power_on();
    wait_sweep();
    credit_delay = 11;                  // the longest mesh stop return that the interface allows
    gen.fill_pools(48, 64);

    for (int i = 0; i < warm + window + 2; i++) begin
      if (gen.stim.dl_valid && i % 2 == 0)
        fail("workload line waited for dl_ready");
      gen.workload_cycle(i);
      if (i == warm) begin
        answers_start = answers_total;
        flits_start   = flits_total;
        cycle_start   = now;
        time_start    = longint'($realtime);
      end
      if (i == warm + window) begin
        answers_end = answers_total;
        flits_end   = flits_total;
        cycle_end   = now;
        time_end    = longint'($realtime);
      end
      tick();
    end

    begin
      real event_rate = real'(answers_end - answers_start) / real'(cycle_end - cycle_start);
      real demote_rate = real'(flits_end - flits_start) / real'(cycle_end - cycle_start);
      $display("FIGURE event_rate %0.4f", event_rate);
      $display("FIGURE demote_rate %0.4f", demote_rate);
      $display("FIGURE window_from_ns %0d", time_start);
      $display("FIGURE window_to_ns %0d", time_end);
      if (event_rate < 1.0)
        fail($sformatf("event rate %0.4f below 1", event_rate));
      if (demote_rate < 0.5)
        fail($sformatf("demote rate %0.4f below 0.5", demote_rate));
    end

    quiet(60);
    wait_ring_empty();
    wait_credits_home();
    check_counters();
    $display("FIGURE cycles %0d", now);
  endtask

  // CHECK ORDERING
  // One line and one check at a chosen offset. Lines behind it keep the port register busy
  // and push the commit later, which gives every row of the outcome table a few cycles.
  task automatic ordering_trial(int port, int offset, int behind);
    bit [15:0] tag = 16'(random.next());
    bit [15:0] other;
    wait_ring_empty();
    wait_credits_home();
    tick(2);
    for (int i = -3; i < 16; i++) begin
      if (i == 0)
        gen.put_random_line(tag);
      else if (i > 0 && i <= behind)
        gen.put_random_line(16'(tag ^ (16'h0100 << (i % 8))));
      if (i == offset)
        gen.put_check(port, tag);
      // every cycle carries a check on the other ports
      for (int q = 0; q < 3; q++)
        if (q != port) begin
          other = random.chance(30) ? tag : 16'(random.next());
          if (q == SNOOP || other != tag)
            gen.put_check(q, other);
        end
      tick();
    end
  endtask

  task automatic test_ordering();
    power_on();
    wait_sweep();
    credit_delay = 2;
    store_on_report = 1'b1;

    // every check cycle against acceptance, commit and report
    for (int behind = 0; behind <= 4; behind += 4)
      for (int port = 0; port < 3; port++)
        for (int offset = -2; offset <= behind + 8; offset++)
          ordering_trial(port, offset, behind);

    // a fill and a store on one line together
    for (int offset = -1; offset <= 3; offset++) begin
      bit [15:0] tag = 16'(random.next());
      wait_ring_empty();
      for (int i = -2; i < 10; i++) begin
        if (i == 0)
          gen.put_random_line(tag);
        if (i == offset) begin
          gen.put_check(FILL, tag);
          gen.put_check(STORE, tag);
        end
        tick();
      end
    end

    // back-to-back lines during egress, with cancels and aliases
    store_on_report = 1'b0;
    for (int burst = 0; burst < 4; burst++) begin
      bit [15:0] tags[$];
      for (int i = 0; i < 30; i++) begin
        bit [15:0] tag = (i % 5 == 4) ? tags[0] : 16'(random.next());
        tags.push_back(tag);
        gen.put_random_line(tag);
        if (random.chance(20)) begin
          int port = random.chance(50) ? FILL : STORE;
          gen.put_check(port, tags[random.below(tags.size())]);
        end
        gen.put_check(SNOOP, tags[random.below(tags.size())]);
        while (1) begin
          tick();
          if (!gen.stim.dl_valid)
            break;
        end
      end
      for (int i = 0; i < 30; i++) begin
        gen.put_check(SNOOP, tags[random.below(tags.size())]);
        gen.put_check(FILL, 16'(random.next()));
        tick();
      end
    end

    // every check in every cycle while lines stream
    store_on_report = 1'b1;
    gen.fill_pools(8, 8);
    gen.line_percent  = 60;
    gen.check_percent = 100;
    random_traffic(600);
    quiet(60);
    wait_ring_empty();
    check_counters();
  endtask

  // COUNTER VISIBILITY AND FORWARDING
  int next_set = 0;

  // Sampled lookups go three cycles apart, with fills in between to hold the read slots.
  task automatic sampled_lookup(int set, bit [14:0] tag, bit [11:0] sig, bit block_slots);
    gen.sampled_event(set, tag, sig);
    tick();
    repeat (2) begin
      if (block_slots)
        gen.unsampled_event(2'd1, 12'(random.next()));
      tick();
    end
  endtask

  // Fill a fresh set with the given signatures, oldest first.
  task automatic fill_set(int set, bit [11:0] sigs[$], ref bit [14:0] tags[$]);
    tags.delete();
    foreach (sigs[i]) begin
      bit [14:0] tag = 15'(random.next());
      tags.push_back(tag);
      sampled_lookup(set, tag, sigs[i], 1'b0);
    end
    wait_training_idle();
  endtask

  // Misses into a full set train the signatures of its oldest ways dead. The requests wait
  // in the queue behind fills until all have joined.
  task automatic queue_evictions(int set, int count, bit [11:0] new_sig);
    for (int i = 0; i < count; i++)
      sampled_lookup(set, 15'(random.next()), new_sig, 1'b1);
    gen.unsampled_event(2'd1, 12'(random.next()));
    tick();
  endtask

  task automatic lookups_of(bit [11:0] sigs[$], int rounds);
    repeat (rounds)
      foreach (sigs[i]) begin
        gen.unsampled_event(random.chance(70) ? 2'd0 : 2'd1, sigs[i]);
        tick();
      end
  endtask

  // LINES AND THEIR COUNTERS
  bit [11:0] planned_sigs[$];       // lines of the current case, kept apart from each other
  bit [20:0] planned_lines[$];

  function automatic bit untrained(bit [11:0] sig, bit [20:0] line, bit [2:0] tables);
    for (int k = 0; k < 3; k++)
      if (tables[k] && model.pred.counter_of(sig, line, k) != 2'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Another line than each planned one, with no index in common outside the shared tables
  function automatic bit apart(bit [11:0] sig, bit [20:0] line, bit [2:0] shared);
    foreach (planned_sigs[i]) begin
      if (line == planned_lines[i])
        return 1'b0;
      for (int k = 0; k < 3; k++)
        if (!shared[k] && table_index(sig, line, k) == table_index(planned_sigs[i], planned_lines[i], k))
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // A new line of the set (of any set when set is negative), untrained and apart from the
  // planned lines
  function automatic void plan_line(input int set, output bit [11:0] sig, output bit [20:0] line);
    do begin
      sig  = 12'(random.next());
      line = 21'(random.next());
      if (set >= 0)
        line[5:0] = 6'(set);
    end while (!apart(sig, line, 3'b000) || !untrained(sig, line, 3'b111));
    planned_sigs.push_back(sig);
    planned_lines.push_back(line);
  endfunction

  // A new line whose index equals that of the given one in table k alone. The line is drawn and
  // the signature solved from the index of table k:
  //   p0 = sig
  //   p1 = rotl(sig, 4) ^ a[11:0] ^ {3'b000, a[20:12]}
  //   p2 = rotl(sig, 8) ^ {a[5:0], a[11:6]} ^ {a[20:12], 3'b000}
  function automatic void plan_sharing(input bit [11:0] sig, input bit [20:0] line, input int k,
                                       input int set, output bit [11:0] new_sig, output bit [20:0] new_line);
    bit [11:0] target = table_index(sig, line, k);
    bit [2:0]  shared = 3'(1 << k);
    do begin
      new_line = 21'(random.next());
      if (set >= 0)
        new_line[5:0] = 6'(set);
      if (k == 0)
        new_sig = sig;
      else if (k == 1)
        new_sig = rotate_left(target ^ new_line[11:0] ^ {3'b000, new_line[20:12]}, 8);
      else
        new_sig = rotate_left(target ^ {new_line[5:0], new_line[11:6]} ^ {new_line[20:12], 3'b000}, 4);
    end while (!apart(new_sig, new_line, shared) || !untrained(new_sig, new_line, ~shared));
    if (table_index(new_sig, new_line, k) != target)
      fail($sformatf("bench solver gave index %h in table %0d, expected %h", table_index(new_sig, new_line, k), k, target));
    planned_sigs.push_back(new_sig);
    planned_lines.push_back(new_line);
  endfunction

  function automatic void expect_victim(int set, bit [11:0] sig, bit [20:0] line);
    for (int w = 0; w < 16; w++)
      if (model.pred.ways[set][w].valid && model.pred.ways[set][w].rank == 4'd15) begin
        if (model.pred.ways[set][w].sig != sig || model.pred.ways[set][w].tag != line[20:6])
          fail($sformatf("bench setup, set %0d evicts signature %h tag %h, not %h tag %h", set,
                         model.pred.ways[set][w].sig, model.pred.ways[set][w].tag, sig, line[20:6]));
        return;
      end
    fail($sformatf("bench setup, set %0d is not full", set));
  endfunction

  // DIRECTED ANSWERS
  // A lookup or fill of a line, answered as given here. The model must expect the same.
  function automatic void probe(bit [11:0] sig, bit [20:0] line, bit dead, string what);
    gen.line_event(random.chance(50) ? 2'd0 : 2'd1, sig, line);
    expected_answers.push_back('{cycle: now + 5, dead: dead, what: what});
  endfunction

  task automatic fill_lines(int set, bit [11:0] sigs[$], bit [20:0] lines[$]);
    foreach (sigs[i])
      sampled_lookup(set, lines[i][20:6], sigs[i], 1'b0);
    wait_training_idle();
  endtask

  task automatic miss(int set);
    bit [11:0] sig;
    bit [20:0] line;
    plan_line(set, sig, line);
    sampled_lookup(set, line[20:6], sig, 1'b0);
  endtask

  // The requests of sampled misses wait behind fills, and then take the slots of the idle
  // cycles that follow in order.
  task automatic queue_misses(int set, int count);
    for (int i = 0; i < count; i++) begin
      bit [11:0] sig;
      bit [20:0] line;
      plan_line(set, sig, line);
      sampled_lookup(set, line[20:6], sig, 1'b1);
    end
    gen.unsampled_event(2'd1, 12'(random.next()));
    tick();
  endtask

  // A sampled miss evicts the rank-15 way of a full set, and its dead request takes the slot of
  // the idle cycle s. The probe line takes the slots of s-1, s+1, s+2 and s+3.
  task automatic update_around(int set, bit [11:0] sig, bit [20:0] line, bit dead_after, string what);
    bit [11:0] miss_sig;
    bit [20:0] miss_line;
    wait_training_idle();
    tick(3);
    plan_line(set, miss_sig, miss_line);
    gen.sampled_event(set, miss_line[20:6], miss_sig);
    tick();
    probe(sig, line, 1'b0, {what, ", slot s-1"});
    tick();
    gen.put_event(2'd2, 46'(random.next()), 48'(random.next()));
    tick();
    for (int i = 1; i <= 3; i++) begin
      probe(sig, line, dead_after, $sformatf("%s, slot s+%0d", what, i));
      tick();
    end
  endtask

  task automatic probe_lines(bit [11:0] sigs[$], bit [20:0] lines[$], int rounds);
    repeat (rounds)
      foreach (sigs[i]) begin
        gen.line_event(random.chance(70) ? 2'd0 : 2'd1, sigs[i], lines[i]);
        tick();
      end
  endtask

  task automatic test_counters();
    bit [11:0] sigs[$];
    bit [14:0] tags[$];
    bit [11:0] primed_sigs[$];
    bit [20:0] primed_lines[$];
    power_on();
    wait_sweep();

    // two lines of one signature
    // X is evicted dead three times and Y, of X's signature, never. Tables 1 and 2 keep them
    // apart, so only X reaches the threshold.
    begin
      int        set = next_set++;
      bit [11:0] x_sig, y_sig, sig;
      bit [20:0] x_line, y_line, line;
      bit [11:0] order_sigs[$];
      bit [20:0] order_lines[$];
      planned_sigs.delete();
      planned_lines.delete();
      plan_line(set, x_sig, x_line);
      plan_sharing(x_sig, x_line, 0, -1, y_sig, y_line);
      order_sigs.push_back(x_sig);
      order_lines.push_back(x_line);
      for (int i = 0; i < 15; i++) begin
        plan_line(set, sig, line);
        order_sigs.push_back(sig);
        order_lines.push_back(line);
      end
      fill_lines(set, order_sigs, order_lines);
      for (int round = 0; round < 3; round++) begin
        if (round > 0) begin
          sampled_lookup(set, x_line[20:6], x_sig, 1'b0);
          repeat (15)
            miss(set);
        end
        wait_training_idle();
        expect_victim(set, x_sig, x_line);
        miss(set);
      end
      wait_training_idle();
      for (int threshold = 8; threshold >= 4; threshold -= 4) begin
        reg_write(16'h0008, 32'(threshold));
        for (int i = 0; i < 2; i++) begin
          probe(x_sig, x_line, 1'b1, $sformatf("line X at THRESHOLD %0d", threshold));
          tick();
          probe(y_sig, y_line, 1'b0, $sformatf("line Y at THRESHOLD %0d", threshold));
          tick();
        end
      end
      primed_sigs  = '{x_sig, y_sig};
      primed_lines = '{x_line, y_line};
    end

    // an update seen in the slots after it
    // Each probe shares one table's index with the trained line, or is that line itself. At
    // THRESHOLD 1 a probe that misses the update in its table answers not dead, and at 2 one
    // that takes the update in another table answers dead.
    begin
      int        set = next_set++;
      bit [11:0] victim_sigs[$];
      bit [20:0] victim_lines[$];
      bit [11:0] sig;
      bit [20:0] line;
      planned_sigs.delete();
      planned_lines.delete();
      for (int i = 0; i < 16; i++) begin
        plan_line(set, sig, line);
        victim_sigs.push_back(sig);
        victim_lines.push_back(line);
      end
      fill_lines(set, victim_sigs, victim_lines);
      for (int threshold = 1; threshold <= 2; threshold++) begin
        reg_write(16'h0008, 32'(threshold));
        for (int k = 0; k < 3; k++) begin
          int victim = 3 * (threshold - 1) + k;
          plan_sharing(victim_sigs[victim], victim_lines[victim], k, -1, sig, line);
          expect_victim(set, victim_sigs[victim], victim_lines[victim]);
          update_around(set, sig, line, threshold == 1,
                        $sformatf("probe on table %0d alone at THRESHOLD %0d", k, threshold));
          if (k == 0 && threshold == 1) begin
            primed_sigs.push_back(sig);
            primed_lines.push_back(line);
          end
        end
      end
      reg_write(16'h0008, 32'd3);
      expect_victim(set, victim_sigs[6], victim_lines[6]);
      update_around(set, victim_sigs[6], victim_lines[6], 1'b1, "probe of the trained line");
      primed_sigs.push_back(victim_sigs[6]);
      primed_lines.push_back(victim_lines[6]);
    end

    // requests A, B, A' and then A2, A2', A2'' in consecutive slots
    // A', A2, A2' and A2'' share A's index in table k alone, and B shares none. Table k counts
    // A and A' to 2 through the older forwarding register, and then saturates at 3.
    begin
      int        sets [3];
      bit [11:0] a_sigs [3];
      bit [20:0] a_lines [3];
      bit [11:0] b_sigs [3];
      bit [20:0] b_lines [3];
      bit [11:0] copy_sigs [3];
      bit [20:0] copy_lines [3];
      planned_sigs.delete();
      planned_lines.delete();
      for (int k = 0; k < 3; k++) begin
        bit [11:0] order_sigs[$];
        bit [20:0] order_lines[$];
        bit [11:0] sig;
        bit [20:0] line;
        sets[k] = next_set++;
        plan_line(sets[k], a_sigs[k], a_lines[k]);
        plan_line(sets[k], b_sigs[k], b_lines[k]);
        order_sigs  = '{a_sigs[k], b_sigs[k]};
        order_lines = '{a_lines[k], b_lines[k]};
        for (int i = 0; i < 4; i++) begin
          plan_sharing(a_sigs[k], a_lines[k], k, sets[k], sig, line);
          order_sigs.push_back(sig);
          order_lines.push_back(line);
          if (i == 1) begin
            copy_sigs[k]  = sig;
            copy_lines[k] = line;
          end
        end
        for (int i = 0; i < 10; i++) begin
          plan_line(sets[k], sig, line);
          order_sigs.push_back(sig);
          order_lines.push_back(line);
        end
        fill_lines(sets[k], order_sigs, order_lines);
      end
      for (int round = 0; round < 2; round++) begin
        reg_write(16'h0008, 32'(4 + round));
        for (int k = 0; k < 3; k++) begin
          string what = $sformatf("line A of table %0d after A, B, A'", k);
          if (round == 1)
            what = $sformatf("line A of table %0d after A2, A2', A2''", k);
          expect_victim(sets[k], round == 0 ? a_sigs[k] : copy_sigs[k], round == 0 ? a_lines[k] : copy_lines[k]);
          queue_misses(sets[k], 3);
          tick(3);
          probe(a_sigs[k], a_lines[k], 1'b1, {what, ", slot s+3"});
          tick();
          probe(a_sigs[k], a_lines[k], 1'b1, {what, ", slot s+4"});
          tick();
          wait_training_idle();
          probe(b_sigs[k], b_lines[k], 1'b0, $sformatf("line B of table %0d", k));
          tick();
          probe(a_sigs[k], a_lines[k], 1'b1, what);
          tick();
        end
      end
      primed_sigs  = {primed_sigs, a_sigs[0], b_sigs[1]};
      primed_lines = {primed_lines, a_lines[0], b_lines[1]};
    end

    // full queue takes lookup slots
    begin
      bit [11:0] a, z;
      bit [11:0] order[$];
      gen.pick_signatures(2, sigs);
      a = sigs[0];
      z = sigs[1];
      order = '{};
      for (int i = 0; i < 16; i++)
        order.push_back(a);
      reg_write(16'h0008, 32'd3);
      fill_set(next_set, order, tags);
      for (int i = 0; i < 8; i++)
        sampled_lookup(next_set, 15'(random.next()), a, 1'b1);
      next_set++;
      lookups_of('{a, z}, 12);
      wait_training_idle();
    end

    // threshold and PREDICT_EN on primed counters, whose sums run from 1 to 9
    for (int threshold = 0; threshold <= 10; threshold++) begin
      reg_write(16'h0008, 32'(threshold));
      probe_lines(primed_sigs, primed_lines, 1);
      lookups_of(sigs, 1);
    end
    reg_write(16'h0008, 32'd0);
    reg_write(16'h0004, 32'h2);
    probe_lines(primed_sigs, primed_lines, 1);
    reg_write(16'h0004, 32'h3);
    probe_lines(primed_sigs, primed_lines, 1);

    // saturation at both ends
    begin
      bit [11:0] a;
      bit [11:0] order[$];
      bit [20:0] lines[$];
      bit [11:0] same[$];
      gen.pick_signatures(2, sigs);
      a = sigs[0];
      order = '{};
      for (int i = 0; i < 16; i++)
        order.push_back(a);
      reg_write(16'h0008, 32'd9);
      fill_set(next_set, order, tags);
      queue_evictions(next_set, 5, a);
      wait_training_idle();
      for (int i = 0; i < 10; i++) begin
        lines.push_back({tags[i], 6'(next_set)});
        same.push_back(a);
      end
      probe_lines(same, lines, 1);
      // hits train the stored signature live, down to zero
      reg_write(16'h0008, 32'd4);
      for (int i = 5; i < 10; i++) begin
        sampled_lookup(next_set, tags[i], a, 1'b0);
        wait_training_idle();
        probe_lines(same, lines, 1);
      end
      next_set++;
    end

    // updates among random traffic on the primed signatures
    gen.fill_pools(6, 6);
    foreach (gen.pc_pool[i])
      gen.pc_pool[i] = gen.pc_with(sigs[i % 2]);
    reg_write(16'h0008, 32'd4);
    random_traffic(600);
    quiet(40);
    wait_ring_empty();
    check_counters();
  endtask

  // SAMPLER
  task automatic test_sampler();
    bit [11:0] sigs[$];
    bit [14:0] tags[$];
    power_on();
    wait_sweep();
    reg_write(16'h0008, 32'd3);

    // 16 tags in one set, then evictions
    // A victim is trained with its own stored tag, so its line answers dead at THRESHOLD 3.
    begin
      bit [11:0] order[$];
      bit [20:0] lines[$];
      int        victims[4] = '{0, 2, 3, 4};
      gen.pick_signatures(20, sigs);
      for (int i = 0; i < 16; i++)
        order.push_back(sigs[i]);
      fill_set(next_set, order, tags);
      for (int i = 0; i < 16; i++)
        lines.push_back({tags[i], 6'(next_set)});
      lookups_of(sigs, 1);
      // a hit makes way 1 the most recent, so the next misses evict ways 0, 2, 3 and 4
      sampled_lookup(next_set, tags[1], sigs[1], 1'b0);
      for (int i = 0; i < 4; i++) begin
        sampled_lookup(next_set, 15'(random.next()), sigs[16 + i], 1'b0);
        wait_training_idle();
        lookups_of(sigs, 1);
        for (int j = 0; j <= i; j++) begin
          probe(sigs[victims[j]], lines[victims[j]], 1'b1, $sformatf("way %0d after its eviction", victims[j]));
          tick();
        end
        probe(sigs[1], lines[1], 1'b0, "way 1 after its hit");
        tick();
      end
      next_set++;
    end

    // first touch at P1, second touch at P2, then death trains P2 with the line
    begin
      bit [11:0] order[$];
      bit [14:0] line_tag = 15'(random.next());
      bit [20:0] line = {line_tag, 6'(next_set)};
      gen.pick_signatures(3, sigs);
      sampled_lookup(next_set, line_tag, sigs[0], 1'b0);
      sampled_lookup(next_set, line_tag, sigs[1], 1'b0);
      for (int i = 0; i < 15; i++)
        order.push_back(sigs[2]);
      fill_set(next_set, order, tags);
      lookups_of(sigs, 1);
      sampled_lookup(next_set, 15'(random.next()), sigs[2], 1'b0);
      wait_training_idle();
      lookups_of(sigs, 2);
      probe(sigs[1], line, 1'b1, "line of P2 after its eviction");
      tick();
      probe(sigs[0], line, 1'b0, "line of P1 after its eviction");
      tick();
      next_set++;
    end

    // all hits with a full queue
    begin
      bit [11:0] order[$];
      gen.pick_signatures(4, sigs);
      for (int i = 0; i < 16; i++)
        order.push_back(sigs[i % 4]);
      reg_write(16'h0008, 32'd9);
      fill_set(next_set, order, tags);
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 16; i++)
          sampled_lookup(next_set, 15'(random.next()), sigs[i % 4], 1'b0);
      wait_training_idle();
      tags.delete();
      for (int w = 0; w < 16; w++)
        tags.push_back(model.pred.ways[next_set][w].tag);
      for (int threshold = 9; threshold >= 3; threshold -= 3) begin
        reg_write(16'h0008, 32'(threshold));
        for (int i = 0; i < 12; i++) begin
          gen.sampled_event(next_set, tags[random.below(16)], sigs[i % 4]);
          tick();
          gen.unsampled_event(2'd0, sigs[random.below(4)]);
          tick();
          gen.unsampled_event(2'd1, sigs[random.below(4)]);
          tick();
        end
      end
      wait_training_idle();
      lookups_of(sigs, 2);
      next_set += 2;
    end

    // sampled lookups one and two cycles behind an accepted one are skipped
    begin
      gen.pick_signatures(2, sigs);
      for (int i = 0; i < 40; i++) begin
        gen.sampled_event(next_set, 15'(random.below(20)), sigs[i % 2]);
        tick();
        if (random.chance(50)) begin
          gen.sampled_event(next_set, 15'(random.below(20)), sigs[i % 2]);
          tick();
        end else
          tick(random.below(3));
      end
      wait_training_idle();
      next_set++;
    end

    // TRAIN_EN off and another SAMPLE_SELECT
    reg_write(16'h0004, 32'h1);
    for (int i = 0; i < 30; i++) begin
      gen.sampled_event(next_set, 15'(random.below(30)), sigs[0]);
      tick(2);
    end
    reg_write(16'h0004, 32'h3);
    reg_write(16'h000C, 32'h5);
    gen.fill_pools(20, 6);
    random_traffic(500);
    reg_write(16'h000C, 32'h0);
    random_traffic(300);
    quiet(40);
    wait_ring_empty();
    check_counters();
  endtask

  // RESETS TEST
  task automatic rst_during_transfer(bit we, int offset);
    reg_result_t cut;
    reg_result_t after;
    longint      reset_edge;
    bit [31:0]   earlier = 32'd5;
    bit [31:0]   value = 32'd11;
    reg_write(16'h0008, earlier);
    fork
      reg_transfer(we, 16'h0008, value, cut);
      begin
        tick(offset);
        reset_edge = now + 3;
        pulse_rst(8);
      end
    join
    while (model.in_reset)
      tick();
    reg_transfer(1'b0, 16'h0008, '0, after);
    if (!cut.done)
      fail($sformatf("transfer cut by rst_n at offset %0d did not complete", offset));
    else begin
      // The access is done after the reset when the reset acted before it could be done,
      // and before it when reg_ack was seen first. Between the two either is right.
      bit after_only = reset_edge <= cut.first + 2;
      bit before_only = cut.last < reset_edge;
      if (we) begin
        if ((after_only && after.rdata != value) || (before_only && after.rdata != 32'd8) ||
            (after.rdata != value && after.rdata != 32'd8))
          fail($sformatf("write cut by rst_n at offset %0d left THRESHOLD %0d", offset, after.rdata));
      end else if ((after_only && cut.rdata != 32'd8) || (before_only && cut.rdata != earlier) ||
                   (cut.rdata != 32'd8 && cut.rdata != earlier))
        fail($sformatf("read cut by rst_n at offset %0d returned %0d", offset, cut.rdata));
    end
    model.adopt(16'h0008, after.rdata);
  endtask

  task automatic reg_rst_during_transfer(int offset);
    reg_result_t cut;
    reg_result_t after;
    bit [31:0]   earlier = 32'd6;
    bit [31:0]   value = 32'd13;
    reg_write(16'h0008, earlier);
    fork
      reg_transfer(1'b1, 16'h0008, value, cut);
      begin
        repeat (offset + 1) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    // a request in the first accepted cycle after the reset
    @(negedge reg_clk);
    reg_transfer(1'b0, 16'h0008, '0, after);
    if (!after.done || (after.rdata != earlier && after.rdata != value))
      fail($sformatf("THRESHOLD %0d after a write cut by reg_rst_n at offset %0d", after.rdata, offset));
    model.adopt(16'h0008, after.rdata);
    reg_expect(16'h0004, 32'h3);
    reg_expect(16'h000C, 32'h0);
  endtask

  // A write cut by reg_rst_n while clk is stopped. The requester keeps the command on its
  // pins until the reset has acted and then changes it, and clk starts again before the
  // reset ends.
  task automatic reg_rst_clock_stopped(int offset);
    reg_result_t cut;
    reg_result_t after;
    bit [31:0]   earlier = 32'd6;
    bit [31:0]   value = 32'd13;
    reg_write(16'h0008, earlier);
    fork
      reg_transfer(1'b1, 16'h0008, value, cut);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk);
        clk_running = 1'b0;
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (3) @(negedge reg_clk);
        reg_addr  = 16'h0004;
        reg_wdata = 32'h0;
        @(negedge reg_clk);
        clk_running = 1'b1;
        reg_rst_n   = 1'b1;
      end
    join
    align();
    reg_transfer(1'b0, 16'h0008, '0, after);
    if (!after.done || (after.rdata != earlier && after.rdata != value))
      fail($sformatf("THRESHOLD %0d after a write cut by reg_rst_n with clk stopped %0d cycles in",
                     after.rdata, offset));
    model.adopt(16'h0008, after.rdata);
    reg_expect(16'h0004, 32'h3);
  endtask

  task automatic test_resets();
    power_on();
    wait_sweep();
    gen.fill_pools(12, 8);

    // rst_n alone in mid-traffic, with staged lines and credits held by the mesh stop
    for (int round = 0; round < 3; round++) begin
      credit_hold = round != 2;
      random_traffic(200);
      gen.stim.rst_n = 1'b0;
      for (int i = 0; i < 8; i++) begin
        gen.random_cycle();
        gen.stim.mesh_credit = random.chance(50);
        tick();
      end
      gen.stim.rst_n = 1'b1;
      credit_hold = 1'b0;
      // pins in the two cycles after the release are ignored, the next are accepted
      for (int i = 0; i < 6; i++) begin
        gen.random_cycle();
        gen.put_check(FILL, gen.check_address());
        gen.random_fill();
        if (i < 2)
          gen.stim.mesh_credit = 1'b1;
        tick();
      end
      // eight credits and no more
      credit_hold = 1'b1;
      for (int i = 0; i < 10; i++) begin
        gen.put_random_line(16'(random.next()));
        tick(2);
      end
      tick(20);
      credit_hold = 1'b0;
      random_traffic(200);
    end

    // reg_rst_n alone in mid-traffic
    fork
      random_traffic(1200);
      begin
        for (int offset = 0; offset < 8; offset++)
          reg_rst_during_transfer(offset);
      end
    join
    quiet(40);

    // reg_rst_n with clk stopped, at each point of the handshake
    wait_ring_empty();
    for (int offset = 0; offset < 16; offset++)
      reg_rst_clock_stopped(offset);

    // trst_n alone in mid-traffic
    fork
      random_traffic(1500);
      begin
        ir_scan(I_BYPASS);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        pulse_trst();
        read_idcode();
      end
    join
    quiet(40);
    wait_ring_empty();
    check_counters();

    // rst_n in each cycle of a register transfer
    for (int offset = 0; offset < 34; offset += 1) begin
      rst_during_transfer(1'b1, offset);
      rst_during_transfer(1'b0, offset);
    end

    // all resets together at their minimum lengths, then traffic in the first cycle
    gen.fill_pools(12, 8);
    random_traffic(200);
    fork
      begin
        gen.stim.rst_n = 1'b0;
        for (int i = 0; i < 8; i++) begin
          gen.random_cycle();
          tick();
        end
        gen.stim.rst_n = 1'b1;
        random_traffic(600);
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        @(negedge reg_clk);
        reg_expect(16'h0000, ID_VALUE);
      end
      begin
        pulse_trst();
        read_idcode();
      end
    join
    quiet(40);
    wait_ring_empty();
    wait_sweep();
    check_counters();

    // test_mode bypasses both reset synchronizers and holds off the TAP clear. It also opens
    // every clock gate, so the pins stay idle while it is set and a normal reset follows.
    ir_scan(I_BYPASS);
    quiet(20);
    gen.stim.test_mode = 1'b1;
    tick(4);
    fork
      begin
        pulse_rst(8);
        tick(20);
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_expect(16'h0000, ID_VALUE);
      end
      pulse_trst();
    join
    gen.stim.test_mode = 1'b0;
    tick(4);
    begin
      logic [255:0] bits_out;
      chain_dr(CHAIN + 4, {248'd0, 8'h9}, bits_out);
    end
    tap_reset();
    read_idcode();
    pulse_rst(8);
    wait_sweep();
    random_traffic(300);
    quiet(40);
    wait_ring_empty();
    check_counters();
  endtask

  // REGISTERS TEST
  task automatic test_regs();
    bit [31:0] data;
    bit [15:0] unmapped[$] = '{16'h0018, 16'h001C, 16'h003C, 16'h0040, 16'h0044, 16'h007C,
                               16'h0080, 16'h00FC, 16'hFFFC};
    power_on();

    // reset values
    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0004, 32'h3);
    reg_expect(16'h0008, 32'h8);
    reg_expect(16'h000C, 32'h0);
    reg_read(16'h0010, data);
    reg_expect(16'h0014, 32'd8);
    for (int index = R_LOOKUPS; index <= R_CANCELLED; index++)
      reg_expect(16'(index * 4), 32'd0);
    wait_sweep();
    reg_read(16'h0010, data);
    if (data !== 32'h5)
      fail($sformatf("STATUS %h after the sweep, expected 5", data));

    // read-write fields
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'd0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reg_write(16'h0004, 32'h1 << bit_index);
      reg_expect(16'h0004, (32'h1 << bit_index) & 32'h3);
      reg_write(16'h0008, 32'h1 << bit_index);
      reg_expect(16'h0008, (32'h1 << bit_index) & 32'hF);
      reg_write(16'h000C, 32'h1 << bit_index);
      reg_expect(16'h000C, (32'h1 << bit_index) & 32'hF);
    end
    reg_write(16'h0004, 32'hFFFF_FFFF);
    reg_write(16'h0008, 32'hFFFF_FFFF);
    reg_write(16'h000C, 32'hFFFF_FFFF);
    reg_expect(16'h0004, 32'h3);
    reg_expect(16'h0008, 32'hF);
    reg_expect(16'h000C, 32'hF);
    for (int i = 0; i < 6; i++) begin
      bit [31:0] value = 32'(random.next());
      reg_write(16'h0008 + 16'(random.below(4)), value);
      reg_expect(16'h0008, value & 32'hF);
    end

    // read-only registers, unmapped addresses and address aliases ignore writes
    for (int index = 0; index < 16; index++)
      if (index != R_CONTROL && index != R_THRESHOLD && index != R_SELECT)
        reg_write(16'(index * 4), 32'hFFFF_FFFF);
    for (int bit_index = 6; bit_index < 16; bit_index++) begin
      reg_write(16'h0004 | 16'(1 << bit_index), 32'h0);
      reg_write(16'h0008 | 16'(1 << bit_index), 32'h0);
      reg_expect(16'h0000 | 16'(1 << bit_index), 32'h0);
    end
    reg_expect(16'h0000, ID_VALUE);
    reg_expect(16'h0003, ID_VALUE);
    reg_expect(16'h0004, 32'h3);
    reg_read(16'h0008, data);
    reg_read(16'h000C, data);
    reg_expect(16'h0014, 32'd8);
    check_counters();
    reg_write(16'h0004, 32'h3);
    reg_write(16'h0009, 32'h2);
    reg_expect(16'h0008, 32'h2);
    reg_write(16'h000C, 32'h0);

    // counters, STATUS and CREDITS under traffic
    gen.fill_pools(10, 6);
    fork
      random_traffic(2500);
      begin
        repeat (40) begin
          bit [15:0] addr = 16'(random.below(15) * 4);
          if (random.chance(15))
            reg_write(16'h0008, 32'(random.below(10)));
          else if (random.chance(8))
            reg_write(16'h000C, 32'(random.below(3)));
          else
            reg_read(addr, data);
        end
      end
    join
    quiet(40);

    // staged lines seen in STATUS and CREDITS
    wait_ring_empty();
    wait_credits_home();
    credit_hold = 1'b1;
    for (int i = 0; i < 12; i++) begin
      gen.put_random_line(16'(random.next()));
      tick(2);
    end
    quiet(20);
    reg_expect(16'h0010, {17'd0, 7'd4, 5'd0, 3'b001});
    reg_expect(16'h0014, 32'd0);
    credit_hold = 1'b0;
    quiet(40);
    wait_ring_empty();
    wait_credits_home();
    reg_expect(16'h0014, 32'd8);
    check_counters();

    // counters and registers return to reset values with rst_n
    pulse_rst(8);
    while (model.in_reset)
      tick();
    tick(4);
    reg_expect(16'h0008, 32'h8);
    check_counters();
  endtask

  // TAP TEST
  task automatic test_tap();
    logic [255:0] bits_out;
    logic [72:0]  captured;
    logic [7:0]   mask_first;
    string        trst_state;
    bit   [3:0]   codes[4] = '{4'b0000, 4'b0011, 4'b0101, 4'b1110};
    power_on();

    // The TAP needs no clk, so clk is stopped to keep the run short.
    clk_running = 1'b0;
    tap_idle(2);

    // IDCODE after reset, then through the chain with the others in BYPASS
    read_idcode();
    $display("REPORT tap IDCODE after reset: 0x%08h, expected 0x%08h, DR shift %0d bits",
             idcode_read, IDCODE, dr_shift_bits);
    ir_scan(I_BYPASS);
    chain_dr(CHAIN + 8, {192'd0, 64'hA5}, bits_out);
    report_one_bit("BYPASS", bits_out, 8, 8'hA5);
    ir_scan(I_IDCODE);
    read_idcode();
    $display("REPORT tap chain %0d: IDCODE 0x%08h read with %0d TAPs in BYPASS, IR shift %0d bits, DR shift %0d bits",
             CHAIN, idcode_read, CHAIN - 1, ir_shift_bits, dr_shift_bits);

    // other codes select a one-bit register
    foreach (codes[i]) begin
      ir_scan(codes[i]);
      chain_dr(CHAIN + 4, {248'd0, 8'h9}, bits_out);
      report_one_bit($sformatf("code %4b", codes[i]), bits_out, 4, 8'h9);
    end

    // BIST_CTRL keeps MASK, BIST_STATUS reads inactive
    ir_scan(I_BIST_CTRL);
    dut_dr(9, {64'd0, 1'b0, 8'hA5}, captured);
    dut_dr(9, {64'd0, 1'b0, 8'h3C}, captured);
    mask_first = captured[7:0];
    dut_dr(9, {64'd0, 1'b0, 8'h3C}, captured);
    $display("REPORT tap BIST_CTRL: MASK 0x%02h then 0x%02h read back, START %b", mask_first, captured[7:0], captured[8]);
    if (mask_first !== 8'hA5 || captured[8:0] !== 9'h03C)
      fail($sformatf("BIST_CTRL read %h then %h, expected a5 then 03c", mask_first, captured[8:0]));
    jtag.status_expected = '0;
    jtag.status_care     = 73'd1;
    ir_scan(I_BIST_STATUS);
    dut_dr(73, '0, captured);
    $display("REPORT tap BIST_STATUS: ACTIVE %b", captured[0]);
    if (captured[0] !== 1'b0)
      fail("BIST_STATUS.ACTIVE is 1 with no run");

    // every state and arc, then TMS-high reset from the state reached
    for (int walk = 0; walk < 4; walk++) begin
      int steps = 0;
      while ((jtag.arcs_covered() < 32 || steps < 40) && steps < 600) begin
        bit tms_value = random.chance(walk == 0 ? 50 : 35);
        bit tdi_value = random.next() & 1;
        if (jtag.state == SH_DR && jtag.dut_ir == I_BIST_CTRL)
          tdi_value = 1'b0;
        tap_step(tms_value, tdi_value);
        steps++;
        if (walk > 0 && steps > 40 + random.below(40))
          break;
      end
      if (walk == 0 && jtag.arcs_covered() < 32)
        fail($sformatf("TAP walk covered %0d of 32 arcs", jtag.arcs_covered()));
      tap_reset();
      read_idcode();
    end
    $display("REPORT tap walk: %0d of 32 arcs, IDCODE 0x%08h after TMS reset", jtag.arcs_covered(), idcode_read);

    // TRST with TCK stopped in the middle of a shift, then IDCODE
    ir_scan(I_BIST_CTRL);
    dut_dr(9, {64'd0, 1'b0, 8'h5A}, captured);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_step(1'b0);
    trst_state = jtag.state.name();
    pulse_trst();
    read_idcode();
    ir_scan(I_BIST_CTRL);
    dut_dr(9, '0, captured);
    $display("REPORT tap trst_n in %s: IDCODE 0x%08h, MASK 0x%02h after 0x5a", trst_state, idcode_read, captured[7:0]);
    if (captured[8:0] !== 9'h000)
      fail($sformatf("BIST_CTRL %h after trst_n", captured[8:0]));
    ir_scan(I_BYPASS);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    trst_state = jtag.state.name();
    pulse_trst();
    read_idcode();
    $display("REPORT tap trst_n in %s: IDCODE 0x%08h", trst_state, idcode_read);
    clk_running = 1'b1;
    tick(20);
  endtask

  // BIST HOLD LENGTH
  // Counted at the falling edges, from the first cycle in which dl_ready is low to the first
  // in which it is high again.
  task automatic hold_length(bit [7:0] mask, int expected);
    logic [72:0] status;
    int          low = 0;
    wait_hold_over();
    wait_ring_empty();
    fork
      begin
        bist_start(mask);
        bist_release();
      end
      begin
        @(negedge clk);
        while (dl_ready !== 1'b0)
          @(negedge clk);
        while (dl_ready === 1'b0 && low < 4000) begin
          low++;
          @(negedge clk);
        end
      end
    join
    $display("REPORT bist hold MASK 0x%02h: dl_ready low for %0d cycles, expected %0d", mask, low, expected);
    if (low != expected)
      fail($sformatf("dl_ready low for %0d cycles in a run of MASK %02h on an empty buffer, expected %0d",
                     low, mask, expected));
    bist_wait(status);
    jtag.status_expected = status_word(mask, mask, '0);
    jtag.status_care     = engine_fields(mask) | 73'd1;
    dut_dr(73, '0, status);
    jtag.status_care     = '0;
  endtask

  // BIST TEST
  task automatic test_bist();
    logic [72:0] status;
    bit   [55:0] fail_addr;
    longint      time_start, time_end;
    power_on();
    wait_sweep();
    tap_idle(2);

    // clean macros pass
    // With no traffic this run is also the power workload of all eight engines. Its window
    // starts once dl_ready has fallen and the request has crossed into clk, and ends before
    // the shortest engine does.
    bist_start(8'hFF);
    fork
      bist_release();
      begin
        align();
        while (dl_ready !== 1'b0)
          tick();
        tick(30);
        time_start = longint'($realtime);
        reg_expect(16'h0010, 32'h7);
        align();
        while (longint'($realtime) < time_start + longint'(500 * clk_period))
          tick();
        time_end = longint'($realtime);
        if (dl_ready !== 1'b0)
          fail("BIST ended inside the power window");
      end
    join
    bist_wait(status);
    bist_expect(status_word(8'hFF, 8'hFF, '0));
    report_clean();
    $display("FIGURE window_from_ns %0d", time_start);
    $display("FIGURE window_to_ns %0d", time_end);

    // hold length of one engine kind at a time, on an empty buffer with no sweep under way
    hold_length(8'h01, 1290);
    hold_length(8'h20, 650);
    hold_length(8'h80, 650);

    // a stuck bit in the upper data macro fails engine 6 at its address
    dbp_fault_pkg::fault_inst  = "u_sram_dat1";
    dbp_fault_pkg::fault_addr  = 37;
    dbp_fault_pkg::fault_bit   = 200;
    dbp_fault_pkg::fault_value = 1'b1;
    dbp_fault_pkg::fault_on    = 1'b1;
    bist_start(8'hFF);
    bist_release();
    bist_wait(status);
    fail_addr = '0;
    fail_addr[6 * 7 +: 7] = 7'd37;
    bist_expect(status_word(8'hFF, 8'hBF, fail_addr));
    report_fault(6, 37, 200, 1'b1);

    // The next run covers engine 2 alone, so the other engines keep their results.
    dbp_fault_pkg::fault_inst  = "u_sram_tbl2";
    dbp_fault_pkg::fault_addr  = 90;
    dbp_fault_pkg::fault_bit   = 33;
    dbp_fault_pkg::fault_value = 1'b0;
    bist_start(8'h04);
    bist_release();
    bist_wait(status);
    fail_addr[2 * 7 +: 7] = 7'd90;
    bist_expect(status_word(8'hFF, 8'hBB, fail_addr));
    report_fault(2, 90, 33, 1'b0);

    // a stuck-at-1 in the upper sampler macro, engine 4 alone, with one sampled set full
    // The run is followed by the sweep of all five predictor and sampler macros. INIT_DONE falls
    // until the sweep ends, lookups at THRESHOLD 0 are answered not dead until then, and the
    // set then fills again from empty.
    begin : sweep_after_engine_4
      int        set = 9;
      bit [11:0] sig, first_sig, before_sig;
      bit [20:0] line, first_line, before_line;
      bit [31:0] trained;
      bit        seen_low = 1'b0;
      bit        seen_high = 1'b0;
      bit        polling;
      longint    low_read = 0;
      int        held = 0;
      wait_hold_over();
      planned_sigs.delete();
      planned_lines.delete();
      repeat (16)
        miss(set);
      wait_training_idle();
      before_sig  = planned_sigs[0];
      before_line = planned_lines[0];
      reg_write(16'h0008, 32'd0);
      dbp_fault_pkg::fault_inst  = "u_sram_smp1";
      dbp_fault_pkg::fault_addr  = 58;
      dbp_fault_pkg::fault_bit   = 17;
      dbp_fault_pkg::fault_value = 1'b1;
      answer_log.delete();
      answer_logging = 1'b1;
      bist_start(8'h10);
      polling = 1'b1;
      fork
        bist_release();
        begin
          for (int i = 0; i < 60 && !seen_high; i++) begin
            reg_result_t result;
            reg_transfer(1'b0, 16'h0010, '0, result);
            if (!model.read_matches(16'h0010, result.rdata, result.first - 3, result.last + 6))
              fail($sformatf("register 0010 read %h, model %h", result.rdata, model_value(16'h0010)));
            if (!result.rdata[0]) begin
              seen_low = 1'b1;
              low_read = result.first;
            end else if (seen_low)
              seen_high = 1'b1;
          end
          polling = 1'b0;
        end
        while (polling) begin
          gen.unsampled_event(2'd0, 12'(random.next()));
          tick();
        end
      join
      tick(6);
      answer_logging = 1'b0;
      $display("REPORT bist sweep after engine 4: INIT_DONE seen low %b, then high %b", seen_low, seen_high);
      if (!seen_low || !seen_high)
        fail($sformatf("STATUS.INIT_DONE around the run of engine 4: seen low %b, then high %b", seen_low, seen_high));

      // The last read of INIT_DONE at 0 began in the sweep, so lookups from dl_ready's return
      // to a few cycles before that read are answered not dead.
      foreach (answer_log[cycle])
        if (cycle - 4 >= model.bist_end && cycle - 4 <= low_read - 13) begin
          held++;
          if (answer_log[cycle])
            fail($sformatf("lookup answered dead in cycle %0d, inside the sweep after engine 4", cycle));
        end
      $display("REPORT bist sweep after engine 4: %0d lookups answered while INIT_DONE was still 0", held);
      if (held == 0)
        fail("no lookup was placed inside the sweep after engine 4");
      reg_write(16'h0008, 32'd3);
      bist_wait(status);
      fail_addr[4 * 7 +: 7] = 7'd58;
      bist_expect(status_word(8'hFF, 8'hAB, fail_addr));
      report_fault(4, 58, 17, 1'b1);
      dbp_fault_pkg::fault_on = 1'b0;

      // 16 misses fill the set and train nothing, and the 17th trains the first dead
      wait_hold_over();
      reg_read(16'h0028, trained);
      for (int i = 0; i < 16; i++) begin
        plan_line(set, sig, line);
        if (i == 0) begin
          first_sig  = sig;
          first_line = line;
        end
        sampled_lookup(set, line[20:6], sig, 1'b0);
      end
      wait_training_idle();
      reg_expect(16'h0028, trained);
      expect_victim(set, first_sig, first_line);
      miss(set);
      wait_training_idle();
      reg_expect(16'h0028, trained + 1);
      probe(first_sig, first_line, 1'b1, "first line after the sweep, evicted by the 17th miss");
      tick();
      probe(before_sig, before_line, 1'b0, "first line before the run");
      tick(5);
    end

    // a start in mid-traffic waits for the ring to empty and loses no line
    reg_write(16'h0008, 32'd0);
    gen.fill_pools(12, 8);
    credit_hold = 1'b1;
    traffic_on  = 1'b1;
    fork
      traffic_while_on();
      begin
        tick(300);
        gen.match_percent = 0;
        bist_start(8'hFF);
        fork
          bist_release();
          begin
            reg_expect(16'h0010, {17'd0, 7'(model.ring.valid_entries()), 8'h03});
            jtag.status_expected = 73'd1;
            jtag.status_care     = 73'd1;
            ir_scan(I_BIST_STATUS);
            dut_dr(73, '0, status);
            credit_hold = 1'b0;
          end
        join
        bist_wait(status);
        bist_expect(status_word(8'hFF, 8'hFF, '0));
        while (model.bist_phase != 0 || now < model.bist_end + 30)
          tick();
        tick(200);
        traffic_on = 1'b0;
      end
    join
    gen.match_percent = 60;
    quiet(40);
    wait_ring_empty();
    wait_training_idle();
    check_counters();

    // trst_n clears a request that still waits; with credits held, about fifty lines keep the ring from emptying
    credit_hold = 1'b1;
    traffic_on  = 1'b1;
    gen.match_percent = 0;
    gen.line_percent  = 25;
    fork
      traffic_while_on();
      begin
        tick(200);
        gen.line_percent = 0;
        bist_start(8'h5A);
        tick(100);

        // engines outside the mask keep their results while the request waits
        jtag.status_expected = last_status | 73'd1;
        jtag.status_care     = engine_fields(8'hA5) | 73'd1;
        ir_scan(I_BIST_STATUS);
        dut_dr(73, '0, status);
        jtag.status_care     = '0;
        model.bist_may_end(1'b0);
        pulse_trst();
        while (model.bist_phase != 0 || now < model.bist_end + 30)
          tick();
        gen.line_percent = 40;
        tick(300);
        credit_hold = 1'b0;
        tick(600);
        traffic_on = 1'b0;
      end
    join
    gen.match_percent = 60;
    quiet(40);
    wait_ring_empty();
    tap_idle(2);
    bist_wait(status);
    bist_expect(status_word(8'hFF, 8'hFF, '0));

    // a request made during rst_n is dropped
    gen.stim.rst_n = 1'b0;
    bist_start(8'hFF);
    tick(20);
    gen.stim.rst_n = 1'b1;
    wait_sweep();
    random_traffic(1500);
    bist_wait(status);

    // rst_n in the middle of a run ends it without results, so the fields of its engines
    // stay as cleared at the start even where a failure was already found
    quiet(20);
    wait_ring_empty();
    dbp_fault_pkg::fault_inst  = "u_sram_hdr";
    dbp_fault_pkg::fault_addr  = 3;
    dbp_fault_pkg::fault_bit   = 20;
    dbp_fault_pkg::fault_value = 1'b1;
    dbp_fault_pkg::fault_on    = 1'b1;
    bist_start(8'h81);
    tick(300);
    pulse_rst(8);
    dbp_fault_pkg::fault_on = 1'b0;
    wait_sweep();
    random_traffic(1500);
    bist_wait(status);
    jtag.status_expected = '0;
    jtag.status_care     = engine_fields(8'h81) | 73'd1;
    dut_dr(73, '0, status);
    jtag.status_care     = '0;
    quiet(40);
    wait_ring_empty();
    check_counters();

    // header engine in test mode
    // test_mode opens the clock gate of dl_done_addr, which then follows the read port of the
    // header macro. The engine reads nothing in its write elements, so while it runs the pins
    // show the last report or March data, and never the headers of the staged lines.
    begin : header_test_mode
      logic [45:0] report_addr;
      bit          watching;
      for (int i = 0; i < 8; i++) begin
        gen.put_random_line(16'(random.next()));
        tick();
        while (gen.stim.dl_valid)
          tick();
      end
      quiet(40);
      wait_ring_empty();
      wait_credits_home();
      gen.stim.test_mode = 1'b1;
      tick(4);
      report_addr = dl_done_addr;
      watching    = 1'b1;
      fork
        begin
          bist_start(8'h80);
          bist_release();
          bist_wait(status);
          watching = 1'b0;
        end
        while (watching) begin
          @(negedge clk);
          if (dl_done_addr !== report_addr && dl_done_addr !== 46'h0
              && dl_done_addr !== 46'h3FFF_FFFF_FFFF && dl_done_addr !== 46'h1555_5555_5555
              && dl_done_addr !== 46'h2AAA_AAAA_AAAA)
            fail($sformatf("dl_done_addr %h in test mode while the header engine runs", dl_done_addr));
        end
      join
      gen.stim.test_mode = 1'b0;
      tick(4);
      jtag.status_expected = status_word(8'h80, 8'h80, '0);
      jtag.status_care     = engine_fields(8'h80) | 73'd1;
      dut_dr(73, '0, status);
      jtag.status_care     = '0;
    end
  endtask

  // STUCK BITS IN EVERY MACRO
  // One run of the engines in a mask, with clk stopped while the TAP shifts. The request
  // is handed over with both clocks running, or ACTIVE stays high. The run has ended once
  // dl_ready is back, so the status is read once, without polling.
  task automatic fault_run(bit [7:0] mask, bit [72:0] expected, bit [72:0] care = '1);
    clk_running = 1'b0;
    bist_start(mask);
    clk_running = 1'b1;
    align();
    fork
      tap_idle(10);
      bist_release();
    join
    while (model.bist_phase != 0)
      tick();
    tick(20);
    clk_running = 1'b0;
    ir_scan(I_BIST_STATUS);
    bist_expect(expected, care);
    clk_running = 1'b1;
    align();
  endtask

  // Status after a run of the engines in a mask with a stuck bit at one word of every macro
  function automatic bit [72:0] fault_status(bit [7:0] mask, int position, int word);
    bit [72:0] expected = last_status;
    for (int k = 0; k < 8; k++)
      if (mask[k]) begin
        bit fails = position < ((k >= 3 && k <= 6) ? 256 : 64);
        expected[1 + k]           = 1'b1;
        expected[9 + k]           = !fails;
        expected[17 + 7 * k +: 7] = fails ? 7'(word) : 7'd0;
      end
    return expected;
  endfunction

  // The first of 17 misses into an empty set is trained dead once, so its three counters are 1.
  task automatic prime_line(int set, output bit [11:0] sig, output bit [20:0] line);
    planned_sigs.delete();
    planned_lines.delete();
    repeat (16)
      miss(set);
    wait_training_idle();
    sig  = planned_sigs[0];
    line = planned_lines[0];
    expect_victim(set, sig, line);
    miss(set);
    wait_training_idle();
  endtask

  // A stuck bit at one word fails every engine that runs and reaches that bit. The first
  // eight runs take every engine with the bit stuck in all eight macros. The next eight take
  // one engine each with the bit stuck in that engine's macro alone, so an engine tied to
  // another macro passes. Every run moves the bit to another place within its 16-bit group.
  task automatic test_faults();
    power_on();
    wait_sweep();
    reg_write(16'h0008, 32'd1);
    tap_idle(2);
    for (int run = 0; run < 16; run++) begin
      bit [7:0]  mask = run < 8 ? 8'hFF : 8'(1 << (run - 8));
      bit        wide = run < 8 ? run % 2 == 1 : (run >= 11 && run <= 14);
      int        group = wide ? 4 + (run * 5) % 12 : (run / 2 + 1) % 4;
      int        position = 16 * group + (run * 7 + 3) % 16;
      int        word = 1 + random.below(63);
      bit        predictor_engine = run >= 8 && run <= 12;
      bit [11:0] sig;
      bit [20:0] line;

      // A run of one predictor or sampler engine is followed by the sweep of all five macros,
      // so a line trained before it answers not dead at THRESHOLD 1 after it.
      if (predictor_engine) begin
        dbp_fault_pkg::fault_on = 1'b0;
        wait_hold_over();
        prime_line(16 + run, sig, line);
        probe(sig, line, 1'b1, $sformatf("line trained before engine %0d runs alone", run - 8));
        tick(6);
      end

      dbp_fault_pkg::fault_inst  = run < 8 ? "u_sram_" : engine_macros[run - 8];
      dbp_fault_pkg::fault_addr  = word;
      dbp_fault_pkg::fault_bit   = position;
      dbp_fault_pkg::fault_value = run % 3 == 0;
      dbp_fault_pkg::fault_on    = 1'b1;
      fault_run(mask, fault_status(mask, position, word));
      if (run >= 8)
        report_fault(run - 8, word, position, run % 3 == 0);

      if (predictor_engine) begin
        dbp_fault_pkg::fault_on = 1'b0;
        wait_hold_over();
        probe(sig, line, 1'b0, $sformatf("line trained before engine %0d ran alone", run - 8));
        tick(6);
      end
    end

    // wide engines together
    // Only the four 256-bit engines run, so each run checks one more bit of every one of their
    // compares. The bit steps through groups 3, 7, 11 and 15.
    dbp_fault_pkg::fault_inst = "u_sram_";
    for (int run = 0; run < 4; run++) begin
      int position = 16 * (4 * run + 3) + (5 * run + 10) % 16;
      int word = 1 + random.below(63);
      dbp_fault_pkg::fault_addr  = word;
      dbp_fault_pkg::fault_bit   = position;
      dbp_fault_pkg::fault_value = run % 2 == 1;
      fault_run(8'h78, fault_status(8'h78, position, word));
    end
    dbp_fault_pkg::fault_on = 1'b0;

    // stuck write-mask pins
    // Each run of the four register file engines has one mask pin stuck in one macro, at 1 or 0
    // and on an even or odd bit. A pin stuck at 0 keeps its bit at the zero of the last run, so
    // the first read that differs is that of up r1 w0 at word 0. A pin stuck at 1 shows only in
    // the mask elements, whose order the interface leaves open, so its FAIL_ADDR is not checked.
    begin : mask_pins
      string    macros [4]    = '{"u_sram_tbl0", "u_sram_tbl1", "u_sram_tbl2", "u_sram_hdr"};
      int       engines [4]   = '{0, 1, 2, 7};
      int       positions [4] = '{38, 13, 50, 7};
      bit       values [4]    = '{1'b1, 1'b1, 1'b0, 1'b0};
      for (int run = 0; run < 4; run++) begin
        bit [72:0] expected = last_status;
        bit [72:0] care = '1;
        foreach (engines[k]) begin
          expected[1 + engines[k]]           = 1'b1;
          expected[9 + engines[k]]           = k != run;
          expected[17 + 7 * engines[k] +: 7] = 7'd0;
        end
        if (values[run])
          care[17 + 7 * engines[run] +: 7] = 7'd0;
        dbp_fault_pkg::mask_fault_inst  = macros[run];
        dbp_fault_pkg::mask_fault_bit   = positions[run];
        dbp_fault_pkg::mask_fault_value = values[run];
        dbp_fault_pkg::mask_fault_on    = 1'b1;
        fault_run(8'h87, expected, care);
      end
      dbp_fault_pkg::mask_fault_on = 1'b0;
    end

    // clean macros again, then predictions from the tables that the runs left at zero
    fault_run(8'hFF, status_word(8'hFF, 8'hFF, '0));
    random_traffic(600);
    quiet(40);
    wait_ring_empty();
    check_counters();
  endtask

  // LIMITS
  task automatic test_limits();
    bit [11:0] sigs[$];
    power_on();
    wait_sweep();

    // a full ring holds DEPTH lines, and a waiting line is never overwritten
    credit_hold = 1'b1;
    for (int i = 0; i < DEPTH + 6; i++) begin
      gen.put_random_line(16'(random.next()));
      gen.put_check(SNOOP, 16'(random.next()));
      while (1) begin
        tick();
        if (!gen.stim.dl_valid)
          break;
        if (random.chance(10)) begin
          gen.stim.dl_valid = 1'b0;
          tick(1 + random.below(2));
          gen.put_random_line(16'(random.next()));
        end
        if (now > 2000 + 20 * i)
          break;
      end
      if (model.ring.valid_entries() == DEPTH && i > DEPTH + 2)
        break;
    end
    tick(10);

    // cancelled heads without credits
    for (int i = 0; i < 12; i++) begin
      int first = model.ring.head();
      if (first >= 0 && i % 3 != 2) begin
        int pick = first + random.below(3);
        if (pick >= model.ring.valid_entries())
          pick = first;
        gen.put_check(i % 2 ? FILL : STORE, model.ring.ring[pick].addr[15:0]);
      end
      tick(3);
    end
    credit_hold = 1'b0;
    gen.stim.dl_valid = 1'b0;
    wait_ring_empty();
    wait_credits_home();

    // surplus credit pulses leave the counter at MESH_CREDITS
    tick(4);
    for (int i = 0; i < 3; i++) begin
      gen.stim.mesh_credit = 1'b1;
      tick(1 + i);
    end
    tick(6);
    reg_expect(16'h0014, 32'd8);
    credit_hold = 1'b1;
    for (int i = 0; i < MESH_CREDITS + 3; i++) begin
      gen.put_random_line(16'(random.next()));
      tick(2);
    end
    quiet(20);
    reg_expect(16'h0014, 32'd0);
    credit_hold = 1'b0;
    wait_ring_empty();
    wait_credits_home();

    // lines withdrawn and offered anew while dl_ready is low, credits returned late
    credit_delay  = 12;
    credit_jitter = 6;
    gen.line_percent  = 90;
    gen.fill_pools(8, 8);
    random_traffic(1500);
    credit_delay  = 4;
    credit_jitter = 0;

    // a full training queue under a stream of lookups
    gen.pick_signatures(2, sigs);
    reg_write(16'h0008, 32'd2);
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 0)
        gen.sampled_event(i % 2, 15'(random.below(40)), sigs[i % 2]);
      else
        gen.unsampled_event(2'd1, sigs[random.below(2)]);
      tick();
    end
    quiet(40);
    wait_ring_empty();
    wait_training_idle();
    check_counters();
  endtask

  // RANDOM TRAFFIC TEST
  task automatic test_random();
    power_on();
    wait_sweep();
    gen.fill_pools(24, 12);
    credit_jitter = 10;
    fork
      begin
        for (int phase = 0; phase < 8; phase++) begin
          gen.line_percent  = 20 + random.below(70);
          gen.check_percent = 10 + random.below(50);
          gen.event_percent = 60 + random.below(41);
          credit_delay  = random.below(10);
          credit_hold   = random.chance(25);
          random_traffic(700);
          credit_hold = 1'b0;
          if (phase == 4) begin
            gen.stim.rst_n = 1'b0;
            random_traffic(8 + random.below(4));
            gen.stim.rst_n = 1'b1;
          end
        end
      end
      begin
        repeat (60) begin
          bit [31:0] data;
          int        roll = random.below(100);
          if (roll < 15)
            reg_write(16'h0008, 32'(random.below(10)));
          else if (roll < 20)
            reg_write(16'h000C, 32'(random.below(3)));
          else if (roll < 25)
            reg_write(16'h0004, 32'(random.chance(80) ? 3 : random.below(4)));
          else
            reg_read(16'(random.below(16) * 4), data);
          repeat (random.below(30)) @(negedge reg_clk);
        end
      end
    join
    reg_write(16'h0004, 32'h3);
    quiet(40);
    wait_ring_empty();
    wait_training_idle();
    wait_sweep();
    check_counters();
  endtask

    // RUNS
  initial begin : main
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "")
      test_name = "random";
    model  = new();
    jtag   = new(CHAIN, POSITION);
    random = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    gen    = new(model, random);
    started = 1'b1;
    case (test_name)
      "workload", "ordering", "counters", "sampler", "resets",
      "regs", "tap", "bist", "faults", "limits", "random": ;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    // The longest run takes about 280 us, most of it in TCK time.
    #((300.0 + 250.0 * clk_period) * 1000.0);
    fail($sformatf("watchdog expired in cycle %0d", now));
    finish_run();
  end

  // Each run has its own process, because one process holding every test compiles slowly.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ordering") begin
      test_ordering();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "counters") begin
      test_counters();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sampler") begin
      test_sampler();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tap") begin
      test_tap();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "faults") begin
      test_faults();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "limits") begin
      test_limits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
