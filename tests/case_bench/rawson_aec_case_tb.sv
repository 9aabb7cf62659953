// Rawson-AEC model case bench

module rawson_aec_case_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_BLOCK_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_SAMPLE_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_COEF         = 12'h020;

  // STATUS bits
  localparam int READY   = 0;
  localparam int BUSY    = 1;
  localparam int OVERRUN = 2;
  localparam int LATE    = 3;

  // Block timing
  localparam int BLOCK     = 64;
  localparam int LATENCY   = 66;
  localparam int OUT_DELAY = 8;

  // Strobe gaps in clk cycles
  // A block's last strobe and the one after it are each followed by the
  // nominal 8,000 cycles, which leaves phase A the specification's 16,000.
  // Inside a block whose predecessor adapts, the strobes come every 1,000
  // cycles until the bench has seen that phase B end (about 62,000 cycles
  // after the block's last strobe), and every 150 cycles otherwise.
  localparam int NOMINAL_GAP = 8000;
  localparam int ADAPT_GAP   = 1000;
  localparam int FAST_GAP    = 150;

  // CTRL.CLEAR lands 0 to 511 cycles before a block's last strobe, or
  // starts 0 to 511 cycles before it behind phase B
  localparam int LANDING_RANGE = 512;

  // CTRL.CLEAR lands during phase B, about 8,000 + 96 offset cycles after the
  // block's last strobe
  // Phase A has ended by then, and phase B ends about 60,000 cycles after
  // that strobe, which leaves the bench time to read CTRL and STATUS before
  // the clear starts.
  localparam int PHASE_B_WRITE = 8000;
  localparam int WRITE_STEP    = 96;

  // Strobes of the two rounds of +test=reset_in_clear
  // The first round fills all 128 reference positions but one, so that the
  // next block never ends. The second runs 8 strobes into the outputs of the
  // first block that is filtered with adapted weights.
  localparam int RESET_FILL_SAMPLES  = 2 * BLOCK - 1;
  localparam int RESET_CHECK_SAMPLES = BLOCK + LATENCY + 8;

  localparam real    RST_MIN_NS     = 80.0;
  localparam real    TRST_MIN_NS    = 100.0;
  localparam int     APB_WAIT_LIMIT = 32;
  localparam longint STALL_CYCLES   = 300000;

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

  // Lane count of a sweep build
  // The sign-off builds this bench at the design's own LANES, so the
  // override exists only where a sweep build defines CASE_BENCH_LANES.
`ifdef CASE_BENCH_LANES
  defparam dut.LANES = `CASE_BENCH_LANES;
`endif

  // Run options
  string  test_name = "case";
  string  case_name = "";
  string  case_dir = "tests/cases";
  real    clk_period = 7.8125;
  int     first_offset = 0;
  int     last_offset = LANDING_RANGE - 1;
  int     reset_offset = 384;
  int     max_errors = 30;

  // Case vectors
  logic [127:0] file_words [$];
  logic [79:0]  stimulus [$];
  logic [127:0] expected [$];
  logic [127:0] coefficients [$];
  logic [43:0]  registers [$];
  logic [63:0]  events [$];

  // ADAPT_EN of each block, and the blocks whose end follows a CTRL.CLEAR event
  bit     adapt_block [int];
  bit     clear_block [int];
  int     clear_blocks [$];

  // Bench state
  int     errors = 0;
  bit     finished = 1'b0;
  longint cycle = 0;
  longint last_rise_ps = 0;
  longint rise_period_ps = 7812;
  longint progress_cycle = 0;

  // West stream
  bit     stream_on = 1'b0;
  int     stream_end = 0;
  int     issued = 0;
  longint next_strobe = 0;
  longint strobe_cycle [int];
  int     settled = -1;
  int     last_clear_block = -1;

  // Strobes in flight, by cycle modulo 16
  bit     ring_valid [16];
  longint ring_cycle [16];
  int     ring_index [16];

  // East outputs
  bit     checker_on = 1'b0;
  int     out_count = 0;
  int     values_checked = 0;
  int     blocks_ended = 0;
  longint block_end_cycle [int];

  // CTRL landing cycles, reported only by the landing probe of a sweep build
  int     probes_bound = 0;
  int     probe_landings = 0;
  longint probe_land_cycle = 0;

  // Cycles in which a CTRL.CLEAR starts, reported only by the clear probe of a sweep build
  int     clear_probes_bound = 0;
  int     probe_clear_starts = 0;
  int     probe_clear_misses = 0;
  longint probe_clear_start = -1;

  // APB master
  logic [31:0] apb_last_rdata = '0;
  bit     apb_last_slverr = 1'b0;
  bit     apb_last_ended = 1'b0;
  bit     apb_expect_ok = 1'b1;

  // Run totals
  int     rounds = 0;
  int     trials = 0;
  int     total_checked = 0;

  // Generate the clocks at odd phases
  // A constant delay simulates faster than a variable one, so the nominal
  // core clock takes it.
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

  // Count cycles on the rising edges, and time them in whole picoseconds
  // The nominal half period rounds to 3.906 ns at the bench's precision, so
  // the bench predicts landings from the period it sees, not from period_ns.
  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) begin
    longint now;
    cycle <= cycle + 1;
    now = time_ps();
    rise_period_ps = now - last_rise_ps;
    last_rise_ps = now;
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
    $display("bench: %s on %s done, %0d rounds, %0d trials, %0d outputs checked against the model, %0d errors",
             test_name, case_name, rounds, trials, total_checked + values_checked, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that floods or stalls
  initial begin : watchdog
    forever begin
      #(100000.0);
      if (errors >= max_errors && !finished) begin
        $display("ERROR: stopping after %0d errors", errors);
        finish_bench();
      end
      if (cycle - progress_cycle > STALL_CYCLES && !finished) begin
        fail($sformatf("watchdog: no progress for %0d cycles", cycle - progress_cycle));
        finish_bench();
      end
    end
  end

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
      if (line.len() == 0 || line.getc(0) == "/" || line.getc(0) == "\n") begin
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

  // Load a case and derive each block's ADAPT_EN and clears
  function automatic void load_case(input string name);
    string folder;
    logic [31:0] ctrl;
    int blocks;
    folder = {case_dir, "/", name, "/"};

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
    if (read_hex({folder, "coefficients.hex"}) <= 0) begin
      fail({"cannot read ", folder, "coefficients.hex"});
    end
    foreach (file_words[i]) begin
      coefficients.push_back(file_words[i]);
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

    // Follow CTRL through the registers and the events after each block
    ctrl = '0;
    foreach (registers[i]) begin
      if (registers[i][43:32] == ADDR_CTRL) begin
        ctrl = registers[i][31:0];
      end
    end
    blocks = stimulus.size() / BLOCK;
    for (int b = 0; b < blocks; b++) begin
      adapt_block[b] = ctrl[0];
      clear_block[b + 1] = 1'b0;
      foreach (events[i]) begin
        if (int'(events[i][63:48]) == b && events[i][43:32] == ADDR_CTRL) begin
          ctrl = events[i][31:0];
          if (ctrl[4]) begin
            clear_block[b + 1] = 1'b1;
            clear_blocks.push_back(b + 1);
          end
        end
      end
    end
    note($sformatf("case %s: %0d samples, %0d blocks, %0d register writes, %0d events, %0d clears",
                   name, stimulus.size(), coefficients.size(), registers.size(), events.size(), clear_blocks.size()));
  endfunction

  // Gap in cycles after the strobe of sample n, or -1 where the bench places the next strobe
  function automatic int gap_for(input int index);
    int block;
    int position;
    block = index / BLOCK;
    position = index % BLOCK;
    if (position == BLOCK - 1 || (index > 0 && position == 0)) begin
      return NOMINAL_GAP;
    end
    if (test_name == "clear_block_end" && clear_block[block] && block <= last_clear_block && position == BLOCK - 2) begin
      return -1;
    end
    if (test_name == "clear_behind_phase_b" && clear_block[block] && block <= last_clear_block) begin
      return position == BLOCK - 2 ? -1 : FAST_GAP;
    end
    if (block > 0 && adapt_block[block - 1] && settled < block - 1) begin
      return ADAPT_GAP;
    end
    return FAST_GAP;
  endfunction

  // Drive the west port
  always @(negedge clk) begin
    int slot;
    int gap;
    logic [79:0] sample;
    if (in_strobe) begin
      in_strobe = 1'b0;
      in_ref = 16'($urandom);
      in_mic = {$urandom, $urandom};
    end else if (stream_on && cycle >= next_strobe) begin
      if (issued >= stream_end) begin
        stream_on = 1'b0;
      end else begin
        sample = stimulus[issued];
        in_ref = sample[15:0];
        in_mic = sample[79:16];
        in_strobe = 1'b1;
        slot = int'(cycle % 16);
        if (ring_valid[slot]) begin
          fail("strobes closer than 16 cycles");
        end
        ring_valid[slot] = 1'b1;
        ring_cycle[slot] = cycle;
        ring_index[slot] = issued;
        strobe_cycle[issued] = cycle;
        gap = gap_for(issued);
        next_strobe = gap < 0 ? 64'h7FFF_FFFF_FFFF_FFFF : cycle + gap;
        issued++;
      end
    end
  end

  // Compare one out_strobe with the model
  function automatic void compare_output(input int index, input longint strobe_at);
    logic [127:0] want;
    string text;
    want = expected[index];
    if ({out_estimate, out_cancel} === want) begin
      values_checked++;
      return;
    end
    text = $sformatf("sample %0d (out_strobe %0d of the in_strobe at cycle %0d):", index - LATENCY, index, strobe_at);
    for (int c = 0; c < 4; c++) begin
      if (want[64 + 16 * c +: 16] !== out_estimate[16 * c +: 16] || want[16 * c +: 16] !== out_cancel[16 * c +: 16]) begin
        text = {text, $sformatf(" channel %0d estimate expected %0d seen %0d, cancel expected %0d seen %0d;", c,
                                $signed(want[64 + 16 * c +: 16]), $signed(out_estimate[16 * c +: 16]),
                                $signed(want[16 * c +: 16]), $signed(out_cancel[16 * c +: 16]))};
      end
    end
    fail({"mismatch at ", text});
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
        progress_cycle = cycle;
        if (!expected_here) begin
          fail($sformatf("out_strobe at cycle %0d without an in_strobe 8 cycles earlier", cycle));
        end else begin
          if (ring_index[slot] != out_count) begin
            fail($sformatf("out_strobe %0d carries the in_strobe of sample %0d", out_count, ring_index[slot]));
          end
          compare_output(out_count, ring_cycle[slot]);
          if (out_count % BLOCK == BLOCK - 1) begin
            block_end_cycle[out_count / BLOCK] = ring_cycle[slot];
            blocks_ended = out_count / BLOCK + 1;
          end
          out_count++;
        end
      end else if (expected_here) begin
        fail($sformatf("in_strobe at cycle %0d (sample %0d) gave no out_strobe", ring_cycle[slot], ring_index[slot]));
      end
      if (expected_here) begin
        ring_valid[slot] = 1'b0;
      end
    end
  end

  // Wait for clock edges
  task automatic wait_cycles(input longint count);
    longint target;
    target = cycle + count;
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // Cycle of the landing of a write whose setup phase is driven at a falling pclk edge
  // The write lands in the cycle that begins with the second rising clk edge
  // after the rising pclk edge that ends the setup phase, 10 ns after the
  // fall. A clk edge at the same instant as that pclk edge does not count,
  // because it samples the request before it changes.
  function automatic longint landing_cycle(input longint fall_ps);
    longint edges;
    edges = (fall_ps + 10000 - last_rise_ps) / rise_period_ps;
    return cycle + edges + 2;
  endfunction

  // APB transfer; immediate drives the setup phase at once
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate);
    int waits;
    apb_last_ended = 1'b0;
    apb_last_slverr = 1'b0;
    apb_last_rdata = '0;
    if (!immediate) begin
      @(negedge pclk);
    end

    // Setup phase
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : $urandom;
    @(negedge pclk);

    // Access phase
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (apb_ready === 1'b1) begin
        apb_last_ended = 1'b1;
        apb_last_rdata = apb_rdata;
        apb_last_slverr = apb_slverr === 1'b1;
        @(negedge pclk);
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h did not end within %0d cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
        break;
      end
      @(negedge pclk);
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    if (apb_last_ended && apb_last_slverr && apb_expect_ok) begin
      fail($sformatf("APB %s of %03h ended with apb_slverr", write ? "write" : "read", address));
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

  // Wait until STATUS.READY, accepting errors while the core leaves reset
  task automatic wait_ready(input string what);
    logic [31:0] status;
    int polls;
    apb_expect_ok = 1'b0;
    status = '0;
    for (polls = 0; polls < 2000; polls++) begin
      apb_read_word(ADDR_STATUS, status);
      if (apb_last_ended && !apb_last_slverr && status[READY] && !status[BUSY]) begin
        break;
      end
      wait_cycles(16);
    end
    apb_expect_ok = 1'b1;
    if (polls >= 2000) begin
      fail($sformatf("%s: STATUS.READY not set, STATUS %08h", what, status));
    end
    progress_cycle = cycle;
    checker_on = 1'b1;
  endtask

  // Wait for the end of phase B of a block and check what it left
  task automatic finish_block(input int block);
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    int lower;
    status = '0;
    for (polls = 0; polls < 20000; polls++) begin
      apb_read_word(ADDR_STATUS, status);
      if (polls == 0 && !status[BUSY]) begin
        fail($sformatf("block %0d: STATUS.BUSY not set after its last in_strobe", block));
      end
      if (!status[BUSY]) begin
        break;
      end
      wait_cycles(16);
    end
    // Clear the flags after a report, so that every block is judged alone
    if (status[OVERRUN] || status[LATE]) begin
      fail($sformatf("block %0d: STATUS %08h shows OVERRUN or LATE", block, status));
      apb_write_word(ADDR_STATUS, (32'h1 << OVERRUN) | (32'h1 << LATE));
    end

    // Coefficients after phase B
    for (int c = 0; c < 4; c++) begin
      apb_check(ADDR_COEF + 12'(8 * c), {{16{coefficients[block][32 * c + 15]}}, coefficients[block][32 * c +: 16]},
                $sformatf("block %0d a2 of channel %0d", block, c));
      apb_check(ADDR_COEF + 12'(8 * c + 4), {{16{coefficients[block][32 * c + 31]}}, coefficients[block][32 * c + 16 +: 16]},
                $sformatf("block %0d a3 of channel %0d", block, c));
    end

    // Counts
    apb_check(ADDR_BLOCK_COUNT, block + 1, $sformatf("block %0d BLOCK_COUNT", block));
    lower = out_count;
    apb_read_word(ADDR_SAMPLE_COUNT, value);
    if (value < lower || value > issued) begin
      fail($sformatf("block %0d: SAMPLE_COUNT %0d, expected %0d to %0d", block, value, lower, issued));
    end
    note($sformatf("block %0d done %0d cycles after its last in_strobe, %0d outputs checked, %0d errors",
                   block, cycle - block_end_cycle[block], values_checked, errors));
  endtask

  // Write CTRL.CLEAR to land a number of cycles before the last strobe of a block
  // The strobe before the last is followed by about 8,000 cycles, and the
  // last is placed so that it comes exactly offset cycles after the landing.
  task automatic land_clear(input int block, input logic [31:0] data, input int offset);
    logic [31:0] status;
    longint target;
    longint landing;
    longint fall_ps;
    int landings_before;

    // The core must be idle before the write
    apb_read_word(ADDR_STATUS, status);
    if (status[BUSY]) begin
      fail($sformatf("block %0d: core busy, STATUS %08h, before the clear", block, status));
    end

    // Wait for the strobe before the last, then for the pclk edge that gives the landing
    wait (issued > BLOCK * block + BLOCK - 2);
    target = strobe_cycle[BLOCK * block + BLOCK - 2] + NOMINAL_GAP - offset;
    wait_cycles(target - 8 - cycle);
    @(negedge pclk);
    fall_ps = time_ps();
    #0.5;
    landing = landing_cycle(fall_ps);
    next_strobe = landing + offset;
    landings_before = probe_landings;
    apb_transfer(1'b1, ADDR_CTRL, data, 1'b1);
    trials++;

    // Check the landing where the probe is bound
    if (probes_bound > 0) begin
      wait_cycles(2);
      if (probe_landings != landings_before + 1) begin
        fail($sformatf("block %0d: %0d CTRL writes landed for one transfer", block, probe_landings - landings_before));
      end else if (probe_land_cycle != landing) begin
        fail($sformatf("block %0d: CTRL landed in cycle %0d, predicted %0d", block, probe_land_cycle, landing));
      end
    end

    // The clear runs for 512 cycles from the landing
    apb_read_word(ADDR_CTRL, status);
    if (status[0] !== data[0] || status[4] !== 1'b1) begin
      fail($sformatf("block %0d: CTRL reads %08h after the clear was written", block, status));
    end
    note($sformatf("trial %0d: CTRL = %08h lands in cycle %0d, %0d cycles before the last in_strobe of block %0d",
                   trials, data, landing, offset, block));
  endtask

  // Apply the events due after a block; a CTRL.CLEAR of the sweep lands just before the next block ends
  task automatic apply_events(input int block, inout int offset_index);
    foreach (events[i]) begin
      if (int'(events[i][63:48]) != block) begin
        continue;
      end
      if (test_name == "clear_block_end" && events[i][43:32] == ADDR_CTRL && events[i][4]) begin
        land_clear(block + 1, events[i][31:0], first_offset + offset_index);
        offset_index++;
      end else begin
        apply_write(events[i][43:32], events[i][31:0], block);
      end
    end
  endtask

  // Write CTRL.CLEAR during phase B of a block and end the next block behind the clear
  // From its second strobe to the one before its last, the strobes of the
  // next block come 150 cycles apart, well before phase B ends. The clear is held until then,
  // and no port shows that cycle, so the clear probe reports the cycle in
  // which the clear starts, and the last strobe comes offset cycles after it.
  task automatic clear_in_phase_b(input int block, inout int offset_index);
    logic [31:0] status;
    logic [31:0] data;
    longint fall_ps;
    longint landing;
    longint start;
    int offset;
    int last_index;
    int landings_before;
    int starts_before;

    // Take the clear from the events of the block
    data = '0;
    foreach (events[i]) begin
      if (int'(events[i][63:48]) != block) begin
        continue;
      end
      if (events[i][43:32] != ADDR_CTRL || events[i][4] !== 1'b1 || events[i][0] !== 1'b1 || data != 0) begin
        fail($sformatf("block %0d: the events must be one CTRL write with ADAPT_EN and CLEAR", block));
      end
      data = events[i][31:0];
    end
    offset = first_offset + offset_index;
    offset_index++;

    // Phase A or B must still run
    apb_read_word(ADDR_STATUS, status);
    if (!status[BUSY]) begin
      fail($sformatf("block %0d: STATUS.BUSY not set after its last in_strobe", block));
    end

    // Land the write inside phase B and check the landing where the probe is bound
    wait_cycles(block_end_cycle[block] + PHASE_B_WRITE + WRITE_STEP * offset - 8 - cycle);
    @(negedge pclk);
    fall_ps = time_ps();
    #0.5;
    landing = landing_cycle(fall_ps);
    landings_before = probe_landings;
    starts_before = probe_clear_starts;
    apb_transfer(1'b1, ADDR_CTRL, data, 1'b1);
    trials++;
    if (probes_bound > 0) begin
      wait_cycles(2);
      if (probe_landings != landings_before + 1) begin
        fail($sformatf("block %0d: %0d CTRL writes landed for one transfer", block, probe_landings - landings_before));
      end else if (probe_land_cycle != landing) begin
        fail($sformatf("block %0d: CTRL landed in cycle %0d, predicted %0d", block, probe_land_cycle, landing));
      end
    end

    // The clear must wait for phase B
    apb_read_word(ADDR_CTRL, status);
    if (status[0] !== 1'b1 || status[4] !== 1'b1) begin
      fail($sformatf("block %0d: CTRL reads %08h after the clear was written", block, status));
    end
    apb_read_word(ADDR_STATUS, status);
    if (!status[BUSY]) begin
      fail($sformatf("block %0d: STATUS %08h is not busy after the clear was written", block, status));
    end
    if (probe_clear_starts != starts_before) begin
      fail($sformatf("block %0d: the clear started in cycle %0d, %0d cycles after the landing, before phase B ended",
                     block, probe_clear_start, probe_clear_start - landing));
    end

    // Place the last strobe of the next block offset cycles after the clear starts
    wait (probe_clear_starts > starts_before || finished);
    start = probe_clear_start;
    last_index = BLOCK * (block + 1) + BLOCK - 1;
    if (issued != last_index) begin
      fail($sformatf("block %0d: %0d strobes issued when the clear started, expected %0d", block + 1, issued, last_index));
    end
    next_strobe = start + offset;
    note($sformatf("trial %0d: CTRL = %08h lands in cycle %0d, %0d cycles after the last in_strobe of block %0d, the clear starts %0d cycles after it, the last in_strobe of block %0d follows %0d cycles later",
                   trials, data, landing, landing - block_end_cycle[block], block, start - block_end_cycle[block], block + 1, offset));
    wait (issued > last_index || finished);
    if (strobe_cycle[last_index] != start + offset) begin
      fail($sformatf("block %0d: last in_strobe in cycle %0d, expected %0d", block + 1, strobe_cycle[last_index], start + offset));
    end
    if (probe_clear_misses != 0) begin
      fail($sformatf("clear probe: %0d clears started in a cycle that it did not report", probe_clear_misses));
    end
  endtask

  task automatic apply_write(input logic [11:0] address, input logic [31:0] data, input int block);
    apb_write_word(address, data);
    note($sformatf("event after block %0d: %03h = %08h", block, address, data));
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
  endtask

  // Restart the core between rounds
  task automatic restart_core();
    checker_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
    for (int i = 0; i < 16; i++) begin
      ring_valid[i] = 1'b0;
    end
    total_checked += values_checked;
    values_checked = 0;
    out_count = 0;
    blocks_ended = 0;
    issued = 0;
    settled = -1;
    block_end_cycle.delete();
    strobe_cycle.delete();
  endtask

  // One pass of the case from the start-up clear, with a number of clears
  task automatic run_round(input int clears, input int samples, input int blocks, inout int offset_index);
    int last_block;
    logic [31:0] status;

    // Stop after the block that follows the last clear of the round, or after the samples given
    stream_end = stimulus.size();
    if (clears < clear_blocks.size()) begin
      stream_end = BLOCK * clear_blocks[clears] + LATENCY;
    end
    last_block = (stream_end - LATENCY) / BLOCK - 1;
    if (samples > 0) begin
      stream_end = samples;
      last_block = blocks - 1;
    end
    last_clear_block = clears > 0 ? clear_blocks[clears - 1] : -1;
    rounds++;
    note($sformatf("round %0d: %0d samples, blocks 0 to %0d, %0d clears", rounds, stream_end, last_block, clears));

    wait_ready("start-up clear");
    foreach (registers[i]) begin
      apb_write_word(registers[i][43:32], registers[i][31:0]);
    end
    next_strobe = cycle + 2;
    stream_on = 1'b1;

    // Follow every block whose outputs the round carries
    for (int b = 0; b <= last_block; b++) begin
      wait (blocks_ended > b || finished);
      if (test_name == "clear_behind_phase_b" && b < last_block && clear_block[b + 1]) begin
        clear_in_phase_b(b, offset_index);
      end else begin
        finish_block(b);
        if (b < last_block) begin
          apply_events(b, offset_index);
        end
      end
      settled = b;
    end
    wait (!stream_on || finished);
    wait_cycles(OUT_DELAY + 4);
    if (out_count != stream_end || values_checked != stream_end) begin
      fail($sformatf("round %0d: %0d outputs seen and %0d checked, expected %0d", rounds, out_count, values_checked, stream_end));
    end
    apb_read_word(ADDR_STATUS, status);
    if (status[OVERRUN] || status[LATE]) begin
      fail($sformatf("round %0d: STATUS %08h shows OVERRUN or LATE at the end", rounds, status));
    end
  endtask

  // Test: every block of a case against the model
  task automatic test_case();
    int offset_index;
    offset_index = 0;
    power_up();
    run_round(clear_blocks.size(), 0, 0, offset_index);
  endtask

  // Test: CTRL.CLEAR landing 0 to 511 cycles before a block's last strobe
  // Each round runs the case from reset with up to one offset for each of
  // its clears, until every offset from first_offset to last_offset is used.
  task automatic test_clear_block_end();
    int offset_index;
    int count;
    if (first_offset < 0 || last_offset >= LANDING_RANGE || last_offset < first_offset || clear_blocks.size() == 0) begin
      fail($sformatf("offsets %0d to %0d, or a case without clears", first_offset, last_offset));
      return;
    end
    if (probes_bound == 0) begin
      note("landing probe not bound, landing cycles are predicted only");
    end else begin
      note("landing probe bound, every landing cycle is checked against the prediction");
    end
    offset_index = 0;
    count = last_offset - first_offset + 1;
    power_up();
    while (offset_index < count && !finished) begin
      if (rounds > 0) begin
        restart_core();
      end
      run_round(count - offset_index < clear_blocks.size() ? count - offset_index : clear_blocks.size(), 0, 0, offset_index);
    end
    if (trials != count) begin
      fail($sformatf("%0d trials, expected %0d", trials, count));
    end
  endtask

  // Test: CTRL.CLEAR held behind phase B, starting 0 to 511 cycles before the next block's last strobe
  // Rounds run as in +test=clear_block_end, and need the clear probe.
  task automatic test_clear_behind_phase_b();
    int offset_index;
    int count;
    if (first_offset < 0 || last_offset >= LANDING_RANGE || last_offset < first_offset || clear_blocks.size() == 0) begin
      fail($sformatf("offsets %0d to %0d, or a case without clears", first_offset, last_offset));
      return;
    end
    if (clear_probes_bound == 0) begin
      fail("clear probe not bound, so the bench cannot place a strobe from the start of the clear");
      return;
    end
    if (probes_bound == 0) begin
      note("landing probe not bound, landing cycles are predicted only");
    end else begin
      note("landing probe bound, every landing cycle is checked against the prediction");
    end
    offset_index = 0;
    count = last_offset - first_offset + 1;
    power_up();
    while (offset_index < count && !finished) begin
      if (rounds > 0) begin
        restart_core();
      end
      run_round(count - offset_index < clear_blocks.size() ? count - offset_index : clear_blocks.size(), 0, 0, offset_index);
    end
    if (trials != count) begin
      fail($sformatf("%0d trials, expected %0d", trials, count));
    end
  endtask

  // Test: rst_n asserted while a CTRL.CLEAR runs
  // The clear stops part-way, and rst_n must start a full start-up clear
  // from address 0. Only the start-up clear zeroes the sample SRAMs, and only
  // at clear addresses 0 to 255, so a reset 256 to 510 cycles after the
  // landing leaves every old sample in place if the start-up clear resumes
  // where CTRL.CLEAR stopped. Block 0 then adapts on an old reference window,
  // and the outputs of block 1 differ from a fresh start.
  task automatic test_reset_in_clear();
    int offset_index;
    logic [31:0] status;
    longint landing;
    longint fall_ps;
    if (reset_offset < 64 || reset_offset >= LANDING_RANGE - 1 || clear_blocks.size() != 0) begin
      fail($sformatf("reset offset %0d outside 64 to %0d, or a case with clears", reset_offset, LANDING_RANGE - 2));
      return;
    end
    offset_index = 0;
    power_up();
    run_round(0, RESET_FILL_SAMPLES, 1, offset_index);

    // The core must be idle before the write
    apb_read_word(ADDR_STATUS, status);
    if (status[BUSY]) begin
      fail($sformatf("core busy, STATUS %08h, before the clear", status));
    end

    // Write CTRL.CLEAR and predict its landing
    @(negedge pclk);
    fall_ps = time_ps();
    #0.5;
    landing = landing_cycle(fall_ps);
    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0011, 1'b1);
    apb_read_word(ADDR_CTRL, status);
    if (status[4] !== 1'b1) begin
      fail($sformatf("CTRL reads %08h after the clear was written", status));
    end
    trials++;

    // Assert rst_n at its minimum length part-way through the clear
    if (cycle >= landing + reset_offset - 1) begin
      fail($sformatf("cycle %0d is already past the reset point, %0d cycles after the landing", cycle, reset_offset));
    end
    wait_cycles(landing + reset_offset - 1 - cycle);
    note($sformatf("CTRL.CLEAR landed in cycle %0d, rst_n asserted %0d cycles later", landing, cycle + 1 - landing));
    restart_core();

    // Run the case again as from power-up
    run_round(0, RESET_CHECK_SAMPLES, 1, offset_index);
  endtask

  // Runs
  initial begin : main
    for (int i = 0; i < 16; i++) begin
      ring_valid[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("reset_offset=%d", reset_offset));
    if (case_name == "") begin
      case_name = test_name == "reset_in_clear" ? "workload" : test_name;
    end
`ifdef CASE_BENCH_LANES
    $display("bench: test %s, case %s, clk %0.4f ns, LANES = %0d by override", test_name, case_name, clk_period,
             `CASE_BENCH_LANES);
`else
    $display("bench: test %s, case %s, clk %0.4f ns, the design's own LANES", test_name, case_name, clk_period);
`endif
    load_case(case_name);
    case (test_name)
      "case": test_case();
      "clear_block_end": test_clear_block_end();
      "clear_behind_phase_b": test_clear_behind_phase_b();
      "reset_in_clear": test_reset_in_clear();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
