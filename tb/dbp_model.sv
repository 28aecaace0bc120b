`timescale 1ns/1ps

package dbp_model;

  // SIZES
  localparam int DEPTH         = 64;
  localparam int MESH_CREDITS  = 8;
  localparam int SWEEP_LIMIT   = 140;
  localparam int HISTORY       = 8192;
  localparam longint NEVER     = 64'h1000_0000_0000_0000;

  localparam bit [31:0] ID_VALUE  = 32'h5244_4250;
  localparam bit [31:0] IDCODE    = 32'h1DB0_1001;

  localparam int FILL  = 0;
  localparam int SNOOP = 1;
  localparam int STORE = 2;

  // Register offsets, as word indices (byte address / 4)
  localparam int R_ID        = 0;
  localparam int R_CONTROL   = 1;
  localparam int R_THRESHOLD = 2;
  localparam int R_SELECT    = 3;
  localparam int R_STATUS    = 4;
  localparam int R_CREDITS   = 5;
  localparam int R_LOOKUPS   = 8;
  localparam int R_DEAD      = 9;
  localparam int R_TRAINED   = 10;
  localparam int R_FORCED    = 11;
  localparam int R_SKIPPED   = 12;
  localparam int R_SENT      = 13;
  localparam int R_CANCELLED = 14;

  typedef enum int {FREE, MAYBE, HELD} hold_e;

  // PORT BUNDLES
  typedef struct packed {
    logic          rst_n;
    logic          test_mode;
    logic          ev_valid;
    logic [1:0]    ev_type;
    logic [45:0]   ev_addr;
    logic [47:0]   ev_pc;
    logic [2:0]    chk_valid;      // fill, snoop, store
    logic [2:0][15:0] chk_addr;
    logic          dl_valid;
    logic [511:0]  dl_data;
    logic [45:0]   dl_addr;
    logic [17:0]   dl_meta;
    logic          mesh_credit;
  } pins_t;

  typedef struct packed {
    logic          ev_pred_valid;
    logic          ev_pred_dead;
    logic [2:0]    chk_hit;
    logic [2:0]    chk_sent;
    logic          dl_ready;
    logic          dl_done_valid;
    logic          dl_done_sent;
    logic [45:0]   dl_done_addr;
    logic          mesh_valid;
    logic [575:0]  mesh_flit;
  } outputs_t;

  typedef struct packed {
    bit [3:0] threshold;
    bit [3:0] sample_select;
    bit       predict_en;
    bit       train_en;
  } config_t;

  localparam config_t CONFIG_RESET = '{threshold: 4'd8, sample_select: 4'd0, predict_en: 1'b1, train_en: 1'b1};

  typedef struct {
    bit          valid;
    bit [1:0]    kind;
    bit [45:0]   addr;
    bit [47:0]   pc;
    longint      cycle0;
  } event_t;

  typedef struct {
    bit          valid;
    bit [14:0]   tag;
    bit [11:0]   sig;
    bit [3:0]    rank;
  } way_t;

  typedef struct {
    bit [11:0]   sig;
    bit [20:0]   line;
    bit          dead;
    longint      due;
  } request_t;

  typedef struct {
    bit          allow0;
    bit          allow1;
    bit          seen_dead;
  } answer_t;

  typedef struct {
    bit          sent;
    bit [45:0]   addr;
    bit [575:0]  flit;
    int          serial;
  } report_t;

  typedef struct {
    bit [2:0]    hit;
    bit [2:0]    sent;
  } check_t;

  typedef struct {
    bit [45:0]   addr;
    bit [17:0]   meta;
    bit [511:0]  data;
    bit          cancelled;
    bit          committed;
    bit          decided;
    longint      accepted;
    longint      created;
    longint      report;
    int          serial;
  } line_t;

  typedef struct packed {
    bit [15:0][31:0] value;
    bit [15:0][31:0] care;
  } snapshot_t;

  // HASH
  function automatic bit [11:0] signature(bit [47:0] pc);
    return pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ pc[47:36];
  endfunction

  function automatic bit [11:0] rotate_left(bit [11:0] value, int n);
    bit [23:0] doubled;
    doubled = {value, value};
    return doubled[23 - n -: 12];
  endfunction

  // Address bits 24..4 of a line, the sampled set in 5..0 and the partial tag in 20..6
  function automatic bit [20:0] line_of(bit [45:0] addr);
    return addr[24:4];
  endfunction

  function automatic bit [11:0] table_index(bit [11:0] sig, bit [20:0] line, int k);
    if (k == 0)
      return sig;
    if (k == 1)
      return rotate_left(sig, 4) ^ line[11:0] ^ {3'b000, line[20:12]};
    return rotate_left(sig, 8) ^ {line[5:0], line[11:6]} ^ {line[20:12], 3'b000};
  endfunction

  function automatic bit [575:0] flit_of(bit [511:0] data, bit [45:0] addr, bit [17:0] meta);
    return {data, meta, addr};
  endfunction

  function automatic bit answerable(event_t e);
    return e.valid && (e.kind == 2'd0 || e.kind == 2'd1);
  endfunction

  // PSEUDO-RANDOM SOURCE
  // A bench-owned generator keeps the stimulus identical in every simulator.
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] line_data();
      bit [511:0] data;
      for (int i = 0; i < 8; i++)
        data[64 * i +: 64] = next();
      return data;
    endfunction
  endclass

  // PREDICTOR AND SAMPLER
  class predictor;
    bit [1:0]    counter [3][4096];
    way_t        ways    [64][16];
    request_t    queue[$];
    request_t    pending[$];
    longint      last_accept;
    int unsigned lookups, dead, trained, forced, skipped;

    function new();
      clear_tables();
      clear_sampler();
      drop_all();
      clear_counts();
    endfunction

    function void clear_counts();
      lookups = 0;
      dead    = 0;
      trained = 0;
      forced  = 0;
      skipped = 0;
    endfunction

    function void clear_tables();
      for (int k = 0; k < 3; k++)
        for (int p = 0; p < 4096; p++)
          counter[k][p] = 2'd0;
    endfunction

    function void clear_sampler();
      for (int s = 0; s < 64; s++)
        for (int w = 0; w < 16; w++)
          ways[s][w] = '{valid: 1'b0, tag: '0, sig: '0, rank: '0};
    endfunction

    function void drop_all();
      queue.delete();
      pending.delete();
      last_accept = -100;
    endfunction

    function int vote(bit [11:0] sig, bit [20:0] line);
      int sum = 0;
      for (int k = 0; k < 3; k++)
        sum += int'(counter[k][table_index(sig, line, k)]);
      return sum;
    endfunction

    function bit [1:0] counter_of(bit [11:0] sig, bit [20:0] line, int k);
      return counter[k][table_index(sig, line, k)];
    endfunction

    function void train(request_t r);
      for (int k = 0; k < 3; k++) begin
        bit [11:0] p = table_index(r.sig, r.line, k);
        if (r.dead && counter[k][p] != 2'd3)
          counter[k][p] = counter[k][p] + 2'd1;
        else if (!r.dead && counter[k][p] != 2'd0)
          counter[k][p] = counter[k][p] - 2'd1;
      end
    endfunction

    function void join_requests(longint t);
      while (pending.size() > 0 && pending[0].due <= t)
        queue.push_back(pending.pop_front());
    endfunction

    // Read slot of cycle t, owned by the event whose cycle 0 was t-1
    function bit slot(longint t, event_t e, hold_e hold, config_t cfg_a, config_t cfg_b,
                      ref answer_t answer, ref string hazards[$]);
      bit take = 1'b0;
      join_requests(t);
      if (hold == HELD)
        queue.delete();
      else if (queue.size() >= 4)
        take = 1'b1;
      else if (queue.size() > 0 && !answerable(e))
        take = 1'b1;
      if (take && hold == MAYBE)
        hazards.push_back($sformatf("training request took slot %0d inside a hold boundary", t));
      if (take) begin
        train(queue.pop_front());
        trained++;
      end
      if (!answerable(e))
        return 1'b0;
      begin
        int  sum    = vote(signature(e.pc), line_of(e.addr));
        bit  dead_a = !take && cfg_a.predict_en && sum >= int'(cfg_a.threshold);
        bit  dead_b = !take && cfg_b.predict_en && sum >= int'(cfg_b.threshold);
        if (take)
          forced++;
        answer.allow1    = (dead_a || dead_b) && hold != HELD;
        answer.allow0    = !(dead_a && dead_b) || hold != FREE;
        answer.seen_dead = 1'b0;
      end
      return 1'b1;
    endfunction

    // Sampler decision for the event in its cycle 0
    function void sample(longint t, event_t e, hold_e hold, config_t cfg_a, config_t cfg_b,
                         ref string hazards[$]);
      bit   sampled_a;
      bit   sampled_b;
      int   set;
      bit [14:0] tag;
      bit [11:0] sig;
      int   hit_way;
      int   free_way;
      if (!(e.valid && e.kind == 2'd0))
        return;
      sampled_a = cfg_a.train_en && e.addr[3:0] == cfg_a.sample_select;
      sampled_b = cfg_b.train_en && e.addr[3:0] == cfg_b.sample_select;
      if (sampled_a != sampled_b) begin
        hazards.push_back($sformatf("lookup in cycle %0d is sampled under one setting only", t));
        return;
      end
      if (!sampled_a || hold == HELD)
        return;
      if (hold == MAYBE) begin
        hazards.push_back($sformatf("sampled lookup in cycle %0d inside a hold boundary", t));
        return;
      end
      if (t - last_accept < 3) begin
        skipped++;
        return;
      end
      last_accept = t;

      set      = int'(e.addr[9:4]);
      tag      = e.addr[24:10];
      sig      = signature(e.pc);
      hit_way  = -1;
      free_way = -1;
      for (int w = 0; w < 16; w++) begin
        if (ways[set][w].valid && ways[set][w].tag == tag)
          hit_way = w;
        if (!ways[set][w].valid && free_way < 0)
          free_way = w;
      end

      if (hit_way >= 0) begin
        bit [3:0] old_rank = ways[set][hit_way].rank;
        pending.push_back('{sig: ways[set][hit_way].sig, line: {tag, 6'(set)}, dead: 1'b0, due: t + 3});
        for (int w = 0; w < 16; w++)
          if (ways[set][w].valid && ways[set][w].rank < old_rank)
            ways[set][w].rank++;
        ways[set][hit_way].sig  = sig;
        ways[set][hit_way].rank = 4'd0;
      end else if (free_way >= 0) begin
        for (int w = 0; w < 16; w++)
          if (ways[set][w].valid)
            ways[set][w].rank++;
        ways[set][free_way] = '{valid: 1'b1, tag: tag, sig: sig, rank: 4'd0};
      end else begin
        int victim = 0;
        for (int w = 0; w < 16; w++)
          if (ways[set][w].rank == 4'd15)
            victim = w;
        pending.push_back('{sig: ways[set][victim].sig, line: {ways[set][victim].tag, 6'(set)},
                            dead: 1'b1, due: t + 3});
        for (int w = 0; w < 16; w++)
          if (w != victim)
            ways[set][w].rank++;
        ways[set][victim] = '{valid: 1'b1, tag: tag, sig: sig, rank: 4'd0};
      end
    endfunction

    function int queue_depth();
      return queue.size() + pending.size();
    endfunction
  endclass

  // DEMOTE BUFFER, MATCH AND MESH
  class demote;
    line_t       ring[$];
    bit          port_valid;
    line_t       port_line;
    bit [2:0]    chk_valid;
    bit [2:0][15:0] chk_addr;
    int          credits;
    int unsigned sent, cancelled;
    int          serial;
    int unsigned matched [5];   // port register, before commit, committed, in report window, cancelled

    function new();
      clear();
      sent      = 0;
      cancelled = 0;
      serial    = 0;
      foreach (matched[i])
        matched[i] = 0;
    endfunction

    function void clear();
      ring.delete();
      port_valid = 1'b0;
      chk_valid  = '0;
      chk_addr   = '0;
      credits    = MESH_CREDITS;
    endfunction

    function int valid_entries();
      return ring.size();
    endfunction

    function int head();
      foreach (ring[i])
        if (!ring[i].decided)
          return i;
      return -1;
    endfunction

    // Work of cycle t. Returns the decisions and answers scheduled by it.
    function void cycle(longint t, bit credit_ready, pins_t p, bit accept,
                        ref report_t reports[longint], ref check_t checks[longint]);
      int       h;
      bit       port_cancel = 1'b0;
      check_t   answer;

      // A surplus credit is dropped at MESH_CREDITS. The block drops it two cycles before the
      // model counts it, so the bench sends one only while no line is staged.
      if (credit_ready && credits < MESH_CREDITS)
        credits++;

      // Commit or cancelled report of the head
      h = head();
      if (h >= 0) begin
        if (ring[h].cancelled) begin
          ring[h].decided = 1'b1;
          ring[h].report  = t + 2;
          reports[t + 2]  = '{sent: 1'b0, addr: ring[h].addr, flit: '0, serial: ring[h].serial};
        end else if (credits > 0 && !port_valid) begin
          credits--;
          ring[h].decided   = 1'b1;
          ring[h].committed = 1'b1;
          ring[h].report    = t + 2;
          reports[t + 2]    = '{sent: 1'b1, addr: ring[h].addr,
                                flit: flit_of(ring[h].data, ring[h].addr, ring[h].meta),
                                serial: ring[h].serial};
        end
      end

      // Checks in their port registers
      answer.hit  = '0;
      answer.sent = '0;
      for (int c = 0; c < 3; c++) begin
        if (!chk_valid[c])
          continue;
        foreach (ring[i]) begin
          if (ring[i].addr[15:0] != chk_addr[c])
            continue;
          if (ring[i].committed)
            answer.sent[c] = 1'b1;
          else
            answer.hit[c] = 1'b1;
          if (ring[i].decided && ring[i].report <= t)
            matched[3]++;
          else if (ring[i].committed)
            matched[2]++;
          else if (ring[i].cancelled)
            matched[4]++;
          else
            matched[1]++;
        end
        if (port_valid && port_line.addr[15:0] == chk_addr[c]) begin
          answer.hit[c] = 1'b1;
          matched[0]++;
        end
      end
      checks[t + 1] = answer;

      // Cancels at the next edge
      for (int c = 0; c < 3; c++) begin
        if (!chk_valid[c] || c == SNOOP)
          continue;
        foreach (ring[i])
          if (ring[i].addr[15:0] == chk_addr[c] && !ring[i].committed)
            ring[i].cancelled = 1'b1;
        if (port_valid && port_line.addr[15:0] == chk_addr[c])
          port_cancel = 1'b1;
      end

      // Free entries past the cycle after their report
      while (ring.size() > 0 && ring[0].decided && ring[0].report + 1 <= t)
        void'(ring.pop_front());

      // Port register line becomes an entry
      if (port_valid) begin
        port_line.created   = t + 1;
        port_line.cancelled = port_cancel;
        ring.push_back(port_line);
      end

      // Ports for the next cycle
      port_valid = accept;
      if (accept) begin
        port_line = '{addr: p.dl_addr, meta: p.dl_meta, data: p.dl_data, cancelled: 1'b0,
                      committed: 1'b0, decided: 1'b0, accepted: t, created: 0, report: 0,
                      serial: serial};
        serial++;
      end
      chk_valid = p.chk_valid;
      chk_addr  = p.chk_addr;
    endfunction
  endclass

  // WHOLE BLOCK, CLK DOMAIN AND REGISTERS
  class block;
    predictor    pred;
    demote       ring;

    longint      cycle;
    bit          reset_pin  [16];         // pins and reset edges by cycle, modulo 16
    bit          reset_edge [16];
    bit          credit_pin [16];
    bit          in_reset;
    longint      reset_end;
    longint      sweep_until;

    event_t      stage0;
    event_t      stage1;

    answer_t     answers [longint];
    report_t     reports [longint];
    check_t      checks  [longint];

    bit          ready_expected;          // dl_ready of the current cycle, without the BIST hold

    // configuration and write windows
    config_t     cfg;
    config_t     cfg_prev;
    longint      window_begin;
    longint      window_end;
    bit          window_open;
    bit          window_seen;

    // BIST hold
    bit          bist_seen;
    int          bist_phase;          // 0 idle, 1 starting, 2 held, 3 ending
    longint      bist_request;
    longint      bist_held;
    longint      bist_release;
    longint      bist_end;
    longint      bist_deadline;
    bit [7:0]    bist_mask;
    bit          bist_sweep;          // the run is followed by the zero sweep

    snapshot_t   history [HISTORY];
    string       hazards[$];
    string       errors[$];
    int unsigned mismatches;

    function new();
      pred  = new();
      ring  = new();
      cycle = 1;
      in_reset    = 1'b1;
      reset_end   = NEVER;
      sweep_until = 0;
      stage0      = '{valid: 1'b0, kind: 2'd0, addr: '0, pc: '0, cycle0: 0};
      stage1      = stage0;
      cfg         = CONFIG_RESET;
      cfg_prev    = CONFIG_RESET;
      window_open = 1'b0;
      window_seen = 1'b0;
      window_begin = 0;
      window_end   = 0;
      bist_seen    = 1'b0;
      bist_phase   = 0;
      bist_sweep   = 1'b0;
      ready_expected = 1'b0;
      mismatches     = 0;
      for (int i = 0; i < 16; i++) begin
        reset_pin[i]  = 1'b0;
        reset_edge[i] = 1'b1;
        credit_pin[i] = 1'b0;
      end
      for (int i = 0; i < HISTORY; i++)
        history[i] = '0;
    endfunction

    // CLASSIFICATION
    function hold_e hold_class(longint c);
      hold_e result = FREE;
      if (c >= reset_end && c < sweep_until)
        result = MAYBE;
      if (bist_seen && c >= bist_request) begin
        if (c < bist_held + 10)
          result = MAYBE;
        else if (c < bist_release)
          result = HELD;
        else if (c < bist_end + (bist_sweep ? SWEEP_LIMIT + 20 : 20))
          result = MAYBE;
      end
      return result;
    endfunction

    // The sweep after a run ends at most SWEEP_LIMIT cycles after the run, which ends by the
    // time dl_ready returns.
    function bit bist_sweeping(longint c);
      return bist_seen && bist_sweep && c >= bist_release && c < bist_end + SWEEP_LIMIT + 6;
    endfunction

    function void config_pair(longint c, output config_t a, output config_t b);
      if (window_seen && c >= window_begin && (window_open || c <= window_end)) begin
        a = cfg_prev;
        b = cfg;
      end else if (window_seen && c < window_begin) begin
        a = cfg_prev;
        b = cfg_prev;
      end else begin
        a = cfg;
        b = cfg;
      end
    endfunction

    function bit sampling_safe(longint c, bit [3:0] low_bits);
      config_t a, b;
      bit      sampled_a, sampled_b;
      config_pair(c, a, b);
      if (window_open) begin
        a = cfg_prev;
        b = cfg;
      end
      sampled_a = a.train_en && low_bits == a.sample_select;
      sampled_b = b.train_en && low_bits == b.sample_select;
      if (sampled_a != sampled_b)
        return 1'b0;
      if (!sampled_a)
        return 1'b1;
      return !in_reset && hold_class(c) != MAYBE;
    endfunction

    function bit training_idle();
      return pred.queue_depth() == 0;
    endfunction

    // REGISTER VALUES
    function bit [31:0] register_value(int index, ref bit [31:0] care);
      care = 32'hFFFF_FFFF;
      case (index)
        R_ID:        return ID_VALUE;
        R_CONTROL:   return {30'd0, cfg.train_en, cfg.predict_en};
        R_THRESHOLD: return {28'd0, cfg.threshold};
        R_SELECT:    return {28'd0, cfg.sample_select};
        R_STATUS: begin
          bit init_done;
          bit init_known;
          bit active;
          bit active_known;
          bit empty;
          init_known   = !(cycle >= reset_end && cycle < sweep_until) && !bist_sweeping(cycle);
          init_done    = cycle >= sweep_until;
          active_known = !bist_seen || bist_phase == 2 || (bist_phase == 0 && cycle >= bist_end + 20);
          active       = bist_phase == 2;
          empty        = ring.valid_entries() == 0 && !ring.port_valid;
          care = 32'hFFFF_FFFF;
          if (!init_known)
            care[0] = 1'b0;
          if (!active_known)
            care[1] = 1'b0;
          if (ring.valid_entries() == 0 && ring.port_valid)
            care[2] = 1'b0;
          return {17'd0, 7'(ring.valid_entries()), 5'd0, empty, active, init_done};
        end
        R_CREDITS:   return 32'(ring.credits);
        R_LOOKUPS:   return pred.lookups;
        R_DEAD:      return pred.dead;
        R_TRAINED:   return pred.trained;
        R_FORCED:    return pred.forced;
        R_SKIPPED:   return pred.skipped;
        R_SENT:      return ring.sent;
        R_CANCELLED: return ring.cancelled;
        default:     return 32'd0;
      endcase
    endfunction

    function void snapshot();
      snapshot_t s;
      for (int i = 0; i < 16; i++) begin
        bit [31:0] care;
        s.value[i] = register_value(i, care);
        s.care[i]  = care;
      end
      history[int'(cycle % HISTORY)] = s;
    endfunction

    // A read returns the register as it was in some cycle of the window.
    function bit read_matches(bit [15:0] addr, bit [31:0] data, longint first, longint last);
      int index;
      if (addr[15:6] != 0 || addr[5:2] == 4'd6 || addr[5:2] == 4'd7 || addr[5:2] == 4'd15)
        return data == 32'd0;
      index = int'(addr[5:2]);
      if (first < cycle - HISTORY + 2)
        first = cycle - HISTORY + 2;
      if (last > cycle)
        last = cycle;
      for (longint c = first; c <= last; c++) begin
        snapshot_t s = history[int'(c % HISTORY)];
        if (((data ^ s.value[index]) & s.care[index]) == 0)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function config_t apply_write(config_t base, bit [15:0] addr, bit [31:0] data);
      config_t result = base;
      if (addr[15:6] == 0) begin
        case (int'(addr[5:2]))
          R_CONTROL: begin
            result.predict_en = data[0];
            result.train_en   = data[1];
          end
          R_THRESHOLD: result.threshold     = data[3:0];
          R_SELECT:    result.sample_select = data[3:0];
          default: ;
        endcase
      end
      return result;
    endfunction

    bit [15:0]   write_addr;
    bit [31:0]   write_data;

    function void write_begin(bit [15:0] addr, bit [31:0] data);
      write_addr   = addr;
      write_data   = data;
      cfg_prev     = cfg;
      cfg          = apply_write(cfg, addr, data);
      window_begin = cycle;
      window_open  = 1'b1;
      window_seen  = 1'b1;
    endfunction

    function void write_end();
      window_end  = cycle;
      window_open = 1'b0;
    endfunction

    // Register state read back after a transfer whose outcome is not fixed
    function void adopt(bit [15:0] addr, bit [31:0] data);
      cfg         = apply_write(cfg, addr, data);
      cfg_prev    = cfg;
      window_open = 1'b0;
      window_seen = 1'b0;
    endfunction

    // BIST HOLD
    function void bist_requested(bit [7:0] mask);
      bist_seen    = 1'b1;
      bist_phase   = 1;
      bist_mask    = mask;
      bist_request = cycle;
      bist_held    = NEVER;
      bist_release = NEVER;
      bist_end     = NEVER;
      bist_sweep   = 1'b0;
    endfunction

    // The run, if any, may end from now on. ran = 0 when the request was cleared unrun.
    function void bist_may_end(bit ran);
      if (!bist_seen || bist_phase == 0)
        return;
      if (bist_held == NEVER)
        bist_held = cycle;
      // Two cycles of margin keep clear of events that the bench has already placed.
      bist_release  = cycle + 2;
      bist_phase    = 3;
      bist_deadline = cycle + (ran ? 4000 : 40);
      // A run of any predictor or sampler engine is followed by the sweep of all five macros.
      bist_sweep = ran && bist_mask[4:0] != 0;
      if (bist_sweep) begin
        pred.clear_tables();
        pred.clear_sampler();
      end
    endfunction

    function void enter_held();
      bist_phase = 2;
      bist_held  = cycle;
      if (pred.pending.size() > 0)
        hazards.push_back($sformatf("sampler request in flight when the hold began in cycle %0d", cycle));
      pred.queue.delete();
      pred.pending.delete();
    endfunction

    // CHECK OF ONE CYCLE
    function void error(string text);
      mismatches++;
      errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function void check(outputs_t o);
      longint t = cycle;

      // ready and the BIST hold
      if (in_reset) begin
        if (o.dl_ready !== 1'b0)
          error($sformatf("dl_ready %b in reset", o.dl_ready));
      end else begin
        if (bist_phase == 1 && ((o.dl_ready === 1'b0 && ready_expected) || t > bist_request + 40))
          enter_held();
        if (bist_phase == 3 && (o.dl_ready === 1'b1 || t > bist_deadline)) begin
          if (o.dl_ready !== 1'b1 && ready_expected)
            error("dl_ready still held after the BIST should have ended or been cleared");
          bist_end   = t;
          bist_phase = 0;
        end
        case (bist_phase)
          1, 3: begin
            if (o.dl_ready !== 1'b0 && o.dl_ready !== ready_expected)
              error($sformatf("dl_ready %b, expected %b or 0", o.dl_ready, ready_expected));
          end
          2: begin
            if (o.dl_ready !== 1'b0)
              error($sformatf("dl_ready %b while BIST waits or runs", o.dl_ready));
          end
          default: begin
            if (o.dl_ready !== ready_expected)
              error($sformatf("dl_ready %b, expected %b", o.dl_ready, ready_expected));
          end
        endcase
      end

      // prediction answer
      if (answers.exists(t)) begin
        answer_t a = answers[t];
        if (o.ev_pred_valid !== 1'b1)
          error($sformatf("ev_pred_valid %b, expected 1", o.ev_pred_valid));
        else if (!((o.ev_pred_dead === 1'b0 && a.allow0) || (o.ev_pred_dead === 1'b1 && a.allow1)))
          error($sformatf("ev_pred_dead %b, expected %0d", o.ev_pred_dead, a.allow1));
        a.seen_dead = (o.ev_pred_dead === 1'b1) ? a.allow1 : !a.allow0;
        answers[t]  = a;
      end else if (o.ev_pred_valid !== 1'b0)
        error($sformatf("ev_pred_valid %b, expected 0", o.ev_pred_valid));

      // check answers
      begin
        check_t c = '{hit: '0, sent: '0};
        if (checks.exists(t) && !in_reset)
          c = checks[t];
        for (int i = 0; i < 3; i++) begin
          string name = i == FILL ? "fill" : i == SNOOP ? "snoop" : "store";
          if (o.chk_hit[i] !== c.hit[i])
            error($sformatf("chk_%s_hit %b, expected %b", name, o.chk_hit[i], c.hit[i]));
          if (o.chk_sent[i] !== c.sent[i])
            error($sformatf("chk_%s_sent %b, expected %b", name, o.chk_sent[i], c.sent[i]));
        end
      end

      // reports and flits
      if (reports.exists(t) && !in_reset) begin
        report_t r = reports[t];
        if (o.dl_done_valid !== 1'b1 || o.dl_done_sent !== r.sent || o.dl_done_addr !== r.addr)
          error($sformatf("report %b sent %b addr %h, expected line %0d sent %b addr %h",
                          o.dl_done_valid, o.dl_done_sent, o.dl_done_addr, r.serial, r.sent, r.addr));
        if (o.mesh_valid !== r.sent)
          error($sformatf("mesh_valid %b, expected %b with line %0d", o.mesh_valid, r.sent, r.serial));
        else if (r.sent && o.mesh_flit !== r.flit)
          error($sformatf("mesh_flit of line %0d differs in bits %h", r.serial, o.mesh_flit ^ r.flit));
      end else begin
        if (o.dl_done_valid !== 1'b0)
          error($sformatf("dl_done_valid %b, expected 0", o.dl_done_valid));
        if (o.mesh_valid !== 1'b0)
          error($sformatf("mesh_valid %b, expected 0", o.mesh_valid));
      end
    endfunction

    // STEP OF ONE CYCLE
    // p holds the pins of the current cycle, ready the dl_ready that the block showed in it.
    function void step(pins_t p, bit ready);
      longint  t = cycle;
      bit      reset_next;
      bit      accept;
      bit      credit_ready;
      config_t a, b;
      int      count_before;

      reset_pin[t & 15]  = p.rst_n;
      credit_pin[t & 15] = p.mesh_credit;
      // test_mode bypasses the synchronizer, so the pin acts at the next edge
      reset_next         = p.test_mode ? !p.rst_n : !reset_pin[(t - 2) & 15];
      reset_edge[(t + 1) & 15] = reset_next;

      // counts of outputs shown in this cycle
      if (!in_reset) begin
        if (answers.exists(t)) begin
          pred.lookups++;
          if (answers[t].seen_dead)
            pred.dead++;
        end
        if (reports.exists(t)) begin
          if (reports[t].sent)
            ring.sent++;
          else
            ring.cancelled++;
        end
      end
      answers.delete(t);
      reports.delete(t);
      checks.delete(t);
      snapshot();

      if (reset_next) begin
        reset_all();
        cycle = t + 1;
        ready_expected = 1'b0;
        return;
      end

      if (in_reset) begin
        in_reset    = 1'b0;
        reset_end   = t + 1;
        sweep_until = t + 1 + SWEEP_LIMIT + 6;
      end

      // read slot, then sampler
      begin
        answer_t answer;
        config_pair(stage1.cycle0, a, b);
        if (pred.slot(t, stage1, hold_class(stage1.cycle0), a, b, answer, hazards))
          answers[stage1.cycle0 + 4] = answer;
        config_pair(stage0.cycle0, a, b);
        pred.sample(t, stage0, hold_class(stage0.cycle0), a, b, hazards);
      end
      stage1 = stage0;
      stage0 = '{valid: p.ev_valid, kind: p.ev_type, addr: p.ev_addr, pc: p.ev_pc, cycle0: t + 1};

      // demote buffer
      accept       = p.dl_valid && ready;
      count_before = ring.valid_entries() + int'(ring.port_valid) + int'(accept);
      credit_ready = credit_pin[(t - 3) & 15] && !reset_edge[(t - 2) & 15]
                     && !reset_edge[(t - 1) & 15] && !reset_edge[t & 15];
      ring.cycle(t, credit_ready, p, accept, reports, checks);
      ready_expected = count_before + 1 <= DEPTH;
      cycle = t + 1;
    endfunction

    function void reset_all();
      in_reset = 1'b1;
      pred.clear_tables();
      pred.clear_sampler();
      pred.drop_all();
      pred.clear_counts();
      ring.clear();
      ring.sent      = 0;
      ring.cancelled = 0;
      answers.delete();
      reports.delete();
      checks.delete();
      stage0.valid = 1'b0;
      stage1.valid = 1'b0;
      reset_end    = NEVER;
      bist_seen    = 1'b0;
      bist_phase   = 0;
      bist_sweep   = 1'b0;
      // A write in flight is done after the reset, on the reset registers.
      if (window_open) begin
        cfg_prev = CONFIG_RESET;
        cfg      = apply_write(CONFIG_RESET, write_addr, write_data);
      end else begin
        cfg      = CONFIG_RESET;
        cfg_prev = CONFIG_RESET;
        window_seen = 1'b0;
      end
    endfunction
  endclass

  // TAP DAISY CHAIN
  // Every TAP sees the same TMS, so one state serves the chain.
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_state_e;

  function automatic tap_state_e tap_next(tap_state_e s, bit tms);
    case (s)
      TLR:      return tms ? TLR    : RTI;
      RTI:      return tms ? SEL_DR : RTI;
      SEL_DR:   return tms ? SEL_IR : CAP_DR;
      CAP_DR:   return tms ? EX1_DR : SH_DR;
      SH_DR:    return tms ? EX1_DR : SH_DR;
      EX1_DR:   return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EX2_DR : PAUSE_DR;
      EX2_DR:   return tms ? UPD_DR : SH_DR;
      UPD_DR:   return tms ? SEL_DR : RTI;
      SEL_IR:   return tms ? TLR    : CAP_IR;
      CAP_IR:   return tms ? EX1_IR : SH_IR;
      SH_IR:    return tms ? EX1_IR : SH_IR;
      EX1_IR:   return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EX2_IR : PAUSE_IR;
      EX2_IR:   return tms ? UPD_IR : SH_IR;
      default:  return tms ? SEL_DR : RTI;
    endcase
  endfunction

  localparam bit [3:0] I_IDCODE      = 4'b0001;
  localparam bit [3:0] I_BIST_CTRL   = 4'b1000;
  localparam bit [3:0] I_BIST_STATUS = 4'b1001;
  localparam bit [3:0] I_BYPASS      = 4'b1111;

  // BIST_STATUS fields of the engines in a mask
  function automatic bit [72:0] engine_fields(bit [7:0] engines);
    bit [72:0] fields = '0;
    for (int k = 0; k < 8; k++)
      if (engines[k]) begin
        fields[1 + k] = 1'b1;
        fields[9 + k] = 1'b1;
        fields[17 + 7 * k +: 7] = 7'h7F;
      end
    return fields;
  endfunction

  // Engines 3 to 7 test 64-word macros, so bit 6 of their FAIL_ADDR is always 0.
  function automatic bit [72:0] narrow_address_bits();
    bit [72:0] bits = '0;
    for (int k = 3; k < 8; k++)
      bits[17 + 7 * k + 6] = 1'b1;
    return bits;
  endfunction

  // The capture of BIST_STATUS is known only where status_care is set, and an unknown bit
  // stays unknown through the bypass registers behind it.
  class tap_chain;
    int          taps;
    int          dut;
    tap_state_e  state;
    bit   [3:0]  ir_shift [];
    bit   [3:0]  dut_ir;
    bit          bypass   [];
    bit          bypass_known [];
    bit   [72:0] dut_dr;
    bit   [72:0] dut_known;
    int          dut_length;
    bit          tdo_q    [];
    bit          tdo_q_known [];
    bit          into     [];             // TDI of each TAP at a rising edge
    bit          into_known [];
    bit   [7:0]  mask;
    bit   [72:0] status_expected;
    bit   [72:0] status_care;
    bit          arc_seen [16][2];
    bit          request_seen;
    bit   [7:0]  request_mask;

    function new(int count, int position);
      taps         = count;
      dut          = position;
      ir_shift     = new[count];
      bypass       = new[count];
      bypass_known = new[count];
      tdo_q        = new[count];
      tdo_q_known  = new[count];
      into         = new[count];
      into_known   = new[count];
      status_expected = '0;
      status_care     = '0;
      trst();
      foreach (arc_seen[s, t])
        arc_seen[s][t] = 1'b0;
    endfunction

    function void trst();
      state = TLR;
      dut_ir = I_IDCODE;
      mask  = 8'd0;
      request_seen = 1'b0;
      for (int i = 0; i < taps; i++) begin
        ir_shift[i]     = 4'b0101;
        bypass[i]       = 1'b0;
        bypass_known[i] = 1'b1;
        tdo_q[i]        = 1'b0;
        tdo_q_known[i]  = 1'b1;
      end
      dut_dr     = '0;
      dut_known  = '1;
      dut_length = 32;
    endfunction

    function int length_of(bit [3:0] instruction);
      case (instruction)
        I_IDCODE:      return 32;
        I_BIST_CTRL:   return 9;
        I_BIST_STATUS: return 73;
        default:       return 1;
      endcase
    endfunction

    function bit tdo();
      return tdo_q[taps - 1];
    endfunction

    function bit tdo_known();
      return tdo_q_known[taps - 1];
    endfunction

    function void rise(bit tms, bit tdi);
      for (int i = 0; i < taps; i++) begin
        into[i]       = (i == 0) ? tdi : tdo_q[i - 1];
        into_known[i] = (i == 0) ? 1'b1 : tdo_q_known[i - 1];
      end
      for (int i = 0; i < taps; i++) begin
        case (state)
          CAP_IR: ir_shift[i] = 4'b0101;
          SH_IR:  ir_shift[i] = {into[i], ir_shift[i][3:1]};
          CAP_DR: begin
            if (i == dut) begin
              dut_length = length_of(dut_ir);
              dut_known  = '1;
              case (dut_ir)
                I_IDCODE:      dut_dr = 73'(IDCODE);
                I_BIST_CTRL:   dut_dr = {64'd0, 1'b0, mask};
                I_BIST_STATUS: begin
                  dut_dr    = status_expected & ~narrow_address_bits();
                  dut_known = status_care | narrow_address_bits();
                end
                default:       dut_dr = '0;
              endcase
            end else begin
              bypass[i]       = 1'b0;
              bypass_known[i] = 1'b1;
            end
          end
          SH_DR: begin
            if (i == dut) begin
              dut_dr    = dut_dr >> 1;
              dut_known = dut_known >> 1;
              dut_dr[dut_length - 1]    = into[i];
              dut_known[dut_length - 1] = into_known[i];
            end else begin
              bypass[i]       = into[i];
              bypass_known[i] = into_known[i];
            end
          end
          default: ;
        endcase
      end
      arc_seen[int'(state)][tms] = 1'b1;
      state = tap_next(state, tms);
    endfunction

    function void fall();
      if (state == TLR)
        dut_ir = I_IDCODE;
      if (state == UPD_IR)
        dut_ir = ir_shift[dut];
      if (state == UPD_DR && dut_ir == I_BIST_CTRL) begin
        mask = dut_dr[7:0];
        if (dut_dr[8] && dut_dr[7:0] != 0) begin
          request_seen = 1'b1;
          request_mask = dut_dr[7:0];
        end
      end
      for (int i = 0; i < taps; i++) begin
        tdo_q_known[i] = 1'b1;
        if (state == SH_IR)
          tdo_q[i] = ir_shift[i][0];
        else if (state == SH_DR && i == dut) begin
          tdo_q[i]       = dut_dr[0];
          tdo_q_known[i] = dut_known[0];
        end else if (state == SH_DR) begin
          tdo_q[i]       = bypass[i];
          tdo_q_known[i] = bypass_known[i];
        end else
          tdo_q[i] = 1'b0;
      end
    endfunction

    function int arcs_covered();
      int n = 0;
      foreach (arc_seen[s, t])
        n += int'(arc_seen[s][t]);
      return n;
    endfunction
  endclass

endpackage
