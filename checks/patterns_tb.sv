`timescale 1ns/1ps

module patterns_tb;

  `include "patterns_cells.svh"

  // RUN STATE
  string mode = "";
  int    pattern_now = -1;
  bit    serial;
  bit    randomize_free;
  int    random_seed;
  int    per_class = -1;              // patterns of each class run serially, -1 for all
  int    pattern_limit = -1;
  int    mismatch_limit = -1;
  int    shown = 20;                  // mismatches printed in full
  bit    stopped = 0;                 // the rest of the file is not needed
  int    mismatches = 0;
  int    strobes = 0;
  int    patterns_run = 0;
  int    failed_patterns = 0;
  int    last_failed = -1;
  string first_mismatch = "";
  int    planted_fault = -1;          // fault of a planted netlist switched on, -1 for none
  int    fault_list [$];              // faults run one after another in this process
  bit    fault_done = 0;              // the fault at hand has its verdict

  // STIL READER
  int    stil_fd;
  string stil_path;
  string text = "";
  int    column = 0;
  int    line_number = 0;
  bit    at_end = 0;
  byte   token_kind;                  // w word, s string, e quoted expression, a annotation, p symbol, 0 end
  string token_text;
  bit    token_pushed = 0;

  task automatic finish_fail(string reason);
    $display("PATTERNS FAIL: %s, %0d mismatches, %s", mode == "" ? "no mode" : mode, mismatches, reason);
    $fatal(1, "pattern simulation failed");
  endtask

  task automatic stil_error(string reason);
    finish_fail($sformatf("%s line %0d: %s", stil_path, line_number, reason));
  endtask

  function automatic bit next_line();
    if (at_end)
      return 0;
    text = "";
    if ($fgets(text, stil_fd) == 0) begin
      at_end = 1;
      text = "";
      column = 0;
      return 0;
    end
    line_number++;
    column = 0;
    return 1;
  endfunction

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == 8'h0d || c == 8'h0c;
  endfunction

  function automatic bit is_symbol(byte c);
    return c == "{" || c == "}" || c == ";" || c == "=" || c == "!" || c == "+" || c == "/"
        || c == "(" || c == ")" || c == ",";
  endfunction

  task automatic unread_token();
    token_pushed = 1;
  endtask

  task automatic next_token();
    byte c;
    int  start;
    if (token_pushed) begin
      token_pushed = 0;
      return;
    end
    forever begin
      if (column >= text.len()) begin
        if (!next_line()) begin
          token_kind = 0;
          token_text = "end of file";
          return;
        end
        continue;
      end
      c = text.getc(column);
      if (is_space(c)) begin
        column++;
        continue;
      end
      if (c == "/" && column + 1 < text.len() && text.getc(column + 1) == "/") begin
        column = text.len();
        continue;
      end
      if (c == "/" && column + 1 < text.len() && text.getc(column + 1) == "*") begin
        column += 2;
        forever begin
          if (column + 1 < text.len() && text.getc(column) == "*" && text.getc(column + 1) == "/") begin
            column += 2;
            break;
          end
          column++;
          if (column >= text.len() && !next_line())
            stil_error("comment not closed");
        end
        continue;
      end
      break;
    end

    start = column;
    if (c == "\"" || c == "'") begin
      token_kind = c == "\"" ? "s" : "e";
      column++;
      while (column < text.len() && text.getc(column) != c)
        column++;
      if (column >= text.len())
        stil_error("quote not closed on its line");
      token_text = column > start + 1 ? text.substr(start + 1, column - 1) : "";
      column++;
    end
    else if (c == "{" && column + 1 < text.len() && text.getc(column + 1) == "*") begin
      token_kind = "a";
      token_text = "";
      column += 2;
      forever begin
        if (column + 1 < text.len() && text.getc(column) == "*" && text.getc(column + 1) == "}") begin
          column += 2;
          break;
        end
        if (column >= text.len()) begin
          token_text = {token_text, " "};
          if (!next_line())
            stil_error("annotation not closed");
          continue;
        end
        token_text = {token_text, string'(text.getc(column))};
        column++;
      end
    end
    else if (is_symbol(c)) begin
      token_kind = "p";
      token_text = string'(c);
      column++;
    end
    else begin
      token_kind = "w";
      while (column < text.len() && !is_space(text.getc(column)) && !is_symbol(text.getc(column))
             && text.getc(column) != "\"" && text.getc(column) != "'")
        column++;
      token_text = text.substr(start, column - 1);
    end
  endtask

  task automatic expect_symbol(string symbol);
    next_token();
    if (token_kind != "p" || token_text != symbol)
      stil_error($sformatf("expected '%s', found '%s'", symbol, token_text));
  endtask

  task automatic take_string(output string value);
    next_token();
    if (token_kind != "s")
      stil_error($sformatf("expected a quoted name, found '%s'", token_text));
    value = token_text;
  endtask

  task automatic skip_block();
    int depth;
    expect_symbol("{");
    depth = 1;
    while (depth > 0) begin
      next_token();
      if (token_kind == 0)
        stil_error("block not closed");
      if (token_kind == "p" && token_text == "{")
        depth++;
      if (token_kind == "p" && token_text == "}")
        depth--;
    end
  endtask

  // Vector data run to the semicolon, with the repeat form \rN expanded.
  task automatic take_data(output string data);
    int    start;
    string raw;
    bit    plain;
    raw = "";
    forever begin
      while (column < text.len() && is_space(text.getc(column)))
        column++;
      if (column < text.len())
        break;
      if (!next_line())
        stil_error("vector data not closed by ';'");
    end
    start = column;
    plain = 1;
    while (column < text.len() && text.getc(column) != ";") begin
      if (is_space(text.getc(column)) || text.getc(column) == "\\")
        plain = 0;
      column++;
    end
    if (column >= text.len())
      stil_error("vector data not closed by ';' on its line");
    raw = column > start ? text.substr(start, column - 1) : "";
    column++;
    if (plain) begin
      data = raw;
      return;
    end
    data = "";
    for (int i = 0; i < raw.len(); ) begin
      if (is_space(raw.getc(i))) begin
        i++;
      end
      else if (raw.getc(i) == "\\") begin
        int    count;
        string run;
        if (i + 1 >= raw.len() || raw.getc(i + 1) != "r")
          stil_error("vector data: only the repeat form \\rN is read");
        i += 2;
        count = 0;
        while (i < raw.len() && raw.getc(i) >= "0" && raw.getc(i) <= "9") begin
          count = count * 10 + (raw.getc(i) - "0");
          i++;
        end
        while (i < raw.len() && is_space(raw.getc(i)))
          i++;
        run = "";
        while (i < raw.len() && !is_space(raw.getc(i)) && raw.getc(i) != "\\") begin
          run = {run, string'(raw.getc(i))};
          i++;
        end
        if (count == 0 || run == "")
          stil_error("vector data: repeat without a count or characters");
        repeat (count)
          data = {data, run};
      end
      else begin
        data = {data, string'(raw.getc(i))};
        i++;
      end
    end
  endtask

  function automatic int time_ps(string value);
    int  split;
    real number;
    string unit;
    split = 0;
    while (split < value.len() && ((value.getc(split) >= "0" && value.getc(split) <= "9")
                                   || value.getc(split) == "." || value.getc(split) == " "))
      split++;
    if (split == 0)
      return -1;
    number = value.substr(0, split - 1).atoreal();
    unit = split < value.len() ? value.substr(split, value.len() - 1) : "";
    if (unit == "ns")
      return int'(number * 1000.0);
    if (unit == "ps")
      return int'(number);
    if (unit == "" && number == 0.0)
      return 0;
    return -1;
  endfunction

  // SIGNALS AND GROUPS
  string signal_name [$];
  bit    signal_output [$];
  int    signal_port [$];
  int    signal_bit [$];
  int    signal_chain_out [$];
  int    signal_chain_in [$];
  bit    signal_free [$];
  int    signals;
  int    port_of_input [string];
  int    port_of_output [string];
  int    width_of_input [int];
  int    width_of_output [int];
  bit    input_seen [string];
  bit    output_seen [string];

  int    reference_of [string];
  int    reference_first [$];
  int    reference_count [$];
  int    member_signal [$];

  task automatic add_signal(string name, bit is_output);
    string base;
    int    index;
    int    port;
    int    width;
    int    split;
    split = -1;
    for (int i = 0; i < name.len(); i++)
      if (name.getc(i) == "[")
        split = i;
    base = split < 0 ? name : name.substr(0, split - 1);
    index = split < 0 ? 0 : name.substr(split + 1, name.len() - 2).atoi();
    if (is_output ? !port_of_output.exists(base) : !port_of_input.exists(base))
      stil_error($sformatf("signal %s is no %s of ragwort_dbp", name, is_output ? "output" : "input"));
    port = is_output ? port_of_output[base] : port_of_input[base];
    width = is_output ? width_of_output[port] : width_of_input[port];
    if ((split < 0) != (width == 1) || index < 0 || index >= width || (split >= 0 && name.getc(name.len() - 1) != "]"))
      stil_error($sformatf("signal %s does not fit the port %s", name, base));
    if (reference_of.exists(name))
      stil_error($sformatf("signal %s is declared twice", name));
    if (is_output)
      output_seen[name] = 1;
    else
      input_seen[name] = 1;
    signal_name.push_back(name);
    signal_output.push_back(is_output);
    signal_port.push_back(port);
    signal_bit.push_back(index);
    signal_chain_out.push_back(-1);
    signal_chain_in.push_back(-1);
    signal_free.push_back(0);
    reference_of[name] = reference_first.size();
    reference_first.push_back(member_signal.size());
    reference_count.push_back(1);
    member_signal.push_back(signal_name.size() - 1);
  endtask

  task automatic read_signals();
    string name;
    string direction;
    expect_symbol("{");
    forever begin
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      unread_token();
      take_string(name);
      next_token();
      direction = token_text;
      if (token_kind != "w" || (direction != "In" && direction != "Out"))
        stil_error($sformatf("signal %s: direction %s is not In or Out", name, direction));
      add_signal(name, direction == "Out");
      next_token();
      if (token_kind == "p" && token_text == "{") begin
        unread_token();
        skip_block();
        next_token();
        if (!(token_kind == "p" && token_text == ";"))
          unread_token();
      end
      else if (!(token_kind == "p" && token_text == ";"))
        stil_error($sformatf("signal %s: expected ';' or a block", name));
    end
    signals = signal_name.size();

    // Every port bit of the netlist must be a signal.
    for (int port = 0; port < INPUTS; port++) begin
      string base;
      int    width;
      input_port(port, base, width);
      for (int index = 0; index < width; index++)
        if (!input_seen.exists(width == 1 ? base : $sformatf("%s[%0d]", base, index)))
          stil_error($sformatf("input %s bit %0d is not in Signals", base, index));
    end
    for (int port = 0; port < OUTPUTS; port++) begin
      string base;
      int    width;
      output_port(port, base, width);
      for (int index = 0; index < width; index++)
        if (!output_seen.exists(width == 1 ? base : $sformatf("%s[%0d]", base, index)))
          stil_error($sformatf("output %s bit %0d is not in Signals", base, index));
    end
  endtask

  task automatic read_groups();
    string name;
    string expression;
    expect_symbol("{");
    forever begin
      int first;
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      unread_token();
      take_string(name);
      if (reference_of.exists(name))
        stil_error($sformatf("group %s reuses a name", name));
      expect_symbol("=");
      next_token();
      if (token_kind != "e")
        stil_error($sformatf("group %s: expected a quoted expression", name));
      expression = token_text;
      first = member_signal.size();
      for (int i = 0; i < expression.len(); ) begin
        byte c;
        c = expression.getc(i);
        if (is_space(c) || c == "+") begin
          i++;
        end
        else if (c == "\"") begin
          int    stop;
          string member;
          stop = i + 1;
          while (stop < expression.len() && expression.getc(stop) != "\"")
            stop++;
          if (stop >= expression.len() || stop == i + 1)
            stil_error($sformatf("group %s: name not closed", name));
          member = expression.substr(i + 1, stop - 1);
          if (!reference_of.exists(member))
            stil_error($sformatf("group %s names %s, which is not declared", name, member));
          for (int k = 0; k < reference_count[reference_of[member]]; k++)
            member_signal.push_back(member_signal[reference_first[reference_of[member]] + k]);
          i = stop + 1;
        end
        else
          stil_error($sformatf("group %s: only quoted names joined by '+' are read", name));
      end
      reference_of[name] = reference_first.size();
      reference_first.push_back(first);
      reference_count.push_back(member_signal.size() - first);
      next_token();
      if (token_kind == "p" && token_text == "{") begin
        unread_token();
        skip_block();
      end
      else if (!(token_kind == "p" && token_text == ";"))
        stil_error($sformatf("group %s: expected ';'", name));
    end
  endtask

  // SCAN CHAINS
  int    chains = 0;
  int    chain_in [CELL_CHAINS];              // signal of scan_in
  int    chain_out [CELL_CHAINS];             // signal of scan_out
  bit    inverts_in [CELL_CHAINS][CELL_LONGEST];
  bit    inverts_out [CELL_CHAINS][CELL_LONGEST];

  task automatic read_scan_structures();
    string name;
    expect_symbol("{");
    forever begin
      int length;
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      if (token_kind != "w" || token_text != "ScanChain")
        stil_error($sformatf("expected ScanChain, found '%s'", token_text));
      take_string(name);
      if (chains >= CELL_CHAINS)
        stil_error($sformatf("chain %s is beyond the %0d chains of the cell include", name, CELL_CHAINS));
      chain_in[chains] = -1;
      chain_out[chains] = -1;
      length = -1;
      expect_symbol("{");
      forever begin
        string keyword;
        next_token();
        if (token_kind == "p" && token_text == "}")
          break;
        keyword = token_text;
        if (keyword == "ScanLength") begin
          next_token();
          length = token_text.atoi();
          expect_symbol(";");
        end
        else if (keyword == "ScanIn" || keyword == "ScanOut") begin
          string port;
          take_string(port);
          if (!reference_of.exists(port) || reference_count[reference_of[port]] != 1
              || signal_output[member_signal[reference_first[reference_of[port]]]] != (keyword == "ScanOut"))
            stil_error($sformatf("chain %s: %s %s is not a signal of that direction", name, keyword, port));
          if (keyword == "ScanIn")
            chain_in[chains] = member_signal[reference_first[reference_of[port]]];
          else
            chain_out[chains] = member_signal[reference_first[reference_of[port]]];
          expect_symbol(";");
        end
        else if (keyword == "ScanMasterClock" || keyword == "ScanSlaveClock") begin
          do
            next_token();
          while (token_kind != 0 && !(token_kind == "p" && token_text == ";"));
        end
        else if (keyword == "ScanCells") begin
          bit link [$];
          bit pending;
          int cells;
          pending = 0;
          cells = 0;
          forever begin
            next_token();
            if (token_kind == "p" && token_text == ";")
              break;
            if (token_kind == "p" && token_text == "!") begin
              pending = !pending;
              continue;
            end
            if (token_kind != "s")
              stil_error($sformatf("chain %s: ScanCells holds '%s'", name, token_text));
            if (cells >= cell_length[chains] || cell_name[chains][cells] != token_text)
              stil_error($sformatf("chain %s position %0d: the cell include has %s, the STIL %s; write the include from this STIL",
                                   name, cells, cells < cell_length[chains] ? cell_name[chains][cells] : "no cell", token_text));
            link.push_back(pending);
            pending = 0;
            cells++;
          end
          if (cells != cell_length[chains])
            stil_error($sformatf("chain %s has %0d cells, the cell include %0d", name, cells, cell_length[chains]));
          inverts_in[chains][0] = link[0];
          for (int position = 1; position < cells; position++)
            inverts_in[chains][position] = inverts_in[chains][position - 1] ^ link[position];
          inverts_out[chains][cells - 1] = pending;
          for (int position = cells - 2; position >= 0; position--)
            inverts_out[chains][position] = inverts_out[chains][position + 1] ^ link[position + 1];
        end
        else
          stil_error($sformatf("chain %s: %s is not read", name, keyword));
      end
      if (length != cell_length[chains])
        stil_error($sformatf("chain %s: ScanLength %0d for %0d cells", name, length, cell_length[chains]));
      if (chain_in[chains] < 0 || chain_out[chains] < 0)
        stil_error($sformatf("chain %s lacks ScanIn or ScanOut", name));
      signal_chain_out[chain_out[chains]] = chains;
      signal_chain_in[chain_in[chains]] = chains;
      chains++;
    end
    if (chains != CELL_CHAINS)
      stil_error($sformatf("ScanStructures holds %0d chains, the cell include %0d", chains, CELL_CHAINS));
  endtask

  // WAVEFORM TABLES
  string table_name [$];
  int    table_period [$];
  int    table_of [string];
  int    wave_first [$];
  int    wave_count [$];
  bit    wave_dynamic [$];
  bit    wave_pulse [$];
  int    event_time [$];
  byte   event_kind [$];
  int    wave_of [int];

  function automatic int wave_key(int wave_table, int signal, byte c);
    return (wave_table * signals + signal) * 128 + (c & 8'h7f);
  endfunction

  function automatic bit known_event(byte kind);
    return kind == "D" || kind == "U" || kind == "N" || kind == "Z" || kind == "P"
        || kind == "L" || kind == "H" || kind == "X" || kind == "T";
  endfunction

  task automatic read_waveforms(int wave_table);
    string reference;
    expect_symbol("{");
    forever begin
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      unread_token();
      take_string(reference);
      if (!reference_of.exists(reference))
        stil_error($sformatf("waveform of %s, which is not declared", reference));
      expect_symbol("{");
      forever begin
        string characters;
        int    times [$];
        string kinds [$];
        next_token();
        if (token_kind == "p" && token_text == "}")
          break;
        if (token_kind != "w")
          stil_error($sformatf("expected waveform characters, found '%s'", token_text));
        characters = token_text;
        expect_symbol("{");
        forever begin
          string alternatives;
          next_token();
          if (token_kind == "p" && token_text == "}")
            break;
          if (token_kind != "e")
            stil_error($sformatf("expected an event time, found '%s'", token_text));
          times.push_back(time_ps(token_text));
          if (times[$] < 0 || times[$] >= table_period[wave_table])
            stil_error($sformatf("event time '%s' is not read or not inside the period", token_text));
          alternatives = "";
          forever begin
            next_token();
            if (token_kind != "w" || token_text.len() != 1 || !known_event(token_text.getc(0)))
              stil_error($sformatf("event '%s' is not read", token_text));
            alternatives = {alternatives, token_text};
            next_token();
            if (token_kind == "p" && token_text == ";")
              break;
            if (!(token_kind == "p" && token_text == "/"))
              stil_error($sformatf("expected '/' or ';' in events, found '%s'", token_text));
          end
          if (alternatives.len() != 1 && alternatives.len() != characters.len())
            stil_error($sformatf("events %s do not match the characters %s", alternatives, characters));
          kinds.push_back(alternatives);
        end
        for (int k = 0; k < characters.len(); k++) begin
          int wave;
          int drives;
          bit dynamic;
          bit strobes;
          wave = wave_first.size();
          wave_first.push_back(event_time.size());
          drives = 0;
          dynamic = 0;
          strobes = 0;
          for (int e = 0; e < times.size(); e++) begin
            byte kind;
            kind = kinds[e].len() == 1 ? kinds[e].getc(0) : kinds[e].getc(k);
            if (e > 0 && times[e] < times[e - 1])
              stil_error("event times must rise within a waveform");
            event_time.push_back(times[e]);
            event_kind.push_back(kind);
            if (kind == "D" || kind == "U" || kind == "N" || kind == "Z") begin
              drives++;
              if (times[e] > 0)
                dynamic = 1;
            end
            if (kind == "L" || kind == "H" || kind == "T") begin
              dynamic = 1;
              strobes = 1;
            end
          end
          wave_count.push_back(times.size());
          wave_dynamic.push_back(dynamic || drives > 1);
          wave_pulse.push_back(drives > 1);
          for (int m = 0; m < reference_count[reference_of[reference]]; m++) begin
            int signal;
            signal = member_signal[reference_first[reference_of[reference]] + m];
            if (signal_output[signal] ? drives > 0 : strobes)
              stil_error($sformatf("waveform '%s' of %s drives an output or strobes an input", string'(characters.getc(k)),
                                   signal_name[signal]));
            wave_of[wave_key(wave_table, signal, characters.getc(k))] = wave;
          end
        end
      end
    end
  endtask

  task automatic read_timing();
    next_token();
    if (token_kind == "s")
      next_token();
    if (!(token_kind == "p" && token_text == "{"))
      stil_error("Timing: expected a block");
    forever begin
      string name;
      int    wave_table;
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      if (token_kind != "w" || token_text != "WaveformTable")
        stil_error($sformatf("expected WaveformTable, found '%s'", token_text));
      take_string(name);
      wave_table = table_name.size();
      table_name.push_back(name);
      table_period.push_back(-1);
      table_of[name] = wave_table;
      expect_symbol("{");
      forever begin
        next_token();
        if (token_kind == "p" && token_text == "}")
          break;
        if (token_kind == "w" && token_text == "Period") begin
          next_token();
          table_period[wave_table] = time_ps(token_text);
          if (token_kind != "e" || table_period[wave_table] <= 0)
            stil_error($sformatf("WaveformTable %s: Period is not read", name));
          expect_symbol(";");
        end
        else if (token_kind == "w" && token_text == "Waveforms") begin
          if (table_period[wave_table] <= 0)
            stil_error($sformatf("WaveformTable %s: Period must come before Waveforms", name));
          read_waveforms(wave_table);
        end
        else
          stil_error($sformatf("WaveformTable %s: %s is not read", name, token_text));
      end
    end
  endtask

  // PROCEDURES
  // A step is W (table), V (vector), C (condition), S (start of a Shift, whose value is its end) or E.
  int    procedure_of [string];
  int    procedure_first [$];
  int    procedure_last [$];
  byte   step_kind [$];
  int    step_value [$];
  int    step_first [$];
  int    step_count [$];
  int    assign_reference [$];
  string assign_data [$];

  task automatic read_assignments(output int first, output int count);
    string name;
    string data;
    first = assign_reference.size();
    expect_symbol("{");
    forever begin
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      unread_token();
      take_string(name);
      if (!reference_of.exists(name))
        stil_error($sformatf("%s is not a signal or group", name));
      expect_symbol("=");
      take_data(data);
      assign_reference.push_back(reference_of[name]);
      assign_data.push_back(data);
    end
    count = assign_reference.size() - first;
  endtask

  task automatic read_table_name(output int wave_table);
    string name;
    take_string(name);
    if (!table_of.exists(name))
      stil_error($sformatf("WaveformTable %s is not defined", name));
    wave_table = table_of[name];
    expect_symbol(";");
  endtask

  task automatic read_procedures();
    string name;
    expect_symbol("{");
    forever begin
      int open_shift;
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      unread_token();
      take_string(name);
      procedure_of[name] = procedure_first.size();
      procedure_first.push_back(step_kind.size());
      open_shift = -1;
      expect_symbol("{");
      forever begin
        int first;
        int count;
        int wave_table;
        next_token();
        if (token_kind == "p" && token_text == "}") begin
          if (open_shift < 0)
            break;
          step_value[open_shift] = step_kind.size();
          step_kind.push_back("E");
          step_value.push_back(open_shift);
          step_first.push_back(0);
          step_count.push_back(0);
          open_shift = -1;
          continue;
        end
        if (token_kind == "a")
          continue;
        if (token_kind != "w")
          stil_error($sformatf("procedure %s: '%s' is not read", name, token_text));
        case (token_text)
          "W": begin
            read_table_name(wave_table);
            step_kind.push_back("W");
            step_value.push_back(wave_table);
            step_first.push_back(0);
            step_count.push_back(0);
          end
          "V", "C": begin
            step_kind.push_back(token_text.getc(0));
            read_assignments(first, count);
            step_value.push_back(0);
            step_first.push_back(first);
            step_count.push_back(count);
          end
          "Shift": begin
            if (open_shift >= 0)
              stil_error("Shift inside Shift is not read");
            expect_symbol("{");
            open_shift = step_kind.size();
            step_kind.push_back("S");
            step_value.push_back(0);
            step_first.push_back(0);
            step_count.push_back(0);
          end
          "Ann": begin
            next_token();
            if (token_kind != "a")
              stil_error("Ann without {* *}");
          end
          default:
            stil_error($sformatf("procedure %s: %s is not read", name, token_text));
        endcase
      end
      procedure_last.push_back(step_kind.size() - 1);
    end
  endtask

  // SIGNAL STATE
  int    table_now = -1;
  byte   state_char [];
  int    state_wave [];
  logic  driven [];
  bit    random_bit [];
  bit    dirty [];
  bit    in_dynamic [];
  int    seen_stamp [];
  int    stamp = 0;
  int    dirty_list [$];
  int    dynamic_list [$];
  bit    all_dirty = 1;
  string parameter_data [int];
  int    parameter_position [int];
  bit    strobes_on = 0;
  bit    in_call = 0;
  string pulse_log = "";
  string pulse_clock = "";
  int    shift_cycle = -1;

  task automatic set_table(int wave_table);
    if (wave_table != table_now) begin
      table_now = wave_table;
      all_dirty = 1;
    end
  endtask

  task automatic set_characters(int first, int count);
    for (int a = first; a < first + count; a++) begin
      int    reference;
      string data;
      reference = assign_reference[a];
      data = assign_data[a];
      if (data.len() != reference_count[reference])
        stil_error($sformatf("%0d characters for %0d signals", data.len(), reference_count[reference]));
      for (int m = 0; m < data.len(); m++) begin
        int  signal;
        byte c;
        signal = member_signal[reference_first[reference] + m];
        c = data.getc(m);
        if (c == "#" || c == "%") begin
          if (!parameter_data.exists(signal) || parameter_position[signal] >= parameter_data[signal].len())
            stil_error($sformatf("no Call data left for %s", signal_name[signal]));
          c = parameter_data[signal].getc(parameter_position[signal]);
          parameter_position[signal]++;
        end
        if (c != state_char[signal]) begin
          state_char[signal] = c;
          if (!dirty[signal]) begin
            dirty[signal] = 1;
            dirty_list.push_back(signal);
          end
        end
      end
    end
  endtask

  task automatic set_input(int signal, logic value);
    if (driven[signal] !== value) begin
      driven[signal] = value;
      drive_port(signal_port[signal], signal_bit[signal], value);
    end
  endtask

  task automatic record_mismatch(int pattern, string class_name, int chain, int position, logic expected, logic got,
                                 string where);
    string line;
    mismatches++;
    if (pattern != last_failed) begin
      failed_patterns++;
      last_failed = pattern;
    end
    if (chain >= 0 && position >= 0 && position < cell_length[chain])
      line = $sformatf("pattern %0d (%s) chain %0d position %0d %s: expected %b, seen %b%s", pattern, class_name,
                       chain, position, cell_name[chain][position], expected, got, where);
    else
      line = $sformatf("pattern %0d (%s): expected %b, seen %b%s", pattern, class_name, expected, got, where);
    if (mismatches == 1)
      first_mismatch = line;
    if (mismatches <= shown)
      $display("mismatch: %s", line);
    if (mismatches == mismatch_limit && fault_list.size() > 0) begin
      fault_done = 1;
      return;
    end
    if (mismatches == mismatch_limit) begin
      $display("PATTERNS FAIL: %s, %0d mismatches, stopped at the limit in pattern %0d, %0d strobes (first: %s)",
               mode, mismatches, pattern, strobes, first_mismatch);
      $fatal(1, "pattern simulation failed");
    end
  endtask

  int    unload_pattern;
  string unload_class;

  task automatic strobe(int signal, byte kind);
    logic expected;
    logic got;
    if (!strobes_on || kind == "X")
      return;
    expected = kind == "L" ? 1'b0 : kind == "H" ? 1'b1 : 1'bz;
    got = sense_port(signal_port[signal], signal_bit[signal]);
    strobes++;
    if (got !== expected) begin
      int chain;
      chain = signal_chain_out[signal];
      if (chain >= 0 && shift_cycle >= 0 && shift_cycle < cell_length[chain]) begin
        int position;
        position = cell_length[chain] - 1 - shift_cycle;
        record_mismatch(unload_pattern, unload_class, chain, position,
                        expected ^ inverts_out[chain][position], got ^ inverts_out[chain][position],
                        $sformatf(" (state; %s shift cycle %0d)", signal_name[signal], shift_cycle));
      end
      else
        record_mismatch(unload_pattern, unload_class, -1, -1, expected, got,
                        $sformatf(" (%s at %0t)", signal_name[signal], $realtime));
    end
  endtask

  // One vector of the current table. Signals whose character or table changed are driven again,
  // and clocks and strobes repeat in every vector.
  task automatic apply_vector();
    int  process_list [$];
    int  times [$];
    int  now;
    int  period;
    int  event_signal [$];
    int  event_at [$];
    byte event_is [$];

    if (table_now < 0)
      stil_error("vector before any W statement");
    period = table_period[table_now];
    stamp++;
    if (all_dirty) begin
      for (int signal = 0; signal < signals; signal++) begin
        process_list.push_back(signal);
        seen_stamp[signal] = stamp;
      end
      dirty_list.delete();
    end
    else begin
      foreach (dirty_list[i]) begin
        process_list.push_back(dirty_list[i]);
        seen_stamp[dirty_list[i]] = stamp;
      end
      dirty_list.delete();
    end
    foreach (process_list[i]) begin
      int signal;
      int key;
      signal = process_list[i];
      dirty[signal] = 0;
      if (state_char[signal] == 0) begin
        state_wave[signal] = -1;
        continue;
      end
      key = wave_key(table_now, signal, state_char[signal]);
      if (!wave_of.exists(key))
        stil_error($sformatf("WaveformTable %s has no waveform '%s' for %s", table_name[table_now],
                             string'(state_char[signal]), signal_name[signal]));
      state_wave[signal] = wave_of[key];
      dirty[signal] = 0;
      if (wave_dynamic[state_wave[signal]] && !in_dynamic[signal]) begin
        in_dynamic[signal] = 1;
        dynamic_list.push_back(signal);
      end
    end
    all_dirty = 0;
    begin
      int kept [$];
      foreach (dynamic_list[i]) begin
        int signal;
        signal = dynamic_list[i];
        if (state_wave[signal] < 0 || !wave_dynamic[state_wave[signal]]) begin
          in_dynamic[signal] = 0;
          continue;
        end
        kept.push_back(signal);
        if (seen_stamp[signal] != stamp) begin
          seen_stamp[signal] = stamp;
          process_list.push_back(signal);
        end
      end
      dynamic_list = kept;
    end
    if (!in_call && pattern_now >= 0)
      foreach (dynamic_list[i])
        if (!signal_output[dynamic_list[i]] && wave_pulse[state_wave[dynamic_list[i]]]) begin
          pulse_log = {pulse_log, table_name[table_now] == "shift" ? "S" : "F"};
          if (pulse_clock == "")
            pulse_clock = signal_name[dynamic_list[i]];
          else if (pulse_clock != signal_name[dynamic_list[i]])
            stil_error($sformatf("pattern %0d pulses %s and %s", pattern_now, pulse_clock, signal_name[dynamic_list[i]]));
        end

    foreach (process_list[i]) begin
      int signal;
      int wave;
      signal = process_list[i];
      wave = state_wave[signal];
      if (wave < 0)
        continue;
      for (int e = wave_first[wave]; e < wave_first[wave] + wave_count[wave]; e++) begin
        int place;
        if (event_kind[e] == "P" || event_kind[e] == "X")
          continue;
        event_signal.push_back(signal);
        event_at.push_back(event_time[e]);
        event_is.push_back(event_kind[e]);
        place = 0;
        while (place < times.size() && times[place] < event_time[e])
          place++;
        if (place == times.size() || times[place] != event_time[e])
          times.insert(place, event_time[e]);
      end
    end

    // Strobes at an instant see the values from before that instant's drives.
    now = 0;
    foreach (times[t]) begin
      if (times[t] > now)
        #((times[t] - now) * 1ps);
      now = times[t];
      foreach (event_at[e])
        if (event_at[e] == now && (event_is[e] == "L" || event_is[e] == "H" || event_is[e] == "T"))
          strobe(event_signal[e], event_is[e]);
      foreach (event_at[e])
        if (event_at[e] == now) begin
          int signal;
          signal = event_signal[e];
          case (event_is[e])
            "D": set_input(signal, 1'b0);
            "U": set_input(signal, 1'b1);
            "Z": set_input(signal, 1'bz);
            "N": set_input(signal, randomize_free && signal_free[signal] ? random_bit[signal] : 1'bx);
            default: ;
          endcase
        end
    end
    #((period - now) * 1ps);
  endtask

  // PARALLEL LOAD AND UNLOAD
  // The flops are read and compared with the Call's scan_out data before its scan_in data
  // are deposited.
  task automatic exchange_states(bit compare);
    int shifts;
    foreach (parameter_data[signal])
      if (!(signal_chain_out[signal] >= 0 || signal_chain_in[signal] >= 0))
        stil_error($sformatf("Call data of %s, which is no scan_in or scan_out of a chain", signal_name[signal]));
    shifts = -1;
    for (int chain = 0; chain < chains; chain++) begin
      if (!parameter_data.exists(chain_in[chain]) || !parameter_data.exists(chain_out[chain]))
        stil_error($sformatf("Call lacks data of %s or %s", signal_name[chain_in[chain]],
                             signal_name[chain_out[chain]]));
      if (shifts < 0)
        shifts = parameter_data[chain_in[chain]].len();
      if (parameter_data[chain_in[chain]].len() != shifts || parameter_data[chain_out[chain]].len() != shifts
          || shifts < cell_length[chain])
        stil_error($sformatf("Call data of chain %0d: %0d scan_in and %0d scan_out characters, %0d for other chains, %0d cells",
                             chain, parameter_data[chain_in[chain]].len(), parameter_data[chain_out[chain]].len(),
                             shifts, cell_length[chain]));
      for (int t = 0; t < shifts; t++)
        if (parameter_data[chain_in[chain]].getc(t) != "0" && parameter_data[chain_in[chain]].getc(t) != "1")
          stil_error($sformatf("scan_in character %0d of chain %0d is '%s'", t, chain,
                               string'(parameter_data[chain_in[chain]].getc(t))));
    end

    if (compare) begin
      cell_read();
      for (int chain = 0; chain < chains; chain++) begin
        string data;
        data = parameter_data[chain_out[chain]];
        for (int t = 0; t < data.len(); t++) begin
          byte c;
          int  position;
          c = data.getc(t);
          if (c == "X")
            continue;
          if ((c != "L" && c != "H") || t >= cell_length[chain])
            stil_error($sformatf("scan_out character %0d of chain %0d is '%s'", t, chain, string'(c)));
          position = cell_length[chain] - 1 - t;
          strobes++;
          if (cell_unload[chain][position] !== ((c == "H") ^ inverts_out[chain][position]))
            record_mismatch(unload_pattern, unload_class, chain, position,
                            (c == "H") ^ inverts_out[chain][position], cell_unload[chain][position], "");
        end
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      string data;
      int    last;
      data = parameter_data[chain_in[chain]];
      last = data.len() - 1;
      for (int position = 0; position < cell_length[chain]; position++) begin
        byte c;
        c = data.getc(last - position);
        if (c != "0" && c != "1")
          stil_error($sformatf("scan_in character %0d of chain %0d is '%s'", last - position, chain, string'(c)));
        cell_load[chain][position] = (c == "1") ^ inverts_in[chain][position];
      end
    end
    cell_deposit();
    cell_forget_macros();

    foreach (parameter_data[signal])
      parameter_position[signal] = parameter_data[signal].len();
  endtask

  // CALLS
  task automatic run_steps(int first, int last);
    for (int step = first; step <= last; step++) begin
      case (step_kind[step])
        "W": set_table(step_value[step]);
        "C": set_characters(step_first[step], step_count[step]);
        "V": begin
          set_characters(step_first[step], step_count[step]);
          apply_vector();
        end
        "S": begin
          int finish;
          int cycles;
          finish = step_value[step];
          if (!serial) begin
            exchange_states(strobes_on);
          end
          else begin
            // The Shift repeats until the Call data of its '#' signals are used up.
            cycles = -1;
            for (int inner = step + 1; inner < finish; inner++)
              for (int a = step_first[inner]; a < step_first[inner] + step_count[inner]; a++)
                for (int m = 0; m < assign_data[a].len(); m++)
                  if (assign_data[a].getc(m) == "#" || assign_data[a].getc(m) == "%") begin
                    int signal;
                    int left;
                    signal = member_signal[reference_first[assign_reference[a]] + m];
                    left = parameter_data.exists(signal) ? parameter_data[signal].len() - parameter_position[signal] : 0;
                    if (cycles >= 0 && left != cycles)
                      stil_error($sformatf("Call data of %s has %0d characters, others %0d", signal_name[signal],
                                           left, cycles));
                    cycles = left;
                  end
            if (cycles <= 0)
              stil_error("Shift without Call data");
            for (int cycle = 0; cycle < cycles; cycle++) begin
              shift_cycle = cycle;
              for (int inner = step + 1; inner < finish; inner++) begin
                if (step_kind[inner] == "W")
                  set_table(step_value[inner]);
                else begin
                  set_characters(step_first[inner], step_count[inner]);
                  if (step_kind[inner] == "V")
                    apply_vector();
                end
              end
            end
            shift_cycle = -1;
          end
          step = finish;
        end
        default: ;
      endcase
    end
  endtask

  // A procedure starts and ends with no strobe pending, so that the last scan_out characters
  // of one Call are not strobed again by the vectors around it.
  task automatic clear_strobes();
    for (int signal = 0; signal < signals; signal++)
      if (signal_output[signal] && state_char[signal] != 0) begin
        state_char[signal] = 0;
        if (!dirty[signal]) begin
          dirty[signal] = 1;
          dirty_list.push_back(signal);
        end
      end
  endtask

  task automatic run_call(string name, bit compare);
    strobes_on = compare;
    in_call = 1;
    clear_strobes();
    run_steps(procedure_first[procedure_of[name]], procedure_last[procedure_of[name]]);
    in_call = 0;
    strobes_on = 0;
    clear_strobes();
    foreach (parameter_data[signal])
      if (parameter_position[signal] != parameter_data[signal].len())
        stil_error($sformatf("Call data of %s not used up", signal_name[signal]));
  endtask

  // PATTERNS
  string class_now = "";
  bit    run_now = 1;
  bit    loaded_now = 0;
  bit    unload_owed = 0;
  bit    unloaded_last = 0;
  int    group_count [string];         // patterns of one class and clock so far
  int    group_total [string];
  bit    group_pick [string][int];
  string class_groups [string][$];
  string pulses_now = "";
  string clock_now = "";

  function automatic string class_pulses(string class_name);
    case (class_name)
      "chain":      return "-";
      "stuck":      return "F";
      "transition": return "FF";
      "macro":      return "SFF";
      default:      return "";
    endcase
  endfunction

  // The capture pulses that a pattern applied must be those its annotation names.
  task automatic check_pulses();
    string seen;
    if (pattern_now < 0 || !run_now)
      return;
    seen = pulse_log == "" ? "-" : pulse_log;
    if (seen != pulses_now || (pulse_log != "" && pulse_clock != clock_now))
      stil_error($sformatf("pattern %0d (%s %s %s) applies the pulses %s of %s", pattern_now, class_now, clock_now,
                           pulses_now, seen, pulse_clock == "" ? "no clock" : pulse_clock));
  endtask

  // Serial runs take their patterns of each class spread over its clocks, and over the file
  // within each clock with the last always among them, so the annotations are counted before
  // the run.
  task automatic count_patterns();
    int    fd;
    string line;
    fd = $fopen(stil_path, "r");
    if (fd == 0)
      finish_fail($sformatf("cannot open %s", stil_path));
    while ($fgets(line, fd) != 0) begin
      int    index;
      int    start;
      string class_name;
      string clock_name;
      string group;
      string rest;
      start = 0;
      while (start < line.len() && is_space(line.getc(start)))
        start++;
      if (start + 3 >= line.len() || line.substr(start, start + 2) != "Ann")
        continue;
      rest = line.substr(start + 3, line.len() - 1);
      start = 0;
      while (start + 1 < rest.len() && !(rest.getc(start) == "{" && rest.getc(start + 1) == "*"))
        start++;
      if (start + 2 >= rest.len())
        continue;
      if ($sscanf(rest.substr(start + 2, rest.len() - 1), " pattern %d %s %s", index, class_name, clock_name) != 3)
        continue;
      group = {class_name, " ", clock_name};
      if (!group_total.exists(group)) begin
        group_total[group] = 0;
        class_groups[class_name].push_back(group);
      end
      group_total[group]++;
    end
    $fclose(fd);

    foreach (class_groups[class_name]) begin
      string groups [$];
      int    quota [$];
      int    left;
      bit    given;
      groups = class_groups[class_name];
      left = per_class;
      foreach (groups[g])
        quota.push_back(0);
      do begin
        given = 0;
        foreach (groups[g])
          if (left > 0 && quota[g] < group_total[groups[g]]) begin
            quota[g]++;
            left--;
            given = 1;
          end
      end while (given && left > 0);
      foreach (groups[g]) begin
        int total;
        total = group_total[groups[g]];
        if (quota[g] >= total)
          for (int ordinal = 0; ordinal < total; ordinal++)
            group_pick[groups[g]][ordinal] = 1;
        else if (quota[g] == 1)
          group_pick[groups[g]][total - 1] = 1;
        else
          for (int pick = 0; pick < quota[g]; pick++)
            group_pick[groups[g]][longint'(pick) * (total - 1) / (quota[g] - 1)] = 1;
        $display("serial choice: %s %0d of %0d", groups[g], group_pick[groups[g]].num(), total);
      end
    end
  endtask

  task automatic start_pattern(string annotation);
    int    index;
    string class_name;
    string clock_name;
    string pulses;
    string group;
    if ($sscanf(annotation, " pattern %d %s %s %s", index, class_name, clock_name, pulses) < 1)
      return;
    if (class_pulses(class_name) == "" || pulses == "")
      stil_error($sformatf("annotation '%s' is not read (pattern <index> <class> <clock> <pulses>)", annotation));
    if (pulses != class_pulses(class_name) || (class_name == "chain") != (clock_name == "none")
        || (class_name == "macro" && clock_name != "clk"))
      stil_error($sformatf("pattern %0d: class %s with clock %s and pulses %s", index, class_name, clock_name, pulses));
    check_pulses();
    if (pattern_now >= 0 && !loaded_now)
      stil_error($sformatf("pattern %0d has no Call", pattern_now));
    if (unloaded_last)
      stil_error($sformatf("pattern %0d after the closing unload", index));
    if (index != pattern_now + 1)
      stil_error($sformatf("pattern %0d follows pattern %0d", index, pattern_now));
    pattern_now = index;
    class_now = class_name;
    clock_now = clock_name;
    pulses_now = pulses;
    pulse_log = "";
    pulse_clock = "";
    loaded_now = 0;
    unloaded_last = 0;
    group = {class_name, " ", clock_name};
    if (!group_count.exists(group))
      group_count[group] = 0;
    run_now = (per_class < 0 || group_pick[group].exists(group_count[group]))
           && (pattern_limit < 0 || index < pattern_limit);
    group_count[group]++;
    // Free inputs take new random values at each pattern and hold them through it, as the
    // tester holds its inputs from the last shift to the end of the capture.
    if (run_now) begin
      patterns_run++;
      if (randomize_free)
        for (int signal = 0; signal < signals; signal++)
          if (signal_free[signal]) begin
            random_bit[signal] = $random(random_seed);
            if (!dirty[signal]) begin
              dirty[signal] = 1;
              dirty_list.push_back(signal);
            end
          end
    end
  endtask

  // A statement of a skipped pattern sets its characters without a vector.
  function automatic bit applied();
    if (pattern_now < 0)
      return 1;
    return loaded_now ? run_now : run_now || unload_owed;
  endfunction

  task automatic pattern_call();
    string name;
    int    first;
    int    count;
    bit    loads;
    bit    apply;
    take_string(name);
    if (!procedure_of.exists(name))
      stil_error($sformatf("procedure %s is not defined", name));
    read_assignments(first, count);
    parameter_data.delete();
    parameter_position.delete();
    for (int a = first; a < first + count; a++) begin
      if (reference_count[assign_reference[a]] != 1)
        stil_error("Call data must name single signals");
      parameter_data[member_signal[reference_first[assign_reference[a]]]] = assign_data[a];
      parameter_position[member_signal[reference_first[assign_reference[a]]]] = 0;
    end
    repeat (count) begin
      void'(assign_reference.pop_back());
      void'(assign_data.pop_back());
    end

    if (pattern_now < 0)
      stil_error("Call before the first pattern annotation");
    loads = !loaded_now;
    if (!loads && unloaded_last)
      stil_error("Call after the closing unload");
    if (!loads)
      check_pulses();
    apply = loads ? run_now || unload_owed : unload_owed;
    if (apply)
      run_call(name, unload_owed);
    unload_pattern = pattern_now;
    unload_class = class_now;
    if (loads) begin
      loaded_now = 1;
      unload_owed = run_now;
    end
    else begin
      unload_owed = 0;
      unloaded_last = 1;
    end
  endtask

  task automatic read_pattern();
    string name;
    take_string(name);
    expect_symbol("{");
    forever begin
      int first;
      int count;
      int wave_table;
      if (fault_done)
        return;
      next_token();
      if (token_kind == "p" && token_text == "}")
        break;
      if (token_kind == "a") begin
        start_pattern(token_text);
        continue;
      end
      if (token_kind != "w")
        stil_error($sformatf("pattern block: '%s' is not read", token_text));
      case (token_text)
        "W": begin
          read_table_name(wave_table);
          set_table(wave_table);
        end
        "V", "C": begin
          bit vector;
          vector = token_text == "V";
          read_assignments(first, count);
          set_characters(first, count);
          repeat (count) begin
            void'(assign_reference.pop_back());
            void'(assign_data.pop_back());
          end
          if (vector && applied())
            apply_vector();
        end
        "Ann": begin
          next_token();
          if (token_kind != "a")
            stil_error("Ann without {* *}");
          start_pattern(token_text);
        end
        "Call": begin
          pattern_call();
          if (pattern_limit >= 0 && pattern_now >= pattern_limit && !unload_owed) begin
            stopped = 1;
            return;
          end
        end
        default:
          stil_error($sformatf("pattern block: %s is not read", token_text));
      endcase
    end
    if (pattern_now < 0)
      stil_error("the pattern block holds no annotated pattern");
    if (!loaded_now)
      stil_error($sformatf("pattern %0d has no Call", pattern_now));
    if (!unloaded_last)
      stil_error($sformatf("pattern %0d is not unloaded", pattern_now));
  endtask

  // PLANTED FAULT LIST
  // With +faults=FILE the Pattern block runs again for each fault number of the file (-1 for
  // none), and each run stops at its first mismatch. Before a run the fault before is switched
  // off, every input, flop and macro word is made unknown, and the next fault is switched on
  // while they are, so a run starts as a new process does. The waits let the delayed clock
  // edges of a planted fault land.
  task automatic read_fault_list(string path);
    int    fd;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      finish_fail($sformatf("cannot open %s", path));
    while ($fgets(line, fd) != 0) begin
      int number;
      if ($sscanf(line, "%d", number) != 1)
        finish_fail($sformatf("%s: '%s' is not a fault number", path, line));
      fault_list.push_back(number);
    end
    $fclose(fd);
    if (fault_list.size() == 0)
      finish_fail($sformatf("%s holds no fault", path));
  endtask

  task automatic restart_run(int fault, int assignments);
    planted_fault = -1;
    for (int signal = 0; signal < signals; signal++)
      if (!signal_output[signal])
        drive_port(signal_port[signal], signal_bit[signal], 1'bx);
    #100ns;
    foreach (cell_load[chain, position])
      cell_load[chain][position] = 1'bx;
    cell_deposit();
    cell_forget_macros();
    planted_fault = fault;
    #100ns;

    pattern_now = -1;
    stopped = 0;
    mismatches = 0;
    strobes = 0;
    patterns_run = 0;
    failed_patterns = 0;
    last_failed = -1;
    first_mismatch = "";
    fault_done = 0;
    macro_unknown_edges = 0;
    table_now = -1;
    for (int signal = 0; signal < signals; signal++) begin
      state_char[signal] = 0;
      state_wave[signal] = 0;
      driven[signal] = 1'bx;
      random_bit[signal] = 0;
      dirty[signal] = 0;
      in_dynamic[signal] = 0;
      seen_stamp[signal] = 0;
    end
    stamp = 0;
    dirty_list.delete();
    dynamic_list.delete();
    all_dirty = 1;
    parameter_data.delete();
    parameter_position.delete();
    strobes_on = 0;
    in_call = 0;
    pulse_log = "";
    pulse_clock = "";
    shift_cycle = -1;
    class_now = "";
    run_now = 1;
    loaded_now = 0;
    unload_owed = 0;
    unloaded_last = 0;
    group_count.delete();
    pulses_now = "";
    clock_now = "";
    unload_pattern = 0;
    unload_class = "";
    while (assign_reference.size() > assignments) begin
      void'(assign_reference.pop_back());
      void'(assign_data.pop_back());
    end
  endtask

  task automatic run_fault_list();
    int    offset;
    string saved_text;
    int    saved_column;
    int    saved_line;
    int    assignments;
    int    failed;
    offset = $ftell(stil_fd);
    saved_text = text;
    saved_column = column;
    saved_line = line_number;
    assignments = assign_reference.size();
    failed = 0;
    foreach (fault_list[f]) begin
      restart_run(fault_list[f], assignments);
      if ($fseek(stil_fd, offset, 0) != 0)
        finish_fail($sformatf("cannot go back to the Pattern block of %s", stil_path));
      text = saved_text;
      column = saved_column;
      line_number = saved_line;
      at_end = 0;
      token_pushed = 0;
      read_pattern();
      if (mismatches > 0) begin
        failed++;
        $display("PLANTED %0d FAIL: %s", fault_list[f], first_mismatch);
      end
      else if (strobes == 0)
        $display("PLANTED %0d NONE: %0d patterns and no compare", fault_list[f], patterns_run);
      else
        $display("PLANTED %0d PASS: %0d patterns, %0d strobes", fault_list[f], patterns_run, strobes);
    end
    $display("PLANTED LIST DONE: %0d faults, %0d fail", fault_list.size(), failed);
  endtask

  // MAIN
  initial begin
    string version;
    bit    pattern_seen;
    string fault_path;

    void'($value$plusargs("mode=%s", mode));
    if (mode != "parallel" && mode != "serial" && mode != "random")
      finish_fail("+mode=parallel, serial or random is needed");
    serial = mode == "serial";
    randomize_free = mode == "random";
    if (randomize_free && !$value$plusargs("random_seed=%d", random_seed))
      finish_fail("+mode=random needs +random_seed=N");
    if ($value$plusargs("serial_per_class=%d", per_class) && !serial)
      finish_fail("+serial_per_class needs +mode=serial");
    void'($value$plusargs("patterns=%d", pattern_limit));
    void'($value$plusargs("max_mismatches=%d", mismatch_limit));
    void'($value$plusargs("shown=%d", shown));
    void'($value$plusargs("planted=%d", planted_fault));
    if ($value$plusargs("faults=%s", fault_path)) begin
      if (randomize_free || planted_fault >= 0)
        finish_fail("+faults is read with +mode=parallel or serial and without +planted");
      read_fault_list(fault_path);
      if (mismatch_limit < 0)
        mismatch_limit = 1;
      if (!$value$plusargs("shown=%d", shown))
        shown = 0;
    end
    if (!$value$plusargs("stil=%s", stil_path))
      finish_fail("no +stil=FILE");
    if (per_class >= 0)
      count_patterns();
    stil_fd = $fopen(stil_path, "r");
    if (stil_fd == 0)
      finish_fail($sformatf("cannot open %s", stil_path));

    for (int port = 0; port < INPUTS; port++) begin
      string name;
      int    width;
      input_port(port, name, width);
      port_of_input[name] = port;
      width_of_input[port] = width;
    end
    for (int port = 0; port < OUTPUTS; port++) begin
      string name;
      int    width;
      output_port(port, name, width);
      port_of_output[name] = port;
      width_of_output[port] = width;
    end
    cell_setup();

    next_token();
    if (token_kind != "w" || token_text != "STIL")
      stil_error("the file does not start with STIL");
    next_token();
    version = token_text;
    expect_symbol(";");
    if (version != "1.0")
      stil_error($sformatf("STIL %s is not read", version));

    pattern_seen = 0;
    forever begin
      next_token();
      if (token_kind == 0)
        break;
      if (token_kind != "w")
        stil_error($sformatf("'%s' at the top level", token_text));
      case (token_text)
        "Header", "PatternExec": begin
          next_token();
          if (token_kind != "s")
            unread_token();
          skip_block();
        end
        "PatternBurst": begin
          string name;
          take_string(name);
          skip_block();
        end
        "Signals": begin
          read_signals();
          state_char = new[signals];
          state_wave = new[signals];
          driven = new[signals];
          random_bit = new[signals];
          dirty = new[signals];
          in_dynamic = new[signals];
          seen_stamp = new[signals];
          foreach (driven[signal])
            driven[signal] = 1'bx;
        end
        "SignalGroups": begin
          read_groups();
          if (reference_of.exists("_free"))
            for (int m = 0; m < reference_count[reference_of["_free"]]; m++) begin
              int signal;
              signal = member_signal[reference_first[reference_of["_free"]] + m];
              if (signal_output[signal])
                stil_error($sformatf("group _free holds the output %s", signal_name[signal]));
              signal_free[signal] = 1;
            end
          else if (randomize_free)
            stil_error("+mode=random needs the group _free");
        end
        "ScanStructures": read_scan_structures();
        "Timing": read_timing();
        "Procedures": read_procedures();
        "Pattern": begin
          if (chains == 0)
            stil_error("Pattern before ScanStructures");
          if (fault_list.size() > 0) begin
            run_fault_list();
            $finish;
          end
          read_pattern();
          pattern_seen = 1;
          if (stopped)
            break;
        end
        default:
          stil_error($sformatf("%s is not read", token_text));
      endcase
    end
    $fclose(stil_fd);
    if (!pattern_seen)
      finish_fail($sformatf("%s holds no Pattern block", stil_path));

    $display("macro clock edges with an unknown enable or address: %0d", macro_unknown_edges);
    if (mismatches > 0) begin
      $display("PATTERNS FAIL: %s, %0d mismatches in %0d of %0d patterns, %0d strobes (first: %s)",
               mode, mismatches, failed_patterns, patterns_run, strobes, first_mismatch);
      $fatal(1, "pattern simulation failed");
    end
    if (strobes == 0)
      finish_fail($sformatf("%0d patterns and no compare", patterns_run));
    $display("PATTERNS PASS: %s, %0d patterns, %0d strobes", mode, patterns_run, strobes);
    $finish;
  end

endmodule
