// Behavioural model of the 64x256 single-port RAM macro with a stuck-at fault.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:63];

  function automatic logic [255:0] stored_word(input logic [5:0] word_addr);
    logic [255:0] word;
    word = mem[word_addr];
    if (dbp_fault_pkg::fault_hits($sformatf("%m"), int'(word_addr))
        && dbp_fault_pkg::fault_bit >= 0 && dbp_fault_pkg::fault_bit < 256)
      word[dbp_fault_pkg::fault_bit] = dbp_fault_pkg::fault_value;
    return word;
  endfunction

  // Write, or read with the output held otherwise
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= stored_word(addr_in);
  end

endmodule
