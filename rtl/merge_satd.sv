// Merge candidate SATD

module merge_satd
  import rdo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [1:0]   in_depth,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_final,
  input  logic [127:0] in_merge,
  input  logic [127:0] in_orig,
  output logic         tap_valid,
  output logic [127:0] tap_pred,
  output logic [143:0] tap_res,
  output logic         sat_valid,
  output logic [1:0]   sat_depth,
  output logic [22:0]  sat_value
);

  // The SATD pipeline puts the tap two stages after its input. Delay the block
  // ahead of it as prediction and original, which is narrower than the
  // residual. The library's flip-flops have inverted outputs only, so odd
  // stages hold the complement and each stage drives the next without an
  // inverter.
  localparam int DELAY = TAP_LATENCY - 2;

  logic         valid_delay [DELAY];
  logic [1:0]   depth_delay [DELAY];
  logic         first_delay [DELAY];
  logic         last_delay [DELAY];
  logic         final_delay [DELAY];
  logic [127:0] pred_delay [DELAY];
  logic [127:0] orig_delay [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '{default: 1'b0};
    end else begin
      valid_delay[0] <= in_valid;
      for (int k = 1; k < DELAY; k++) begin
        valid_delay[k] <= valid_delay[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    depth_delay[0] <= in_depth;
    first_delay[0] <= in_first;
    last_delay[0] <= in_last;
    final_delay[0] <= in_final;
    pred_delay[0] <= in_merge;
    orig_delay[0] <= in_orig;
    for (int k = 1; k < DELAY; k++) begin
      depth_delay[k] <= depth_delay[k-1];
      first_delay[k] <= first_delay[k-1];
      last_delay[k] <= last_delay[k-1];
      final_delay[k] <= final_delay[k-1];
      pred_delay[k] <= ~pred_delay[k-1];
      orig_delay[k] <= ~orig_delay[k-1];
    end
  end

  // tap and SATD, as in the lanes
  satd_pipeline u_satd (
    .clk(clk),
    .rst(rst),
    .in_valid(valid_delay[DELAY-1]),
    .in_depth(depth_delay[DELAY-1]),
    .in_first(first_delay[DELAY-1]),
    .in_last(last_delay[DELAY-1]),
    .in_final(final_delay[DELAY-1]),
    .in_pred(DELAY % 2 == 1 ? pred_delay[DELAY-1] : ~pred_delay[DELAY-1]),
    .in_orig(DELAY % 2 == 1 ? orig_delay[DELAY-1] : ~orig_delay[DELAY-1]),
    .tap_valid(tap_valid),
    .tap_pred(tap_pred),
    .tap_res(tap_res),
    .sat_valid(sat_valid),
    .sat_depth(sat_depth),
    .sat_value(sat_value)
  );

endmodule
