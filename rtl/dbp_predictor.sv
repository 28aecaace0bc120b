// Counter tables, dead vote, training queue and counter update.
module dbp_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        e1_answer,
  input  logic [11:0] e1_sig,
  input  logic [5:0]  e1_set,
  input  logic [14:0] e1_tag,
  input  logic        trn_valid,
  input  logic [11:0] trn_sig,
  input  logic [5:0]  trn_set,
  input  logic [14:0] trn_tag,
  input  logic        trn_dead,
  input  logic [3:0]  cfg_threshold,
  input  logic        cfg_predict_en,
  input  logic        pred_hold,
  output logic        ev_pred_valid,
  output logic        ev_pred_dead,
  output logic        cnt_lookup,
  output logic        cnt_dead,
  output logic        cnt_trained,
  output logic        cnt_forced,
  output logic        tbl0_rd_en,
  output logic [6:0]  tbl0_rd_addr,
  input  logic [63:0] tbl0_rd_data,
  output logic        tbl0_wr_en,
  output logic [6:0]  tbl0_wr_addr,
  output logic [63:0] tbl0_wr_data,
  output logic [63:0] tbl0_wr_mask,
  output logic        tbl1_rd_en,
  output logic [6:0]  tbl1_rd_addr,
  input  logic [63:0] tbl1_rd_data,
  output logic        tbl1_wr_en,
  output logic [6:0]  tbl1_wr_addr,
  output logic [63:0] tbl1_wr_data,
  output logic [63:0] tbl1_wr_mask,
  output logic        tbl2_rd_en,
  output logic [6:0]  tbl2_rd_addr,
  input  logic [63:0] tbl2_rd_data,
  output logic        tbl2_wr_en,
  output logic [6:0]  tbl2_wr_addr,
  output logic [63:0] tbl2_wr_data,
  output logic [63:0] tbl2_wr_mask
);

  localparam int TABLES = 3;
  localparam int QUEUE_DEPTH = 4;

  // The counter of index p is column p[4:0] of row p[11:5]. Tables 1 and 2 add two
  // folds of address bits 24..4 ({tag, set}) that together determine all 21 bits.
  function automatic logic [11:0] table_index(input logic [11:0] sig, input logic [5:0] set,
                                              input logic [14:0] tag, input int k);
    logic [20:0] line;
    line = {tag, set};
    case (k)
      1:       return {sig[7:0], sig[11:8]} ^ line[11:0] ^ {3'b000, line[20:12]};
      2:       return {sig[3:0], sig[11:4]} ^ {line[5:0], line[11:6]} ^ {line[20:12], 3'b000};
      default: return sig;
    endcase
  endfunction

  // TRAINING QUEUE
  logic [QUEUE_DEPTH-1:0][33:0] queue;        // {dead, tag, set, sig}, entry 0 oldest
  logic [QUEUE_DEPTH-1:0][33:0] queue_moved;
  logic [2:0]                   queue_count;
  logic [2:0]                   queue_tail;
  logic                         queue_push;
  logic                         queue_full;
  logic                         queue_busy;
  logic                         take_request;

  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign queue_busy = (queue_count != 3'd0);
  assign queue_push = trn_valid && !pred_hold;
  assign queue_tail = queue_count - {2'b00, take_request};
  assign queue_moved = take_request ? {34'd0, queue[QUEUE_DEPTH-1:1]} : queue;

  always_ff @(posedge clk) begin
    if (!rst_n || pred_hold) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_tail + {2'b00, queue_push};
    end
  end

  // The request is written at the tail whether valid or not, and only the
  // count depends on trn_valid, which arrives late from the sampler compare.
  // Entries at or above the count are never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_tail == 3'(i)) begin
        queue[i] <= {trn_dead, trn_tag, trn_set, trn_sig};
      end else begin
        queue[i] <= queue_moved[i];
      end
    end
  end

  // SLOT ARBITRATION
  // Both sets of indices are formed ahead of the select, so the index logic runs in
  // parallel with the queue's slot decision.
  logic        slot_read;
  logic        slot_forced;
  logic [11:0] slot_index [TABLES];

  assign take_request = !pred_hold && (queue_full || (queue_busy && !e1_answer));
  assign slot_forced  = take_request && e1_answer;
  assign slot_read    = take_request || e1_answer;

  for (genvar k = 0; k < TABLES; k++) begin : g_slot
    logic [11:0] request_index;
    logic [11:0] event_index;

    assign request_index = table_index(queue[0][11:0], queue[0][17:12], queue[0][32:18], k);
    assign event_index   = table_index(e1_sig, e1_set, e1_tag, k);
    assign slot_index[k] = take_request ? request_index : event_index;
  end

  // READ STAGE
  logic        read_valid;
  logic        read_answer;
  logic        read_request;
  logic        read_forced;
  logic        read_hold;
  logic        read_dead;
  logic [11:0] read_index [TABLES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_answer  <= 1'b0;
      read_request <= 1'b0;
      read_forced  <= 1'b0;
      read_hold    <= 1'b0;
    end else begin
      read_valid   <= slot_read;
      read_answer  <= e1_answer;
      read_request <= take_request;
      read_forced  <= slot_forced;
      read_hold    <= pred_hold;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= slot_index;
    read_dead  <= queue[0][33];
  end

  assign cnt_trained = read_request;
  assign cnt_forced  = read_forced;

  // UPDATE STAGE
  // The forwarding matches are compared a cycle early and registered, so the
  // loop from the newest update into the next modify is only the 3:1 select
  // and the saturating step. Each table compares its own index.
  logic        update_answer;
  logic        update_request;
  logic        update_forced;
  logic        update_hold;
  logic        update_dead;
  logic [11:0] update_index [TABLES];
  logic        match_newer  [TABLES]; // update modified in the previous cycle
  logic        match_older  [TABLES]; // update modified two cycles before
  logic        newer_valid;
  logic [11:0] newer_index  [TABLES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_answer  <= 1'b0;
      update_request <= 1'b0;
      update_forced  <= 1'b0;
      update_hold    <= 1'b0;
      match_newer    <= '{default: 1'b0};
      match_older    <= '{default: 1'b0};
      newer_valid    <= 1'b0;
    end else begin
      update_answer  <= read_answer;
      update_request <= read_request;
      update_forced  <= read_forced;
      update_hold    <= read_hold || pred_hold;
      for (int k = 0; k < TABLES; k++) begin
        match_newer[k] <= update_request && (read_index[k] == update_index[k]);
        match_older[k] <= newer_valid && (read_index[k] == newer_index[k]);
      end
      newer_valid    <= update_request;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= read_index;
    update_dead  <= read_dead;
    newer_index  <= update_index;
  end

  // TABLES
  logic [63:0] rd_data [TABLES];
  logic [6:0]  rd_addr [TABLES];
  logic [6:0]  wr_addr [TABLES];
  logic [63:0] wr_data [TABLES];
  logic [63:0] wr_mask [TABLES];
  logic [1:0]  counter [TABLES];

  assign rd_data[0] = tbl0_rd_data;
  assign rd_data[1] = tbl1_rd_data;
  assign rd_data[2] = tbl2_rd_data;

  for (genvar k = 0; k < TABLES; k++) begin : g_table
    logic [4:0]  column;
    logic        row_clk;
    logic [63:0] row;
    logic [1:0]  stored;
    logic [1:0]  updated;
    logic [1:0]  newer_count;
    logic [1:0]  older_count;

    assign rd_addr[k] = slot_index[k][11:5];

    // row register
    dbp_icg u_row_icg (
      .clk       (clk),
      .enable    (read_valid),
      .test_mode (test_mode),
      .gclk      (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= rd_data[k];
    end

    // column select and forwarding
    assign column = update_index[k][4:0];
    assign stored = row[{column, 1'b0} +: 2];
    assign counter[k] = match_newer[k] ? newer_count : (match_older[k] ? older_count : stored);

    // saturating step
    always_comb begin
      if (update_dead) begin
        updated = (counter[k] == 2'd3) ? 2'd3 : counter[k] + 2'd1;
      end else begin
        updated = (counter[k] == 2'd0) ? 2'd0 : counter[k] - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      newer_count <= updated;
      older_count <= newer_count;
    end

    // masked write
    assign wr_addr[k] = update_index[k][11:5];
    assign wr_data[k] = {32{updated}};
    assign wr_mask[k] = 64'd3 << {column, 1'b0};
  end

  assign tbl0_rd_en   = slot_read;
  assign tbl0_rd_addr = rd_addr[0];
  assign tbl0_wr_en   = update_request;
  assign tbl0_wr_addr = wr_addr[0];
  assign tbl0_wr_data = wr_data[0];
  assign tbl0_wr_mask = wr_mask[0];

  assign tbl1_rd_en   = slot_read;
  assign tbl1_rd_addr = rd_addr[1];
  assign tbl1_wr_en   = update_request;
  assign tbl1_wr_addr = wr_addr[1];
  assign tbl1_wr_data = wr_data[1];
  assign tbl1_wr_mask = wr_mask[1];

  assign tbl2_rd_en   = slot_read;
  assign tbl2_rd_addr = rd_addr[2];
  assign tbl2_wr_en   = update_request;
  assign tbl2_wr_addr = wr_addr[2];
  assign tbl2_wr_data = wr_data[2];
  assign tbl2_wr_mask = wr_mask[2];

  // VOTE
  logic [3:0] vote_sum;
  logic       vote_dead;

  assign vote_sum  = {2'b00, counter[0]} + {2'b00, counter[1]} + {2'b00, counter[2]};
  assign vote_dead = update_answer && !update_forced && !update_hold && !pred_hold
                     && cfg_predict_en && (vote_sum >= cfg_threshold);

  // ANSWER REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_pred_valid <= 1'b0;
      ev_pred_dead  <= 1'b0;
    end else begin
      ev_pred_valid <= update_answer;
      ev_pred_dead  <= vote_dead;
    end
  end

  assign cnt_lookup = ev_pred_valid;
  assign cnt_dead   = ev_pred_dead;

endmodule
