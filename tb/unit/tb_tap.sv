// Rawson-AEC TAP unit bench

`timescale 1ns/1ps

module tb_tap;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        start_toggle;
  logic [25:0] bist_status = 26'h2a5_c3a5;
  logic [31:0] data_out;
  logic        value;
  logic        enabled;
  bit          enable_ok;
  int          errors = 0;

  always #50 tck = ~tck;

  aec_tap u_tap (
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi),
    .tdo (tdo), .tdo_en (tdo_en),
    .start_toggle (start_toggle), .bist_status (bist_status)
  );


  `include "jtag_tasks.svh"

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end else begin
      $display("  ok   %s", what);
    end
  endtask

  // Read IDCODE from the first rising edge after trst_n is released
  task automatic idcode_after_reset(input real phase);
    tms = 1'b1;
    trst_n = 1'b0;
    @(posedge tck);
    #(phase * 1ns);
    check(tdo_en === 1'b0, "tdo_en low in reset");
    tms = 1'b0;
    trst_n = 1'b1;
    jtag_step(1'b0, 1'b0, value, enabled);
    jtag_scan(1'b0, 32, 32'd0, data_out, enable_ok);
    check(data_out === 32'h1AEC_0001 && enable_ok,
          $sformatf("IDCODE 0x%08h from the first edge after a release %0.1f ns after a rising edge", data_out, phase));
  endtask

  initial begin
    $display("tap: IDCODE after trst_n");
    #130;
    idcode_after_reset(1.0);
    idcode_after_reset(30.0);
    idcode_after_reset(49.0);
    idcode_after_reset(51.0);
    idcode_after_reset(99.0);

    $display("tap: instruction register");
    jtag_scan(1'b1, 4, 32'hf, data_out, enable_ok);
    check(data_out[3:0] === 4'b0001 && enable_ok, $sformatf("IR captures 0001 (%b)", data_out[3:0]));
    jtag_scan(1'b0, 8, 32'h0000_00b5, data_out, enable_ok);
    check(data_out[7:0] === 8'h6a, $sformatf("BYPASS delays by one bit (0x%02h)", data_out[7:0]));
    jtag_scan(1'b1, 4, 32'h5, data_out, enable_ok);
    jtag_scan(1'b0, 8, 32'h0000_00b5, data_out, enable_ok);
    check(data_out[7:0] === 8'h6a, "unused code 0101 selects BYPASS");

    $display("tap: BIST registers");
    jtag_scan(1'b1, 4, 32'h9, data_out, enable_ok);
    jtag_scan(1'b0, 26, 32'd0, data_out, enable_ok);
    check(data_out[25:0] === 26'h2a5_c3a5 && enable_ok, $sformatf("MBIST_STATUS captures 0x%07h", data_out[25:0]));
    jtag_scan(1'b1, 4, 32'h8, data_out, enable_ok);
    check(start_toggle === 1'b0, "start toggle low after reset");
    jtag_scan(1'b0, 1, 32'd1, data_out, enable_ok);
    check(data_out[0] === 1'b0 && start_toggle === 1'b1, "MBIST_CTRL captures 0, and 1 toggles the start");
    jtag_scan(1'b0, 1, 32'd0, data_out, enable_ok);
    check(start_toggle === 1'b1, "MBIST_CTRL with 0 leaves the start");
    jtag_scan(1'b0, 1, 32'd1, data_out, enable_ok);
    check(start_toggle === 1'b0, "a second 1 toggles again");

    $display("tap: reset by five tms high");
    for (int i = 0; i < 5; i++) jtag_step(1'b1, 1'b0, value, enabled);
    jtag_step(1'b0, 1'b0, value, enabled);
    jtag_scan(1'b0, 32, 32'd0, data_out, enable_ok);
    check(data_out === 32'h1AEC_0001, "IDCODE selected after Test-Logic-Reset");

    if (errors == 0) begin
      $display("PASS tb_tap");
    end else begin
      $display("FAIL tb_tap (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
