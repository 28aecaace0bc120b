// Demote ring with the line port register, entry flags and egress pipeline.
module dbp_demote #(
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             dl_hold,

  // L2 DATA PORT
  input  logic             dl_valid,
  input  logic [511:0]     dl_data,
  input  logic [45:0]      dl_addr,
  input  logic [17:0]      dl_meta,
  output logic             dl_ready,
  output logic             dl_done_valid,
  output logic             dl_done_sent,
  output logic [45:0]      dl_done_addr,

  // STATUS
  output logic             ring_empty,
  output logic [6:0]       ring_count,
  output logic             cnt_sent,
  output logic             cnt_cancelled,

  // DATA MACROS
  output logic             dat_ce,
  output logic             dat_we,
  output logic [5:0]       dat_addr,
  output logic [511:0]     dat_wdata,
  input  logic [511:0]     dat_rdata,

  // HEADER MACRO
  output logic             hdr_rd_en,
  output logic [5:0]       hdr_rd_addr,
  input  logic [63:0]      hdr_rd_data,
  output logic             hdr_wr_en,
  output logic [5:0]       hdr_wr_addr,
  output logic [63:0]      hdr_wr_data,
  output logic [63:0]      hdr_wr_mask,

  // ADDRESS MATCH
  output logic             mt_port_valid,
  output logic [15:0]      mt_port_tag,
  output logic [DEPTH-1:0] mt_create,
  output logic [DEPTH-1:0] mt_valid,
  output logic [DEPTH-1:0] mt_committed,
  output logic [DEPTH-1:0] mt_head,
  output logic             mt_commit,
  input  logic [DEPTH-1:0] mt_cancel,
  input  logic             mt_port_cancel,

  // MESH TRANSMITTER
  input  logic             tx_credit_ok,
  output logic             tx_commit,
  output logic             tx_load,
  output logic [575:0]     tx_flit
);

  localparam int INDEX = $clog2(DEPTH);

  // PORT REGISTER

  logic         accept;
  logic         port_valid;
  logic [575:0] line_in;
  logic [575:0] port_line;   // {meta, addr, data}

  assign accept  = dl_valid & dl_ready;
  assign line_in = {dl_meta, dl_addr, dl_data};

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= accept;
  end

  // Nine gates of 64 flops each keep the gated leaves alike
  for (genvar slice = 0; slice < 9; slice++) begin : g_port
    logic        port_clk;
    logic [63:0] word;

    dbp_icg u_icg (
      .clk       (clk),
      .enable    (accept),
      .test_mode (test_mode),
      .gclk      (port_clk)
    );

    always_ff @(posedge port_clk)
      word <= line_in[slice*64 +: 64];

    assign port_line[slice*64 +: 64] = word;
  end

  // RING POINTERS

  logic [INDEX-1:0] tail;
  logic [INDEX-1:0] head;
  logic [DEPTH-1:0] tail_hot;
  logic [DEPTH-1:0] head_hot;
  logic [DEPTH-1:0] free_hot;
  logic [6:0]       count;   // valid entries

  logic             head_valid;
  logic             head_cancelled;
  logic             commit;
  logic             drop;
  logic             advance;
  logic             release_entry;

  function automatic logic [INDEX-1:0] next_index(input logic [INDEX-1:0] index);
    if (index == INDEX'(DEPTH - 1))
      return '0;
    else
      return index + 1'b1;
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] hot);
    return {hot[DEPTH-2:0], hot[DEPTH-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail     <= '0;
      head     <= '0;
      tail_hot <= DEPTH'(1);
      head_hot <= DEPTH'(1);
      free_hot <= DEPTH'(1);
      count    <= '0;
    end else begin
      if (port_valid) begin
        tail     <= next_index(tail);
        tail_hot <= rotate(tail_hot);
      end
      if (advance) begin
        head     <= next_index(head);
        head_hot <= rotate(head_hot);
      end
      if (release_entry)
        free_hot <= rotate(free_hot);
      count <= count + 7'(port_valid) - 7'(release_entry);
    end
  end

  // ENTRY FLAGS

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] committed;
  logic [DEPTH-1:0] cancelled;

  assign mt_create = tail_hot & {DEPTH{port_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= (valid | mt_create) & ~(free_hot & {DEPTH{release_entry}});
  end

  // Every reader qualifies committed and cancelled with valid, which is why they have no reset
  always_ff @(posedge clk) begin
    committed <= (committed & ~mt_create) | (head_hot & {DEPTH{commit}});
    cancelled <= (mt_create & {DEPTH{mt_port_cancel}}) | (~mt_create & (cancelled | mt_cancel));
  end

  // HEAD DECISION

  assign head_valid     = |(valid & head_hot);
  assign head_cancelled = |(cancelled & head_hot);
  assign commit         = head_valid & ~head_cancelled & tx_credit_ok & ~port_valid;
  assign drop           = head_valid & head_cancelled;
  assign advance        = commit | drop;

  // MACRO PORTS

  // Egress reads the data macros only in a cycle without a line write, because the write must land in cycle 0
  assign dat_ce    = port_valid | commit;
  assign dat_we    = port_valid;
  assign dat_addr  = port_valid ? 6'(tail) : 6'(head);
  assign dat_wdata = port_line[511:0];

  assign hdr_wr_en   = port_valid;
  assign hdr_wr_addr = 6'(tail);
  assign hdr_wr_data = port_line[575:512];
  assign hdr_wr_mask = '1;
  assign hdr_rd_en   = advance;
  assign hdr_rd_addr = 6'(head);

  // REPORT PIPELINE

  logic read_valid;
  logic read_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_sent     <= 1'b0;
      dl_done_valid <= 1'b0;
      dl_done_sent  <= 1'b0;
      release_entry <= 1'b0;
    end else begin
      read_valid    <= advance;
      read_sent     <= commit;
      dl_done_valid <= read_valid;
      dl_done_sent  <= read_sent;
      release_entry <= dl_done_valid;
    end
  end

  logic done_clk;

  dbp_icg u_icg_done (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gclk      (done_clk)
  );

  always_ff @(posedge done_clk)
    dl_done_addr <= hdr_rd_data[45:0];

  assign cnt_sent      = dl_done_valid & dl_done_sent;
  assign cnt_cancelled = dl_done_valid & ~dl_done_sent;

  // READY

  // Room is counted for the line in the port register and for one more accepted in this cycle
  logic [6:0] held;
  logic       room_one;
  logic       room_two;

  assign held     = count + 7'(port_valid);
  assign room_one = held <= 7'(DEPTH - 1);
  assign room_two = held <= 7'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n)
      dl_ready <= 1'b0;
    else
      dl_ready <= ~dl_hold & (accept ? room_two : room_one);
  end

  assign ring_empty = (count == '0) & ~port_valid;
  assign ring_count = count;

  // UNIT OUTPUTS

  assign mt_port_valid = port_valid;
  assign mt_port_tag   = port_line[527:512];
  assign mt_valid      = valid;
  assign mt_committed  = committed;
  assign mt_head       = head_hot;
  assign mt_commit     = commit;

  assign tx_commit = commit;
  assign tx_load   = read_sent;
  assign tx_flit   = {dat_rdata, hdr_rd_data};

endmodule
