// Signed 16 x 16 multiplier in two pipeline stages
module pipelined_multiplier (
  input  logic clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  // The multiplier is split into bytes so that each stage stays within a clock period.
  logic signed [23:0] low_partial;
  logic signed [23:0] high_partial;
  logic signed [23:0] wide_multiplicand;
  logic signed [23:0] low_byte;
  logic signed [23:0] high_byte;

  assign wide_multiplicand = 24'(multiplicand);
  assign low_byte = 24'($signed({1'b0, multiplier[7:0]}));
  assign high_byte = 24'($signed(multiplier[15:8]));

  always_ff @(posedge clk) begin
    low_partial <= wide_multiplicand * low_byte;
    high_partial <= wide_multiplicand * high_byte;
  end

  always_ff @(posedge clk) begin
    product <= (32'(high_partial) <<< 8) + 32'(low_partial);
  end

endmodule
