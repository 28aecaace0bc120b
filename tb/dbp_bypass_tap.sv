`timescale 1ns/1ps

module dbp_bypass_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic test_mode,
  input  logic tms,
  input  logic tdi,
  output logic tdo
);

  import dbp_model::*;

  tap_state_e state;
  logic [3:0] ir_shift;
  logic       bypass;
  logic       clear_n;

  assign clear_n = trst_n | test_mode;

  // CONTROLLER
  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n)
      state <= TLR;
    else
      state <= tap_next(state, tms);
  end

  // SHIFT REGISTERS
  // Every instruction selects the one-bit bypass register.
  always_ff @(posedge tck) begin
    case (state)
      CAP_IR:  ir_shift <= 4'b0101;
      SH_IR:   ir_shift <= {tdi, ir_shift[3:1]};
      CAP_DR:  bypass   <= 1'b0;
      SH_DR:   bypass   <= tdi;
      default: ;
    endcase
  end

  // OUTPUT ON THE FALLING EDGE
  always_ff @(negedge tck or negedge clear_n) begin
    if (!clear_n)
      tdo <= 1'b0;
    else if (state == SH_IR)
      tdo <= ir_shift[0];
    else if (state == SH_DR)
      tdo <= bypass;
    else
      tdo <= 1'b0;
  end

endmodule
