// Memory BIST controller with one March engine for each SRAM.
module dbp_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_req,                // tck domain level
  output logic         bist_ack,
  input  logic [7:0]   bist_mask,               // stable while bist_req is high
  input  logic         ring_empty,
  output logic         pred_hold,
  output logic         dl_hold,
  output logic         init_done,
  output logic         bist_active,
  output logic [71:0]  bist_status,
  output logic         tbl0_bist_sel,
  output logic         tbl0_bist_rd_en,
  output logic [6:0]   tbl0_bist_rd_addr,
  output logic         tbl0_bist_wr_en,
  output logic [6:0]   tbl0_bist_wr_addr,
  output logic [63:0]  tbl0_bist_wr_data,
  output logic [63:0]  tbl0_bist_wr_mask,
  input  logic [63:0]  tbl0_rd_data,
  output logic         tbl1_bist_sel,
  output logic         tbl1_bist_rd_en,
  output logic [6:0]   tbl1_bist_rd_addr,
  output logic         tbl1_bist_wr_en,
  output logic [6:0]   tbl1_bist_wr_addr,
  output logic [63:0]  tbl1_bist_wr_data,
  output logic [63:0]  tbl1_bist_wr_mask,
  input  logic [63:0]  tbl1_rd_data,
  output logic         tbl2_bist_sel,
  output logic         tbl2_bist_rd_en,
  output logic [6:0]   tbl2_bist_rd_addr,
  output logic         tbl2_bist_wr_en,
  output logic [6:0]   tbl2_bist_wr_addr,
  output logic [63:0]  tbl2_bist_wr_data,
  output logic [63:0]  tbl2_bist_wr_mask,
  input  logic [63:0]  tbl2_rd_data,
  output logic         smp0_bist_sel,
  output logic         smp0_bist_ce,
  output logic         smp0_bist_we,
  output logic [5:0]   smp0_bist_addr,
  output logic [255:0] smp0_bist_wdata,
  input  logic [255:0] smp0_rdata,
  output logic         smp1_bist_sel,
  output logic         smp1_bist_ce,
  output logic         smp1_bist_we,
  output logic [5:0]   smp1_bist_addr,
  output logic [255:0] smp1_bist_wdata,
  input  logic [255:0] smp1_rdata,
  output logic         dat0_bist_sel,
  output logic         dat0_bist_ce,
  output logic         dat0_bist_we,
  output logic [5:0]   dat0_bist_addr,
  output logic [255:0] dat0_bist_wdata,
  input  logic [255:0] dat0_rdata,
  output logic         dat1_bist_sel,
  output logic         dat1_bist_ce,
  output logic         dat1_bist_we,
  output logic [5:0]   dat1_bist_addr,
  output logic [255:0] dat1_bist_wdata,
  input  logic [255:0] dat1_rdata,
  output logic         hdr_bist_sel,
  output logic         hdr_bist_rd_en,
  output logic [5:0]   hdr_bist_rd_addr,
  output logic         hdr_bist_wr_en,
  output logic [5:0]   hdr_bist_wr_addr,
  output logic [63:0]  hdr_bist_wr_data,
  output logic [63:0]  hdr_bist_wr_mask,
  input  logic [63:0]  hdr_rd_data
);

  logic       req_level;
  logic       req_level_prev;
  logic       req_rise;
  logic       ack_level;
  logic [7:0] run_mask;
  logic       sweep_start;
  logic       running;
  logic       run_start;
  logic [2:0] wait_count;
  logic       active;
  logic       sweep_busy;
  logic [7:0] done;
  logic [7:0] pass;
  logic [6:0] fail_addr [8];
  logic [5:0] smp0_fail_addr;
  logic [5:0] smp1_fail_addr;
  logic [5:0] dat0_fail_addr;
  logic [5:0] dat1_fail_addr;
  logic [5:0] hdr_fail_addr;
  logic [7:0] start;
  logic       all_done;

  // TAP REQUEST
  dbp_sync u_req_sync (
    .clk (clk),
    .d   (bist_req),
    .q   (req_level)
  );

  // The previous level has no reset and follows the request through rst_n, so a
  // request that is already high when the reset ends makes no edge.
  always_ff @(posedge clk) begin
    req_level_prev <= req_level;
  end

  assign req_rise = req_level && !req_level_prev;

  // The acknowledge waits for the run to start, so the TAP holds its request through
  // the wait and trst_n can still withdraw it.
  always_ff @(posedge clk) begin
    ack_level <= req_level && req_level_prev && !(active && !running);
  end

  assign bist_ack = ack_level;

  always_ff @(posedge clk) begin
    if (req_rise && !active)
      run_mask <= bist_mask;
  end

  // CONTROL
  // The engines take the macros six cycles after the holds rise, and only with the ring
  // empty, so the held units can finish the macro accesses already in their pipelines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start <= 1'b1;
      init_done   <= 1'b0;
      active      <= 1'b0;
      running     <= 1'b0;
      run_start   <= 1'b0;
      wait_count  <= 3'd0;
    end else begin
      sweep_start <= 1'b0;
      run_start   <= 1'b0;

      if (!init_done && !sweep_start && !sweep_busy)
        init_done <= 1'b1;

      if (!active) begin
        if (req_rise) begin
          active     <= 1'b1;
          wait_count <= 3'd0;
        end
      end else if (!running) begin
        if (!req_level)
          active <= 1'b0;
        else if (!wait_count[2])
          wait_count <= wait_count + 3'd1;
        else if (ring_empty && init_done) begin
          running   <= 1'b1;
          run_start <= 1'b1;
        end
      end else if (!run_start && all_done) begin
        running <= 1'b0;
        active  <= 1'b0;
        // A run that tested part of the predictor and sampler leaves the others as
        // they were, and half a sampler set breaks the LRU ranks, so all five are
        // swept to zero again.
        if (|run_mask[4:0]) begin
          sweep_start <= 1'b1;
          init_done   <= 1'b0;
        end
      end
    end
  end

  assign sweep_busy  = tbl0_bist_sel || tbl1_bist_sel || tbl2_bist_sel || smp0_bist_sel || smp1_bist_sel;
  assign start       = {8{run_start}} & run_mask;
  assign all_done    = &(done | ~run_mask);
  assign pred_hold   = !init_done || active;
  assign dl_hold     = active;
  assign bist_active = active;

  // STATUS
  assign fail_addr[3] = {1'b0, smp0_fail_addr};
  assign fail_addr[4] = {1'b0, smp1_fail_addr};
  assign fail_addr[5] = {1'b0, dat0_fail_addr};
  assign fail_addr[6] = {1'b0, dat1_fail_addr};
  assign fail_addr[7] = {1'b0, hdr_fail_addr};

  assign bist_status = {fail_addr[7], fail_addr[6], fail_addr[5], fail_addr[4],
                        fail_addr[3], fail_addr[2], fail_addr[1], fail_addr[0], pass, done};

  // PREDICTOR TABLES
  dbp_mbist_1r1w #(
    .AW (7),
    .DW (64)
  ) u_tbl0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (sweep_start),
    .start        (start[0]),
    .done         (done[0]),
    .pass         (pass[0]),
    .fail_addr    (fail_addr[0]),
    .bist_sel     (tbl0_bist_sel),
    .bist_rd_en   (tbl0_bist_rd_en),
    .bist_rd_addr (tbl0_bist_rd_addr),
    .bist_wr_en   (tbl0_bist_wr_en),
    .bist_wr_addr (tbl0_bist_wr_addr),
    .bist_wr_data (tbl0_bist_wr_data),
    .bist_wr_mask (tbl0_bist_wr_mask),
    .rd_data      (tbl0_rd_data)
  );

  dbp_mbist_1r1w #(
    .AW (7),
    .DW (64)
  ) u_tbl1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (sweep_start),
    .start        (start[1]),
    .done         (done[1]),
    .pass         (pass[1]),
    .fail_addr    (fail_addr[1]),
    .bist_sel     (tbl1_bist_sel),
    .bist_rd_en   (tbl1_bist_rd_en),
    .bist_rd_addr (tbl1_bist_rd_addr),
    .bist_wr_en   (tbl1_bist_wr_en),
    .bist_wr_addr (tbl1_bist_wr_addr),
    .bist_wr_data (tbl1_bist_wr_data),
    .bist_wr_mask (tbl1_bist_wr_mask),
    .rd_data      (tbl1_rd_data)
  );

  dbp_mbist_1r1w #(
    .AW (7),
    .DW (64)
  ) u_tbl2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (sweep_start),
    .start        (start[2]),
    .done         (done[2]),
    .pass         (pass[2]),
    .fail_addr    (fail_addr[2]),
    .bist_sel     (tbl2_bist_sel),
    .bist_rd_en   (tbl2_bist_rd_en),
    .bist_rd_addr (tbl2_bist_rd_addr),
    .bist_wr_en   (tbl2_bist_wr_en),
    .bist_wr_addr (tbl2_bist_wr_addr),
    .bist_wr_data (tbl2_bist_wr_data),
    .bist_wr_mask (tbl2_bist_wr_mask),
    .rd_data      (tbl2_rd_data)
  );

  // SAMPLER
  dbp_mbist_sp #(
    .AW (6),
    .DW (256)
  ) u_smp0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep      (sweep_start),
    .start      (start[3]),
    .done       (done[3]),
    .pass       (pass[3]),
    .fail_addr  (smp0_fail_addr),
    .bist_sel   (smp0_bist_sel),
    .bist_ce    (smp0_bist_ce),
    .bist_we    (smp0_bist_we),
    .bist_addr  (smp0_bist_addr),
    .bist_wdata (smp0_bist_wdata),
    .rdata      (smp0_rdata)
  );

  dbp_mbist_sp #(
    .AW (6),
    .DW (256)
  ) u_smp1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep      (sweep_start),
    .start      (start[4]),
    .done       (done[4]),
    .pass       (pass[4]),
    .fail_addr  (smp1_fail_addr),
    .bist_sel   (smp1_bist_sel),
    .bist_ce    (smp1_bist_ce),
    .bist_we    (smp1_bist_we),
    .bist_addr  (smp1_bist_addr),
    .bist_wdata (smp1_bist_wdata),
    .rdata      (smp1_rdata)
  );

  // DEMOTE DATA AND HEADER
  dbp_mbist_sp #(
    .AW (6),
    .DW (256)
  ) u_dat0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep      (1'b0),
    .start      (start[5]),
    .done       (done[5]),
    .pass       (pass[5]),
    .fail_addr  (dat0_fail_addr),
    .bist_sel   (dat0_bist_sel),
    .bist_ce    (dat0_bist_ce),
    .bist_we    (dat0_bist_we),
    .bist_addr  (dat0_bist_addr),
    .bist_wdata (dat0_bist_wdata),
    .rdata      (dat0_rdata)
  );

  dbp_mbist_sp #(
    .AW (6),
    .DW (256)
  ) u_dat1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep      (1'b0),
    .start      (start[6]),
    .done       (done[6]),
    .pass       (pass[6]),
    .fail_addr  (dat1_fail_addr),
    .bist_sel   (dat1_bist_sel),
    .bist_ce    (dat1_bist_ce),
    .bist_we    (dat1_bist_we),
    .bist_addr  (dat1_bist_addr),
    .bist_wdata (dat1_bist_wdata),
    .rdata      (dat1_rdata)
  );

  dbp_mbist_1r1w #(
    .AW (6),
    .DW (64)
  ) u_hdr (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep        (1'b0),
    .start        (start[7]),
    .done         (done[7]),
    .pass         (pass[7]),
    .fail_addr    (hdr_fail_addr),
    .bist_sel     (hdr_bist_sel),
    .bist_rd_en   (hdr_bist_rd_en),
    .bist_rd_addr (hdr_bist_rd_addr),
    .bist_wr_en   (hdr_bist_wr_en),
    .bist_wr_addr (hdr_bist_wr_addr),
    .bist_wr_data (hdr_bist_wr_data),
    .bist_wr_mask (hdr_bist_wr_mask),
    .rd_data      (hdr_rd_data)
  );

endmodule
