// Rawson-AEC delay-line unit bench

`timescale 1ns/1ps

module tb_aec_delay;

  localparam logic [2:0] MODE_WREAD = 3'd5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dw_valid = 1'b0;
  logic [1:0]  dw_term = '0;
  logic [4:0]  dw_slot = '0;
  logic [5:0]  dw_bin = '0;
  logic [19:0] dw_re = '0;
  logic [19:0] dw_im = '0;
  logic        step_valid = 1'b0;
  logic [2:0]  step_mode = '0;
  logic [4:0]  step_slot = '0;
  logic [5:0]  step_bin = '0;
  logic        bc_valid;
  logic [15:0] bc_x1_re;
  logic [15:0] bc_x1_im;
  logic [15:0] bc_x2_re;
  logic [15:0] bc_x2_im;
  logic [15:0] bc_x3_re;
  logic [15:0] bc_x3_im;
  logic        clear_en = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic [5:0]  bist_fail;

  longint      term_re [3][32][64];
  longint      term_im [3][32][64];
  longint      line_re [3][32][64];
  longint      line_im [3][32][64];
  logic [63:0] image [6][512];
  logic        read_image = 1'b0;

  // Expected broadcast, by the cycle of its step
  int          expect_slot [$];
  int          expect_bin [$];
  int          expect_time [$];
  int          cycle = 0;
  int          steps = 0;
  int          failures = 0;
  int          checks = 0;
  string       path;

  always #3.90625 clk = ~clk;

  aec_delay dut (
    .clk (clk), .rst_n (rst_n),
    .dw_valid (dw_valid), .dw_term (dw_term), .dw_slot (dw_slot), .dw_bin (dw_bin),
    .dw_re (dw_re), .dw_im (dw_im),
    .step_valid (step_valid), .step_mode (step_mode), .step_slot (step_slot), .step_bin (step_bin),
    .bc_valid (bc_valid),
    .bc_x1_re (bc_x1_re), .bc_x1_im (bc_x1_im), .bc_x2_re (bc_x2_re), .bc_x2_im (bc_x2_im),
    .bc_x3_re (bc_x3_re), .bc_x3_im (bc_x3_im),
    .clear_en (clear_en), .clear_addr (clear_addr),
    .bist_en (1'b0), .bist_rd (1'b0), .bist_wr (1'b0), .bist_addr (9'd0), .bist_pattern (1'b0),
    .bist_check (1'b0), .bist_clear (1'b0), .bist_fail (bist_fail)
  );

  // Reach the SRAM contents
  for (genvar i = 0; i < 6; i++) begin : gen_backdoor
    always @(posedge read_image) begin
      for (int a = 0; a < 512; a++) begin
        image[i][a] = dut.gen_line[i].u_line.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      end
    end
  end

  function automatic void compare(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      if (failures <= 20) begin
        $display("aec_delay: %s is %0d, expected %0d", what, got, expected);
      end
    end
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // Read the term lines of the lane vectors
  task automatic read_vectors(string file_name);
    int     file;
    string  key;
    int     t;
    int     s;
    int     k;
    longint re;
    longint im;
    string  rest;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL aec_delay: cannot open %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%s", key) == 1) begin
      if (key == "X" || key == "L") begin
        void'($fscanf(file, "%d %d %d %d %d", t, s, k, re, im));
        if (key == "X") begin
          term_re[t][s][k] = re;
          term_im[t][s][k] = im;
        end else begin
          line_re[t][s][k] = re;
          line_im[t][s][k] = im;
        end
      end else begin
        void'($fgets(rest, file));
      end
    end
    $fclose(file);
  endtask

  // Check every broadcast against its step
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && bc_valid) begin
      if (expect_time.size() == 0) begin
        failures++;
        $display("aec_delay: broadcast without a step");
      end else begin
        compare("broadcast distance", longint'(cycle - expect_time[0]), 3);
        compare($sformatf("x1 re slot %0d bin %0d", expect_slot[0], expect_bin[0]), signed16(bc_x1_re),
                line_re[0][expect_slot[0]][expect_bin[0]]);
        compare($sformatf("x1 im slot %0d bin %0d", expect_slot[0], expect_bin[0]), signed16(bc_x1_im),
                line_im[0][expect_slot[0]][expect_bin[0]]);
        compare($sformatf("x2 re slot %0d bin %0d", expect_slot[0], expect_bin[0]), signed16(bc_x2_re),
                line_re[1][expect_slot[0]][expect_bin[0]]);
        compare($sformatf("x2 im slot %0d bin %0d", expect_slot[0], expect_bin[0]), signed16(bc_x2_im),
                line_im[1][expect_slot[0]][expect_bin[0]]);
        compare($sformatf("x3 re slot %0d bin %0d", expect_slot[0], expect_bin[0]), signed16(bc_x3_re),
                line_re[2][expect_slot[0]][expect_bin[0]]);
        compare($sformatf("x3 im slot %0d bin %0d", expect_slot[0], expect_bin[0]), signed16(bc_x3_im),
                line_im[2][expect_slot[0]][expect_bin[0]]);
        void'(expect_slot.pop_front());
        void'(expect_bin.pop_front());
        void'(expect_time.pop_front());
      end
    end
  end

  // Drive one step in the next cycle
  task automatic step(logic [2:0] mode, int slot, int bin);
    step_valid = 1'b1;
    step_mode = mode;
    step_slot = 5'(slot);
    step_bin = 6'(bin);
    if (mode != MODE_WREAD) begin
      expect_slot.push_back(slot);
      expect_bin.push_back(bin);
      expect_time.push_back(cycle);
    end
    steps++;
    @(negedge clk);
    step_valid = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL aec_delay: no +vectors=FILE");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_vectors(path);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Write every bin word, with gaps between them
    $display("aec_delay: writing the delay lines");
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < 32; s++) begin
        for (int k = 0; k < 64; k++) begin
          dw_valid = 1'b1;
          dw_term = 2'(t);
          dw_slot = 5'(s);
          dw_bin = 6'(k);
          dw_re = 20'(term_re[t][s][k]);
          dw_im = 20'(term_im[t][s][k]);
          @(negedge clk);
          dw_valid = 1'b0;
          if ($urandom_range(0, 7) == 0) begin
            repeat ($urandom_range(1, 3)) @(negedge clk);
          end
        end
      end
    end
    @(negedge clk);

    // Compare the SRAM words with the packing of the specification
    read_image = 1'b1;
    #1;
    read_image = 1'b0;
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < 32; s++) begin
        for (int j = 0; j < 32; j++) begin
          logic [63:0] word;
          word = image[2 * t + s / 16][(s % 16) * 32 + j];
          compare($sformatf("word t %0d s %0d j %0d re even", t, s, j), signed16(word[15:0]), line_re[t][s][2*j]);
          compare($sformatf("word t %0d s %0d j %0d im even", t, s, j), signed16(word[31:16]), line_im[t][s][2*j]);
          compare($sformatf("word t %0d s %0d j %0d re odd", t, s, j), signed16(word[47:32]), line_re[t][s][2*j+1]);
          compare($sformatf("word t %0d s %0d j %0d im odd", t, s, j), signed16(word[63:48]), line_im[t][s][2*j+1]);
        end
      end
    end

    // Read back to back and with gaps, every mode
    $display("aec_delay: broadcast reads");
    for (int n = 0; n < 6000; n++) begin
      step(3'($urandom_range(0, 5)), $urandom_range(0, 31), $urandom_range(0, 63));
      if ($urandom_range(0, 5) == 0) begin
        @(negedge clk);
      end
    end
    repeat (5) @(negedge clk);
    compare("broadcasts missing", longint'(expect_time.size()), 0);

    // Clear every word
    $display("aec_delay: clear");
    for (int a = 0; a < 512; a++) begin
      clear_en = 1'b1;
      clear_addr = 9'(a);
      @(negedge clk);
    end
    clear_en = 1'b0;
    @(negedge clk);
    read_image = 1'b1;
    #1;
    read_image = 1'b0;
    for (int i = 0; i < 6; i++) begin
      for (int a = 0; a < 512; a++) begin
        compare($sformatf("SRAM %0d word %0d after the clear", i, a), longint'(image[i][a] != '0), 0);
      end
    end

    $display("%s aec_delay: %0d steps", failures == 0 ? "PASS" : "FAIL", steps);
    $display("aec_delay: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL aec_delay: time-out");
    $finish;
  end

endmodule
