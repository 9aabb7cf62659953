// Rawson-AEC wrapper unit bench

`timescale 1ns/1ps

module tb_wrappers;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] rd_data_wide;
  logic [31:0] rd_data_narrow;
  logic        fail_wide;
  logic        fail_narrow;
  logic        gate_enable = 1'b0;
  logic        gated_clk;
  logic        sync_d = 1'b0;
  logic        sync_q;
  logic        reset_out;
  int          errors = 0;
  int          gated_edges = 0;

  always #3.90625 clk = ~clk;

  aec_sram_512x64 u_wide (
    .clk (clk), .rst_n (rst_n),
    .rd_en (rd_en), .rd_addr (rd_addr),
    .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_data (rd_data_wide),
    .bist_en (1'b0), .bist_rd (1'b0), .bist_wr (1'b0), .bist_addr (9'd0),
    .bist_pattern (1'b0), .bist_check (1'b0), .bist_clear (1'b0),
    .bist_fail (fail_wide)
  );

  aec_sram_256x32 u_narrow (
    .clk (clk), .rst_n (rst_n),
    .rd_en (rd_en), .rd_addr (rd_addr[7:0]),
    .wr_en (wr_en), .wr_addr (wr_addr[7:0]), .wr_data (wr_data[31:0]),
    .wr_mask (32'h0000_ffff),
    .rd_data (rd_data_narrow),
    .bist_en (1'b0), .bist_rd (1'b0), .bist_wr (1'b0), .bist_addr (9'd0),
    .bist_pattern (1'b0), .bist_check (1'b0), .bist_clear (1'b0),
    .bist_fail (fail_narrow)
  );

  aec_clock_gate u_gate (
    .clk (clk), .enable (gate_enable), .test_enable (1'b0), .gated_clk (gated_clk)
  );

  aec_sync u_sync (
    .clk (clk), .rst_n (rst_n), .d (sync_d), .q (sync_q)
  );

  aec_reset_sync u_reset (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .rst_n_out (reset_out)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end else begin
      $display("  ok   %s", what);
    end
  endtask

  initial begin
    $display("wrappers: reset");
    repeat (2) @(posedge clk);
    check(reset_out == 1'b0, "reset held");
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1 check(reset_out == 1'b0, "reset after one edge");
    @(posedge clk);
    #1 check(reset_out == 1'b1, "reset released after two edges");

    $display("wrappers: write and read");
    @(negedge clk);
    wr_en = 1'b1; wr_addr = 9'd5; wr_data = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    wr_en = 1'b0; rd_en = 1'b1; rd_addr = 9'd5;
    @(negedge clk);
    rd_en = 1'b0;
    check(rd_data_wide !== 64'h0123_4567_89ab_cdef, "pin register not loaded one cycle after the read");
    @(negedge clk);
    check(rd_data_wide === 64'h0123_4567_89ab_cdef, "512x64 data two cycles after the read");
    check(rd_data_narrow[15:0] === 16'hcdef, "256x32 masked half written");
    @(negedge clk);
    check(rd_data_wide === 64'h0123_4567_89ab_cdef, "pin register holds without a read");

    $display("wrappers: clock gate and synchronizer");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    gate_enable = 1'b0;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "four gated edges");
    sync_d = 1'b1;
    @(posedge clk);
    #1 check(sync_q == 1'b0, "synchronizer after one edge");
    @(posedge clk);
    #1 check(sync_q == 1'b1, "synchronizer after two edges");

    // Drive a read and a write together on request, which the wrapper assertion must stop
    if ($test$plusargs("collide")) begin
      $display("wrappers: read and write in one cycle, expecting the assertion to fail");
      @(negedge clk);
      rd_en = 1'b1;
      wr_en = 1'b1;
      @(negedge clk);
      rd_en = 1'b0;
      wr_en = 1'b0;
      $display("FAIL tb_wrappers: the access assertion did not fire");
      $fatal(1);
    end

    $display("wrappers: reset bypass");
    test_mode = 1'b1;
    #1 check(reset_out == 1'b1, "bypass follows pin high");
    rst_n = 1'b0;
    #1 check(reset_out == 1'b0, "bypass follows pin low");
    check(fail_wide == 1'b0 && fail_narrow == 1'b0, "no BIST fail");

    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $display("FAIL tb_wrappers (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
