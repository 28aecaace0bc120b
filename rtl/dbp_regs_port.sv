// Register port on reg_clk and its half of the four-phase crossing.
module dbp_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // Byte offset and the write data above bit 3 are never stored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        transfer_req,     // level to the clk side
  output logic        transfer_we,
  output logic [13:0] transfer_addr,    // word address
  output logic [3:0]  transfer_wdata,   // widest writable field
  input  logic        transfer_ack,     // level from the clk side
  input  logic [31:0] transfer_rdata
);

  logic port_req;
  logic ack_sync;
  logic idle;
  logic launch;
  logic acknowledged;
  logic released;

  // PORT REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      port_req <= 1'b0;
    else
      port_req <= reg_req;
  end

  // The command follows the pins only while idle and out of reset. A transfer cut by
  // reg_rst_n can still be carried out on the clk side a few clk cycles later, and it
  // must find its own address and data.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && idle) begin
      transfer_we    <= reg_we;
      transfer_addr  <= reg_addr[15:2];
      transfer_wdata <= reg_wdata[3:0];
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  dbp_sync u_sync_ack (
    .clk (reg_clk),
    .d   (transfer_ack),
    .q   (ack_sync)
  );

  // HANDSHAKE
  // A new request waits for the acknowledge to be low, which also lets the clk side
  // finish a transfer that a reset cut.
  assign idle         = !transfer_req && !reg_ack;
  assign launch       = idle && port_req && !ack_sync;
  assign acknowledged = transfer_req && ack_sync;
  assign released     = reg_ack && !port_req && !ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      transfer_req <= 1'b0;
    else if (launch)
      transfer_req <= 1'b1;
    else if (acknowledged)
      transfer_req <= 1'b0;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else if (acknowledged)
      reg_ack <= 1'b1;
    else if (released)
      reg_ack <= 1'b0;
  end

  // READ DATA
  always_ff @(posedge reg_clk) begin
    if (acknowledged)
      reg_rdata <= transfer_rdata;
  end

endmodule
