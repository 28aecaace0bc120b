`timescale 1ns/1ps

module test_points_tb;

  localparam real PERIOD = 10.0;        // shift clock, all three clock ports in phase

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Ports, the loads and unloads of each scenario, and the bypass checks
  `include "test_points.svh"

  string unloaded [SCENARIOS][CHAINS];
  int    errors = 0;
  int    checked = 0;
  int    mux_wrong = 0;
  int    mux_known = 0;
  int    mux_checked = 0;
  int    inert = 0;
  string scenario_now;

  // CLOCKS
  task automatic shift_pulse();
    #(PERIOD / 4);
    {clk, reg_clk, tck} = 3'b111;
    #(PERIOD / 2);
    {clk, reg_clk, tck} = 3'b000;
    #(PERIOD / 4);
  endtask

  task automatic capture_pulse();
    #(PERIOD / 4);
    {clk, reg_clk} = 2'b11;
    #(PERIOD / 2);
    {clk, reg_clk} = 2'b00;
    #(PERIOD / 4);
  endtask

  // BYPASS
  // A pin that is unknown, such as the read data of a macro never written, is not compared.
  task automatic bypass_bit(input string macro, input int index, input bit selected, input logic out,
                            input logic write_pin, input logic read_pin);
    logic expected;
    expected = selected ? write_pin : read_pin;
    mux_checked++;
    if (expected === 1'bx)
      return;
    mux_known++;
    if (out !== expected) begin
      mux_wrong++;
      if (mux_wrong <= 10)
        $display("TEST POINTS %s: bypass %s bit %0d, mux output %b, %s pin %b", scenario_now, macro, index, out,
                 selected ? "write" : "read", expected);
    end
  endtask

  // SCENARIO
  // Load every chain, drop scan_en, check the bypass muxes, pulse clk and reg_clk once with
  // the scenario's test_mode, and unload. Bits marked x are not compared.
  task automatic run_scenario(int scenario);
    scenario_now = scenario_titles[scenario];
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = load_bits[scenario][chain][cycle] == "1";
      shift_pulse();
    end
    scan_in = '0;

    scan_en   = 1'b0;
    test_mode = scenario_test_mode[scenario];
    #(PERIOD / 2);
    check_bypass(scenario_selects[scenario]);
    if (scenario_capture[scenario])
      capture_pulse();
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(PERIOD / 2);

    for (int chain = 0; chain < CHAINS; chain++)
      unloaded[scenario][chain] = "";
    for (int cycle = 0; cycle < SHIFT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        byte expected;
        string seen;
        seen = scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x";
        unloaded[scenario][chain] = {unloaded[scenario][chain], seen};
        expected = unload_bits[scenario][chain][cycle];
        if (expected != "x") begin
          checked++;
          if (seen.getc(0) != expected) begin
            errors++;
            if (errors <= 20)
              $display("TEST POINTS %s: chain %0d cycle %0d, %s unloads %s, expected %s", scenario_titles[scenario],
                       chain, cycle, unload_names[chain][cycle], seen, string'(expected));
          end
        end
      end
      shift_pulse();
    end
  endtask

  initial begin
    for (int scenario = 0; scenario < SCENARIOS; scenario++)
      run_scenario(scenario);

    // With test_mode 0 the controls must change nothing that the chains capture. Flops that
    // load macro read data are left out, because the macros keep what each scenario wrote.
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        if (inert_masks[chain][cycle] != "1")
          continue;
        inert++;
        if (unloaded[SCENARIOS-2][chain][cycle] != unloaded[SCENARIOS-1][chain][cycle]) begin
          errors++;
          if (errors <= 20)
            $display("TEST POINTS test_mode 0: chain %0d cycle %0d, %s unloads %s with the controls set and %s without",
                     chain, cycle, unload_names[chain][cycle], string'(unloaded[SCENARIOS-2][chain][cycle]),
                     string'(unloaded[SCENARIOS-1][chain][cycle]));
        end
      end

    errors += mux_wrong;
    if (errors > 0)
      $error("TEST POINTS FAIL: %0d wrong of %0d unloaded bits and %0d compared at test_mode 0, %0d of %0d known bypass mux outputs",
             errors - mux_wrong, checked, inert, mux_wrong, mux_known);
    else
      $display("TEST POINTS PASS: %0d unloaded bits, %0d bypass mux outputs (%0d known), %0d bits alike at test_mode 0",
               checked, mux_checked, mux_known, inert);
    $finish;
  end

endmodule
