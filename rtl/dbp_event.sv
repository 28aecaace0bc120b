// Event port register, signature fold and sampled-set test.
module dbp_event (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ev_valid,
  input  logic [1:0]  ev_type,
  input  logic [45:0] ev_addr,
  input  logic [47:0] ev_pc,
  input  logic [3:0]  cfg_sample_select,
  input  logic        cfg_train_en,
  output logic        e1_answer,       // lookup or fill
  output logic        e1_sample,       // sampled lookup
  output logic [11:0] e1_sig,
  output logic [5:0]  e1_set,
  output logic [14:0] e1_tag
);

  // PORT REGISTER
  logic        port_valid;
  logic [1:0]  port_type;
  logic [24:0] port_addr;              // bits 45..25 are not used
  logic [47:0] port_pc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_type <= ev_type;
    port_addr <= ev_addr[24:0];
    port_pc   <= ev_pc;
  end

  // SIGNATURE AND SAMPLE TEST
  logic        answered;
  logic        sampled;
  logic [11:0] signature;

  assign signature = port_pc[11:0] ^ port_pc[23:12] ^ port_pc[35:24] ^ port_pc[47:36];
  assign answered  = port_valid && !port_type[1];
  assign sampled   = port_valid && (port_type == 2'd0) && cfg_train_en
                     && (port_addr[3:0] == cfg_sample_select);

  // EDGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_answer <= 1'b0;
      e1_sample <= 1'b0;
    end else begin
      e1_answer <= answered;
      e1_sample <= sampled;
    end
  end

  always_ff @(posedge clk) begin
    e1_sig <= signature;
    e1_set <= port_addr[9:4];
    e1_tag <= port_addr[24:10];
  end

endmodule
