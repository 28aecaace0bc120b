// Predictor with its three tables against mutant 24 of the row clock gate.
module mutant24_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        e1_answer,
  input logic [11:0] e1_sig,
  input logic [6:0]  e1_region,
  input logic        trn_valid,
  input logic [11:0] trn_sig,
  input logic [6:0]  trn_region,
  input logic        trn_dead,
  input logic [3:0]  cfg_threshold,
  input logic        cfg_predict_en,
  input logic        pred_hold,
  input logic [2:0]  bist_sel,
  input logic [2:0]  bist_rd_en,
  input logic [6:0]  bist_rd_addr [3],
  input logic [2:0]  bist_wr_en,
  input logic [6:0]  bist_wr_addr [3],
  input logic [63:0] bist_wr_data [3],
  input logic [63:0] bist_wr_mask [3]
);

  typedef struct packed {
    logic ev_pred_valid;
    logic ev_pred_dead;
    logic cnt_lookup;
    logic cnt_dead;
    logic cnt_trained;
    logic cnt_forced;
  } outputs_t;

  outputs_t    design_out, mutant_out;
  logic [2:0]  design_rd_en, mutant_rd_en;
  logic [6:0]  design_rd_addr [3], mutant_rd_addr [3];
  logic [2:0]  design_wr_en, mutant_wr_en;
  logic [6:0]  design_wr_addr [3], mutant_wr_addr [3];
  logic [63:0] design_wr_data [3], mutant_wr_data [3];
  logic [63:0] design_wr_mask [3], mutant_wr_mask [3];
  logic [63:0] rd_data [3];

  // DESIGN AND MUTANT
  dbp_predictor u_design (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .e1_answer (e1_answer), .e1_sig (e1_sig), .e1_region (e1_region),
    .trn_valid (trn_valid), .trn_sig (trn_sig), .trn_region (trn_region), .trn_dead (trn_dead),
    .cfg_threshold (cfg_threshold), .cfg_predict_en (cfg_predict_en), .pred_hold (pred_hold),
    .ev_pred_valid (design_out.ev_pred_valid), .ev_pred_dead (design_out.ev_pred_dead),
    .cnt_lookup (design_out.cnt_lookup), .cnt_dead (design_out.cnt_dead),
    .cnt_trained (design_out.cnt_trained), .cnt_forced (design_out.cnt_forced),
    .tbl0_rd_en (design_rd_en[0]), .tbl0_rd_addr (design_rd_addr[0]), .tbl0_rd_data (rd_data[0]),
    .tbl0_wr_en (design_wr_en[0]), .tbl0_wr_addr (design_wr_addr[0]),
    .tbl0_wr_data (design_wr_data[0]), .tbl0_wr_mask (design_wr_mask[0]),
    .tbl1_rd_en (design_rd_en[1]), .tbl1_rd_addr (design_rd_addr[1]), .tbl1_rd_data (rd_data[1]),
    .tbl1_wr_en (design_wr_en[1]), .tbl1_wr_addr (design_wr_addr[1]),
    .tbl1_wr_data (design_wr_data[1]), .tbl1_wr_mask (design_wr_mask[1]),
    .tbl2_rd_en (design_rd_en[2]), .tbl2_rd_addr (design_rd_addr[2]), .tbl2_rd_data (rd_data[2]),
    .tbl2_wr_en (design_wr_en[2]), .tbl2_wr_addr (design_wr_addr[2]),
    .tbl2_wr_data (design_wr_data[2]), .tbl2_wr_mask (design_wr_mask[2])
  );

  dbp_predictor_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode),
    .e1_answer (e1_answer), .e1_sig (e1_sig), .e1_region (e1_region),
    .trn_valid (trn_valid), .trn_sig (trn_sig), .trn_region (trn_region), .trn_dead (trn_dead),
    .cfg_threshold (cfg_threshold), .cfg_predict_en (cfg_predict_en), .pred_hold (pred_hold),
    .ev_pred_valid (mutant_out.ev_pred_valid), .ev_pred_dead (mutant_out.ev_pred_dead),
    .cnt_lookup (mutant_out.cnt_lookup), .cnt_dead (mutant_out.cnt_dead),
    .cnt_trained (mutant_out.cnt_trained), .cnt_forced (mutant_out.cnt_forced),
    .tbl0_rd_en (mutant_rd_en[0]), .tbl0_rd_addr (mutant_rd_addr[0]), .tbl0_rd_data (rd_data[0]),
    .tbl0_wr_en (mutant_wr_en[0]), .tbl0_wr_addr (mutant_wr_addr[0]),
    .tbl0_wr_data (mutant_wr_data[0]), .tbl0_wr_mask (mutant_wr_mask[0]),
    .tbl1_rd_en (mutant_rd_en[1]), .tbl1_rd_addr (mutant_rd_addr[1]), .tbl1_rd_data (rd_data[1]),
    .tbl1_wr_en (mutant_wr_en[1]), .tbl1_wr_addr (mutant_wr_addr[1]),
    .tbl1_wr_data (mutant_wr_data[1]), .tbl1_wr_mask (mutant_wr_mask[1]),
    .tbl2_rd_en (mutant_rd_en[2]), .tbl2_rd_addr (mutant_rd_addr[2]), .tbl2_rd_data (rd_data[2]),
    .tbl2_wr_en (mutant_wr_en[2]), .tbl2_wr_addr (mutant_wr_addr[2]),
    .tbl2_wr_data (mutant_wr_data[2]), .tbl2_wr_mask (mutant_wr_mask[2])
  );

  // SHARED TABLES
  // The design drives the tables and both predictors read them. They stand for a set of
  // tables for each while the mutant would give its own the same reads and writes, which
  // is asserted below. Writes and read addresses count only while enabled.
  for (genvar k = 0; k < 3; k++) begin : g_table
    dbp_sram_128x64 u_sram (
      .clk          (clk),
      .rd_en        (design_rd_en[k]),
      .rd_addr      (design_rd_addr[k]),
      .rd_data      (rd_data[k]),
      .wr_en        (design_wr_en[k]),
      .wr_addr      (design_wr_addr[k]),
      .wr_data      (design_wr_data[k]),
      .wr_mask      (design_wr_mask[k]),
      .bist_sel     (bist_sel[k]),
      .bist_rd_en   (bist_rd_en[k]),
      .bist_rd_addr (bist_rd_addr[k]),
      .bist_wr_en   (bist_wr_en[k]),
      .bist_wr_addr (bist_wr_addr[k]),
      .bist_wr_data (bist_wr_data[k]),
      .bist_wr_mask (bist_wr_mask[k])
      // the test bypass of release 1.3 on, off as at test_mode 0
`ifdef TEST_BYPASS
      , .bypass_sel   (1'b0)
`endif
    );
  end

  // POWER-UP AND RESET
  // Each predictor powers up in a state of its own, with rst_n low, and they are compared
  // from the next cycle on. From one power-up state the first cycle cannot differ, because
  // the mutant changes only which edges load the row.
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first)
      assume (!rst_n);
  end

  // OUTPUTS AND TABLE PORTS
  always_comb begin
    if (!first) begin
      assert (design_out == mutant_out);
      for (int k = 0; k < 3; k++) begin
        assert (design_rd_en[k] == mutant_rd_en[k]);
        assert (!design_rd_en[k] || design_rd_addr[k] == mutant_rd_addr[k]);
        assert (design_wr_en[k] == mutant_wr_en[k]);
        if (design_wr_en[k]) begin
          assert (design_wr_addr[k] == mutant_wr_addr[k]);
          assert (design_wr_data[k] == mutant_wr_data[k]);
          assert (design_wr_mask[k] == mutant_wr_mask[k]);
        end
      end
    end
  end

endmodule
