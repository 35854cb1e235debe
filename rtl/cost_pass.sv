// Candidate costs and leaf winner of a pass

module cost_pass
  import rdo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            cfg_num_modes,
  input  logic [47:0]           cfg_modes,
  input  logic                  cfg_early_skip,
  input  logic [2:0]            ctu_width,
  input  logic [2:0]            ctu_height,
  input  logic [15:0]           mode_cost [MAX_MODES],
  input  logic [15:0]           merge_cost [8],
  input  logic [23:0]           skip_threshold,
  input  logic                  pass_valid,
  input  logic [1:0]            pass_depth,
  input  logic [5:0]            pass_node,
  input  logic [2:0]            pass_num,
  input  logic                  pass_final,
  input  logic [2:0]            pass_merge_index,
  input  logic [LANES*23-1:0]   lane_satd,
  input  logic [22:0]           merge_satd,
  output logic                  skip_valid,
  output logic [1:0]            skip_depth,
  output logic [5:0]            skip_node,
  output logic                  skip,
  output logic                  leaf_valid,
  output logic [1:0]            leaf_depth,
  output logic [5:0]            leaf_node,
  output logic                  leaf_merge,
  output logic [5:0]            leaf_mode,
  output logic [23:0]           leaf_cost,
  output logic [2:0]            leaf_merge_index,
  output logic                  leaf_skip
);

  // A 23-bit SATD plus a 16-bit rate cost stays below 2^24 - 1, so J needs no clamp.

  // stage A: J of each lane and of the merge candidate
  logic        lane_valid_a [LANES];
  logic [29:0] lane_key_a [LANES];
  logic [23:0] merge_j_a;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [5:0] entry;
    assign entry = 6'(LANES) * {3'd0, pass_num} + 6'(i);
    assign lane_valid_a[i] = entry < {2'd0, cfg_num_modes};
    assign lane_key_a[i] = {24'(lane_satd[23*i +: 23]) + 24'(mode_cost[entry[2:0]]), cfg_modes[6*entry[2:0] +: 6]};
  end

  assign merge_j_a = 24'(merge_satd) + 24'(merge_cost[pass_merge_index]);

  logic        valid_b;
  logic        inside_b;
  logic [1:0]  depth_b;
  logic [5:0]  node_b;
  logic        first_b;
  logic        final_b;
  logic [2:0]  merge_index_b;
  logic        lane_valid_b [LANES];
  logic [29:0] lane_key_b [LANES];
  logic [23:0] merge_j_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    depth_b <= pass_depth;
    node_b <= pass_node;
    first_b <= pass_num == 3'd0;
    final_b <= pass_final;
    merge_index_b <= pass_merge_index;
    inside_b <= node_inside(pass_depth, pass_node, ctu_width, ctu_height);
    lane_valid_b <= lane_valid_a;
    lane_key_b <= lane_key_a;
    merge_j_b <= merge_j_a;
  end

  // stage B: least {J, mode} of the lanes and the depth's running best
  localparam int CANDIDATES = LANES + 1;

  logic [29:0] best [DEPTHS];
  logic        candidate_valid [CANDIDATES];
  logic [29:0] candidate_key [CANDIDATES];
  logic        wins [CANDIDATES];
  logic [29:0] winner_b;

  for (genvar i = 0; i < LANES; i++) begin : g_candidate
    assign candidate_valid[i] = lane_valid_b[i];
    assign candidate_key[i] = lane_key_b[i];
  end

  assign candidate_valid[LANES] = !first_b;
  assign candidate_key[LANES] = best[depth_b];

  // compare every pair, with a tie going to the lower candidate
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_wins
    logic [CANDIDATES-1:0] beats;
    for (genvar j = 0; j < CANDIDATES; j++) begin : g_pair
      if (j < k) begin : g_before
        assign beats[j] = !candidate_valid[j] || candidate_key[k] < candidate_key[j];
      end else if (j > k) begin : g_after
        assign beats[j] = !candidate_valid[j] || candidate_key[k] <= candidate_key[j];
      end else begin : g_self
        assign beats[j] = candidate_valid[k];
      end
    end
    assign wins[k] = &beats;
  end

  always_comb begin
    winner_b = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      winner_b = winner_b | (wins[k] ? candidate_key[k] : 30'd0);
    end
  end

  // keep the running best, and the merge cost and skip of pass 0, where only a
  // node inside the picture can skip
  logic [23:0] merge_j [DEPTHS];
  logic [2:0]  merge_index [DEPTHS];
  logic        skipped [DEPTHS];
  logic        skip_b;

  assign skip_b = cfg_early_skip && inside_b && depth_b != 2'd3 && merge_j_b < skip_threshold;

  always_ff @(posedge clk) begin
    if (valid_b) begin
      best[depth_b] <= winner_b;
      if (first_b) begin
        merge_j[depth_b] <= merge_j_b;
        merge_index[depth_b] <= merge_index_b;
        skipped[depth_b] <= skip_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_valid <= 1'b0;
    end else begin
      skip_valid <= valid_b && first_b && depth_b != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    skip_depth <= depth_b;
    skip_node <= node_b;
    skip <= skip_b;
  end

  logic        final_c;
  logic [1:0]  depth_c;
  logic [5:0]  node_c;
  logic [29:0] winner_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_c <= 1'b0;
    end else begin
      final_c <= valid_b && final_b;
    end
  end

  always_ff @(posedge clk) begin
    depth_c <= depth_b;
    node_c <= node_b;
    winner_c <= winner_b;
  end

  // stage C: the leaf winner, where intra wins a tie with merge
  logic merge_wins_c;

  assign merge_wins_c = merge_j[depth_c] < winner_c[29:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= final_c;
    end
  end

  always_ff @(posedge clk) begin
    leaf_depth <= depth_c;
    leaf_node <= node_c;
    leaf_merge <= merge_wins_c;
    leaf_mode <= merge_wins_c ? 6'd0 : winner_c[5:0];
    leaf_cost <= merge_wins_c ? merge_j[depth_c] : winner_c[29:6];
    leaf_merge_index <= merge_index[depth_c];
    leaf_skip <= skipped[depth_c];
  end

endmodule
