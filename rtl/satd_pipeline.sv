// Hadamard SATD and per-depth accumulation

module satd_pipeline (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [1:0]   in_depth,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [143:0] in_res,
  output logic         sat_valid,
  output logic [1:0]   sat_depth,
  output logic [22:0]  sat_value
);

  // transform the rows
  logic signed [10:0] row_1 [4][4];

  for (genvar y = 0; y < 4; y++) begin : g_row
    logic signed [8:0] sample [4];
    for (genvar x = 0; x < 4; x++) begin : g_sample
      assign sample[x] = $signed(in_res[9*(4*y + x) +: 9]);
    end
    satd_butterfly #(.WIDTH(9)) u_butterfly (
      .in0(sample[0]),
      .in1(sample[1]),
      .in2(sample[2]),
      .in3(sample[3]),
      .out0(row_1[y][0]),
      .out1(row_1[y][1]),
      .out2(row_1[y][2]),
      .out3(row_1[y][3])
    );
  end

  logic               valid_2;
  logic [1:0]         depth_2;
  logic               first_2;
  logic               last_2;
  logic signed [10:0] row_2 [4][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    depth_2 <= in_depth;
    first_2 <= in_first;
    last_2 <= in_last;
    row_2 <= row_1;
  end

  // transform the columns
  logic signed [12:0] column_2 [4][4];

  for (genvar x = 0; x < 4; x++) begin : g_column
    logic signed [12:0] out [4];
    satd_butterfly #(.WIDTH(11)) u_butterfly (
      .in0(row_2[0][x]),
      .in1(row_2[1][x]),
      .in2(row_2[2][x]),
      .in3(row_2[3][x]),
      .out0(out[0]),
      .out1(out[1]),
      .out2(out[2]),
      .out3(out[3])
    );
    for (genvar y = 0; y < 4; y++) begin : g_sample
      assign column_2[y][x] = out[y];
    end
  end

  // take the magnitudes as ones' complement and a carry each
  logic [11:0] inverted_2 [16];
  logic [15:0] negative_2;

  for (genvar k = 0; k < 16; k++) begin : g_magnitude
    logic signed [12:0] coefficient;
    assign coefficient = column_2[k / 4][k % 4];
    assign negative_2[k] = coefficient[12];
    assign inverted_2[k] = coefficient[11:0] ^ {12{coefficient[12]}};
  end

  logic        valid_3;
  logic [1:0]  depth_3;
  logic        first_3;
  logic        last_3;
  logic [11:0] inverted_3 [16];
  logic [15:0] negative_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    depth_3 <= depth_2;
    first_3 <= first_2;
    last_3 <= last_2;
    inverted_3 <= inverted_2;
    negative_3 <= negative_2;
  end

  // sum the magnitudes
  logic [15:0] magnitude_sum_3;

  always_comb begin
    magnitude_sum_3 = 16'd0;
    for (int k = 0; k < 16; k++) begin
      magnitude_sum_3 = magnitude_sum_3 + 16'(inverted_3[k]) + 16'(negative_3[k]);
    end
  end

  // Every coefficient has the parity of the residual sum, so the sum of the 16
  // magnitudes is even and (sum + 1) >> 1 needs no rounding adder.
  logic [14:0] block_satd_3;

  assign block_satd_3 = magnitude_sum_3[15:1];

  // accumulate per depth
  logic [22:0] total [4];
  logic [22:0] previous_3;
  logic [22:0] running_3;

  assign previous_3 = first_3 ? 23'd0 : total[depth_3];
  assign running_3 = previous_3 + 23'(block_satd_3);

  always_ff @(posedge clk) begin
    if (valid_3) begin
      total[depth_3] <= running_3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_valid <= 1'b0;
    end else begin
      sat_valid <= valid_3 && last_3;
    end
  end

  always_ff @(posedge clk) begin
    sat_depth <= depth_3;
    sat_value <= running_3;
  end

endmodule
