// Predictor table and its BIST engine against mutant 13 of the table's input mux.
module mutant13_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        sweep,
  input logic        start,
  input logic        rd_en,
  input logic [6:0]  rd_addr,
  input logic        wr_en,
  input logic [6:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic [63:0] wr_mask,
  input logic [6:0]  word              // any one word, held through the trace
);

  logic        done;
  logic        pass;
  logic [6:0]  fail_addr;
  logic        bist_sel;
  logic        bist_rd_en;
  logic [6:0]  bist_rd_addr;
  logic        bist_wr_en;
  logic [6:0]  bist_wr_addr;
  logic [63:0] bist_wr_data;
  logic [63:0] bist_wr_mask;
  logic [63:0] design_rd_data;
  logic [63:0] mutant_rd_data;

  // SHARED ENGINE
  // The mutant changes only the table, so one engine serves both tables and reads the
  // design's. It stands for an engine of each while the two tables return the same data,
  // which is asserted below.
  dbp_mbist_1r1w #(
    .AW (7),
    .DW (64)
  ) u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (sweep),
    .start        (start),
    .done         (done),
    .pass         (pass),
    .fail_addr    (fail_addr),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .rd_data      (design_rd_data)
  );

  // DESIGN AND MUTANT TABLES
  dbp_sram_128x64 u_design (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (design_rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
    // the test bypass of release 1.3 on, off as at test_mode 0
`ifdef TEST_BYPASS
    , .bypass_sel   (1'b0)
`endif
  );

  dbp_sram_128x64_mutant u_mutant (
    .clk          (clk),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (mutant_rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_mask      (wr_mask),
    .bist_sel     (bist_sel),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask)
    // the test bypass of release 1.3 on, off as at test_mode 0
`ifdef TEST_BYPASS
    , .bypass_sel   (1'b0)
`endif
  );

  // ENGINE STATE
  localparam logic [2:0] W0_UP   = 3'd0;
  localparam logic [2:0] R0W1_UP = 3'd1;
  localparam logic [2:0] R1W0_UP = 3'd2;
  localparam logic [2:0] R0W1_DN = 3'd3;
  localparam logic [2:0] R1W0_DN = 3'd4;
  localparam logic [2:0] R0_UP   = 3'd5;

  logic       busy;
  logic [2:0] element;
  logic [6:0] addr;

  assign busy    = u_engine.busy;
  assign element = u_engine.element;
  assign addr    = u_engine.addr;

  // WATCHED WORD
  // Each word changes only by its own writes, so one free word held through the trace
  // covers every word. Read data is compared after reads of that word.
  logic [63:0] design_word;
  logic [63:0] mutant_word;
  logic [6:0]  word_held;
  logic        read_seen = 1'b0;
  logic        read_word;

  assign design_word = u_design.u_macro.mem[word];
  assign mutant_word = u_mutant.u_macro.mem[word];

  always_ff @(posedge clk) begin
    word_held <= word;
    if (u_design.macro_rd_en) begin
      read_seen <= 1'b1;
      read_word <= (u_design.macro_rd_addr == word);
    end
  end

  // POWER-UP AND RESET
  // Both designs power up in the same state, with rst_n low. An engine that powers up in
  // R0_UP makes the mutant write one word in that first cycle, so the tables are compared
  // only below the first zero pass after power-up, and in full once it has ended. Until
  // then the block's reset is assumed: the controller sweeps the tables after every reset
  // edge (sweep_start), and the predictor reads no table in that cycle. The reset check
  // beside this miter proves both on the block.
  logic first = 1'b1;
  logic reset_seen;
  logic swept = 1'b0;

  always_ff @(posedge clk) begin
    first      <= 1'b0;
    reset_seen <= !rst_n;
    if (!first && busy && element == W0_UP && addr == 7'h7f)
      swept <= 1'b1;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (design_word == mutant_word);
      assume (design_rd_data == mutant_rd_data);
    end else begin
      assume (word == word_held);
      if (reset_seen) begin
        assume (sweep);
        assume (!rd_en);
      end
    end
  end

  // TABLES AND READ DATA
  always_comb begin
    if (!first) begin
      if (swept || (busy && element == W0_UP && word < addr))
        assert (design_word == mutant_word);
      if (!read_seen || read_word)
        assert (design_rd_data == mutant_rd_data);
    end
  end

  // MARCH STATE OF THE WORD
  // These make the proof inductive. R0_UP is where the mutant writes zero under a full
  // mask, and the word must already be zero there.
  always_comb begin
    if (!first && busy) begin
      case (element)
        W0_UP:   if (word < addr) assert (design_word == '0);
        R0W1_UP: assert (design_word == ((word < addr) ? '1 : '0));
        R1W0_UP: assert (design_word == ((word < addr) ? '0 : '1));
        R0W1_DN: assert (design_word == ((word > addr) ? '1 : '0));
        R1W0_DN: assert (design_word == ((word > addr) ? '0 : '1));
        R0_UP:   assert (design_word == '0);
        default: ;
      endcase
    end
  end

  // ENGINE BEFORE THE FIRST PASS
  always_comb begin
    if (!first && !swept) begin
      assert (!busy || element == W0_UP);
      assert (busy || reset_seen);
    end
  end

endmodule
