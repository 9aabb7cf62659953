// Rawson-AEC scan shift bench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 64;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        trst_n;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        tdo;
  logic        tdo_en;
  logic [63:0] out_cancel;
  logic [63:0] out_estimate;
  logic        out_strobe;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  int length [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int longest = 0;
  int errors = 0;

  // Run both scan clocks at the shift period of 50 ns
  always #25 clk = ~clk;
  always #25 pclk = ~pclk;

  rawson_aec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_ref       (16'd0),
    .in_mic       (64'd0),
    .in_strobe    (1'b0),
    .out_cancel   (out_cancel),
    .out_estimate (out_estimate),
    .out_strobe   (out_strobe),
    .apb_addr     (12'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr)
  );

  // Give each chain its own bit sequence, so that a chain one flop longer or
  // shorter, or two chains crossed, cannot match
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  initial begin
    string key;
    int    value;

    // Read the chain lengths of the layout
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("ERROR: no length given for chain %0d", chain);
        $fatal(1, "scan shift bench has no chain lengths");
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      matched[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan shift bench: %0d chains, longest %0d flip-flops", CHAINS, longest);

    // Reset the flip-flops through the test-mode bypass, then shift
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Drive bit m of each chain before rising edge m, and compare the chain
    // output with the bit given a chain length earlier
    for (int m = 0; m < longest + CHECKED_BITS; m++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (m >= length[chain] && m < length[chain] + CHECKED_BITS) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] === pattern(chain, m - length[chain])) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, m);
      end
      if (m % 256 == 255) begin
        $display("%0d shifts", m + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == CHECKED_BITS) begin
        $display("chain %2d: %0d of %0d bits arrived after %0d shifts", chain, matched[chain], CHECKED_BITS,
                 length[chain]);
      end else begin
        $display("ERROR chain %2d: after %0d shifts %0d bits matched, %0d differed, %0d unknown", chain,
                 length[chain], matched[chain], mismatched[chain], unknown[chain]);
        errors++;
      end
    end

    if (errors != 0) begin
      $display("FAIL scan_shift: %0d of %0d chains", errors, CHAINS);
      $fatal(1, "scan shift bench failed");
    end
    $display("PASS scan_shift: %0d chains shift their length", CHAINS);
    $finish;
  end

endmodule
