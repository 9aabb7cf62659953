// Rawson-AEC CTRL.CLEAR start probe

module rawson_aec_case_tb_clear_probe (
  input logic starting,
  input logic clearing
);

  logic was_clearing = 1'b0;

  initial begin
    rawson_aec_case_tb.clear_probes_bound++;
  end

  // Report the first cycle of each CTRL.CLEAR one cycle ahead, so that the
  // bench can drive a strobe in that cycle, and count a start it missed
  always @(negedge rawson_aec_case_tb.clk) begin
    if (starting) begin
      rawson_aec_case_tb.probe_clear_start = rawson_aec_case_tb.cycle + 1;
      rawson_aec_case_tb.probe_clear_starts++;
    end
    if (clearing && !was_clearing && rawson_aec_case_tb.probe_clear_start != rawson_aec_case_tb.cycle) begin
      rawson_aec_case_tb.probe_clear_misses++;
    end
    was_clearing = clearing;
  end

endmodule

// Watch the sequencer's clear start in the idle state, sampled at the falling
// edge in the middle of the cycle, as the bench counts cycles. The start-up
// clear does not count.
bind aec_seq rawson_aec_case_tb_clear_probe u_clear_probe (
  .starting (clear_begin),
  .clearing (state == CLEAR && !startup)
);
