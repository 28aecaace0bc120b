// Sampled sets with LRU ranks, and the training requests they issue.
module dbp_sampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         e1_sample,
  input  logic [11:0]  e1_sig,
  input  logic [5:0]   e1_set,
  input  logic [14:0]  e1_tag,
  input  logic         pred_hold,
  output logic         trn_valid,
  output logic [11:0]  trn_sig,
  output logic [5:0]   trn_set,
  output logic [14:0]  trn_tag,
  output logic         trn_dead,
  output logic         cnt_skipped,
  output logic         smp_ce,
  output logic         smp_we,
  output logic [5:0]   smp_addr,
  output logic [511:0] smp_wdata,
  input  logic [511:0] smp_rdata
);

  localparam int WAYS = 16;
  localparam int ROW_GROUPS = 8;       // 64 flops behind each clock gate

  // ACCEPT
  logic compare_valid;
  logic write_valid;
  logic busy;
  logic accept;

  assign busy   = compare_valid || write_valid;
  assign accept = e1_sample && !pred_hold && !busy;

  // COMPARE STAGE
  logic [5:0]  compare_set;
  logic [14:0] compare_tag;
  logic [11:0] compare_sig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      cnt_skipped   <= 1'b0;
    end else begin
      compare_valid <= accept;
      cnt_skipped   <= e1_sample && !pred_hold && busy;
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= e1_set;
    compare_tag <= e1_tag;
    compare_sig <= e1_sig;
  end

  // WAY FIELDS
  logic [31:0]     way       [WAYS];
  logic [3:0]      way_rank  [WAYS];
  logic [11:0]     way_sig   [WAYS];
  logic [14:0]     way_tag   [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_oldest;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way[w]        = smp_rdata[32*w +: 32];
    assign way_valid[w]  = way[w][31];
    assign way_sig[w]    = way[w][15:4];
    assign way_tag[w]    = way[w][30:16];
    assign way_rank[w]   = way[w][3:0];
    assign way_hit[w]    = way_valid[w] && (way_tag[w] == compare_tag);
    assign way_oldest[w] = way_valid[w] && (way_rank[w] == 4'd15);
  end

  // VICTIM
  logic            set_hit;
  logic            set_full;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] victim;
  logic [3:0]      hit_rank;
  logic [11:0]     hit_sig;
  logic [11:0]     oldest_sig;
  logic [14:0]     oldest_tag;

  assign set_hit  = |way_hit;
  assign set_full = &way_valid;
  assign way_free = ~way_valid & (way_valid + 16'd1);     // lowest invalid way
  assign victim   = set_hit ? way_hit : (set_full ? way_oldest : way_free);

  always_comb begin
    hit_rank   = 4'd0;
    hit_sig    = 12'd0;
    oldest_sig = 12'd0;
    oldest_tag = 15'd0;
    for (int w = 0; w < WAYS; w++) begin
      hit_rank   = hit_rank | ({4{way_hit[w]}} & way_rank[w]);
      hit_sig    = hit_sig | ({12{way_hit[w]}} & way_sig[w]);
      oldest_sig = oldest_sig | ({12{way_oldest[w]}} & way_sig[w]);
      oldest_tag = oldest_tag | ({15{way_oldest[w]}} & way_tag[w]);
    end
  end

  // TRAINING REQUEST
  assign trn_valid = compare_valid && !pred_hold && (set_hit || set_full);
  assign trn_dead  = !set_hit;
  assign trn_sig   = set_hit ? hit_sig : oldest_sig;
  assign trn_set   = compare_set;
  assign trn_tag   = set_hit ? compare_tag : oldest_tag;

  // NEW ROW
  logic [511:0] row_next;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (victim[w]) begin
        row_next[32*w +: 32] = {1'b1, compare_tag, compare_sig, 4'd0};
      end else if (way_valid[w] && (!set_hit || way_rank[w] < hit_rank)) begin
        row_next[32*w +: 32] = {way[w][31:4], way_rank[w] + 4'd1};
      end else begin
        row_next[32*w +: 32] = way[w];
      end
    end
  end

  // WRITE STAGE
  logic [5:0] write_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= compare_set;
  end

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_row
    logic        row_clk;
    logic [63:0] row;

    dbp_icg u_row_icg (
      .clk       (clk),
      .enable    (compare_valid),
      .test_mode (test_mode),
      .gclk      (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= row_next[64*g +: 64];
    end

    assign smp_wdata[64*g +: 64] = row;
  end

  // MACRO PORT
  assign smp_ce   = accept || write_valid;
  assign smp_we   = write_valid;
  assign smp_addr = write_valid ? write_set : e1_set;

endmodule
