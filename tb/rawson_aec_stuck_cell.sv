// Rawson-AEC stuck SRAM cell

module rawson_aec_tb_stuck_cell (
  input logic clk
);

  string path;
  bit    armed = 1'b0;
  int    address = 0;
  int    position = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pick the faulty instances
  initial begin
    path = $sformatf("%m");
    if (contains(path, "u_delay.gen_line[3].")) begin
      armed = 1'b1;
      address = 37;
      position = 5;
    end
    if (contains(path, "gen_lane[1].u_lane.gen_weight[7].")) begin
      armed = 1'b1;
      address = 300;
      position = 50;
    end
    if (armed) begin
      rawson_aec_tb.fault_sites++;
    end
  end

  // Hold the cell at 1
  always @(negedge clk) begin
    if (armed && rawson_aec_tb.plant_faults) begin
      i_SRAM_1P_behavioral_bm_bist.memory[address][position] <= 1'b1;
    end
  end

endmodule

// Place the cell in the models of the 512x64 SRAMs
// The bind names the macro's model, which keeps its module name in the RTL and
// in every netlist. Two instances are chosen by name, and the cell is set again
// on every falling clock edge while the bench plants faults.
bind RM_IHPSG13_1P_512x64_c2_bm_bist rawson_aec_tb_stuck_cell u_stuck_cell (.clk(A_CLK));
