// Rawson-AEC BIST status poll across the end of a run

module mbist_done_poll_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TAP instructions
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // MBIST_STATUS bits
  localparam int DONE    = 0;
  localparam int RUNNING = 1;

  // Fail bit of the late cell, half 0 of the x squared delay line
  localparam int FAULT_BIT = 20;

  // Least number of clk cycles by which the fault's flag reaches the run
  // report before DONE rises: each bit crosses to tck within one clk period
  localparam int REPORT_LEAD_CYCLES = 1;

  // Sample points of the swept capture, from two cycles before DONE rises
  // to three after it, in eighths of a cycle
  // The points lie 0.28 ns or more from every clk edge, so that no tck edge
  // meets a clk edge.
  localparam longint CLK_HALF_PS  = 3906;
  localparam longint CLK_PS       = 2 * CLK_HALF_PS;
  localparam longint FIRST_OFFSET = -2 * CLK_PS + 300;
  localparam longint OFFSET_STEP  = CLK_PS / 8;
  localparam int     POINTS       = 41;

  localparam real    TCK_HALF_NS  = 50.0;
  localparam real    RST_MIN_NS   = 80.0;
  localparam real    TRST_MIN_NS  = 100.0;
  localparam int     POLL_LIMIT   = 200;
  localparam int     GRANT_LIMIT  = 20000;

  // Ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;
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
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rawson_aec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_ref       (in_ref),
    .in_mic       (in_mic),
    .in_strobe    (in_strobe),
    .out_cancel   (out_cancel),
    .out_estimate (out_estimate),
    .out_strobe   (out_strobe),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Reports of the late cell and the probe
  int     fault_sites = 0;
  int     fault_reads = 0;
  int     probes_bound = 0;
  int     grants = 0;
  longint grant_ps = -1;
  longint done_ps = -1;
  longint run_ps = -1;
  longint report_fail_ps = -1;
  longint sram_fail_ps = -1;

  // Run state
  int     errors = 0;
  int     trials = 0;
  int     before_points = 0;
  int     complete_points = 0;
  longint missing_offsets [$];
  bit     window_set = 1'b0;
  longint window_ps = 0;
  longint sram_lead_ps = 0;

  // Generate clk and pclk at odd phases; tck runs only inside the TAP tasks
  initial begin : core_clock
    #3.3;
    forever begin
      clk = ~clk;
      #3.906;
    end
  end

  initial begin : apb_clock
    #7.1;
    forever begin
      pclk = ~pclk;
      #10.0;
    end
  end

  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("bench %0.1f us: %s", $realtime / 1000.0, text);
  endfunction

  function automatic string cycles_text(input longint offset);
    string sign;
    sign = offset < 0 ? "-" : "+";
    offset = offset < 0 ? -offset : offset;
    return $sformatf("%s%0.3f ns (%s%0.3f cycles)", sign, real'(offset) / 1000.0, sign, real'(offset) / real'(CLK_PS));
  endfunction

  // One tck period: tms and tdi set with tck low, tdo sampled just before the rising edge
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], unused);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // Scan a data register from Run-Test/Idle and return there
  // The synchronizer in the TAP takes the status at the first rising edge,
  // two edges before Capture-DR loads it, so that edge is the sample point.
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // Read MBIST_STATUS, with its sample point at a given time if one is given
  task automatic read_status(input longint sample_at, output logic [25:0] status);
    logic [31:0] value;
    longint start;
    if (sample_at >= 0) begin
      start = sample_at - longint'(TCK_HALF_NS * 1000.0);
      if (start < time_ps()) begin
        fail($sformatf("sample point %0d ps already passed", sample_at));
      end else begin
        #(real'(start - time_ps()) / 1000.0);
      end
    end
    tap_data(26, 32'h0, value);
    status = value[25:0];
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Power up with all three resets at their minimum lengths
  task automatic power_up();
    logic unused;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(TRST_MIN_NS - RST_MIN_NS);
    trst_n = 1'b1;
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // Time one BIST run from bist_grant to the rise of DONE, with no swept capture
  task automatic calibrate();
    logic [31:0] unused;
    logic [25:0] status;
    int grants_before;
    int waited;
    int polls;
    grants_before = grants;
    done_ps = -1;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h1, unused);
    tap_instruction(IR_MBIST_STATUS);
    waited = 0;
    while (done_ps < 0 && waited < GRANT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (grants == grants_before || done_ps < 0) begin
      fail($sformatf("calibration: no run ended within %0d cycles of the request", GRANT_LIMIT));
      return;
    end
    run_ps = done_ps - grant_ps;
    if (run_ps % CLK_PS != 0) begin
      fail($sformatf("calibration: DONE rose %0d ps after bist_grant, not a whole number of cycles", run_ps));
    end
    note($sformatf("calibration: DONE rose %0d cycles after bist_grant", run_ps / CLK_PS));
    status = '0;
    polls = 0;
    while (!(status[DONE] && !status[RUNNING]) && polls < POLL_LIMIT) begin
      read_status(-1, status);
      polls++;
    end
    wait_cycles(1000);
  endtask

  // Check a capture against the stated meaning of its bits
  function automatic void check_status(input logic [25:0] status, input bit ended, input bit complete, input string what);
    logic [23:0] others;
    others = status[25:2] & ~(24'h1 << FAULT_BIT);
    if (^status === 1'bx) begin
      fail($sformatf("%s: MBIST_STATUS %07h holds unknown bits", what, status));
    end else if (others != '0) begin
      fail($sformatf("%s: MBIST_STATUS %07h, fail bits %06h of SRAMs without a fault", what, status, others));
    end else if (!ended && (status[DONE] || !status[RUNNING])) begin
      fail($sformatf("%s: MBIST_STATUS %07h before the March test ended, expected RUNNING without DONE", what, status));
    end else if (ended && (!status[DONE] || status[RUNNING])) begin
      fail($sformatf("%s: MBIST_STATUS %07h after the March test ended, expected DONE without RUNNING", what, status));
    end else if (complete && !status[2 + FAULT_BIT]) begin
      fail($sformatf("%s: MBIST_STATUS %07h, fail bit %0d missing", what, status, FAULT_BIT));
    end
  endfunction

  // One BIST run with its status sampled at one offset from the rise of DONE
  task automatic trial(input longint offset);
    logic [31:0] unused;
    logic [25:0] status;
    logic [25:0] swept;
    longint predicted;
    longint sample_at;
    int grants_before;
    int reads_before;
    int polls;
    int waited;
    bit ended;
    string tag;

    trials++;
    grants_before = grants;
    reads_before = fault_reads;
    done_ps = -1;
    report_fail_ps = -1;
    sram_fail_ps = -1;

    // Request the run and select MBIST_STATUS
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h1, unused);
    tap_instruction(IR_MBIST_STATUS);
    waited = 0;
    while (grants == grants_before && waited < GRANT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (grants == grants_before) begin
      fail($sformatf("trial %0d: no bist_grant within %0d cycles of the request", trials, GRANT_LIMIT));
      return;
    end
    predicted = grant_ps + run_ps;

    // A capture in mid-run shows RUNNING alone, DONE of the last run cleared
    read_status(grant_ps + 2000 * CLK_PS, status);
    check_status(status, 1'b0, 1'b0, $sformatf("trial %0d in mid-run", trials));

    // Sample the status at the trial's offset from the predicted rise of DONE
    sample_at = predicted + offset;
    read_status(sample_at, swept);
    if (done_ps != predicted) begin
      fail($sformatf("trial %0d: DONE rose at %0d ps, predicted %0d ps from the calibration run", trials, done_ps, predicted));
    end
    ended = sample_at > done_ps;
    check_status(swept, ended, ended, $sformatf("trial %0d, capture sampled at %s from the rise of DONE", trials, cycles_text(offset)));
    tag = "";
    if (!ended) begin
      before_points++;
    end else if (swept[2 + FAULT_BIT]) begin
      complete_points++;
    end else begin
      missing_offsets.push_back(offset);
      tag = $sformatf(", DONE with fail bit %0d missing", FAULT_BIT);
    end
    note($sformatf("trial %0d: sampled at %s from the rise of DONE: MBIST_STATUS %07h%s",
                   trials, cycles_text(offset), swept, tag));

    // Poll until DONE with RUNNING clear, then read the fail bits once more
    status = swept;
    polls = 0;
    while (!(status[DONE] && !status[RUNNING]) && polls < POLL_LIMIT) begin
      read_status(-1, status);
      polls++;
    end
    if (polls >= POLL_LIMIT) begin
      fail($sformatf("trial %0d: DONE not read within %0d polls", trials, POLL_LIMIT));
    end
    read_status(-1, status);
    check_status(status, 1'b1, 1'b1, $sformatf("trial %0d, read after the poll that showed DONE", trials));

    // After the start-up clear that follows the run
    wait_cycles(1000);
    read_status(-1, status);
    check_status(status, 1'b1, 1'b1, $sformatf("trial %0d after the start-up clear", trials));

    // The fault must be one that only the last read of the test sees
    if (fault_reads - reads_before != 1) begin
      fail($sformatf("trial %0d: %0d reads found the late cell, expected 1", trials, fault_reads - reads_before));
    end
    if (sram_fail_ps < 0) begin
      fail($sformatf("trial %0d: the SRAM's fail flag %0d never rose", trials, FAULT_BIT));
    end
    if (report_fail_ps < 0) begin
      fail($sformatf("trial %0d: fail bit %0d never reached the report", trials, FAULT_BIT));
    end else begin
      if (!window_set) begin
        window_set = 1'b1;
        window_ps = report_fail_ps - done_ps;
        sram_lead_ps = done_ps - sram_fail_ps;
      end else if (report_fail_ps - done_ps != window_ps) begin
        fail($sformatf("trial %0d: fail bit %0d reached the report %0d ps after DONE, %0d ps in the first trial",
                       trials, FAULT_BIT, report_fail_ps - done_ps, window_ps));
      end
      if (done_ps - report_fail_ps < REPORT_LEAD_CYCLES * CLK_PS) begin
        fail($sformatf("trial %0d: fail bit %0d reached the report %s from the rise of DONE, expected at least %0d cycle before it",
                       trials, FAULT_BIT, cycles_text(report_fail_ps - done_ps), REPORT_LEAD_CYCLES));
      end
    end
  endtask

  // Runs
  initial begin : main
    longint first;
    longint last;
    $display("bench: MBIST_STATUS sampled at %0d points from %s to %s around the rise of DONE",
             POINTS, cycles_text(FIRST_OFFSET), cycles_text(FIRST_OFFSET + (POINTS - 1) * OFFSET_STEP));
    power_up();
    if (fault_sites != 1 || probes_bound != 1) begin
      fail($sformatf("%0d late cells and %0d probes bound, expected 1 each", fault_sites, probes_bound));
    end
    calibrate();
    for (int point = 0; point < POINTS && errors < 200 && run_ps > 0; point++) begin
      trial(FIRST_OFFSET + point * OFFSET_STEP);
    end

    // The sweep must reach both sides of the end
    if (before_points == 0 || complete_points == 0) begin
      fail($sformatf("%0d points before DONE and %0d with a complete report, the sweep misses the end",
                     before_points, complete_points));
    end
    if (window_set) begin
      note($sformatf("fail bit %0d reached the report at %s and the SRAM's flag at %s from the rise of DONE",
                     FAULT_BIT, cycles_text(window_ps), cycles_text(-sram_lead_ps)));
    end
    if (missing_offsets.size() > 0) begin
      first = missing_offsets[0];
      last = missing_offsets[missing_offsets.size() - 1];
      $display("REPORT DONE read with fail bit %0d missing at %0d of %0d points, sampled from %s to %s after DONE rose",
               FAULT_BIT, missing_offsets.size(), trials, cycles_text(first), cycles_text(last));
    end else begin
      $display("REPORT DONE never read with fail bit %0d missing at %0d points", FAULT_BIT, trials);
    end
    $display("bench: %0d trials, %0d before DONE, %0d with DONE and a complete report, %0d with DONE and a missing fail bit, %0d errors",
             trials, before_points, complete_points, missing_offsets.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
