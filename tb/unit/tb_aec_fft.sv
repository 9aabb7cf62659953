// Rawson-AEC transform engine unit bench

`timescale 1ns/1ps

module tb_aec_fft;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             cmd_start = 1'b0;
  logic             cmd_bank = 1'b0;
  logic             cmd_inverse = 1'b0;
  logic             cmd_scaled = 1'b0;
  logic             busy;
  logic             done;
  logic [1:0]       ld_en = '0;
  logic             ld_bank = 1'b0;
  logic [6:0]       ld_index = '0;
  logic [19:0]      ld_re0 = '0;
  logic [19:0]      ld_re1 = '0;
  logic [1:0]       sw_en = '0;
  logic [1:0][5:0]  sw_bin = '0;
  logic [1:0]       sw_add = '0;
  logic [1:0]       sw_a_en = '0;
  logic [1:0][19:0] sw_a_re = '0;
  logic [1:0][19:0] sw_a_im = '0;
  logic [1:0]       sw_b_en = '0;
  logic [1:0][19:0] sw_b_re = '0;
  logic [1:0][19:0] sw_b_im = '0;
  logic             rd_en = 1'b0;
  logic             rd_bank = 1'b0;
  logic             rd_spectrum = 1'b0;
  logic [6:0]       rd_index = '0;
  logic             rd_valid;
  logic [19:0]      rd_re0;
  logic [19:0]      rd_im0;
  logic [19:0]      rd_re1;
  logic [19:0]      rd_im1;

  always #3.90625 clk = ~clk;

  aec_fft u_fft (.*);

  // Expected reads, in issue order
  int expected_re0 [$];
  int expected_im0 [$];
  int expected_re1 [$];
  int expected_im1 [$];
  int expected_both [$];
  int passed = 0;
  int failed = 0;

  // Transform cycle counts by kind: bank, inverse, scaled
  int cycle_count = 0;
  int start_cycle = 0;
  int transforms = 0;
  int done_seen = 0;
  int kind_cycles [8];
  int kind_runs [8];
  int kind = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // Compare the read port and count transform cycles
  always @(negedge clk) begin
    if (rst_n && rd_valid) begin
      if (expected_re0.size() == 0) begin
        $display("aec_fft: read data without a read");
        failed = failed + 1;
      end else begin
        int re0;
        int im0;
        int re1;
        int im1;
        int both;
        re0 = expected_re0.pop_front();
        im0 = expected_im0.pop_front();
        re1 = expected_re1.pop_front();
        im1 = expected_im1.pop_front();
        both = expected_both.pop_front();
        if (rd_re0 == 20'(re0) && rd_im0 == 20'(im0) && (both == 0 || (rd_re1 == 20'(re1) && rd_im1 == 20'(im1)))) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed <= 10) begin
            $display("aec_fft: read %0d at cycle %0d gave (%0d %0d %0d %0d), expected (%0d %0d %0d %0d)",
                     passed + failed, cycle_count, $signed(rd_re0), $signed(rd_im0), $signed(rd_re1),
                     $signed(rd_im1), re0, im0, re1, im1);
          end
        end
      end
    end
    if (rst_n && done) begin
      kind_cycles[kind] = kind_cycles[kind] + cycle_count - start_cycle;
      kind_runs[kind] = kind_runs[kind] + 1;
      done_seen = done_seen + 1;
    end
  end

  // Drive one cycle of the vector file
  task automatic drive(input int values [36]);
    cmd_start = values[0][0];
    cmd_bank = values[1][0];
    cmd_inverse = values[2][0];
    cmd_scaled = values[3][0];
    ld_en = values[4][1:0];
    ld_bank = values[5][0];
    ld_index = values[6][6:0];
    ld_re0 = values[7][19:0];
    ld_re1 = values[8][19:0];
    for (int b = 0; b < 2; b++) begin
      sw_en[b] = values[9 + 9 * b][0];
      sw_bin[b] = values[10 + 9 * b][5:0];
      sw_add[b] = values[11 + 9 * b][0];
      sw_a_en[b] = values[12 + 9 * b][0];
      sw_a_re[b] = values[13 + 9 * b][19:0];
      sw_a_im[b] = values[14 + 9 * b][19:0];
      sw_b_en[b] = values[15 + 9 * b][0];
      sw_b_re[b] = values[16 + 9 * b][19:0];
      sw_b_im[b] = values[17 + 9 * b][19:0];
    end
    rd_en = values[27][0];
    rd_bank = values[28][0];
    rd_spectrum = values[29][0];
    rd_index = values[30][6:0];
    if (values[27] != 0) begin
      expected_re0.push_back(values[31]);
      expected_im0.push_back(values[32]);
      expected_re1.push_back(values[33]);
      expected_im1.push_back(values[34]);
      expected_both.push_back(values[35]);
    end
    if (values[0] != 0) begin
      start_cycle = cycle_count;
      kind = 4 * values[1] + 2 * values[2] + values[3];
      transforms = transforms + 1;
    end
  endtask

  task automatic idle();
    int values [36];
    for (int i = 0; i < 36; i++) begin
      values[i] = 0;
    end
    drive(values);
  endtask

  initial begin
    string path;
    string code;
    int file;
    int count;
    int values [36];
    int lines;
    int waited;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "aec_fft: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "aec_fft: cannot open %s", path);
    end

    // Reset
    lines = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Run the vectors
    $display("aec_fft: running %s", path);
    while ($fscanf(file, "%s", code) == 1) begin
      if (code == "C") begin
        for (int i = 0; i < 36; i++) begin
          count = $fscanf(file, "%d", values[i]);
          if (count != 1) begin
            $fatal(1, "aec_fft: short line %0d", lines + 1);
          end
        end
        drive(values);
        @(negedge clk);
      end else if (code == "J") begin
        idle();
        waited = 0;
        while (done_seen < transforms) begin
          @(negedge clk);
          waited = waited + 1;
          if (waited > 2000) begin
            $fatal(1, "aec_fft: transform %0d did not end", transforms);
          end
        end
        if (transforms % 8 == 0) begin
          $display("aec_fft: %0d transforms, %0d reads compared", transforms, passed + failed);
        end
      end else begin
        $fatal(1, "aec_fft: unknown line kind %s", code);
      end
      lines = lines + 1;
    end
    idle();
    repeat (4) @(negedge clk);
    $fclose(file);

    // Report
    for (int k = 0; k < 8; k++) begin
      if (kind_runs[k] != 0) begin
        $display("aec_fft: bank %0d %0s %0s: %0d transforms, %0d cycles from start to done",
                 k / 4, k % 4 >= 2 ? "inverse" : "forward", k % 2 == 1 ? "scaled" : "unscaled",
                 kind_runs[k], kind_cycles[k] / kind_runs[k]);
      end
    end
    if (expected_re0.size() != 0) begin
      $display("aec_fft: %0d reads gave no data", expected_re0.size());
      failed = failed + expected_re0.size();
    end
    if (transforms == 0 || passed == 0) begin
      $display("aec_fft: nothing was compared");
      failed = failed + 1;
    end
    $display("%s aec_fft: %0d transforms, %0d reads", failed == 0 ? "PASS" : "FAIL", transforms, passed + failed);
    $display("aec_fft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "aec_fft: failed");
    end
    $finish;
  end

endmodule
