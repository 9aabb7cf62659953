// Rawson-AEC gated pulse checks

// One-cycle pulse
// The check runs on the free-running clock, so a pulse register left behind
// a closed gate is seen in the cycle after it should have fallen. The first
// cycle after reset is skipped because restart and coef_clear reset to 1.
module gating_pulse_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "pulse"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] pulse
);

  timeunit 1ns;
  timeprecision 1ps;

  int pulses = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && pulse != '0) begin
      pulses++;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n) === 1'b1 |-> (pulse & $past(pulse)) == '0)
  else begin
    failures++;
    rawson_aec_tb.fail($sformatf("gating: %s high two cycles in a row (%0d'b%b then %0d'b%b) in %m",
                                 NAME, WIDTH, $past(pulse), WIDTH, pulse));
  end

  final begin
    $display("gating: %s in %m, %0d pulses, %0d failures", NAME, pulses, failures);
  end

endmodule

// Burst that must fall with its source
// A burst register loads its source of the cycle before, so it must be low
// in every cycle that follows one with the source low.
module gating_burst_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "burst"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             source,
  input logic [WIDTH-1:0] burst
);

  timeunit 1ns;
  timeprecision 1ps;

  int bursts = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && burst != '0 && $past(burst) == '0) begin
      bursts++;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !source |=> burst == '0)
  else begin
    failures++;
    rawson_aec_tb.fail($sformatf("gating: %s still %0d'b%b a cycle after its source fell in %m",
                                 NAME, WIDTH, burst));
  end

  final begin
    $display("gating: %s in %m, %0d bursts, %0d failures", NAME, bursts, failures);
  end

endmodule

// Memory BIST
bind aec_mbist gating_pulse_check #(.NAME("bist_end")) check_bist_end (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (bist_end)
);

bind aec_mbist gating_pulse_check #(.NAME("bist_clear")) check_bist_clear (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (bist_clear)
);

// Sequencer block and control pulses
bind aec_seq gating_pulse_check #(.NAME("overrun")) check_overrun (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (overrun)
);

bind aec_seq gating_pulse_check #(.NAME("bist_grant")) check_bist_grant (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (bist_grant)
);

bind aec_seq gating_pulse_check #(.NAME("restart")) check_restart (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (restart)
);

bind aec_seq gating_pulse_check #(.NAME("coef_clear")) check_coef_clear (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (coef_clear)
);

bind aec_seq gating_pulse_check #(.NAME("clear_done")) check_clear_done (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (clear_done)
);

// Sequencer read engine and pairing
bind aec_seq gating_pulse_check #(.WIDTH(LANES), .NAME("e_valid")) check_e_valid (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (e_valid)
);

bind aec_seq gating_pulse_check #(.NAME("term_valid")) check_term_valid (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (term_valid)
);

bind aec_seq gating_pulse_check #(.NAME("coef_err_valid")) check_coef_err_valid (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (coef_err_valid)
);

// Delay and weight words come in bursts of 64, one a cycle
bind aec_seq gating_burst_check #(.NAME("dw_valid")) check_dw_valid (
  .clk    (clk),
  .rst_n  (rst_n),
  .source (tag_valid[2] && tag_purpose[2] == READ_DELAY),
  .burst  (dw_valid)
);

bind aec_seq gating_burst_check #(.WIDTH(LANES), .NAME("cw_valid")) check_cw_valid (
  .clk    (clk),
  .rst_n  (rst_n),
  .source (tag_valid[2] && tag_purpose[2] == READ_WEIGHT),
  .burst  (cw_valid)
);

// Delay line writes, one every second bin word, and 512 in a row for the clear
bind aec_delay gating_burst_check #(.WIDTH(6), .NAME("write_enable")) check_write_enable (
  .clk    (clk),
  .rst_n  (rst_n),
  .source (clear_en || (dw_valid && dw_bin[0])),
  .burst  (write_enable)
);

// Lane weight writes, in a row for write-backs and the clear
bind aec_lane gating_burst_check #(.WIDTH(SRAMS), .NAME("write_enable")) check_write_enable (
  .clk    (clk),
  .rst_n  (rst_n),
  .source (clear_en || cw_valid || writeback),
  .burst  (write_enable)
);

// SRAM wrapper BIST clear
bind aec_sram_512x64 gating_pulse_check #(.NAME("bist_clear_q")) check_bist_clear (
  .clk   (clk),
  .rst_n (rst_n),
  .pulse (bist_clear_q)
);
