// Rawson-AEC JTAG driver tasks

// Take one tck cycle with tms and tdi, sampling tdo at the rising edge
task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value, output logic tdo_enabled);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
  tdo_enabled = tdo_en;
  @(negedge tck);
endtask

// Move from Run-Test/Idle through a scan of the IR or a DR and back
task automatic jtag_scan(input bit instruction, input int length, input logic [31:0] data_in,
                         output logic [31:0] data_out, output bit enable_ok);
  logic value;
  logic enabled;
  data_out = '0;
  enable_ok = 1'b1;
  jtag_step(1'b1, 1'b0, value, enabled);
  if (instruction) jtag_step(1'b1, 1'b0, value, enabled);
  jtag_step(1'b0, 1'b0, value, enabled);
  jtag_step(1'b0, 1'b0, value, enabled);
  for (int i = 0; i < length; i++) begin
    jtag_step(i == length - 1, data_in[i], value, enabled);
    data_out[i] = value;
    if (enabled !== 1'b1) enable_ok = 1'b0;
  end
  jtag_step(1'b1, 1'b0, value, enabled);
  if (enabled !== 1'b0) enable_ok = 1'b0;
  jtag_step(1'b0, 1'b0, value, enabled);
endtask
