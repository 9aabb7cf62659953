// Rawson-AEC port and SRAM write trace

package gating_trace_file;
  int handle = 0;
endpackage

// Ports, each group on the edge opposite to its launch
module gating_port_trace (
  input logic        clk,
  input logic        pclk,
  input logic        tck,
  input logic [63:0] out_cancel,
  input logic [63:0] out_estimate,
  input logic        out_strobe,
  input logic [31:0] apb_rdata,
  input logic        apb_ready,
  input logic        apb_slverr,
  input logic        tdo,
  input logic        tdo_en
);

  timeunit 1ns;
  timeprecision 1ps;

  string       path;
  logic [128:0] east_last = 'x;
  logic [33:0]  apb_last = 'x;
  logic [1:0]   tap_last = 'x;

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0);
  endfunction

  // Open the trace named by +gating_trace=
  initial begin
    if ($value$plusargs("gating_trace=%s", path)) begin
      gating_trace_file::handle = $fopen(path, "w");
      if (gating_trace_file::handle == 0) begin
        rawson_aec_tb.fail($sformatf("gating: cannot write %s", path));
      end
    end
  end

  // Record every change as seen at the sampling edge
  always @(negedge clk) begin
    if (gating_trace_file::handle != 0 && {out_strobe, out_estimate, out_cancel} !== east_last) begin
      $fdisplay(gating_trace_file::handle, "%0d east %b %h %h", picoseconds(), out_strobe, out_estimate, out_cancel);
      east_last = {out_strobe, out_estimate, out_cancel};
    end
  end

  always @(negedge pclk) begin
    if (gating_trace_file::handle != 0 && {apb_slverr, apb_ready, apb_rdata} !== apb_last) begin
      $fdisplay(gating_trace_file::handle, "%0d apb %b %b %h", picoseconds(), apb_slverr, apb_ready, apb_rdata);
      apb_last = {apb_slverr, apb_ready, apb_rdata};
    end
  end

  always @(posedge tck) begin
    if (gating_trace_file::handle != 0 && {tdo_en, tdo} !== tap_last) begin
      $fdisplay(gating_trace_file::handle, "%0d tap %b %b", picoseconds(), tdo_en, tdo);
      tap_last = {tdo_en, tdo};
    end
  end

  final begin
    if (gating_trace_file::handle != 0) begin
      $fclose(gating_trace_file::handle);
      gating_trace_file::handle = 0;
    end
  end

endmodule

// Macro writes on the functional and the BIST port
module gating_write_trace #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [DATA_BITS-1:0]    A_DIN,
  input logic                    A_BIST_CLK,
  input logic                    A_BIST_EN,
  input logic                    A_BIST_MEN,
  input logic                    A_BIST_WEN,
  input logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input logic [DATA_BITS-1:0]    A_BIST_DIN
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge A_CLK) begin
    if (gating_trace_file::handle != 0 && A_BIST_EN !== 1'b1 && A_MEN !== 1'b0 && A_WEN !== 1'b0) begin
      $fdisplay(gating_trace_file::handle, "%0d write %m %h %h", longint'($realtime * 1000.0), A_ADDR, A_DIN);
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (gating_trace_file::handle != 0 && A_BIST_EN !== 1'b0 && A_BIST_MEN !== 1'b0 && A_BIST_WEN !== 1'b0) begin
      $fdisplay(gating_trace_file::handle, "%0d bist_write %m %h %h", longint'($realtime * 1000.0), A_BIST_ADDR, A_BIST_DIN);
    end
  end

endmodule

bind rawson_aec gating_port_trace gating_trace (.*);

bind RM_IHPSG13_1P_512x64_c2_bm_bist gating_write_trace #(.ADDRESS_BITS(9), .DATA_BITS(64)) gating_writes (.*);

bind RM_IHPSG13_1P_256x32_c2_bm_bist gating_write_trace #(.ADDRESS_BITS(8), .DATA_BITS(32)) gating_writes (.*);
