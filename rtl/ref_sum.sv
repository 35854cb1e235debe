// Sum of samples

module ref_sum #(
  parameter int SAMPLES = 64,
  parameter int WIDTH = 14,
  parameter int OFFSET = 0
) (
  input  logic [SAMPLES*8-1:0] samples,
  output logic [WIDTH-1:0]     sum
);

  always_comb begin
    sum = WIDTH'(OFFSET);
    for (int i = 0; i < SAMPLES; i++) begin
      sum = sum + WIDTH'(samples[8*i +: 8]);
    end
  end

endmodule
