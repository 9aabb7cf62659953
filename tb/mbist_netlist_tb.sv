// Rawson-AEC memory BIST bench for netlists

module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets and values
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_MU           = 12'h00C;
  localparam logic [11:0] ADDR_DELTA        = 12'h010;
  localparam logic [11:0] ADDR_COEF_DELTA   = 12'h014;
  localparam logic [11:0] ADDR_BLOCK_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_COEF         = 12'h020;
  localparam logic [31:0] IDCODE_VALUE      = 32'h1AEC_0001;
  localparam logic [31:0] RESET_MU          = 32'h0000_0804;
  localparam logic [31:0] RESET_DELTA       = 32'h0001_0000;
  localparam logic [31:0] RESET_COEF_DELTA  = 32'h0010_0000;

  // STATUS bits
  localparam int READY   = 0;
  localparam int BUSY    = 1;
  localparam int OVERRUN = 2;
  localparam int LATE    = 3;
  localparam int BIST    = 4;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // MBIST_STATUS bits
  localparam int DONE    = 0;
  localparam int RUNNING = 1;

  // Timing and limits
  localparam int    BLOCK          = 64;
  localparam int    LATENCY        = 66;
  localparam int    OUT_DELAY      = 8;
  localparam int    INTERVAL       = 1000;
  localparam int    INTERVAL_BLOCK = 4000;
  localparam int    EARLY_SAMPLES  = 8;
  localparam int    IGNORED        = 3;
  localparam int    APB_LIMIT      = 64;
  localparam int    READY_LIMIT    = 2000;
  localparam real   READY_POLL_NS  = 400.0;
  localparam int    POLL_LIMIT     = 100;
  localparam int    REPORT_LIMIT   = 20;
  localparam real   WATCHDOG_NS    = 5.0e6;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        trst_n = 1'b1;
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

  // Case vectors
  string        case_dir = "tests/cases";
  int           samples = 3 * BLOCK;
  logic [127:0] file_words [$];
  logic [79:0]  stimulus [$];
  logic [127:0] expected [$];
  logic [43:0]  registers [$];

  // Bench state
  int          errors = 0;
  int          reported = 0;
  bit          armed = 1'b0;
  bit          compare_model = 1'b0;
  longint      cycle = 0;
  longint      pending [$];
  int          strobes_out = 0;
  int          outputs_checked = 0;
  int          estimates_nonzero = 0;
  logic [31:0] kept [4];
  logic [23:0] fail_bits = '0;

  // Run the clocks at their functional periods and unrelated phases
  initial begin
    #3.3;
    forever #3.90625 clk = ~clk;
  end

  initial begin
    #7.1;
    forever #10 pclk = ~pclk;
  end

  initial begin
    #31.7;
    forever #50 tck = ~tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  `include "jtag_tasks.svh"

  // Count a failure, and report the first ones
  function automatic void fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
      reported++;
    end
  endfunction

  function automatic void note(input string message);
    $display("mbist bench %0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  // Name the SRAM of a fail bit, as the interface specification numbers them
  function automatic string sram_name(input int index);
    string terms [3];
    terms = '{"x", "x squared", "x cubed"};
    if (index < 16) begin
      return $sformatf("weight SRAM %0d of channel %0d", index % 4, index / 4);
    end
    if (index < 22) begin
      return $sformatf("delay line of %s, half %0d", terms[(index - 16) / 2], (index - 16) % 2);
    end
    return $sformatf("sample SRAM %0d", index - 22);
  endfunction

  // Read one vector file, skipping comment lines
  function automatic int read_hex(input string path);
    int fd;
    string line;
    logic [127:0] value;
    file_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      if (line.len() == 0 || line.getc(0) == "/" || line.getc(0) == "#") begin
        continue;
      end
      value = '0;
      if ($sscanf(line, "%h", value) == 1) begin
        file_words.push_back(value);
      end
    end
    $fclose(fd);
    return file_words.size();
  endfunction

  // Load the static case
  task automatic load_case();
    string folder;
    folder = {case_dir, "/static/"};
    if (read_hex({folder, "stimulus.hex"}) <= 0) begin
      fail({"cannot read ", folder, "stimulus.hex"});
    end
    foreach (file_words[i]) begin
      stimulus.push_back(file_words[i][79:0]);
    end
    if (read_hex({folder, "expected.hex"}) <= 0) begin
      fail({"cannot read ", folder, "expected.hex"});
    end
    foreach (file_words[i]) begin
      expected.push_back(file_words[i]);
    end
    if (read_hex({folder, "registers.hex"}) <= 0) begin
      fail({"cannot read ", folder, "registers.hex"});
    end
    foreach (file_words[i]) begin
      if (file_words[i][43:32] == 12'hFFF) begin
        break;
      end
      registers.push_back(file_words[i][43:0]);
    end
    if (samples > expected.size() || samples > stimulus.size()) begin
      fail($sformatf("%0d samples asked, the case holds %0d", samples, expected.size()));
      samples = expected.size();
    end
    note($sformatf("static case from %s: %0d samples, %0d register writes", folder, stimulus.size(), registers.size()));
  endtask

  // Match every out_strobe with an accepted in_strobe 8 cycles earlier
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(out_strobe)) begin
        fail("out_strobe is unknown");
      end
      if (out_strobe === 1'b1) begin
        if (pending.size() == 0) begin
          fail($sformatf("out_strobe at cycle %0d without an accepted in_strobe", cycle));
        end else begin
          if (cycle - pending[0] != longint'(OUT_DELAY)) begin
            fail($sformatf("out_strobe at cycle %0d for the in_strobe at cycle %0d", cycle, pending[0]));
          end
          void'(pending.pop_front());
          check_output();
          strobes_out++;
        end
      end else if (pending.size() > 0 && cycle - pending[0] >= longint'(OUT_DELAY)) begin
        fail($sformatf("no out_strobe for the in_strobe at cycle %0d", pending[0]));
        void'(pending.pop_front());
        strobes_out++;
      end
    end
  end

  // Compare one output with the model, or with zero before the model's start
  function automatic void check_output();
    logic [127:0] want;
    want = '0;
    if (compare_model) begin
      want = expected[strobes_out];
    end
    if ($isunknown({out_estimate, out_cancel})) begin
      fail($sformatf("output %0d unknown: estimate %h cancel %h", strobes_out, out_estimate, out_cancel));
    end else if ({out_estimate, out_cancel} !== want) begin
      fail($sformatf("output %0d: estimate %h cancel %h, expected %h %h", strobes_out, out_estimate, out_cancel,
                     want[127:64], want[63:0]));
    end
    if (out_estimate !== '0) begin
      estimates_nonzero++;
    end
    outputs_checked++;
  endfunction

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f us", WATCHDOG_NS / 1000.0));
    $display("FAIL mbist_netlist: %0d errors", errors);
    $fatal(1, "mbist netlist bench timed out");
  end

  // Run one APB transfer, driving on the falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    waited = 0;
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

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h ended with error %b", data, address, error));
    end
  endtask

  // Read a register with every bit known
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      fail($sformatf("read of %h gave %h, error %b", address, data, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, want));
    end
  endtask

  // Poll STATUS until READY with BUSY low, accepting errors while the core is in reset
  task automatic wait_ready(input string what, output logic [31:0] status);
    logic error;
    int polls;
    polls = 0;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, '0, status, error);
      if (error === 1'b0 && status[READY] === 1'b1 && status[BUSY] === 1'b0) begin
        break;
      end
      polls++;
      if (polls >= READY_LIMIT) begin
        fail($sformatf("%s: STATUS %h, error %b, READY not set", what, status, error));
        break;
      end
      #(READY_POLL_NS);
    end
    note($sformatf("%s ended, STATUS %h after %0d polls", what, status, polls));
  endtask

  // Give one sample to the west port, and expect an out_strobe if it counts
  task automatic give_sample(input logic [79:0] sample, input bit accepted);
    @(negedge clk);
    in_ref = sample[15:0];
    in_mic = sample[79:16];
    in_strobe = 1'b1;
    if (accepted) begin
      pending.push_back(cycle);
    end
    @(negedge clk);
    in_strobe = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Gap after sample n: two long intervals after a block's last sample leave phase A its time
  function automatic int gap_after(input int index);
    if (index % BLOCK == BLOCK - 1 || (index > 0 && index % BLOCK == 0)) begin
      return INTERVAL_BLOCK;
    end
    return INTERVAL;
  endfunction

  // Scan the IR and check its capture
  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    bit enable_ok;
    @(negedge tck);
    jtag_scan(1'b1, 4, {28'h0, code}, captured, enable_ok);
    if (captured[3:0] !== 4'b0001 || !enable_ok) begin
      fail($sformatf("IR scan of %b captured %b, tdo_en %s", code, captured[3:0], enable_ok ? "right" : "wrong"));
    end
  endtask

  // Scan a data register, with every bit out known
  task automatic tap_data(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    bit enable_ok;
    @(negedge tck);
    jtag_scan(1'b0, width, data_in, data_out, enable_ok);
    if (!enable_ok) begin
      fail($sformatf("tdo_en wrong in a %0d-bit DR scan", width));
    end
    for (int i = 0; i < width; i++) begin
      if ($isunknown(data_out[i])) begin
        fail($sformatf("bit %0d of a %0d-bit DR scan unknown", i, width));
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    logic        step_out;
    logic        step_enable;
    logic [25:0] bist_status;
    logic [25:0] last_status;
    bit          seen_running;
    int          polls;
    int          given;

    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("samples=%d", samples));
    $display("mbist bench: BIST through the TAP, then %0d samples of the static case", samples);
    load_case();

    // Assert all three resets from the unknown start at their minimum lengths
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    armed = 1'b1;
    note("resets released, out_strobe checked from now on");
    wait_ready("start-up clear", status);

    // Read IDCODE from Test-Logic-Reset through Run-Test/Idle
    @(negedge tck);
    jtag_step(1'b0, 1'b0, step_out, step_enable);
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'h0, data);
    if (data !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", data, IDCODE_VALUE));
    end
    note($sformatf("IDCODE %h", data));

    // Load the case's registers and give samples for BIST to clear
    foreach (registers[i]) begin
      apb_write_word(registers[i][43:32], registers[i][31:0]);
    end
    apb_write_word(ADDR_MU, 32'h0000_0A05);
    apb_write_word(ADDR_DELTA, 32'h0002_3456);
    apb_write_word(ADDR_COEF_DELTA, 32'h0013_5790);
    apb_read(ADDR_CTRL, kept[0]);
    apb_read(ADDR_MU, kept[1]);
    apb_read(ADDR_DELTA, kept[2]);
    apb_read(ADDR_COEF_DELTA, kept[3]);
    for (int n = 0; n < EARLY_SAMPLES; n++) begin
      give_sample(stimulus[n], 1'b1);
      wait_cycles(INTERVAL);
    end
    apb_expect(ADDR_SAMPLE_COUNT, 32'(EARLY_SAMPLES), "SAMPLE_COUNT before BIST");
    apb_read(ADDR_COEF, data);
    note($sformatf("%0d samples given and %0d out_strobes seen before BIST, CTRL %h, A2_0 %h",
                   EARLY_SAMPLES, strobes_out, kept[0], data));

    // Request BIST through MBIST_CTRL
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h1, data);
    if (data[0] !== 1'b0) begin
      fail($sformatf("MBIST_CTRL captured %b, expected 0", data[0]));
    end
    note("BIST requested through MBIST_CTRL");

    // STATUS shows the run, and strobes are ignored
    apb_read(ADDR_STATUS, status);
    if (status[BIST] !== 1'b1 || status[READY] !== 1'b0 || status[BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h during BIST, expected BIST and BUSY set and READY clear", status));
    end
    for (int i = 0; i < IGNORED; i++) begin
      give_sample(stimulus[i], 1'b0);
      wait_cycles(INTERVAL);
    end
    note($sformatf("STATUS %h during BIST, %0d strobes given and ignored", status, IGNORED));

    // Poll MBIST_STATUS until DONE with RUNNING low
    tap_instruction(IR_MBIST_STATUS);
    seen_running = 1'b0;
    last_status = '1;
    bist_status = '0;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      tap_data(26, 32'h0, data);
      bist_status = data[25:0];
      if (bist_status !== last_status) begin
        note($sformatf("MBIST_STATUS %h: DONE %b, RUNNING %b, fail bits %h",
                       bist_status, bist_status[DONE], bist_status[RUNNING], bist_status[25:2]));
        last_status = bist_status;
      end
      if (bist_status[RUNNING] === 1'b1) begin
        seen_running = 1'b1;
      end
      if (bist_status[DONE] === 1'b1 && bist_status[RUNNING] === 1'b0) begin
        break;
      end
    end
    if (polls >= POLL_LIMIT) begin
      fail($sformatf("BIST not done after %0d reads of MBIST_STATUS", POLL_LIMIT));
    end
    if (!seen_running) begin
      fail("MBIST_STATUS never showed RUNNING");
    end

    // Check every SRAM's fail bit
    fail_bits = bist_status[25:2];
    for (int i = 0; i < 24; i++) begin
      if (fail_bits[i] !== 1'b0) begin
        fail($sformatf("BIST fail bit %0d set: %s", i, sram_name(i)));
      end
    end
    if (fail_bits === '0) begin
      note("BIST done, all 24 SRAMs passed");
    end else begin
      note($sformatf("BIST done, fail bits %h", fail_bits));
    end

    // The start-up clear follows, clearing counts and coefficients and keeping the settings
    wait_ready("start-up clear after BIST", status);
    if (status !== 32'h1) begin
      fail($sformatf("STATUS %h after the clear, expected 00000001", status));
    end
    apb_expect(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after BIST");
    apb_expect(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after BIST");
    for (int i = 0; i < 8; i++) begin
      apb_expect(ADDR_COEF + 12'(4 * i), 32'h0, "coefficient after BIST");
    end
    apb_expect(ADDR_CTRL, kept[0], "CTRL after BIST");
    apb_expect(ADDR_MU, kept[1], "MU after BIST");
    apb_expect(ADDR_DELTA, kept[2], "DELTA after BIST");
    apb_expect(ADDR_COEF_DELTA, kept[3], "COEF_DELTA after BIST");
    tap_data(26, 32'h0, data);
    if (data[1:0] !== 2'b01) begin
      fail($sformatf("MBIST_STATUS %h after the clear, expected DONE alone", data[25:0]));
    end
    note($sformatf("counts and coefficients zero, settings kept, %0d errors so far", errors));

    // Run the case from the fresh start with the reset settings, every output against the model
    apb_write_word(ADDR_MU, RESET_MU);
    apb_write_word(ADDR_DELTA, RESET_DELTA);
    apb_write_word(ADDR_COEF_DELTA, RESET_COEF_DELTA);
    foreach (registers[i]) begin
      apb_write_word(registers[i][43:32], registers[i][31:0]);
    end
    strobes_out = 0;
    outputs_checked = 0;
    estimates_nonzero = 0;
    compare_model = 1'b1;
    for (given = 0; given < samples; given++) begin
      give_sample(stimulus[given], 1'b1);
      wait_cycles(gap_after(given));
      if (given % BLOCK == BLOCK - 1) begin
        note($sformatf("block %0d given, %0d outputs checked against the model, %0d nonzero estimates, %0d errors",
                       given / BLOCK, outputs_checked, estimates_nonzero, errors));
      end
    end
    wait_cycles(OUT_DELAY + 4);
    if (strobes_out != samples) begin
      fail($sformatf("%0d out_strobes for %0d samples after BIST", strobes_out, samples));
    end
    if (estimates_nonzero == 0) begin
      fail("no nonzero estimate after BIST");
    end

    // Wait for the last phase B, then read what it left
    wait_ready("last block", status);
    if (status[OVERRUN] !== 1'b0 || status[LATE] !== 1'b0) begin
      fail($sformatf("STATUS %h after the case shows OVERRUN or LATE", status));
    end
    apb_expect(ADDR_SAMPLE_COUNT, 32'(samples), "SAMPLE_COUNT after the case");
    apb_expect(ADDR_BLOCK_COUNT, 32'(samples / BLOCK), "BLOCK_COUNT after the case");
    apb_read(ADDR_BLOCK_COUNT, value);
    note($sformatf("%0d samples after BIST, BLOCK_COUNT %0d, %0d outputs checked against the model, %0d with nonzero estimates",
                   samples, value, outputs_checked, estimates_nonzero));

    if (errors != 0) begin
      $display("FAIL mbist_netlist: %0d errors, fail bits %h", errors, fail_bits);
      $fatal(1, "mbist netlist bench failed");
    end
    $display("PASS mbist_netlist: 24 SRAMs passed BIST through the TAP, and %0d outputs after it matched the model",
             outputs_checked);
    $finish;
  end

endmodule
