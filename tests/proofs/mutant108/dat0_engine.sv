// The dat0 BIST engine as the controller instantiates it, with no sweep.
module dat0_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic         pass,
  output logic [5:0]   fail_addr,
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [5:0]   bist_addr,
  output logic [255:0] bist_wdata,
  input  logic [255:0] rdata
);

  dbp_mbist_sp #(
    .AW (6),
    .DW (256)
  ) u_dat0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep      (1'b0),
    .start      (start),
    .done       (done),
    .pass       (pass),
    .fail_addr  (fail_addr),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rdata)
  );

endmodule
