// March C- and write-mask BIST engine for one 1R1W register file.
module dbp_mbist_1r1w #(
  parameter int AW = 7,
  parameter int DW = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sweep,          // write zero only, no results
  input  logic          start,
  output logic          done,
  output logic          pass,
  output logic [AW-1:0] fail_addr,
  output logic          bist_sel,
  output logic          bist_rd_en,
  output logic [AW-1:0] bist_rd_addr,
  output logic          bist_wr_en,
  output logic [AW-1:0] bist_wr_addr,
  output logic [DW-1:0] bist_wr_data,
  output logic [DW-1:0] bist_wr_mask,
  input  logic [DW-1:0] rd_data
);

  // ELEMENTS
  localparam logic [2:0] W0_UP     = 3'd0;
  localparam logic [2:0] R0W1_UP   = 3'd1;
  localparam logic [2:0] R1W0_UP   = 3'd2;
  localparam logic [2:0] R0W1_DN   = 3'd3;
  localparam logic [2:0] R1W0_DN   = 3'd4;
  localparam logic [2:0] R0_UP     = 3'd5;
  localparam logic [2:0] WALT_UP   = 3'd6;
  localparam logic [2:0] RALTW0_UP = 3'd7;

  localparam logic [DW-1:0] ALT_MASK = {(DW/2){2'b01}};

  logic          busy;
  logic          sweep_only;
  logic [2:0]    element;
  logic          second;         // mask elements with the odd bits
  logic [AW-1:0] addr;
  logic [1:0]    tail;
  logic          reads;
  logic          writes;
  logic          write_value;
  logic          mask_alt;
  logic          expect_value;
  logic          expect_alt;
  logic          down;
  logic          turn;
  logic          element_end;
  logic          last_element;
  logic          failed;

  // ELEMENT DECODE
  // Read and write share an address and an edge, and the read returns the old word.
  assign reads        = (element != W0_UP) && (element != WALT_UP);
  assign writes       = (element != R0_UP);
  assign write_value  = (element == R0W1_UP) || (element == R0W1_DN) || (element == WALT_UP);
  assign mask_alt     = (element == WALT_UP);
  assign expect_value = (element == R1W0_UP) || (element == R1W0_DN) || ((element == RALTW0_UP) && second);
  assign expect_alt   = (element == RALTW0_UP);
  assign down         = (element == R0W1_DN) || (element == R1W0_DN);
  assign turn         = (element == R1W0_UP) || (element == R1W0_DN);
  assign element_end  = down ? (addr == '0) : (addr == '1);
  assign last_element = sweep_only ? (element == W0_UP) : ((element == RALTW0_UP) && second);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      sweep_only <= 1'b0;
      element    <= W0_UP;
      second     <= 1'b0;
      addr       <= '0;
      tail       <= 2'd0;
      done       <= 1'b0;
      pass       <= 1'b0;
    end else if (start || sweep) begin
      busy       <= 1'b1;
      sweep_only <= !start;
      element    <= W0_UP;
      second     <= 1'b0;
      addr       <= '0;
      tail       <= 2'd0;
      if (start) begin
        done <= 1'b0;
        pass <= 1'b0;
      end
    end else begin
      if (busy) begin
        // The address holds where the direction turns
        if (!(element_end && turn))
          addr <= down ? addr - 1'b1 : addr + 1'b1;
        if (element_end) begin
          if (last_element) begin
            busy <= 1'b0;
            if (!sweep_only)
              tail <= 2'd3;
          end else if (element == RALTW0_UP) begin
            element <= WALT_UP;
            second  <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end

      // Results after the compare pipeline
      if (tail != 2'd0)
        tail <= tail - 2'd1;
      if (tail == 2'd1) begin
        done <= 1'b1;
        pass <= !failed;
      end
    end
  end

  // MACRO PORTS
  assign bist_sel     = busy;
  assign bist_rd_en   = busy && reads;
  assign bist_rd_addr = addr;
  assign bist_wr_en   = busy && writes;
  assign bist_wr_addr = addr;
  assign bist_wr_data = {DW{write_value}};
  assign bist_wr_mask = mask_alt ? (second ? ~ALT_MASK : ALT_MASK) : '1;

  // COMPARE
  dbp_mbist_check #(
    .AW (AW),
    .DW (DW)
  ) u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .check        (bist_rd_en),
    .expect_value (expect_value),
    .expect_alt   (expect_alt),
    .addr         (addr),
    .rd_data      (rd_data),
    .failed       (failed),
    .fail_addr    (fail_addr)
  );

endmodule
