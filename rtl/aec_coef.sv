// Rawson-AEC coefficient update

module aec_coef (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_clear,
  input  logic        term_valid,
  input  logic [19:0] term_re,
  input  logic [19:0] term_im,
  input  logic        err_valid,
  input  logic [15:0] err_value,

  input  logic        step_start,
  input  logic [1:0]  step_channel,
  output logic        step_busy,

  input  logic [3:0]  mu_coef,
  input  logic [31:0] coef_delta,
  input  logic        clear,

  input  logic        wr_en,
  input  logic [2:0]  wr_index,
  input  logic [15:0] wr_data,

  output logic [63:0] a2,
  output logic [63:0] a3
);

  localparam int WIDTH = 38;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETUP,
    CHECK,
    DIVIDE,
    WRITE
  } state_t;

  logic signed [15:0]      coefficient [8];

  logic signed [15:0]      term_square;
  logic signed [15:0]      term_cube;
  logic                    term_full;
  logic signed [15:0]      error_hold;
  logic                    error_full;
  logic                    take;
  logic                    sequence_free;

  logic signed [15:0]      pair_error;
  logic signed [15:0]      pair_square;
  logic signed [15:0]      pair_cube;
  logic [3:0]              phase;
  logic signed [15:0]      factor_x;
  logic signed [15:0]      factor_y;
  logic signed [23:0]      partial_high;
  logic signed [24:0]      partial_low;
  logic [3:0]              partial_phase;
  logic signed [WIDTH-1:0] correlation [4];

  state_t                  state;
  logic                    second;
  logic [3:0]              count;
  logic signed [WIDTH-1:0] gain;
  logic [WIDTH-1:0]        energy;
  logic [WIDTH-1:0]        magnitude;
  logic [WIDTH-1:0]        divisor;
  logic [WIDTH-1:0]        remainder;
  logic [WIDTH:0]          shifted;
  logic signed [WIDTH+1:0] trial;
  logic [14:0]             dividend_bits;
  logic [14:0]             quotient;
  logic                    negative;
  logic [14:0]             quotient_square;
  logic                    negative_square;
  logic [1:0]              channel;
  logic                    clamped;
  logic [14:0]             step_size;
  (* keep *) logic         coef_write;

  // Round a filtered term to 16 bits
  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Step a coefficient by a signed quotient
  function automatic logic signed [15:0] stepped(input logic signed [15:0] a, input logic [14:0] q,
                                                  input logic sign, input logic [3:0] shift);
    logic signed [16:0] change;
    logic signed [16:0] sum;
    change = $signed({2'b00, q >> shift});
    sum    = sign ? 17'(a) - change : 17'(a) + change;
    if (sum > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (sum < -17'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  // Hold each stream until its partner arrives
  assign sequence_free = phase == 4'd0 || phase[3];
  assign take          = term_full && error_full && sequence_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_full  <= 1'b0;
      error_full <= 1'b0;
    end else if (acc_clear) begin
      term_full  <= 1'b0;
      error_full <= 1'b0;
    end else begin
      if (term_valid) begin
        term_full <= 1'b1;
      end else if (take) begin
        term_full <= 1'b0;
      end
      if (err_valid) begin
        error_full <= 1'b1;
      end else if (take) begin
        error_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      term_square <= sat16(term_re);
      term_cube   <= sat16(term_im);
    end
    if (err_valid) begin
      error_hold <= err_value;
    end
    if (take) begin
      pair_error  <= error_hold;
      pair_square <= term_square;
      pair_cube   <= term_cube;
    end
  end

  // Run the four products of a pair on one multiplier
  // The phase is one-hot: e s2, s2 s2, e s3, s3 s3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (take) begin
      phase <= 4'b0001;
    end else begin
      phase <= {phase[2:0], 1'b0};
    end
  end

  always_comb begin
    factor_x = pair_square;
    factor_y = pair_error;
    if (phase[1]) begin
      factor_x = pair_square;
      factor_y = pair_square;
    end else if (phase[2]) begin
      factor_x = pair_cube;
      factor_y = pair_error;
    end else if (phase[3]) begin
      factor_x = pair_cube;
      factor_y = pair_cube;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_phase <= '0;
    end else begin
      partial_phase <= phase;
    end
  end

  always_ff @(posedge clk) begin
    partial_high <= $signed(factor_y[15:8]) * factor_x;
    partial_low  <= $signed({1'b0, factor_y[7:0]}) * factor_x;
  end

  // Accumulate G2, P2, G3 and P3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        correlation[i] <= '0;
      end
    end else if (acc_clear) begin
      for (int i = 0; i < 4; i++) begin
        correlation[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (partial_phase[i]) begin
          correlation[i] <= correlation[i] + (WIDTH'(partial_high) <<< 8) + WIDTH'(partial_low);
        end
      end
    end
  end

  // Divide |G| 2^13 by P + COEF_DELTA + 1
  // A quotient of 2^15 or more is clamped, which (|G| >> 2) >= D tells at
  // once, so only 15 quotient bits are divided out.
  assign shifted = {remainder[WIDTH-1:0], dividend_bits[14]};
  assign trial   = $signed({1'b0, shifted}) - $signed({2'b00, divisor});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      second    <= 1'b0;
      count     <= '0;
      step_busy <= 1'b0;
      channel   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (step_start) begin
            state     <= DRAIN;
            second    <= 1'b0;
            step_busy <= 1'b1;
            channel   <= step_channel;
          end
        end
        DRAIN: begin
          if (!term_full && !error_full && phase == 4'd0 && partial_phase == 4'd0) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= DIVIDE;
          count <= 4'd14;
        end
        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            if (second) begin
              state <= WRITE;
            end else begin
              state  <= SETUP;
              second <= 1'b1;
            end
          end
        end
        WRITE: begin
          state     <= IDLE;
          step_busy <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign gain   = second ? correlation[2] : correlation[0];
  assign energy = second ? correlation[3] : correlation[1];

  always_ff @(posedge clk) begin
    case (state)
      SETUP: begin
        magnitude <= gain[WIDTH-1] ? WIDTH'(-gain) : gain;
        negative  <= gain[WIDTH-1];
        divisor   <= energy + WIDTH'(coef_delta) + WIDTH'(1);
        if (second) begin
          quotient_square <= clamped ? '1 : quotient;
          negative_square <= negative;
        end
      end
      CHECK: begin
        remainder     <= {2'b00, magnitude[WIDTH-1:2]};
        dividend_bits <= {magnitude[1:0], 13'd0};
        quotient      <= '0;
        clamped       <= {3'b000, magnitude[WIDTH-1:2]} >= {1'b0, divisor};
      end
      DIVIDE: begin
        dividend_bits <= {dividend_bits[13:0], 1'b0};
        quotient      <= {quotient[13:0], !trial[WIDTH+1]};
        remainder     <= trial[WIDTH+1] ? shifted[WIDTH-1:0] : trial[WIDTH-1:0];
      end
      default: begin
      end
    endcase
  end

  // Write the stepped coefficients
  // coef_write is the only enable of a step write and is kept as one net, so
  // that a later metal change can gate it.
  assign coef_write = state == WRITE;
  assign step_size  = clamped ? '1 : quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        coefficient[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (clear) begin
          coefficient[i] <= '0;
        end else if (wr_en && wr_index == 3'(i)) begin
          coefficient[i] <= wr_data;
        end else if (coef_write && 2'(i >> 1) == channel) begin
          if (i[0]) begin
            coefficient[i] <= stepped(coefficient[i], step_size, negative, mu_coef);
          end else begin
            coefficient[i] <= stepped(coefficient[i], quotient_square, negative_square, mu_coef);
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      a2[16*c +: 16] = coefficient[2*c];
      a3[16*c +: 16] = coefficient[2*c + 1];
    end
  end

  // Check the stream order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(term_valid && term_full && !take))
        else $error("aec_coef: term ahead of its error");
      assert (!(err_valid && error_full && !take))
        else $error("aec_coef: error ahead of its term");
      assert (!(step_start && step_busy))
        else $error("aec_coef: step while busy");
    end
  end

endmodule
