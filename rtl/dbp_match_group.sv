// Partial tags of one entry group, compared against a local copy of the check ports.
module dbp_match_group #(
  parameter int ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // CHECK PINS
  input  logic [2:0]            check_valid,   // store, snoop, fill
  input  logic [2:0][15:0]      check_addr,

  // ENTRIES
  input  logic [ENTRIES-1:0]    create,
  input  logic [15:0]           tag_in,
  input  logic [ENTRIES-1:0]    valid,
  input  logic [ENTRIES-1:0]    committed,
  input  logic [ENTRIES-1:0]    head,

  // GROUP RESULTS
  output logic [2:0]            open_hit,      // uncommitted entry other than the head
  output logic [2:0]            head_hit,
  output logic [2:0]            sent_hit,
  output logic [ENTRIES-1:0]    cancel
);

  // CHECK PORT REGISTER COPY

  logic [2:0]       probe_valid;
  logic [2:0][15:0] probe_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_valid <= '0;
    else
      probe_valid <= check_valid;
  end

  always_ff @(posedge clk)
    probe_addr <= check_addr;

  // PARTIAL TAGS

  logic [ENTRIES-1:0][15:0] tag;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_tag
    logic        tag_clk;
    logic [15:0] stored;

    dbp_icg u_icg (
      .clk       (clk),
      .enable    (create[entry]),
      .test_mode (test_mode),
      .gclk      (tag_clk)
    );

    always_ff @(posedge tag_clk)
      stored <= tag_in;

    assign tag[entry] = stored;
  end

  // COMPARE

  logic [2:0][ENTRIES-1:0] match;

  always_comb begin
    for (int port = 0; port < 3; port++)
      for (int entry = 0; entry < ENTRIES; entry++)
        match[port][entry] = probe_valid[port] & valid[entry] & (tag[entry] == probe_addr[port]);
  end

  // The head match is kept apart so that the late commit decision enters only the last gates
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      open_hit[port] = |(match[port] & ~committed & ~head);
      head_hit[port] = |(match[port] & head);
      sent_hit[port] = |(match[port] & committed);
    end
  end

  // CANCEL

  // Committed entries are marked as well. The marks are never seen, because only the head reads its
  // cancelled flag and the head is never committed. This keeps the commit decision off the cancel path.
  assign cancel = match[0] | match[2];

endmodule
