// Residual tap and Hadamard SATD

module satd_pipeline (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [1:0]   in_depth,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_final,
  input  logic [127:0] in_pred,
  input  logic [127:0] in_orig,
  output logic         tap_valid,
  output logic [127:0] tap_pred,
  output logic [143:0] tap_res,
  output logic         sat_valid,
  output logic [1:0]   sat_depth,
  output logic [22:0]  sat_value
);

  // input registers
  logic         valid_1;
  logic [1:0]   depth_1;
  logic         first_1;
  logic         last_1;
  logic         final_1;
  logic [127:0] pred_1;
  logic [127:0] orig_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    depth_1 <= in_depth;
    first_1 <= in_first;
    last_1 <= in_last;
    final_1 <= in_final;
    pred_1 <= in_pred;
    orig_1 <= in_orig;
  end

  // subtract the prediction
  logic [143:0] residual_1;

  for (genvar k = 0; k < 16; k++) begin : g_residual
    assign residual_1[9*k +: 9] = {1'b0, orig_1[8*k +: 8]} - {1'b0, pred_1[8*k +: 8]};
  end

  // transform the rows
  logic [175:0] rows_1;

  for (genvar y = 0; y < 4; y++) begin : g_row
    logic signed [9:0]  half [4];
    logic signed [10:0] out [4];
    satd_butterfly #(.WIDTH(9)) u_half (
      .in0($signed(residual_1[9*(4*y) +: 9])),
      .in1($signed(residual_1[9*(4*y + 1) +: 9])),
      .in2($signed(residual_1[9*(4*y + 2) +: 9])),
      .in3($signed(residual_1[9*(4*y + 3) +: 9])),
      .out0(half[0]),
      .out1(half[1]),
      .out2(half[2]),
      .out3(half[3])
    );
    satd_butterfly #(.WIDTH(10)) u_whole (
      .in0(half[0]),
      .in1(half[2]),
      .in2(half[1]),
      .in3(half[3]),
      .out0(out[0]),
      .out1(out[1]),
      .out2(out[2]),
      .out3(out[3])
    );
    for (genvar x = 0; x < 4; x++) begin : g_column
      assign rows_1[11*(4*y + x) +: 11] = out[x];
    end
  end

  // A block is either a final-pass block, which only goes to the tap, or a
  // candidate block, which only goes to the SATD. The candidate's transform
  // therefore rides in the tap registers. These and the total's output
  // register hold the complement, so that the flip-flops' inverted outputs
  // drive the ports without inverters.
  logic         valid_2;
  logic [1:0]   depth_2;
  logic         first_2;
  logic         last_2;
  logic         final_2;
  logic [127:0] tap_pred_n;
  logic [143:0] tap_res_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    depth_2 <= depth_1;
    first_2 <= first_1;
    last_2 <= last_1;
    final_2 <= final_1;
    tap_pred_n <= ~{pred_1[127:32], final_1 ? pred_1[31:0] : rows_1[175:144]};
    tap_res_n <= ~(final_1 ? residual_1 : rows_1[143:0]);
  end

  assign tap_valid = valid_2 && final_2;
  assign tap_pred = ~tap_pred_n;
  assign tap_res = ~tap_res_n;

  // Pair the columns' first butterfly level. With a = s01 and b = s23 of a
  // column, |a + b| + |a - b| = 2 max(|a|, |b|), so the second level is never
  // built and the sum of the maxima is the block's SATD with its halving.
  logic [175:0] rows_2;
  logic [95:0]  maxima_2;

  assign rows_2 = {tap_pred[31:0], tap_res};

  for (genvar x = 0; x < 4; x++) begin : g_pair
    logic signed [11:0] pair [4];
    satd_butterfly #(.WIDTH(11)) u_pair (
      .in0($signed(rows_2[11*x +: 11])),
      .in1($signed(rows_2[11*(4 + x) +: 11])),
      .in2($signed(rows_2[11*(8 + x) +: 11])),
      .in3($signed(rows_2[11*(12 + x) +: 11])),
      .out0(pair[0]),
      .out1(pair[2]),
      .out2(pair[1]),
      .out3(pair[3])
    );

    // Compare magnitudes as ones' complement and sign, and keep the sign as
    // the carry that completes the chosen magnitude.
    for (genvar m = 0; m < 2; m++) begin : g_max
      logic [11:0] key_a;
      logic [11:0] key_b;
      assign key_a = {pair[2*m][10:0] ^ {11{pair[2*m][11]}}, pair[2*m][11]};
      assign key_b = {pair[2*m + 1][10:0] ^ {11{pair[2*m + 1][11]}}, pair[2*m + 1][11]};
      assign maxima_2[12*(2*x + m) +: 12] = key_a >= key_b ? key_a : key_b;
    end
  end

  logic        count_3;
  logic [1:0]  depth_3;
  logic        first_3;
  logic        last_3;
  logic [95:0] maxima_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_3 <= 1'b0;
    end else begin
      count_3 <= valid_2 && !final_2;
    end
  end

  always_ff @(posedge clk) begin
    depth_3 <= depth_2;
    first_3 <= first_2;
    last_3 <= last_2;
    maxima_3 <= maxima_2;
  end

  // Sum the maxima and their carries. The 16 coefficients' magnitudes add up
  // to at most 4 times their root-sum-square, which is 4 times the residual's,
  // so the block's SATD is at most 8 * 4 * 255 = 8160 and fits 13 bits.
  logic [12:0] block_satd_3;

  always_comb begin
    block_satd_3 = 13'd0;
    for (int k = 0; k < 8; k++) begin
      block_satd_3 = block_satd_3 + 13'(maxima_3[12*k + 1 +: 11]) + 13'(maxima_3[12*k]);
    end
  end

  logic        count_4;
  logic [1:0]  depth_4;
  logic        first_4;
  logic        last_4;
  logic [12:0] block_satd_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_4 <= 1'b0;
    end else begin
      count_4 <= count_3;
    end
  end

  always_ff @(posedge clk) begin
    depth_4 <= depth_3;
    first_4 <= first_3;
    last_4 <= last_3;
    block_satd_4 <= block_satd_3;
  end

  // accumulate per depth
  logic [22:0] total [4];
  logic [22:0] previous_4;
  logic [22:0] running_4;
  logic [22:0] sat_value_n;

  assign previous_4 = first_4 ? 23'd0 : total[depth_4];
  assign running_4 = previous_4 + 23'(block_satd_4);

  always_ff @(posedge clk) begin
    if (count_4) begin
      total[depth_4] <= running_4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_valid <= 1'b0;
    end else begin
      sat_valid <= count_4 && last_4;
    end
  end

  always_ff @(posedge clk) begin
    sat_depth <= depth_4;
    sat_value_n <= ~running_4;
  end

  assign sat_value = ~sat_value_n;

endmodule
