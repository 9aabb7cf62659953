// Rawson-AEC basis generator

module aec_basis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_x0,
  input  logic [15:0] in_x1,
  output logic        out_valid,
  output logic [31:0] out_x1,
  output logic [31:0] out_x2,
  output logic [31:0] out_x3
);

  function automatic logic [15:0] round_saturate16(input logic signed [31:0] product);
    logic signed [31:0] rounded;
    rounded = (product + 32'sd16384) >>> 15;
    if (rounded > 32'sd32767) begin
      round_saturate16 = 16'h7fff;
    end else if (rounded < -32'sd32768) begin
      round_saturate16 = 16'h8000;
    end else begin
      round_saturate16 = rounded[15:0];
    end
  endfunction

  // Track the valid samples
  logic [2:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  assign out_valid = stage_valid[2];

  // Form both samples side by side
  for (genvar i = 0; i < 2; i++) begin : gen_sample
    logic signed [15:0] x_input;
    logic signed [15:0] x_square;
    logic signed [15:0] x2_square;
    logic signed [15:0] x_output;
    logic signed [15:0] x2_output;
    logic signed [15:0] x3_output;

    // Capture the sample
    always_ff @(posedge clk) begin
      x_input <= i == 0 ? in_x0 : in_x1;
    end

    // Square and round
    always_ff @(posedge clk) begin
      x2_square <= round_saturate16(32'(x_input * x_input));
      x_square <= x_input;
    end

    // Cube and round
    always_ff @(posedge clk) begin
      x3_output <= round_saturate16(32'(x2_square * x_square));
      x2_output <= x2_square;
      x_output <= x_square;
    end

    assign out_x1[16 * i +: 16] = x_output;
    assign out_x2[16 * i +: 16] = x2_output;
    assign out_x3[16 * i +: 16] = x3_output;
  end

endmodule
