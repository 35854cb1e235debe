// Hadamard butterfly level

module satd_butterfly #(
  parameter int WIDTH = 9
) (
  input  logic signed [WIDTH-1:0] in0,
  input  logic signed [WIDTH-1:0] in1,
  input  logic signed [WIDTH-1:0] in2,
  input  logic signed [WIDTH-1:0] in3,
  output logic signed [WIDTH:0]   out0,
  output logic signed [WIDTH:0]   out1,
  output logic signed [WIDTH:0]   out2,
  output logic signed [WIDTH:0]   out3
);

  // sums and differences of the pairs
  assign out0 = in0 + in1;
  assign out1 = in0 - in1;
  assign out2 = in2 + in3;
  assign out3 = in2 - in3;

endmodule
