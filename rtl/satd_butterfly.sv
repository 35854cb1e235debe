// Four-point Hadamard butterfly

module satd_butterfly #(
  parameter int WIDTH = 9
) (
  input  logic signed [WIDTH-1:0] in0,
  input  logic signed [WIDTH-1:0] in1,
  input  logic signed [WIDTH-1:0] in2,
  input  logic signed [WIDTH-1:0] in3,
  output logic signed [WIDTH+1:0] out0,
  output logic signed [WIDTH+1:0] out1,
  output logic signed [WIDTH+1:0] out2,
  output logic signed [WIDTH+1:0] out3
);

  logic signed [WIDTH:0] sum01;
  logic signed [WIDTH:0] difference01;
  logic signed [WIDTH:0] sum23;
  logic signed [WIDTH:0] difference23;

  // first level
  assign sum01 = in0 + in1;
  assign difference01 = in0 - in1;
  assign sum23 = in2 + in3;
  assign difference23 = in2 - in3;

  // second level, in the row order of the Hadamard matrix
  assign out0 = sum01 + sum23;
  assign out1 = difference01 + difference23;
  assign out2 = sum01 - sum23;
  assign out3 = difference01 - difference23;

endmodule
