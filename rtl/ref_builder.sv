// Reference builder

module ref_builder
  import rdo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  ctu_start,
  input  logic [3:0]            outside,
  input  logic [2:0]            ctu_width,
  input  logic [2:0]            ctu_height,
  input  logic [2:0]            right_width,
  input  logic                  strong_enable,
  input  logic                  setup_valid,
  input  logic [1:0]            setup_depth,
  input  logic [5:0]            setup_pb,
  input  logic                  setup_original,
  input  logic                  switch_valid,
  input  logic [1:0]            switch_depth,
  input  logic [3:0][3:0]       switch_pick,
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
  input  logic [127:0]          bypass_data,
  input  logic                  expect_valid,
  input  logic [1:0]            expect_depth,
  input  logic [3:0]            expect_x,
  input  logic [3:0]            expect_y,
  input  logic                  recon_done_valid,
  input  logic [1:0]            recon_done_depth,
  input  logic [5:0]            recon_done_pb,

  output logic [1:0]            outside_read_kind,
  output logic [4:0]            outside_read_index,
  input  logic [31:0]           outside_samples,

  output logic [1:0][1031:0]    lane_line,
  output logic [1:0][1031:0]    lane_filt,
  output logic [1:0][7:0]       lane_dc
);

  localparam int MAX_UNITS = 33;

  localparam logic [1:0] READ_LEFT = 2'd0;
  localparam logic [1:0] READ_ABOVE = 2'd1;
  localparam logic [1:0] READ_CORNER = 2'd2;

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

  // Pick the lowest unit of the depth chosen in the previous cycle, the deepest one
  // that had work then. The choice is registered to keep the pick short, and a
  // depth whose last unit is already on its way costs an idle cycle.
  logic [3:0][MAX_UNITS-1:0] actionable;
  logic [3:0]                has_work;
  logic [3:0]                chosen;
  logic [MAX_UNITS-1:0]      chosen_units;
  logic [MAX_UNITS-1:0]      lower_units;
  logic [MAX_UNITS-1:0]      pick_hot;
  logic                      pick_any;
  logic [1:0]                pick_depth;
  logic [5:0]                pick_unit;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      actionable[d] = {MAX_UNITS{active[d]}} & ~visiting[d]
                      & (~walked[d] | (available[d] & ~have[d] & ~requested[d] & ~waiting[d]));
      has_work[d] = |actionable[d];
    end
    chosen_units = '0;
    pick_depth = 2'd0;
    for (int d = 0; d < 4; d++) begin
      chosen_units = chosen_units | (actionable[d] & {MAX_UNITS{chosen[d]}});
      if (chosen[d]) begin
        pick_depth = 2'(d);
      end
    end
    pick_any = |chosen_units;
    pick_hot = chosen_units & ~{lower_units[MAX_UNITS-2:0], 1'b0};
    pick_unit = 6'd0;
    for (int u = 0; u < MAX_UNITS; u++) begin
      pick_unit = pick_unit | (6'(u) & {6{pick_hot[u]}});
    end
  end

  for (genvar u = 0; u < MAX_UNITS; u++) begin : g_lower
    assign lower_units[u] = |chosen_units[u:0];
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      chosen <= 4'd0;
    end else begin
      chosen <= 4'd0;
      for (int d = 0; d < 4; d++) begin
        if (has_work[d]) begin
          chosen <= 4'd1 << d;
        end
      end
    end
  end

  // Visit the picked unit over two cycles: place it in the first, and act on it in
  // the second with the newest flags and reconstruction count.
  logic                 walk_valid;
  logic [1:0]           walk_depth;
  logic [5:0]           walk_unit;
  logic [3:0]           walk_depth_hot;
  logic [MAX_UNITS-1:0] walk_unit_hot;
  logic                 act_valid;
  logic [1:0]           act_depth;
  logic [5:0]           act_unit;
  logic [3:0]           act_depth_hot;
  logic [MAX_UNITS-1:0] act_unit_hot;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      walk_valid <= 1'b0;
      act_valid <= 1'b0;
    end else begin
      walk_valid <= pick_any & ~setup_hit[pick_depth];
      act_valid <= walk_valid & ~setup_hit[walk_depth];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      walk_depth <= pick_depth;
      walk_unit <= pick_unit;
      walk_depth_hot <= chosen;
      walk_unit_hot <= pick_hot;
    end
  end

  // units on their way, kept one-hot so that the pick needs no decoder
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      visiting[d] = (walk_unit_hot & {MAX_UNITS{walk_valid & walk_depth_hot[d]}})
                    | (act_unit_hot & {MAX_UNITS{act_valid & act_depth_hot[d]}});
    end
  end

  // position, availability and source of the placed unit
  logic [4:0]        walk_half;
  logic [1:0]        walk_kind;
  logic signed [5:0] walk_bx;
  logic signed [5:0] walk_by;
  logic [3:0]        walk_column;
  logic [3:0]        walk_row;
  logic              walk_inside;
  logic              walk_past_width;
  logic              walk_past_height;
  logic              walk_available;
  logic [1:0]        walk_kind_outside;
  logic [4:0]        walk_index_outside;
  logic [1:0]        walk_source_depth;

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

    // units past the picture edge, in this CTU or in the above-right one
    walk_past_width = walk_column[3:1] > (walk_bx[4] ? right_width : ctu_width);
    walk_past_height = walk_row[3:1] > ctu_height;

    // outside samples: corner register, left column or above line
    walk_available = 1'b0;
    walk_kind_outside = READ_CORNER;
    walk_index_outside = 5'(walk_bx);
    if (walk_inside) begin
      walk_available = (walk_bx < 16) && (walk_by < 16) && !walk_past_width && !walk_past_height
                       && (grid_index(walk_depth, walk_column, walk_row) < current_pb[walk_depth]);
    end else if (walk_bx < 0 && walk_by < 0) begin
      walk_available = outside[3];
    end else if (walk_bx < 0) begin
      walk_available = outside[0] && (walk_by < 16) && !walk_past_height;
      walk_kind_outside = READ_LEFT;
      walk_index_outside = {1'b0, walk_row};
    end else begin
      walk_available = ((walk_bx < 16) ? outside[1] : outside[2]) && !walk_past_width;
      walk_kind_outside = READ_ABOVE;
    end

    // pruned areas are read from the skipped node's depth
    if (walk_depth == 2'd0) begin
      walk_source_depth = 2'd0;
    end else if (skip_map[{walk_row[3:1], walk_column[3:1]}] < walk_depth) begin
      walk_source_depth = skip_map[{walk_row[3:1], walk_column[3:1]}];
    end else begin
      walk_source_depth = walk_depth;
    end
  end

  // placed unit, one cycle on
  logic       act_available;
  logic       act_inside;
  logic [1:0] act_source_depth;
  logic [5:0] act_source_pb;
  logic [3:0] act_column;
  logic [3:0] act_row;
  logic [1:0] act_kind_outside;
  logic [4:0] act_index_outside;

  always_ff @(posedge clk) begin
    if (walk_valid) begin
      act_depth <= walk_depth;
      act_unit <= walk_unit;
      act_depth_hot <= walk_depth_hot;
      act_unit_hot <= walk_unit_hot;
      act_available <= walk_available;
      act_inside <= walk_inside;
      act_source_depth <= walk_source_depth;
      act_source_pb <= grid_index(walk_source_depth, walk_column, walk_row);
      act_column <= walk_column;
      act_row <= walk_row;
      act_kind_outside <= walk_kind_outside;
      act_index_outside <= walk_index_outside;
    end
  end

  // act on the unit: read it, load it from outside, or wait for its PB
  logic act_complete;
  logic act_have;
  logic act_read;
  logic act_load;
  logic act_wait;

  always_comb begin
    act_complete = original[act_depth] | ({1'b0, act_source_pb} < done_index[act_source_depth]);
    act_have = |(have[act_depth] & act_unit_hot);
    act_read = act_valid & ~setup_hit[act_depth] & act_available & act_inside & act_complete & ~act_have;
    act_load = act_valid & ~setup_hit[act_depth] & act_available & ~act_inside & ~act_have;

    // a unit whose PB is not back yet waits for the next reconstruction, or the bypass
    act_wait = act_valid & act_available & act_inside & ~act_complete & ~act_have & ~recon_done_valid;
  end

  // read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      orig_read_valid <= 1'b0;
      recon_read_valid <= 1'b0;
    end else begin
      orig_read_valid <= act_read & original[act_depth];
      recon_read_valid <= act_read & ~original[act_depth];
    end
  end

  always_ff @(posedge clk) begin
    if (act_read) begin
      orig_read_addr <= {act_row, act_column};
      orig_read_tag <= {act_depth, act_unit};
      recon_read_depth <= act_source_depth;
      recon_read_addr <= {act_row, act_column};
      recon_read_tag <= {act_depth, act_unit};
    end
  end

  // Outside samples land in step with the memory responses: the address waits
  // three cycles and the line exchange answers in the fourth.
  logic [3:0]      load_valid;
  logic [3:0][7:0] load_tag;
  logic [2:0][1:0] load_kind;
  logic [2:0][4:0] load_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 4'd0;
    end else begin
      load_valid <= {load_valid[2:0], act_load};
    end
  end

  always_ff @(posedge clk) begin
    load_tag <= {load_tag[2:0], {act_depth, act_unit}};
    load_kind <= {load_kind[1:0], act_kind_outside};
    load_index <= {load_index[1:0], act_index_outside};
  end

  assign outside_read_kind = load_kind[2];
  assign outside_read_index = load_index[2];

  // Units load from column 3 or row 3 of a word, the corner from sample (3, 3). An
  // outside load carries its four samples in both places.
  function automatic logic [55:0] edges_of(input logic [127:0] word);
    edges_of = {word[127:96], word[8*11 +: 8], word[8*7 +: 8], word[8*3 +: 8]};
  endfunction

  // fill port: one response or outside load a cycle
  logic        fill_valid;
  logic        fill_drop;
  logic [1:0]  fill_depth;
  logic [5:0]  fill_unit;
  logic [55:0] fill_edges;

  always_comb begin
    fill_valid = recon_response_valid | recon_response_drop | orig_response_valid | load_valid[3];
    fill_drop = recon_response_drop;
    if (recon_response_valid || recon_response_drop) begin
      fill_depth = recon_response_tag[7:6];
      fill_unit = recon_response_tag[5:0];
      fill_edges = edges_of(recon_response_data);
    end else if (orig_response_valid) begin
      fill_depth = orig_response_tag[7:6];
      fill_unit = orig_response_tag[5:0];
      fill_edges = edges_of(orig_response_data);
    end else begin
      fill_depth = load_tag[3][7:6];
      fill_unit = load_tag[3][5:0];
      fill_edges = {outside_samples, outside_samples[23:0]};
    end
  end

  logic [55:0] bypass_edges;

  assign bypass_edges = edges_of(bypass_data);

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

  logic [1:0] expect_area_skip;

  assign expect_area_skip = skip_map[{expect_y[3:1], expect_x[3:1]}];

  // neighbor units of each depth
  logic [3:0]           ready_now;
  logic [3:0]           ready_on_expected;
  logic [1031:0]        raw_wide0;
  logic [1031:0]        raw_wide1;
  logic [519:0]         raw_middle;
  logic [263:0]         raw_narrow;

  for (genvar d = 0; d < 4; d++) begin : g_depth
    localparam int SIZE = size_of(d);
    localparam int UNITS = SIZE + 1;
    localparam int HALF = SIZE / 2;

    logic [MAX_UNITS-1:0] capture;
    logic [MAX_UNITS-1:0] capture_next;
    logic [MAX_UNITS-1:0] expected;
    logic [MAX_UNITS-1:0] fill_hit;
    logic [MAX_UNITS-1:0] load;
    logic                 expect_match;
    logic                 fill_depth_hit;
    logic                 capture_any;

    assign expect_match = expect_valid & active[d] & ~original[d]
                          & (expect_depth == source_for(expect_area_skip, d));
    assign expected = expect_match ? unit_at(origin_x[d], origin_y[d], d, expect_x, expect_y) : '0;

    // The word at the east port in one cycle is the bypass word of the next, so the
    // units that it feeds are decoded a cycle ahead. A setup or switch of the depth
    // in between drops the capture, as it drops the readiness on the expected word.
    logic capture_some;

    always_ff @(posedge clk) begin
      if (rst) begin
        capture_next <= '0;
        capture_some <= 1'b0;
      end else begin
        capture_next <= expected & {MAX_UNITS{~setup_hit[d] & ~switch_hit[d]}};
        capture_some <= (|expected) & ~setup_hit[d] & ~switch_hit[d];
      end
    end

    assign capture = capture_next & {MAX_UNITS{bypass_valid & ~setup_hit[d]}};
    assign capture_any = capture_some & bypass_valid;
    assign fill_depth_hit = fill_valid & (fill_depth == 2'(d));

    always_comb begin
      fill_hit = '0;
      fill_hit[fill_unit] = fill_depth_hit & ~fill_drop;
    end

    // A capture from the east port takes the depth's bus, and a fill that meets it
    // is dropped and read again, like a read that lost its memory to a write.
    logic [55:0] bus;

    assign bus = capture_any ? bypass_edges : fill_edges;
    assign load = capture | (fill_hit & {MAX_UNITS{~capture_any}});

    // raw line, one gate a unit
    logic [8*(4*SIZE+1)-1:0] raw;

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      logic unit_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load[u]),
        .test_enable (scan_en),
        .gated_clk   (unit_clock)
      );

      if (u < HALF) begin : g_left
        logic [31:0] samples;

        always_ff @(posedge unit_clock) begin
          samples <= {bus[7:0], bus[15:8], bus[23:16], bus[55:48]};
        end

        assign raw[32*u +: 32] = samples;
      end else if (u == HALF) begin : g_corner
        logic [7:0] sample;

        always_ff @(posedge unit_clock) begin
          sample <= bus[55:48];
        end

        assign raw[8*2*SIZE +: 8] = sample;
      end else begin : g_above
        logic [31:0] samples;

        always_ff @(posedge unit_clock) begin
          samples <= bus[55:24];
        end

        assign raw[8*(2*SIZE + 1 + 4*(u - HALF - 1)) +: 32] = samples;
      end
    end

    if (d == 0) begin : g_raw_wide0
      assign raw_wide0 = raw;
    end else if (d == 1) begin : g_raw_wide1
      assign raw_wide1 = raw;
    end else if (d == 2) begin : g_raw_middle
      assign raw_middle = raw;
    end else begin : g_raw_narrow
      assign raw_narrow = raw;
    end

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
          if (load[u]) begin
            unit_have[u] <= 1'b1;
          end
          if (fill_depth_hit && fill_unit == 6'(u)) begin
            unit_requested[u] <= 1'b0;
          end
          if (recon_done_valid) begin
            unit_waiting[u] <= 1'b0;
          end
          if (act_valid && act_depth_hot[d] && act_unit_hot[u]) begin
            unit_walked[u] <= 1'b1;
            unit_available[u] <= act_available;
            if (act_read || act_load) begin
              unit_requested[u] <= 1'b1;
            end
            if (act_wait) begin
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
    // count this cycle's loads, so that the window can switch right after the last one
    assign ready_now[d] = active[d] & (&walked[d]) & (&(~available[d] | have[d] | load));
    assign ready_on_expected[d] = active[d] & (&walked[d]) & (&(~available[d] | have[d] | load | expected));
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
  logic [25:0]   window_dc_next;

  ref_window u_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .load             (switch_valid),
    .load_depth       (switch_depth),
    .load_pick        (switch_pick),
    .strong_enable    (strong_enable),
    .raw_wide0        (raw_wide0),
    .raw_wide1        (raw_wide1),
    .raw_middle       (raw_middle),
    .raw_narrow       (raw_narrow),
    .available_wide0  (available[0]),
    .available_wide1  (available[1]),
    .available_middle (available[2][16:0]),
    .available_narrow (available[3][8:0]),
    .window_valid     (window_valid),
    .window_depth     (window_depth),
    .line             (window_line_next),
    .filt             (window_filt_next),
    .dc_halves        (window_dc_next)
  );

  // Line samples that the lanes read at each size. The filtered line is read
  // everywhere but at the corner, and the plain line only near the middle.
  function automatic logic keep_line(input int depth, input int i);
    case (depth)
      0, 1: keep_line = (i >= 32 && i <= 63) || (i >= 65 && i <= 96);
      2: keep_line = i >= 15 && i <= 49;
      default: keep_line = i >= 1 && i <= 31;
    endcase
  endfunction

  function automatic logic keep_filt(input int depth, input int i);
    keep_filt = (i <= 4 * size_of(depth)) && (i != 2 * size_of(depth));
  endfunction

  // window registers of each depth
  logic [3:0][1031:0] window_line;
  logic [3:0][1031:0] window_filt;
  logic [3:0][25:0]   window_dc;

  for (genvar d = 0; d < 4; d++) begin : g_window
    logic window_clock;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_valid & (window_depth == 2'(d))),
      .test_enable (scan_en),
      .gated_clk   (window_clock)
    );

    for (genvar i = 0; i < 129; i++) begin : g_sample
      if (keep_line(d, i)) begin : g_line
        logic [7:0] sample;

        always_ff @(posedge window_clock) begin
          sample <= window_line_next[8*i +: 8];
        end

        assign window_line[d][8*i +: 8] = sample;
      end else begin : g_no_line
        assign window_line[d][8*i +: 8] = 8'd0;
      end

      if (keep_filt(d, i)) begin : g_filt
        logic [7:0] sample;

        always_ff @(posedge window_clock) begin
          sample <= window_filt_next[8*i +: 8];
        end

        assign window_filt[d][8*i +: 8] = sample;
      end else begin : g_no_filt
        assign window_filt[d][8*i +: 8] = 8'd0;
      end
    end

    logic [25:0] dc_halves;

    always_ff @(posedge window_clock) begin
      dc_halves <= window_dc_next;
    end

    assign window_dc[d] = dc_halves;
  end

  // window of the issued depth
  logic [3:0]    select_pick;
  logic [1031:0] select_line;
  logic [1031:0] select_filt;
  logic [3:0][7:0] window_dc_value;
  logic [7:0]      select_dc;

  // dc = (left + above + N) >> (log2 N + 1), beside each depth's window
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [13:0] sum;
      sum = {1'b0, window_dc[d][12:0]} + {1'b0, window_dc[d][25:13]};
      case (d)
        0, 1: window_dc_value[d] = 8'((sum + 14'd32) >> 6);
        2: window_dc_value[d] = 8'((sum + 14'd16) >> 5);
        default: window_dc_value[d] = 8'((sum + 14'd8) >> 4);
      endcase
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      select_pick[d] = select_depth == 2'(d);
    end
    select_line = '0;
    select_filt = '0;
    select_dc = '0;
    for (int d = 0; d < 4; d++) begin
      select_line = select_line | (window_line[d] & {1032{select_pick[d]}});
      select_filt = select_filt | (window_filt[d] & {1032{select_pick[d]}});
      select_dc = select_dc | (window_dc_value[d] & {8{select_pick[d]}});
    end
  end

  // Window copies beside the lanes, one for each pair of lanes, holding what
  // some size reads. A single copy would fan every window bit out to all four
  // lanes across the middle of the block.
  logic copy_clock;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar i = 0; i < 129; i++) begin : g_copy
      if (keep_line(0, i) || keep_line(2, i) || keep_line(3, i)) begin : g_line
        logic [7:0] sample;

        always_ff @(posedge copy_clock) begin
          sample <= select_line[8*i +: 8];
        end

        assign lane_line[pair][8*i +: 8] = sample;
      end else begin : g_no_line
        assign lane_line[pair][8*i +: 8] = 8'd0;
      end

      logic [7:0] filtered;

      always_ff @(posedge copy_clock) begin
        filtered <= select_filt[8*i +: 8];
      end

      assign lane_filt[pair][8*i +: 8] = filtered;
    end

    always_ff @(posedge copy_clock) begin
      lane_dc[pair] <= select_dc;
    end
  end

  // no neighbor read is outstanding when a depth takes a new PB
  assert property (@(posedge clk) disable iff (rst)
    !setup_valid || ~|requested[setup_depth])
    else $error("ref_builder: setup of depth %0d with a read outstanding", setup_depth);

  // the available units of a switched line form one run, as the window assumes
  for (genvar d = 0; d < 4; d++) begin : g_run_check
    logic [MAX_UNITS-1:0] edges;

    assign edges = available[d] ^ {available[d][MAX_UNITS-2:0], 1'b0};

    assert property (@(posedge clk) disable iff (rst)
      !(switch_valid && switch_depth == 2'(d)) || $countones(edges) <= 2)
      else $error("ref_builder: available units of depth %0d are not one run", d);
  end

endmodule
