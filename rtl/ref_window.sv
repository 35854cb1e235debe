// Substitution and smoothing of a window

module ref_window (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            load,
  input  logic [1:0]      load_depth,
  input  logic [3:0][3:0] load_pick,
  input  logic            strong_enable,
  input  logic [1031:0]   raw_wide0,
  input  logic [1031:0]   raw_wide1,
  input  logic [519:0]    raw_middle,
  input  logic [263:0]    raw_narrow,
  input  logic [32:0]     available_wide0,
  input  logic [32:0]     available_wide1,
  input  logic [16:0]     available_middle,
  input  logic [8:0]      available_narrow,

  output logic            window_valid,
  output logic [1:0]      window_depth,
  output logic [1031:0]   line,
  output logic [1031:0]   filt,
  output logic [25:0]     dc_halves
);

  function automatic int size_of(input int depth);
    size_of = (depth < 2) ? 32 : ((depth == 2) ? 16 : 8);
  endfunction

  // unit of a depth that holds line sample i
  function automatic int unit_of(input int depth, input int i);
    int size;
    size = size_of(depth);
    if (i < 2 * size) begin
      unit_of = i / 4;
    end else if (i == 2 * size) begin
      unit_of = size / 2;
    end else begin
      unit_of = size / 2 + 1 + (i - 2 * size - 1) / 4;
    end
  endfunction

  // first and last line sample of a unit
  function automatic int unit_first(input int depth, input int unit);
    int half;
    half = size_of(depth) / 2;
    if (unit < half) begin
      unit_first = 4 * unit;
    end else if (unit == half) begin
      unit_first = 4 * half;
    end else begin
      unit_first = 4 * half + 1 + 4 * (unit - half - 1);
    end
  endfunction

  function automatic int unit_last(input int depth, input int unit);
    unit_last = (unit == size_of(depth) / 2) ? unit_first(depth, unit) : unit_first(depth, unit) + 3;
  endfunction

  // raw lines and flags by depth, padded to the widest
  logic [3:0][1031:0] raw;
  logic [3:0][32:0]   available;

  assign raw[0] = raw_wide0;
  assign raw[1] = raw_wide1;
  assign raw[2] = 1032'(raw_middle);
  assign raw[3] = 1032'(raw_narrow);
  assign available[0] = available_wide0;
  assign available[1] = available_wide1;
  assign available[2] = 33'(available_middle);
  assign available[3] = 33'(available_narrow);

  // The available units of a line always form one run, so every unit ahead of the
  // run takes its first sample and every unit behind it the run's last sample.
  logic [3:0][32:0] ahead;
  logic [3:0][7:0]  first_value;
  logic [3:0][7:0]  last_value;

  for (genvar d = 0; d < 4; d++) begin : g_run
    localparam int UNITS = size_of(d) + 1;

    logic [UNITS-1:0] seen_below;
    logic [UNITS-1:0] seen_above;
    logic [UNITS-1:0] first_unit;
    logic [UNITS-1:0] last_unit;

    for (genvar u = 0; u < UNITS; u++) begin : g_seen
      assign seen_below[u] = |available[d][u:0];
      assign seen_above[u] = |available[d][UNITS-1:u];
    end

    always_comb begin
      ahead[d] = '0;
      ahead[d][UNITS-1:0] = ~seen_below;
      first_value[d] = seen_above[0] ? 8'd0 : 8'd128;
      last_value[d] = '0;
      first_unit = available[d][UNITS-1:0] & ~{seen_below[UNITS-2:0], 1'b0};
      last_unit = available[d][UNITS-1:0] & ~{1'b0, seen_above[UNITS-1:1]};
      for (int u = 0; u < UNITS; u++) begin
        first_value[d] = first_value[d] | (raw[d][8*unit_first(d, u) +: 8] & {8{first_unit[u]}});
        last_value[d] = last_value[d] | (raw[d][8*unit_last(d, u) +: 8] & {8{last_unit[u]}});
      end
    end
  end

  // depth of the switch, one-hot, one copy for each quarter of the line
  logic [3:0] pick;

  assign pick = load_pick[0];

  // substituted line of the switched depth
  logic [1031:0] substituted;

  always_comb begin
    for (int i = 0; i < 129; i++) begin
      logic [7:0] own;
      logic [7:0] head;
      logic [7:0] tail;
      logic       take_own;
      logic       take_head;
      own = '0;
      head = '0;
      tail = '0;
      take_own = 1'b0;
      take_head = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (i <= 4 * size_of(d)) begin
          own = own | (raw[d][8*i +: 8] & {8{load_pick[i/33][d]}});
          head = head | (first_value[d] & {8{load_pick[i/33][d]}});
          tail = tail | (last_value[d] & {8{load_pick[i/33][d]}});
          take_own = take_own | (load_pick[i/33][d] & available[d][unit_of(d, i)]);
          take_head = take_head | (load_pick[i/33][d] & ahead[d][unit_of(d, i)]);
        end
      end
      substituted[8*i +: 8] = take_own ? own : (take_head ? head : tail);
    end
  end

  // strong filter of a 32x32 line
  function automatic logic flat(input logic [7:0] a, input logic [7:0] b, input logic [7:0] middle);
    logic signed [10:0] difference;
    difference = $signed({3'd0, a}) + $signed({3'd0, b}) - $signed({2'd0, middle, 1'b0});
    flat = (difference < 11'sd8) && (difference > -11'sd8);
  endfunction

  // The strong filter test runs ahead, on the five samples that it needs of each
  // 32x32 line, because its result steers every filtered sample in the next cycle.
  function automatic logic [7:0] substituted_sample(input int depth, input int i, input logic [1031:0] raw_line,
                                                    input logic [32:0] unit_available, input logic [32:0] unit_ahead,
                                                    input logic [7:0] head, input logic [7:0] tail);
    if (unit_available[unit_of(depth, i)]) begin
      substituted_sample = raw_line[8*i +: 8];
    end else if (unit_ahead[unit_of(depth, i)]) begin
      substituted_sample = head;
    end else begin
      substituted_sample = tail;
    end
  endfunction

  // test and ramp steps, from the same samples
  logic [1:0]        smooth_ends;
  logic [1:0][8:0]   above_steps;
  logic [1:0][8:0]   left_steps;
  logic              strong_next;
  logic signed [8:0] above_step_next;
  logic signed [8:0] left_step_next;

  for (genvar d = 0; d < 2; d++) begin : g_strong_test
    logic [4:0][7:0] ends;

    for (genvar k = 0; k < 5; k++) begin : g_end
      assign ends[k] = substituted_sample(d, 32 * k, raw[d], available[d], ahead[d], first_value[d], last_value[d]);
    end

    assign smooth_ends[d] = flat(ends[2], ends[4], ends[3]) & flat(ends[2], ends[0], ends[1]);
    assign above_steps[d] = {1'b0, ends[4]} - {1'b0, ends[2]};
    assign left_steps[d] = {1'b0, ends[0]} - {1'b0, ends[2]};
  end

  assign strong_next = strong_enable & ((pick[0] & smooth_ends[0]) | (pick[1] & smooth_ends[1]));
  assign above_step_next = pick[0] ? above_steps[0] : above_steps[1];
  assign left_step_next = pick[0] ? left_steps[0] : left_steps[1];

  // line of the switched depth, one cycle after the switch
  logic            stage_valid;
  logic [1:0]      stage_depth;
  logic [7:0]      stage_strong;
  logic [1:0][8:0] stage_above_step;
  logic [1:0][8:0] stage_left_step;
  logic [1031:0]   stage_line;
  logic            stage_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_depth <= load_depth;
    // eight copies, each steering about sixteen filtered samples
    stage_strong <= {8{strong_next}};
    stage_above_step <= {2{above_step_next}};
    stage_left_step <= {2{left_step_next}};
    stage_line <= substituted;
  end

  logic stage_middle;
  logic stage_narrow;

  assign stage_middle = stage_depth == 2'd2;
  assign stage_narrow = stage_depth == 2'd3;

  // plain filter, ends kept
  logic [1031:0] plain;

  always_comb begin
    plain[7:0] = stage_line[7:0];
    plain[8*128 +: 8] = stage_line[8*128 +: 8];
    for (int i = 1; i < 128; i++) begin
      logic [9:0] sum;
      logic       line_end;
      sum = {2'd0, stage_line[8*(i-1) +: 8]} + {1'b0, stage_line[8*i +: 8], 1'b0}
            + {2'd0, stage_line[8*(i+1) +: 8]} + 10'd2;
      line_end = (i == 32 && stage_narrow) || (i == 64 && stage_middle);
      plain[8*i +: 8] = line_end ? stage_line[8*i +: 8] : sum[9:2];
    end
  end

  // strong ramps of a 32x32 line
  logic [7:0] corner;
  logic [7:0] left_end;
  logic [7:0] above_end;

  assign corner = stage_line[8*64 +: 8];
  assign left_end = stage_line[7:0];
  assign above_end = stage_line[8*128 +: 8];

  // each side is a ramp from the corner
  logic [62:0][7:0] above_ramp;
  logic [62:0][7:0] left_ramp;
  logic [1031:0]    strong_line;

  ref_ramp u_above_ramp (.corner(corner), .step(stage_above_step), .ramp(above_ramp));
  ref_ramp u_left_ramp (.corner(corner), .step(stage_left_step), .ramp(left_ramp));

  always_comb begin
    strong_line = '0;
    strong_line[8*64 +: 8] = corner;
    strong_line[7:0] = left_end;
    strong_line[8*128 +: 8] = above_end;
    for (int k = 1; k < 64; k++) begin
      strong_line[8*(64+k) +: 8] = above_ramp[k-1];
      strong_line[8*(64-k) +: 8] = left_ramp[k-1];
    end
  end

  // Sums of the left and above halves of the dc samples of each size. They are
  // added beside each depth's window, so that no stage holds the whole sum.
  logic [12:0] left_8;
  logic [12:0] above_8;
  logic [12:0] left_16;
  logic [12:0] above_16;
  logic [12:0] left_32;
  logic [12:0] above_32;

  ref_sum #(.SAMPLES(8), .WIDTH(13)) u_left_8 (.samples(stage_line[8*8 +: 64]), .sum(left_8));
  ref_sum #(.SAMPLES(8), .WIDTH(13)) u_above_8 (.samples(stage_line[8*17 +: 64]), .sum(above_8));
  ref_sum #(.SAMPLES(16), .WIDTH(13)) u_left_16 (.samples(stage_line[8*16 +: 128]), .sum(left_16));
  ref_sum #(.SAMPLES(16), .WIDTH(13)) u_above_16 (.samples(stage_line[8*33 +: 128]), .sum(above_16));
  ref_sum #(.SAMPLES(32), .WIDTH(13)) u_left_32 (.samples(stage_line[8*32 +: 256]), .sum(left_32));
  ref_sum #(.SAMPLES(32), .WIDTH(13)) u_above_32 (.samples(stage_line[8*65 +: 256]), .sum(above_32));

  // window for the depth's registers, two cycles after the switch
  assign window_valid = stage_valid;
  assign window_depth = stage_depth;
  assign line = stage_line;

  always_comb begin
    for (int i = 0; i < 129; i++) begin
      filt[8*i +: 8] = stage_strong[i / 17] ? strong_line[8*i +: 8] : plain[8*i +: 8];
    end
  end

  always_comb begin
    case (stage_depth)
      2'd0, 2'd1: dc_halves = {above_32, left_32};
      2'd2: dc_halves = {above_16, left_16};
      default: dc_halves = {above_8, left_8};
    endcase
  end

endmodule
