// The block's tables are swept and unread in the cycle after each reset edge.
module mutant13_reset (
  input logic         clk,
  input logic         rst_n,
  input logic         ev_valid,
  input logic [1:0]   ev_type,
  input logic [45:0]  ev_addr,
  input logic [47:0]  ev_pc,
  input logic         chk_fill_valid,
  input logic [15:0]  chk_fill_addr,
  input logic         chk_snoop_valid,
  input logic [15:0]  chk_snoop_addr,
  input logic         chk_store_valid,
  input logic [15:0]  chk_store_addr,
  input logic         dl_valid,
  input logic [511:0] dl_data,
  input logic [45:0]  dl_addr,
  input logic [17:0]  dl_meta,
  input logic         mesh_credit,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_we,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         trst_n,
  input logic         tms,
  input logic         tdi,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in
);

  // BLOCK
  // The register clock and TCK are tied to clk. The property follows from the reset
  // branch of clk registers alone, so the other clocks cannot change it.
  ragwort_dbp u_block (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev_valid        (ev_valid),
    .ev_type         (ev_type),
    .ev_addr         (ev_addr),
    .ev_pc           (ev_pc),
    .ev_pred_valid   (),
    .ev_pred_dead    (),
    .chk_fill_valid  (chk_fill_valid),
    .chk_fill_addr   (chk_fill_addr),
    .chk_snoop_valid (chk_snoop_valid),
    .chk_snoop_addr  (chk_snoop_addr),
    .chk_store_valid (chk_store_valid),
    .chk_store_addr  (chk_store_addr),
    .chk_fill_hit    (),
    .chk_fill_sent   (),
    .chk_snoop_hit   (),
    .chk_snoop_sent  (),
    .chk_store_hit   (),
    .chk_store_sent  (),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .dl_addr         (dl_addr),
    .dl_meta         (dl_meta),
    .dl_ready        (),
    .dl_done_valid   (),
    .dl_done_sent    (),
    .dl_done_addr    (),
    .mesh_credit     (mesh_credit),
    .mesh_valid      (),
    .mesh_flit       (),
    .reg_clk         (clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (),
    .reg_rdata       (),
    .tck             (clk),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        ()
  );

  // AFTER A RESET EDGE
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    reset_seen <= !u_block.rst_sync_n;

  always_comb begin
    if (reset_seen) begin
      assert (u_block.u_mbist.sweep_start);
      assert (!u_block.tbl2_rd_en);
    end
  end

endmodule
