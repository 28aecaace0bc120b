// Dead-block predictor and demote buffer beside one core's private L2.
module ragwort_dbp #(
  parameter int          DEPTH        = 64,
  parameter logic [10:0] MANUFACTURER = 11'h000      // IDCODE field, fixed when the block is built
) (
  // L2 EVENT PORT
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_valid,
  input  logic [1:0]   ev_type,
  input  logic [45:0]  ev_addr,
  input  logic [47:0]  ev_pc,
  output logic         ev_pred_valid,
  output logic         ev_pred_dead,

  // L2 CHECK PORTS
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

  // L2 DATA PORT
  input  logic         dl_valid,
  input  logic [511:0] dl_data,
  input  logic [45:0]  dl_addr,
  input  logic [17:0]  dl_meta,
  output logic         dl_ready,
  output logic         dl_done_valid,
  output logic         dl_done_sent,
  output logic [45:0]  dl_done_addr,

  // MESH CHANNEL
  input  logic         mesh_credit,
  output logic         mesh_valid,
  output logic [575:0] mesh_flit,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst_sync_n;
  logic reg_rst_sync_n;

  dbp_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  dbp_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // CONFIGURATION AND STATUS
  logic [3:0]  cfg_threshold;
  logic [3:0]  cfg_sample_select;
  logic        cfg_predict_en;
  logic        cfg_train_en;
  logic        init_done;
  logic        bist_active;
  logic        ring_empty;
  logic [6:0]  ring_count;
  logic [3:0]  credits;
  logic        pred_hold;
  logic        dl_hold;

  // EVENT COUNTS
  logic        cnt_lookup;
  logic        cnt_dead;
  logic        cnt_trained;
  logic        cnt_forced;
  logic        cnt_skipped;
  logic        cnt_sent;
  logic        cnt_cancelled;

  // EVENT STAGE OUTPUTS
  logic        e1_answer;
  logic        e1_sample;
  logic [11:0] e1_sig;
  logic [5:0]  e1_set;
  logic [14:0] e1_tag;

  // TRAINING REQUEST
  logic        trn_valid;
  logic [11:0] trn_sig;
  logic [5:0]  trn_set;
  logic [14:0] trn_tag;
  logic        trn_dead;

  // MATCH AND RING
  logic             mt_port_valid;
  logic [15:0]      mt_port_tag;
  logic [DEPTH-1:0] mt_create;
  logic [DEPTH-1:0] mt_valid;
  logic [DEPTH-1:0] mt_committed;
  logic [DEPTH-1:0] mt_head;
  logic             mt_commit;
  logic [DEPTH-1:0] mt_cancel;
  logic             mt_port_cancel;

  // RING AND MESH
  logic         tx_credit_ok;
  logic         tx_commit;
  logic         tx_load;
  logic [575:0] tx_flit;

  // TAP AND BIST CONTROL
  logic         bist_req;
  logic         bist_ack;
  logic [7:0]   bist_mask;
  logic [71:0]  bist_status;

  // PREDICTOR TABLE PORTS
  logic        tbl0_rd_en,  tbl1_rd_en,  tbl2_rd_en;
  logic [6:0]  tbl0_rd_addr, tbl1_rd_addr, tbl2_rd_addr;
  logic [63:0] tbl0_rd_data, tbl1_rd_data, tbl2_rd_data;
  logic        tbl0_wr_en,  tbl1_wr_en,  tbl2_wr_en;
  logic [6:0]  tbl0_wr_addr, tbl1_wr_addr, tbl2_wr_addr;
  logic [63:0] tbl0_wr_data, tbl1_wr_data, tbl2_wr_data;
  logic [63:0] tbl0_wr_mask, tbl1_wr_mask, tbl2_wr_mask;

  // SAMPLER MACRO PORTS
  logic         smp_ce;
  logic         smp_we;
  logic [5:0]   smp_addr;
  logic [511:0] smp_wdata;
  logic [511:0] smp_rdata;

  // DEMOTE MACRO PORTS
  logic         dat_ce;
  logic         dat_we;
  logic [5:0]   dat_addr;
  logic [511:0] dat_wdata;
  logic [511:0] dat_rdata;
  logic         hdr_rd_en;
  logic [5:0]   hdr_rd_addr;
  logic [63:0]  hdr_rd_data;
  logic         hdr_wr_en;
  logic [5:0]   hdr_wr_addr;
  logic [63:0]  hdr_wr_data;
  logic [63:0]  hdr_wr_mask;

  // BIST PORTS
  logic        tbl0_bist_sel, tbl1_bist_sel, tbl2_bist_sel;
  logic        tbl0_bist_rd_en, tbl1_bist_rd_en, tbl2_bist_rd_en;
  logic [6:0]  tbl0_bist_rd_addr, tbl1_bist_rd_addr, tbl2_bist_rd_addr;
  logic        tbl0_bist_wr_en, tbl1_bist_wr_en, tbl2_bist_wr_en;
  logic [6:0]  tbl0_bist_wr_addr, tbl1_bist_wr_addr, tbl2_bist_wr_addr;
  logic [63:0] tbl0_bist_wr_data, tbl1_bist_wr_data, tbl2_bist_wr_data;
  logic [63:0] tbl0_bist_wr_mask, tbl1_bist_wr_mask, tbl2_bist_wr_mask;
  logic         smp0_bist_sel, smp1_bist_sel, dat0_bist_sel, dat1_bist_sel;
  logic         smp0_bist_ce, smp1_bist_ce, dat0_bist_ce, dat1_bist_ce;
  logic         smp0_bist_we, smp1_bist_we, dat0_bist_we, dat1_bist_we;
  logic [5:0]   smp0_bist_addr, smp1_bist_addr, dat0_bist_addr, dat1_bist_addr;
  logic [255:0] smp0_bist_wdata, smp1_bist_wdata, dat0_bist_wdata, dat1_bist_wdata;
  logic        hdr_bist_sel;
  logic        hdr_bist_rd_en;
  logic [5:0]  hdr_bist_rd_addr;
  logic        hdr_bist_wr_en;
  logic [5:0]  hdr_bist_wr_addr;
  logic [63:0] hdr_bist_wr_data;
  logic [63:0] hdr_bist_wr_mask;

  // L2 EVENT AND PREDICTION
  dbp_event u_event (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .ev_valid          (ev_valid),
    .ev_type           (ev_type),
    .ev_addr           (ev_addr),
    .ev_pc             (ev_pc),
    .cfg_sample_select (cfg_sample_select),
    .cfg_train_en      (cfg_train_en),
    .e1_answer         (e1_answer),
    .e1_sample         (e1_sample),
    .e1_sig            (e1_sig),
    .e1_set            (e1_set),
    .e1_tag            (e1_tag)
  );

  dbp_predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .e1_answer      (e1_answer),
    .e1_sig         (e1_sig),
    .e1_set         (e1_set),
    .e1_tag         (e1_tag),
    .trn_valid      (trn_valid),
    .trn_sig        (trn_sig),
    .trn_set        (trn_set),
    .trn_tag        (trn_tag),
    .trn_dead       (trn_dead),
    .cfg_threshold  (cfg_threshold),
    .cfg_predict_en (cfg_predict_en),
    .pred_hold      (pred_hold),
    .ev_pred_valid  (ev_pred_valid),
    .ev_pred_dead   (ev_pred_dead),
    .cnt_lookup     (cnt_lookup),
    .cnt_dead       (cnt_dead),
    .cnt_trained    (cnt_trained),
    .cnt_forced     (cnt_forced),
    .tbl0_rd_en     (tbl0_rd_en),
    .tbl0_rd_addr   (tbl0_rd_addr),
    .tbl0_rd_data   (tbl0_rd_data),
    .tbl0_wr_en     (tbl0_wr_en),
    .tbl0_wr_addr   (tbl0_wr_addr),
    .tbl0_wr_data   (tbl0_wr_data),
    .tbl0_wr_mask   (tbl0_wr_mask),
    .tbl1_rd_en     (tbl1_rd_en),
    .tbl1_rd_addr   (tbl1_rd_addr),
    .tbl1_rd_data   (tbl1_rd_data),
    .tbl1_wr_en     (tbl1_wr_en),
    .tbl1_wr_addr   (tbl1_wr_addr),
    .tbl1_wr_data   (tbl1_wr_data),
    .tbl1_wr_mask   (tbl1_wr_mask),
    .tbl2_rd_en     (tbl2_rd_en),
    .tbl2_rd_addr   (tbl2_rd_addr),
    .tbl2_rd_data   (tbl2_rd_data),
    .tbl2_wr_en     (tbl2_wr_en),
    .tbl2_wr_addr   (tbl2_wr_addr),
    .tbl2_wr_data   (tbl2_wr_data),
    .tbl2_wr_mask   (tbl2_wr_mask)
  );

  dbp_sampler u_sampler (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .e1_sample   (e1_sample),
    .e1_sig      (e1_sig),
    .e1_set      (e1_set),
    .e1_tag      (e1_tag),
    .pred_hold   (pred_hold),
    .trn_valid   (trn_valid),
    .trn_sig     (trn_sig),
    .trn_set     (trn_set),
    .trn_tag     (trn_tag),
    .trn_dead    (trn_dead),
    .cnt_skipped (cnt_skipped),
    .smp_ce      (smp_ce),
    .smp_we      (smp_we),
    .smp_addr    (smp_addr),
    .smp_wdata   (smp_wdata),
    .smp_rdata   (smp_rdata)
  );

  // ADDRESS MATCH AND DEMOTE BUFFER
  dbp_match #(
    .DEPTH (DEPTH)
  ) u_match (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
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
    .mt_port_valid   (mt_port_valid),
    .mt_port_tag     (mt_port_tag),
    .mt_create       (mt_create),
    .mt_valid        (mt_valid),
    .mt_committed    (mt_committed),
    .mt_head         (mt_head),
    .mt_commit       (mt_commit),
    .mt_cancel       (mt_cancel),
    .mt_port_cancel  (mt_port_cancel)
  );

  dbp_demote #(
    .DEPTH (DEPTH)
  ) u_demote (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .dl_hold        (dl_hold),
    .dl_valid       (dl_valid),
    .dl_data        (dl_data),
    .dl_addr        (dl_addr),
    .dl_meta        (dl_meta),
    .dl_ready       (dl_ready),
    .dl_done_valid  (dl_done_valid),
    .dl_done_sent   (dl_done_sent),
    .dl_done_addr   (dl_done_addr),
    .ring_empty     (ring_empty),
    .ring_count     (ring_count),
    .cnt_sent       (cnt_sent),
    .cnt_cancelled  (cnt_cancelled),
    .dat_ce         (dat_ce),
    .dat_we         (dat_we),
    .dat_addr       (dat_addr),
    .dat_wdata      (dat_wdata),
    .dat_rdata      (dat_rdata),
    .hdr_rd_en      (hdr_rd_en),
    .hdr_rd_addr    (hdr_rd_addr),
    .hdr_rd_data    (hdr_rd_data),
    .hdr_wr_en      (hdr_wr_en),
    .hdr_wr_addr    (hdr_wr_addr),
    .hdr_wr_data    (hdr_wr_data),
    .hdr_wr_mask    (hdr_wr_mask),
    .mt_port_valid  (mt_port_valid),
    .mt_port_tag    (mt_port_tag),
    .mt_create      (mt_create),
    .mt_valid       (mt_valid),
    .mt_committed   (mt_committed),
    .mt_head        (mt_head),
    .mt_commit      (mt_commit),
    .mt_cancel      (mt_cancel),
    .mt_port_cancel (mt_port_cancel),
    .tx_credit_ok   (tx_credit_ok),
    .tx_commit      (tx_commit),
    .tx_load        (tx_load),
    .tx_flit        (tx_flit)
  );

  dbp_mesh_tx u_mesh_tx (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .mesh_credit  (mesh_credit),
    .mesh_valid   (mesh_valid),
    .mesh_flit    (mesh_flit),
    .credits      (credits),
    .tx_credit_ok (tx_credit_ok),
    .tx_commit    (tx_commit),
    .tx_load      (tx_load),
    .tx_flit      (tx_flit)
  );

  // REGISTER BLOCK
  dbp_regs u_regs (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .cfg_threshold     (cfg_threshold),
    .cfg_sample_select (cfg_sample_select),
    .cfg_predict_en    (cfg_predict_en),
    .cfg_train_en      (cfg_train_en),
    .init_done         (init_done),
    .bist_active       (bist_active),
    .ring_empty        (ring_empty),
    .ring_count        (ring_count),
    .credits           (credits),
    .cnt_lookup        (cnt_lookup),
    .cnt_dead          (cnt_dead),
    .cnt_trained       (cnt_trained),
    .cnt_forced        (cnt_forced),
    .cnt_skipped       (cnt_skipped),
    .cnt_sent          (cnt_sent),
    .cnt_cancelled     (cnt_cancelled)
  );

  // TAP
  dbp_tap #(
    .MANUFACTURER (MANUFACTURER)
  ) u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_req    (bist_req),
    .bist_mask   (bist_mask),
    .bist_ack    (bist_ack),
    .bist_active (bist_active),
    .bist_status (bist_status)
  );

  // MEMORY BIST
  dbp_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .bist_req          (bist_req),
    .bist_ack          (bist_ack),
    .bist_mask         (bist_mask),
    .ring_empty        (ring_empty),
    .pred_hold         (pred_hold),
    .dl_hold           (dl_hold),
    .init_done         (init_done),
    .bist_active       (bist_active),
    .bist_status       (bist_status),
    .tbl0_bist_sel     (tbl0_bist_sel),
    .tbl0_bist_rd_en   (tbl0_bist_rd_en),
    .tbl0_bist_rd_addr (tbl0_bist_rd_addr),
    .tbl0_bist_wr_en   (tbl0_bist_wr_en),
    .tbl0_bist_wr_addr (tbl0_bist_wr_addr),
    .tbl0_bist_wr_data (tbl0_bist_wr_data),
    .tbl0_bist_wr_mask (tbl0_bist_wr_mask),
    .tbl0_rd_data      (tbl0_rd_data),
    .tbl1_bist_sel     (tbl1_bist_sel),
    .tbl1_bist_rd_en   (tbl1_bist_rd_en),
    .tbl1_bist_rd_addr (tbl1_bist_rd_addr),
    .tbl1_bist_wr_en   (tbl1_bist_wr_en),
    .tbl1_bist_wr_addr (tbl1_bist_wr_addr),
    .tbl1_bist_wr_data (tbl1_bist_wr_data),
    .tbl1_bist_wr_mask (tbl1_bist_wr_mask),
    .tbl1_rd_data      (tbl1_rd_data),
    .tbl2_bist_sel     (tbl2_bist_sel),
    .tbl2_bist_rd_en   (tbl2_bist_rd_en),
    .tbl2_bist_rd_addr (tbl2_bist_rd_addr),
    .tbl2_bist_wr_en   (tbl2_bist_wr_en),
    .tbl2_bist_wr_addr (tbl2_bist_wr_addr),
    .tbl2_bist_wr_data (tbl2_bist_wr_data),
    .tbl2_bist_wr_mask (tbl2_bist_wr_mask),
    .tbl2_rd_data      (tbl2_rd_data),
    .smp0_bist_sel     (smp0_bist_sel),
    .smp0_bist_ce      (smp0_bist_ce),
    .smp0_bist_we      (smp0_bist_we),
    .smp0_bist_addr    (smp0_bist_addr),
    .smp0_bist_wdata   (smp0_bist_wdata),
    .smp0_rdata        (smp_rdata[255:0]),
    .smp1_bist_sel     (smp1_bist_sel),
    .smp1_bist_ce      (smp1_bist_ce),
    .smp1_bist_we      (smp1_bist_we),
    .smp1_bist_addr    (smp1_bist_addr),
    .smp1_bist_wdata   (smp1_bist_wdata),
    .smp1_rdata        (smp_rdata[511:256]),
    .dat0_bist_sel     (dat0_bist_sel),
    .dat0_bist_ce      (dat0_bist_ce),
    .dat0_bist_we      (dat0_bist_we),
    .dat0_bist_addr    (dat0_bist_addr),
    .dat0_bist_wdata   (dat0_bist_wdata),
    .dat0_rdata        (dat_rdata[255:0]),
    .dat1_bist_sel     (dat1_bist_sel),
    .dat1_bist_ce      (dat1_bist_ce),
    .dat1_bist_we      (dat1_bist_we),
    .dat1_bist_addr    (dat1_bist_addr),
    .dat1_bist_wdata   (dat1_bist_wdata),
    .dat1_rdata        (dat_rdata[511:256]),
    .hdr_bist_sel      (hdr_bist_sel),
    .hdr_bist_rd_en    (hdr_bist_rd_en),
    .hdr_bist_rd_addr  (hdr_bist_rd_addr),
    .hdr_bist_wr_en    (hdr_bist_wr_en),
    .hdr_bist_wr_addr  (hdr_bist_wr_addr),
    .hdr_bist_wr_data  (hdr_bist_wr_data),
    .hdr_bist_wr_mask  (hdr_bist_wr_mask),
    .hdr_rd_data       (hdr_rd_data)
  );

  // PREDICTOR TABLES
  dbp_sram_128x64 u_sram_tbl0 (
    .clk          (clk),
    .rd_en        (tbl0_rd_en),
    .rd_addr      (tbl0_rd_addr),
    .rd_data      (tbl0_rd_data),
    .wr_en        (tbl0_wr_en),
    .wr_addr      (tbl0_wr_addr),
    .wr_data      (tbl0_wr_data),
    .wr_mask      (tbl0_wr_mask),
    .bist_sel     (tbl0_bist_sel),
    .bist_rd_en   (tbl0_bist_rd_en),
    .bist_rd_addr (tbl0_bist_rd_addr),
    .bist_wr_en   (tbl0_bist_wr_en),
    .bist_wr_addr (tbl0_bist_wr_addr),
    .bist_wr_data (tbl0_bist_wr_data),
    .bist_wr_mask (tbl0_bist_wr_mask)
  );

  dbp_sram_128x64 u_sram_tbl1 (
    .clk          (clk),
    .rd_en        (tbl1_rd_en),
    .rd_addr      (tbl1_rd_addr),
    .rd_data      (tbl1_rd_data),
    .wr_en        (tbl1_wr_en),
    .wr_addr      (tbl1_wr_addr),
    .wr_data      (tbl1_wr_data),
    .wr_mask      (tbl1_wr_mask),
    .bist_sel     (tbl1_bist_sel),
    .bist_rd_en   (tbl1_bist_rd_en),
    .bist_rd_addr (tbl1_bist_rd_addr),
    .bist_wr_en   (tbl1_bist_wr_en),
    .bist_wr_addr (tbl1_bist_wr_addr),
    .bist_wr_data (tbl1_bist_wr_data),
    .bist_wr_mask (tbl1_bist_wr_mask)
  );

  dbp_sram_128x64 u_sram_tbl2 (
    .clk          (clk),
    .rd_en        (tbl2_rd_en),
    .rd_addr      (tbl2_rd_addr),
    .rd_data      (tbl2_rd_data),
    .wr_en        (tbl2_wr_en),
    .wr_addr      (tbl2_wr_addr),
    .wr_data      (tbl2_wr_data),
    .wr_mask      (tbl2_wr_mask),
    .bist_sel     (tbl2_bist_sel),
    .bist_rd_en   (tbl2_bist_rd_en),
    .bist_rd_addr (tbl2_bist_rd_addr),
    .bist_wr_en   (tbl2_bist_wr_en),
    .bist_wr_addr (tbl2_bist_wr_addr),
    .bist_wr_data (tbl2_bist_wr_data),
    .bist_wr_mask (tbl2_bist_wr_mask)
  );

  // SAMPLER MACROS
  dbp_sram_64x256 u_sram_smp0 (
    .clk        (clk),
    .ce         (smp_ce),
    .we         (smp_we),
    .addr       (smp_addr),
    .wdata      (smp_wdata[255:0]),
    .rdata      (smp_rdata[255:0]),
    .bist_sel   (smp0_bist_sel),
    .bist_ce    (smp0_bist_ce),
    .bist_we    (smp0_bist_we),
    .bist_addr  (smp0_bist_addr),
    .bist_wdata (smp0_bist_wdata)
  );

  dbp_sram_64x256 u_sram_smp1 (
    .clk        (clk),
    .ce         (smp_ce),
    .we         (smp_we),
    .addr       (smp_addr),
    .wdata      (smp_wdata[511:256]),
    .rdata      (smp_rdata[511:256]),
    .bist_sel   (smp1_bist_sel),
    .bist_ce    (smp1_bist_ce),
    .bist_we    (smp1_bist_we),
    .bist_addr  (smp1_bist_addr),
    .bist_wdata (smp1_bist_wdata)
  );

  // DEMOTE DATA AND HEADER MACROS
  dbp_sram_64x256 u_sram_dat0 (
    .clk        (clk),
    .ce         (dat_ce),
    .we         (dat_we),
    .addr       (dat_addr),
    .wdata      (dat_wdata[255:0]),
    .rdata      (dat_rdata[255:0]),
    .bist_sel   (dat0_bist_sel),
    .bist_ce    (dat0_bist_ce),
    .bist_we    (dat0_bist_we),
    .bist_addr  (dat0_bist_addr),
    .bist_wdata (dat0_bist_wdata)
  );

  dbp_sram_64x256 u_sram_dat1 (
    .clk        (clk),
    .ce         (dat_ce),
    .we         (dat_we),
    .addr       (dat_addr),
    .wdata      (dat_wdata[511:256]),
    .rdata      (dat_rdata[511:256]),
    .bist_sel   (dat1_bist_sel),
    .bist_ce    (dat1_bist_ce),
    .bist_we    (dat1_bist_we),
    .bist_addr  (dat1_bist_addr),
    .bist_wdata (dat1_bist_wdata)
  );

  dbp_sram_64x64 u_sram_hdr (
    .clk          (clk),
    .rd_en        (hdr_rd_en),
    .rd_addr      (hdr_rd_addr),
    .rd_data      (hdr_rd_data),
    .wr_en        (hdr_wr_en),
    .wr_addr      (hdr_wr_addr),
    .wr_data      (hdr_wr_data),
    .wr_mask      (hdr_wr_mask),
    .bist_sel     (hdr_bist_sel),
    .bist_rd_en   (hdr_bist_rd_en),
    .bist_rd_addr (hdr_bist_rd_addr),
    .bist_wr_en   (hdr_bist_wr_en),
    .bist_wr_addr (hdr_bist_wr_addr),
    .bist_wr_data (hdr_bist_wr_data),
    .bist_wr_mask (hdr_bist_wr_mask)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
