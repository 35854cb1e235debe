// Reference builder

module ref_builder
  import rdo_pkg::*;
#(
  parameter int PAIRS = (LANES + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  ctu_start,
  input  logic [3:0]            outside,
  input  logic                  strong_enable,
  input  logic                  setup_valid,
  input  logic [1:0]            setup_depth,
  input  logic [5:0]            setup_pb,
  input  logic                  setup_original,
  input  logic                  switch_valid,
  input  logic [1:0]            switch_depth,
  input  logic                  select_valid,
  input  logic [1:0]            select_depth,
  output logic [3:0]            neighbor_ready,
  output logic [3:0]            neighbor_ready_next,

  input  logic                  skip_valid,
  input  logic [1:0]            skip_depth,
  input  logic [5:0]            skip_node,
  input  logic                  skip,

  output logic                  orig_read_valid,
  output logic [7:0]            orig_read_addr,
  output logic [7:0]            orig_read_tag,
  input  logic                  orig_response_valid,
  input  logic [7:0]            orig_response_tag,
  input  logic [127:0]          orig_response_data,
  output logic                  recon_read_valid,
  output logic [1:0]            recon_read_depth,
  output logic [7:0]            recon_read_addr,
  output logic [7:0]            recon_read_tag,
  input  logic                  recon_response_valid,
  input  logic                  recon_response_drop,
  input  logic [7:0]            recon_response_tag,
  input  logic [127:0]          recon_response_data,

  input  logic                  bypass_valid,
  input  logic [1:0]            bypass_depth,
  input  logic [3:0]            bypass_x,
  input  logic [3:0]            bypass_y,
  input  logic [127:0]          bypass_data,
  input  logic                  expect_valid,
  input  logic [1:0]            expect_depth,
  input  logic [3:0]            expect_x,
  input  logic [3:0]            expect_y,
  input  logic                  recon_done_valid,
  input  logic [1:0]            recon_done_depth,
  input  logic [5:0]            recon_done_pb,

  input  logic [511:0]          left_samples,
  input  logic [1031:0]         above_samples,

  output logic [PAIRS*1032-1:0] pair_line,
  output logic [PAIRS*1032-1:0] pair_filt,
  output logic [PAIRS*8-1:0]    pair_dc
);

  localparam int MAX_UNITS = 33;

  // shape of each depth
  function automatic int size_of(input int depth);
    size_of = (depth < 2) ? 32 : ((depth == 2) ? 16 : 8);
  endfunction

  function automatic logic [4:0] half_of(input logic [1:0] depth);
    case (depth)
      2'd0, 2'd1: half_of = 5'd16;
      2'd2: half_of = 5'd8;
      default: half_of = 5'd4;
    endcase
  endfunction

  // PB of a depth's grid that holds a block
  function automatic logic [5:0] grid_index(input logic [1:0] depth, input logic [3:0] bx, input logic [3:0] by);
    case (depth)
      2'd0, 2'd1: grid_index = {4'd0, by[3], bx[3]};
      2'd2: grid_index = {2'd0, by[3], bx[3], by[2], bx[2]};
      default: grid_index = {by[3], bx[3], by[2], bx[2], by[1], bx[1]};
    endcase
  endfunction

  function automatic logic [3:0] pb_column(input logic [1:0] depth, input logic [5:0] pb);
    case (depth)
      2'd0, 2'd1: pb_column = {pb[0], 3'd0};
      2'd2: pb_column = {pb[2], pb[0], 2'd0};
      default: pb_column = {pb[4], pb[2], pb[0], 1'b0};
    endcase
  endfunction

  function automatic logic [3:0] pb_row(input logic [1:0] depth, input logic [5:0] pb);
    case (depth)
      2'd0, 2'd1: pb_row = {pb[1], 3'd0};
      2'd2: pb_row = {pb[3], pb[1], 2'd0};
      default: pb_row = {pb[5], pb[3], pb[1], 1'b0};
    endcase
  endfunction

  // A unit keeps its four samples in line order. The corner unit holds its one
  // sample four times, so every unit starts and ends on a real sample.
  function automatic logic [31:0] unit_samples(input logic [127:0] word, input logic [1:0] kind);
    case (kind)
      2'd0: unit_samples = {word[8*3 +: 8], word[8*7 +: 8], word[8*11 +: 8], word[8*15 +: 8]};
      2'd1: unit_samples = {4{word[8*15 +: 8]}};
      default: unit_samples = word[96 +: 32];
    endcase
  endfunction

  function automatic logic [1:0] unit_kind(input logic [1:0] depth, input logic [5:0] unit);
    if (unit < {1'b0, half_of(depth)}) begin
      unit_kind = 2'd0;
    end else if (unit == {1'b0, half_of(depth)}) begin
      unit_kind = 2'd1;
    end else begin
      unit_kind = 2'd2;
    end
  endfunction

  // skip depth of each 8x8 area
  logic [63:0][1:0] skip_map;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      for (int a = 0; a < 64; a++) begin
        skip_map[a] <= 2'd3;
      end
    end else if (skip_valid && skip) begin
      for (int a = 0; a < 64; a++) begin
        case (skip_depth)
          2'd0: skip_map[a] <= 2'd0;
          2'd1: if ({a[5], a[2]} == skip_node[1:0]) skip_map[a] <= 2'd1;
          default: if ({a[5], a[2], a[4], a[1]} == skip_node[3:0]) skip_map[a] <= 2'd2;
        endcase
      end
    end
  end

  // PBs of each depth reconstructed so far
  logic [3:0][6:0] done_index;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      done_index <= '0;
    end else if (recon_done_valid) begin
      done_index[recon_done_depth] <= {1'b0, recon_done_pb} + 7'd1;
    end
  end

  // next PB of each depth
  logic [3:0]      active;
  logic [3:0][3:0] origin_x;
  logic [3:0][3:0] origin_y;
  logic [3:0][5:0] current_pb;
  logic [3:0]      original;
  logic [3:0]      setup_hit;
  logic [3:0]      switch_hit;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      setup_hit[d] = setup_valid & (setup_depth == 2'(d));
      switch_hit[d] = switch_valid & (switch_depth == 2'(d));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      active <= 4'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (setup_hit[d]) begin
          active[d] <= 1'b1;
        end else if (switch_hit[d]) begin
          active[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (setup_hit[d]) begin
        origin_x[d] <= pb_column(2'(d), setup_pb);
        origin_y[d] <= pb_row(2'(d), setup_pb);
        current_pb[d] <= setup_pb;
        original[d] <= setup_original;
      end
    end
  end

  // unit flags of each depth
  logic [3:0][MAX_UNITS-1:0] walked;
  logic [3:0][MAX_UNITS-1:0] available;
  logic [3:0][MAX_UNITS-1:0] have;
  logic [3:0][MAX_UNITS-1:0] requested;
  logic [3:0][MAX_UNITS-1:0] waiting;
  logic [3:0][MAX_UNITS-1:0] visiting;

  // pick the deepest depth with work, then its lowest unit
  logic [3:0][MAX_UNITS-1:0] actionable;
  logic                      pick_any;
  logic [1:0]                pick_depth;
  logic [5:0]                pick_unit;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      actionable[d] = {MAX_UNITS{active[d]}} & ~visiting[d]
                      & (~walked[d] | (available[d] & ~have[d] & ~requested[d] & ~waiting[d]));
    end
    pick_any = 1'b0;
    pick_depth = 2'd0;
    pick_unit = 6'd0;
    for (int d = 0; d < 4; d++) begin
      if (|actionable[d]) begin
        pick_any = 1'b1;
        pick_depth = 2'(d);
      end
    end
    for (int u = MAX_UNITS - 1; u >= 0; u--) begin
      if (actionable[pick_depth][u]) begin
        pick_unit = 6'(u);
      end
    end
  end

  // visit the picked unit in the next cycle
  logic       walk_valid;
  logic [1:0] walk_depth;
  logic [5:0] walk_unit;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= pick_any & ~setup_hit[pick_depth];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      walk_depth <= pick_depth;
      walk_unit <= pick_unit;
    end
  end

  always_comb begin
    visiting = '0;
    visiting[walk_depth][walk_unit] = walk_valid;
  end

  // position, availability and source of the visited unit
  logic [4:0]        walk_half;
  logic [1:0]        walk_kind;
  logic signed [5:0] walk_bx;
  logic signed [5:0] walk_by;
  logic [3:0]        walk_column;
  logic [3:0]        walk_row;
  logic              walk_inside;
  logic              walk_available;
  logic [31:0]       walk_outside;
  logic [1:0]        walk_source_depth;
  logic              walk_complete;
  logic              walk_have;
  logic              walk_read;
  logic              walk_load;
  logic              walk_wait;

  always_comb begin
    walk_half = half_of(walk_depth);
    walk_kind = unit_kind(walk_depth, walk_unit);
    if (walk_kind != 2'd2) begin
      walk_bx = $signed({2'd0, origin_x[walk_depth]}) - 6'sd1;
    end else begin
      walk_bx = $signed({2'd0, origin_x[walk_depth]}) + $signed(walk_unit - {1'b0, walk_half} - 6'd1);
    end
    if (walk_kind == 2'd0) begin
      walk_by = $signed({2'd0, origin_y[walk_depth]}) + $signed({1'b0, walk_half} - 6'd1 - walk_unit);
    end else begin
      walk_by = $signed({2'd0, origin_y[walk_depth]}) - 6'sd1;
    end
    walk_column = walk_bx[3:0];
    walk_row = walk_by[3:0];
    walk_inside = (walk_bx >= 0) && (walk_by >= 0);

    // outside samples: corner register, left column or above line
    walk_outside = '0;
    walk_available = 1'b0;
    if (walk_inside) begin
      walk_available = (walk_bx < 16) && (walk_by < 16)
                       && (grid_index(walk_depth, walk_column, walk_row) < current_pb[walk_depth]);
    end else if (walk_bx < 0 && walk_by < 0) begin
      walk_available = outside[3];
      walk_outside = {4{above_samples[7:0]}};
    end else if (walk_bx < 0) begin
      walk_available = outside[0] && (walk_by < 16);
      for (int k = 0; k < 4; k++) begin
        walk_outside[8*k +: 8] = left_samples[8*(4*walk_row + 3 - k) +: 8];
      end
      if (walk_kind == 2'd1) begin
        walk_outside = {4{left_samples[8*(4*walk_row + 3) +: 8]}};
      end
    end else begin
      walk_available = (walk_bx < 16) ? outside[1] : outside[2];
      for (int k = 0; k < 4; k++) begin
        walk_outside[8*k +: 8] = above_samples[8*(4*walk_bx + k + 1) +: 8];
      end
      if (walk_kind == 2'd1) begin
        walk_outside = {4{above_samples[8*(4*walk_bx + 4) +: 8]}};
      end
    end

    // pruned areas are read from the skipped node's depth
    if (walk_depth == 2'd0) begin
      walk_source_depth = 2'd0;
    end else if (skip_map[{walk_row[3:1], walk_column[3:1]}] < walk_depth) begin
      walk_source_depth = skip_map[{walk_row[3:1], walk_column[3:1]}];
    end else begin
      walk_source_depth = walk_depth;
    end
    walk_complete = original[walk_depth]
                    | ({1'b0, grid_index(walk_source_depth, walk_column, walk_row)} < done_index[walk_source_depth]);

    walk_have = have[walk_depth][walk_unit];
    walk_read = walk_valid & ~setup_hit[walk_depth] & walk_available & walk_inside & walk_complete & ~walk_have;
    walk_load = walk_valid & ~setup_hit[walk_depth] & walk_available & ~walk_inside & ~walk_have;

    // a unit whose PB is not back yet waits for the next reconstruction, or the bypass
    walk_wait = walk_valid & walk_available & walk_inside & ~walk_complete & ~walk_have & ~recon_done_valid;
  end

  // read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      orig_read_valid <= 1'b0;
      recon_read_valid <= 1'b0;
    end else begin
      orig_read_valid <= walk_read & original[walk_depth];
      recon_read_valid <= walk_read & ~original[walk_depth];
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      orig_read_addr <= {walk_row, walk_column};
      orig_read_tag <= {walk_depth, walk_unit};
      recon_read_depth <= walk_source_depth;
      recon_read_addr <= {walk_row, walk_column};
      recon_read_tag <= {walk_depth, walk_unit};
    end
  end

  // outside samples land in step with the memory responses
  logic [3:0]       load_valid;
  logic [3:0][7:0]  load_tag;
  logic [3:0][31:0] load_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 4'd0;
    end else begin
      load_valid <= {load_valid[2:0], walk_load};
    end
  end

  always_ff @(posedge clk) begin
    load_tag <= {load_tag[2:0], {walk_depth, walk_unit}};
    load_samples <= {load_samples[2:0], walk_outside};
  end

  // fill port: one response or outside load a cycle
  logic        fill_valid;
  logic        fill_drop;
  logic [1:0]  fill_depth;
  logic [5:0]  fill_unit;
  logic [31:0] fill_samples;

  always_comb begin
    fill_valid = recon_response_valid | recon_response_drop | orig_response_valid | load_valid[3];
    fill_drop = recon_response_drop;
    if (recon_response_valid || recon_response_drop) begin
      fill_depth = recon_response_tag[7:6];
      fill_unit = recon_response_tag[5:0];
      fill_samples = unit_samples(recon_response_data, unit_kind(fill_depth, fill_unit));
    end else if (orig_response_valid) begin
      fill_depth = orig_response_tag[7:6];
      fill_unit = orig_response_tag[5:0];
      fill_samples = unit_samples(orig_response_data, unit_kind(fill_depth, fill_unit));
    end else begin
      fill_depth = load_tag[3][7:6];
      fill_unit = load_tag[3][5:0];
      fill_samples = load_samples[3];
    end
  end

  // depth a bypassed or expected word serves for a depth d
  function automatic logic [1:0] source_for(input logic [1:0] area_skip, input int depth);
    if (depth == 0) begin
      source_for = 2'd0;
    end else if (area_skip < 2'(depth)) begin
      source_for = area_skip;
    end else begin
      source_for = 2'(depth);
    end
  endfunction

  // unit of depth d that a block position feeds, one-hot
  function automatic logic [MAX_UNITS-1:0] unit_at(input logic [3:0] ox, input logic [3:0] oy, input int depth,
                                                 input logic [3:0] bx, input logic [3:0] by);
    logic [4:0] half;
    logic [4:0] down;
    logic [4:0] across;
    unit_at = '0;
    half = 5'(size_of(depth) / 2);
    down = {1'b0, by} - {1'b0, oy};
    across = {1'b0, bx} - {1'b0, ox};
    if ({1'b0, bx} + 5'd1 == {1'b0, ox}) begin
      if ({1'b0, by} + 5'd1 == {1'b0, oy}) begin
        unit_at[{1'b0, half}] = 1'b1;
      end else if (by >= oy && down < half) begin
        unit_at[{1'b0, half} - 6'd1 - {1'b0, down}] = 1'b1;
      end
    end else if ({1'b0, by} + 5'd1 == {1'b0, oy} && bx >= ox && across < half) begin
      unit_at[{1'b0, half} + 6'd1 + {1'b0, across}] = 1'b1;
    end
  endfunction

  logic [1:0] bypass_area_skip;
  logic [1:0] expect_area_skip;

  assign bypass_area_skip = skip_map[{bypass_y[3:1], bypass_x[3:1]}];
  assign expect_area_skip = skip_map[{expect_y[3:1], expect_x[3:1]}];

  // neighbor units of each depth
  logic [3:0]           ready_now;
  logic [3:0]           ready_on_expected;
  logic [3:0][1055:0]   units_of;

  for (genvar d = 0; d < 4; d++) begin : g_depth
    localparam int UNITS = size_of(d) + 1;
    localparam int HALF = size_of(d) / 2;

    logic [MAX_UNITS-1:0] capture;
    logic [MAX_UNITS-1:0] expected;
    logic [MAX_UNITS-1:0] fill_hit;
    logic                 bypass_match;
    logic                 expect_match;
    logic                 fill_depth_hit;

    assign bypass_match = bypass_valid & active[d] & ~original[d] & ~setup_hit[d]
                          & (bypass_depth == source_for(bypass_area_skip, d));
    assign expect_match = expect_valid & active[d] & ~original[d]
                          & (expect_depth == source_for(expect_area_skip, d));
    assign capture = bypass_match ? unit_at(origin_x[d], origin_y[d], d, bypass_x, bypass_y) : '0;
    assign expected = expect_match ? unit_at(origin_x[d], origin_y[d], d, expect_x, expect_y) : '0;
    assign fill_depth_hit = fill_valid & (fill_depth == 2'(d));

    always_comb begin
      fill_hit = '0;
      fill_hit[fill_unit] = fill_depth_hit & ~fill_drop;
    end

    // raw units
    logic [UNITS*32-1:0] raw;
    logic                raw_enable;
    logic                raw_clock;

    assign raw_enable = (|capture) | (fill_depth_hit & ~fill_drop);

    clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (raw_enable),
      .test_enable (scan_en),
      .gated_clk   (raw_clock)
    );

    always_ff @(posedge raw_clock) begin
      for (int u = 0; u < UNITS; u++) begin
        if (fill_hit[u]) begin
          raw[32*u +: 32] <= fill_samples;
        end else if (capture[u]) begin
          raw[32*u +: 32] <= unit_samples(bypass_data, (u < HALF) ? 2'd0 : ((u == HALF) ? 2'd1 : 2'd2));
        end
      end
    end

    assign units_of[d] = 1056'(raw);

    // flags
    logic [UNITS-1:0] unit_walked;
    logic [UNITS-1:0] unit_available;
    logic [UNITS-1:0] unit_have;
    logic [UNITS-1:0] unit_requested;
    logic [UNITS-1:0] unit_waiting;

    always_ff @(posedge clk) begin
      if (rst || ctu_start || setup_hit[d]) begin
        unit_walked <= '0;
        unit_available <= '0;
        unit_have <= '0;
        unit_requested <= '0;
        unit_waiting <= '0;
      end else begin
        for (int u = 0; u < UNITS; u++) begin
          if (capture[u] || fill_hit[u]) begin
            unit_have[u] <= 1'b1;
          end
          if (fill_depth_hit && fill_unit == 6'(u)) begin
            unit_requested[u] <= 1'b0;
          end
          if (recon_done_valid) begin
            unit_waiting[u] <= 1'b0;
          end
          if (walk_valid && walk_depth == 2'(d) && walk_unit == 6'(u)) begin
            unit_walked[u] <= 1'b1;
            unit_available[u] <= walk_available;
            if (walk_read || walk_load) begin
              unit_requested[u] <= 1'b1;
            end
            if (walk_wait) begin
              unit_waiting[u] <= 1'b1;
            end
          end
        end
      end
    end

    assign walked[d][UNITS-1:0] = unit_walked;
    assign available[d][UNITS-1:0] = unit_available;
    assign have[d][UNITS-1:0] = unit_have;
    assign requested[d][UNITS-1:0] = unit_requested;
    assign waiting[d][UNITS-1:0] = unit_waiting;

    if (UNITS < MAX_UNITS) begin : g_pad
      assign walked[d][MAX_UNITS-1:UNITS] = '1;
      assign available[d][MAX_UNITS-1:UNITS] = '0;
      assign have[d][MAX_UNITS-1:UNITS] = '0;
      assign requested[d][MAX_UNITS-1:UNITS] = '0;
      assign waiting[d][MAX_UNITS-1:UNITS] = '0;
    end

    // readiness of the gathered line
    assign ready_now[d] = active[d] & (&walked[d]) & (&(~available[d] | have[d]));
    assign ready_on_expected[d] = active[d] & (&walked[d]) & (&(~available[d] | have[d] | expected));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      neighbor_ready <= 4'd0;
      neighbor_ready_next <= 4'd0;
    end else begin
      neighbor_ready <= ready_now & ~setup_hit & ~switch_hit;
      neighbor_ready_next <= ready_on_expected & ~setup_hit & ~switch_hit;
    end
  end

  // substitution and smoothing, shared by the depths
  logic          window_valid;
  logic [1:0]    window_depth;
  logic [1031:0] window_line_next;
  logic [1031:0] window_filt_next;
  logic [7:0]    window_dc_next;

  ref_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load          (switch_valid),
    .load_depth    (switch_depth),
    .strong_enable (strong_enable),
    .units         (units_of[switch_depth]),
    .available     (available[switch_depth]),
    .window_valid  (window_valid),
    .window_depth  (window_depth),
    .line          (window_line_next),
    .filt          (window_filt_next),
    .dc            (window_dc_next)
  );

  // window registers of each depth
  logic [3:0][1031:0] window_line;
  logic [3:0][1031:0] window_filt;
  logic [3:0][7:0]    window_dc;

  for (genvar d = 0; d < 4; d++) begin : g_window
    localparam int SAMPLES = 4 * size_of(d) + 1;

    logic                 window_clock;
    logic [SAMPLES*8-1:0] line_q;
    logic [SAMPLES*8-1:0] filt_q;
    logic [7:0]           dc_q;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_valid & (window_depth == 2'(d))),
      .test_enable (scan_en),
      .gated_clk   (window_clock)
    );

    always_ff @(posedge window_clock) begin
      line_q <= window_line_next[SAMPLES*8-1:0];
      filt_q <= window_filt_next[SAMPLES*8-1:0];
      dc_q <= window_dc_next;
    end

    assign window_line[d] = 1032'(line_q);
    assign window_filt[d] = 1032'(filt_q);
    assign window_dc[d] = dc_q;
  end

  // window copies beside the lanes
  logic pair_clock;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge pair_clock) begin
      pair_line[1032*p +: 1032] <= window_line[select_depth];
      pair_filt[1032*p +: 1032] <= window_filt[select_depth];
      pair_dc[8*p +: 8] <= window_dc[select_depth];
    end
  end

  // no neighbor read is outstanding when a depth takes a new PB
  assert property (@(posedge clk) disable iff (rst)
    setup_valid |-> ~|requested[setup_depth])
    else $error("ref_builder: setup of depth %0d with a read outstanding", setup_depth);

endmodule
