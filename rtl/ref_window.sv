// Substitution and smoothing of a window

module ref_window (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          load,
  input  logic [1:0]    load_depth,
  input  logic          strong_enable,
  input  logic [1055:0] units,
  input  logic [32:0]   available,

  output logic          window_valid,
  output logic [1:0]    window_depth,
  output logic [1031:0] line,
  output logic [1031:0] filt,
  output logic [7:0]    dc
);

  localparam int UNITS = 33;
  localparam int LEVELS = 6;

  // carry the last available sample forward
  logic [LEVELS:0][UNITS-1:0]      scan_valid;
  logic [LEVELS:0][UNITS-1:0][7:0] scan_value;

  for (genvar u = 0; u < UNITS; u++) begin : g_scan_start
    assign scan_valid[0][u] = available[u];
    assign scan_value[0][u] = units[32*u + 24 +: 8];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_scan_level
    for (genvar u = 0; u < UNITS; u++) begin : g_scan_unit
      if (((u >> level) & 1) == 1) begin : g_combine
        localparam int SOURCE = ((u >> level) << level) - 1;

        assign scan_valid[level+1][u] = scan_valid[level][u] | scan_valid[level][SOURCE];
        assign scan_value[level+1][u] = scan_valid[level][u] ? scan_value[level][u] : scan_value[level][SOURCE];
      end else begin : g_pass
        assign scan_valid[level+1][u] = scan_valid[level][u];
        assign scan_value[level+1][u] = scan_value[level][u];
      end
    end
  end

  // first available sample
  logic       any_available;
  logic [7:0] first_value;

  always_comb begin
    any_available = 1'b0;
    first_value = 8'd128;
    for (int u = UNITS - 1; u >= 0; u--) begin
      if (available[u]) begin
        any_available = 1'b1;
        first_value = units[32*u +: 8];
      end
    end
  end

  // substitute unit by unit
  logic [1055:0] substituted;

  for (genvar u = 0; u < UNITS; u++) begin : g_substitute
    logic [7:0] fill;

    if (u == 0) begin : g_first
      assign fill = any_available ? first_value : 8'd128;
    end else begin : g_later
      assign fill = scan_valid[LEVELS][u-1] ? scan_value[LEVELS][u-1] : first_value;
    end

    assign substituted[32*u +: 32] = available[u] ? units[32*u +: 32] : {4{fill}};
  end

  // substituted units, one cycle after the switch
  logic          stage_valid;
  logic [1:0]    stage_depth;
  logic          stage_strong;
  logic [1055:0] stage_units;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load;
    end
  end

  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_depth <= load_depth;
    stage_strong <= strong_enable;
    stage_units <= substituted;
  end

  // Units are stored four samples apiece with the corner unit repeated, so the line
  // takes sample i from byte i up to the corner and from byte i + 3 above it.
  logic [7:0]    corner_index;
  logic [1031:0] stage_line;

  always_comb begin
    case (stage_depth)
      2'd0, 2'd1: corner_index = 8'd64;
      2'd2: corner_index = 8'd32;
      default: corner_index = 8'd16;
    endcase
    for (int i = 0; i < 129; i++) begin
      if (8'(i) <= corner_index) begin
        stage_line[8*i +: 8] = stage_units[8*i +: 8];
      end else begin
        stage_line[8*i +: 8] = stage_units[8*(i + 3) +: 8];
      end
    end
  end

  // plain filter, ends kept
  logic [1031:0] plain;

  always_comb begin
    plain[7:0] = stage_line[7:0];
    plain[8*128 +: 8] = stage_line[8*128 +: 8];
    for (int i = 1; i < 128; i++) begin
      logic [9:0] sum;
      sum = {2'd0, stage_line[8*(i-1) +: 8]} + {1'b0, stage_line[8*i +: 8], 1'b0}
            + {2'd0, stage_line[8*(i+1) +: 8]} + 10'd2;
      if (8'(i) == {corner_index[6:0], 1'b0}) begin
        plain[8*i +: 8] = stage_line[8*i +: 8];
      end else begin
        plain[8*i +: 8] = sum[9:2];
      end
    end
  end

  // strong filter of a 32x32 line
  function automatic logic flat(input logic [7:0] a, input logic [7:0] b, input logic [7:0] middle);
    logic signed [10:0] difference;
    difference = $signed({3'd0, a}) + $signed({3'd0, b}) - $signed({2'd0, middle, 1'b0});
    flat = (difference < 11'sd8) && (difference > -11'sd8);
  endfunction

  logic [7:0]    corner;
  logic [7:0]    left_end;
  logic [7:0]    above_end;
  logic          use_strong;
  logic [1031:0] strong_line;

  assign corner = stage_line[8*64 +: 8];
  assign left_end = stage_line[7:0];
  assign above_end = stage_line[8*128 +: 8];
  assign use_strong = stage_strong & (stage_depth[1] == 1'b0)
                      & flat(corner, above_end, stage_line[8*96 +: 8])
                      & flat(corner, left_end, stage_line[8*32 +: 8]);

  // each side is a ramp from the corner: (64 * corner + k * (end - corner) + 32) >> 6
  logic signed [8:0]  above_step;
  logic signed [8:0]  left_step;
  logic signed [15:0] ramp_base;

  assign above_step = $signed({1'b0, above_end}) - $signed({1'b0, corner});
  assign left_step = $signed({1'b0, left_end}) - $signed({1'b0, corner});
  assign ramp_base = $signed({2'b00, corner, 6'd0}) + 16'sd32;

  always_comb begin
    strong_line[8*64 +: 8] = corner;
    strong_line[7:0] = left_end;
    strong_line[8*128 +: 8] = above_end;
    for (int k = 1; k < 64; k++) begin
      logic signed [15:0] up;
      logic signed [15:0] down;
      up = ramp_base + 16'(above_step) * 16'(k);
      down = ramp_base + 16'(left_step) * 16'(k);
      strong_line[8*(64+k) +: 8] = up[13:6];
      strong_line[8*(64-k) +: 8] = down[13:6];
    end
  end

  // dc of each size, taken from the units so that it skips the line's reordering
  logic [127:0] dc_samples_8;
  logic [255:0] dc_samples_16;
  logic [511:0] dc_samples_32;
  logic [13:0]  dc_8;
  logic [13:0]  dc_16;
  logic [13:0]  dc_32;

  assign dc_samples_8 = {stage_units[8*20 +: 64], stage_units[8*8 +: 64]};
  assign dc_samples_16 = {stage_units[8*36 +: 128], stage_units[8*16 +: 128]};
  assign dc_samples_32 = {stage_units[8*68 +: 256], stage_units[8*32 +: 256]};

  ref_sum #(.TERMS(16), .WIDTH(14)) u_dc_8 (.samples(dc_samples_8), .sum(dc_8));
  ref_sum #(.TERMS(32), .WIDTH(14)) u_dc_16 (.samples(dc_samples_16), .sum(dc_16));
  ref_sum #(.TERMS(64), .WIDTH(14)) u_dc_32 (.samples(dc_samples_32), .sum(dc_32));

  // window for the depth's registers, two cycles after the switch
  assign window_valid = stage_valid;
  assign window_depth = stage_depth;
  assign line = stage_line;
  assign filt = use_strong ? strong_line : plain;

  always_comb begin
    case (stage_depth)
      2'd0, 2'd1: dc = 8'((dc_32 + 14'd32) >> 6);
      2'd2: dc = 8'((dc_16 + 14'd16) >> 5);
      default: dc = 8'((dc_8 + 14'd8) >> 4);
    endcase
  end

endmodule
