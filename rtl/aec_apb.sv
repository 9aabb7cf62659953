// Rawson-AEC APB slave

module aec_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic       core_up;
  logic       ack_sync;
  logic [1:0] settle;
  logic       need;
  logic       idle;
  logic       launch;
  logic       done;
  logic       refuse;
  logic       answer_q;
  logic       error_q;

  // Synchronize the core reset state and the acknowledge
  aec_sync u_core_state (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_rst_n),
    .q     (core_up)
  );

  aec_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // Wait for the core state after an APB reset
  // The core state reads as reset until its synchronizer has refilled, so
  // a transfer waits for these two cycles rather than taking an error.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Decode the transfer steps
  // A selected transfer that is neither answered nor requested needs
  // service, which covers both its setup phase and a wait for idle.
  assign need   = apb_sel & ~answer_q & ~req;
  assign idle   = ~req & ~ack_sync;
  assign launch = core_up & idle & need;
  assign done   = core_up & req & ack_sync;
  assign refuse = settle[1] & ~core_up & (need | req);

  // Raise the request until the core acknowledges
  // Dropping req while the core is in reset holds this end of the crossing
  // idle. With the minimum reset length req is low before the core leaves
  // reset, so a request from before the reset is never served after it.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (done || !core_up) begin
      req <= 1'b0;
    end
  end

  // Load the held transfer at its start only
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr  <= apb_addr[11:2];
      req_write <= apb_write;
      req_wdata <= apb_wdata;
    end
  end

  // Answer the bus
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      answer_q  <= 1'b0;
      error_q   <= 1'b0;
      apb_rdata <= '0;
    end else if (refuse) begin
      answer_q  <= 1'b1;
      error_q   <= 1'b1;
      apb_rdata <= '0;
    end else if (done) begin
      answer_q  <= 1'b1;
      error_q   <= 1'b0;
      apb_rdata <= req_write ? 32'd0 : ack_rdata;
    end else begin
      answer_q  <= 1'b0;
      error_q   <= 1'b0;
    end
  end

  // Show the answer in the access phase only
  assign apb_ready  = answer_q & apb_enable;
  assign apb_slverr = error_q & apb_enable;

endmodule
