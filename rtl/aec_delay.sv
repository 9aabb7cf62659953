// Rawson-AEC spectral delay lines

module aec_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dw_valid,
  input  logic [1:0]  dw_term,
  input  logic [4:0]  dw_slot,
  input  logic [5:0]  dw_bin,
  input  logic [19:0] dw_re,
  input  logic [19:0] dw_im,

  input  logic        step_valid,
  input  logic [2:0]  step_mode,
  input  logic [4:0]  step_slot,
  input  logic [5:0]  step_bin,

  output logic        bc_valid,
  output logic [15:0] bc_x1_re,
  output logic [15:0] bc_x1_im,
  output logic [15:0] bc_x2_re,
  output logic [15:0] bc_x2_im,
  output logic [15:0] bc_x3_re,
  output logic [15:0] bc_x3_im,

  input  logic        clear_en,
  input  logic [8:0]  clear_addr,

  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [5:0]  bist_fail
);

  localparam logic [2:0] MODE_WREAD = 3'd5;

  logic        read;
  logic [5:0]  read_enable;
  logic [8:0]  read_address;
  logic        read_1;
  logic        read_2;
  logic        half_1;
  logic        half_2;
  logic        odd_1;
  logic        odd_2;
  logic [63:0] pin_data [6];
  logic [31:0] word [3];

  logic [31:0] dw_word;
  logic [31:0] even_word;
  logic [5:0]  write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  // Round a transform output to 16 bits
  function automatic logic [15:0] narrow(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd8) >>> 4;
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Read the slot and bin word of every term
  // The reads leave in the step's own cycle, so that the broadcast register
  // holds the terms exactly 3 cycles after the step.
  assign read         = step_valid && step_mode != MODE_WREAD;
  assign read_address = {step_slot[3:0], step_bin[5:1]};

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      read_enable[2*t]     = read && !step_slot[4];
      read_enable[2*t + 1] = read && step_slot[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1   <= 1'b0;
      read_2   <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      read_1   <= read;
      read_2   <= read_1;
      bc_valid <= read_2;
    end
  end

  always_ff @(posedge clk) begin
    half_1 <= step_slot[4];
    half_2 <= half_1;
    odd_1  <= step_bin[0];
    odd_2  <= odd_1;
  end

  // Delay-line SRAMs
  for (genvar i = 0; i < 6; i++) begin : gen_line
    aec_sram_512x64 u_line (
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

  // Select the half and the bin word for the broadcast
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      if (odd_2) begin
        word[t] = half_2 ? pin_data[2*t + 1][63:32] : pin_data[2*t][63:32];
      end else begin
        word[t] = half_2 ? pin_data[2*t + 1][31:0] : pin_data[2*t][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    bc_x1_re <= word[0][15:0];
    bc_x1_im <= word[0][31:16];
    bc_x2_re <= word[1][15:0];
    bc_x2_im <= word[1][31:16];
    bc_x3_re <= word[2][15:0];
    bc_x3_im <= word[2][31:16];
  end

  // Pair two bin words and write them with the odd one
  logic even_clk;
  logic write_clk;

  assign dw_word = {narrow(dw_im), narrow(dw_re)};

  aec_clock_gate gate_even (
    .clk         (clk),
    .enable      ((dw_valid && !dw_bin[0]) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    if (dw_valid && !dw_bin[0]) begin
      even_word <= dw_word;
    end
  end

  // Clock the write port only around a write
  // The address and data load in every cycle that can lead to a write and
  // hold otherwise, which the macro never sees because A_MEN is low then.
  aec_clock_gate gate_write (
    .clk         (clk),
    .enable      (clear_en | dw_valid | (|write_enable) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= '0;
      if (clear_en) begin
        write_enable <= '1;
      end else if (dw_valid && dw_bin[0]) begin
        write_enable[2*dw_term + {1'b0, dw_slot[4]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (clear_en) begin
      write_address <= clear_addr;
      write_data    <= '0;
    end else if (dw_valid) begin
      write_address <= {dw_slot[3:0], dw_bin[5:1]};
      write_data    <= {dw_word, even_word};
    end
  end

  // Check the write order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dw_valid && dw_term > 2'd2))
        else $error("aec_delay: term out of range");
      assert (!(dw_valid && clear_en))
        else $error("aec_delay: bin word during the clear");
    end
  end

endmodule
