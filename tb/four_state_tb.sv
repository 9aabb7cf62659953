// Rawson-AEC four-state reset bench

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets and values
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_MU           = 12'h00C;
  localparam logic [11:0] ADDR_DELTA        = 12'h010;
  localparam logic [11:0] ADDR_COEF_DELTA   = 12'h014;
  localparam logic [11:0] ADDR_BLOCK_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_COEF         = 12'h020;
  localparam logic [31:0] ID_VALUE          = 32'h5241_4543;
  localparam logic [31:0] IDCODE_VALUE      = 32'h1AEC_0001;

  // STATUS bits
  localparam int READY   = 0;
  localparam int OVERRUN = 2;
  localparam int LATE    = 3;

  // Limits
  localparam int LATENCY       = 66;
  localparam int OUT_DELAY     = 8;
  localparam int CLEAR_LIMIT   = 2000;
  localparam int APB_LIMIT     = 64;
  localparam int REPORT_LIMIT  = 8;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] in_ref = '0;
  logic [63:0] in_mic = '0;
  logic        in_strobe = 1'b0;
  logic [63:0] out_cancel;
  logic [63:0] out_estimate;
  logic        out_strobe;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  int samples = 200;
  int interval = 4000;
  bit control_armed = 1'b0;
  bit east_armed = 1'b0;
  int errors = 0;
  int reported = 0;
  int strobes_out = 0;
  int nonzero_estimates = 0;

  // Run the clocks at their functional periods
  always #3.90625 clk = ~clk;
  always #10 pclk = ~pclk;
  always #50 tck = ~tck;

  rawson_aec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_ref       (in_ref),
    .in_mic       (in_mic),
    .in_strobe    (in_strobe),
    .out_cancel   (out_cancel),
    .out_estimate (out_estimate),
    .out_strobe   (out_strobe),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr)
  );

  // Count a failure, and report the first few
  function automatic void fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR %t: %s", $realtime, message);
      reported++;
    end
  endfunction

  // Check the core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (control_armed && $isunknown(out_strobe)) begin
      fail("out_strobe is unknown");
    end
    if (east_armed && $isunknown({out_cancel, out_estimate})) begin
      fail($sformatf("east outputs unknown: cancel %h estimate %h", out_cancel, out_estimate));
    end
    if (east_armed && out_strobe === 1'b1) begin
      if (strobes_out < LATENCY && (out_cancel !== '0 || out_estimate !== '0)) begin
        fail($sformatf("output %0d is not zero before the latency", strobes_out));
      end
      if (out_estimate !== '0) begin
        nonzero_estimates++;
      end
      strobes_out++;
    end
  end

  // Check the APB outputs in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (control_armed && $isunknown({apb_ready, apb_slverr})) begin
      fail($sformatf("APB ready %b error %b unknown", apb_ready, apb_slverr));
    end
  end

  // Check the TAP outputs where the bench samples them
  always @(posedge tck) begin
    if (control_armed && $isunknown(tdo_en)) begin
      fail("tdo_en is unknown");
    end
    if (control_armed && tdo_en === 1'b1 && $isunknown(tdo)) begin
      fail("tdo is unknown while enabled");
    end
  end

  // Run one APB transfer, driving on the falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_addr = address;
    apb_write = write;
    apb_wdata = data;
    apb_sel = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    #1;
    while (apb_ready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge pclk);
      #1;
      waited++;
    end
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB transfer to %h not answered", address));
    end
    read_data = apb_rdata;
    error = apb_slverr;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // Read a register and check that every bit is known
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      fail($sformatf("read of %h gave %h, error %b", address, data, error));
    end
  endtask

  // Read a register and compare with its expected value
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want) begin
      fail($sformatf("read of %h gave %h, expected %h", address, data, want));
    end
  endtask

  // Move the TAP one tck cycle, sampling tdo on the rising edge
  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Read IDCODE from Test-Logic-Reset
  task automatic tap_read_idcode(output logic [31:0] code);
    logic bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      code[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Give one sample to the west port
  task automatic give_sample(input int index);
    @(negedge clk);
    in_ref = 16'(index * 2467 + 311);
    for (int c = 0; c < 4; c++) begin
      in_mic[16 * c +: 16] = 16'(index * (1031 + 97 * c) - 5000 * c);
    end
    in_strobe = 1'b1;
    @(negedge clk);
    in_strobe = 1'b0;
    repeat (interval - 1) @(negedge clk);
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          waited;

    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("interval=%d", interval));
    $display("four-state bench: %0d samples every %0d cycles", samples, interval);

    // Assert every reset from the unknown start, then check the outputs once
    // it has acted
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    control_armed = 1'b1;
    $display("%t: resets acted, control outputs checked from now on", $realtime);
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;

    // Read while the core is still in reset
    repeat (4) @(negedge pclk);
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error);
    if (error !== 1'b1 || data !== '0) begin
      fail($sformatf("read in core reset gave %h, error %b", data, error));
    end
    $display("%t: read in core reset ended with error %b, data %h", $realtime, error, data);

    // Release the core and wait for the start-up clear
    @(negedge clk);
    rst_n = 1'b1;
    $display("%t: core reset released", $realtime);
    repeat (8) @(negedge pclk);
    apb_read(ADDR_STATUS, data);
    $display("%t: STATUS %h during the start-up clear", $realtime, data);
    waited = 0;
    while (data[READY] !== 1'b1 && waited < CLEAR_LIMIT) begin
      apb_read(ADDR_STATUS, data);
      waited++;
    end
    if (data[READY] !== 1'b1) begin
      fail("READY did not rise after the start-up clear");
    end
    east_armed = 1'b1;
    $display("%t: start-up clear ended, STATUS %h, east outputs checked from now on", $realtime, data);

    // Read every register after the clear
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_MU, 32'h0000_0804);
    apb_expect(ADDR_DELTA, 32'h0001_0000);
    apb_expect(ADDR_COEF_DELTA, 32'h0010_0000);
    apb_expect(ADDR_BLOCK_COUNT, 32'h0);
    apb_expect(ADDR_SAMPLE_COUNT, 32'h0);
    for (int c = 0; c < 8; c++) begin
      apb_expect(ADDR_COEF + 12'(4 * c), 32'h0);
    end
    $display("%t: registers read", $realtime);

    // Turn on adaptation
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, error);
    apb_expect(ADDR_CTRL, 32'h1);

    // Read IDCODE through the TAP
    tap_read_idcode(data);
    if (data !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %h", data));
    end
    $display("%t: IDCODE %h", $realtime, data);

    // Run samples through three blocks and their estimates
    for (int n = 0; n < samples; n++) begin
      give_sample(n);
      if (n % 16 == 15) begin
        $display("%t: %0d samples given, %0d out strobes", $realtime, n + 1, strobes_out);
      end
    end
    repeat (OUT_DELAY + 4) @(negedge clk);
    if (strobes_out != samples) begin
      fail($sformatf("%0d out strobes for %0d samples", strobes_out, samples));
    end

    // Read the status after the run
    apb_read(ADDR_STATUS, data);
    if (data[OVERRUN] !== 1'b0 || data[LATE] !== 1'b0) begin
      fail($sformatf("STATUS %h after the run", data));
    end
    apb_expect(ADDR_SAMPLE_COUNT, 32'(samples));
    apb_read(ADDR_BLOCK_COUNT, data);
    $display("%t: STATUS read, %0d blocks, %0d nonzero estimates", $realtime, data, nonzero_estimates);

    if (errors != 0) begin
      $display("FAIL four_state: %0d errors", errors);
      $fatal(1, "four-state bench failed");
    end
    $display("PASS four_state: %0d samples, no unknown control or east output", samples);
    $finish;
  end

endmodule
