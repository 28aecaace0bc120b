// March C- BIST engine for one single-port RAM.
module dbp_mbist_sp #(
  parameter int AW = 6,
  parameter int DW = 256
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sweep,          // write zero only, no results
  input  logic          start,
  output logic          done,
  output logic          pass,
  output logic [AW-1:0] fail_addr,
  output logic          bist_sel,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [AW-1:0] bist_addr,
  output logic [DW-1:0] bist_wdata,
  input  logic [DW-1:0] rdata
);

  // ELEMENTS
  localparam logic [2:0] W0_UP   = 3'd0;
  localparam logic [2:0] R0W1_UP = 3'd1;
  localparam logic [2:0] R1W0_UP = 3'd2;
  localparam logic [2:0] R0W1_DN = 3'd3;
  localparam logic [2:0] R1W0_DN = 3'd4;
  localparam logic [2:0] R0_UP   = 3'd5;

  logic          busy;
  logic          sweep_only;
  logic [2:0]    element;
  logic [AW-1:0] addr;
  logic          write_phase;
  logic [1:0]    tail;
  logic          read_write;
  logic          step;
  logic          check;
  logic          write_value;
  logic          expect_value;
  logic          down;
  logic          turn;
  logic          element_end;
  logic          last_element;
  logic          failed;

  // ELEMENT DECODE
  // Each read-write element spends a read cycle and then a write cycle on every address.
  assign read_write   = (element != W0_UP) && (element != R0_UP);
  assign step         = !read_write || write_phase;
  assign check        = busy && (element != W0_UP) && !write_phase;
  assign write_value  = (element == R0W1_UP) || (element == R0W1_DN);
  assign expect_value = (element == R1W0_UP) || (element == R1W0_DN);
  assign down         = (element == R0W1_DN) || (element == R1W0_DN);
  assign turn         = (element == R1W0_UP) || (element == R1W0_DN);
  assign element_end  = down ? (addr == '0) : (addr == '1);
  assign last_element = sweep_only ? (element == W0_UP) : (element == R0_UP);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      sweep_only  <= 1'b0;
      element     <= W0_UP;
      addr        <= '0;
      write_phase <= 1'b0;
      tail        <= 2'd0;
      done        <= 1'b0;
      pass        <= 1'b0;
    end else if (start || sweep) begin
      busy        <= 1'b1;
      sweep_only  <= !start;
      element     <= W0_UP;
      addr        <= '0;
      write_phase <= 1'b0;
      tail        <= 2'd0;
      if (start) begin
        done <= 1'b0;
        pass <= 1'b0;
      end
    end else begin
      if (busy) begin
        write_phase <= read_write && !write_phase;
        if (step) begin
          // The address holds where the direction turns
          if (!(element_end && turn))
            addr <= down ? addr - 1'b1 : addr + 1'b1;
          if (element_end) begin
            if (last_element) begin
              busy <= 1'b0;
              if (!sweep_only)
                tail <= 2'd3;
            end else begin
              element <= element + 3'd1;
            end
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
  assign bist_sel   = busy;
  assign bist_ce    = busy;
  assign bist_we    = busy && ((element == W0_UP) || write_phase);
  assign bist_addr  = addr;
  assign bist_wdata = {DW{write_value}};

  // COMPARE
  dbp_mbist_check #(
    .AW (AW),
    .DW (DW)
  ) u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .check        (check),
    .expect_value (expect_value),
    .expect_alt   (1'b0),
    .addr         (addr),
    .rd_data      (rdata),
    .failed       (failed),
    .fail_addr    (fail_addr)
  );

endmodule
