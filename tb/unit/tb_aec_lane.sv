// Rawson-AEC lane unit bench

`timescale 1ns/1ps

module tb_aec_lane #(
  parameter int LANE     = 0,
  parameter int CHANNELS = 1
);

  localparam int LANES = 4 / CHANNELS;
  localparam int SRAMS = 4 * CHANNELS;

  localparam logic [2:0] MODE_FILTER = 3'd0;
  localparam logic [2:0] MODE_TERM2  = 3'd1;
  localparam logic [2:0] MODE_TERM3  = 3'd2;
  localparam logic [2:0] MODE_ENERGY = 3'd3;
  localparam logic [2:0] MODE_UPDATE = 3'd4;
  localparam logic [2:0] MODE_WREAD  = 3'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic             step_valid = 1'b0;
  logic [LANES-1:0] step_lane = '0;
  logic [2:0]       step_mode = '0;
  logic             step_select = 1'b0;
  logic [4:0]       step_part = '0;
  logic [4:0]       step_slot = '0;
  logic [5:0]       step_bin = '0;
  logic             step_first = 1'b0;
  logic             step_last = 1'b0;

  logic        dw_valid = 1'b0;
  logic [1:0]  dw_term = '0;
  logic [4:0]  dw_slot = '0;
  logic [5:0]  dw_bin = '0;
  logic [19:0] dw_re = '0;
  logic [19:0] dw_im = '0;

  logic        bc_valid;
  logic [15:0] bc_x1_re;
  logic [15:0] bc_x1_im;
  logic [15:0] bc_x2_re;
  logic [15:0] bc_x2_im;
  logic [15:0] bc_x3_re;
  logic [15:0] bc_x3_im;

  logic        coef_load = 1'b0;
  logic [63:0] coef_a2 = '0;
  logic [63:0] coef_a3 = '0;
  logic [3:0]  mu_w = '0;
  logic [31:0] delta = '0;
  logic        adapt_en = 1'b0;

  logic        y_valid;
  logic [5:0]  y_bin;
  logic [19:0] y_re;
  logic [19:0] y_im;

  logic        e_valid = 1'b0;
  logic [19:0] e_re = '0;
  logic [19:0] e_im = '0;

  logic        cw_valid = 1'b0;
  logic [4:0]  cw_part = '0;
  logic [5:0]  cw_bin = '0;
  logic        cw_select = 1'b0;
  logic [19:0] cw_re = '0;
  logic [19:0] cw_im = '0;

  logic        ready;
  logic        writeback_busy;
  logic        clear_en = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic [SRAMS-1:0] lane_fail;
  logic [5:0]  line_fail;

  // Vectors
  int          vector_a2;
  int          vector_a3;
  int          vector_mu;
  longint      vector_delta;
  int          vector_block;
  int          vector_select;
  longint      weight_re [32][64];
  longint      weight_im [32][64];
  longint      term_re [3][32][64];
  longint      term_im [3][32][64];
  longint      error_re [64];
  longint      error_im [64];
  longint      cw_in_re [64];
  longint      cw_in_im [64];
  longint      expect_y [3][64][2];
  longint      expect_r [64][2];
  longint      expect_g [64][2];
  longint      expect_u_re [32][64];
  longint      expect_u_im [32][64];
  longint      expect_v [64][2];
  longint      expect_q [64][2];

  // Bench state
  logic [63:0] image [SRAMS][512];
  logic [63:0] first_image [SRAMS][512];
  int          failures = 0;
  int          checks = 0;
  int          y_expected_bin [$];
  longint      y_expected_re [$];
  longint      y_expected_im [$];
  string       y_name [$];
  int          y_step_cycle [$];
  int          cycle = 0;
  int          step_cycle = 0;
  int          collisions = 0;
  int          bin_of_division = 0;
  longint      quotient_re;
  longint      quotient_im;
  logic        gain_check = 1'b0;
  bit          stall_update = 1'b0;
  string       path;

  always #3.90625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  aec_delay u_delay (
    .clk (clk), .rst_n (rst_n),
    .dw_valid (dw_valid), .dw_term (dw_term), .dw_slot (dw_slot), .dw_bin (dw_bin),
    .dw_re (dw_re), .dw_im (dw_im),
    .step_valid (step_valid), .step_mode (step_mode), .step_slot (step_slot), .step_bin (step_bin),
    .bc_valid (bc_valid),
    .bc_x1_re (bc_x1_re), .bc_x1_im (bc_x1_im), .bc_x2_re (bc_x2_re), .bc_x2_im (bc_x2_im),
    .bc_x3_re (bc_x3_re), .bc_x3_im (bc_x3_im),
    .clear_en (1'b0), .clear_addr (9'd0),
    .bist_en (1'b0), .bist_rd (1'b0), .bist_wr (1'b0), .bist_addr (9'd0), .bist_pattern (1'b0),
    .bist_check (1'b0), .bist_clear (1'b0), .bist_fail (line_fail)
  );

  aec_lane #(.LANE (LANE), .CHANNELS (CHANNELS)) dut (
    .clk (clk), .rst_n (rst_n),
    .step_valid (step_valid), .step_lane (step_lane), .step_mode (step_mode), .step_select (step_select),
    .step_part (step_part), .step_bin (step_bin), .step_first (step_first), .step_last (step_last),
    .bc_valid (bc_valid),
    .bc_x1_re (bc_x1_re), .bc_x1_im (bc_x1_im), .bc_x2_re (bc_x2_re), .bc_x2_im (bc_x2_im),
    .bc_x3_re (bc_x3_re), .bc_x3_im (bc_x3_im),
    .coef_load (coef_load), .coef_a2 (coef_a2), .coef_a3 (coef_a3),
    .mu_w (mu_w), .delta (delta), .adapt_en (adapt_en),
    .y_valid (y_valid), .y_bin (y_bin), .y_re (y_re), .y_im (y_im),
    .e_valid (e_valid), .e_re (e_re), .e_im (e_im),
    .cw_valid (cw_valid), .cw_part (cw_part), .cw_bin (cw_bin), .cw_select (cw_select),
    .cw_re (cw_re), .cw_im (cw_im),
    .ready (ready), .writeback_busy (writeback_busy),
    .clear_en (clear_en), .clear_addr (clear_addr),
    .bist_en (1'b0), .bist_rd (1'b0), .bist_wr (1'b0), .bist_addr (9'd0), .bist_pattern (1'b0),
    .bist_check (1'b0), .bist_clear (1'b0), .bist_fail (lane_fail)
  );

  // Reach the weight SRAM contents
  logic load_image = 1'b0;
  logic read_image = 1'b0;

  for (genvar i = 0; i < SRAMS; i++) begin : gen_backdoor
    always @(posedge load_image) begin
      for (int a = 0; a < 512; a++) begin
        dut.gen_weight[i].u_weight.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = image[i][a];
      end
    end
    always @(posedge read_image) begin
      for (int a = 0; a < 512; a++) begin
        image[i][a] = dut.gen_weight[i].u_weight.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
      end
    end
  end

  // Compare a signed value
  function automatic void compare(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      if (failures <= 20) begin
        $display("aec_lane: %s is %0d, expected %0d", what, got, expected);
      end
    end
  endfunction

  function automatic longint signed20(logic [19:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed32(logic [31:0] value);
    return longint'($signed(value));
  endfunction

  // Read the vector file
  task automatic read_vectors(string file_name);
    int     file;
    string  key;
    int     t;
    int     s;
    int     p;
    int     k;
    longint re;
    longint im;
    int     lane_number;
    int     channel_count;
    int     adapt;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("FAIL aec_lane: cannot open %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%s", key) == 1) begin
      case (key)
        "P": begin
          void'($fscanf(file, "%d %d %d %d %d %d %d %d %d", vector_a2, vector_a3, vector_mu, vector_delta,
                        vector_block, vector_select, lane_number, channel_count, adapt));
          if (lane_number != LANE || channel_count != CHANNELS) begin
            $display("FAIL aec_lane: vectors for lane %0d of %0d channels", lane_number, channel_count);
            $finish;
          end
        end
        "W": begin
          void'($fscanf(file, "%d %d %d %d", p, k, re, im));
          weight_re[p][k] = re;
          weight_im[p][k] = im;
        end
        "X": begin
          void'($fscanf(file, "%d %d %d %d %d", t, s, k, re, im));
          term_re[t][s][k] = re;
          term_im[t][s][k] = im;
        end
        "L": begin
          void'($fscanf(file, "%d %d %d %d %d", t, s, k, re, im));
        end
        "U": begin
          void'($fscanf(file, "%d %d %d %d", p, k, re, im));
          expect_u_re[p][k] = re;
          expect_u_im[p][k] = im;
        end
        default: begin
          void'($fscanf(file, "%d %d %d", k, re, im));
          case (key)
            "E": begin error_re[k] = re; error_im[k] = im; end
            "C": begin cw_in_re[k] = re; cw_in_im[k] = im; end
            "Y": begin expect_y[0][k][0] = re; expect_y[0][k][1] = im; end
            "S2": begin expect_y[1][k][0] = re; expect_y[1][k][1] = im; end
            "S3": begin expect_y[2][k][0] = re; expect_y[2][k][1] = im; end
            "R": begin expect_r[k][0] = re; expect_r[k][1] = im; end
            "G": begin expect_g[k][0] = re; expect_g[k][1] = im; end
            "V": begin expect_v[k][0] = re; expect_v[k][1] = im; end
            "Q": begin expect_q[k][0] = re; expect_q[k][1] = im; end
            default: begin
              $display("FAIL aec_lane: unknown key %s", key);
              $finish;
            end
          endcase
        end
      endcase
    end
    $fclose(file);
  endtask

  // Drive one step in the next cycle
  task automatic step(logic [2:0] mode, int part, int bin, bit first, bit last);
    step_valid  = 1'b1;
    step_lane   = '0;
    step_lane[LANE] = 1'b1;
    step_mode   = mode;
    step_select = 1'(vector_select);
    step_part   = 5'(part);
    step_slot   = 5'(((vector_block - part) % 32 + 32) % 32);
    step_bin    = 6'(bin);
    step_first  = first;
    step_last   = last;
    step_cycle  = cycle;
    if (mode == MODE_WREAD || (last && mode != MODE_ENERGY && mode != MODE_UPDATE)) begin
      y_step_cycle.push_back(cycle);
    end
    @(negedge clk);
    step_valid  = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Expect a bin word result
  task automatic expect_result(string name, int bin, longint re, longint im);
    y_name.push_back(name);
    y_expected_bin.push_back(bin);
    y_expected_re.push_back(re);
    y_expected_im.push_back(im);
  endtask

  always @(posedge clk) begin
    if (rst_n && y_valid) begin
      if (y_expected_bin.size() == 0) begin
        failures++;
        $display("aec_lane: result without a step at bin word %0d", y_bin);
      end else begin
        compare($sformatf("%s bin %0d bin word", y_name[0], y_expected_bin[0]), longint'(y_bin),
                longint'(y_expected_bin[0]));
        compare($sformatf("%s bin %0d latency", y_name[0], y_expected_bin[0]), longint'(cycle - y_step_cycle[0]),
                10);
        void'(y_step_cycle.pop_front());
        compare($sformatf("%s bin %0d re", y_name[0], y_expected_bin[0]), signed20(y_re), y_expected_re[0]);
        compare($sformatf("%s bin %0d im", y_name[0], y_expected_bin[0]), signed20(y_im), y_expected_im[0]);
        void'(y_name.pop_front());
        void'(y_expected_bin.pop_front());
        void'(y_expected_re.pop_front());
        void'(y_expected_im.pop_front());
      end
    end
  end

  // Check the read and write-back distance of UPDATE steps
  int update_read_cycle [$];
  bit in_update_pass = 1'b0;
  always @(posedge clk) begin
    if (rst_n && dut.read_enable != '0 && dut.stage[5].valid && dut.stage[5].mode == MODE_UPDATE) begin
      update_read_cycle.push_back(cycle);
    end
    if (rst_n && dut.write_enable != '0 && in_update_pass) begin
      compare("write-back distance", longint'(cycle - update_read_cycle[0]), 5);
      void'(update_read_cycle.pop_front());
    end
  end

  // Check that no weight SRAM reads and writes in one cycle
  always @(posedge clk) begin
    if (rst_n && (dut.read_enable & dut.write_enable) != '0) begin
      collisions++;
      failures++;
      if (collisions <= 5) begin
        $display("aec_lane: read and write-back meet on weight SRAMs %b at %0t", dut.read_enable & dut.write_enable,
                 $time);
      end
    end
    if (rst_n && dut.write_enable != '0 && !clear_en && !writeback_busy && dut.stage[9].write) begin
      failures++;
      $display("aec_lane: write-back while writeback_busy is low");
    end
  end

  // Collect the quotient bits and check R and G
  always @(posedge clk) begin
    if (rst_n && dut.start_division) begin
      quotient_re = 0;
      quotient_im = 0;
    end
    if (rst_n && dut.dividing) begin
      if (dut.use_re) begin
        quotient_re = quotient_re * 2 + longint'(dut.quotient_bit);
      end
      if (dut.use_im) begin
        quotient_im = quotient_im * 2 + longint'(dut.quotient_bit);
      end
    end
    gain_check <= rst_n && dut.gain_load;
    if (gain_check) begin
      compare($sformatf("R bin %0d re", bin_of_division), quotient_re, expect_r[bin_of_division][0]);
      compare($sformatf("R bin %0d im", bin_of_division),
              bin_of_division == 0 ? quotient_im : quotient_re, expect_r[bin_of_division][1]);
      compare($sformatf("G bin %0d re", bin_of_division), signed32(dut.gain_re), expect_g[bin_of_division][0]);
      compare($sformatf("G bin %0d im", bin_of_division), signed32(dut.gain_im), expect_g[bin_of_division][1]);
    end
  end

  // Run a filter, term or WREAD pass with random gaps
  task automatic pass(logic [2:0] mode, int table_index, string name);
    for (int k = 0; k < 64; k++) begin
      expect_result(name, k, expect_y[table_index][k][0], expect_y[table_index][k][1]);
      for (int p = 0; p < 32; p++) begin
        step(mode, p, k, p == 0, p == 31);
        if ($urandom_range(0, 15) == 0) begin
          idle(1);
        end
      end
    end
  endtask

  // Run the energy and update steps of every bin word
  task automatic update_pass();
    int order;
    for (int k = 0; k < 64; k++) begin
      order = $urandom_range(0, 2);
      bin_of_division = k;
      if (order == 0) begin
        send_error(k);
      end
      for (int p = 0; p < 32; p++) begin
        if (order == 1 && p == 17) begin
          e_valid = 1'b1;
          e_re = 20'(error_re[k]);
          e_im = 20'(error_im[k]);
        end
        step(MODE_ENERGY, p, k, p == 0, p == 31);
        e_valid = 1'b0;
        if ($urandom_range(0, 7) == 0) begin
          idle(1);
        end
      end
      if (ready) begin
        failures++;
        $display("aec_lane: ready still high after the ENERGY steps of bin word %0d", k);
      end
      if (order == 2) begin
        idle($urandom_range(0, 30));
        send_error(k);
      end
      while (!ready) begin
        @(negedge clk);
      end
      if (order == 0) begin
        compare($sformatf("ready latency of bin %0d", k), longint'(cycle - step_cycle), k == 0 ? 78 : 45);
      end
      for (int p = 0; p < 32; p++) begin
        step(MODE_UPDATE, p, k, p == 0, p == 31);
        if (stall_update && k == 5 && p == 9) begin
          idle(1);
        end
      end
    end
    while (writeback_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic send_error(int k);
    e_valid = 1'b1;
    e_re = 20'(error_re[k]);
    e_im = 20'(error_im[k]);
    @(negedge clk);
    e_valid = 1'b0;
  endtask

  // Compare the weights of the lane's channel
  task automatic check_weights(string name, bit constrained);
    int     index;
    longint re;
    longint im;
    read_image = 1'b1;
    #1;
    read_image = 1'b0;
    for (int p = 0; p < 32; p++) begin
      for (int k = 0; k < 64; k++) begin
        index = 4 * vector_select + p % 4;
        re = signed32(image[index][(p / 4) * 64 + k][31:0]);
        im = signed32(image[index][(p / 4) * 64 + k][63:32]);
        if (constrained && p == vector_block % 32) begin
          compare($sformatf("%s weight %0d %0d re", name, p, k), re, expect_q[k][0]);
          compare($sformatf("%s weight %0d %0d im", name, p, k), im, expect_q[k][1]);
        end else begin
          compare($sformatf("%s weight %0d %0d re", name, p, k), re, expect_u_re[p][k]);
          compare($sformatf("%s weight %0d %0d im", name, p, k), im, expect_u_im[p][k]);
        end
      end
    end
    for (int i = 0; i < SRAMS; i++) begin
      if (i / 4 != vector_select) begin
        for (int a = 0; a < 512; a++) begin
          checks++;
          if (image[i][a] != first_image[i][a]) begin
            failures++;
            $display("aec_lane: %s, word %0d of SRAM %0d of the other channel changed", name, a, i);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL aec_lane: no +vectors=FILE");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    stall_update = $test$plusargs("stall_update");
    read_vectors(path);
    $display("aec_lane: lane %0d of %0d channels, block %0d, channel select %0d", LANE, CHANNELS, vector_block,
             vector_select);

    // Reset and load the weights, other channels with other data
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < SRAMS; i++) begin
      for (int a = 0; a < 512; a++) begin
        image[i][a] = {$urandom, $urandom};
      end
    end
    for (int p = 0; p < 32; p++) begin
      for (int k = 0; k < 64; k++) begin
        image[4 * vector_select + p % 4][(p / 4) * 64 + k] = {32'(weight_im[p][k]), 32'(weight_re[p][k])};
      end
    end
    first_image = image;
    load_image = 1'b1;
    #1;
    load_image = 1'b0;

    // Fill the delay lines through their write port
    $display("aec_lane: filling the delay lines");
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
        end
      end
    end
    dw_valid = 1'b0;
    idle(1);

    // Latch the coefficients of the block
    for (int c = 0; c < 4; c++) begin
      coef_a2[16*c +: 16] = 16'($urandom);
      coef_a3[16*c +: 16] = 16'($urandom);
    end
    coef_a2[16*(LANE*CHANNELS + vector_select) +: 16] = 16'(vector_a2);
    coef_a3[16*(LANE*CHANNELS + vector_select) +: 16] = 16'(vector_a3);
    mu_w = 4'(vector_mu);
    delta = 32'(vector_delta);
    adapt_en = 1'b1;
    coef_load = 1'b1;
    @(negedge clk);
    coef_load = 1'b0;
    mu_w = 4'($urandom);
    delta = $urandom;

    // Filter pass and the two term passes, back to back
    $display("aec_lane: filter pass");
    pass(MODE_FILTER, 0, "Y");
    $display("aec_lane: x squared pass");
    pass(MODE_TERM2, 1, "S2");
    $display("aec_lane: x cubed pass");
    pass(MODE_TERM3, 2, "S3");
    idle(12);

    // Energy and update steps
    $display("aec_lane: energy and update steps");
    in_update_pass = 1'b1;
    update_pass();
    idle(2);
    in_update_pass = 1'b0;
    compare("write-backs missing", longint'(update_read_cycle.size()), 0);
    check_weights("updated", 1'b0);

    // Read the partition of the constraint
    $display("aec_lane: weight reads of partition %0d", vector_block % 32);
    for (int k = 0; k < 64; k++) begin
      expect_result("WREAD", k, expect_v[k][0], expect_v[k][1]);
      step(MODE_WREAD, vector_block % 32, k, 1'b0, 1'b0);
    end
    idle(12);

    // Write the constrained bin words
    $display("aec_lane: constrained weight writes");
    for (int k = 0; k < 64; k++) begin
      cw_valid = 1'b1;
      cw_part = 5'(vector_block % 32);
      cw_bin = 6'(k);
      cw_select = 1'(vector_select);
      cw_re = 20'(cw_in_re[k]);
      cw_im = 20'(cw_in_im[k]);
      @(negedge clk);
    end
    cw_valid = 1'b0;
    idle(2);
    check_weights("constrained", 1'b1);

    // Clear every weight
    $display("aec_lane: clear");
    for (int a = 0; a < 512; a++) begin
      clear_en = 1'b1;
      clear_addr = 9'(a);
      @(negedge clk);
    end
    clear_en = 1'b0;
    idle(2);
    read_image = 1'b1;
    #1;
    read_image = 1'b0;
    for (int i = 0; i < SRAMS; i++) begin
      for (int a = 0; a < 512; a++) begin
        checks++;
        if (image[i][a] != '0) begin
          failures++;
          $display("aec_lane: SRAM %0d word %0d not cleared", i, a);
        end
      end
    end

    if (y_expected_bin.size() != 0) begin
      failures++;
      $display("aec_lane: %0d results missing", y_expected_bin.size());
    end
    $display("aec_lane: %0d checks, %0d collisions", checks, collisions);
    $display("%s aec_lane: lane %0d of %0d channels, block %0d", failures == 0 ? "PASS" : "FAIL", LANE, CHANNELS,
             vector_block);
    $display("aec_lane: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL aec_lane: time-out");
    $finish;
  end

endmodule
