// Mesh flit register and credit counter.
module dbp_mesh_tx #(
  parameter int MESH_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // MESH
  input  logic         mesh_credit,
  output logic         mesh_valid,
  output logic [575:0] mesh_flit,
  output logic [3:0]   credits,

  // DEMOTE BUFFER
  output logic         tx_credit_ok,
  input  logic         tx_commit,
  input  logic         tx_load,
  input  logic [575:0] tx_flit
);

  localparam logic [3:0] FULL = 4'(MESH_CREDITS);

  // CREDIT PORT REGISTER

  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_in <= 1'b0;
    else
      credit_in <= mesh_credit;
  end

  // CREDIT COUNTER

  logic [4:0] credits_next;

  assign credits_next = {1'b0, credits} + 5'(credit_in) - 5'(tx_commit);

  // The commit flag leaves out the credit returned in this cycle to keep the port register off the commit path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= FULL;
      tx_credit_ok <= 1'b1;
    end else begin
      credits      <= (credits_next > 5'(FULL)) ? FULL : credits_next[3:0];
      tx_credit_ok <= credits > 4'(tx_commit);
    end
  end

  // FLIT REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n)
      mesh_valid <= 1'b0;
    else
      mesh_valid <= tx_load;
  end

  for (genvar slice = 0; slice < 9; slice++) begin : g_flit
    logic        flit_clk;
    logic [63:0] word;

    dbp_icg u_icg (
      .clk       (clk),
      .enable    (tx_load),
      .test_mode (test_mode),
      .gclk      (flit_clk)
    );

    always_ff @(posedge flit_clk)
      word <= tx_flit[slice*64 +: 64];

    assign mesh_flit[slice*64 +: 64] = word;
  end

endmodule
