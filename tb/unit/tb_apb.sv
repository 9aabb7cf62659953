// Rawson-AEC APB crossing unit bench

`timescale 1ns/1ps

module tb_apb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_pin = 1'b0;
  logic        presetn_pin = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        adapt_en;
  logic        clear_request;
  logic        clear_done = 1'b0;
  logic [3:0]  mu_w;
  logic [3:0]  mu_coef;
  logic [31:0] delta;
  logic [31:0] coef_delta;
  logic        coef_wr_en;
  logic [2:0]  coef_wr_index;
  logic [15:0] coef_wr_data;
  logic [63:0] coef_a2 = '0;
  logic [63:0] coef_a3 = '0;
  logic        overrun = 1'b0;
  logic        late = 1'b0;
  logic [31:0] sample_count = 32'h0004_8c00;
  bit          counting = 1'b0;
  int          errors = 0;
  int          clear_starts = 0;
  int          coef_writes = 0;
  int          access_cycles;
  logic [31:0] read_data;
  logic        error_seen;

  // Run the clocks at their nominal periods
  always #3.90625 clk = ~clk;
  always #10 pclk = ~pclk;

  aec_reset_sync u_core_reset (
    .clk (clk), .rst_n (rst_pin), .test_mode (1'b0), .rst_n_out (rst_n)
  );

  aec_reset_sync u_apb_reset (
    .clk (pclk), .rst_n (presetn_pin), .test_mode (1'b0), .rst_n_out (presetn)
  );

  aec_apb u_apb (
    .pclk (pclk), .presetn (presetn), .core_rst_n (rst_n),
    .apb_addr (apb_addr), .apb_sel (apb_sel), .apb_enable (apb_enable),
    .apb_write (apb_write), .apb_wdata (apb_wdata), .apb_rdata (apb_rdata),
    .apb_ready (apb_ready), .apb_slverr (apb_slverr),
    .req (req), .req_addr (req_addr), .req_write (req_write), .req_wdata (req_wdata),
    .ack (ack), .ack_rdata (ack_rdata)
  );

  aec_regs u_regs (
    .clk (clk), .rst_n (rst_n), .apb_rst_n (presetn),
    .req (req), .req_addr (req_addr), .req_write (req_write), .req_wdata (req_wdata),
    .ack (ack), .ack_rdata (ack_rdata),
    .adapt_en (adapt_en),
    .clear_request (clear_request), .clear_done (clear_done),
    .mu_w (mu_w), .mu_coef (mu_coef), .delta (delta), .coef_delta (coef_delta),
    .coef_wr_en (coef_wr_en), .coef_wr_index (coef_wr_index), .coef_wr_data (coef_wr_data),
    .coef_a2 (coef_a2), .coef_a3 (coef_a3),
    .status_ready (1'b1), .status_busy (1'b0), .status_bist (1'b1),
    .overrun (overrun), .late (late),
    .block_count (32'h0000_0123), .sample_count (sample_count)
  );

  // Model the coefficient registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a2 <= '0;
      coef_a3 <= '0;
    end else if (coef_wr_en) begin
      coef_writes++;
      if (coef_wr_index[0]) coef_a3[16*coef_wr_index[2:1] +: 16] <= coef_wr_data;
      else coef_a2[16*coef_wr_index[2:1] +: 16] <= coef_wr_data;
    end
  end

  // Count every cycle when asked, to catch read data that changes after it was taken
  always @(posedge clk) if (counting) sample_count <= sample_count + 32'd1;

  // Count clear requests
  always @(posedge clear_request) clear_starts++;

  // Report one check
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end else begin
      $display("  ok   %s", what);
    end
  endtask

  // Run one APB transfer and count its access cycles
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic err, output int cycles);
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      cycles++;
      if (apb_ready) break;
      if (cycles > 100) begin
        $display("  FAIL transfer to 0x%03h never ended", addr);
        errors++;
        break;
      end
    end
    rdata = apb_rdata;
    err = apb_slverr;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, unused, error_seen, access_cycles);
    if (error_seen) begin
      $display("  FAIL write 0x%03h gave an error", addr);
      errors++;
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string name);
    transfer(1'b0, addr, 32'd0, read_data, error_seen, access_cycles);
    check(!error_seen && read_data === value,
          $sformatf("%s reads 0x%08h (expected 0x%08h, %0d access cycles)", name, read_data, value, access_cycles));
  endtask

  task automatic release_resets();
    #95;
    rst_pin = 1'b1;
    presetn_pin = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  initial begin
    $display("apb: reset values");
    release_resets();
    expect_reg(12'h000, 32'h5241_4543, "ID");
    expect_reg(12'h004, 32'h0000_0000, "CTRL");
    expect_reg(12'h008, 32'h0000_0011, "STATUS");
    expect_reg(12'h00c, 32'h0000_0804, "MU");
    expect_reg(12'h010, 32'h0001_0000, "DELTA");
    expect_reg(12'h014, 32'h0010_0000, "COEF_DELTA");
    expect_reg(12'h018, 32'h0000_0123, "BLOCK_COUNT");
    expect_reg(12'h01c, 32'h0004_8c00, "SAMPLE_COUNT");

    $display("apb: writes");
    write_reg(12'h004, 32'hffff_ffef);
    expect_reg(12'h004, 32'h0000_0001, "CTRL after writing all ones but CLEAR, bits 1 and 8 reserved");
    check(adapt_en, "ADAPT_EN reaches the units");
    write_reg(12'h004, 32'h0000_0002);
    expect_reg(12'h004, 32'h0000_0000, "CTRL after writing bit 1 alone");
    check(!adapt_en, "bit 1 alone leaves ADAPT_EN clear");
    write_reg(12'h004, 32'h0000_0003);
    expect_reg(12'h004, 32'h0000_0001, "CTRL after writing ADAPT_EN and bit 1");
    write_reg(12'h00c, 32'hffff_fff5);
    expect_reg(12'h00c, 32'h0000_0f05, "MU after writing all ones");
    check(mu_w == 4'd5 && mu_coef == 4'd15, "MU fields reach the units");
    write_reg(12'h010, 32'h89ab_cdef);
    expect_reg(12'h010, 32'h89ab_cdef, "DELTA");
    write_reg(12'h014, 32'h0123_4567);
    expect_reg(12'h014, 32'h0123_4567, "COEF_DELTA");
    write_reg(12'h008, 32'hffff_ffff);
    expect_reg(12'h008, 32'h0000_0011, "STATUS after a write of ones");
    write_reg(12'h0fc, 32'hffff_ffff);
    expect_reg(12'h0fc, 32'h0000_0000, "unmapped 0x0fc");
    expect_reg(12'h040, 32'h0000_0000, "unmapped 0x040");
    check(delta == 32'h89ab_cdef && coef_delta == 32'h0123_4567, "offsets reach the units");

    $display("apb: coefficients");
    for (int c = 0; c < 4; c++) begin
      write_reg(12'h020 + 12'(8 * c), 32'h0000_8000 + 32'(c));
      write_reg(12'h024 + 12'(8 * c), 32'h0000_1230 + 32'(c));
    end
    for (int c = 0; c < 4; c++) begin
      expect_reg(12'h020 + 12'(8 * c), 32'hffff_8000 + 32'(c), $sformatf("A2_%0d", c));
      expect_reg(12'h024 + 12'(8 * c), 32'h0000_1230 + 32'(c), $sformatf("A3_%0d", c));
    end
    check(coef_writes == 8, $sformatf("eight coefficient write pulses (%0d)", coef_writes));

    $display("apb: sticky status bits");
    @(posedge clk);
    #1 overrun = 1'b1;
    @(posedge clk);
    #1 overrun = 1'b0;
    late = 1'b1;
    @(posedge clk);
    #1 late = 1'b0;
    expect_reg(12'h008, 32'h0000_001d, "STATUS with OVERRUN and LATE");
    write_reg(12'h008, 32'h0000_0004);
    expect_reg(12'h008, 32'h0000_0019, "STATUS after clearing OVERRUN");
    write_reg(12'h008, 32'h0000_0008);
    expect_reg(12'h008, 32'h0000_0011, "STATUS after clearing LATE");
    fork
      write_reg(12'h008, 32'h0000_000c);
      begin
        wait (u_regs.act);
        overrun = 1'b1;
        late = 1'b1;
        @(posedge clk);
        #1 overrun = 1'b0;
        late = 1'b0;
      end
    join
    expect_reg(12'h008, 32'h0000_001d, "STATUS keeps events that meet their write 1 to clear");
    write_reg(12'h008, 32'h0000_000c);

    $display("apb: CTRL.CLEAR");
    write_reg(12'h004, 32'h0000_0013);
    expect_reg(12'h004, 32'h0000_0011, "CTRL while the clear is pending");
    write_reg(12'h004, 32'h0000_0013);
    write_reg(12'h004, 32'h0000_0003);
    expect_reg(12'h004, 32'h0000_0011, "CTRL after a write of 0 to CLEAR");
    @(posedge clk);
    #1 clear_done = 1'b1;
    @(posedge clk);
    #1 clear_done = 1'b0;
    expect_reg(12'h004, 32'h0000_0001, "CTRL after the clear");
    check(clear_starts == 1, $sformatf("one clear request for three writes (%0d)", clear_starts));
    write_reg(12'h004, 32'h0000_0013);
    fork
      write_reg(12'h004, 32'h0000_0013);
      begin
        wait (u_regs.act);
        clear_done = 1'b1;
        @(posedge clk);
        #1 clear_done = 1'b0;
      end
    join
    expect_reg(12'h004, 32'h0000_0001, "CTRL after a CLEAR write that met the end of the clear");
    check(clear_starts == 2, $sformatf("no clear queued by that write (%0d)", clear_starts));

    $display("apb: read of a moving count");
    counting = 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] taken;
      fork
        transfer(1'b0, 12'h01c, 32'd0, read_data, error_seen, access_cycles);
        begin
          wait (u_regs.act);
          taken = sample_count;
        end
      join
      check(!error_seen && read_data === taken,
            $sformatf("SAMPLE_COUNT reads 0x%08h, the value in the cycle it was taken", read_data));
    end
    counting = 1'b0;

    $display("apb: core reset");
    rst_pin = 1'b0;
    repeat (3) @(posedge pclk);
    transfer(1'b0, 12'h000, 32'd0, read_data, error_seen, access_cycles);
    check(error_seen && read_data === 32'd0 && access_cycles == 1,
          $sformatf("read in core reset: error %0d, data 0x%08h, %0d access cycles", error_seen, read_data, access_cycles));
    transfer(1'b1, 12'h010, 32'h5555_5555, read_data, error_seen, access_cycles);
    check(error_seen && access_cycles == 1, "write in core reset ends with an error in its first access cycle");
    #1 rst_pin = 1'b1;
    repeat (3) @(posedge pclk);
    expect_reg(12'h010, 32'h0001_0000, "DELTA after core reset");
    expect_reg(12'h00c, 32'h0000_0804, "MU after core reset");

    $display("apb: core reset during a waiting transfer");
    fork
      transfer(1'b0, 12'h000, 32'd0, read_data, error_seen, access_cycles);
      begin
        repeat (2) @(posedge pclk);
        #3 rst_pin = 1'b0;
      end
    join
    check(error_seen && read_data === 32'd0, $sformatf("waiting read ends with an error and zero data (0x%08h)", read_data));
    repeat (2) @(posedge pclk);
    #1 rst_pin = 1'b1;
    repeat (3) @(posedge pclk);
    expect_reg(12'h000, 32'h5241_4543, "ID after the core reset");

    $display("apb: APB reset at the minimum length in each part of a write");
    write_reg(12'h00c, 32'h0000_0a03);
    for (int k = 0; k < 64; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      new_value = 32'h0f0f_0000 + 32'(k);
      transfer(1'b0, 12'h010, 32'd0, old_value, error_seen, access_cycles);
      fork
        transfer(1'b1, 12'h010, new_value, read_data, error_seen, access_cycles);
        begin
          #(2.5ns * k + 11ns);
          presetn_pin = 1'b0;
          apb_addr = 12'h00c;
          apb_wdata = 32'hffff_ffff;
          #80 presetn_pin = 1'b1;
        end
      join_any
      wait (presetn_pin == 1'b1);
      disable fork;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      transfer(1'b0, 12'h010, 32'd0, read_data, error_seen, access_cycles);
      if (error_seen || (read_data !== old_value && read_data !== new_value)) begin
        errors++;
        $display("  FAIL reset %0.1f ns into a write: DELTA 0x%08h", 2.5 * k + 11.0, read_data);
      end
    end
    check(errors == 0, "every write landed whole or not at all, and the first access after reset was served");
    expect_reg(12'h00c, 32'h0000_0a03, "MU kept through the APB resets");


    $display("apb: core reset at the minimum length in each part of a write");
    for (int k = 0; k < 64; k++) begin
      fork
        transfer(1'b1, 12'h010, 32'h7777_0000 + 32'(k), read_data, error_seen, access_cycles);
        begin
          #(2.5ns * k + 11ns);
          rst_pin = 1'b0;
          #80 rst_pin = 1'b1;
        end
      join
      repeat (4) @(posedge pclk);
      transfer(1'b0, 12'h010, 32'd0, read_data, error_seen, access_cycles);
      if (error_seen || read_data !== 32'h0001_0000) begin
        errors++;
        $display("  FAIL core reset %0.1f ns into a write: DELTA 0x%08h, error %0d", 2.5 * k + 11.0, read_data, error_seen);
      end
    end
    check(errors == 0, "no write survived or was replayed after a core reset");

    if (errors == 0) begin
      $display("PASS tb_apb");
    end else begin
      $display("FAIL tb_apb (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
