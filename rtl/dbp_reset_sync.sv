// Reset synchronizer, bypassed in test mode.
module dbp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    held <= meta;
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
