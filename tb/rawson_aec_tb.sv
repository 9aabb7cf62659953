// Rawson-AEC top-level testbench

module rawson_aec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_MU           = 12'h00C;
  localparam logic [11:0] ADDR_DELTA        = 12'h010;
  localparam logic [11:0] ADDR_COEF_DELTA   = 12'h014;
  localparam logic [11:0] ADDR_BLOCK_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_COEF         = 12'h020;

  // Register values
  localparam logic [31:0] ID_VALUE         = 32'h5241_4543;
  localparam logic [31:0] RESET_MU         = 32'h0000_0804;
  localparam logic [31:0] RESET_DELTA      = 32'h0001_0000;
  localparam logic [31:0] RESET_COEF_DELTA = 32'h0010_0000;
  localparam logic [31:0] CTRL_ADAPT_EN    = 32'h0000_0001;
  localparam logic [31:0] CTRL_CLEAR       = 32'h0000_0010;
  localparam logic [31:0] CTRL_FREEZE      = 32'h0000_0100;

  // CTRL bits that read back as written
  // The ECO revision's bench list defines FREEZE_REVISION, where bit 8 is
  // FREEZE; in the base it is reserved and reads 0.
`ifdef FREEZE_REVISION
  localparam logic [31:0] CTRL_FIELDS      = CTRL_ADAPT_EN | CTRL_FREEZE;
`else
  localparam logic [31:0] CTRL_FIELDS      = CTRL_ADAPT_EN;
`endif

  // STATUS bits
  localparam int READY   = 0;
  localparam int BUSY    = 1;
  localparam int OVERRUN = 2;
  localparam int LATE    = 3;
  localparam int BIST    = 4;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_UNUSED       = 4'b0110;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1AEC_0001;

  // Strobe policies
  localparam int NEVER = 0;
  localparam int MUST  = 1;

  // Output value checks
  localparam int SKIP  = 0;
  localparam int CHECK = 1;

  // Block timing
  localparam int BLOCK     = 64;
  localparam int LATENCY   = 66;
  localparam int OUT_DELAY = 8;
  localparam int PHASE_A_LIMIT = 16000;

  // Power window inside the filter pass, in cycles after the block's last strobe
  // The specification puts the pass after about 1,700 cycles of window reads and
  // transforms, and gives it 2,100 cycles at LANES = 4 and 4,200 at LANES = 2. The
  // window keeps 100 cycles from its start and 300 from its end at LANES = 4, so
  // that it lies inside the pass at either size.
  localparam int BURST_START = 1800;
  localparam int BURST_END = 3500;

  // Minimum reset lengths
  localparam real RST_MIN_NS  = 80.0;
  localparam real TRST_MIN_NS = 100.0;

  // Fail bits of delay line 3 and of weight SRAM 7 in lane 1
  localparam logic [23:0] FAULT_BITS = 24'h08_8000;

  localparam int APB_WAIT_LIMIT = 32;
  localparam int MAX_ERRORS = 30;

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

  // Run options
  string  test_name = "workload";
  string  case_name = "";
  string  case_dir = "tests/cases";
  real    clk_period = 7.8125;
  int     interval = 8000;
  int     interval_after_block = 8000;
  int     sample_limit = 0;

  // Case vectors
  logic [127:0] file_words [$];
  logic [79:0]  stimulus [$];
  logic [127:0] expected [$];
  logic [127:0] coefficients [$];
  logic [43:0]  registers [$];
  logic [63:0]  events [$];

  // Bench state
  int     errors = 0;
  bit     finished = 1'b0;
  real    watchdog_ns = 5.0e6;
  longint cycle = 0;
  longint pclk_cycle = 0;

  // Stream of west samples
  bit     stream_on = 1'b0;
  bit     stream_manual = 1'b0;
  bit     stream_wrap = 1'b0;
  bit     hold_inputs = 1'b0;
  int     stream_end = 0;
  longint next_strobe = 0;
  int     strobe_policy = MUST;
  int     value_mode = CHECK;
  int     gap_after [int];
  int     strobes_issued = 0;

  // Strobes in flight, by cycle modulo 16
  bit     ring_valid [16];
  longint ring_cycle [16];
  int     ring_policy [16];
  int     ring_mode [16];
  int     ring_index [16];
  real    ring_time [16];

  // East outputs
  bit     checker_on = 1'b0;
  int     out_count = 0;
  int     out_total = 0;
  int     values_checked = 0;
  int     blocks_ended = 0;
  longint block_end_cycle [int];
  real    block_end_time [int];

  // APB master
  logic [31:0] apb_last_rdata = '0;
  bit     apb_last_slverr = 1'b0;
  bit     apb_last_aborted = 1'b0;
  bit     apb_last_ended = 1'b0;
  int     apb_last_waits = 0;
  bit     apb_expect_ok = 1'b1;
  event   apb_setup_event;
  longint apb_setup_cycle = 0;

  // TAP driver
  bit     tap_checks = 1'b1;
  bit     tap_in_idle = 1'b0;
  event   tap_shift_event;

  // Stuck cells in SRAM models, for the fault run
  bit     plant_faults = 1'b0;
  int     fault_sites = 0;

  // Figures
  longint worst_adapt = 0;
  longint estimate_cycles = 0;

  // Residual and microphone energy of each block's outputs
  real    residual_energy [int];
  real    echo_energy [int];

  // Step and CTRL write cycles, set only by the step probe of the freeze edge run
  int     probes_bound = 0;
  int     step_setups = 0;
  longint step_setup_cycle = 0;
  int     step_setup_channel = 0;
  int     step_writes = 0;
  longint step_write_cycle = 0;
  bit     step_write_enabled = 1'b0;
  int     ctrl_landings = 0;
  longint ctrl_land_cycle = 0;
  logic [31:0] ctrl_land_data = '0;
  real    last_clk_rise = 0.0;
  real    last_pclk_fall = 0.0;

  // Generate the clocks at odd phases
  // A constant delay simulates about twice as fast as a variable one, so the
  // nominal core clock takes it.
  initial begin : core_clock
    real half;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.8125;
    end
    half = clk_period / 2.0;
    #3.3;
    if (clk_period == 7.8125) begin
      forever begin
        clk = ~clk;
        #3.90625;
      end
    end else begin
      forever begin
        clk = ~clk;
        #(half);
      end
    end
  end

  initial begin : apb_clock
    #7.1;
    forever begin
      pclk = ~pclk;
      #10.0;
    end
  end

  initial begin : tap_clock
    #31.7;
    forever begin
      tck = ~tck;
      #50.0;
    end
  end

  // Count cycles on the rising edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Keep the last edges, to time a CTRL write against a step
  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(negedge pclk) begin
    last_pclk_fall = $realtime;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // Report a fault
  function automatic void fail(input string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    if (!finished) begin
      $display("bench %0.1f us: %s", $realtime / 1000.0, text);
    end
  endfunction

  // End the run with its verdict
  task automatic finish_bench();
    if (finished) begin
      return;
    end
    $display("bench: %s done, %0d in_strobes, %0d out_strobes, %0d checked against the model, %0d errors",
             test_name, strobes_issued, out_total, values_checked, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs or floods
  initial begin : watchdog
    forever begin
      #(100000.0);
      if (errors >= MAX_ERRORS && !finished) begin
        $display("ERROR: stopping after %0d errors", errors);
        finish_bench();
      end
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_ns / 1000.0));
        finish_bench();
      end
    end
  end

  // Read one vector file, skipping comment lines
  function automatic int read_hex(input string path);
    int fd;
    int position;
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
      position = 0;
      while (position < line.len() && (line.getc(position) == " " || line.getc(position) == "\t")) begin
        position++;
      end
      if (position >= line.len() || line.getc(position) == "\n" || line.getc(position) == "\r") begin
        continue;
      end
      if (line.getc(position) == "/" || line.getc(position) == "#") begin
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

  // Load a case from tests/cases
  function automatic void load_case(input string name);
    string folder;
    folder = {case_dir, "/", name, "/"};
    stimulus.delete();
    expected.delete();
    coefficients.delete();
    registers.delete();
    events.delete();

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

    if (read_hex({folder, "coefficients.hex"}) < 0) begin
      fail({"cannot read ", folder, "coefficients.hex"});
    end
    foreach (file_words[i]) begin
      coefficients.push_back(file_words[i]);
    end

    if (read_hex({folder, "registers.hex"}) < 0) begin
      fail({"cannot read ", folder, "registers.hex"});
    end
    foreach (file_words[i]) begin
      if (file_words[i][43:32] == 12'hFFF) begin
        break;
      end
      registers.push_back(file_words[i][43:0]);
    end

    // Events are optional
    if (read_hex({folder, "events.hex"}) > 0) begin
      foreach (file_words[i]) begin
        if (file_words[i][43:32] == 12'hFFF) begin
          break;
        end
        events.push_back(file_words[i][63:0]);
      end
    end

    if (stimulus.size() != expected.size()) begin
      fail($sformatf("case %s: %0d stimulus lines against %0d expected lines", name, stimulus.size(), expected.size()));
    end
    note($sformatf("case %s: %0d samples, %0d blocks, %0d register writes, %0d events",
                   name, stimulus.size(), coefficients.size(), registers.size(), events.size()));
  endfunction

  // Issue one in_strobe with the next sample
  function automatic void issue_strobe(input int policy, input int mode);
    int index;
    int slot;
    logic [79:0] sample;
    index = out_count;
    sample = '0;
    if (stimulus.size() > 0) begin
      sample = stimulus[index % stimulus.size()];
    end
    if (index >= expected.size()) begin
      mode = SKIP;
    end
    in_ref = sample[15:0];
    in_mic = sample[79:16];
    in_strobe = 1'b1;
    slot = int'(cycle % 16);
    if (ring_valid[slot] && ring_cycle[slot] > cycle - 16) begin
      fail("strobes closer than 16 cycles");
    end
    ring_valid[slot] = 1'b1;
    ring_cycle[slot] = cycle;
    ring_policy[slot] = policy;
    ring_mode[slot] = mode;
    ring_index[slot] = index;
    ring_time[slot] = $realtime;
    strobes_issued++;
  endfunction

  // Gap in cycles after the strobe of sample n
  function automatic int gap_for(input int index);
    if (gap_after.exists(index)) begin
      return gap_after[index];
    end
    if (index % BLOCK == BLOCK - 1 || (index > 0 && index % BLOCK == 0)) begin
      return interval_after_block;
    end
    return interval;
  endfunction

  // Drive the west port
  always @(negedge clk) begin
    if (in_strobe) begin
      in_strobe = 1'b0;
      if (!hold_inputs) begin
        in_ref = 16'($urandom);
        in_mic = {$urandom, $urandom};
      end
    end else if (stream_on && cycle >= next_strobe) begin
      if (!stream_wrap && out_count >= stream_end) begin
        stream_on = 1'b0;
      end else begin
        issue_strobe(strobe_policy, value_mode);
        if (stream_manual) begin
          next_strobe = 64'h7FFF_FFFF_FFFF_FFFF;
        end else begin
          next_strobe = cycle + gap_for(out_count);
        end
      end
    end
  end

  // Compare one out_strobe with the model
  function automatic void compare_output(input int index, input longint strobe_cycle);
    logic [127:0] want;
    logic [15:0]  want_estimate;
    logic [15:0]  want_cancel;
    logic [15:0]  seen_estimate;
    logic [15:0]  seen_cancel;
    string text;
    want = expected[index];
    if ({out_estimate, out_cancel} === want) begin
      values_checked++;
      return;
    end
    text = $sformatf("sample %0d (out_strobe %0d of the in_strobe at cycle %0d):", index - LATENCY, index, strobe_cycle);
    for (int c = 0; c < 4; c++) begin
      want_estimate = want[64 + 16 * c +: 16];
      want_cancel = want[16 * c +: 16];
      seen_estimate = out_estimate[16 * c +: 16];
      seen_cancel = out_cancel[16 * c +: 16];
      if (want_estimate !== seen_estimate || want_cancel !== seen_cancel) begin
        text = {text, $sformatf(" channel %0d estimate expected %04h seen %04h, cancel expected %04h seen %04h;",
                                c, want_estimate, seen_estimate, want_cancel, seen_cancel)};
      end
    end
    fail({"mismatch at ", text});
  endfunction

  // Add one output to its block's residual and microphone energy
  function automatic void add_energy(input int index);
    int block;
    logic [79:0] sample;
    if (index < LATENCY || stimulus.size() == 0) begin
      return;
    end
    block = (index - LATENCY) / BLOCK;
    sample = stimulus[(index - LATENCY) % stimulus.size()];
    if (!residual_energy.exists(block)) begin
      residual_energy[block] = 0.0;
      echo_energy[block] = 0.0;
    end
    for (int c = 0; c < 4; c++) begin
      residual_energy[block] += real'($signed(out_cancel[16 * c +: 16])) ** 2;
      echo_energy[block] += real'($signed(sample[16 + 16 * c +: 16])) ** 2;
    end
  endfunction

  // Match every out_strobe with the in_strobe 8 cycles earlier
  always @(negedge clk) begin
    int slot;
    bit expected_here;
    if (checker_on && !finished) begin
      slot = int'((cycle - OUT_DELAY) % 16);
      expected_here = ring_valid[slot] && ring_cycle[slot] == cycle - OUT_DELAY;
      if (out_strobe !== 1'b0 && out_strobe !== 1'b1) begin
        fail("out_strobe is unknown");
      end else if (out_strobe) begin
        out_total++;
        if (!expected_here) begin
          fail($sformatf("out_strobe at cycle %0d without an in_strobe 8 cycles earlier", cycle));
        end else if (ring_policy[slot] == NEVER) begin
          fail($sformatf("out_strobe at cycle %0d for an in_strobe that must be ignored", cycle));
        end else begin
          if (ring_index[slot] != out_count) begin
            fail($sformatf("out_strobe %0d carries the in_strobe fed with sample %0d", out_count, ring_index[slot]));
          end
          if (ring_mode[slot] != SKIP && out_count < expected.size()) begin
            compare_output(out_count, ring_cycle[slot]);
          end
          add_energy(out_count);
          if (out_count % BLOCK == BLOCK - 1) begin
            block_end_cycle[out_count / BLOCK] = ring_cycle[slot] + 1;
            block_end_time[out_count / BLOCK] = ring_time[slot] + clk_period / 2.0;
            blocks_ended = out_count / BLOCK + 1;
          end
          out_count++;
        end
      end else if (expected_here && ring_policy[slot] == MUST) begin
        fail($sformatf("in_strobe at cycle %0d (sample %0d) gave no out_strobe", ring_cycle[slot], ring_index[slot]));
      end
      if (expected_here) begin
        ring_valid[slot] = 1'b0;
      end
    end
  end

  // Restart the sample count, as the start-up clear does
  function automatic void restart_count();
    out_count = 0;
    blocks_ended = 0;
    block_end_cycle.delete();
    block_end_time.delete();
    for (int i = 0; i < 16; i++) begin
      if (ring_valid[i]) begin
        ring_policy[i] = NEVER;
      end
    end
  endfunction

  // Wait for clock edges
  task automatic wait_cycles(input longint count);
    longint target;
    target = cycle + count;
    if (count > 4) begin
      #((count - 2) * clk_period);
    end
    while (cycle < target) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // APB transfer; immediate drives the setup phase at once
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate);
    int waits;
    apb_last_aborted = 1'b0;
    apb_last_ended = 1'b0;
    apb_last_slverr = 1'b0;
    apb_last_rdata = '0;
    apb_last_waits = 0;
    if (!immediate) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      apb_last_aborted = 1'b1;
      return;
    end

    // Setup phase
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : $urandom;
    apb_setup_cycle = cycle;
    -> apb_setup_event;
    @(negedge pclk);

    // Access phase
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (!presetn) begin
        apb_last_aborted = 1'b1;
        break;
      end
      if (apb_ready === 1'b1) begin
        apb_last_ended = 1'b1;
        apb_last_rdata = apb_rdata;
        apb_last_slverr = apb_slverr === 1'b1;
        if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1) begin
          fail("apb_slverr is unknown at the end of a transfer");
        end
        if (!write && $isunknown(apb_rdata)) begin
          fail($sformatf("apb_rdata is unknown at address %03h", address));
        end
        @(negedge pclk);
        break;
      end
      if (apb_ready !== 1'b0) begin
        fail("apb_ready is unknown");
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h did not end within %0d cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
        break;
      end
      @(negedge pclk);
    end
    apb_last_waits = waits;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;

    // An error comes with zero data
    if (apb_last_ended && apb_last_slverr) begin
      if (!write && apb_last_rdata !== 32'h0) begin
        fail($sformatf("apb_slverr with read data %08h, not zero", apb_last_rdata));
      end
      if (apb_expect_ok) begin
        fail($sformatf("APB %s of %03h ended with apb_slverr", write ? "write" : "read", address));
      end
    end
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data, 1'b0);
  endtask

  task automatic apb_read_word(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, 1'b0);
    data = apb_last_rdata;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] seen;
    apb_read_word(address, seen);
    if (apb_last_ended && !apb_last_slverr && seen !== want) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, seen, want));
    end
  endtask

  // Read STATUS
  task automatic read_status(output logic [31:0] status);
    apb_read_word(ADDR_STATUS, status);
  endtask

  // Wait until STATUS.READY, accepting errors while the core leaves reset
  task automatic wait_ready(input string what);
    logic [31:0] status;
    bit saved;
    int polls;
    saved = apb_expect_ok;
    apb_expect_ok = 1'b0;
    polls = 0;
    status = '0;
    while (polls < 2000) begin
      read_status(status);
      if (apb_last_ended && !apb_last_slverr && status[READY] && !status[BUSY]) begin
        break;
      end
      polls++;
      wait_cycles(16);
    end
    apb_expect_ok = saved;
    if (polls >= 2000) begin
      fail($sformatf("%s: STATUS.READY not set, STATUS %08h", what, status));
    end

    // Judge the east port once reset and the start-up clear have acted
    checker_on = 1'b1;
  endtask

  // Write the case's registers
  task automatic write_case_registers();
    foreach (registers[i]) begin
      apb_write_word(registers[i][43:32], registers[i][31:0]);
    end
  endtask

  // TAP step, driven on the falling edge and sampled on the rising edge
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out, output bit enable_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo === 1'b1;
    enable_out = tdo_en === 1'b1;
    if (tdo_en !== 1'b0 && tdo_en !== 1'b1) begin
      fail("tdo_en is unknown");
    end
  endtask

  // Return the TAP to Run-Test/Idle
  task automatic tap_to_idle();
    bit data_out;
    bit enable;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, data_out, enable);
    end
    tap_step(1'b0, 1'b0, data_out, enable);
    tap_in_idle = 1'b1;
  endtask

  // Shift IR or DR from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int width, input logic [31:0] data_in, output logic [31:0] data_out);
    bit bit_out;
    bit enable;
    data_out = '0;
    if (!tap_in_idle) begin
      tap_to_idle();
    end
    tap_step(1'b1, 1'b0, bit_out, enable);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out, enable);
    end
    tap_step(1'b0, 1'b0, bit_out, enable);
    tap_step(1'b0, 1'b0, bit_out, enable);
    if (enable && tap_checks) begin
      fail("tdo_en high in Capture");
    end
    if (!instruction) begin
      -> tap_shift_event;
    end
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], bit_out, enable);
      data_out[i] = bit_out;
      if (!enable && tap_checks) begin
        fail($sformatf("tdo_en low in shift bit %0d of %s", i, instruction ? "IR" : "DR"));
      end
    end
    tap_step(1'b1, 1'b0, bit_out, enable);
    if (enable && tap_checks) begin
      fail("tdo_en high after the shift");
    end
    tap_step(1'b0, 1'b0, bit_out, enable);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'h0, code}, captured);
    if (tap_checks && captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %04b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_read_idcode(input string what);
    logic [31:0] value;
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, value, IDCODE_VALUE));
    end
  endtask

  // Request a BIST run
  task automatic tap_bist_request();
    logic [31:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 32'h1, captured);
    if (tap_checks && captured[0] !== 1'b0) begin
      fail("MBIST_CTRL captured 1, expected 0");
    end
  endtask

  task automatic tap_bist_status(output logic [25:0] status);
    logic [31:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 26, 32'h0, value);
    status = value[25:0];
  endtask

  // Wait for the end of a BIST run through the TAP
  task automatic tap_wait_bist(output logic [25:0] status, output bit seen_running);
    int polls;
    seen_running = 1'b0;
    status = '0;
    for (polls = 0; polls < 200; polls++) begin
      tap_bist_status(status);
      if (status[1]) begin
        seen_running = 1'b1;
      end
      if (status[0] && !status[1]) begin
        break;
      end
    end
    if (polls >= 200) begin
      fail($sformatf("BIST did not end, MBIST_STATUS %07h", status));
    end
  endtask

  // Power up with all three resets at their minimum lengths
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(TRST_MIN_NS - RST_MIN_NS);
    trst_n = 1'b1;
    note("resets released together at their minimum lengths");
  endtask

  // Wait for the end of phase B of a block and check what it left
  logic [31:0] block_status = '0;
  logic [31:0] flags_allowed = '0;

  task automatic finish_block(input int block, input bit measure, input bit check_coefficients);
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    longint adapt;
    int polls;
    int lower;
    int upper;
    start = block_end_cycle[block];
    polls = 0;
    status = '0;

    // Poll STATUS.BUSY; phase B ends before the end of the first read that shows the core idle
    forever begin
      read_status(status);
      if (!apb_last_ended || apb_last_slverr) begin
        continue;
      end
      if (polls == 0 && !status[BUSY]) begin
        fail($sformatf("block %0d: STATUS.BUSY not set after its last in_strobe", block));
      end
      polls++;
      if (!status[BUSY]) begin
        break;
      end
      if (cycle - start > 600000) begin
        fail($sformatf("block %0d: phase B not ended after 600,000 cycles", block));
        break;
      end
      wait_ns(120.0);
    end
    adapt = cycle - start;
    if (measure && adapt > worst_adapt) begin
      worst_adapt = adapt;
    end
    block_status = status;
    if ((status[OVERRUN] && !flags_allowed[OVERRUN]) || (status[LATE] && !flags_allowed[LATE])) begin
      fail($sformatf("block %0d: STATUS %08h shows OVERRUN or LATE", block, status));
    end

    // Coefficients after phase B
    if (check_coefficients && block < coefficients.size()) begin
      for (int c = 0; c < 4; c++) begin
        apb_check(ADDR_COEF + 12'(8 * c), {{16{coefficients[block][32 * c + 15]}}, coefficients[block][32 * c +: 16]},
                  $sformatf("block %0d a2 of channel %0d", block, c));
        apb_check(ADDR_COEF + 12'(8 * c + 4), {{16{coefficients[block][32 * c + 31]}}, coefficients[block][32 * c + 16 +: 16]},
                  $sformatf("block %0d a3 of channel %0d", block, c));
      end
    end

    // Counts
    apb_check(ADDR_BLOCK_COUNT, block + 1, $sformatf("block %0d BLOCK_COUNT", block));
    lower = out_count;
    apb_read_word(ADDR_SAMPLE_COUNT, value);
    upper = out_count + 1;
    if (value < lower || value > upper) begin
      fail($sformatf("block %0d: SAMPLE_COUNT %0d, expected %0d to %0d", block, value, lower, upper));
    end
    note($sformatf("block %0d done, phase B ended within %0d cycles of its last in_strobe, %0d outputs checked, %0d errors",
                   block, adapt, values_checked, errors));
  endtask

  // Check that every coefficient reads zero
  task automatic check_coefficients_zero(input string what);
    for (int i = 0; i < 8; i++) begin
      apb_check(ADDR_COEF + 12'(4 * i), 32'h0, what);
    end
  endtask

  // Apply the case's register events due after a block
  task automatic apply_events(input int block);
    foreach (events[i]) begin
      if (int'(events[i][63:48]) == block) begin
        apb_write_word(events[i][43:32], events[i][31:0]);
        note($sformatf("event after block %0d: %03h = %08h", block, events[i][43:32], events[i][31:0]));
      end
    end
  endtask

  // Start the stream of samples from the first line of the case
  task automatic start_stream(input int samples);
    stream_end = samples;
    strobe_policy = MUST;
    value_mode = CHECK;
    stream_manual = 1'b0;
    next_strobe = cycle + 2;
    stream_on = 1'b1;
  endtask

  // Follow the blocks of the stream, checking each one
  task automatic follow_blocks(input int first, input int last, input bit measure);
    for (int b = first; b <= last; b++) begin
      wait (blocks_ended > b);
      finish_block(b, measure, 1'b1);
      apply_events(b);
    end
  endtask

  // Wait until the stream has fed every sample and the last out_strobe is seen
  task automatic drain_stream();
    wait (!stream_on);
    wait_cycles(OUT_DELAY + 4);
  endtask

  // Case from the start-up clear through every block
  task automatic run_case(input int samples, input bit measure);
    wait_ready("start-up clear");
    write_case_registers();
    start_stream(samples);
    follow_blocks(0, samples / BLOCK - 1, measure);
    drain_stream();
    if (out_count != samples) begin
      fail($sformatf("%0d samples accepted, expected %0d", out_count, samples));
    end
  endtask

  // Issue one strobe at once, between a falling and a rising edge
  task automatic strobe_now(input int policy);
    issue_strobe(policy, policy == NEVER ? SKIP : CHECK);
  endtask

  // Release a reset on the falling clk edge, so that the next rising edge is the first after it
  task automatic align_to_clk_fall();
    @(negedge clk);
    #0.5;
  endtask

  // Shadow of the read-write registers: CTRL, MU, DELTA, COEF_DELTA, A2_0, A3_0 ... A3_3
  logic [31:0] shadow [12];

  function automatic logic [11:0] shadow_address(input int i);
    case (i)
      0: return ADDR_CTRL;
      1: return ADDR_MU;
      2: return ADDR_DELTA;
      3: return ADDR_COEF_DELTA;
      default: return ADDR_COEF + 12'(4 * (i - 4));
    endcase
  endfunction

  // Value that a register reads after a write
  function automatic logic [31:0] read_back(input int i, input logic [31:0] data);
    case (i)
      0: return data & CTRL_FIELDS;
      1: return data & 32'h0000_0F0F;
      2, 3: return data;
      default: return {{16{data[15]}}, data[15:0]};
    endcase
  endfunction

  function automatic void shadow_defaults();
    shadow[0] = 32'h0;
    shadow[1] = RESET_MU;
    shadow[2] = RESET_DELTA;
    shadow[3] = RESET_COEF_DELTA;
    for (int i = 4; i < 12; i++) begin
      shadow[i] = 32'h0;
    end
  endfunction

  // Write every read-write register with a new value
  task automatic shadow_fill();
    logic [31:0] data;
    for (int i = 0; i < 12; i++) begin
      data = $urandom;
      if (i == 0) begin
        data = data & ~CTRL_CLEAR;
      end
      apb_write_word(shadow_address(i), data);
      shadow[i] = read_back(i, data);
    end
  endtask

  // Read every register; one may hold an interrupted write
  task automatic shadow_check(input string what, input int written, input logic [31:0] written_value);
    logic [31:0] value;
    for (int i = 0; i < 12; i++) begin
      apb_read_word(shadow_address(i), value);
      if (!apb_last_ended || apb_last_slverr) begin
        fail($sformatf("%s: read of %03h did not complete", what, shadow_address(i)));
      end else if (i == written && value === written_value) begin
        shadow[i] = value;
      end else if (value !== shadow[i]) begin
        fail($sformatf("%s: %03h reads %08h, expected %08h without a bus write", what, shadow_address(i), value, shadow[i]));
      end
    end
    apb_check(ADDR_ID, ID_VALUE, what);
  endtask

  // Test: sustained workload, every output and coefficient against the model
  task automatic test_workload();
    int burst_block;
    hold_inputs = 1'b1;
    power_up();
    run_case(stimulus.size(), 1'b1);
    if (values_checked != expected.size()) begin
      fail($sformatf("%0d of %0d outputs checked", values_checked, expected.size()));
    end

    // Phase B time by STATUS.BUSY polled over APB, an upper bound within one transfer
    $display("FIGURE adapt_cycles %0d", worst_adapt);

    // Filter pass of block 2, which has far-end speech and two adaptations behind it
    burst_block = 2;
    $display("FIGURE burst_start_ns %0.1f", block_end_time[burst_block] + BURST_START * clk_period);
    $display("FIGURE burst_end_ns %0.1f", block_end_time[burst_block] + BURST_END * clk_period);
  endtask

  // Test: first blocks from the start state of the run
  task automatic test_first_blocks();
    power_up();
    run_case(sample_limit > 0 ? sample_limit : 3 * BLOCK - 1, 1'b0);
  endtask

  // Release trst_n at a phase after a rising tck edge and read IDCODE from the first edge after it
  task automatic trst_then_idcode(input real phase, input string what);
    logic [31:0] value;
    @(posedge tck);
    #1;
    tms = 1'b0;
    trst_n = 1'b0;
    tap_in_idle = 1'b0;
    @(posedge tck);
    #(phase);
    trst_n = 1'b1;

    // The first rising edge goes from Test-Logic-Reset to Run-Test/Idle
    @(posedge tck);
    tap_in_idle = 1'b1;
    if (tdo_en !== 1'b0) begin
      fail($sformatf("%s: tdo_en not low after trst_n", what));
    end
    tap_shift(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h from the first edge after trst_n, expected %08h", what, value, IDCODE_VALUE));
    end
  endtask

  // Enter Shift-DR and shift some bits, to be cut by a reset
  task automatic tap_partial_shift(input logic [3:0] code, input int bits);
    bit data_out;
    bit enable;
    tap_instruction(code);
    tap_step(1'b1, 1'b0, data_out, enable);
    tap_step(1'b0, 1'b0, data_out, enable);
    tap_step(1'b0, 1'b0, data_out, enable);
    for (int i = 0; i < bits; i++) begin
      tap_step(1'b0, 1'b0, data_out, enable);
    end
    tap_in_idle = 1'b0;
  endtask

  // Read A2_0, A3_0 ... A3_3
  logic [31:0] coefficients_held [8];
  logic [31:0] coefficients_now [8];

  task automatic read_coefficients(output logic [31:0] values [8]);
    for (int i = 0; i < 8; i++) begin
      apb_read_word(ADDR_COEF + 12'(4 * i), values[i]);
    end
  endtask

  // Test: registers and TAP, with IDCODE after trst_n in every phase of tck
  task automatic test_access();
    logic [31:0] value;
    logic [31:0] captured;
    logic [25:0] bist_status;
    real phases [12] = '{1.0, 9.3, 17.9, 26.1, 34.7, 48.9, 51.1, 62.3, 70.9, 79.7, 88.3, 99.0};

    power_up();
    wait_ready("start-up clear");

    // Reset values
    note("register reset values");
    apb_check(ADDR_ID, ID_VALUE, "ID");
    apb_check(ADDR_CTRL, 32'h0, "CTRL after reset");
    apb_check(ADDR_STATUS, 32'h1, "STATUS after the start-up clear");
    apb_check(ADDR_MU, RESET_MU, "MU after reset");
    apb_check(ADDR_DELTA, RESET_DELTA, "DELTA after reset");
    apb_check(ADDR_COEF_DELTA, RESET_COEF_DELTA, "COEF_DELTA after reset");
    apb_check(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
    apb_check(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after reset");
    check_coefficients_zero("coefficients after reset");

    // Fields, reserved bits and sign extension
    note("register fields");
    apb_write_word(ADDR_CTRL, ~CTRL_CLEAR);
    apb_check(ADDR_CTRL, CTRL_FIELDS, "CTRL with every bit but CLEAR written, reserved bits read 0");
    apb_write_word(ADDR_MU, 32'hFFFF_FFFF);
    apb_check(ADDR_MU, 32'h0000_0F0F, "MU with every bit written");
    apb_write_word(ADDR_DELTA, 32'hA5C3_5A3C);
    apb_check(ADDR_DELTA, 32'hA5C3_5A3C, "DELTA");
    apb_write_word(ADDR_COEF_DELTA, 32'h3C5A_C3A5);
    apb_check(ADDR_COEF_DELTA, 32'h3C5A_C3A5, "COEF_DELTA");
    for (int c = 0; c < 4; c++) begin
      apb_write_word(ADDR_COEF + 12'(8 * c), 32'h1234_8000 + c);
      apb_check(ADDR_COEF + 12'(8 * c), 32'hFFFF_8000 + c, $sformatf("A2_%0d negative, read at once", c));
      apb_write_word(ADDR_COEF + 12'(8 * c + 4), 32'hFFFF_7FF0 + c);
      apb_check(ADDR_COEF + 12'(8 * c + 4), 32'h0000_7FF0 + c, $sformatf("A3_%0d positive", c));
    end
    apb_write_word(ADDR_COEF + 12'h4, 32'h0000_9001);
    apb_check(ADDR_COEF + 12'h4, 32'hFFFF_9001, "A3_0 negative, sign-extended");

    // Read-only, unmapped and byte addresses
    apb_write_word(ADDR_ID, 32'h0);
    apb_check(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write_word(ADDR_BLOCK_COUNT, 32'hFFFF_FFFF);
    apb_check(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    apb_write_word(ADDR_SAMPLE_COUNT, 32'hFFFF_FFFF);
    apb_check(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a write");
    apb_write_word(12'h040, 32'hFFFF_FFFF);
    apb_check(12'h040, 32'h0, "unmapped 040");
    apb_write_word(12'h800, 32'hFFFF_FFFF);
    apb_check(12'h800, 32'h0, "unmapped 800");
    apb_check(12'hFFC, 32'h0, "unmapped FFC");
    apb_check(12'h003, ID_VALUE, "ID at byte address 003");
    apb_check(12'h00E, 32'h0000_0F0F, "MU at byte address 00E");
    apb_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h1, "STATUS after writing ones");
    apb_check(ADDR_DELTA, 32'hA5C3_5A3C, "DELTA after other writes");

    // CTRL.CLEAR while idle runs at once and zeroes the coefficients
    note("CTRL.CLEAR while idle");
    apb_write_word(ADDR_CTRL, CTRL_CLEAR | 32'h1);
    apb_read_word(ADDR_CTRL, value);
    for (int polls = 0; polls < 100 && value[4]; polls++) begin
      apb_read_word(ADDR_CTRL, value);
    end
    if (value !== 32'h1) begin
      fail($sformatf("CTRL reads %08h after the clear, expected 00000001", value));
    end
    check_coefficients_zero("coefficients after CTRL.CLEAR");
    apb_check(ADDR_MU, 32'h0000_0F0F, "MU after CTRL.CLEAR");
    apb_check(ADDR_STATUS, 32'h1, "STATUS after CTRL.CLEAR");

    // TAP: IDCODE after reset, IR capture, BYPASS and the BIST status
    note("TAP instructions");
    tap_to_idle();
    tap_shift(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %08h without an IR load, expected %08h", value, IDCODE_VALUE));
    end
    tap_instruction(IR_BYPASS);
    tap_shift(1'b0, 9, 32'h0A5, captured);
    if (captured[8:0] !== 9'h14A) begin
      fail($sformatf("BYPASS shifted %03h for 0A5, expected 14A", captured[8:0]));
    end
    tap_instruction(IR_UNUSED);
    tap_shift(1'b0, 9, 32'h15A, captured);
    if (captured[8:0] !== 9'h0B4) begin
      fail($sformatf("unused code 0110 shifted %03h for 15A, expected 0B4", captured[8:0]));
    end
    tap_bist_status(bist_status);
    if (bist_status !== 26'h0) begin
      fail($sformatf("MBIST_STATUS %07h before any run, expected 0", bist_status));
    end
    tap_to_idle();
    tap_shift(1'b0, 32, 32'h0, value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %08h after Test-Logic-Reset by TMS", value));
    end

    // IDCODE from the first edge after trst_n, released in every phase of tck
    foreach (phases[i]) begin
      trst_then_idcode(phases[i], $sformatf("trst_n released %0.1f ns after a rising tck edge", phases[i]));
    end
    note($sformatf("IDCODE read after trst_n in %0d phases of tck", $size(phases)));

    // Reserved CTRL bit 1 over blocks of the static case
    // Three blocks adapt with bit 1 set beside ADAPT_EN, so that the weights are
    // nonzero and every coefficient has stepped. Bit 1 alone then must hold them.
    note("CTRL bit 1 beside ADAPT_EN and alone, over five blocks");
    pulse_resets(1);
    wait_ready("start-up clear before the blocks");
    write_case_registers();
    apb_write_word(ADDR_CTRL, 32'h2);
    apb_check(ADDR_CTRL, 32'h0, "CTRL with bit 1 alone written");
    apb_write_word(ADDR_CTRL, 32'h3);
    apb_check(ADDR_CTRL, 32'h1, "CTRL with ADAPT_EN and bit 1 written");
    stream_wrap = 1'b1;
    start_stream(stimulus.size());
    follow_blocks(0, 2, 1'b0);
    read_coefficients(coefficients_held);
    foreach (registers[i]) begin
      if (registers[i][43:32] >= ADDR_COEF && coefficients_held[(registers[i][43:32] - ADDR_COEF) / 4] == {{16{registers[i][15]}}, registers[i][15:0]}) begin
        fail($sformatf("coefficient at %03h still %08h after three blocks with ADAPT_EN", registers[i][43:32],
                       {{16{registers[i][15]}}, registers[i][15:0]}));
      end
    end

    // Bit 1 alone, with shorter blocks since nothing adapts
    apb_write_word(ADDR_CTRL, 32'h2);
    apb_check(ADDR_CTRL, 32'h0, "CTRL with bit 1 alone written after block 2");
    interval = 300;
    for (int b = 3; b <= 4; b++) begin
      wait (blocks_ended > b);
      finish_block(b, 1'b0, 1'b0);
      read_coefficients(coefficients_now);
      for (int i = 0; i < 8; i++) begin
        if (coefficients_now[i] !== coefficients_held[i]) begin
          fail($sformatf("block %0d with CTRL bit 1 alone: %03h reads %08h, expected %08h held", b, ADDR_COEF + 12'(4 * i),
                         coefficients_now[i], coefficients_held[i]));
        end
      end
    end
    stream_on = 1'b0;
    note("coefficients stepped with ADAPT_EN and bit 1, and held with bit 1 alone");
  endtask

  // Test: memory BIST through the TAP, with the start-up clear after it
  task automatic test_mbist();
    logic [31:0] status;
    logic [25:0] bist_status;
    bit seen_running;
    bit seen_held;
    int polls;
    longint request_cycle;

    power_up();
    wait_ready("start-up clear");
    write_case_registers();
    start_stream(stimulus.size());

    // Request the run during phase A of block 0, with the stream stopped
    wait (blocks_ended > 0);
    next_strobe = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_manual = 1'b1;
    note("BIST requested during phase A of block 0");
    tap_bist_request();
    request_cycle = cycle;

    // The request waits for phase B to end
    seen_held = 1'b0;
    status = '0;
    for (polls = 0; polls < 20000; polls++) begin
      read_status(status);
      if (status[BIST]) begin
        break;
      end
      if (status[BUSY]) begin
        seen_held = 1'b1;
      end
      wait_ns(200.0);
    end
    if (!seen_held) begin
      fail("BIST request not held while phase B ran");
    end
    if (!status[BIST]) begin
      fail($sformatf("STATUS.BIST not set, STATUS %08h", status));
    end
    if (status[READY]) begin
      fail($sformatf("STATUS.READY set during BIST, STATUS %08h", status));
    end
    note($sformatf("BIST accepted within %0d cycles of the request", cycle - request_cycle));
    restart_count();

    // Strobes during BIST are ignored
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      strobe_now(NEVER);
      wait_cycles(200);
    end

    // Read MBIST_STATUS until DONE
    tap_wait_bist(bist_status, seen_running);
    if (!seen_running) begin
      fail("MBIST_STATUS never showed RUNNING");
    end
    if (bist_status[25:2] !== 24'h0) begin
      fail($sformatf("BIST fail bits %06h", bist_status[25:2]));
    end
    note($sformatf("BIST done, MBIST_STATUS %07h", bist_status));

    // The start-up clear follows
    wait_ready("clear after BIST");
    apb_check(ADDR_STATUS, 32'h1, "STATUS after BIST");
    apb_check(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after BIST");
    apb_check(ADDR_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after BIST");
    check_coefficients_zero("coefficients after BIST");
    foreach (registers[i]) begin
      if (registers[i][43:32] == ADDR_MU) begin
        apb_check(ADDR_MU, registers[i][31:0] & 32'h0F0F, "MU kept by BIST");
      end
      if (registers[i][43:32] == ADDR_CTRL) begin
        apb_check(ADDR_CTRL, registers[i][31:0] & 32'h1, "CTRL kept by BIST");
      end
    end

    // Outputs are muted and then match the model from a fresh start
    write_case_registers();
    start_stream(sample_limit > 0 ? sample_limit : 2 * BLOCK - 1);
    follow_blocks(0, stream_end / BLOCK - 1, 1'b0);
    drain_stream();

    // DONE survives trst_n and falls with rst_n
    trst_then_idcode(37.3, "trst_n after BIST");
    tap_bist_status(bist_status);
    if (bist_status[1:0] !== 2'b01) begin
      fail($sformatf("MBIST_STATUS %07h after trst_n, expected DONE", bist_status));
    end
    restart_count();
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    wait_ready("start-up clear after rst_n");
    tap_bist_status(bist_status);
    if (bist_status[1:0] !== 2'b00) begin
      fail($sformatf("MBIST_STATUS %07h after rst_n, expected DONE clear", bist_status));
    end
  endtask

  // Test: memory BIST with a stuck cell in two SRAMs
  // Each cell is stuck at 1, so it fails the first read of zeros in the March
  // test, and only the fail bits of these two SRAMs may be set.
  task automatic test_mbist_fault();
    logic [25:0] bist_status;
    bit seen_running;

    power_up();
    wait_ready("start-up clear");
    if (fault_sites != 2) begin
      fail($sformatf("%0d stuck cells placed, expected 2", fault_sites));
    end

    // Run BIST with the faults in place
    plant_faults = 1'b1;
    note("BIST requested with stuck cells in delay line 3 and weight SRAM 7 of lane 1");
    tap_bist_request();
    tap_wait_bist(bist_status, seen_running);
    plant_faults = 1'b0;
    if (!seen_running) begin
      fail("MBIST_STATUS never showed RUNNING");
    end

    // Exactly the two faulty SRAMs fail
    if (bist_status[25:2] !== FAULT_BITS) begin
      fail($sformatf("BIST fail bits %06h, expected %06h (bits 15 and 19)", bist_status[25:2], FAULT_BITS));
    end
    note($sformatf("BIST done, MBIST_STATUS %07h", bist_status));
    wait_ready("clear after BIST");
  endtask

  // Test: each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_reset_alone();
    logic [31:0] value;
    logic [31:0] status;
    longint release_pclk;

    power_up();
    wait_ready("start-up clear");
    write_case_registers();
    start_stream(stimulus.size());

    // trst_n alone during a BIST status shift in phase A
    wait (blocks_ended > 0);
    note("trst_n alone during a TAP shift in phase A of block 0");
    tap_partial_shift(IR_MBIST_STATUS, 11);
    trst_then_idcode(63.1, "trst_n in mid-traffic");

    // presetn alone during an APB read in phase B, then a strobe and an access in the first cycle after it
    wait_cycles(block_end_cycle[0] + 20000 - cycle);
    note("presetn alone during an APB read in phase B of block 0");
    next_strobe = 64'h7FFF_FFFF_FFFF_FFFF;
    apb_expect_ok = 1'b0;
    fork
      begin
        apb_read_word(ADDR_STATUS, value);
      end
      begin
        @(apb_setup_event);
        #(22.7);
        presetn = 1'b0;
        #(RST_MIN_NS - 0.5);
        align_to_clk_fall();
        presetn = 1'b1;
      end
    join
    strobe_now(MUST);
    next_strobe = cycle + interval;
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1);
    if (!apb_last_ended) begin
      fail("APB read in the first cycle after presetn did not end");
    end else if (!apb_last_slverr && apb_last_rdata !== ID_VALUE) begin
      fail($sformatf("APB read in the first cycle after presetn gave %08h", apb_last_rdata));
    end
    note($sformatf("first access after presetn ended with slverr %0d after %0d wait cycles", apb_last_slverr, apb_last_waits));
    apb_expect_ok = 1'b1;
    apb_check(ADDR_ID, ID_VALUE, "ID after presetn");
    foreach (registers[i]) begin
      apb_check(registers[i][43:32], read_back(registers[i][43:32] == ADDR_CTRL ? 0 : registers[i][43:32] == ADDR_MU ? 1 :
                registers[i][43:32] < ADDR_COEF ? 2 : 4, registers[i][31:0]), "register kept by presetn");
    end
    finish_block(0, 1'b0, 1'b1);

    // rst_n alone in phase A of block 1, with APB reads and a strobe during it
    wait (blocks_ended > 1);
    note("rst_n alone in phase A of block 1");
    stream_on = 1'b0;
    apb_expect_ok = 1'b0;
    @(negedge pclk);
    restart_count();
    rst_n = 1'b0;
    wait_ns(75.0);
    for (int i = 0; i < 3; i++) begin
      apb_read_word(ADDR_ID, value);
      if (!apb_last_ended || !apb_last_slverr || apb_last_waits != 0) begin
        fail($sformatf("APB read during rst_n ended with slverr %0d after %0d wait cycles, not with an error in its first access cycle",
                       apb_last_slverr, apb_last_waits));
      end
      @(negedge clk);
      strobe_now(NEVER);
      wait_ns(100.0);
    end
    align_to_clk_fall();
    rst_n = 1'b1;
    release_pclk = pclk_cycle;
    strobe_now(NEVER);
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1);
    if (!apb_last_ended) begin
      fail("APB read in the first cycle after rst_n did not end");
    end else if (!apb_last_slverr && apb_last_rdata !== ID_VALUE) begin
      fail($sformatf("APB read in the first cycle after rst_n gave %08h", apb_last_rdata));
    end
    note($sformatf("first access after rst_n ended with slverr %0d", apb_last_slverr));

    // Three pclk cycles after the release the core is out of reset for APB
    while (pclk_cycle < release_pclk + 4) begin
      @(negedge pclk);
    end
    apb_expect_ok = 1'b1;
    apb_check(ADDR_ID, ID_VALUE, "ID four pclk cycles after rst_n");

    // Registers return to their reset values and the case starts again
    wait_ready("start-up clear after rst_n");
    shadow_defaults();
    shadow_check("after rst_n alone", -1, '0);
    apb_check(ADDR_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after rst_n");
    write_case_registers();
    start_stream(sample_limit > 0 ? sample_limit : 2 * BLOCK - 1);
    follow_blocks(0, stream_end / BLOCK - 1, 1'b0);
    drain_stream();
  endtask

  // Pulse the chosen resets at their minimum lengths: bit 0 rst_n, bit 1 presetn, bit 2 trst_n
  task automatic pulse_resets(input int which);
    if (which[0]) begin
      restart_count();
      rst_n = 1'b0;
    end
    if (which[1]) begin
      presetn = 1'b0;
    end
    if (which[2]) begin
      trst_n = 1'b0;
      tap_in_idle = 1'b0;
    end
    #(RST_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (which[2]) begin
      #(TRST_MIN_NS - RST_MIN_NS);
    end
    trst_n = 1'b1;
  endtask

  function automatic string reset_name(input int which);
    case (which)
      1: return "rst_n";
      2: return "presetn";
      3: return "rst_n and presetn";
      4: return "trst_n";
      default: return "all resets";
    endcase
  endfunction

  // One APB transfer cut by resets offset cycles after its setup
  task automatic apb_reset_trial(input bit write, input int which, input int offset);
    int index;
    logic [31:0] data;
    logic [31:0] allowed;
    string what;
    index = (offset + which) % 12;
    data = $urandom & ~CTRL_CLEAR;
    allowed = write ? read_back(index, data) : shadow[index];
    what = $sformatf("%s cut by %s at cycle %0d", write ? "write" : "read", reset_name(which), offset);
    shadow_fill();
    apb_expect_ok = 1'b0;
    fork
      begin
        apb_transfer(write, shadow_address(index), data, 1'b0);
      end
      begin
        @(apb_setup_event);
        #(offset * clk_period + 1.37);
        pulse_resets(which);
      end
    join
    if (!write && apb_last_ended && !apb_last_slverr && apb_last_rdata !== shadow[index]) begin
      fail($sformatf("%s: read gave %08h, expected %08h", what, apb_last_rdata, shadow[index]));
    end
    if (which[0]) begin
      wait_ready(what);
      shadow_defaults();
      apb_expect_ok = 1'b1;
      shadow_check(what, -1, '0);
    end else begin
      wait_cycles(8);
      apb_expect_ok = 1'b1;
      shadow_check(what, write ? index : -1, allowed);
    end
  endtask

  // One BIST request cut by resets offset cycles after its Update-DR edge
  task automatic bist_reset_trial(input int which, input int offset, input int must_run);
    logic [31:0] status;
    logic [25:0] bist_status;
    bit ran;
    bit stopped;
    int idle_reads;
    string what;
    what = $sformatf("BIST request cut by %s at cycle %0d", reset_name(which), offset);
    shadow_fill();
    fork
      begin
        tap_checks = 1'b0;
        tap_bist_request();
        tap_checks = 1'b1;
      end
      begin
        @(tap_shift_event);
        #(200.0 + offset * clk_period + 2.71);
        pulse_resets(which);
      end
    join

    // See whether a run starts, and let it end; a request held by the start-up clear starts after it
    // A run where either outcome is allowed ends with rst_n, which must also clear DONE
    apb_expect_ok = 1'b0;
    ran = 1'b0;
    stopped = 1'b0;
    idle_reads = 0;
    status = '0;
    for (int polls = 0; polls < 4000 && idle_reads < 8; polls++) begin
      read_status(status);
      if (apb_last_ended && !apb_last_slverr) begin
        if (status[BIST]) begin
          ran = 1'b1;
          if (must_run == 2 && !stopped) begin
            pulse_resets(1);
            stopped = 1'b1;
          end
        end
        idle_reads = status[READY] && !status[BUSY] ? idle_reads + 1 : 0;
      end
      wait_ns(200.0);
    end
    apb_expect_ok = 1'b1;
    if (idle_reads < 8) begin
      fail($sformatf("%s: the core did not return to idle, STATUS %08h", what, status));
    end

    if (must_run == 1 && !ran) begin
      fail($sformatf("%s: no BIST run", what));
    end
    if (must_run == 0 && ran) begin
      fail($sformatf("%s: BIST ran from a request that the reset must drop", what));
    end
    tap_to_idle();
    if (ran) begin
      tap_bist_status(bist_status);
      if (bist_status !== (stopped ? 26'h0 : 26'h1)) begin
        fail($sformatf("%s: MBIST_STATUS %07h after the run%s", what, bist_status, stopped ? " and rst_n" : ""));
      end
    end

    // Registers keep their values, but for the clear that follows a run
    if (which[0] || stopped) begin
      shadow_defaults();
    end
    if (ran) begin
      for (int i = 4; i < 12; i++) begin
        shadow[i] = 32'h0;
      end
    end
    shadow_check(what, -1, '0);
    note($sformatf("%s: %s", what, stopped ? "ran, ended by rst_n" : ran ? "ran" : "no run"));
  endtask

  // Test: resets at their minimum lengths from a random start, in every cycle of a transfer
  task automatic test_reset_sweep();
    int first;
    int last;

    // Each reset alone from the start state: rst_n before the first clk edge, then presetn, then trst_n
    // While rst_n is low both ends of the APB crossing are held in reset, so no
    // request from the start state of the APB side can reach the registers.
    #1;
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    #(50.3);
    presetn = 1'b0;
    #(RST_MIN_NS);
    presetn = 1'b1;
    #(50.3);
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    trst_n = 1'b1;
    note("resets released one by one at their minimum lengths");
    wait_ready("start-up clear");
    shadow_defaults();
    shadow_check("after power-up", -1, '0);
    tap_to_idle();
    tap_read_idcode("after power-up");

    // All three together
    pulse_resets(7);
    wait_ready("start-up clear");
    shadow_check("after all resets together", -1, '0);
    tap_to_idle();
    tap_read_idcode("after all resets together");

    // Every cycle of an APB write and an APB read, which take about 20 clk cycles
    first = 0;
    last = 22;
    for (int write = 1; write >= 0; write--) begin
      for (int which = 1; which <= 3; which++) begin
        for (int offset = first; offset <= last; offset++) begin
          apb_reset_trial(write[0], which, offset);
        end
        note($sformatf("APB %s cut by %s in cycles %0d to %0d", write ? "write" : "read", reset_name(which), first, last));
      end
    end

    // Every cycle of a BIST request crossing into clk, counted from the rising edge into Update-DR
    // The request acts in Update-DR, on its falling edge or on the rising edge that
    // leaves it (6.4 to 12.8 cycles in), and reaches clk a few cycles later. A run
    // must follow, or must not, where the rules of each reset decide; between, the
    // outcome is free. A run never follows a request that rst_n has cut.
    for (int offset = -4; offset <= 20; offset++) begin
      bist_reset_trial(4, offset, offset < 6 ? 0 : 2);
    end
    bist_reset_trial(4, 24, 1);
    bist_reset_trial(4, 40, 1);
    note("BIST request cut by trst_n in cycles -4 to 20, 24 and 40");
    for (int offset = -12; offset <= 20; offset++) begin
      bist_reset_trial(1, offset, offset <= -12 ? 1 : offset >= 20 ? 0 : 2);
    end
    note("BIST request cut by rst_n in cycles -12 to 20");
    for (int offset = -12; offset <= 24; offset++) begin
      bist_reset_trial(7, offset, 0);
    end
    note("BIST request cut by all resets in cycles -12 to 24");

    // Inside the run and in the clear after it
    bist_reset_trial(4, 2000, 1);
    bist_reset_trial(2, 2000, 1);
    bist_reset_trial(1, 2000, 0);
    bist_reset_trial(4, 5300, 1);
    bist_reset_trial(2, 5300, 1);
    bist_reset_trial(1, 5300, 0);
  endtask

  // Test: CTRL.CLEAR in phase A, in phase B and around strobes
  task automatic test_clear();
    int clear_block;
    logic [31:0] clear_data;
    logic [31:0] value;
    int trials;

    clear_block = -1;
    clear_data = '0;
    foreach (events[i]) begin
      if (events[i][43:32] == ADDR_CTRL && events[i][4]) begin
        clear_block = int'(events[i][63:48]);
        clear_data = events[i][31:0];
      end
    end
    if (clear_block < 0) begin
      fail("the case has no CTRL.CLEAR event");
      return;
    end
    power_up();
    wait_ready("start-up clear");
    write_case_registers();
    start_stream(sample_limit > 0 ? sample_limit : (clear_block + 3) * BLOCK - 1);
    follow_blocks(0, clear_block - 1, 1'b0);

    // Write the clear in phase A, with the stream held
    wait (blocks_ended > clear_block);
    next_strobe = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_manual = 1'b1;
    apb_write_word(ADDR_CTRL, clear_data);
    apb_check(ADDR_CTRL, (clear_data & 32'h1) | CTRL_CLEAR, "CTRL.CLEAR pending in phase A");
    note($sformatf("CTRL.CLEAR written %0d cycles after the last in_strobe of block %0d", cycle - block_end_cycle[clear_block], clear_block));

    // Again in phase B, which must not start a second clear
    wait_cycles(20000 - (cycle - block_end_cycle[clear_block]));
    apb_write_word(ADDR_CTRL, clear_data);
    apb_check(ADDR_CTRL, (clear_data & 32'h1) | CTRL_CLEAR, "CTRL.CLEAR pending in phase B");
    finish_block(clear_block, 1'b0, 1'b0);
    check_coefficients_zero("coefficients after the held clear");
    apb_check(ADDR_CTRL, clear_data & 32'h1, "CTRL after the held clear");

    // Clears that land from before to after a strobe, one clk cycle apart
    trials = 0;
    for (int offset = 1; offset <= 28; offset++) begin
      fork
        begin
          apb_write_word(ADDR_CTRL, clear_data);
        end
        begin
          @(apb_setup_event);
          next_strobe = apb_setup_cycle + offset;
        end
      join
      value = CTRL_CLEAR;
      for (int polls = 0; polls < 200 && value[4]; polls++) begin
        apb_read_word(ADDR_CTRL, value);
      end
      if (value[4]) begin
        fail("CTRL.CLEAR did not end");
      end
      wait_cycles(40);
      trials++;
    end
    note($sformatf("%0d clears swept across strobes", trials));

    // The rest of the case runs as the model says
    stream_manual = 1'b0;
    next_strobe = cycle + interval;
    follow_blocks(clear_block + 1, stream_end / BLOCK - 1, 1'b0);
    drain_stream();
    if (values_checked != stream_end) begin
      fail($sformatf("%0d of %0d outputs checked", values_checked, stream_end));
    end
  endtask

  // Test: LATE and OVERRUN from strobes faster than specified, with phase A measured by LATE
  // Adaptation stays off until the overrun, so the weights stay zero and every
  // estimate in the ring, on time or late, is zero: each output is then the
  // microphone sample and a zero estimate, whatever the strobe timing.
  task automatic test_late();
    int probes;
    int step;
    int low;
    int high;
    int gap;
    int last;
    bit late;
    longint probe_end;
    logic [31:0] status;

    probes = 8;
    step = 64;
    expected.delete();
    coefficients.delete();
    for (int n = 0; n < (probes + 4) * BLOCK; n++) begin
      expected.push_back(n < LATENCY ? 128'h0 : {64'h0, stimulus[(n - LATENCY) % stimulus.size()][79:16]});
    end
    for (int b = 0; b < probes + 4; b++) begin
      coefficients.push_back(128'h0);
    end

    power_up();
    wait_ready("start-up clear");
    flags_allowed[LATE] = 1'b1;
    stream_wrap = 1'b1;
    start_stream(stimulus.size());

    // Probe block b: strobes 64b+64 to 64b+66 come G - 128, G - 64 and G cycles after its last strobe
    // Phase A has written the first sample of the second bank between the largest G that
    // sets LATE and the smallest that does not; the figure adds 64 cycles for the rest of
    // that bank's estimate-ring writes.
    low = 0;
    high = PHASE_A_LIMIT;
    gap = PHASE_A_LIMIT;
    for (int b = 0; b < probes; b++) begin
      gap_after[BLOCK * b + 63] = gap - 2 * step;
      gap_after[BLOCK * b + 64] = step;
      gap_after[BLOCK * b + 65] = step;
      wait (blocks_ended > b);
      probe_end = block_end_cycle[b] + gap + 2 * OUT_DELAY;
      finish_block(b, 1'b0, 1'b1);

      // Keep each block longer than the core's own time for one, measured on block 0
      if (b == 0) begin
        interval = (cycle - block_end_cycle[0]) * 5 / 4 / (BLOCK - 3) + 1;
        if (interval < 150) begin
          interval = 150;
        end
        note($sformatf("strobes every %0d cycles between probes", interval));
      end

      // Judge LATE once the probe's strobes are in
      if (cycle < probe_end) begin
        wait_cycles(probe_end - cycle);
      end
      read_status(status);
      late = status[LATE];
      if (late) begin
        if (gap >= PHASE_A_LIMIT) begin
          fail($sformatf("block %0d: STATUS.LATE with the first estimate due %0d cycles after the last in_strobe", b, gap));
        end
        low = gap;

        // LATE stays until written with 1
        apb_write_word(ADDR_STATUS, 32'h0);
        apb_read_word(ADDR_STATUS, status);
        if (!status[LATE]) begin
          fail("STATUS.LATE cleared by writing 0");
        end
        apb_write_word(ADDR_STATUS, 32'h1 << LATE);
        apb_read_word(ADDR_STATUS, status);
        if (status[LATE]) begin
          fail("STATUS.LATE not cleared by writing 1");
        end
      end else begin
        high = gap;
      end
      note($sformatf("probe %0d: first estimate due %0d cycles after the block, LATE %0d", b, gap, late));
      gap = ((low + high) / 2 + 7) / 8 * 8;
    end
    estimate_cycles = high + 64;
    $display("FIGURE estimate_cycles %0d", estimate_cycles);
    if (high - low > 2 * PHASE_A_LIMIT / (1 << (probes - 1)) + 8) begin
      fail($sformatf("LATE probes left phase A between %0d and %0d cycles", low, high));
    end

    // With adaptation on, phase B outlasts the next block, which is then skipped
    note("adaptation on, blocks shorter than phase B");
    flags_allowed[OVERRUN] = 1'b1;
    apb_write_word(ADDR_CTRL, 32'h1);
    value_mode = SKIP;
    last = blocks_ended;
    wait (blocks_ended > last + 1);
    wait_cycles(100);
    read_status(status);
    if (!status[OVERRUN]) begin
      fail($sformatf("no STATUS.OVERRUN after a block ended during phase B, STATUS %08h", status));
    end

    // The skipped block's estimates are never written
    wait (out_count > BLOCK * (last + 1) + LATENCY + 2);
    stream_on = 1'b0;
    wait_cycles(16);
    read_status(status);
    if (!status[LATE]) begin
      fail($sformatf("no STATUS.LATE for the estimates of a skipped block, STATUS %08h", status));
    end
    apb_write_word(ADDR_STATUS, 32'h1 << OVERRUN);
    apb_read_word(ADDR_STATUS, status);
    if (status[OVERRUN] || !status[LATE]) begin
      fail($sformatf("STATUS %08h after writing 1 to OVERRUN", status));
    end
    apb_write_word(ADDR_STATUS, 32'h1 << LATE);
    apb_read_word(ADDR_STATUS, status);
    if (status[OVERRUN] || status[LATE]) begin
      fail($sformatf("STATUS %08h after writing 1 to LATE", status));
    end
  endtask

  // Test: 33 consecutive blocks with adaptation, every slot of the delay lines once
  task automatic test_long();
    int blocks;
    blocks = 33;
    void'($value$plusargs("blocks=%d", blocks));
    power_up();
    wait_ready("start-up clear");
    write_case_registers();
    stream_wrap = 1'b1;
    start_stream(stimulus.size());
    follow_blocks(0, blocks - 1, 1'b0);
    stream_on = 1'b0;
  endtask

  // Test: FREEZE of the ECO revision, coefficients held while the weights adapt
  task automatic test_freeze();
    int freeze_from;
    int freeze_to;
    logic [31:0] held [8];
    logic [31:0] now [8];
    real ratio;
    real first_ratio;

    // Find the blocks after which the case sets and clears FREEZE
    freeze_from = -1;
    freeze_to = -1;
    foreach (events[i]) begin
      if (events[i][43:32] == ADDR_CTRL && events[i][8] && freeze_from < 0) begin
        freeze_from = int'(events[i][63:48]);
      end
      if (events[i][43:32] == ADDR_CTRL && !events[i][8] && freeze_from >= 0) begin
        freeze_to = int'(events[i][63:48]);
      end
    end
    if (freeze_from < 0 || freeze_to < freeze_from + 2 || freeze_to + 1 >= stimulus.size() / BLOCK) begin
      fail("the case must set FREEZE for two blocks or more and then clear it");
      return;
    end

    power_up();
    wait_ready("start-up clear");

    // Read FREEZE back
    note("CTRL.FREEZE read back");
    apb_check(ADDR_CTRL, 32'h0, "CTRL after reset, FREEZE clear");
    apb_write_word(ADDR_CTRL, CTRL_FREEZE);
    apb_check(ADDR_CTRL, CTRL_FREEZE, "CTRL with FREEZE alone");
    apb_write_word(ADDR_CTRL, ~CTRL_CLEAR);
    apb_check(ADDR_CTRL, CTRL_FREEZE | CTRL_ADAPT_EN, "CTRL with every bit but CLEAR written, bit 1 reserved");
    apb_write_word(ADDR_CTRL, 32'h0);
    apb_check(ADDR_CTRL, 32'h0, "CTRL with FREEZE cleared");

    // Follow the case, with every output and coefficient against the model
    note($sformatf("FREEZE set after block %0d and cleared after block %0d", freeze_from, freeze_to));
    write_case_registers();
    start_stream(stimulus.size());
    for (int b = 0; b < stimulus.size() / BLOCK; b++) begin
      wait (blocks_ended > b);
      finish_block(b, 1'b0, 1'b1);
      read_coefficients(now);
      if (b == freeze_from) begin
        held = now;
      end
      for (int i = 0; i < 8; i++) begin
        if (b > freeze_from && b <= freeze_to && now[i] !== held[i]) begin
          fail($sformatf("block %0d with FREEZE: %03h reads %08h, expected %08h held", b, ADDR_COEF + 12'(4 * i), now[i], held[i]));
        end
        if (b == freeze_to + 1 && now[i] === held[i]) begin
          fail($sformatf("block %0d after FREEZE cleared: %03h still reads %08h", b, ADDR_COEF + 12'(4 * i), now[i]));
        end
      end
      apply_events(b);
      foreach (events[i]) begin
        if (int'(events[i][63:48]) == b && events[i][43:32] == ADDR_CTRL) begin
          apb_check(ADDR_CTRL, events[i][31:0] & (CTRL_FREEZE | CTRL_ADAPT_EN), $sformatf("CTRL after the event of block %0d", b));
        end
      end
    end
    drain_stream();
    if (values_checked != expected.size()) begin
      fail($sformatf("%0d of %0d outputs checked", values_checked, expected.size()));
    end

    // The residual of every later block filtered with the coefficients held is below the first one's
    first_ratio = residual_energy[freeze_from + 1] / echo_energy[freeze_from + 1];
    for (int b = freeze_from + 1; b <= freeze_to; b++) begin
      ratio = residual_energy[b] / echo_energy[b];
      note($sformatf("block %0d with the coefficients held: residual %0.3f of the microphone energy", b, ratio));
      if (b > freeze_from + 1 && ratio >= first_ratio) begin
        fail($sformatf("block %0d: residual ratio %0.3f not below the %0.3f of block %0d while FREEZE was set", b, ratio,
                       first_ratio, freeze_from + 1));
      end
    end
  endtask

  // Test: FREEZE kept by CTRL.CLEAR, presetn and trst_n, and cleared by rst_n in phase B
  task automatic test_freeze_reset();
    logic [31:0] value;

    power_up();
    wait_ready("start-up clear");

    // CTRL.CLEAR written beside FREEZE keeps it
    note("CTRL.CLEAR written with FREEZE");
    apb_write_word(ADDR_CTRL, CTRL_FREEZE | CTRL_ADAPT_EN | CTRL_CLEAR);
    value = CTRL_CLEAR;
    for (int polls = 0; polls < 100 && value[4]; polls++) begin
      apb_read_word(ADDR_CTRL, value);
    end
    if (value !== (CTRL_FREEZE | CTRL_ADAPT_EN)) begin
      fail($sformatf("CTRL reads %08h after the clear, expected %08h", value, CTRL_FREEZE | CTRL_ADAPT_EN));
    end

    // presetn and trst_n alone keep FREEZE
    write_case_registers();
    apb_write_word(ADDR_CTRL, CTRL_FREEZE | CTRL_ADAPT_EN);
    pulse_resets(2);
    wait_ns(200.0);
    apb_check(ADDR_CTRL, CTRL_FREEZE | CTRL_ADAPT_EN, "CTRL after presetn alone");
    pulse_resets(4);
    apb_check(ADDR_CTRL, CTRL_FREEZE | CTRL_ADAPT_EN, "CTRL after trst_n alone");

    // rst_n in phase B of block 0 with FREEZE set
    start_stream(stimulus.size());
    wait (blocks_ended > 0);
    wait_cycles(block_end_cycle[0] + 20000 - cycle);
    note("rst_n in phase B of block 0 with FREEZE set");
    stream_on = 1'b0;
    pulse_resets(1);
    wait_ready("start-up clear after rst_n");
    apb_check(ADDR_CTRL, 32'h0, "CTRL after rst_n, FREEZE cleared");
    check_coefficients_zero("coefficients after rst_n");

    // The steps run again, as the model says without FREEZE
    write_case_registers();
    start_stream(sample_limit > 0 ? sample_limit : 3 * BLOCK - 1);
    follow_blocks(0, stream_end / BLOCK - 1, 1'b0);
    drain_stream();
  endtask

  // Cycle in which a CTRL write lands when its setup phase is driven at a falling pclk edge
  // The rising pclk edge 10 ns later launches the request, and the write lands in
  // the cycle that begins with the second rising clk edge after it, when the
  // request has passed the two synchronizer flip-flops.
  function automatic longint landing_cycle(input real fall_time);
    real edges;
    edges = $floor((fall_time + 10.0 - last_clk_rise) / clk_period);
    return cycle + longint'(edges) + 2;
  endfunction

  // Test: FREEZE written -1, 0 and +1 cycles from coefficient step write cycles
  // The step probe reports each step's first division, 34 cycles ahead of its write
  // cycle, the write cycle with its coef_write, and the cycle in which each CTRL
  // write lands. The two clocks' phases allow only some offsets at a given step, so
  // the run toggles FREEZE at a step where an offset still missing in that
  // direction can be reached, and goes on until all six have been met.
  task automatic test_freeze_edge();
    bit met [2][3];
    int met_count;
    int steps;
    int trials;
    int setups_before;
    int writes_before;
    int landings_before;
    int direction;
    int offset;
    int channel;
    bit frozen;
    bit held;
    longint write_cycle;
    real first_fall;
    real launch_time;
    logic [31:0] data;
    logic [31:0] start_values [8];
    logic [31:0] end_values [8];
    string what;

    power_up();
    wait_ready("start-up clear");
    if (probes_bound != 2) begin
      fail($sformatf("%0d of 2 step probes bound; the run needs tb/rawson_aec_step_probe.sv", probes_bound));
      return;
    end
    write_case_registers();
    stream_wrap = 1'b1;
    start_stream(stimulus.size());
    value_mode = SKIP;
    frozen = 1'b0;
    met_count = 0;
    trials = 0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 3; j++) begin
        met[i][j] = 1'b0;
      end
    end

    for (steps = 0; steps < 64 && met_count < 6; steps++) begin
      read_coefficients(start_values);

      // Wait for the first division of the next step
      setups_before = step_setups;
      writes_before = step_writes;
      wait (step_setups > setups_before);
      write_cycle = step_setup_cycle + 34;
      channel = step_setup_channel;
      direction = frozen ? 1 : 0;

      // Find a falling pclk edge whose write lands at a missing offset
      launch_time = -1.0;
      first_fall = last_pclk_fall + 20.0;
      for (int j = 0; j < 16 && launch_time < 0.0; j++) begin
        offset = int'(landing_cycle(first_fall + 20.0 * j) - write_cycle);
        if (offset >= -1 && offset <= 1 && !met[direction][offset + 1]) begin
          launch_time = first_fall + 20.0 * j;
        end
      end
      // Move the strobes by a few cycles a block, so that the steps meet other pclk phases
      // At a fixed strobe interval every block moves the steps by the same
      // fraction of a pclk period, and only a few phases ever occur.
      interval = 1000 + int'($urandom_range(0, 15));
      if (launch_time < 0.0) begin
        wait (step_writes > writes_before);
        continue;
      end

      // Write CTRL just after that edge and see what the step did
      data = CTRL_ADAPT_EN | (frozen ? 32'h0 : CTRL_FREEZE);
      landings_before = ctrl_landings;
      #(launch_time + 0.5 - $realtime);
      apb_transfer(1'b1, ADDR_CTRL, data, 1'b1);
      wait (step_writes > writes_before);
      if (ctrl_landings != landings_before + 1) begin
        fail($sformatf("%0d CTRL writes landed for one transfer", ctrl_landings - landings_before));
      end
      if (step_write_cycle != write_cycle) begin
        fail($sformatf("step of channel %0d wrote in cycle %0d, expected %0d", channel, step_write_cycle, write_cycle));
      end
      offset = int'(ctrl_land_cycle - step_write_cycle);
      held = offset < 0 ? !frozen : frozen;
      if (frozen) begin
        what = $sformatf("channel %0d step, FREEZE cleared at offset %0d from its write cycle", channel, offset);
      end else begin
        what = $sformatf("channel %0d step, FREEZE set at offset %0d from its write cycle", channel, offset);
      end
      if (step_write_enabled === held) begin
        fail($sformatf("%s: coef_write %0d, expected %0d", what, step_write_enabled, !held));
      end
      read_coefficients(end_values);
      for (int i = 0; i < 8; i++) begin
        if ((held || i / 2 != channel) && end_values[i] !== start_values[i]) begin
          fail($sformatf("%s: %03h reads %08h, expected %08h held", what, ADDR_COEF + 12'(4 * i), end_values[i], start_values[i]));
        end
      end
      apb_check(ADDR_CTRL, data, what);
      if (held) begin
        note($sformatf("%s: step held", what));
      end else begin
        note($sformatf("%s: step written", what));
      end
      trials++;
      frozen = !frozen;
      if (offset >= -1 && offset <= 1 && !met[direction][offset + 1]) begin
        met[direction][offset + 1] = 1'b1;
        met_count++;
      end
    end
    stream_on = 1'b0;
    if (met_count < 6) begin
      fail($sformatf("only %0d of the six offsets met in %0d steps", met_count, steps));
    end
    note($sformatf("%0d trials over %0d steps met offsets -1, 0 and +1 in both directions", trials, steps));
  endtask

  // Runs
  initial begin : main
    for (int i = 0; i < 16; i++) begin
      ring_valid[i] = 1'b0;
      ring_cycle[i] = 0;
      ring_policy[i] = NEVER;
      ring_mode[i] = SKIP;
      ring_index[i] = 0;
      ring_time[i] = 0.0;
    end
    shadow_defaults();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    if (case_name == "") begin
      case (test_name)
        "workload", "late", "long": case_name = "workload";
        "clear": case_name = "clear";
        "freeze": case_name = "freeze";
        "freeze_edge": case_name = "workload";
        default: case_name = "static";
      endcase
    end

    // Shorten the blocks to about 1.12 times the core's phase B, keeping 8,000 cycles for phase A
    // At 8,000 cycles a strobe the workload alone would take minutes to simulate.
    interval = 1000;
    interval_after_block = 4000;
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("interval_a=%d", interval_after_block));
    void'($value$plusargs("samples=%d", sample_limit));
    $display("bench: test %s, case %s, clk %0.4f ns, strobes every %0d cycles, %0d after a block",
             test_name, case_name, clk_period, interval, interval_after_block);
    load_case(case_name);

    watchdog_ns = 5.0e6 + (stimulus.size() + 80) * interval * clk_period * 1.5;
    case (test_name)
      "workload": test_workload();
      "first_blocks": test_first_blocks();
      "access": test_access();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "reset_alone": test_reset_alone();
      "reset_sweep": begin
        watchdog_ns = 5.0e7;
        test_reset_sweep();
      end
      "clear": test_clear();
      "late": test_late();
      "freeze": test_freeze();
      "freeze_reset": test_freeze_reset();
      "freeze_edge": test_freeze_edge();
      "long": begin
        watchdog_ns = 1.0e9;
        test_long();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
