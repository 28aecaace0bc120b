// Behavioural model of the 128x64 register file macro with stuck-at cell and write-mask faults.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  function automatic logic [63:0] stored_word(input logic [6:0] word_addr);
    logic [63:0] word;
    word = mem[word_addr];
    if (dbp_fault_pkg::fault_hits($sformatf("%m"), int'(word_addr))
        && dbp_fault_pkg::fault_bit >= 0 && dbp_fault_pkg::fault_bit < 64)
      word[dbp_fault_pkg::fault_bit] = dbp_fault_pkg::fault_value;
    return word;
  endfunction

  function automatic logic [63:0] pin_mask(input logic [63:0] mask);
    logic [63:0] pins;
    pins = mask;
    if (dbp_fault_pkg::mask_fault_hits($sformatf("%m"))
        && dbp_fault_pkg::mask_fault_bit >= 0 && dbp_fault_pkg::mask_fault_bit < 64)
      pins[dbp_fault_pkg::mask_fault_bit] = dbp_fault_pkg::mask_fault_value;
    return pins;
  endfunction

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~pin_mask(wmask_in)) | (wdata_in & pin_mask(wmask_in));
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= stored_word(raddr_in);
  end

endmodule
