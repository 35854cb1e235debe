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

  // The block is worked as four rows (v) of four samples (u), each row with
  // one projection. Modes 2 to 9 are worked as vertical ones on the left
  // column read upwards, and their rows become columns at the end. Planar, DC
  // and modes 10 and 26 take the block's above samples from the window and
  // its left samples from beside it.

  // Take the window's lead along the direction, one past the first row's
  // projection, from a table, so that no multiplier stands in the shifter's
  // path. Planar starts one sample earlier, so that its above samples line up
  // with the angular modes' second taps. The vertical and the horizontal
  // tables are apart, so that neither waits for the choice of direction.
  function automatic logic [4:0] lead(input logic [5:0] mode, input logic [2:0] major, input logic horizontal);
    lead = 5'd0;
    for (int m = 1; m <= 34; m++) begin
      for (int b = 0; b < 8; b++) begin
        if (mode == 6'(m) && major == 3'(b) && (m > 1 && m < 10) == horizontal) begin
          lead = 5'((((4*b + 1) * int'(angle(6'(m)))) >> 5) + 1);
        end
      end
    end
  endfunction

  // group of four left samples of the block's rows
  function automatic logic [31:0] left_group(input logic [1031:0] line, input logic [2:0] log2n, input logic [2:0] by);
    left_group = '0;
    for (int n = 3; n <= 5; n++) begin
      for (int b = 0; b < (1 << (n - 2)); b++) begin
        if (log2n == 3'(n) && by == 3'(b)) begin
          left_group = line[32*((1 << (n - 1)) - 1 - b) +: 32];
        end
      end
    end
  endfunction

  // stage 1

  // decode the mode
  logic planar_1;
  logic dc_1;
  logic horizontal_1;
  logic mode10_1;
  logic mode26_1;
  logic filter_1;
  logic small_1;

  assign planar_1 = in_mode == MODE_PLANAR;
  assign dc_1 = in_mode == MODE_DC;
  assign mode10_1 = in_mode == MODE_HORIZONTAL;
  assign mode26_1 = in_mode == MODE_VERTICAL;
  assign horizontal_1 = in_mode > MODE_DC && in_mode < MODE_HORIZONTAL;
  assign filter_1 = use_filter(in_mode, in_log2n);
  assign small_1 = in_log2n != 3'd5;

  // PB size and planar weight step
  logic [6:0] double_size_1;
  logic [1:0] scale_1;

  always_comb begin
    case (in_log2n)
      3'd3: begin
        double_size_1 = 7'd16;
        scale_1 = 2'd2;
      end
      3'd4: begin
        double_size_1 = 7'd32;
        scale_1 = 2'd1;
      end
      default: begin
        double_size_1 = 7'd64;
        scale_1 = 2'd0;
      end
    endcase
  end

  // project the four rows
  logic [2:0]  major_1;
  logic [10:0] position_1 [4];
  logic [4:0]  fraction_1 [4];
  logic [1:0]  step_1 [4];

  assign major_1 = horizontal_1 ? in_bx : in_by;

  for (genvar v = 0; v < 4; v++) begin : g_project
    logic [5:0] weight;
    assign position_1[v] = (11'({major_1, 2'd0}) + 11'(v + 1)) * 11'(angle(in_mode));
    assign weight = (6'({in_by, 2'd0}) + 6'(v + 1)) << scale_1;
    assign fraction_1[v] = planar_1 ? 5'(6'd32 - weight) : position_1[v][4:0];
    assign step_1[v] = 2'(position_1[v][10:5] - position_1[0][10:5]);
  end

  // Cut the window of eight samples from the plain or the filtered line,
  // padded by one sample at each end, so that the left window of a horizontal
  // mode may start at -1.
  logic [1031:0] reference_1;
  logic [6:0]    vertical_shift_1;
  logic [6:0]    horizontal_shift_1;
  logic [6:0]    shift_1;
  logic [63:0]   window_1;

  assign reference_1 = filter_1 ? in_filt : in_line;
  assign vertical_shift_1 = double_size_1 + 7'({in_bx, 2'd1}) + 7'(lead(in_mode, in_by, 1'b0));
  assign horizontal_shift_1 = double_size_1 - 7'({in_by, 2'd0}) - 7'd5 + ~7'(lead(in_mode, in_bx, 1'b1));
  assign shift_1 = horizontal_1 ? horizontal_shift_1 : vertical_shift_1;

  lane_shift #(
    .ELEMENT_WIDTH(8),
    .IN_ELEMENTS(131),
    .OUT_ELEMENTS(8),
    .SHIFT_BITS(7)
  ) u_window (
    .source({8'd0, reference_1, 8'd0}),
    .shift(shift_1),
    .window(window_1)
  );

  // left samples of the block's rows, and the end samples
  logic [31:0] left_group_1;
  logic [7:0]  top_right_1;
  logic [7:0]  bottom_left_1;
  logic [7:0]  plain_corner_1;
  logic [8:0]  side_1 [4];
  logic [7:0]  corner_1;
  logic [7:0]  fill_1;

  assign left_group_1 = left_group(reference_1, in_log2n, in_by);

  always_comb begin
    case (in_log2n)
      3'd3: begin
        top_right_1 = in_filt[8*25 +: 8];
        bottom_left_1 = in_filt[8*7 +: 8];
        plain_corner_1 = in_line[8*16 +: 8];
      end
      3'd4: begin
        top_right_1 = in_filt[8*49 +: 8];
        bottom_left_1 = in_filt[8*15 +: 8];
        plain_corner_1 = in_line[8*32 +: 8];
      end
      default: begin
        top_right_1 = in_filt[8*97 +: 8];
        bottom_left_1 = in_filt[8*31 +: 8];
        plain_corner_1 = in_line[8*64 +: 8];
      end
    endcase
  end

  // Planar keeps the top-right less the left sample of each row in place of
  // the left sample, the top-right sample in place of the corner, and the
  // bottom-left one in place of the DC value.
  for (genvar v = 0; v < 4; v++) begin : g_side
    assign side_1[v] = planar_1 ? 9'({1'b0, top_right_1} - {1'b0, left_group_1[8*(3-v) +: 8]})
                                : {1'b0, left_group_1[8*(3-v) +: 8]};
  end

  assign corner_1 = planar_1 ? top_right_1 : plain_corner_1;
  assign fill_1 = planar_1 ? bottom_left_1 : in_dc;

  // stage 1 registers
  logic         valid_2;
  logic [1:0]   depth_2;
  logic         first_2;
  logic         last_2;
  logic         final_2;
  logic         planar_2;
  logic         dc_2;
  logic         horizontal_2;
  logic         mode26_2;
  logic         fill_all_2;
  logic         fill_side_2;
  logic         top_edge_2;
  logic         left_edge_2;
  logic [1:0]   scale_2;
  logic [4:0]   start_weight_2;
  logic [4:0]   fraction_2 [4];
  logic [1:0]   step_2 [4];
  logic [63:0]  window_2;
  logic [8:0]   side_2 [4];
  logic [7:0]   corner_2;
  logic [7:0]   fill_2;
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
    horizontal_2 <= horizontal_1;
    mode26_2 <= mode26_1;
    fill_all_2 <= planar_1 || dc_1 || mode10_1;
    fill_side_2 <= mode10_1;
    top_edge_2 <= small_1 && in_by == 3'd0 && (dc_1 || mode10_1);
    left_edge_2 <= small_1 && in_bx == 3'd0 && (dc_1 || mode26_1);
    scale_2 <= scale_1;
    start_weight_2 <= 5'({in_bx, 2'd1} << scale_1);
    fraction_2 <= fraction_1;
    step_2 <= step_1;
    window_2 <= window_1;
    side_2 <= side_1;
    corner_2 <= corner_1;
    fill_2 <= fill_1;
    orig_2 <= in_orig;
  end

  // stage 2

  // turn the window of a horizontal mode
  logic [7:0] taps_2 [8];

  for (genvar j = 0; j < 8; j++) begin : g_turn
    assign taps_2[j] = horizontal_2 ? window_2[8*(7-j) +: 8] : window_2[8*j +: 8];
  end

  // edge of modes 26 and 10, both from the plain line
  logic [7:0] edge_base_2;
  logic [7:0] edge_2 [4];

  assign edge_base_2 = mode26_2 ? taps_2[0] : side_2[0][7:0];

  for (genvar j = 0; j < 4; j++) begin : g_edge
    logic [7:0]        across;
    logic signed [9:0] sum;
    assign across = mode26_2 ? side_2[j][7:0] : taps_2[j];
    assign sum = $signed({2'b00, edge_base_2}) + ($signed({2'b00, across} - {2'b00, corner_2}) >>> 1);
    assign edge_2[j] = sum < 0 ? 8'd0 : (sum > 10'sd255 ? 8'd255 : sum[7:0]);
  end

  // DC edge filter
  logic [9:0] dc_triple_2;
  logic [7:0] dc_corner_2;
  logic [7:0] top_2 [4];
  logic [7:0] left_2 [4];

  assign dc_triple_2 = 10'(fill_2) + 10'({fill_2, 1'b0}) + 10'd2;
  assign dc_corner_2 = 8'((10'(side_2[0][7:0]) + 10'(taps_2[0]) + 10'({fill_2, 1'b0}) + 10'd2) >> 2);

  for (genvar j = 0; j < 4; j++) begin : g_dc_edge
    assign top_2[j] = dc_2 ? 8'((10'(taps_2[j]) + dc_triple_2) >> 2) : edge_2[j];
    assign left_2[j] = dc_2 ? 8'((10'(side_2[j][7:0]) + dc_triple_2) >> 2) : edge_2[j];
  end

  // Take the slopes from the differences of neighboring taps, which are ready
  // before the row steps have reached their muxes. Planar's slopes run from
  // the bottom-left sample to the above ones.
  logic signed [8:0] difference_2 [7];
  logic signed [8:0] planar_slope_2 [4];

  for (genvar j = 0; j < 7; j++) begin : g_difference
    assign difference_2[j] = $signed({1'b0, taps_2[j + 1]}) - $signed({1'b0, taps_2[j]});
  end

  // Taps and differences that column u can take, one for each step. A step of
  // two bits then selects from four entries, and no index can pass an end.
  logic [7:0]        step_taps_2 [4][4];
  logic signed [8:0] step_difference_2 [4][4];

  for (genvar u = 0; u < 4; u++) begin : g_step_column
    for (genvar k = 0; k < 4; k++) begin : g_step
      assign step_taps_2[u][k] = taps_2[u + k];
      assign step_difference_2[u][k] = difference_2[u + k];
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_planar_slope
    assign planar_slope_2[u] = $signed({1'b0, taps_2[u + 1]}) - $signed({1'b0, fill_2});
  end

  // Planar's left-to-right interpolation of row v, at column u of the block,
  // is row_start[v] + u * row_step[v]. Add to its start the bottom-left term
  // and the rounding of the top-to-bottom one.
  logic [13:0] row_start_2 [4];
  logic [13:0] row_step_2 [4];

  for (genvar v = 0; v < 4; v++) begin : g_planar_row
    assign row_start_2[v] = 14'({corner_2, 5'd0}) + 14'({fill_2, 5'd0}) + 14'd32
                          + 14'($signed({1'b0, start_weight_2} - 6'd32) * $signed(side_2[v]));
    assign row_step_2[v] = 14'($signed(side_2[v])) << scale_2;
  end

  // Set up each sample's interpolation. The edges, DC and the other fixed
  // samples come in as the base with a zero fraction, and planar as its whole
  // left-to-right part in place of the base.
  logic [13:0]       start_2 [4][4];
  logic signed [8:0] slope_2 [4][4];

  for (genvar v = 0; v < 4; v++) begin : g_row
    for (genvar u = 0; u < 4; u++) begin : g_column
      logic [7:0] base;
      always_comb begin
        if (u == 0 && v == 0 && top_edge_2 && left_edge_2) begin
          base = dc_corner_2;
        end else if (v == 0 && top_edge_2) begin
          base = top_2[u];
        end else if (u == 0 && left_edge_2) begin
          base = left_2[v];
        end else if (fill_all_2) begin
          base = fill_side_2 ? side_2[v][7:0] : fill_2;
        end else begin
          base = step_taps_2[u][step_2[v]];
        end
      end
      assign start_2[v][u] = planar_2 ? row_start_2[v] + 14'(u) * row_step_2[v] : {1'b0, base, 5'd16};
      assign slope_2[v][u] = planar_2 ? planar_slope_2[u] : step_difference_2[u][step_2[v]];
    end
  end

  // Stage 2 registers. The original's second stage holds its complement,
  // because the library's flip-flops have inverted outputs only, and so each
  // of its stages drives the next without an inverter.
  logic              valid_3;
  logic [1:0]        depth_3;
  logic              first_3;
  logic              last_3;
  logic              final_3;
  logic              planar_3;
  logic              horizontal_3;
  logic [4:0]        fraction_3 [4];
  logic [13:0]       start_3 [4][4];
  logic signed [8:0] slope_3 [4][4];
  logic [127:0]      orig_3_n;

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
    fraction_3 <= fraction_2;
    start_3 <= start_2;
    slope_3 <= slope_2;
    orig_3_n <= ~orig_2;
  end

  // stage 3

  // multiply and add, planar with one more bit of scale
  logic [7:0]   sample_3 [4][4];
  logic [127:0] pred_3;

  for (genvar v = 0; v < 4; v++) begin : g_sum_row
    for (genvar u = 0; u < 4; u++) begin : g_sum_column
      logic [13:0] sum;
      assign sum = start_3[v][u] + 14'($signed({1'b0, fraction_3[v]}) * slope_3[v][u]);
      assign sample_3[v][u] = planar_3 ? sum[13:6] : sum[12:5];
    end
  end

  // place the samples in raster order
  for (genvar y = 0; y < 4; y++) begin : g_place_row
    for (genvar x = 0; x < 4; x++) begin : g_place_column
      assign pred_3[8*(4*y + x) +: 8] = horizontal_3 ? sample_3[x][y] : sample_3[y][x];
    end
  end

  // stages 3 to 7

  satd_pipeline u_satd (
    .clk(clk),
    .rst(rst),
    .in_valid(valid_3),
    .in_depth(depth_3),
    .in_first(first_3),
    .in_last(last_3),
    .in_final(final_3),
    .in_pred(pred_3),
    .in_orig(~orig_3_n),
    .tap_valid(tap_valid),
    .tap_pred(tap_pred),
    .tap_res(tap_res),
    .sat_valid(sat_valid),
    .sat_depth(sat_depth),
    .sat_value(sat_value)
  );

endmodule
