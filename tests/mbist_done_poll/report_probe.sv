// Rawson-AEC BIST report probe

module mbist_done_poll_probe (
  input logic        grant,
  input logic        done,
  input logic [23:0] report_fail,
  input logic [23:0] sram_fail
);

  initial begin
    mbist_done_poll_tb.probes_bound++;
  end

  // Time the grant, the rise of DONE and the fault's flag in the wrappers and the report
  always @(posedge grant) begin
    mbist_done_poll_tb.grant_ps = mbist_done_poll_tb.time_ps();
    mbist_done_poll_tb.grants++;
  end

  always @(posedge done) begin
    mbist_done_poll_tb.done_ps = mbist_done_poll_tb.time_ps();
  end

  always @(posedge report_fail[mbist_done_poll_tb.FAULT_BIT]) begin
    mbist_done_poll_tb.report_fail_ps = mbist_done_poll_tb.time_ps();
  end

  always @(posedge sram_fail[mbist_done_poll_tb.FAULT_BIT]) begin
    mbist_done_poll_tb.sram_fail_ps = mbist_done_poll_tb.time_ps();
  end

endmodule

bind aec_mbist mbist_done_poll_probe u_done_probe (
  .grant       (bist_grant),
  .done        (done),
  .report_fail (fail),
  .sram_fail   (bist_fail)
);
