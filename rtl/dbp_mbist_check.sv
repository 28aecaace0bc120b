// Pipelined BIST read compare that keeps the first failing address.
module dbp_mbist_check #(
  parameter int AW = 7,
  parameter int DW = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          check,          // read on the macro pins
  input  logic          expect_value,
  input  logic          expect_alt,     // ones on even bits, or on odd bits with expect_value
  input  logic [AW-1:0] addr,
  input  logic [DW-1:0] rd_data,
  output logic          failed,
  output logic [AW-1:0] fail_addr
);

  localparam int GROUPS = DW / 16;

  logic              data_check;
  logic              data_value;
  logic              data_alt;
  logic [AW-1:0]     data_addr;
  logic [DW-1:0]     expected;
  logic              group_check;
  logic [AW-1:0]     group_addr;
  logic [GROUPS-1:0] group_miss;

  // EXPECTED WORD
  for (genvar i = 0; i < DW; i++) begin : g_expected
    assign expected[i] = data_alt ? 1'(i % 2 == 0) ^ data_value : data_value;
  end

  // READ DATA CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n)
      data_check <= 1'b0;
    else
      data_check <= check;
  end

  always_ff @(posedge clk) begin
    data_value <= expect_value;
    data_alt   <= expect_alt;
    data_addr  <= addr;
  end

  // GROUP COMPARE
  // The macro output is reduced to one miss bit per 16 bits before the flop, so the
  // path from the macro stays short and the final OR has a cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n)
      group_check <= 1'b0;
    else
      group_check <= data_check;
  end

  always_ff @(posedge clk) begin
    group_addr <= data_addr;
    for (int g = 0; g < GROUPS; g++)
      group_miss[g] <= |(rd_data[g*16 +: 16] ^ expected[g*16 +: 16]);
  end

  // FIRST FAILURE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      failed    <= 1'b0;
      fail_addr <= '0;
    end else if (group_check && (|group_miss) && !failed) begin
      failed    <= 1'b1;
      fail_addr <= group_addr;
    end
  end

endmodule
