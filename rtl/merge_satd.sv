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

  // subtract the prediction
  logic [143:0] residual;

  for (genvar k = 0; k < 16; k++) begin : g_residual
    assign residual[9*k +: 9] = {1'b0, in_orig[8*k +: 8]} - {1'b0, in_merge[8*k +: 8]};
  end

  // delay to the lane's tap
  logic         valid_delay [TAP_LATENCY];
  logic [1:0]   depth_delay [TAP_LATENCY];
  logic         first_delay [TAP_LATENCY];
  logic         last_delay [TAP_LATENCY];
  logic         final_delay [TAP_LATENCY];
  logic [127:0] pred_delay [TAP_LATENCY];
  logic [143:0] residual_delay [TAP_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '{default: 1'b0};
    end else begin
      valid_delay[0] <= in_valid;
      for (int k = 1; k < TAP_LATENCY; k++) begin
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
    residual_delay[0] <= residual;
    for (int k = 1; k < TAP_LATENCY; k++) begin
      depth_delay[k] <= depth_delay[k-1];
      first_delay[k] <= first_delay[k-1];
      last_delay[k] <= last_delay[k-1];
      final_delay[k] <= final_delay[k-1];
      pred_delay[k] <= pred_delay[k-1];
      residual_delay[k] <= residual_delay[k-1];
    end
  end

  assign tap_valid = valid_delay[TAP_LATENCY-1] && final_delay[TAP_LATENCY-1];
  assign tap_pred = pred_delay[TAP_LATENCY-1];
  assign tap_res = residual_delay[TAP_LATENCY-1];

  // SATD behind the tap, as in the lanes
  satd_pipeline u_satd (
    .clk(clk),
    .rst(rst),
    .in_valid(valid_delay[TAP_LATENCY-1] && !final_delay[TAP_LATENCY-1]),
    .in_depth(depth_delay[TAP_LATENCY-1]),
    .in_first(first_delay[TAP_LATENCY-1]),
    .in_last(last_delay[TAP_LATENCY-1]),
    .in_res(residual_delay[TAP_LATENCY-1]),
    .sat_valid(sat_valid),
    .sat_depth(sat_depth),
    .sat_value(sat_value)
  );

endmodule
