// Control and status registers, with the clk side of the register port crossing.
module dbp_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  cfg_threshold,
  output logic [3:0]  cfg_sample_select,
  output logic        cfg_predict_en,
  output logic        cfg_train_en,
  input  logic        init_done,
  input  logic        bist_active,
  input  logic        ring_empty,
  input  logic [6:0]  ring_count,
  input  logic [3:0]  credits,
  input  logic        cnt_lookup,
  input  logic        cnt_dead,
  input  logic        cnt_trained,
  input  logic        cnt_forced,
  input  logic        cnt_skipped,
  input  logic        cnt_sent,
  input  logic        cnt_cancelled
);

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD     = 16'h0008;
  localparam logic [15:0] ADDR_SAMPLE_SELECT = 16'h000C;
  localparam logic [15:0] ADDR_STATUS        = 16'h0010;
  localparam logic [15:0] ADDR_CREDITS       = 16'h0014;
  localparam logic [15:0] ADDR_LOOKUPS       = 16'h0020;
  localparam logic [15:0] ADDR_DEAD          = 16'h0024;
  localparam logic [15:0] ADDR_TRAINED       = 16'h0028;
  localparam logic [15:0] ADDR_FORCED        = 16'h002C;
  localparam logic [15:0] ADDR_SKIPPED       = 16'h0030;
  localparam logic [15:0] ADDR_SENT          = 16'h0034;
  localparam logic [15:0] ADDR_CANCELLED     = 16'h0038;

  localparam logic [31:0] BLOCK_ID = 32'h52444250;

  localparam int COUNTERS = 7;

  logic                       transfer_req;
  logic                       transfer_we;
  logic [13:0]                transfer_addr;
  logic [3:0]                 transfer_wdata;
  logic                       transfer_ack;
  logic [31:0]                transfer_rdata;
  logic                       req_sync;
  logic                       access;
  logic                       write;
  logic [15:0]                byte_addr;
  logic [1:0]                 control;
  logic [3:0]                 threshold;
  logic [3:0]                 sample_select;
  logic [COUNTERS-1:0]        pulse;
  logic [COUNTERS-1:0][31:0]  count;
  logic [31:0]                read_value;

  // REG_CLK SIDE
  dbp_regs_port u_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .transfer_req   (transfer_req),
    .transfer_we    (transfer_we),
    .transfer_addr  (transfer_addr),
    .transfer_wdata (transfer_wdata),
    .transfer_ack   (transfer_ack),
    .transfer_rdata (transfer_rdata)
  );

  // REQUEST SYNCHRONIZER
  dbp_sync u_sync_req (
    .clk (clk),
    .d   (transfer_req),
    .q   (req_sync)
  );

  // HANDSHAKE
  // Nothing is done in reset, so a transfer in flight waits and is carried out on the
  // reset registers afterwards.
  assign access    = rst_n && req_sync && !transfer_ack;
  assign write     = access && transfer_we;
  assign byte_addr = {transfer_addr, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n)
      transfer_ack <= 1'b0;
    else if (access)
      transfer_ack <= 1'b1;
    else if (!req_sync)
      transfer_ack <= 1'b0;
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control       <= 2'b11;
      threshold     <= 4'h8;
      sample_select <= 4'h0;
    end else if (write) begin
      case (byte_addr)
        ADDR_CONTROL:       control       <= transfer_wdata[1:0];
        ADDR_THRESHOLD:     threshold     <= transfer_wdata[3:0];
        ADDR_SAMPLE_SELECT: sample_select <= transfer_wdata[3:0];
        default:            ;
      endcase
    end
  end

  assign cfg_predict_en    = control[0];
  assign cfg_train_en      = control[1];
  assign cfg_threshold     = threshold;
  assign cfg_sample_select = sample_select;

  // EVENT COUNTERS
  assign pulse = {cnt_cancelled, cnt_sent, cnt_skipped, cnt_forced, cnt_trained, cnt_dead, cnt_lookup};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n)
        count[i] <= 32'd0;
      else if (pulse[i])
        count[i] <= count[i] + 32'd1;
    end
  end

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    case (byte_addr)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_CONTROL:       read_value[1:0] = control;
      ADDR_THRESHOLD:     read_value[3:0] = threshold;
      ADDR_SAMPLE_SELECT: read_value[3:0] = sample_select;
      ADDR_STATUS:        read_value[14:0] = {ring_count, 5'd0, ring_empty, bist_active, init_done};
      ADDR_CREDITS:       read_value[3:0] = credits;
      ADDR_LOOKUPS:       read_value = count[0];
      ADDR_DEAD:          read_value = count[1];
      ADDR_TRAINED:       read_value = count[2];
      ADDR_FORCED:        read_value = count[3];
      ADDR_SKIPPED:       read_value = count[4];
      ADDR_SENT:          read_value = count[5];
      ADDR_CANCELLED:     read_value = count[6];
      default:            read_value = 32'd0;
    endcase
  end

  // Read data is held from the access until the next one, which the handshake keeps
  // apart from the capture on reg_clk.
  always_ff @(posedge clk) begin
    if (access && !transfer_we)
      transfer_rdata <= read_value;
  end

endmodule
