// Rawson-AEC register file

module aec_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        adapt_en,
  output logic        clear_request,
  input  logic        clear_done,
  output logic [3:0]  mu_w,
  output logic [3:0]  mu_coef,
  output logic [31:0] delta,
  output logic [31:0] coef_delta,
  output logic        coef_wr_en,
  output logic [2:0]  coef_wr_index,
  output logic [15:0] coef_wr_data,
  input  logic [63:0] coef_a2,
  input  logic [63:0] coef_a3,
  input  logic        status_ready,
  input  logic        status_busy,
  input  logic        status_bist,
  input  logic        overrun,
  input  logic        late,
  input  logic [31:0] block_count,
  input  logic [31:0] sample_count
);

  localparam logic [31:0] ID_VALUE = 32'h5241_4543;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_MU           = 10'h003;
  localparam logic [9:0] ADDR_DELTA        = 10'h004;
  localparam logic [9:0] ADDR_COEF_DELTA   = 10'h005;
  localparam logic [9:0] ADDR_BLOCK_COUNT  = 10'h006;
  localparam logic [9:0] ADDR_SAMPLE_COUNT = 10'h007;

  logic        apb_up;
  logic        req_sync;
  logic        act;
  logic        write;
  logic        read;
  logic        coef_hit;
  logic        status_overrun;
  logic        status_late;
  logic [2:0]  coef_index;
  logic [15:0] coef_value;
  logic [31:0] read_value;

  // Synchronize the APB reset state and the request
  aec_sync u_apb_state (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_up)
  );

  aec_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Serve a new request
  assign act   = apb_up & req_sync & ~ack;
  assign write = act & req_write;
  assign read  = act & ~req_write;

  // Acknowledge until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!apb_up || !req_sync) begin
      ack <= 1'b0;
    end else if (act) begin
      ack <= 1'b1;
    end
  end

  // Decode the coefficient registers
  assign coef_hit   = req_addr[9:3] == 7'h01;
  assign coef_index = req_addr[2:0];

  // Write CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b0;
    end else if (write && req_addr == ADDR_CTRL) begin
      adapt_en <= req_wdata[0];
    end
  end

  // Hold the clear request until the clear has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else if (clear_done) begin
      clear_request <= 1'b0;
    end else if (write && req_addr == ADDR_CTRL && req_wdata[4]) begin
      clear_request <= 1'b1;
    end
  end

  // Collect the sticky status bits
  // An event in the cycle of a write 1 to clear keeps its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
      status_late    <= 1'b0;
    end else if (write && req_addr == ADDR_STATUS) begin
      status_overrun <= overrun | (status_overrun & ~req_wdata[2]);
      status_late    <= late | (status_late & ~req_wdata[3]);
    end else begin
      status_overrun <= overrun | status_overrun;
      status_late    <= late | status_late;
    end
  end

  // Write MU, DELTA and COEF_DELTA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_w       <= 4'd4;
      mu_coef    <= 4'd8;
      delta      <= 32'h0001_0000;
      coef_delta <= 32'h0010_0000;
    end else if (write) begin
      if (req_addr == ADDR_MU) begin
        mu_w    <= req_wdata[3:0];
        mu_coef <= req_wdata[11:8];
      end
      if (req_addr == ADDR_DELTA) begin
        delta <= req_wdata;
      end
      if (req_addr == ADDR_COEF_DELTA) begin
        coef_delta <= req_wdata;
      end
    end
  end

  // Pass coefficient writes on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
    end else begin
      coef_wr_en <= write & coef_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (write && coef_hit) begin
      coef_wr_index <= coef_index;
      coef_wr_data  <= req_wdata[15:0];
    end
  end

  // Select the coefficient to read
  always_comb begin
    coef_value = '0;
    for (int c = 0; c < 4; c++) begin
      if (coef_index == 3'(2 * c)) begin
        coef_value = coef_a2[16*c +: 16];
      end
      if (coef_index == 3'(2 * c + 1)) begin
        coef_value = coef_a3[16*c +: 16];
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (coef_hit) begin
      read_value = {{16{coef_value[15]}}, coef_value};
    end else begin
      case (req_addr)
        ADDR_ID:           read_value = ID_VALUE;
        ADDR_CTRL:         read_value = {27'd0, clear_request, 3'd0, adapt_en};
        ADDR_STATUS:       read_value = {27'd0, status_bist, status_late, status_overrun, status_busy, status_ready};
        ADDR_MU:           read_value = {20'd0, mu_coef, 4'd0, mu_w};
        ADDR_DELTA:        read_value = delta;
        ADDR_COEF_DELTA:   read_value = coef_delta;
        ADDR_BLOCK_COUNT:  read_value = block_count;
        ADDR_SAMPLE_COUNT: read_value = sample_count;
        default:           read_value = '0;
      endcase
    end
  end

  // Load the read data for a new transfer only
  always_ff @(posedge clk) begin
    if (read) begin
      ack_rdata <= read_value;
    end
  end

endmodule
