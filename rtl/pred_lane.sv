// Intra prediction lane

module pred_lane
  import rdo_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [1:0]    in_depth,
  input  logic          in_first,
  input  logic          in_last,
  input  logic          in_final,
  input  logic [5:0]    in_mode,
  input  logic [2:0]    in_log2n,
  input  logic [2:0]    in_bx,
  input  logic [2:0]    in_by,
  input  logic [1031:0] in_line,
  input  logic [1031:0] in_filt,
  input  logic [7:0]    in_dc,
  input  logic [127:0]  in_orig,
  output logic          tap_valid,
  output logic [127:0]  tap_pred,
  output logic [143:0]  tap_res,
  output logic          sat_valid,
  output logic [1:0]    sat_depth,
  output logic [22:0]   sat_value
);

  // Build the projections as a table of mode and block row, so that the window
  // offset, which steers the shifters, comes without a multiplier in its path.
  function automatic logic [32:0] project(input logic [5:0] mode, input logic [2:0] major);
    int position;
    int first;
    project = '0;
    for (int m = 2; m <= 34; m++) begin
      for (int b = 0; b < 8; b++) begin
        if (mode == 6'(m) && major == 3'(b)) begin
          first = ((4*b + 1) * int'(angle(6'(m)))) >> 5;
          project[32:28] = 5'(first);
          for (int j = 0; j < 4; j++) begin
            position = (4*b + j + 1) * int'(angle(6'(m)));
            project[7*j + 2 +: 5] = 5'(position % 32);
            project[7*j +: 2] = 2'((position >> 5) - first);
          end
        end
      end
    end
  endfunction

  // stage 1

  // decode the mode
  logic       planar_1;
  logic       dc_1;
  logic       vertical_1;
  logic       horizontal_1;
  logic       filter_1;
  logic       small_1;

  assign planar_1 = in_mode == MODE_PLANAR;
  assign dc_1 = in_mode == MODE_DC;
  assign vertical_1 = in_mode >= MODE_VERTICAL;
  assign horizontal_1 = !planar_1 && !dc_1 && !vertical_1;
  assign filter_1 = use_filter(in_mode, in_log2n);
  assign small_1 = in_log2n != 3'd5;

  // project the four rows (vertical) or columns (horizontal) of the block
  logic [2:0]  major_1;
  logic [32:0] projection_1;
  logic [4:0]  offset_1;
  logic [4:0]  fraction_1 [4];
  logic [1:0]  step_1 [4];

  assign major_1 = vertical_1 ? in_by : in_bx;
  assign projection_1 = project(in_mode, major_1);
  assign offset_1 = projection_1[32:28];

  for (genvar j = 0; j < 4; j++) begin : g_projection
    assign fraction_1[j] = projection_1[7*j + 2 +: 5];
    assign step_1[j] = projection_1[7*j +: 2];
  end

  // choose the plain or the filtered line
  logic [1031:0] reference_1;

  assign reference_1 = filter_1 ? in_filt : in_line;

  // Cut wide windows on the early block position, and shift by the projection
  // only within them, so that the late offset steers five narrow levels.
  logic [5:0]   size_1;
  logic [4:0]   above_unit_1;
  logic [3:0]   left_unit_1;
  logic [319:0] above_wide_1;
  logic [319:0] left_ascending_1;
  logic [295:0] main_source_1;
  logic [63:0]  main_1;

  always_comb begin
    case (in_log2n)
      3'd3: size_1 = 6'd8;
      3'd4: size_1 = 6'd16;
      default: size_1 = 6'd32;
    endcase
  end

  assign above_unit_1 = size_1[5:1] - 5'd4 + {2'd0, in_bx};
  assign left_unit_1 = 4'(size_1[5:1] - 5'd3 - {2'd0, in_by});

  // above window: R[2N + 4*bx + 1 + k]
  lane_shift #(
    .ELEMENT_WIDTH(32),
    .IN_ELEMENTS(28),
    .OUT_ELEMENTS(10),
    .SHIFT_BITS(5)
  ) u_above (
    .source(reference_1[1031:136]),
    .shift(above_unit_1),
    .window(above_wide_1)
  );

  // left window, lowest position first: R[2N - 4*by - 40 + k]
  lane_shift #(
    .ELEMENT_WIDTH(32),
    .IN_ELEMENTS(23),
    .OUT_ELEMENTS(10),
    .SHIFT_BITS(4)
  ) u_left (
    .source({reference_1[511:0], 224'd0}),
    .shift(left_unit_1),
    .window(left_ascending_1)
  );

  // main reference along the direction, shifted by the projection of the first row or column
  for (genvar k = 0; k < 37; k++) begin : g_main_source
    assign main_source_1[8*k +: 8] = vertical_1 ? above_wide_1[8*k +: 8] : left_ascending_1[8*(39-k) +: 8];
  end

  lane_shift #(
    .ELEMENT_WIDTH(8),
    .IN_ELEMENTS(37),
    .OUT_ELEMENTS(8),
    .SHIFT_BITS(5)
  ) u_main (
    .source(main_source_1),
    .shift(offset_1),
    .window(main_1)
  );

  // pick the corner and the planar end samples
  logic [7:0] corner_1;
  logic [7:0] top_right_1;
  logic [7:0] bottom_left_1;

  always_comb begin
    case (in_log2n)
      3'd3: begin
        corner_1 = reference_1[8*16 +: 8];
        top_right_1 = reference_1[8*25 +: 8];
        bottom_left_1 = reference_1[8*7 +: 8];
      end
      3'd4: begin
        corner_1 = reference_1[8*32 +: 8];
        top_right_1 = reference_1[8*49 +: 8];
        bottom_left_1 = reference_1[8*15 +: 8];
      end
      default: begin
        corner_1 = reference_1[8*64 +: 8];
        top_right_1 = reference_1[8*97 +: 8];
        bottom_left_1 = reference_1[8*31 +: 8];
      end
    endcase
  end

  // planar weights of the block's first column and row, and their end terms
  logic [4:0]  weight_left_1;
  logic [4:0]  weight_right_1;
  logic [4:0]  weight_top_1;
  logic [4:0]  weight_bottom_1;
  logic [12:0] right_term_1;
  logic [12:0] bottom_term_1;

  assign weight_left_1 = 5'(size_1 - 6'd1 - {1'd0, in_bx, 2'd0});
  assign weight_right_1 = {in_bx, 2'd0} + 5'd1;
  assign weight_top_1 = 5'(size_1 - 6'd1 - {1'd0, in_by, 2'd0});
  assign weight_bottom_1 = {in_by, 2'd0} + 5'd1;
  assign right_term_1 = 13'(weight_right_1) * 13'(top_right_1) + 13'(size_1);
  assign bottom_term_1 = 13'(weight_bottom_1) * 13'(bottom_left_1);

  // DC edge terms with their rounding
  logic [9:0] dc_triple_1;
  logic [9:0] dc_double_1;

  assign dc_triple_1 = 10'(in_dc) + 10'({in_dc, 1'b0}) + 10'd2;
  assign dc_double_1 = 10'({in_dc, 1'b0}) + 10'd2;

  // stage 1 registers
  logic       valid_2;
  logic [1:0] depth_2;
  logic       first_2;
  logic       last_2;
  logic       final_2;
  logic       planar_2;
  logic       dc_2;
  logic       vertical_2;
  logic       horizontal_2;
  logic       edge_2;
  logic       dc_top_2;
  logic       dc_left_2;
  logic [2:0] log2n_2;
  logic [4:0] fraction_2 [4];
  logic [1:0] step_2 [4];
  logic [7:0] main_2 [8];
  logic [7:0] above_2 [4];
  logic [7:0] left_2 [4];
  logic [7:0] corner_2;
  logic [7:0] top_right_2;
  logic [7:0] bottom_left_2;
  logic [7:0] dc_value_2;
  logic [9:0] dc_triple_2;
  logic [9:0] dc_double_2;
  logic [4:0] weight_left_2;
  logic [4:0] weight_top_2;
  logic [12:0] right_term_2;
  logic [12:0] bottom_term_2;
  logic [127:0] orig_2;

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
    final_2 <= in_final;
    planar_2 <= planar_1;
    dc_2 <= dc_1;
    vertical_2 <= vertical_1;
    horizontal_2 <= horizontal_1;
    edge_2 <= small_1 && ((in_mode == MODE_VERTICAL && in_bx == 3'd0) || (in_mode == MODE_HORIZONTAL && in_by == 3'd0));
    dc_top_2 <= small_1 && in_by == 3'd0;
    dc_left_2 <= small_1 && in_bx == 3'd0;
    log2n_2 <= in_log2n;
    fraction_2 <= fraction_1;
    step_2 <= step_1;
    for (int k = 0; k < 8; k++) begin
      main_2[k] <= main_1[8*k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      above_2[k] <= above_wide_1[8*k +: 8];
      left_2[k] <= left_ascending_1[8*(39-k) +: 8];
    end
    corner_2 <= corner_1;
    top_right_2 <= top_right_1;
    bottom_left_2 <= bottom_left_1;
    dc_value_2 <= in_dc;
    dc_triple_2 <= dc_triple_1;
    dc_double_2 <= dc_double_1;
    weight_left_2 <= weight_left_1;
    weight_top_2 <= weight_top_1;
    right_term_2 <= right_term_1;
    bottom_term_2 <= bottom_term_1;
    orig_2 <= in_orig;
  end

  // stage 2

  // DC with its edge filter
  logic [7:0] dc_corner_2;
  logic [7:0] dc_row_2 [4];
  logic [7:0] dc_column_2 [4];

  assign dc_corner_2 = 8'((10'(left_2[0]) + 10'(above_2[0]) + dc_double_2) >> 2);

  for (genvar j = 0; j < 4; j++) begin : g_dc_edge
    assign dc_row_2[j] = 8'((10'(above_2[j]) + dc_triple_2) >> 2);
    assign dc_column_2[j] = 8'((10'(left_2[j]) + dc_triple_2) >> 2);
  end

  // edge of modes 26 and 10, both from the plain line
  logic [7:0] edge_base_2;
  logic [7:0] edge_sample_2 [4];

  assign edge_base_2 = vertical_2 ? above_2[0] : left_2[0];

  for (genvar j = 0; j < 4; j++) begin : g_edge
    logic [7:0] side;
    logic signed [9:0] sum;
    assign side = vertical_2 ? left_2[j] : above_2[j];
    assign sum = $signed({2'b00, edge_base_2}) + ($signed({2'b00, side} - {2'b00, corner_2}) >>> 1);
    assign edge_sample_2[j] = sum < 0 ? 8'd0 : (sum > 10'sd255 ? 8'd255 : sum[7:0]);
  end

  // angular taps, or a fixed sample with no slope
  logic [7:0]        base_2 [4][4];
  logic signed [8:0] slope_2 [4][4];

  for (genvar v = 0; v < 4; v++) begin : g_across
    for (genvar u = 0; u < 4; u++) begin : g_along
      logic [7:0] near;
      logic [7:0] far;
      always_comb begin
        case (step_2[v])
          2'd0: begin
            near = main_2[u];
            far = main_2[u + 1];
          end
          2'd1: begin
            near = main_2[u + 1];
            far = main_2[u + 2];
          end
          2'd2: begin
            near = main_2[u + 2];
            far = main_2[u + 3];
          end
          default: begin
            near = main_2[u + 3];
            far = main_2[u + 4];
          end
        endcase
      end
      logic [7:0] base;
      logic signed [8:0] slope;
      always_comb begin
        base = near;
        slope = $signed({1'b0, far}) - $signed({1'b0, near});
        if (dc_2) begin
          base = dc_value_2;
          if (u == 0 && v == 0 && dc_top_2 && dc_left_2) begin
            base = dc_corner_2;
          end else if (v == 0 && dc_top_2) begin
            base = dc_row_2[u];
          end else if (u == 0 && dc_left_2) begin
            base = dc_column_2[v];
          end
          slope = 9'sd0;
        end else if (u == 0 && edge_2) begin
          base = edge_sample_2[v];
          slope = 9'sd0;
        end
      end
      assign base_2[v][u] = base;
      assign slope_2[v][u] = slope;
    end
  end

  // planar sums of the first column and row, and their slopes
  logic [13:0]        row_sum_2 [4];
  logic [13:0]        column_sum_2 [4];
  logic signed [8:0]  row_slope_2 [4];
  logic signed [8:0]  column_slope_2 [4];
  logic signed [10:0] row_slope_triple_2 [4];
  logic signed [10:0] column_slope_triple_2 [4];

  for (genvar j = 0; j < 4; j++) begin : g_planar
    assign row_sum_2[j] = 14'(weight_left_2) * 14'(left_2[j]) + 14'(right_term_2);
    assign column_sum_2[j] = 14'(weight_top_2) * 14'(above_2[j]) + 14'(bottom_term_2);
    assign row_slope_2[j] = $signed({1'b0, top_right_2}) - $signed({1'b0, left_2[j]});
    assign column_slope_2[j] = $signed({1'b0, bottom_left_2}) - $signed({1'b0, above_2[j]});
    assign row_slope_triple_2[j] = 11'(row_slope_2[j]) + 11'($signed({row_slope_2[j], 1'b0}));
    assign column_slope_triple_2[j] = 11'(column_slope_2[j]) + 11'($signed({column_slope_2[j], 1'b0}));
  end

  // stage 2 registers
  logic              valid_3;
  logic [1:0]        depth_3;
  logic              first_3;
  logic              last_3;
  logic              final_3;
  logic              planar_3;
  logic              horizontal_3;
  logic [2:0]        log2n_3;
  logic [4:0]        fraction_3 [4];
  logic [7:0]        base_3 [4][4];
  logic signed [8:0] slope_3 [4][4];
  logic [13:0]       row_sum_3 [4];
  logic [13:0]       column_sum_3 [4];
  logic signed [8:0] row_slope_3 [4];
  logic signed [8:0] column_slope_3 [4];
  logic signed [10:0] row_slope_triple_3 [4];
  logic signed [10:0] column_slope_triple_3 [4];
  logic [127:0]      orig_3;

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
    final_3 <= final_2;
    planar_3 <= planar_2;
    horizontal_3 <= horizontal_2;
    log2n_3 <= log2n_2;
    fraction_3 <= fraction_2;
    base_3 <= base_2;
    slope_3 <= slope_2;
    row_sum_3 <= row_sum_2;
    column_sum_3 <= column_sum_2;
    row_slope_3 <= row_slope_2;
    column_slope_3 <= column_slope_2;
    row_slope_triple_3 <= row_slope_triple_2;
    column_slope_triple_3 <= column_slope_triple_2;
    orig_3 <= orig_2;
  end

  // stage 3

  // interpolate along the direction
  logic [7:0] angular_3 [4][4];

  for (genvar v = 0; v < 4; v++) begin : g_interpolate_across
    for (genvar u = 0; u < 4; u++) begin : g_interpolate_along
      logic signed [14:0] sum;
      assign sum = $signed({2'b00, base_3[v][u], 5'd0}) + $signed({1'b0, fraction_3[v]}) * slope_3[v][u] + 15'sd16;
      assign angular_3[v][u] = sum[12:5];
    end
  end

  // interpolate the planar surface
  logic signed [10:0] row_step_3 [4][4];
  logic signed [10:0] column_step_3 [4][4];
  logic [7:0]         planar_3_sample [4][4];

  for (genvar j = 0; j < 4; j++) begin : g_planar_step
    assign row_step_3[j][0] = 11'sd0;
    assign row_step_3[j][1] = 11'(row_slope_3[j]);
    assign row_step_3[j][2] = 11'($signed({row_slope_3[j], 1'b0}));
    assign row_step_3[j][3] = row_slope_triple_3[j];
    assign column_step_3[j][0] = 11'sd0;
    assign column_step_3[j][1] = 11'(column_slope_3[j]);
    assign column_step_3[j][2] = 11'($signed({column_slope_3[j], 1'b0}));
    assign column_step_3[j][3] = column_slope_triple_3[j];
  end

  for (genvar y = 0; y < 4; y++) begin : g_planar_row
    for (genvar x = 0; x < 4; x++) begin : g_planar_column
      logic signed [15:0] total;
      assign total = $signed({2'b00, row_sum_3[y]}) + 16'(row_step_3[y][x])
                   + $signed({2'b00, column_sum_3[x]}) + 16'(column_step_3[x][y]);
      assign planar_3_sample[y][x] = 8'(total >> (log2n_3 + 3'd1));
    end
  end

  // place the samples in raster order
  logic [127:0] pred_3;

  for (genvar y = 0; y < 4; y++) begin : g_place_row
    for (genvar x = 0; x < 4; x++) begin : g_place_column
      assign pred_3[8*(4*y + x) +: 8] = planar_3 ? planar_3_sample[y][x]
                                      : horizontal_3 ? angular_3[x][y] : angular_3[y][x];
    end
  end

  // stage 3 registers
  logic         valid_4;
  logic [1:0]   depth_4;
  logic         first_4;
  logic         last_4;
  logic         final_4;
  logic [127:0] pred_4;
  logic [127:0] orig_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    depth_4 <= depth_3;
    first_4 <= first_3;
    last_4 <= last_3;
    final_4 <= final_3;
    pred_4 <= pred_3;
    orig_4 <= orig_3;
  end

  // stage 4

  // subtract the prediction
  logic [143:0] residual_4;

  for (genvar k = 0; k < 16; k++) begin : g_residual
    assign residual_4[9*k +: 9] = {1'b0, orig_4[8*k +: 8]} - {1'b0, pred_4[8*k +: 8]};
  end

  // stage 4 registers, the tap
  logic       valid_5;
  logic [1:0] depth_5;
  logic       first_5;
  logic       last_5;
  logic       final_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    depth_5 <= depth_4;
    first_5 <= first_4;
    last_5 <= last_4;
    final_5 <= final_4;
    tap_pred <= pred_4;
    tap_res <= residual_4;
  end

  assign tap_valid = valid_5 && final_5;

  // stages 5 to 7

  satd_pipeline u_satd (
    .clk(clk),
    .rst(rst),
    .in_valid(valid_5 && !final_5),
    .in_depth(depth_5),
    .in_first(first_5),
    .in_last(last_5),
    .in_res(tap_res),
    .sat_valid(sat_valid),
    .sat_depth(sat_depth),
    .sat_value(sat_value)
  );

endmodule
