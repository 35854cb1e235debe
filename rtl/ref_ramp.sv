// Strong smoothing ramp

module ref_ramp (
  input  logic [7:0]        corner,
  input  logic [1:0][8:0]   step,
  output logic [62:0][7:0]  ramp
);

  // Sample k of the ramp is (64 * corner + k * step + 32) >> 6. With k = 8a + b,
  // the eight values of 64 * corner + 32 + 8a * step and the eight multiples
  // b * step are shared, so each sample takes one adder. The step comes twice
  // to halve its fan-out.
  logic [7:0][15:0] coarse;
  logic [7:0][15:0] fine;
  logic [15:0]      base;

  assign base = {2'd0, corner, 6'd32};

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      coarse[m] = base + 16'($signed(step[0]) * (8 * m));
      fine[m] = 16'($signed(step[1]) * m);
    end
  end

  always_comb begin
    for (int k = 1; k < 64; k++) begin
      logic [15:0] sum;
      sum = coarse[k/8] + fine[k%8];
      ramp[k-1] = sum[13:6];
    end
  end

endmodule
