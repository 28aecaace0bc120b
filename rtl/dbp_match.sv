// Three-port address match of the check ports against the staged lines.
module dbp_match #(
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // CHECK PORTS
  input  logic             chk_fill_valid,
  input  logic [15:0]      chk_fill_addr,
  input  logic             chk_snoop_valid,
  input  logic [15:0]      chk_snoop_addr,
  input  logic             chk_store_valid,
  input  logic [15:0]      chk_store_addr,
  output logic             chk_fill_hit,
  output logic             chk_fill_sent,
  output logic             chk_snoop_hit,
  output logic             chk_snoop_sent,
  output logic             chk_store_hit,
  output logic             chk_store_sent,

  // DEMOTE BUFFER
  input  logic             mt_port_valid,
  input  logic [15:0]      mt_port_tag,
  input  logic [DEPTH-1:0] mt_create,
  input  logic [DEPTH-1:0] mt_valid,
  input  logic [DEPTH-1:0] mt_committed,
  input  logic [DEPTH-1:0] mt_head,
  input  logic             mt_commit,
  output logic [DEPTH-1:0] mt_cancel,
  output logic             mt_port_cancel
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;

  logic [2:0]       check_valid;
  logic [2:0][15:0] check_addr;

  assign check_valid = {chk_store_valid, chk_snoop_valid, chk_fill_valid};
  assign check_addr  = {chk_store_addr, chk_snoop_addr, chk_fill_addr};

  // ENTRY GROUPS

  logic [GROUPS-1:0][2:0] open_hit;
  logic [GROUPS-1:0][2:0] head_hit;
  logic [GROUPS-1:0][2:0] sent_hit;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST   = group * GROUP;
    localparam int ENTRIES = (DEPTH - FIRST < GROUP) ? DEPTH - FIRST : GROUP;

    dbp_match_group #(
      .ENTRIES (ENTRIES)
    ) u_group (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .check_valid (check_valid),
      .check_addr  (check_addr),
      .create      (mt_create[FIRST +: ENTRIES]),
      .tag_in      (mt_port_tag),
      .valid       (mt_valid[FIRST +: ENTRIES]),
      .committed   (mt_committed[FIRST +: ENTRIES]),
      .head        (mt_head[FIRST +: ENTRIES]),
      .open_hit    (open_hit[group]),
      .head_hit    (head_hit[group]),
      .sent_hit    (sent_hit[group]),
      .cancel      (mt_cancel[FIRST +: ENTRIES])
    );
  end

  // PORT REGISTER LINE

  // One more copy of the check registers sits beside the line port register
  logic [2:0]       probe_valid;
  logic [2:0][15:0] probe_addr;
  logic [2:0]       port_hit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_valid <= '0;
    else
      probe_valid <= check_valid;
  end

  always_ff @(posedge clk)
    probe_addr <= check_addr;

  always_comb begin
    for (int port = 0; port < 3; port++)
      port_hit[port] = probe_valid[port] & mt_port_valid & (mt_port_tag == probe_addr[port]);
  end

  assign mt_port_cancel = port_hit[0] | port_hit[2];

  // ANSWERS

  logic [2:0] any_open;
  logic [2:0] any_head;
  logic [2:0] any_sent;
  logic [2:0] hit;
  logic [2:0] sent;

  always_comb begin
    any_open = '0;
    any_head = '0;
    any_sent = '0;
    for (int group = 0; group < GROUPS; group++) begin
      any_open = any_open | open_hit[group];
      any_head = any_head | head_hit[group];
      any_sent = any_sent | sent_hit[group];
    end
  end

  // A head that commits in the compare cycle counts as committed
  assign hit  = port_hit | any_open | (any_head & {3{~mt_commit}});
  assign sent = any_sent | (any_head & {3{mt_commit}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_fill_hit   <= 1'b0;
      chk_fill_sent  <= 1'b0;
      chk_snoop_hit  <= 1'b0;
      chk_snoop_sent <= 1'b0;
      chk_store_hit  <= 1'b0;
      chk_store_sent <= 1'b0;
    end else begin
      chk_fill_hit   <= hit[0];
      chk_fill_sent  <= sent[0];
      chk_snoop_hit  <= hit[1];
      chk_snoop_sent <= sent[1];
      chk_store_hit  <= hit[2];
      chk_store_sent <= sent[2];
    end
  end

endmodule
