// Rawson-AEC coefficient update unit bench

`timescale 1ns/1ps

module tb_aec_coef;

  localparam int TRIALS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        acc_clear = 1'b0;
  logic        term_valid = 1'b0;
  logic [19:0] term_re = '0;
  logic [19:0] term_im = '0;
  logic        err_valid = 1'b0;
  logic [15:0] err_value = '0;
  logic        step_start = 1'b0;
  logic [1:0]  step_channel = '0;
  logic        step_busy;
  logic [3:0]  mu_coef = '0;
  logic [31:0] coef_delta = '0;
  logic        clear = 1'b0;
  logic        wr_en = 1'b0;
  logic [2:0]  wr_index = '0;
  logic [15:0] wr_data = '0;
  logic [63:0] a2;
  logic [63:0] a3;

  int          trial_channel [TRIALS];
  int          trial_mu [TRIALS];
  longint      trial_delta [TRIALS];
  int          trial_a2 [TRIALS];
  int          trial_a3 [TRIALS];
  int          trial_meet [TRIALS];
  int          trial_value [TRIALS];
  int          sample_error [TRIALS][64];
  int          sample_re [TRIALS][64];
  int          sample_im [TRIALS][64];
  longint      expect_correlation [TRIALS][4];
  int          expect_a2 [TRIALS];
  int          expect_a3 [TRIALS];
  int          trials = 0;

  int          registers [8];
  int          failures = 0;
  int          checks = 0;
  int          writes = 0;
  int          time_now = 0;
  int          last_term = -100;
  int          last_error = -100;
  string       path;

  always #3.90625 clk = ~clk;

  aec_coef dut (
    .clk (clk), .rst_n (rst_n),
    .acc_clear (acc_clear),
    .term_valid (term_valid), .term_re (term_re), .term_im (term_im),
    .err_valid (err_valid), .err_value (err_value),
    .step_start (step_start), .step_channel (step_channel), .step_busy (step_busy),
    .mu_coef (mu_coef), .coef_delta (coef_delta), .clear (clear),
    .wr_en (wr_en), .wr_index (wr_index), .wr_data (wr_data),
    .a2 (a2), .a3 (a3)
  );

  // Count the step writes
  always @(posedge clk) begin
    if (rst_n && dut.coef_write) begin
      writes++;
    end
  end

  function automatic void compare(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      if (failures <= 20) begin
        $display("aec_coef: %s is %0d, expected %0d", what, got, expected);
      end
    end
  endfunction

  // Read the vector file
  task automatic read_vectors(string file_name);
    int     file;
    string  key;
    int     n;
    int     i;
    int     values [8];
    longint wide [4];
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL aec_coef: cannot open %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%s", key) == 1) begin
      case (key)
        "T": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d %d", n, values[0], values[1], wide[0], values[2],
                        values[3], values[4], values[5]));
          trial_channel[n] = values[0];
          trial_mu[n] = values[1];
          trial_delta[n] = wide[0];
          trial_a2[n] = values[2];
          trial_a3[n] = values[3];
          trial_meet[n] = values[4];
          trial_value[n] = values[5];
          trials = n + 1;
        end
        "S": begin
          void'($fscanf(file, "%d %d %d %d %d", n, i, values[0], values[1], values[2]));
          sample_error[n][i] = values[0];
          sample_re[n][i] = values[1];
          sample_im[n][i] = values[2];
        end
        "K": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d", n, wide[0], wide[1], wide[2], wide[3], values[0], values[1]));
          for (int j = 0; j < 4; j++) begin
            expect_correlation[n][j] = wide[j];
          end
          expect_a2[n] = values[0];
          expect_a3[n] = values[1];
        end
        default: begin
          $display("FAIL aec_coef: unknown key %s", key);
          $finish;
        end
      endcase
    end
    $fclose(file);
  endtask

  task automatic tick();
    @(negedge clk);
    time_now++;
  endtask

  // Write a coefficient register
  task automatic register_write(int index, int value);
    wr_en = 1'b1;
    wr_index = 3'(index);
    wr_data = 16'(value);
    tick();
    wr_en = 1'b0;
    registers[index] = value;
  endtask

  // Send one stream sample, at least 4 cycles after the last one of its stream
  task automatic send_term(int n, int i);
    while (time_now < last_term + 4) begin
      tick();
    end
    term_valid = 1'b1;
    term_re = 20'(sample_re[n][i]);
    term_im = 20'(sample_im[n][i]);
    last_term = time_now;
  endtask

  task automatic send_error(int n, int i);
    while (time_now < last_error + 4) begin
      tick();
    end
    err_valid = 1'b1;
    err_value = 16'(sample_error[n][i]);
    last_error = time_now;
  endtask

  task automatic release_streams();
    tick();
    term_valid = 1'b0;
    err_valid = 1'b0;
  endtask

  // Stream the 64 pairs in a random order of the two streams
  task automatic stream(int n);
    int order;
    for (int i = 0; i < 64; i++) begin
      order = $urandom_range(0, 2);
      if (order == 0) begin
        while (time_now < last_term + 4 || time_now < last_error + 4) begin
          tick();
        end
        send_term(n, i);
        send_error(n, i);
        release_streams();
      end else if (order == 1) begin
        send_term(n, i);
        release_streams();
        repeat ($urandom_range(0, 3)) tick();
        send_error(n, i);
        release_streams();
      end else begin
        send_error(n, i);
        release_streams();
        repeat ($urandom_range(0, 3)) tick();
        send_term(n, i);
        release_streams();
      end
    end
  endtask

  // Run one trial
  task automatic run_trial(int n);
    int c;
    int writes_before;
    c = trial_channel[n];
    register_write(2 * c, trial_a2[n]);
    register_write(2 * c + 1, trial_a3[n]);
    acc_clear = 1'b1;
    tick();
    acc_clear = 1'b0;
    stream(n);
    repeat ($urandom_range(0, 3)) tick();

    // Start the step and meet its write where the trial asks
    mu_coef = 4'(trial_mu[n]);
    coef_delta = 32'(trial_delta[n]);
    step_start = 1'b1;
    step_channel = 2'(c);
    writes_before = writes;
    tick();
    step_start = 1'b0;
    while (step_busy) begin
      if (dut.coef_write && trial_meet[n] != 0) begin
        wr_en = 1'b1;
        wr_index = 3'(trial_meet[n] == 2 ? 2 * c + 1 : 2 * c);
        wr_data = 16'(trial_value[n]);
        clear = trial_meet[n] == 3;
      end
      tick();
      wr_en = 1'b0;
      clear = 1'b0;
    end

    // Compare the correlations, the step and every other register
    for (int j = 0; j < 4; j++) begin
      compare($sformatf("trial %0d correlation %0d", n, j), longint'(dut.correlation[j]), expect_correlation[n][j]);
    end
    compare($sformatf("trial %0d step writes", n), longint'(writes - writes_before), 1);
    if (trial_meet[n] == 3) begin
      for (int j = 0; j < 8; j++) begin
        registers[j] = 0;
      end
    end
    registers[2 * c] = expect_a2[n];
    registers[2 * c + 1] = expect_a3[n];
    for (int j = 0; j < 4; j++) begin
      compare($sformatf("trial %0d a2 of channel %0d", n, j), longint'($signed(a2[16*j +: 16])),
              longint'(registers[2 * j]));
      compare($sformatf("trial %0d a3 of channel %0d", n, j), longint'($signed(a3[16*j +: 16])),
              longint'(registers[2 * j + 1]));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL aec_coef: no +vectors=FILE");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_vectors(path);
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // Give every channel a start value
    for (int j = 0; j < 8; j++) begin
      register_write(j, int'($signed(16'($urandom))));
    end

    for (int n = 0; n < trials; n++) begin
      run_trial(n);
      if (n % 10 == 9) begin
        $display("aec_coef: %0d of %0d trials", n + 1, trials);
      end
    end

    // Clear every coefficient
    clear = 1'b1;
    tick();
    clear = 1'b0;
    compare("a2 after the clear", longint'(a2), 0);
    compare("a3 after the clear", longint'(a3), 0);

    $display("%s aec_coef: %0d trials", failures == 0 ? "PASS" : "FAIL", trials);
    $display("aec_coef: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL aec_coef: time-out");
    $finish;
  end

endmodule
