// Rawson-AEC coefficient step probe

module rawson_aec_tb_step_probe (
  input logic       setup,
  input logic       second,
  input logic       writing,
  input logic       enable,
  input logic [1:0] channel
);

  initial begin
    rawson_aec_tb.probes_bound++;
  end

  // Report the first division and the write cycle of every step
  always @(negedge rawson_aec_tb.clk) begin
    if (setup && !second) begin
      rawson_aec_tb.step_setup_cycle = rawson_aec_tb.cycle;
      rawson_aec_tb.step_setup_channel = int'(channel);
      rawson_aec_tb.step_setups++;
    end
    if (writing) begin
      rawson_aec_tb.step_write_cycle = rawson_aec_tb.cycle;
      rawson_aec_tb.step_write_enabled = enable;
      rawson_aec_tb.step_writes++;
    end
  end

endmodule

module rawson_aec_tb_ctrl_probe (
  input logic        landing,
  input logic [31:0] data
);

  initial begin
    rawson_aec_tb.probes_bound++;
  end

  // Report the cycle in which each CTRL write lands
  always @(negedge rawson_aec_tb.clk) begin
    if (landing) begin
      rawson_aec_tb.ctrl_land_cycle = rawson_aec_tb.cycle;
      rawson_aec_tb.ctrl_land_data = data;
      rawson_aec_tb.ctrl_landings++;
    end
  end

endmodule

// Watch the step's WRITE state apart from coef_write, which the ECO gates, and
// the register file's write strobe for CTRL. Both are sampled at the falling
// edge of the bench's clock, in the middle of the cycle.
bind aec_coef rawson_aec_tb_step_probe u_step_probe (
  .setup   (state == SETUP),
  .second  (second),
  .writing (state == WRITE),
  .enable  (coef_write),
  .channel (channel)
);

bind aec_regs rawson_aec_tb_ctrl_probe u_ctrl_probe (
  .landing (write && req_addr == ADDR_CTRL),
  .data    (req_wdata)
);
