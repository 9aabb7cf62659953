// Rawson-AEC 512x64 SRAM wrapper

module aec_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en_q;
  logic        bist_rd_q;
  logic        bist_wr_q;
  logic [8:0]  bist_addr_q;
  logic        bist_pattern_q;
  logic        bist_check_q;
  logic        bist_clear_q;
  logic        read_issued;
  logic        read_pending;
  logic [63:0] macro_dout;
  logic        mismatch;
  logic        bist_change;
  logic        bist_clk;
  logic        read_clk;

  // Clock the BIST registers only when the bus changes or the check acts
  // The bus rests while no BIST runs, so these registers would otherwise be
  // clocked in every functional cycle for nothing.
  assign bist_change = {bist_en, bist_rd, bist_wr, bist_addr, bist_pattern, bist_check, bist_clear}
                    != {bist_en_q, bist_rd_q, bist_wr_q, bist_addr_q, bist_pattern_q, bist_check_q, bist_clear_q};

  aec_clock_gate gate_bist (
    .clk         (clk),
    .enable      (bist_change | bist_clear_q | bist_check_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // Register the BIST bus beside the macro
  // The bus spans the die, so every BIST signal acts one cycle after the bus
  // carries it, and the read-to-check distance stays two cycles.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q      <= 1'b0;
      bist_rd_q      <= 1'b0;
      bist_wr_q      <= 1'b0;
      bist_addr_q    <= '0;
      bist_pattern_q <= 1'b0;
      bist_check_q   <= 1'b0;
      bist_clear_q   <= 1'b0;
    end else begin
      bist_en_q      <= bist_en;
      bist_rd_q      <= bist_rd;
      bist_wr_q      <= bist_wr;
      bist_addr_q    <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_check_q   <= bist_check;
      bist_clear_q   <= bist_clear;
    end
  end

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en | wr_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_rd_q | bist_wr_q),
    .A_BIST_WEN  (bist_wr_q),
    .A_BIST_REN  (bist_rd_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_pattern_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Track the read that the macro serves
  assign read_issued = bist_en_q ? bist_rd_q : rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issued;
    end
  end

  // Load the pin register only after a read
  aec_clock_gate gate_read (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

  // Compare with the pattern
  assign mismatch = rd_data != {64{bist_pattern_q}};

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bist_check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // Check one access per cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en));
    end
  end

endmodule
