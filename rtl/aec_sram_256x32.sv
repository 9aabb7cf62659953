// Rawson-AEC 256x32 SRAM wrapper

module aec_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  output logic [31:0] rd_data,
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
  logic [7:0]  bist_addr_q;
  logic        bist_pattern_q;
  logic        bist_check_q;
  logic        bist_clear_q;
  logic        bist_upper;
  logic        bist_upper_q;
  logic        bist_upper_qq;
  logic        read_issued;
  logic        read_pending;
  logic [31:0] macro_dout;
  logic        mismatch;

  // Register the BIST bus beside the macro
  // The bus spans the die, so every BIST signal acts one cycle after the bus
  // carries it, and the read-to-check distance stays two cycles. Accesses to
  // the upper 256 addresses are dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q      <= 1'b0;
      bist_rd_q      <= 1'b0;
      bist_wr_q      <= 1'b0;
      bist_addr_q    <= '0;
      bist_pattern_q <= 1'b0;
      bist_check_q   <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_upper     <= 1'b0;
    end else begin
      bist_en_q      <= bist_en;
      bist_rd_q      <= bist_rd & ~bist_addr[8];
      bist_wr_q      <= bist_wr & ~bist_addr[8];
      bist_addr_q    <= bist_addr[7:0];
      bist_pattern_q <= bist_pattern;
      bist_check_q   <= bist_check;
      bist_clear_q   <= bist_clear;
      bist_upper     <= bist_rd & bist_addr[8];
    end
  end

  // Follow dropped reads to their check cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_upper_q  <= 1'b0;
      bist_upper_qq <= 1'b0;
    end else begin
      bist_upper_q  <= bist_upper;
      bist_upper_qq <= bist_upper_q;
    end
  end

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en | wr_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_en),
    .A_ADDR      (wr_en ? wr_addr : rd_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_rd_q | bist_wr_q),
    .A_BIST_WEN  (bist_wr_q),
    .A_BIST_REN  (bist_rd_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{bist_pattern_q}}),
    .A_BIST_BM   ({32{1'b1}})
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
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

  // Compare with the pattern
  assign mismatch = rd_data != {32{bist_pattern_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bist_check_q && !bist_upper_qq && mismatch) begin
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
