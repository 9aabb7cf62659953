// Rawson-AEC basis generator unit bench

`timescale 1ns/1ps

module tb_aec_basis;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_x0 = '0;
  logic [15:0] in_x1 = '0;
  logic        out_valid;
  logic [31:0] out_x1;
  logic [31:0] out_x2;
  logic [31:0] out_x3;

  always #3.90625 clk = ~clk;

  aec_basis u_basis (.*);

  // Expected outputs, with the cycle they are due
  int expected_cycle [$];
  int expected [$];
  int cycle_count = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // Compare the outputs
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected_cycle.size() != 0 && expected_cycle[0] == cycle_count) begin
        int terms [6];
        logic ok;
        void'(expected_cycle.pop_front());
        for (int i = 0; i < 6; i++) begin
          terms[i] = expected.pop_front();
        end
        ok = out_valid && out_x1[15:0] == 16'(terms[0]) && out_x2[15:0] == 16'(terms[1])
             && out_x3[15:0] == 16'(terms[2]) && out_x1[31:16] == 16'(terms[3])
             && out_x2[31:16] == 16'(terms[4]) && out_x3[31:16] == 16'(terms[5]);
        if (ok) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
          if (failed <= 10) begin
            $display("aec_basis: cycle %0d gave valid %0d (%0d %0d %0d) (%0d %0d %0d), expected (%0d %0d %0d) (%0d %0d %0d)",
                     cycle_count, out_valid, $signed(out_x1[15:0]), $signed(out_x2[15:0]), $signed(out_x3[15:0]),
                     $signed(out_x1[31:16]), $signed(out_x2[31:16]), $signed(out_x3[31:16]),
                     terms[0], terms[1], terms[2], terms[3], terms[4], terms[5]);
          end
        end
      end else if (out_valid) begin
        failed = failed + 1;
        $display("aec_basis: out_valid without a sample at cycle %0d", cycle_count);
      end
    end
  end

  initial begin
    string path;
    string code;
    int file;
    int values [9];
    int count;
    int lines;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "aec_basis: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "aec_basis: cannot open %s", path);
    end

    // Reset
    lines = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Run the vectors
    $display("aec_basis: running %s", path);
    while ($fscanf(file, "%s", code) == 1) begin
      for (int i = 0; i < 9; i++) begin
        count = $fscanf(file, "%d", values[i]);
        if (count != 1 || code != "V") begin
          $fatal(1, "aec_basis: bad line %0d", lines + 1);
        end
      end
      in_valid = values[0][0];
      in_x0 = values[1][15:0];
      in_x1 = values[2][15:0];
      if (values[0] != 0) begin
        expected_cycle.push_back(cycle_count + LATENCY);
        for (int i = 3; i < 9; i++) begin
          expected.push_back(values[i]);
        end
      end
      @(negedge clk);
      lines = lines + 1;
      if (lines % 5000 == 0) begin
        $display("aec_basis: %0d cycles, %0d samples compared", lines, passed + failed);
      end
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    $fclose(file);

    // Report
    if (expected_cycle.size() != 0) begin
      $display("aec_basis: %0d samples gave no output", expected_cycle.size());
      failed = failed + expected_cycle.size();
    end
    if (passed == 0) begin
      $display("aec_basis: nothing was compared");
      failed = failed + 1;
    end
    $display("%0s aec_basis: %0d sample pairs, latency %0d cycles", failed == 0 ? "PASS" : "FAIL", passed + failed, LATENCY);
    $display("aec_basis: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "aec_basis: failed");
    end
    $finish;
  end

endmodule
