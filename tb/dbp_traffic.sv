`timescale 1ns/1ps

package dbp_traffic;

  import dbp_model::*;

  // STIMULUS OF THE CLK DOMAIN
  // A test fills stim at the rising edge of a cycle and the bench drives it at the falling edge.
  class traffic;
    block       model;
    rng         random;
    pins_t      stim;
    outputs_t   seen;

    bit         write_coming;
    bit [3:0]   write_coming_select;
    bit         sampling_blocked;

    int         line_percent;
    int         check_percent;
    int         event_percent;
    int         match_percent;          // checks aimed at recent lines
    bit [15:0]  recent_tags[$];
    bit [15:0]  line_tags[$];           // last lines offered, for idle check addresses
    bit [14:0]  tag_pool[$];
    bit [47:0]  pc_pool[$];

    function new(block model_handle, rng random_handle);
      model            = model_handle;
      random           = random_handle;
      stim             = '0;
      seen             = '0;
      write_coming     = 1'b0;
      write_coming_select = 4'd0;
      sampling_blocked = 1'b0;
      line_percent     = 40;
      check_percent    = 30;
      event_percent    = 85;
      match_percent    = 60;
      fill_pools(8, 8);
    endfunction

    // Once a cycle is driven, pulses end and idle payloads carry noise. Idle check addresses
    // often name staged lines, which a check without its valid must leave alone.
    function void consumed(bit accepted);
      stim.ev_valid    = 1'b0;
      stim.ev_type     = 2'(random.next());
      stim.ev_addr     = 46'(random.next());
      stim.ev_pc       = 48'(random.next());
      stim.chk_valid   = '0;
      stim.chk_addr    = 48'(random.next());
      for (int port = 0; port < 3; port++)
        if (line_tags.size() > 0 && random.chance(50))
          stim.chk_addr[port] = line_tags[random.below(line_tags.size())];
      stim.mesh_credit = 1'b0;
      if (accepted)
        stim.dl_valid = 1'b0;
      if (!stim.dl_valid) begin
        stim.dl_data = random.line_data();
        stim.dl_addr = 46'(random.next());
        stim.dl_meta = 18'(random.next());
      end
    endfunction

    // PINS
    function void put_event(bit [1:0] kind, bit [45:0] addr, bit [47:0] pc);
      stim.ev_valid = 1'b1;
      stim.ev_type  = kind;
      stim.ev_addr  = addr;
      stim.ev_pc    = pc;
    endfunction

    function void put_check(int port, bit [15:0] addr);
      stim.chk_valid[port] = 1'b1;
      stim.chk_addr[port]  = addr;
    endfunction

    function void put_line(bit [45:0] addr, bit [511:0] data, bit [17:0] meta);
      stim.dl_valid = 1'b1;
      stim.dl_addr  = addr;
      stim.dl_data  = data;
      stim.dl_meta  = meta;
      line_tags.push_back(addr[15:0]);
      if (line_tags.size() > DEPTH)
        void'(line_tags.pop_front());
    endfunction

    // Each statement draws once, so that every simulator sees the same stream.
    function void put_random_line(bit [15:0] tag);
      bit [45:0]  addr;
      bit [511:0] data;
      bit [17:0]  meta;
      addr = {30'(random.next()), tag};
      data = random.line_data();
      meta = 18'(random.next());
      put_line(addr, data, meta);
    endfunction

    function void sampled_event(int set, bit [14:0] tag, bit [11:0] sig);
      bit [45:0] addr;
      bit [47:0] pc;
      addr = sampled_addr(set, tag);
      pc   = pc_with(sig);
      put_event(2'd0, addr, pc);
    endfunction

    // a lookup or fill that is never sampled
    function void unsampled_event(bit [1:0] kind, bit [11:0] sig);
      bit [45:0] addr;
      bit [47:0] pc;
      addr = unsampled_addr();
      pc   = pc_with(sig);
      put_event(kind, addr, pc);
    endfunction

    function void random_fill();
      bit [45:0] addr;
      bit [47:0] pc;
      addr = 46'(random.next());
      pc   = 48'(random.next());
      put_event(2'd1, addr, pc);
    endfunction

    // A lookup that the model could not place is sent as a fill.
    function void put_safe_event(bit [1:0] kind, bit [45:0] addr, bit [47:0] pc);
      if (kind == 2'd0) begin
        bit blocked = !model.sampling_safe(model.cycle + 1, addr[3:0]);
        if (sampling_blocked && addr[3:0] == model.cfg.sample_select)
          blocked = 1'b1;
        if (write_coming && (addr[3:0] == write_coming_select || addr[3:0] == model.cfg.sample_select))
          blocked = 1'b1;
        if (blocked)
          kind = 2'd1;
      end
      put_event(kind, addr, pc);
    endfunction

    // ADDRESSES AND SIGNATURES
    function bit [47:0] pc_with(bit [11:0] sig);
      bit [47:0] pc = 48'(random.next());
      pc[11:0] = sig ^ pc[23:12] ^ pc[35:24] ^ pc[47:36];
      return pc;
    endfunction

    function bit [45:0] unsampled_addr();
      bit [45:0] addr = 46'(random.next());
      addr[3:0] = model.cfg.sample_select ^ 4'h8;
      return addr;
    endfunction

    function bit [45:0] sampled_addr(int set, bit [14:0] tag);
      bit [45:0] addr = 46'(random.next());
      addr[24:10] = tag;
      addr[9:4]   = 6'(set);
      addr[3:0]   = model.cfg.sample_select;
      return addr;
    endfunction

    // An event on the given line that is never sampled. A lookup takes the low bits of
    // another SAMPLE_SELECT and a fill takes random ones.
    function bit [45:0] line_addr(bit [20:0] line, bit [1:0] kind);
      bit [45:0] addr = 46'(random.next());
      addr[24:4] = line;
      if (kind == 2'd0)
        addr[3:0] = model.cfg.sample_select ^ 4'h8;
      return addr;
    endfunction

    function void line_event(bit [1:0] kind, bit [11:0] sig, bit [20:0] line);
      bit [45:0] addr;
      bit [47:0] pc;
      addr = line_addr(line, kind);
      pc   = pc_with(sig);
      put_event(kind, addr, pc);
    endfunction

    // Distinct signatures, which share no counter of table 0. The other tables also take the
    // address, so lines of these signatures seldom share a counter there.
    function void pick_signatures(int count, ref bit [11:0] sigs[$]);
      sigs.delete();
      while (sigs.size() < count) begin
        bit [11:0] candidate = 12'(random.next());
        bit        clear = 1'b1;
        foreach (sigs[i])
          if (candidate == sigs[i])
            clear = 1'b0;
        if (clear)
          sigs.push_back(candidate);
      end
    endfunction

    // RANDOM TRAFFIC
    function void fill_pools(int tags, int pcs);
      tag_pool.delete();
      pc_pool.delete();
      for (int i = 0; i < tags; i++)
        tag_pool.push_back(15'(random.next()));
      for (int i = 0; i < pcs; i++)
        pc_pool.push_back(48'(random.next()));
    endfunction

    function bit [15:0] check_address();
      if (recent_tags.size() > 0 && random.chance(match_percent))
        return recent_tags[random.below(recent_tags.size())];
      return 16'(random.next());
    endfunction

    function void random_event();
      int        roll = random.below(100);
      bit [1:0]  kind = roll < 55 ? 2'd0 : roll < 80 ? 2'd1 : roll < 95 ? 2'd2 : 2'd3;
      bit [45:0] addr = 46'(random.next());
      bit [47:0] pc = 48'(random.next());
      if (random.chance(35)) begin
        int set = random.below(3);
        addr = sampled_addr(set, tag_pool[random.below(tag_pool.size())]);
        pc   = pc_pool[random.below(pc_pool.size())];
      end else if (random.chance(50))
        pc = pc_pool[random.below(pc_pool.size())];
      put_safe_event(kind, addr, pc);
    endfunction

    function void random_line();
      if (!stim.dl_valid && random.chance(line_percent)) begin
        bit [15:0] tag = random.chance(20) && recent_tags.size() > 0
                         ? recent_tags[random.below(recent_tags.size())] : 16'(random.next());
        put_random_line(tag);
        recent_tags.push_back(tag);
        if (recent_tags.size() > 80)
          void'(recent_tags.pop_front());
      end else if (stim.dl_valid && seen.dl_ready === 1'b0 && random.chance(10))
        stim.dl_valid = 1'b0;
    endfunction

    function void random_cycle();
      if (random.chance(event_percent))
        random_event();
      random_line();
      for (int port = 0; port < 3; port++)
        if (random.chance(check_percent))
          put_check(port, check_address());
    endfunction

    // A cycle of the sustained workload has a lookup or fill, a line every other cycle, snoops
    // that may match staged lines, and fills and stores that never do.
    bit [15:0]  staged[$];

    function void workload_cycle(longint index);
      bit [45:0] addr = 46'(random.next());
      bit [1:0]  kind = random.chance(70) ? 2'd0 : 2'd1;
      if (random.chance(20)) begin
        int set = random.below(8);
        addr = sampled_addr(set, tag_pool[random.below(tag_pool.size())]);
      end
      put_safe_event(kind, addr, random.chance(50) ? pc_pool[random.below(pc_pool.size())]
                                                   : 48'(random.next()));
      if (index % 2 == 0) begin
        bit [15:0] tag = 16'(random.next());
        put_random_line(tag);
        staged.push_back(tag);
        if (staged.size() > 96)
          void'(staged.pop_front());
      end
      if (random.chance(50))
        put_check(SNOOP, random.chance(70) ? staged[random.below(staged.size())] : 16'(random.next()));
      for (int port = 0; port < 3; port += 2) begin
        if (random.chance(40)) begin
          bit [15:0] addr16;
          bit        clash;
          do begin
            addr16 = 16'(random.next());
            clash = 1'b0;
            foreach (staged[j])
              if (staged[j] == addr16)
                clash = 1'b1;
          end while (clash);
          put_check(port, addr16);
        end
      end
    endfunction
  endclass

endpackage
