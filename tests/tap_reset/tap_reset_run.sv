// Rawson-AEC TAP reset in the filter pass

module rawson_aec_tb_tap_reset;

  timeunit 1ns;
  timeprecision 1ps;

  // Pulse timing
  // At LANES = 2 the filter pass runs from 1,523 to 5,634 cycles after a
  // block's last in_strobe, so the pulse starts in its middle. It lasts the
  // minimum trst_n length.
  localparam int  PULSE_BLOCK = 2;
  localparam int  PULSE_CYCLE = 3580;
  localparam real PULSE_NS = 100.0;

  // A BIST run shows RUNNING for 5,130 cycles, so a read every 1,500 cycles
  // plus the read itself cannot miss it.
  localparam int  POLL_GAP = 1500;

  localparam int          SAMPLES = 450;
  localparam int          BLOCK = 64;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [25:0] STATUS_DONE = 26'h1;
  localparam int          OVERRUN = 2;
  localparam int          BIST = 4;

  bit          pulsed = 1'b0;
  bit          checked = 1'b0;
  bit          watching = 1'b0;
  int          polls = 0;
  int          status_reads = 0;
  int          status_flagged = 0;
  int          values_at_restart = 0;
  longint      pulse_cycle = 0;
  logic [25:0] bist_status;
  logic [25:0] bist_status_last = STATUS_DONE;

  function automatic void fail(input string text);
    rawson_aec_tb.fail({"tap reset: ", text});
  endfunction

  function automatic void note(input string text);
    rawson_aec_tb.note({"tap reset: ", text});
  endfunction

  initial begin : run
    #1;
    if (rawson_aec_tb.test_name != "mbist" || rawson_aec_tb.case_name != "workload" || rawson_aec_tb.sample_limit != SAMPLES) begin
      fail($sformatf("needs +test=mbist +case=workload +samples=%0d", SAMPLES));
      disable run;
    end

    // Wait for the BIST run, which restarts the sample count
    wait (rawson_aec_tb.blocks_ended > 0);
    wait (rawson_aec_tb.blocks_ended == 0);
    values_at_restart = rawson_aec_tb.values_checked;
    note("BIST accepted, the start toggle now rests at 1");

    // Wait for the filter pass of block 2
    wait (rawson_aec_tb.blocks_ended > PULSE_BLOCK);
    pulse_cycle = rawson_aec_tb.block_end_cycle[PULSE_BLOCK] + PULSE_CYCLE;
    while (rawson_aec_tb.cycle < pulse_cycle) begin
      @(negedge rawson_aec_tb.clk);
    end

    // Pulse trst_n alone
    if (rawson_aec_tb.rst_n !== 1'b1 || rawson_aec_tb.presetn !== 1'b1 || rawson_aec_tb.stream_on !== 1'b1) begin
      fail("rst_n, presetn or the stream not as expected at the pulse");
    end
    rawson_aec_tb.trst_n = 1'b0;
    #(PULSE_NS);
    rawson_aec_tb.trst_n = 1'b1;
    rawson_aec_tb.tap_in_idle = 1'b0;
    pulsed = 1'b1;
    watching = 1'b1;
    note($sformatf("trst_n low for %0.0f ns from cycle %0d, %0d cycles after the last in_strobe of block %0d",
                   PULSE_NS, pulse_cycle, PULSE_CYCLE, PULSE_BLOCK));

    // Read MBIST_STATUS until the stream ends
    while (rawson_aec_tb.stream_on) begin
      rawson_aec_tb.tap_bist_status(bist_status);
      polls++;
      if (bist_status !== STATUS_DONE && bist_status !== bist_status_last) begin
        fail($sformatf("MBIST_STATUS %07h at cycle %0d, expected %07h%s", bist_status, rawson_aec_tb.cycle,
                       STATUS_DONE, bist_status[1] === 1'b1 ? ", a BIST run after the pulse" : ""));
      end
      bist_status_last = bist_status;
      if (polls % 50 == 0) begin
        note($sformatf("%0d MBIST_STATUS reads since the pulse, all DONE without RUNNING", polls));
      end
      rawson_aec_tb.wait_cycles(POLL_GAP);
    end
    rawson_aec_tb.wait_cycles(16);
    watching = 1'b0;

    // Every sample accepted and compared, no block skipped
    if (rawson_aec_tb.out_count != SAMPLES) begin
      fail($sformatf("%0d samples accepted after the BIST run, expected %0d", rawson_aec_tb.out_count, SAMPLES));
    end
    if (rawson_aec_tb.values_checked - values_at_restart != SAMPLES) begin
      fail($sformatf("%0d outputs compared after the BIST run, expected %0d",
                     rawson_aec_tb.values_checked - values_at_restart, SAMPLES));
    end
    if (rawson_aec_tb.blocks_ended != SAMPLES / BLOCK) begin
      fail($sformatf("%0d blocks ended, expected %0d", rawson_aec_tb.blocks_ended, SAMPLES / BLOCK));
    end
    if (polls < 20 || status_reads == 0) begin
      fail($sformatf("only %0d MBIST_STATUS and %0d STATUS reads after the pulse", polls, status_reads));
    end
    checked = 1'b1;
    note($sformatf("%0d MBIST_STATUS reads and %0d STATUS reads after the pulse, %0d outputs compared",
                   polls, status_reads, rawson_aec_tb.values_checked - values_at_restart));
  end

  // Watch the bench's STATUS reads at the APB port
  always @(posedge rawson_aec_tb.pclk) begin
    string flag;
    if (watching && rawson_aec_tb.apb_sel && rawson_aec_tb.apb_enable && rawson_aec_tb.apb_ready === 1'b1
        && !rawson_aec_tb.apb_write && rawson_aec_tb.apb_addr == ADDR_STATUS && rawson_aec_tb.apb_slverr === 1'b0) begin
      status_reads++;
      if (rawson_aec_tb.apb_rdata[BIST] !== 1'b0 || rawson_aec_tb.apb_rdata[OVERRUN] !== 1'b0) begin
        if (status_flagged == 0) begin
          flag = rawson_aec_tb.apb_rdata[BIST] ? "BIST" : "OVERRUN";
          fail($sformatf("STATUS %08h at cycle %0d with %s set after the pulse", rawson_aec_tb.apb_rdata,
                         rawson_aec_tb.cycle, flag));
        end
        status_flagged++;
      end
    end
  end

  // Give the verdict after the bench's own
  final begin
    if (pulsed && checked && rawson_aec_tb.finished && rawson_aec_tb.errors == 0) begin
      $display("TAP RESET PASS");
    end else begin
      $display("TAP RESET FAIL (pulse %0d, checks %0d, bench finished %0d, %0d errors, %0d STATUS reads with BIST or OVERRUN)",
               pulsed, checked, rawson_aec_tb.finished, rawson_aec_tb.errors, status_flagged);
    end
  end

endmodule

bind rawson_aec_tb rawson_aec_tb_tap_reset u_tap_reset ();
