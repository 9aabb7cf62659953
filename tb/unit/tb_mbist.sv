// Rawson-AEC memory BIST unit bench

`timescale 1ns/1ps

module tb_mbist;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_pin = 1'b0;
  logic        rst_n;
  logic        trst_n = 1'b0;
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        start_toggle;
  logic [25:0] bist_status;
  logic        bist_request;
  logic        bist_grant = 1'b0;
  logic        bist_end;
  logic        bist_en;
  logic        bist_rd;
  logic        bist_wr;
  logic [8:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic        bist_clear;
  logic [23:0] bist_fail;
  logic [63:0] wide_data;
  logic [31:0] narrow_data;
  logic [31:0] data_out;
  logic        value;
  logic        enabled;
  bit          enable_ok;
  bit          inject = 1'b0;
  logic        functional = 1'b0;
  int          grant_delay = 20;
  int          grants = 0;
  int          ends = 0;
  int          errors = 0;
  int          idle_faults = 0;
  int          wide_reads = 0;
  int          wide_writes = 0;
  int          narrow_reads = 0;
  int          narrow_writes = 0;

  always #3.90625 clk = ~clk;
  always #50 tck = ~tck;

  aec_reset_sync u_core_reset (
    .clk (clk), .rst_n (rst_pin), .test_mode (1'b0), .rst_n_out (rst_n)
  );

  aec_tap u_tap (
    .tck (tck), .trst_n (trst_n), .tms (tms), .tdi (tdi),
    .tdo (tdo), .tdo_en (tdo_en),
    .start_toggle (start_toggle), .bist_status (bist_status)
  );

  aec_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .trst_n (trst_n), .start_toggle (start_toggle),
    .bist_request (bist_request), .bist_grant (bist_grant), .bist_end (bist_end),
    .bist_en (bist_en), .bist_rd (bist_rd), .bist_wr (bist_wr), .bist_addr (bist_addr),
    .bist_pattern (bist_pattern), .bist_check (bist_check), .bist_clear (bist_clear),
    .bist_fail (bist_fail), .bist_status (bist_status)
  );

  aec_sram_512x64 u_wide (
    .clk (clk), .rst_n (rst_n),
    .rd_en (functional), .rd_addr (9'd0), .wr_en (1'b0), .wr_addr (9'd0), .wr_data (64'd0),
    .rd_data (wide_data),
    .bist_en (bist_en), .bist_rd (bist_rd), .bist_wr (bist_wr), .bist_addr (bist_addr),
    .bist_pattern (bist_pattern), .bist_check (bist_check), .bist_clear (bist_clear),
    .bist_fail (bist_fail[3])
  );

  aec_sram_256x32 u_narrow (
    .clk (clk), .rst_n (rst_n),
    .rd_en (functional), .rd_addr (8'd0), .wr_en (1'b0), .wr_addr (8'd0), .wr_data (32'd0),
    .wr_mask (32'd0),
    .rd_data (narrow_data),
    .bist_en (bist_en), .bist_rd (bist_rd), .bist_wr (bist_wr), .bist_addr (bist_addr),
    .bist_pattern (bist_pattern), .bist_check (bist_check), .bist_clear (bist_clear),
    .bist_fail (bist_fail[22])
  );

  assign bist_fail[2:0]   = '0;
  assign bist_fail[21:4]  = '0;
  assign bist_fail[23]    = 1'b0;

  // Grant a request after a delay, as the sequencer does when idle
  // The bench reads both SRAMs in every cycle outside BIST, up to the cycle
  // before the grant and again from the cycle after bist_end.
  initial begin
    forever begin
      @(posedge clk);
      if (bist_request) begin
        repeat (grant_delay) @(posedge clk);
        if (bist_request) begin
          #1 bist_grant = 1'b1;
          functional = 1'b0;
          grants++;
          @(posedge clk);
          #1 bist_grant = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (bist_end) begin
      #1 functional = 1'b1;
    end
  end

  always @(posedge clk) if (bist_end) ends++;

  // Measure a run from the grant cycle to the bist_end cycle
  int run_cycles = 0;
  always @(posedge clk) begin
    if (bist_grant) run_cycles = 0;
    else run_cycles++;
    if (bist_end) $display("  run of %0d cycles from bist_grant to bist_end", run_cycles);
  end

  // Count requests, however short
  int requests = 0;
  always @(posedge bist_request) requests++;

  // Hold a cell of the 256-word macro stuck at 1
  always @(negedge clk) begin
    if (inject) u_narrow.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[37][5] = 1'b1;
  end

  // Count accesses and check the idle cycles around every BIST_EN change
  // Each macro must be idle in the cycle before a change, the first cycle
  // with the new value and the cycle after it. A core reset stops a run at
  // once and is left out.
  logic [2:0] wide_access_history = '0;
  logic [2:0] narrow_access_history = '0;
  logic [1:0] wide_change_history = '0;
  logic [1:0] narrow_change_history = '0;
  logic       wide_en_last = 1'b0;
  logic       narrow_en_last = 1'b0;

  always @(posedge clk) begin
    logic wide_en;
    logic narrow_en;
    wide_en = u_wide.u_macro.A_BIST_EN;
    narrow_en = u_narrow.u_macro.A_BIST_EN;
    if (wide_en && u_wide.u_macro.A_BIST_MEN && u_wide.u_macro.A_BIST_WEN) wide_writes++;
    if (wide_en && u_wide.u_macro.A_BIST_MEN && u_wide.u_macro.A_BIST_REN) wide_reads++;
    if (narrow_en && u_narrow.u_macro.A_BIST_MEN && u_narrow.u_macro.A_BIST_WEN) narrow_writes++;
    if (narrow_en && u_narrow.u_macro.A_BIST_MEN && u_narrow.u_macro.A_BIST_REN) narrow_reads++;
    wide_access_history = {wide_access_history[1:0], u_wide.u_macro.A_MEN | u_wide.u_macro.A_BIST_MEN};
    narrow_access_history = {narrow_access_history[1:0], u_narrow.u_macro.A_MEN | u_narrow.u_macro.A_BIST_MEN};
    wide_change_history = {wide_change_history[0], rst_n && wide_en !== wide_en_last};
    narrow_change_history = {narrow_change_history[0], rst_n && narrow_en !== narrow_en_last};
    wide_en_last = wide_en;
    narrow_en_last = narrow_en;
    if (wide_change_history[1] && wide_access_history != 3'b000) begin
      idle_faults++;
      $display("  FAIL 512x64 accessed next to a BIST_EN change at %0t", $time);
    end
    if (narrow_change_history[1] && narrow_access_history != 3'b000) begin
      idle_faults++;
      $display("  FAIL 256x32 accessed next to a BIST_EN change at %0t", $time);
    end
  end

  `include "jtag_tasks.svh"

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end else begin
      $display("  ok   %s", what);
    end
  endtask

  task automatic read_status(output logic [25:0] status);
    jtag_scan(1'b1, 4, 32'h9, data_out, enable_ok);
    jtag_scan(1'b0, 26, 32'd0, data_out, enable_ok);
    status = data_out[25:0];
  endtask

  task automatic request_run();
    jtag_scan(1'b1, 4, 32'h8, data_out, enable_ok);
    jtag_scan(1'b0, 1, 32'd1, data_out, enable_ok);
  endtask

  task automatic run_and_wait(input int ends_before);
    wide_reads = 0;
    wide_writes = 0;
    narrow_reads = 0;
    narrow_writes = 0;
    request_run();
    for (int i = 0; i < 30000 && ends == ends_before; i++) @(posedge clk);
    check(ends == ends_before + 1, "the run ended");
    check(wide_reads == 2560 && wide_writes == 2560,
          $sformatf("512x64 saw %0d reads and %0d writes", wide_reads, wide_writes));
    check(narrow_reads == 1280 && narrow_writes == 1280,
          $sformatf("256x32 saw %0d reads and %0d writes", narrow_reads, narrow_writes));
  endtask

  // Stop a bench that hangs
  initial begin
    #20ms;
    $display("FAIL tb_mbist: time-out");
    $fatal(1);
  end

  initial begin
    logic [25:0] status;

    $display("mbist: reset");
    #95;
    rst_pin = 1'b1;
    trst_n = 1'b1;
    functional = 1'b1;
    repeat (2) @(negedge tck);
    read_status(status);
    check(status === 26'd0, $sformatf("status after reset 0x%07h", status));

    $display("mbist: run with a cell stuck at 1 in the 256x32 macro");
    inject = 1'b1;
    run_and_wait(0);
    read_status(status);
    check(status[1:0] === 2'b01, "DONE set and RUNNING clear");
    check(status[25:2] === 24'h40_0000, $sformatf("fail bits 0x%06h, only bit 22", status[25:2]));

    $display("mbist: run without the fault");
    inject = 1'b0;
    request_run();
    repeat (30) @(negedge tck);
    read_status(status);
    check(status[1:0] === 2'b10, $sformatf("RUNNING set and DONE cleared during the run (%b)", status[1:0]));
    wait (ends >= 2);
    read_status(status);
    check(status === 26'd1, $sformatf("status after a clean run 0x%07h", status));

    $display("mbist: TAP reset drops a pending request");
    grant_delay = 2000;
    request_run();
    repeat (4) @(negedge tck);
    check(bist_request === 1'b1, "request raised");
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge clk);
    check(bist_request === 1'b0, "request dropped by trst_n");
    #30us;
    check(grants == 2 && ends == 2, "no run after the TAP reset");

    $display("mbist: a TAP reset that clears the toggle starts nothing, with its state seen one cycle late");
    grant_delay = 20;
    request_run();
    wait (ends >= 3);
    check(start_toggle === 1'b1, "toggle left high");
    check(requests == 4, $sformatf("four requests so far (%0d)", requests));
    @(negedge clk);
    trst_n = 1'b0;
    // Let the TAP state synchronizer resolve one cycle late, as after metastability
    force u_mbist.u_tap_state.stage1_q = 1'b1;
    @(posedge clk);
    #1 release u_mbist.u_tap_state.stage1_q;
    @(negedge tck);
    trst_n = 1'b1;
    #5us;
    check(requests == 4 && grants == 3, "no request after the toggle was cleared");

    $display("mbist: core reset clears DONE and starts nothing");
    request_run();
    wait (ends >= 4);
    rst_pin = 1'b0;
    #100;
    rst_pin = 1'b1;
    #5us;
    check(bist_request === 1'b0 && grants == 4, "no request after the core reset");
    read_status(status);
    check(status === 26'd0, $sformatf("status after the core reset 0x%07h", status));

    $display("mbist: core reset during a run");
    request_run();
    wait (grants == 5);
    #10us;
    rst_pin = 1'b0;
    #100;
    rst_pin = 1'b1;
    #5us;
    check(ends == 4 && bist_en === 1'b0, "the run stopped without an end pulse");
    request_run();
    wait (ends >= 5);
    read_status(status);
    check(status === 26'd1, "a later run passes");
    check(idle_faults == 0, $sformatf("every BIST_EN change has idle cycles around it in every run (%0d faults)", idle_faults));

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
