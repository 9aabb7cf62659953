// Rawson-AEC transform engine

module aec_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cmd_start,
  input  logic             cmd_bank,
  input  logic             cmd_inverse,
  input  logic             cmd_scaled,
  output logic             busy,
  output logic             done,

  input  logic [1:0]       ld_en,
  input  logic             ld_bank,
  input  logic [6:0]       ld_index,
  input  logic [19:0]      ld_re0,
  input  logic [19:0]      ld_re1,

  input  logic [1:0]       sw_en,
  input  logic [1:0][5:0]  sw_bin,
  input  logic [1:0]       sw_add,
  input  logic [1:0]       sw_a_en,
  input  logic [1:0][19:0] sw_a_re,
  input  logic [1:0][19:0] sw_a_im,
  input  logic [1:0]       sw_b_en,
  input  logic [1:0][19:0] sw_b_re,
  input  logic [1:0][19:0] sw_b_im,

  input  logic             rd_en,
  input  logic             rd_bank,
  input  logic             rd_spectrum,
  input  logic [6:0]       rd_index,
  output logic             rd_valid,
  output logic [19:0]      rd_re0,
  output logic [19:0]      rd_im0,
  output logic [19:0]      rd_re1,
  output logic [19:0]      rd_im1
);

  // Each bank is split into two halves by the parity of the word address, addressed by its low six
  // bits. The two words of a butterfly, a load pair or a time read pair always lie in different halves,
  // so each half needs only one read multiplexer and one write bus.

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_READ0,
    PORT_READ1,
    PORT_WRITE0,
    PORT_WRITE1
  } port_state_t;

  function automatic logic [6:0] reverse7(input logic [6:0] index);
    for (int i = 0; i < 7; i++) begin
      reverse7[i] = index[6 - i];
    end
  endfunction

  function automatic logic [19:0] saturate20(input logic signed [23:0] value);
    if (value > 24'sd524287) begin
      saturate20 = 20'h7ffff;
    end else if (value < -24'sd524288) begin
      saturate20 = 20'h80000;
    end else begin
      saturate20 = value[19:0];
    end
  endfunction

  // Quarter wave of round(65536 cos(2 pi n / 128)), n = 0 to 32
  function automatic logic [16:0] quarter_cosine(input logic [5:0] index);
    case (index)
      6'd0:    quarter_cosine = 17'd65536;
      6'd1:    quarter_cosine = 17'd65457;
      6'd2:    quarter_cosine = 17'd65220;
      6'd3:    quarter_cosine = 17'd64827;
      6'd4:    quarter_cosine = 17'd64277;
      6'd5:    quarter_cosine = 17'd63572;
      6'd6:    quarter_cosine = 17'd62714;
      6'd7:    quarter_cosine = 17'd61705;
      6'd8:    quarter_cosine = 17'd60547;
      6'd9:    quarter_cosine = 17'd59244;
      6'd10:   quarter_cosine = 17'd57798;
      6'd11:   quarter_cosine = 17'd56212;
      6'd12:   quarter_cosine = 17'd54491;
      6'd13:   quarter_cosine = 17'd52639;
      6'd14:   quarter_cosine = 17'd50660;
      6'd15:   quarter_cosine = 17'd48559;
      6'd16:   quarter_cosine = 17'd46341;
      6'd17:   quarter_cosine = 17'd44011;
      6'd18:   quarter_cosine = 17'd41576;
      6'd19:   quarter_cosine = 17'd39040;
      6'd20:   quarter_cosine = 17'd36410;
      6'd21:   quarter_cosine = 17'd33692;
      6'd22:   quarter_cosine = 17'd30893;
      6'd23:   quarter_cosine = 17'd28020;
      6'd24:   quarter_cosine = 17'd25080;
      6'd25:   quarter_cosine = 17'd22078;
      6'd26:   quarter_cosine = 17'd19024;
      6'd27:   quarter_cosine = 17'd15924;
      6'd28:   quarter_cosine = 17'd12785;
      6'd29:   quarter_cosine = 17'd9616;
      6'd30:   quarter_cosine = 17'd6424;
      6'd31:   quarter_cosine = 17'd3216;
      default: quarter_cosine = 17'd0;
    endcase
  endfunction

  // Store the banks, real part in bits 19:0
  logic [1:0][1:0]        write_enable;
  logic [1:0][1:0][5:0]   write_address;
  logic [1:0][1:0][39:0]  write_data;
  logic [1:0][1:0][5:0]   read_address;
  logic [1:0][1:0][39:0]  read_data;

  // Give every word its own clock gate, so the bank flip-flops need no hold multiplexer.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [39:0] words [64];

      for (genvar n = 0; n < 64; n++) begin : gen_word
        logic        word_clock;
        logic [39:0] word;

        aec_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable[b][h] && write_address[b][h] == 6'(n)),
          .test_enable (scan_en),
          .gated_clk   (word_clock)
        );

        always_ff @(posedge word_clock) begin
          word <= write_data[b][h];
        end

        assign words[n] = word;
      end

      assign read_data[b][h] = words[read_address[b][h]];
    end
  end

  // Control the transform
  logic       run_active;
  logic       issue_active;
  logic       run_bank;
  logic       run_inverse;
  logic       run_scaled;
  logic [2:0] run_stage;
  logic [5:0] run_butterfly;
  logic       issue;
  logic [1:0] bank_write_pending;

  logic fetch_valid;
  logic operand_valid;
  logic partial_valid;
  logic product_valid;
  logic result_valid;

  assign busy = run_active;
  assign issue = issue_active && !bank_write_pending[run_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      issue_active <= 1'b0;
      run_bank <= 1'b0;
      run_inverse <= 1'b0;
      run_scaled <= 1'b0;
      run_stage <= 3'd0;
      run_butterfly <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (cmd_start) begin
        run_active <= 1'b1;
        issue_active <= 1'b1;
        run_bank <= cmd_bank;
        run_inverse <= cmd_inverse;
        run_scaled <= cmd_scaled;
        run_stage <= 3'd0;
        run_butterfly <= 6'd0;
      end else if (issue) begin
        run_butterfly <= run_butterfly + 6'd1;
        if (run_butterfly == 6'd63) begin
          run_stage <= run_stage + 3'd1;
          if (run_stage == 3'd6) begin
            issue_active <= 1'b0;
          end
        end
      end else if (run_active && !issue_active && result_valid && !product_valid && !partial_valid
                   && !operand_valid && !fetch_valid) begin
        run_active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Address the butterfly
  // Butterfly n of stage s takes the words n with a 0 and a 1 inserted at bit s - 1. In this order a
  // stage reads every word at least 32 issues after the previous stage wrote it, which covers the
  // six-cycle pipeline, so the stages follow each other without a stall.
  logic [6:0] low_mask;
  logic [6:0] issue_a_address;
  logic [6:0] issue_b_address;
  logic [5:0] issue_twiddle;

  always_comb begin
    low_mask = (7'd1 << run_stage) - 7'd1;
    issue_a_address = ({1'b0, run_butterfly} & low_mask) | (({1'b0, run_butterfly} & ~low_mask) << 1);
    issue_b_address = issue_a_address | (7'd1 << run_stage);
    issue_twiddle = 6'(({1'b0, run_butterfly} & low_mask) << (3'd6 - run_stage));
  end

  // Pipeline the addresses to the write-back
  logic       fetch_a_half;
  logic [5:0] fetch_a_address;
  logic [5:0] fetch_b_address;
  logic [5:0] fetch_twiddle;
  logic       operand_a_half;
  logic [5:0] operand_a_address;
  logic [5:0] operand_b_address;
  logic       partial_a_half;
  logic [5:0] partial_a_address;
  logic [5:0] partial_b_address;
  logic       product_a_half;
  logic [5:0] product_a_address;
  logic [5:0] product_b_address;
  logic       result_a_half;
  logic [5:0] result_a_address;
  logic [5:0] result_b_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      operand_valid <= fetch_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      result_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_a_half <= ^issue_a_address;
    fetch_a_address <= issue_a_address[5:0];
    fetch_b_address <= issue_b_address[5:0];
    fetch_twiddle <= issue_twiddle;
    operand_a_half <= fetch_a_half;
    operand_a_address <= fetch_a_address;
    operand_b_address <= fetch_b_address;
    partial_a_half <= operand_a_half;
    partial_a_address <= operand_a_address;
    partial_b_address <= operand_b_address;
    product_a_half <= partial_a_half;
    product_a_address <= partial_a_address;
    product_b_address <= partial_b_address;
    result_a_half <= product_a_half;
    result_a_address <= product_a_address;
    result_b_address <= product_b_address;
  end

  // Look up the twiddle factor
  logic [5:0]         cosine_index;
  logic [5:0]         sine_index;
  logic               cosine_negative;
  logic signed [17:0] cosine_value;
  logic signed [17:0] sine_value;

  always_comb begin
    cosine_negative = fetch_twiddle > 6'd32;
    cosine_index = cosine_negative ? 6'd0 - fetch_twiddle : fetch_twiddle;
    sine_index = cosine_negative ? fetch_twiddle - 6'd32 : 6'd32 - fetch_twiddle;
    cosine_value = 18'(quarter_cosine(cosine_index));
    sine_value = 18'(quarter_cosine(sine_index));
  end

  // Fetch the operands
  // The complex product takes three real products: k1 = w_re (b_re + b_im), k2 = b_re (w_im - w_re)
  // and k3 = b_im (w_re + w_im), with t_re = k1 - k3 and t_im = k1 + k2. The sums of the twiddle
  // parts stay within 18 bits because |w_re| + |w_im| is at most 92,682.
  logic signed [17:0] fetch_twiddle_re;
  logic signed [17:0] fetch_twiddle_im;
  logic signed [19:0] fetch_b_re;
  logic signed [19:0] fetch_b_im;
  logic [39:0]        operand_a;
  logic signed [19:0] operand_b_re;
  logic signed [19:0] operand_b_im;
  logic signed [20:0] operand_b_sum;
  logic signed [17:0] twiddle_re;
  logic signed [17:0] twiddle_difference;
  logic signed [17:0] twiddle_sum;

  assign fetch_twiddle_re = cosine_negative ? -cosine_value : cosine_value;
  assign fetch_twiddle_im = run_inverse ? sine_value : -sine_value;
  assign fetch_b_re = read_data[run_bank][!fetch_a_half][19:0];
  assign fetch_b_im = read_data[run_bank][!fetch_a_half][39:20];

  always_ff @(posedge clk) begin
    operand_a <= read_data[run_bank][fetch_a_half];
    operand_b_re <= fetch_b_re;
    operand_b_im <= fetch_b_im;
    operand_b_sum <= 21'(fetch_b_re) + 21'(fetch_b_im);
    twiddle_re <= fetch_twiddle_re;
    twiddle_difference <= fetch_twiddle_im - fetch_twiddle_re;
    twiddle_sum <= fetch_twiddle_re + fetch_twiddle_im;
  end

  // Multiply, in two halves of each twiddle part
  logic signed [30:0] partial_k1_low;
  logic signed [29:0] partial_k1_high;
  logic signed [29:0] partial_k2_low;
  logic signed [28:0] partial_k2_high;
  logic signed [29:0] partial_k3_low;
  logic signed [28:0] partial_k3_high;
  logic [39:0]        partial_a;

  always_ff @(posedge clk) begin
    partial_k1_low <= operand_b_sum * $signed({1'b0, twiddle_re[8:0]});
    partial_k1_high <= operand_b_sum * $signed(twiddle_re[17:9]);
    partial_k2_low <= operand_b_re * $signed({1'b0, twiddle_difference[8:0]});
    partial_k2_high <= operand_b_re * $signed(twiddle_difference[17:9]);
    partial_k3_low <= operand_b_im * $signed({1'b0, twiddle_sum[8:0]});
    partial_k3_high <= operand_b_im * $signed(twiddle_sum[17:9]);
    partial_a <= operand_a;
  end

  // Join the halves and round by 16 bits
  logic signed [37:0] joined_re;
  logic signed [37:0] joined_im;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic [39:0]        product_a;

  always_comb begin
    joined_re = (38'(partial_k1_high) - 38'(partial_k3_high)) * 38'sd512
                + 38'(partial_k1_low) - 38'(partial_k3_low) + 38'sd32768;
    joined_im = (38'(partial_k1_high) + 38'(partial_k2_high)) * 38'sd512
                + 38'(partial_k1_low) + 38'(partial_k2_low) + 38'sd32768;
  end

  always_ff @(posedge clk) begin
    product_re <= joined_re[37:16];
    product_im <= joined_im[37:16];
    product_a <= partial_a;
  end

  // Add, scale and saturate
  logic signed [19:0] product_a_re;
  logic signed [19:0] product_a_im;
  logic signed [22:0] sum_re;
  logic signed [22:0] sum_im;
  logic signed [22:0] difference_re;
  logic signed [22:0] difference_im;
  logic [39:0]        result_a;
  logic [39:0]        result_b;

  assign product_a_re = product_a[19:0];
  assign product_a_im = product_a[39:20];

  // Round a scaled stage through the carry input, then shift
  always_comb begin
    sum_re = 23'(product_a_re) + 23'(product_re) + 23'(run_scaled);
    sum_im = 23'(product_a_im) + 23'(product_im) + 23'(run_scaled);
    difference_re = 23'(product_a_re) - 23'(product_re) + 23'(run_scaled);
    difference_im = 23'(product_a_im) - 23'(product_im) + 23'(run_scaled);
    if (run_scaled) begin
      sum_re = sum_re >>> 1;
      sum_im = sum_im >>> 1;
      difference_re = difference_re >>> 1;
      difference_im = difference_im >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    result_a <= {saturate20(24'(sum_im)), saturate20(24'(sum_re))};
    result_b <= {saturate20(24'(difference_im)), saturate20(24'(difference_re))};
  end

  // Capture the load
  logic [1:0]  load_enable;
  logic        load_bank;
  logic [6:0]  load_address0;
  logic [6:0]  load_address1;
  logic [19:0] load_re0;
  logic [19:0] load_re1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_enable <= 2'b00;
    end else begin
      load_enable <= ld_en;
    end
  end

  always_ff @(posedge clk) begin
    load_bank <= ld_bank;
    load_address0 <= reverse7(ld_index);
    load_address1 <= reverse7(ld_index + 7'd1);
    load_re0 <= ld_re0;
    load_re1 <= ld_re1;
  end

  // Capture the spectrum writes
  port_state_t [1:0]  port_state;
  logic [1:0]         port_add;
  logic [1:0][6:0]    port_address0;
  logic [1:0][6:0]    port_address1;
  logic [1:0]         port_zero_bin;
  logic [1:0][19:0]   port_a_re;
  logic [1:0][19:0]   port_a_im;
  logic [1:0][19:0]   port_b_re;
  logic [1:0][19:0]   port_b_im;
  logic [1:0][39:0]   port_old;
  logic [1:0]         port_write;
  logic [1:0]         port_half;
  logic [1:0][5:0]    port_address;
  logic [1:0][39:0]   port_data;

  for (genvar b = 0; b < 2; b++) begin : gen_port
    logic               second_word;
    logic signed [19:0] a_re;
    logic signed [19:0] a_im;
    logic signed [19:0] b_re;
    logic signed [19:0] b_im;
    logic signed [19:0] base_re;
    logic signed [19:0] base_im;
    logic signed [21:0] word_re;
    logic signed [21:0] word_im;

    assign second_word = port_state[b] == PORT_WRITE1;
    assign a_re = port_a_re[b];
    assign a_im = port_a_im[b];
    assign b_re = port_b_re[b];
    assign b_im = port_b_im[b];
    assign base_re = port_add[b] ? port_old[b][19:0] : 20'd0;
    assign base_im = port_add[b] ? port_old[b][39:20] : 20'd0;

    // Form one word of the Hermitian pair of A + jB and add it to the old word
    always_comb begin
      if (port_zero_bin[b]) begin
        word_re = 22'(base_re) + 22'(second_word ? a_im : a_re);
        word_im = 22'(base_im) + 22'(second_word ? b_im : b_re);
      end else if (!second_word) begin
        word_re = 22'(base_re) + 22'(a_re) - 22'(b_im);
        word_im = 22'(base_im) + 22'(a_im) + 22'(b_re);
      end else begin
        word_re = 22'(base_re) + 22'(a_re) + 22'(b_im);
        word_im = 22'(base_im) + 22'(b_re) - 22'(a_im);
      end
    end

    assign port_write[b] = port_state[b] == PORT_WRITE0 || second_word;
    assign port_half[b] = second_word ? ^port_address1[b] : ^port_address0[b];
    assign port_address[b] = second_word ? port_address1[b][5:0] : port_address0[b][5:0];
    assign port_data[b] = {saturate20(24'(word_im)), saturate20(24'(word_re))};
    assign bank_write_pending[b] = port_state[b] != PORT_IDLE && !second_word;

    // Step the port
    // A write takes the two words in the two cycles after the request, and an add reads them in the
    // two cycles before. Nothing else touches the bank meanwhile, so the port never waits for a half.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_state[b] <= PORT_IDLE;
      end else if (sw_en[b]) begin
        port_state[b] <= sw_add[b] ? PORT_READ0 : PORT_WRITE0;
      end else begin
        case (port_state[b])
          PORT_READ0: port_state[b] <= PORT_READ1;
          PORT_READ1: port_state[b] <= PORT_WRITE0;
          PORT_WRITE0: port_state[b] <= PORT_WRITE1;
          default: port_state[b] <= PORT_IDLE;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (sw_en[b]) begin
        port_add[b] <= sw_add[b];
        port_address0[b] <= reverse7({1'b0, sw_bin[b]});
        port_address1[b] <= sw_bin[b] == 6'd0 ? 7'd1 : reverse7(7'd0 - {1'b0, sw_bin[b]});
        port_zero_bin[b] <= sw_bin[b] == 6'd0;
        port_a_re[b] <= sw_a_en[b] ? sw_a_re[b] : 20'd0;
        port_a_im[b] <= sw_a_en[b] ? sw_a_im[b] : 20'd0;
        port_b_re[b] <= sw_b_en[b] ? sw_b_re[b] : 20'd0;
        port_b_im[b] <= sw_b_en[b] ? sw_b_im[b] : 20'd0;
      end
    end

    // Capture the old word of an add
    logic capture_half;

    assign capture_half = port_state[b] == PORT_READ1 ? ^port_address0[b] : ^port_address1[b];

    always_ff @(posedge clk) begin
      if (port_state[b] == PORT_READ1 || port_state[b] == PORT_WRITE0) begin
        port_old[b] <= read_data[b][capture_half];
      end
    end
  end

  // Select the read addresses
  logic       external_half0;
  logic [5:0] external_address1;
  logic       external_both;

  always_comb begin
    external_half0 = ^rd_index;
    external_both = !rd_spectrum || rd_index[5:0] == 6'd0;
    external_address1 = rd_spectrum ? 6'd0 : {rd_index[5:1], 1'b1};
  end

  for (genvar b = 0; b < 2; b++) begin : gen_read_port
    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic butterfly_read;
      logic external_read;
      logic add_read0;
      logic add_read1;

      always_comb begin
        butterfly_read = issue && run_bank == 1'(b);
        external_read = rd_en && rd_bank == 1'(b) && (external_half0 == 1'(h) || external_both);
        add_read0 = port_state[b] == PORT_READ0 && (^port_address0[b]) == 1'(h);
        add_read1 = port_state[b] == PORT_READ1 && (^port_address1[b]) == 1'(h);
      end

      always_ff @(posedge clk) begin
        if (butterfly_read) begin
          read_address[b][h] <= (^issue_a_address) == 1'(h) ? issue_a_address[5:0] : issue_b_address[5:0];
        end else if (external_read) begin
          read_address[b][h] <= external_half0 == 1'(h) ? rd_index[5:0] : external_address1;
        end else if (add_read0) begin
          read_address[b][h] <= port_address0[b][5:0];
        end else if (add_read1) begin
          read_address[b][h] <= port_address1[b][5:0];
        end
      end
    end
  end

  // Assemble the write buses
  for (genvar b = 0; b < 2; b++) begin : gen_write_port
    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic butterfly_write;
      logic load_write0;
      logic load_write1;
      logic spectrum_write;

      always_comb begin
        butterfly_write = result_valid && run_bank == 1'(b);
        load_write0 = load_enable[0] && load_bank == 1'(b) && (^load_address0) == 1'(h);
        load_write1 = load_enable[1] && load_bank == 1'(b) && (^load_address1) == 1'(h);
        spectrum_write = port_write[b] && port_half[b] == 1'(h);

        write_enable[b][h] = butterfly_write || load_write0 || load_write1 || spectrum_write;
        if (butterfly_write) begin
          write_address[b][h] = result_a_half == 1'(h) ? result_a_address : result_b_address;
          write_data[b][h] = result_a_half == 1'(h) ? result_a : result_b;
        end else if (load_write0) begin
          write_address[b][h] = load_address0[5:0];
          write_data[b][h] = {20'd0, load_re0};
        end else if (load_write1) begin
          write_address[b][h] = load_address1[5:0];
          write_data[b][h] = {20'd0, load_re1};
        end else begin
          write_address[b][h] = port_address[b];
          write_data[b][h] = port_data[b];
        end
      end

      // Check that one source writes a half at a time
      always @(posedge clk) begin
        if (rst_n) begin
          assert (32'(butterfly_write) + 32'(load_write0) + 32'(load_write1) + 32'(spectrum_write) <= 32'd1)
          else $error("aec_fft: two writes into bank %0d half %0d", b, h);
        end
      end
    end
  end

  // Drive the read port
  logic        external_valid;
  logic        external_bank;
  logic        external_half;
  logic        external_zero_bin;
  logic [39:0] external_word0;
  logic [39:0] external_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      external_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      external_valid <= rd_en;
      rd_valid <= external_valid;
    end
  end

  always_ff @(posedge clk) begin
    external_bank <= rd_bank;
    external_half <= external_half0;
    external_zero_bin <= rd_spectrum && rd_index[5:0] == 6'd0;
  end

  assign external_word0 = read_data[external_bank][external_half];
  assign external_word1 = read_data[external_bank][!external_half];

  always_ff @(posedge clk) begin
    if (external_valid) begin
      rd_re0 <= external_word0[19:0];
      rd_im0 <= external_zero_bin ? external_word1[19:0] : external_word0[39:20];
      rd_re1 <= external_word1[19:0];
      rd_im1 <= external_word1[39:20];
    end
  end

  // Check the use of the ports
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_start && busy))
      else $error("aec_fft: transform started while busy");
      assert (!(busy && ld_en != 2'b00 && ld_bank == run_bank))
      else $error("aec_fft: load into the bank under transform");
      assert (!(busy && sw_en[run_bank]))
      else $error("aec_fft: spectrum write into the bank under transform");
      assert (!(busy && rd_en && rd_bank == run_bank))
      else $error("aec_fft: read of the bank under transform");
      assert (!(ld_en == 2'b11 && ld_index[0]))
      else $error("aec_fft: load pair at an odd index");
      assert (!(rd_en && !rd_spectrum && rd_index[0]))
      else $error("aec_fft: read pair at an odd index");
      assert (!(rd_en && rd_spectrum && rd_index[6]))
      else $error("aec_fft: bin word above 63");
      assert (!(rd_en && (bank_write_pending[rd_bank] || sw_en[rd_bank] || (ld_en != 2'b00 && ld_bank == rd_bank))))
      else $error("aec_fft: read of bank %0d before its writes have landed", rd_bank);
      assert (!(sw_en[0] && bank_write_pending[0]))
      else $error("aec_fft: spectrum write on port 0 before the previous one ended");
      assert (!(sw_en[1] && bank_write_pending[1]))
      else $error("aec_fft: spectrum write on port 1 before the previous one ended");
    end
  end

endmodule
