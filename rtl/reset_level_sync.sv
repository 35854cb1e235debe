// Reset level synchronizer

module reset_level_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_level
);

  logic stage1;
  logic stage2;

  // Capture the assertion at once, so that a pulse between edges is not lost
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Change the output only at clock edges, because logic reads it as data. It
  // asserts one or two edges after the pin falls and releases two edges after
  // the pin rises.
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign rst_n_level = stage2;

endmodule
