// Reset synchronizer with a level copy

module reset_level_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync,
  output logic rst_n_level
);

  logic stage1;
  logic stage2;
  logic level;

  // Assert at once, release after two edges
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Copy that changes only at clock edges, for logic that reads the reset as data.
  // It asserts one or two edges after the pin falls and releases with stage2.
  always_ff @(posedge clk) begin
    level <= stage1;
  end

  assign rst_n_sync = stage2;
  assign rst_n_level = level;

endmodule
