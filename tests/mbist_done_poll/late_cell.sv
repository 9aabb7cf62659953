// Rawson-AEC SRAM cell that fails after its last BIST write

module mbist_done_poll_late_cell (
  input logic       clk,
  input logic       bist_en,
  input logic       bist_men,
  input logic       bist_wen,
  input logic       bist_ren,
  input logic [8:0] bist_addr
);

  // March C- writes every address five times and reads it five times. The
  // last read of address 511 is the last read of the whole test, and the
  // only one after the fifth write there.
  localparam int ADDRESS    = 511;
  localparam int POSITION   = 40;
  localparam int LAST_WRITE = 5;

  string path;
  bit    armed = 1'b0;
  int    writes = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pick the faulty instance, half 0 of the x squared delay line (fail bit 20)
  initial begin
    path = $sformatf("%m");
    if (contains(path, "u_delay.gen_line[4].")) begin
      armed = 1'b1;
      mbist_done_poll_tb.fault_sites++;
    end
  end

  // Count the BIST writes of the address and the reads that find the cell stuck
  always @(posedge clk) begin
    if (armed && !bist_en) begin
      writes = 0;
    end else if (armed && bist_men && bist_wen && bist_addr == ADDRESS) begin
      writes++;
    end else if (armed && bist_men && bist_ren && bist_addr == ADDRESS && writes >= LAST_WRITE) begin
      mbist_done_poll_tb.fault_reads++;
    end
  end

  // Hold the cell at 1 from the last write to the end of the test
  always @(negedge clk) begin
    if (armed && bist_en && writes >= LAST_WRITE) begin
      i_SRAM_1P_behavioral_bm_bist.memory[ADDRESS][POSITION] <= 1'b1;
    end
  end

endmodule

// Place the cell in the models of the 512x64 SRAMs
// The bind names the macro's model, as tb/rawson_aec_stuck_cell.sv does, and
// one instance is chosen by name.
bind RM_IHPSG13_1P_512x64_c2_bm_bist mbist_done_poll_late_cell u_late_cell (
  .clk       (A_BIST_CLK),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR)
);
