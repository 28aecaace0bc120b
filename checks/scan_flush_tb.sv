`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS       = 16;
  localparam int  MAX_SHIFT    = 4096;
  localparam real PERIOD       = 10.0;     // shift clock, all three clock ports in phase
  localparam int  EXTRA_CYCLES = 8;        // shifted past twice the longest chain

  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              tck = 1'b0;
  logic              rst_n = 1'b1;
  logic              reg_rst_n = 1'b1;
  logic              trst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ragwort_dbp dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .tck       (tck),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN DESCRIPTION
  // Two words a chain from the netlist trace: its shift length and whether it inverts.
  logic [31:0] description [0:2*CHAINS-1];
  int          shift [CHAINS];
  bit          inverts [CHAINS];
  bit          sent [CHAINS][MAX_SHIFT];
  logic [31:0] lfsr [CHAINS];

  int longest = 0;
  int cycles;
  int checked = 0;
  int errors = 0;

  task automatic pulse();
    #(PERIOD / 4);
    {clk, reg_clk, tck} = 3'b111;
    #(PERIOD / 2);
    {clk, reg_clk, tck} = 3'b000;
    #(PERIOD / 4);
  endtask

  // Galois form of x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN FLUSH FAIL: no +chains=FILE");
      $finish;
    end
    for (int word = 0; word < 2 * CHAINS; word++)
      description[word] = 'x;
    $readmemh(path, description);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(description[2*chain]) || $isunknown(description[2*chain+1])
          || description[2*chain] == 0 || description[2*chain] > MAX_SHIFT / 2 - EXTRA_CYCLES) begin
        $error("SCAN FLUSH FAIL: no usable description of chain %0d in %s", chain, path);
        $finish;
      end
      shift[chain] = description[2*chain];
      inverts[chain] = description[2*chain+1][0];
      lfsr[chain] = 32'h1234_5677 + 32'h9E37_79B9 * chain;
      if (shift[chain] > longest)
        longest = shift[chain];
    end
    cycles = 2 * longest + EXTRA_CYCLES;

    // The first bits out of each chain are its unknown start state. Every later bit must be
    // the one shifted in that chain's length earlier, inverted where the chain inverts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= shift[chain]) begin
          logic expected;
          expected = sent[chain][cycle - shift[chain]] ^ inverts[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("SCAN FLUSH chain %0d cycle %0d: scan_out %b, expected %b (bit %0d in)",
                       chain, cycle, scan_out[chain], expected, cycle - shift[chain]);
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_lfsr(lfsr[chain]);
      end
      pulse();
    end

    if (errors > 0)
      $error("SCAN FLUSH FAIL: %0d of %0d bits wrong", errors, checked);
    else
      $display("SCAN FLUSH PASS: %0d bits through %0d chains in %0d cycles", checked, CHAINS, cycles);
    $finish;
  end

endmodule
