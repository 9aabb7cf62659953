// Rawson-AEC filter-and-update lane

module aec_lane #(
  parameter int LANE     = 0,
  parameter int CHANNELS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     step_valid,
  input  logic [4/CHANNELS-1:0]    step_lane,
  input  logic [2:0]               step_mode,
  input  logic                     step_select,
  input  logic [4:0]               step_part,
  input  logic [5:0]               step_bin,
  input  logic                     step_first,
  input  logic                     step_last,

  input  logic                     bc_valid,
  input  logic [15:0]              bc_x1_re,
  input  logic [15:0]              bc_x1_im,
  input  logic [15:0]              bc_x2_re,
  input  logic [15:0]              bc_x2_im,
  input  logic [15:0]              bc_x3_re,
  input  logic [15:0]              bc_x3_im,

  input  logic                     coef_load,
  input  logic [63:0]              coef_a2,
  input  logic [63:0]              coef_a3,
  input  logic [3:0]               mu_w,
  input  logic [31:0]              delta,
  input  logic                     adapt_en,

  output logic                     y_valid,
  output logic [5:0]               y_bin,
  output logic [19:0]              y_re,
  output logic [19:0]              y_im,

  input  logic                     e_valid,
  input  logic [19:0]              e_re,
  input  logic [19:0]              e_im,

  input  logic                     cw_valid,
  input  logic [4:0]               cw_part,
  input  logic [5:0]               cw_bin,
  input  logic                     cw_select,
  input  logic [19:0]              cw_re,
  input  logic [19:0]              cw_im,

  output logic                     ready,
  output logic                     writeback_busy,

  input  logic                     clear_en,
  input  logic [8:0]               clear_addr,

  input  logic                     bist_en,
  input  logic                     bist_rd,
  input  logic                     bist_wr,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_pattern,
  input  logic                     bist_check,
  input  logic                     bist_clear,
  output logic [4*CHANNELS-1:0]    bist_fail
);

  localparam int SRAMS       = 4 * CHANNELS;
  localparam int INDEX_BITS  = (CHANNELS > 1) ? 3 : 2;
  localparam int DEPTH       = 9;
  localparam int ITERATIONS  = 33;

  localparam logic [2:0] MODE_FILTER = 3'd0;
  localparam logic [2:0] MODE_TERM2  = 3'd1;
  localparam logic [2:0] MODE_TERM3  = 3'd2;
  localparam logic [2:0] MODE_ENERGY = 3'd3;
  localparam logic [2:0] MODE_UPDATE = 3'd4;
  localparam logic [2:0] MODE_WREAD  = 3'd5;

  // A WREAD step multiplies by this input, so that rsh(Acc, 21) gives rsh(W, 12).
  // TERM2 and TERM3 steps form Z with a coefficient of 1.0 in Q13.
  localparam logic signed [15:0] WREAD_INPUT = 16'sd512;
  localparam logic signed [15:0] UNIT_COEF   = 16'sd8192;

  typedef struct packed {
    logic       valid;
    logic [2:0] mode;
    logic       select;
    logic [4:0] part;
    logic [5:0] bin;
    logic       first;
    logic       last;
    logic       real_pair;
    logic       write;
  } step_t;

  // Saturate to a signed width
  function automatic logic signed [19:0] sat20(input logic signed [55:0] value);
    if (value > 56'sd524287) begin
      return 20'sd524287;
    end
    if (value < -56'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [34:0] value);
    if (value > 35'sd131071) begin
      return 18'sd131071;
    end
    if (value < -35'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [55:0] value);
    if (value > 56'sd2147483647) begin
      return 32'sh7fffffff;
    end
    if (value < -56'sd2147483648) begin
      return 32'sh80000000;
    end
    return value[31:0];
  endfunction

  // Pick the weight SRAM of a step
  function automatic logic [INDEX_BITS-1:0] weight_index(input logic select, input logic [4:0] part);
    if (CHANNELS > 1) begin
      return INDEX_BITS'({select, part[1:0]});
    end
    return INDEX_BITS'(part[1:0]);
  endfunction

  step_t                   incoming;
  step_t                   stage [1:DEPTH];

  logic signed [15:0]      latched_a2 [CHANNELS];
  logic signed [15:0]      latched_a3 [CHANNELS];
  logic [3:0]              latched_mu;
  logic [31:0]             latched_delta;

  logic [SRAMS-1:0]        read_enable;
  logic [8:0]              read_address;
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   pin_index_1;
  logic [INDEX_BITS-1:0]   pin_index_2;
  logic [63:0]             pin_data [SRAMS];
  logic [63:0]             weight_pin;
  logic                    filter_read;
  logic                    update_read;

  logic [SRAMS-1:0]        write_enable;
  logic [8:0]              write_address;
  logic [63:0]             write_data;
  logic                    writeback;

  logic signed [15:0]      term1_re;
  logic signed [15:0]      term1_im;
  logic signed [15:0]      term2_re;
  logic signed [15:0]      term2_im;
  logic signed [15:0]      term3_re;
  logic signed [15:0]      term3_im;
  logic signed [15:0]      coef2;
  logic signed [15:0]      coef3;
  logic signed [15:0]      linear_re;
  logic signed [15:0]      linear_im;
  logic signed [24:0]      mix_high_re;
  logic signed [25:0]      mix_low_re;
  logic signed [24:0]      mix_high_im;
  logic signed [25:0]      mix_low_im;
  logic signed [34:0]      mix_re;
  logic signed [34:0]      mix_im;
  logic signed [17:0]      input_re;
  logic signed [17:0]      input_im;

  logic signed [31:0]      weight_re;
  logic signed [31:0]      weight_im;
  logic signed [31:0]      gain_re;
  logic signed [31:0]      gain_im;
  logic signed [31:0]      pick_re;
  logic signed [31:0]      pick_im;
  logic signed [31:0]      operand_a1;
  logic signed [32:0]      operand_a2;
  logic signed [32:0]      operand_a3;
  logic signed [18:0]      operand_z1;
  logic signed [18:0]      operand_z2;
  logic signed [17:0]      operand_z3;
  logic signed [34:0]      k1_high;
  logic signed [35:0]      k1_low;
  logic signed [35:0]      k2_high;
  logic signed [35:0]      k2_low;
  logic signed [34:0]      k3_high;
  logic signed [34:0]      k3_low;
  logic signed [48:0]      shifted_re;
  logic signed [48:0]      shifted_im;
  logic                    base_shifted;
  logic                    base_zero;
  logic signed [55:0]      base_re;
  logic signed [55:0]      base_im;
  logic signed [55:0]      sum_re;
  logic signed [55:0]      sum_im;
  logic [4:0]              post_shift;

  logic                    energy_last;
  logic                    energy_done;
  logic                    energy_have;
  logic                    error_have;
  logic                    dividing;
  logic                    second_pending;
  logic                    use_re;
  logic                    use_im;
  logic                    gain_load;
  logic [5:0]              count;
  logic [40:0]             divisor_base;
  logic [41:0]             divisor_sum;
  logic [41:0]             divisor;
  logic [40:0]             energy_high;
  logic [42:0]             remainder;
  logic signed [43:0]      trial;
  logic                    quotient_bit;
  logic signed [19:0]      error_re;
  logic signed [19:0]      error_im;
  logic signed [52:0]      product_re;
  logic signed [52:0]      product_im;
  logic signed [52:0]      rounded_re;
  logic signed [52:0]      rounded_im;
  logic                    start_division;

  logic                    block_clk;
  logic                    coef_clk;
  logic                    update_clk;
  logic                    result_clk;
  logic                    coef_loaded;
  logic                    coef_enable;
  logic                    update_ahead;
  logic                    update_steps;
  logic                    update_enable;
  logic                    result_load;

  // Take the step of this lane
  always_comb begin
    incoming.valid     = step_valid && step_lane[LANE] && step_mode <= MODE_WREAD;
    incoming.mode      = step_mode;
    incoming.select    = (CHANNELS > 1) ? step_select : 1'b0;
    incoming.part      = step_part;
    incoming.bin       = step_bin;
    incoming.first     = step_first || step_mode == MODE_WREAD;
    incoming.last      = step_last || step_mode == MODE_WREAD;
    incoming.real_pair = step_bin == 6'd0 && step_mode != MODE_WREAD;
    incoming.write     = step_mode == MODE_UPDATE && adapt_en;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= DEPTH; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[1] <= incoming;
      for (int i = 2; i <= DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // Track the ENERGY and UPDATE steps in flight
  always_comb begin
    update_ahead = incoming.valid && incoming.mode inside {MODE_ENERGY, MODE_UPDATE};
    for (int i = 1; i < DEPTH; i++) begin
      update_ahead = update_ahead || (stage[i].valid && stage[i].mode inside {MODE_ENERGY, MODE_UPDATE});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_loaded  <= 1'b0;
      update_steps <= 1'b0;
    end else begin
      coef_loaded  <= coef_load;
      update_steps <= update_ahead;
    end
  end

  // Gate the register groups
  // The step coefficients hold the value for the step in stage 4, so they
  // reload only when stage 3 differs from it in mode or channel, and in the
  // cycle after the block's coefficients are latched. The update path runs
  // while an ENERGY or UPDATE step is in stages 1 to 9, while the divider
  // works, and for error words, weight writes and the clear. Every gate is
  // open in reset, so that the reset reaches its registers in RTL simulation.
  assign coef_enable   = stage[3].mode != stage[4].mode || stage[3].select != stage[4].select || coef_loaded;
  assign update_enable = update_steps || e_valid || start_division || dividing || gain_load
                      || clear_en || cw_valid || write_enable != '0;
  assign result_load   = stage[9].valid && stage[9].last && stage[9].mode != MODE_ENERGY && stage[9].mode != MODE_UPDATE;

  aec_clock_gate gate_block (
    .clk         (clk),
    .enable      (coef_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  aec_clock_gate gate_coef (
    .clk         (clk),
    .enable      (coef_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  aec_clock_gate gate_update (
    .clk         (clk),
    .enable      (update_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  aec_clock_gate gate_result (
    .clk         (clk),
    .enable      (result_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Latch the coefficients and step sizes of the block
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        latched_a2[c] <= '0;
        latched_a3[c] <= '0;
      end
      latched_mu    <= '0;
      latched_delta <= '0;
    end else if (coef_load) begin
      for (int c = 0; c < CHANNELS; c++) begin
        latched_a2[c] <= coef_a2[16*(LANE*CHANNELS+c) +: 16];
        latched_a3[c] <= coef_a3[16*(LANE*CHANNELS+c) +: 16];
      end
      latched_mu    <= mu_w;
      latched_delta <= delta;
    end
  end

  // Request weight reads
  // FILTER, TERM and WREAD steps read in cycle 3, UPDATE steps in cycle 5, so
  // that the weight of an UPDATE step is written back exactly 5 cycles after
  // its read, in cycle 10.
  assign filter_read = stage[2].valid && stage[2].mode inside {MODE_FILTER, MODE_TERM2, MODE_TERM3, MODE_WREAD};
  assign update_read = stage[4].valid && stage[4].mode == MODE_UPDATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= '0;
      if (update_read) begin
        read_enable[weight_index(stage[4].select, stage[4].part)] <= 1'b1;
      end else if (filter_read) begin
        read_enable[weight_index(stage[2].select, stage[2].part)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_read) begin
      read_address <= {stage[4].part[4:2], stage[4].bin};
      read_index   <= weight_index(stage[4].select, stage[4].part);
    end else begin
      read_address <= {stage[2].part[4:2], stage[2].bin};
      read_index   <= weight_index(stage[2].select, stage[2].part);
    end
    pin_index_1 <= read_index;
    pin_index_2 <= pin_index_1;
  end

  assign weight_pin = pin_data[pin_index_2];

  // Weight SRAMs
  for (genvar i = 0; i < SRAMS; i++) begin : gen_weight
    aec_sram_512x64 u_weight (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .rd_en        (read_enable[i]),
      .rd_addr      (read_address),
      .wr_en        (write_enable[i]),
      .wr_addr      (write_address),
      .wr_data      (write_data),
      .rd_data      (pin_data[i]),
      .bist_en      (bist_en),
      .bist_rd      (bist_rd),
      .bist_wr      (bist_wr),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );
  end

  // Register the broadcast terms and the coefficients of the step
  always_ff @(posedge clk) begin
    term1_re <= bc_x1_re;
    term1_im <= bc_x1_im;
    term2_re <= bc_x2_re;
    term2_im <= bc_x2_im;
    term3_re <= bc_x3_re;
    term3_im <= bc_x3_im;
  end

  always_ff @(posedge coef_clk) begin
    case (stage[3].mode)
      MODE_TERM2: begin
        coef2 <= UNIT_COEF;
        coef3 <= '0;
      end
      MODE_TERM3: begin
        coef2 <= '0;
        coef3 <= UNIT_COEF;
      end
      MODE_WREAD: begin
        coef2 <= '0;
        coef3 <= '0;
      end
      default: begin
        coef2 <= latched_a2[(CHANNELS > 1) ? int'(stage[3].select) : 0];
        coef3 <= latched_a3[(CHANNELS > 1) ? int'(stage[3].select) : 0];
      end
    endcase
  end

  // Multiply the square and cube terms by the halves of their coefficients
  always_ff @(posedge clk) begin
    mix_high_re <= 25'($signed(coef2[15:8]) * term2_re) + 25'($signed(coef3[15:8]) * term3_re);
    mix_low_re  <= 26'($signed({1'b0, coef2[7:0]}) * term2_re) + 26'($signed({1'b0, coef3[7:0]}) * term3_re);
    mix_high_im <= 25'($signed(coef2[15:8]) * term2_im) + 25'($signed(coef3[15:8]) * term3_im);
    mix_low_im  <= 26'($signed({1'b0, coef2[7:0]}) * term2_im) + 26'($signed({1'b0, coef3[7:0]}) * term3_im);
    case (stage[4].mode)
      MODE_TERM2, MODE_TERM3: begin
        linear_re <= '0;
        linear_im <= '0;
      end
      MODE_WREAD: begin
        linear_re <= WREAD_INPUT;
        linear_im <= '0;
      end
      default: begin
        linear_re <= term1_re;
        linear_im <= term1_im;
      end
    endcase
  end

  // Form the combined input
  // Z = X1 + rsh(a2 X2 + a3 X3, 13) is summed as rsh(X1 2^13 + a2 X2 + a3 X3, 13).
  assign mix_re = (35'(linear_re) <<< 13) + (35'(mix_high_re) <<< 8) + 35'(mix_low_re) + 35'sd4096;
  assign mix_im = (35'(linear_im) <<< 13) + (35'(mix_high_im) <<< 8) + 35'(mix_low_im) + 35'sd4096;

  always_ff @(posedge clk) begin
    input_re  <= sat18(mix_re >>> 13);
    input_im  <= sat18(mix_im >>> 13);
    weight_re <= weight_pin[31:0];
    weight_im <= weight_pin[63:32];
  end

  // Choose the multiplier operands of the mode
  // Three products give a complex product A Z: k1 = Ar (Zr + Zi),
  // k2 = (Ar + Ai) Zi and k3 = (Ai - Ar) Zr, with re = k1 - k2 and
  // im = k1 + k3. ENERGY takes A = conj(Z), so that re = |Z|^2, and UPDATE
  // takes A = G against conj(Z). A real pair (bin word 0) drops k2 and the k1
  // of im, so that re = Ar Zr and im = Ai Zi.
  always_comb begin
    pick_re = weight_re;
    pick_im = weight_im;
    case (stage[6].mode)
      MODE_ENERGY: begin
        pick_re = 32'(input_re);
        pick_im = stage[6].real_pair ? 32'(input_im) : -32'(input_im);
      end
      MODE_UPDATE: begin
        pick_re = gain_re;
        pick_im = gain_im;
      end
      default: begin
        pick_re = weight_re;
        pick_im = weight_im;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!stage[6].valid) begin
      operand_a1 <= '0;
      operand_a2 <= '0;
      operand_a3 <= '0;
    end else if (stage[6].real_pair) begin
      operand_a1 <= pick_re;
      operand_a2 <= '0;
      operand_a3 <= 33'(pick_im);
    end else begin
      operand_a1 <= pick_re;
      operand_a2 <= 33'(pick_re) + 33'(pick_im);
      operand_a3 <= 33'(pick_im) - 33'(pick_re);
    end
    if (stage[6].real_pair) begin
      operand_z1 <= 19'(input_re);
      operand_z3 <= input_im;
    end else if (stage[6].mode == MODE_UPDATE) begin
      operand_z1 <= 19'(input_re) - 19'(input_im);
      operand_z3 <= input_re;
    end else begin
      operand_z1 <= 19'(input_re) + 19'(input_im);
      operand_z3 <= input_re;
    end
    if (stage[6].mode == MODE_UPDATE) begin
      operand_z2 <= -19'(input_im);
    end else begin
      operand_z2 <= 19'(input_im);
    end
  end

  // Multiply in halves of the wide operand
  always_ff @(posedge clk) begin
    k1_high <= $signed(operand_a1[31:16]) * operand_z1;
    k1_low  <= $signed({1'b0, operand_a1[15:0]}) * operand_z1;
    k2_high <= $signed(operand_a2[32:16]) * operand_z2;
    k2_low  <= $signed({1'b0, operand_a2[15:0]}) * operand_z2;
    k3_high <= $signed(operand_a3[32:16]) * operand_z3;
    k3_low  <= $signed({1'b0, operand_a3[15:0]}) * operand_z3;
  end

  // Shift the weight of an UPDATE step ahead of the sum
  // W + rsh(v, s) equals floor((W 2^s + 2^(s-1) + v) / 2^s), and
  // W 2^s + 2^(s-1) is (2W + 1) shifted left by s - 1.
  always_ff @(posedge update_clk) begin
    shifted_re <= (49'($signed({weight_pin[31:0], 1'b1}))) <<< (5'd1 + 5'(latched_mu));
    shifted_im <= (49'($signed({weight_pin[63:32], 1'b1}))) <<< (5'd1 + 5'(latched_mu));
  end

  // Accumulate the complex product
  // The base of the sum is chosen a cycle ahead, to keep the select off the
  // adder's critical path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_shifted <= 1'b0;
      base_zero    <= 1'b0;
    end else begin
      base_shifted <= stage[7].valid && stage[7].mode == MODE_UPDATE;
      base_zero    <= stage[7].valid && stage[7].first;
    end
  end

  always_comb begin
    if (base_shifted) begin
      base_re = 56'(shifted_re);
      base_im = 56'(shifted_im);
    end else if (base_zero) begin
      base_re = '0;
      base_im = '0;
    end else begin
      base_re = sum_re;
      base_im = sum_im;
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= base_re + (56'(k1_high) <<< 16) + 56'(k1_low) - (56'(k2_high) <<< 16) - 56'(k2_low);
    if (stage[8].real_pair) begin
      sum_im <= base_im + (56'(k3_high) <<< 16) + 56'(k3_low);
    end else begin
      sum_im <= base_im + (56'(k1_high) <<< 16) + 56'(k1_low) + (56'(k3_high) <<< 16) + 56'(k3_low);
    end
  end

  // Give the bin word result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= result_load;
    end
  end

  always_ff @(posedge result_clk) begin
    y_bin <= stage[9].bin;
    y_re  <= sat20((sum_re + 56'sd1048576) >>> 21);
    y_im  <= sat20((sum_im + 56'sd1048576) >>> 21);
  end

  // Write weights back, constrained weights and the clear
  assign writeback  = stage[9].valid && stage[9].write;
  assign post_shift = 5'd2 + 5'(latched_mu);

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (clear_en) begin
        write_enable <= '1;
      end else if (cw_valid) begin
        write_enable[weight_index(cw_select, cw_part)] <= 1'b1;
      end else if (writeback) begin
        write_enable[weight_index(stage[9].select, stage[9].part)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (clear_en) begin
      write_address <= clear_addr;
      write_data    <= '0;
    end else if (cw_valid) begin
      write_address <= {cw_part[4:2], cw_bin};
      write_data    <= {cw_im, 12'd0, cw_re, 12'd0};
    end else begin
      write_address <= {stage[9].part[4:2], stage[9].bin};
      write_data    <= {sat32(sum_im >>> post_shift), sat32(sum_re >>> post_shift)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_busy <= 1'b0;
    end else begin
      writeback_busy <= (incoming.valid && incoming.mode == MODE_UPDATE)
                     || (stage[1].valid && stage[1].mode == MODE_UPDATE)
                     || (stage[2].valid && stage[2].mode == MODE_UPDATE)
                     || (stage[3].valid && stage[3].mode == MODE_UPDATE)
                     || (stage[4].valid && stage[4].mode == MODE_UPDATE)
                     || (stage[5].valid && stage[5].mode == MODE_UPDATE)
                     || (stage[6].valid && stage[6].mode == MODE_UPDATE)
                     || (stage[7].valid && stage[7].mode == MODE_UPDATE)
                     || (stage[8].valid && stage[8].mode == MODE_UPDATE)
                     || (stage[9].valid && stage[9].mode == MODE_UPDATE);
    end
  end

  // Hold the error bin word
  always_ff @(posedge update_clk) begin
    if (e_valid) begin
      error_re <= e_re;
      error_im <= e_im;
    end
  end

  // Normalize by a sequential divider
  // R = floor(2^48 / D) with D >= 2^16 has at most 33 bits, so the division
  // starts with the partial remainder 2^16. E R is built from the quotient
  // bits as they come, MSB first.
  assign energy_last    = incoming.valid && incoming.mode == MODE_ENERGY && incoming.last;
  assign energy_done    = stage[9].valid && stage[9].mode == MODE_ENERGY && stage[9].last;
  assign start_division = energy_have && error_have && !dividing;
  assign divisor_base   = (dividing && second_pending) ? energy_high : sum_re[40:0];
  assign divisor_sum    = 42'(divisor_base) + 42'(latched_delta);
  assign trial          = $signed({1'b0, remainder}) - $signed({2'b00, divisor});
  assign quotient_bit   = !trial[43];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready          <= 1'b1;
      energy_have    <= 1'b0;
      error_have     <= 1'b0;
      dividing       <= 1'b0;
      second_pending <= 1'b0;
      use_re         <= 1'b0;
      use_im         <= 1'b0;
      gain_load      <= 1'b0;
      count          <= '0;
    end else begin
      gain_load <= 1'b0;
      if (energy_last) begin
        ready <= 1'b0;
      end
      if (e_valid) begin
        error_have <= 1'b1;
      end
      if (energy_done) begin
        energy_have    <= 1'b1;
        second_pending <= stage[9].real_pair;
      end
      if (start_division) begin
        energy_have <= 1'b0;
        dividing    <= 1'b1;
        use_re      <= 1'b1;
        use_im      <= !second_pending;
        count       <= 6'(ITERATIONS - 1);
      end else if (dividing) begin
        count <= count - 6'd1;
        if (count == 6'd0) begin
          if (second_pending) begin
            second_pending <= 1'b0;
            use_re         <= 1'b0;
            use_im         <= 1'b1;
            count          <= 6'(ITERATIONS - 1);
          end else begin
            dividing   <= 1'b0;
            gain_load  <= 1'b1;
          end
        end
      end
      if (gain_load) begin
        ready      <= 1'b1;
        error_have <= 1'b0;
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (energy_done) begin
      energy_high <= sum_im[40:0];
    end
    if (energy_done || (dividing && count == 6'd0 && second_pending)) begin
      divisor <= (divisor_sum < 42'h10000) ? 42'h10000 : divisor_sum;
    end
    if (start_division || (dividing && count == 6'd0 && second_pending)) begin
      remainder <= 43'h10000;
    end else if (dividing) begin
      remainder <= quotient_bit ? {trial[41:0], 1'b0} : {remainder[41:0], 1'b0};
    end
    if (start_division) begin
      product_re <= '0;
      product_im <= '0;
    end else if (dividing) begin
      if (use_re) begin
        product_re <= quotient_bit ? (product_re <<< 1) + 53'(error_re) : (product_re <<< 1);
      end
      if (use_im) begin
        product_im <= quotient_bit ? (product_im <<< 1) + 53'(error_im) : (product_im <<< 1);
      end
    end
  end

  // Round the gain
  // sat32 of rsh(E R, 22) never clips, since |E R| < 2^51.
  assign rounded_re = (product_re + 53'sd2097152) >>> 22;
  assign rounded_im = (product_im + 53'sd2097152) >>> 22;

  always_ff @(posedge update_clk) begin
    if (gain_load) begin
      gain_re <= rounded_re[31:0];
      gain_im <= rounded_im[31:0];
    end
  end

  // Check the step protocol
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(incoming.valid && incoming.mode == MODE_UPDATE && !ready))
        else $error("aec_lane: UPDATE step while ready is low");
      assert (!(e_valid && (dividing || gain_load)))
        else $error("aec_lane: error bin word during the division");
      assert (!(update_read && filter_read))
        else $error("aec_lane: two weight reads in one cycle");
      assert (!(int'(clear_en) + int'(cw_valid) + int'(writeback) > 1))
        else $error("aec_lane: two weight writes in one cycle");
      assert (!(stage[3].valid && stage[3].mode != MODE_WREAD && !bc_valid))
        else $error("aec_lane: step without broadcast terms");
    end
  end

endmodule
