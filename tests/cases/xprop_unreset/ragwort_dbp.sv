// Stand-in top whose mesh_valid register has no reset, for the four-state reset check.
module ragwort_dbp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_valid,
  input  logic [1:0]   ev_type,
  input  logic [45:0]  ev_addr,
  input  logic [47:0]  ev_pc,
  output logic         ev_pred_valid,
  output logic         ev_pred_dead,
  input  logic         chk_fill_valid,
  input  logic [15:0]  chk_fill_addr,
  input  logic         chk_snoop_valid,
  input  logic [15:0]  chk_snoop_addr,
  input  logic         chk_store_valid,
  input  logic [15:0]  chk_store_addr,
  output logic         chk_fill_hit,
  output logic         chk_fill_sent,
  output logic         chk_snoop_hit,
  output logic         chk_snoop_sent,
  output logic         chk_store_hit,
  output logic         chk_store_sent,
  input  logic         dl_valid,
  input  logic [511:0] dl_data,
  input  logic [45:0]  dl_addr,
  input  logic [17:0]  dl_meta,
  output logic         dl_ready,
  output logic         dl_done_valid,
  output logic         dl_done_sent,
  output logic [45:0]  dl_done_addr,
  input  logic         mesh_credit,
  output logic         mesh_valid,
  output logic [575:0] mesh_flit,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic [1:0] rst_sync;
  logic [1:0] reg_rst_sync;

  always_ff @(posedge clk)
    rst_sync <= {rst_sync[0], rst_n};

  always_ff @(posedge reg_clk)
    reg_rst_sync <= {reg_rst_sync[0], reg_rst_n};

  // CLK OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_sync[1]) begin
      ev_pred_valid <= 1'b0;
      chk_fill_hit <= 1'b0;
      chk_fill_sent <= 1'b0;
      chk_snoop_hit <= 1'b0;
      chk_snoop_sent <= 1'b0;
      chk_store_hit <= 1'b0;
      chk_store_sent <= 1'b0;
      dl_ready <= 1'b0;
      dl_done_valid <= 1'b0;
    end else begin
      ev_pred_valid <= ev_valid;
      chk_fill_hit <= chk_fill_valid;
      chk_fill_sent <= 1'b0;
      chk_snoop_hit <= chk_snoop_valid;
      chk_snoop_sent <= 1'b0;
      chk_store_hit <= chk_store_valid;
      chk_store_sent <= 1'b0;
      dl_ready <= 1'b1;
      dl_done_valid <= dl_valid;
    end
  end

  // The fault: mesh_valid only follows its own value and the credit pulse
  always_ff @(posedge clk)
    mesh_valid <= mesh_valid & !mesh_credit;

  // REG_CLK AND TCK OUTPUTS
  always_ff @(posedge reg_clk)
    reg_ack <= reg_rst_sync[1] & reg_req;

  always_ff @(negedge tck or negedge trst_n)
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdi & !tms;

  assign ev_pred_dead = 1'b0;
  assign dl_done_sent = 1'b0;
  assign dl_done_addr = '0;
  assign mesh_flit = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
