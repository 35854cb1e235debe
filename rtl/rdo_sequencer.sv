// CTU and block sequencer

module rdo_sequencer
  import rdo_pkg::*;
#(
  parameter int CREDITS = TAP_LATENCY + 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   cfg_enable,
  input  logic                   cfg_early_skip,
  input  logic                   cfg_strong,
  input  logic [7:0]             cfg_pic_width,
  input  logic [7:0]             cfg_pic_height,
  input  logic [2:0]             cfg_last_width,
  input  logic [2:0]             cfg_last_height,
  input  logic [3:0]             cfg_num_modes,
  input  logic [9:0]             cfg_merge_rate,
  input  logic [9:0]             cfg_split_rate,
  input  logic [15:0]            cfg_skip_scale,
  input  logic [47:0]            cfg_modes,
  input  logic [79:0]            cfg_rates,
  output logic [5:0]             lambda_qp,
  input  logic [15:0]            lambda_value,
  output logic                   sts_busy,
  output logic                   sts_ctu_done,

  input  logic [127:0]           orig_data,
  input  logic                   orig_valid,
  output logic                   orig_ready,
  input  logic [7:0]             orig_ctu_x,
  input  logic [7:0]             orig_ctu_y,
  input  logic [5:0]             orig_qp,
  input  logic [127:0]           merge_data,
  input  logic                   merge_valid,
  output logic                   merge_ready,
  input  logic [2:0]             merge_index,

  output logic                   orig0_ce,
  output logic                   orig0_we,
  output logic [7:0]             orig0_addr,
  output logic [127:0]           orig0_wdata,
  input  logic [127:0]           orig0_rdata,
  output logic                   orig1_ce,
  output logic                   orig1_we,
  output logic [7:0]             orig1_addr,
  output logic [127:0]           orig1_wdata,
  input  logic [127:0]           orig1_rdata,

  output logic [LANES-1:0]       lane_valid,
  output logic [1:0]             lane_depth,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic                   lane_final,
  output logic [LANES*6-1:0]     lane_mode,
  output logic [2:0]             lane_log2n,
  output logic [2:0]             lane_bx,
  output logic [2:0]             lane_by,
  output logic [127:0]           lane_orig,
  output logic                   merge_lane_valid,

  output logic                   ctu_start,
  output logic [7:0]             ctu_x,
  output logic [7:0]             ctu_y,
  output logic [2:0]             ctu_width,
  output logic [2:0]             ctu_height,
  output logic [15:0]            ctu_lambda,
  output logic                   ctu_early_skip,
  output logic [3:0]             ctu_num_modes,
  output logic [47:0]            ctu_modes,
  output logic [79:0]            ctu_rates,
  output logic [9:0]             ctu_merge_rate,
  output logic [9:0]             ctu_split_rate,
  output logic [15:0]            ctu_skip_scale,
  output logic                   pass_valid,
  output logic [1:0]             pass_depth,
  output logic [5:0]             pass_node,
  output logic [2:0]             pass_num,
  output logic                   pass_final,
  output logic [2:0]             pass_merge_index,
  input  logic                   skip_valid,
  input  logic [1:0]             skip_depth,
  input  logic [5:0]             skip_node,
  input  logic                   skip,
  input  logic                   leaf_valid,
  input  logic [1:0]             leaf_depth,
  input  logic [5:0]             leaf_node,
  input  logic                   leaf_merge,
  input  logic [5:0]             leaf_mode,
  input  logic                   ctu_decided,
  input  logic                   records_done,

  output logic                   ref_ctu_start,
  output logic [3:0]             ref_outside,
  output logic [2:0]             ref_right_width,
  output logic                   ref_strong,
  output logic                   setup_valid,
  output logic [1:0]             setup_depth,
  output logic [5:0]             setup_pb,
  output logic                   setup_original,
  output logic                   switch_valid,
  output logic [1:0]             switch_depth,
  output logic [3:0][3:0]        switch_pick,
  output logic                   select_valid,
  output logic [1:0]             select_depth,
  input  logic [3:0]             neighbor_ready,
  input  logic [3:0]             neighbor_ready_next,
  input  logic                   orig_read_valid,
  input  logic [7:0]             orig_read_addr,
  input  logic [7:0]             orig_read_tag,
  output logic                   orig_response_valid,
  output logic [7:0]             orig_response_tag,
  output logic [127:0]           orig_response_data,
  input  logic                   recon_read_valid,
  input  logic [1:0]             recon_read_depth,
  input  logic                   bypass_valid,
  input  logic [1:0]             bypass_depth,
  input  logic                   recon_done_valid,
  input  logic [1:0]             recon_done_depth,
  input  logic [5:0]             recon_done_pb,

  output logic                   final_start_valid,
  output logic [1:0]             final_start_depth,
  output logic [5:0]             final_start_pb,
  input  logic                   pb_queue_ready,
  input  logic                   pred_credit,
  input  logic                   returns_idle,
  output logic                   merge_read_valid,
  output logic [1:0]             merge_read_depth,
  output logic [7:0]             merge_read_addr,
  output logic                   merge_read_prefetch,
  output logic [1:0]             merge_read_slot,
  output logic                   merge_buffer_valid,
  output logic [1:0]             merge_buffer_slot,
  output logic                   park_valid,
  output logic [1:0]             park_depth,
  output logic [7:0]             park_addr,
  output logic [127:0]           park_data,
  input  logic                   park_ready,
  input  logic                   park_done,
  input  logic [3:0]             park_pending,

  input  logic [1:0]             lines_held,
  output logic                   line_release,
  output logic                   line_start,
  input  logic                   line_read_valid,
  input  logic                   line_done
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // last candidate block issued to the cycle that may issue the final pass
  localparam logic [3:0] LEAF_WAIT = 4'(SATD_LATENCY + LEAF_LATENCY);

  // depth shapes
  function automatic logic [2:0] span_bits(input logic [1:0] depth);
    case (depth)
      2'd0, 2'd1: span_bits = 3'd3;
      2'd2: span_bits = 3'd2;
      default: span_bits = 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] span_last(input logic [1:0] depth);
    case (depth)
      2'd0, 2'd1: span_last = 3'd7;
      2'd2: span_last = 3'd3;
      default: span_last = 3'd1;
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

  // first merge word of a node in the stream
  function automatic logic [9:0] merge_offset(input logic [1:0] depth, input logic [5:0] node);
    logic [9:0] base1;
    logic [9:0] base2;
    case (depth)
      2'd1: base1 = 10'd256 + 10'd192 * {8'd0, node[1:0]};
      2'd2: base1 = 10'd256 + 10'd192 * {8'd0, node[3:2]};
      default: base1 = 10'd256 + 10'd192 * {8'd0, node[5:4]};
    endcase
    case (depth)
      2'd2: base2 = 10'd64 + 10'd32 * {8'd0, node[1:0]};
      default: base2 = 10'd64 + 10'd32 * {8'd0, node[3:2]};
    endcase
    case (depth)
      2'd0: merge_offset = 10'd0;
      2'd1: merge_offset = base1;
      2'd2: merge_offset = base1 + base2;
      default: merge_offset = base1 + base2 + 10'd16 + 10'd4 * {8'd0, node[1:0]};
    endcase
  endfunction

  // original samples
  logic         search_full;
  logic [7:0]   search_ctu_x;
  logic [7:0]   search_ctu_y;
  logic [5:0]   search_qp;
  logic         search_release;
  logic         lane_read_valid;
  logic [7:0]   lane_read_addr;
  logic         neighbor_read_valid;
  logic [7:0]   neighbor_read_addr;
  logic [7:0]   neighbor_read_tag;
  logic [127:0] orig_captured;

  seq_orig u_orig (
    .clk                     (clk),
    .rst                     (rst),
    .orig_data               (orig_data),
    .orig_valid              (orig_valid),
    .orig_ready              (orig_ready),
    .orig_ctu_x              (orig_ctu_x),
    .orig_ctu_y              (orig_ctu_y),
    .orig_qp                 (orig_qp),
    .search_full             (search_full),
    .search_ctu_x            (search_ctu_x),
    .search_ctu_y            (search_ctu_y),
    .search_qp               (search_qp),
    .search_release          (search_release),
    .lane_read_valid         (lane_read_valid),
    .lane_read_addr          (lane_read_addr),
    .neighbor_read_valid     (neighbor_read_valid),
    .neighbor_read_addr      (neighbor_read_addr),
    .neighbor_read_tag       (neighbor_read_tag),
    .captured                (orig_captured),
    .neighbor_response_valid (orig_response_valid),
    .neighbor_response_tag   (orig_response_tag),
    .orig0_ce                (orig0_ce),
    .orig0_we                (orig0_we),
    .orig0_addr              (orig0_addr),
    .orig0_wdata             (orig0_wdata),
    .orig0_rdata             (orig0_rdata),
    .orig1_ce                (orig1_ce),
    .orig1_we                (orig1_we),
    .orig1_addr              (orig1_addr),
    .orig1_wdata             (orig1_wdata),
    .orig1_rdata             (orig1_rdata)
  );

  assign orig_response_data = orig_captured;

  // neighbor reads of the original memory take the port a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      neighbor_read_valid <= 1'b0;
    end else begin
      neighbor_read_valid <= orig_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (orig_read_valid) begin
      neighbor_read_addr <= orig_read_addr;
      neighbor_read_tag <= orig_read_tag;
    end
  end

  // merge words
  logic        merge_arm;
  logic        merge_hold;
  logic [10:0] parked_count;
  logic [1:0]  query_depth;
  logic [5:0]  query_node;
  logic [2:0]  query_index;

  seq_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .merge_data   (merge_data),
    .merge_valid  (merge_valid),
    .merge_ready  (merge_ready),
    .merge_index  (merge_index),
    .arm          (merge_arm),
    .hold         (merge_hold),
    .parked_count (parked_count),
    .query_depth  (query_depth),
    .query_node   (query_node),
    .query_index  (query_index),
    .park_valid   (park_valid),
    .park_depth   (park_depth),
    .park_addr    (park_addr),
    .park_data    (park_data),
    .park_ready   (park_ready),
    .park_done    (park_done)
  );

  assign lambda_qp = search_qp;

  // CTU control
  typedef enum logic [2:0] {
    CTU_IDLE,
    CTU_SEARCH,
    CTU_LINES,
    CTU_MERGE,
    CTU_END
  } ctu_state_t;

  ctu_state_t ctu_state;
  logic       records_pending;
  logic       decided_seen;
  logic       successor_armed;
  logic       own_parked;
  logic       lines_begun;
  logic       arm_due;
  logic       arm_early;
  logic       lines_ok;
  logic       start_now;
  logic       search_done;
  logic [2:0] passes;
  logic [3:0] window_count;

  assign lines_ok = (search_ctu_y == 8'd0)
                    || ((search_ctu_x + 8'd1 < cfg_pic_width) ? (lines_held >= 2'd2) : (lines_held >= 2'd1));
  assign start_now = (ctu_state == CTU_IDLE) & ~search_release & cfg_enable & search_full & lines_ok & ~records_pending;

  always_ff @(posedge clk) begin
    if (start_now) begin
      ctu_x <= search_ctu_x;
      ctu_y <= search_ctu_y;
      ctu_lambda <= lambda_value;
      ctu_early_skip <= cfg_early_skip;
      ctu_num_modes <= cfg_num_modes;
      ctu_modes <= cfg_modes;
      ctu_rates <= cfg_rates;
      ctu_merge_rate <= cfg_merge_rate;
      ctu_split_rate <= cfg_split_rate;
      ctu_skip_scale <= cfg_skip_scale;
      ref_strong <= cfg_strong;
      ref_outside[0] <= search_ctu_x != 8'd0;
      ref_outside[1] <= search_ctu_y != 8'd0;
      ref_outside[2] <= (search_ctu_y != 8'd0) && (search_ctu_x + 8'd1 < cfg_pic_width);
      ref_outside[3] <= (search_ctu_x != 8'd0) && (search_ctu_y != 8'd0);
      ctu_width <= ({1'b0, search_ctu_x} + 9'd1 == {1'b0, cfg_pic_width}) ? cfg_last_width : 3'd7;
      ctu_height <= ({1'b0, search_ctu_y} + 9'd1 == {1'b0, cfg_pic_height}) ? cfg_last_height : 3'd7;
      ref_right_width <= ({1'b0, search_ctu_x} + 9'd2 == {1'b0, cfg_pic_width}) ? cfg_last_width : 3'd7;
      passes <= 3'd1;
      for (int c = 1; c < MAX_PASSES; c++) begin
        if ({1'b0, cfg_num_modes} > 5'(LANES * c)) begin
          passes <= 3'(c + 1);
        end
      end
    end
  end

  assign window_count = {passes[1:0], 2'd0} + 4'd4;

  // The next CTU's merge stream is armed in the cycle of the first line read, which
  // waits for the south buffer, or once the CTU's own words are all parked. The
  // arm clears the count of parked words, so the CTU's own count is kept apart.
  assign own_parked = successor_armed | (parked_count == 11'd1024);
  assign arm_due = ~successor_armed & (parked_count == 11'd1024) & (lines_begun | line_read_valid);

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      lines_begun <= 1'b0;
    end else if (ctu_state == CTU_LINES && line_read_valid) begin
      lines_begun <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_state <= CTU_IDLE;
      ctu_start <= 1'b0;
      records_pending <= 1'b0;
      line_start <= 1'b0;
      line_release <= 1'b0;
      search_release <= 1'b0;
      merge_arm <= 1'b0;
      merge_hold <= 1'b0;
      successor_armed <= 1'b0;
    end else begin
      ctu_start <= start_now;
      line_start <= 1'b0;
      line_release <= 1'b0;
      search_release <= 1'b0;
      merge_arm <= 1'b0;
      if (ctu_start) begin
        successor_armed <= 1'b0;
      end
      if (line_done) begin
        merge_hold <= 1'b0;
      end
      if (decided_seen && records_done) begin
        records_pending <= 1'b0;
      end
      case (ctu_state)
        CTU_IDLE: begin
          if (start_now) begin
            ctu_state <= CTU_SEARCH;
            records_pending <= 1'b1;
          end
        end
        CTU_SEARCH: begin
          if (arm_early) begin
            merge_arm <= 1'b1;
            merge_hold <= 1'b1;
            successor_armed <= 1'b1;
          end
          if (search_done && decided_seen && returns_idle) begin
            ctu_state <= CTU_LINES;
            line_start <= 1'b1;
          end
        end
        CTU_LINES: begin
          if (arm_due) begin
            merge_arm <= 1'b1;
            successor_armed <= 1'b1;
          end
          if (line_done) begin
            ctu_state <= CTU_MERGE;
          end
        end
        CTU_MERGE: begin
          if (arm_due) begin
            merge_arm <= 1'b1;
            successor_armed <= 1'b1;
          end
          if (own_parked) begin
            ctu_state <= CTU_END;
          end
        end
        default: begin
          ctu_state <= CTU_IDLE;
          search_release <= 1'b1;
          line_release <= ctu_y != 8'd0;
          if (!successor_armed) begin
            merge_arm <= 1'b1;
            successor_armed <= 1'b1;
          end
        end
      endcase
    end
  end

  assign ref_ctu_start = ctu_start;
  assign sts_busy = ctu_state != CTU_IDLE;

  // early skip results
  logic        known_root;
  logic        skipped_root;
  logic [3:0]  known_depth1;
  logic [3:0]  skipped_depth1;
  logic [15:0] known_depth2;
  logic [15:0] skipped_depth2;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      known_root <= 1'b0;
      skipped_root <= 1'b0;
      known_depth1 <= 4'd0;
      skipped_depth1 <= 4'd0;
      known_depth2 <= 16'd0;
      skipped_depth2 <= 16'd0;
    end else if (skip_valid) begin
      case (skip_depth)
        2'd0: begin
          known_root <= 1'b1;
          skipped_root <= skip;
        end
        2'd1: begin
          known_depth1[skip_node[1:0]] <= 1'b1;
          skipped_depth1[skip_node[1:0]] <= skip;
        end
        default: begin
          known_depth2[skip_node[3:0]] <= 1'b1;
          skipped_depth2[skip_node[3:0]] <= skip;
        end
      endcase
    end
  end

  // The next CTU's first 448 merge words overwrite u_recon0 and the top-left
  // quarter of every other depth. Arm its stream early once depth 0 has sent its
  // last final pass and its last word is written, and once every reader of those
  // quarters has started or been pruned. At depths 1 to 3 that holds once node 3,
  // 12 or 48 has started, or once the depth's scan has passed that node with none
  // up to it still gathered. A pruned node 48 alone says nothing of the nodes ahead
  // of it. The stream then holds at word 448 until the line reads are done.
  function automatic logic [5:0] last_reader(input logic [1:0] depth);
    return (depth == 2'd1) ? 6'd3 : ((depth == 2'd2) ? 6'd12 : 6'd48);
  endfunction

  logic       root_written;
  logic [2:0] readers_started;
  logic [2:0] readers_pruned;
  logic       root_sent;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      root_written <= 1'b0;
      readers_started <= 3'd0;
    end else begin
      if (recon_done_valid && recon_done_depth == 2'd0 && recon_done_pb == 6'd3) begin
        root_written <= 1'b1;
      end
      for (int d = 1; d < 4; d++) begin
        if (pick_valid && pick_depth == 2'(d) && view_switch[d] && gather_pb[d] == last_reader(2'(d))) begin
          readers_started[d-1] <= 1'b1;
        end

        // scan past the last reader with nothing up to it waiting
        if (scan_index[d] > {1'b0, last_reader(2'(d))}
            && !(gather_valid[d] && gather_pb[d] <= last_reader(2'(d)))) begin
          readers_started[d-1] <= 1'b1;
        end
      end
    end
  end

  assign readers_pruned = {3{skipped_root}};
  assign root_sent = scan_end[0] & ~gather_valid[0] & (state[0] == PB_EMPTY);
  assign arm_early = ~ctu_start & ~successor_armed & (parked_count == 11'd1024) & root_sent & root_written
                     & ((readers_started | readers_pruned) == 3'b111);

  // depth contexts
  typedef enum logic [2:0] {
    PB_EMPTY,
    PB_CANDIDATE,
    PB_LEAF,
    PB_FINAL_READY,
    PB_FINAL
  } pb_state_t;

  pb_state_t [3:0] state;
  logic [3:0]       gather_valid;
  logic [3:0][5:0]  gather_pb;
  logic [3:0][6:0]  scan_index;
  logic [3:0][5:0]  current_pb;
  logic [3:0][2:0]  current_pass;
  logic [3:0][2:0]  current_bx;
  logic [3:0][2:0]  current_by;
  logic [3:0]       winner_merge;
  logic [3:0][5:0]  winner_mode;
  logic [3:0]       winner_known;
  logic [3:0][3:0]  leaf_countdown;
  logic             leaf_root;
  logic             final_active;
  logic [1:0]       final_depth;
  logic [CREDIT_BITS-1:0] credits;

  // depth 0 works through windows: each pass of each transform block, then the finals
  logic [3:0] current_window;
  logic [3:0] gather_window;

  // scan for the next PB to gather
  logic [3:0] scan_end;
  logic [3:0] scan_pruned;
  logic [3:0] scan_decided;
  logic [3:0] setup_want;
  logic [1:0] setup_pick;
  logic       setup_any;

  for (genvar d = 0; d < 4; d++) begin : g_scan
    if (d == 0) begin : g_windows
      assign scan_end[d] = scan_index[d] >= {3'd0, window_count};
      assign scan_pruned[d] = 1'b0;
      assign scan_decided[d] = 1'b1;
    end else if (d == 1) begin : g_depth1
      assign scan_end[d] = scan_index[d] >= 7'd4;
      assign scan_pruned[d] = skipped_root;
      assign scan_decided[d] = ~ctu_early_skip | (known_root);
    end else if (d == 2) begin : g_depth2
      assign scan_end[d] = scan_index[d] >= 7'd16;
      assign scan_pruned[d] = skipped_root | skipped_depth1[scan_index[d][3:2]];
      assign scan_decided[d] = ~ctu_early_skip | (known_root & known_depth1[scan_index[d][3:2]]);
    end else begin : g_depth3
      assign scan_end[d] = scan_index[d] >= 7'd64;
      assign scan_pruned[d] = skipped_root | skipped_depth1[scan_index[d][5:4]] | skipped_depth2[scan_index[d][5:2]];
      assign scan_decided[d] = ~ctu_early_skip
                               | (known_root & known_depth1[scan_index[d][5:4]] & known_depth2[scan_index[d][5:2]]);
    end

    assign setup_want[d] = (ctu_state == CTU_SEARCH) & ~gather_valid[d] & ~scan_end[d] & ~scan_pruned[d] & scan_decided[d];
  end

  always_comb begin
    setup_any = |setup_want;
    setup_pick = 2'd0;
    for (int d = 0; d < 4; d++) begin
      if (setup_want[d]) begin
        setup_pick = 2'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= setup_any;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_any) begin
      setup_depth <= setup_pick;
      if (setup_pick == 2'd0) begin
        setup_pb <= {4'd0, scan_index[0][1:0]};
        setup_original <= scan_index[0][3:0] < {passes[1:0], 2'd0};
      end else begin
        setup_pb <= scan_index[setup_pick][5:0];
        setup_original <= 1'b0;
      end
    end
  end

  // what each depth would issue next
  logic [3:0]      leaf_due;
  logic [3:0]      view_switch;
  logic [3:0][5:0] view_pb;
  logic [3:0][5:0] view_node;
  logic [3:0][2:0] view_pass;
  logic [3:0][2:0] view_bx;
  logic [3:0][2:0] view_by;
  logic [3:0]      view_final;
  logic [3:0][3:0] view_column;
  logic [3:0][3:0] view_row;
  logic [3:0]      view_first;
  logic [3:0]      view_last;
  logic [3:0]      view_merge;
  logic [3:0]      view_buffer;
  logic [3:0]      view_read;
  logic [3:0]      neighbors_in;
  logic [3:0]      recon_open;
  logic [3:0]      recon_free;
  logic [3:0]      merge_parked;
  logic [3:0]      memory_ok;
  logic [3:0]      can_candidate;
  logic [3:0]      can_final_start;
  logic            can_final_continue;
  logic            orig_free;
  logic [3:0]      orig_loaded;
  logic [3:0]      orig_want;
  logic [3:0]      orig_ok;
  logic            credit_ok;

  assign orig_free = ~orig_read_valid;

  // Merge reads of depths 0 to 2 give way to parking only to keep the merge stream
  // at full rate, and win the port over it. Those of depth 3 and of final passes
  // never give way, because they lie on the depth-3 chain. The parking flags are
  // taken a cycle late, which keeps the port's queue off the pick path.
  logic [3:0] park_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      park_waiting <= 4'd0;
    end else begin
      park_waiting <= park_pending;
    end
  end

  // block picked for issue
  logic       pick_valid;
  logic [1:0] pick_depth;
  logic       pick_final;
  logic       pick_final_start;

  // The next transform block's final pass starts as soon as its predecessor is back,
  // so no other final pass may hold the lanes then. The words still to come up to
  // the predecessor's last one bound the cycles left, and a final pass of another
  // depth starts only if it ends within them, with a quarter of its length and
  // four cycles to spare for pauses.
  logic [10:0] sent_words;
  logic [10:0] returned_words;
  logic [10:0] root_mark;
  logic [10:0] root_left;
  logic        root_pending;
  logic [3:0]  final_room;

  // count a final pass a cycle after its start, off the pick path
  logic       started_valid;
  logic [1:0] started_depth;

  always_ff @(posedge clk) begin
    if (rst) begin
      started_valid <= 1'b0;
    end else begin
      started_valid <= pick_valid & pick_final_start;
    end
  end

  always_ff @(posedge clk) begin
    started_depth <= pick_depth;
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      sent_words <= '0;
      returned_words <= '0;
    end else begin
      if (started_valid) begin
        sent_words <= sent_words + ((started_depth == 2'd3) ? 11'd4 : ((started_depth == 2'd2) ? 11'd16 : 11'd64));
      end
      if (bypass_valid) begin
        returned_words <= returned_words + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started_valid && started_depth == 2'd0) begin
      root_mark <= sent_words + 11'd64;
    end
  end

  assign root_pending = gather_valid[0] & (gather_window >= {passes[1:0], 2'd0}) & (gather_window[1:0] != 2'd0);
  assign root_left = root_mark - returned_words;

  // registered off the pick path, one word earlier
  always_ff @(posedge clk) begin
    if (rst) begin
      final_room <= 4'hf;
    end else begin
      final_room[0] <= 1'b1;
      final_room[1] <= ~root_pending | (root_left > 11'd85);
      final_room[2] <= ~root_pending | (root_left > 11'd25);
      final_room[3] <= ~root_pending | (root_left > 11'd10);
    end
  end
  assign credit_ok = (credits != '0) | pred_credit;

  for (genvar d = 0; d < 4; d++) begin : g_view
    logic [9:0] stream_index;

    assign view_switch[d] = (state[d] == PB_EMPTY) & gather_valid[d];
    assign view_pb[d] = view_switch[d] ? gather_pb[d] : current_pb[d];
    assign view_bx[d] = view_switch[d] ? 3'd0 : current_bx[d];
    assign view_by[d] = view_switch[d] ? 3'd0 : current_by[d];

    if (d == 0) begin : g_root
      logic [3:0] window;

      assign window = view_switch[d] ? gather_window : current_window;
      assign view_node[d] = 6'd0;
      assign view_pass[d] = {1'b0, window[3:2]};
      assign view_final[d] = window >= {passes[1:0], 2'd0};
      assign view_first[d] = (view_pb[d][1:0] == 2'd0) & (view_bx[d] == 3'd0) & (view_by[d] == 3'd0);
      assign view_last[d] = (view_pb[d][1:0] == 2'd3) & (view_bx[d] == 3'd7) & (view_by[d] == 3'd7);
    end else begin : g_node
      assign view_node[d] = view_pb[d];
      assign view_pass[d] = view_switch[d] ? 3'd0 : current_pass[d];
      assign view_final[d] = (state[d] == PB_FINAL_READY) | (state[d] == PB_FINAL) | leaf_due[d];
      assign view_first[d] = (view_bx[d] == 3'd0) & (view_by[d] == 3'd0);
      assign view_last[d] = (view_bx[d] == span_last(2'(d))) & (view_by[d] == span_last(2'(d)));
    end

    assign view_column[d] = pb_column(2'(d), view_pb[d]) + {1'b0, view_bx[d]};
    assign view_row[d] = pb_row(2'(d), view_pb[d]) + {1'b0, view_by[d]};
    // A final pass may start before its leaf winner is known, because the winner is
    // needed only at the lane inputs. Its merge word is read whatever the winner.
    assign leaf_due[d] = (state[d] == PB_LEAF) & (leaf_countdown[d] == '0);
    assign view_merge[d] = view_final[d] | (view_pass[d] == 3'd0);

    // merge word of the block in the stream order
    if (d == 0) begin : g_root_stream
      assign stream_index = {2'd0, view_row[d], view_column[d]};
    end else begin : g_node_stream
      assign stream_index = merge_offset(2'(d), view_node[d])
                            + 10'(({7'd0, view_by[d]} << span_bits(2'(d))) + {7'd0, view_bx[d]});
    end

    assign merge_parked[d] = view_final[d] | successor_armed | ({1'b0, stream_index} < parked_count);
    assign recon_open[d] = ~(bypass_valid & (bypass_depth == 2'(d))) & ~(recon_read_valid & (recon_read_depth == 2'(d)));
    assign recon_free[d] = recon_open[d] & (~park_waiting[d] | 1'(d == 3));
    assign view_read[d] = view_merge[d] & ~view_buffer[d];
    assign orig_ok[d] = orig_free | (view_switch[d] & orig_loaded[d]);
    assign memory_ok[d] = orig_ok[d] & (~view_read[d] | ((recon_free[d] | (recon_open[d] & view_final[d]))
                                                         & merge_parked[d]));
    assign neighbors_in[d] = neighbor_ready[d] | (neighbor_ready_next[d] & bypass_valid);

    assign can_candidate[d] = (ctu_state == CTU_SEARCH) & memory_ok[d] & ~view_final[d]
                              & ((state[d] == PB_CANDIDATE) | (view_switch[d] & neighbors_in[d]));

    if (d == 0) begin : g_root_final
      assign can_final_start[d] = (ctu_state == CTU_SEARCH) & memory_ok[d] & view_switch[d] & view_final[d]
                                  & leaf_root & neighbors_in[d] & ~final_active & pb_queue_ready & credit_ok;
    end else begin : g_node_final
      assign can_final_start[d] = (ctu_state == CTU_SEARCH) & memory_ok[d]
                                  & ((state[d] == PB_FINAL_READY) | leaf_due[d])
                                  & ~final_active & pb_queue_ready & credit_ok & final_room[d];
    end
  end

  assign can_final_continue = final_active & (state[final_depth] == PB_FINAL) & memory_ok[final_depth] & credit_ok;

  // The first merge word of each depth's next PB is read ahead into that depth's
  // slot of the buffer in the port. The PB's first block then needs no read of the
  // reconstruction memory that its predecessor's last word is still being written
  // into when the PB takes the lanes.
  logic [3:0]      slot_loaded;
  logic [3:0]      slot_wanted;
  logic [3:0][9:0] gather_stream;
  logic [3:0]      prefetch_want;
  logic            prefetch_fire;
  logic [1:0]      prefetch_depth;

  for (genvar d = 0; d < 4; d++) begin : g_prefetch
    if (d == 0) begin : g_root_prefetch
      assign slot_wanted[d] = (gather_window[3:2] == 2'd0) | (gather_window >= {passes[1:0], 2'd0});
      assign gather_stream[d] = {2'd0, pb_row(2'd0, gather_pb[d]), pb_column(2'd0, gather_pb[d])};
    end else begin : g_node_prefetch
      assign slot_wanted[d] = 1'b1;
      assign gather_stream[d] = merge_offset(2'(d), gather_pb[d]);
    end

    assign prefetch_want[d] = (ctu_state == CTU_SEARCH) & gather_valid[d] & slot_wanted[d] & ~slot_loaded[d]
                              & (successor_armed | ({1'b0, gather_stream[d]} < parked_count)) & recon_free[d];
    assign view_buffer[d] = view_switch[d] & slot_loaded[d];
  end

  always_comb begin
    prefetch_depth = 2'd0;
    for (int d = 0; d < 4; d++) begin
      if (prefetch_want[d]) begin
        prefetch_depth = 2'(d);
      end
    end
  end

  // A PB whose neighbors have just come in takes the lanes for its first block
  // whatever else runs, so that it enters within the turnaround. The usual order
  // resumes with its second block.
  logic [3:0] fresh;

  for (genvar d = 0; d < 4; d++) begin : g_fresh
    if (d == 0) begin : g_root_fresh
      assign fresh[d] = view_switch[d] & (view_final[d] ? can_final_start[d] : can_candidate[d]);
    end else begin : g_node_fresh
      assign fresh[d] = view_switch[d] & can_candidate[d];
    end
  end

  // Depth-3 work goes first, because the chain of depth-3 nodes sets the CTU time.
  // A final pass of depth 1 or 2 starts only while depth 3 waits for its
  // neighbors, a 16-block pass within 14 cycles of a depth-3 final pass and a
  // 64-block pass within 1. The first is back before the next depth-3 PB, and the
  // second holds that PB back the least when it starts at once. After 48 cycles
  // without a depth-3 final pass, depth 3 is taken to wait on other depths and the
  // windows no longer apply. Nor do they while depth 3 works on a PB beyond the
  // picture edge, because such PBs follow each other without waiting and would
  // keep the windows shut while the chain of depth 1 sets the CTU time.
  logic       small_final_ok;
  logic       big_final_ok;
  logic [5:0] depth3_idle;
  logic       depth3_over;
  logic       depth3_beyond;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      depth3_idle <= 6'd63;
    end else if (pick_valid && pick_depth == 2'd3 && pick_final) begin
      depth3_idle <= 6'd0;
    end else if (depth3_idle != 6'd63) begin
      depth3_idle <= depth3_idle + 6'd1;
    end
  end

  assign depth3_over = scan_end[3] & ~gather_valid[3];
  assign depth3_beyond = (state[3] != PB_EMPTY)
                         & (({current_pb[3][4], current_pb[3][2], current_pb[3][0]} > ctu_width)
                            | ({current_pb[3][5], current_pb[3][3], current_pb[3][1]} > ctu_height));
  assign small_final_ok = ((state[3] == PB_EMPTY) & ((depth3_idle <= 6'd14) | (depth3_idle >= 6'd48) | depth3_over))
                          | depth3_beyond;
  assign big_final_ok = ((state[3] == PB_EMPTY) & ((depth3_idle <= 6'd1) | (depth3_idle >= 6'd48) | depth3_over))
                        | depth3_beyond;

  // Depth 0's candidate blocks go ahead of those of depths 2 and 1. Its four final
  // passes then run during the search, each behind the previous one's return, and
  // never form a tail after the decision that would also hold back the early arm
  // of the next CTU's merge stream. While depth 3 works beyond the edge, depth 1
  // goes ahead of depth 2, whose chain is then short as well.
  always_comb begin
    pick_valid = 1'b0;
    pick_depth = 2'd0;
    pick_final = 1'b0;
    pick_final_start = 1'b0;
    if (|fresh) begin
      pick_valid = 1'b1;
      for (int d = 0; d < 4; d++) begin
        if (fresh[d]) begin
          pick_depth = 2'(d);
        end
      end
      pick_final = fresh[0] & (fresh[3:1] == 3'd0) & view_final[0];
      pick_final_start = pick_final;
    end else if (can_final_continue && final_depth == 2'd3) begin
      pick_valid = 1'b1;
      pick_depth = 2'd3;
      pick_final = 1'b1;
    end else if (can_final_start[3]) begin
      pick_valid = 1'b1;
      pick_depth = 2'd3;
      pick_final = 1'b1;
      pick_final_start = 1'b1;
    end else if (can_final_continue) begin
      pick_valid = 1'b1;
      pick_depth = final_depth;
      pick_final = 1'b1;
    end else if (can_candidate[3]) begin
      pick_valid = 1'b1;
      pick_depth = 2'd3;
    end else if ((|orig_want) && orig_free) begin
      // leave the original memory to the read ahead
    end else if (small_final_ok && can_final_start[2]) begin
      pick_valid = 1'b1;
      pick_depth = 2'd2;
      pick_final = 1'b1;
      pick_final_start = 1'b1;
    end else if (big_final_ok && (|can_final_start[1:0])) begin
      pick_valid = 1'b1;
      pick_depth = {1'b0, can_final_start[1]};
      pick_final = 1'b1;
      pick_final_start = 1'b1;
    end else if (|can_candidate[2:0]) begin
      pick_valid = 1'b1;
      if (can_candidate[0]) begin
        pick_depth = 2'd0;
      end else begin
        pick_depth = (can_candidate[2] && !(can_candidate[1] && depth3_beyond)) ? 2'd2 : 2'd1;
      end
    end
  end

  assign prefetch_fire = (|prefetch_want) & ~(pick_valid & view_read[pick_depth]);

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      slot_loaded <= 4'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (pick_valid && pick_depth == 2'(d) && view_switch[d]) begin
          slot_loaded[d] <= 1'b0;
        end else if (prefetch_fire && prefetch_depth == 2'(d)) begin
          slot_loaded[d] <= 1'b1;
        end
      end
    end
  end

  // The original block under that first block is read ahead as well, in a cycle
  // that leaves the original memory free. A neighbor read of the memory then never
  // holds a PB back at its first block.
  logic              orig_fetch;
  logic [1:0]        orig_fetch_depth;
  logic [2:0]        orig_fetch_pipe;
  logic [2:0][1:0]   orig_fetch_pipe_depth;
  logic [3:0][127:0] orig_first;
  logic              pick_orig_first;

  for (genvar d = 0; d < 4; d++) begin : g_orig_want
    assign orig_want[d] = (ctu_state == CTU_SEARCH) & gather_valid[d] & ~orig_loaded[d];
  end

  always_comb begin
    orig_fetch_depth = 2'd0;
    for (int d = 0; d < 4; d++) begin
      if (orig_want[d]) begin
        orig_fetch_depth = 2'(d);
      end
    end
  end

  assign orig_fetch = (|orig_want) & ~pick_valid & orig_free;
  assign pick_orig_first = view_switch[pick_depth] & orig_loaded[pick_depth];

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      orig_loaded <= 4'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (pick_valid && pick_depth == 2'(d) && view_switch[d]) begin
          orig_loaded[d] <= 1'b0;
        end else if (orig_fetch && orig_fetch_depth == 2'(d)) begin
          orig_loaded[d] <= 1'b1;
        end
      end
    end
  end

  // the word is captured beside the memory two cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      orig_fetch_pipe <= 3'd0;
    end else begin
      orig_fetch_pipe <= {orig_fetch_pipe[1:0], orig_fetch};
    end
  end

  always_ff @(posedge clk) begin
    orig_fetch_pipe_depth <= {orig_fetch_pipe_depth[1:0], orig_fetch_depth};
  end

  for (genvar d = 0; d < 4; d++) begin : g_orig_first
    logic         first_clock;
    logic [127:0] first_word;

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (orig_fetch_pipe[2] & (orig_fetch_pipe_depth[2] == 2'(d))),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    always_ff @(posedge first_clock) begin
      first_word <= orig_captured;
    end

    assign orig_first[d] = first_word;
  end

  // advance the contexts
  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      for (int d = 0; d < 4; d++) begin
        state[d] <= PB_EMPTY;
      end
      gather_valid <= 4'd0;
      scan_index <= '0;
      leaf_root <= 1'b0;
      final_active <= 1'b0;
      winner_known <= 4'd0;
      leaf_countdown <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        // gather the next PB, stepping over pruned nodes
        if (setup_any && setup_pick == 2'(d)) begin
          gather_valid[d] <= 1'b1;
          gather_pb[d] <= (d == 0) ? {4'd0, scan_index[d][1:0]} : scan_index[d][5:0];
          scan_index[d] <= scan_index[d] + 7'd1;
        end else if (ctu_state == CTU_SEARCH && !gather_valid[d] && !scan_end[d] && scan_pruned[d]) begin
          scan_index[d] <= scan_index[d] + 7'd1;
        end

        // leaf winner
        if (leaf_countdown[d] != '0) begin
          leaf_countdown[d] <= leaf_countdown[d] - 1'b1;
        end
        if (leaf_valid && leaf_depth == 2'(d)) begin
          winner_merge[d] <= leaf_merge;
          winner_mode[d] <= leaf_mode;
          winner_known[d] <= 1'b1;
          if (state[d] == PB_LEAF) begin
            state[d] <= (d == 0) ? PB_EMPTY : PB_FINAL_READY;
          end
          if (d == 0) begin
            leaf_root <= 1'b1;
          end
        end

        // issued block
        if (pick_valid && pick_depth == 2'(d)) begin
          if (view_switch[d]) begin
            gather_valid[d] <= 1'b0;
            current_pb[d] <= gather_pb[d];
            if (d == 0) begin
              current_window <= gather_window;
            end
          end
          if (view_bx[d] != span_last(2'(d))) begin
            current_bx[d] <= view_bx[d] + 3'd1;
            current_by[d] <= view_by[d];
          end else begin
            current_bx[d] <= 3'd0;
            current_by[d] <= view_by[d] + 3'd1;
          end
          current_pass[d] <= view_pass[d];
          if (view_final[d]) begin
            state[d] <= PB_FINAL;
            final_active <= 1'b1;
            final_depth <= 2'(d);
          end else begin
            state[d] <= PB_CANDIDATE;
          end
          if (view_bx[d] == span_last(2'(d)) && view_by[d] == span_last(2'(d))) begin
            current_bx[d] <= 3'd0;
            current_by[d] <= 3'd0;
            if (view_final[d]) begin
              state[d] <= PB_EMPTY;
              final_active <= 1'b0;
            end else if (d == 0) begin
              if (view_pass[d] == passes - 3'd1 && view_pb[d][1:0] == 2'd3) begin
                state[d] <= PB_LEAF;
                winner_known[d] <= 1'b0;
              end else begin
                state[d] <= PB_EMPTY;
              end
            end else if (view_pass[d] == passes - 3'd1) begin
              state[d] <= PB_LEAF;
              leaf_countdown[d] <= LEAF_WAIT;
              winner_known[d] <= 1'b0;
            end else begin
              current_pass[d] <= view_pass[d] + 3'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_any && setup_pick == 2'd0) begin
      gather_window <= scan_index[0][3:0];
    end
  end

  // credits for the east skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(pick_valid & pick_final) + CREDIT_BITS'(pred_credit);
    end
  end

  // search end
  always_comb begin
    search_done = 1'b1;
    for (int d = 0; d < 4; d++) begin
      if (!scan_end[d] || gather_valid[d] || state[d] != PB_EMPTY) begin
        search_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_now) begin
      decided_seen <= 1'b0;
      sts_ctu_done <= 1'b0;
    end else begin
      sts_ctu_done <= 1'b0;
      if (ctu_decided && leaf_root && !decided_seen) begin
        decided_seen <= 1'b1;
        sts_ctu_done <= 1'b1;
      end
    end
  end

  // issue stage
  typedef struct packed {
    logic               final_pass;
    logic               first;
    logic               last;
    logic [1:0]         depth;
    logic [5:0]         node;
    logic [2:0]         pass;
    logic [2:0]         bx;
    logic [2:0]         by;
    logic [LANES-1:0]   lanes;
    logic [LANES*6-1:0] modes;
    logic               merge;
    logic               orig_first;
  } block_t;

  block_t             pick_block;
  logic [LANES-1:0]   pick_lanes;
  logic [LANES*6-1:0] pick_modes;
  logic [3:0]         pick_column;
  logic [3:0] pick_row;

  always_comb begin
    pick_block.final_pass = pick_final;
    pick_block.depth = pick_depth;
    pick_block.node = view_node[pick_depth];
    pick_block.pass = view_pass[pick_depth];
    pick_block.bx = view_bx[pick_depth];
    pick_block.by = view_by[pick_depth];
    pick_block.first = view_first[pick_depth] & ~pick_final;
    pick_block.last = view_last[pick_depth] & ~pick_final;
    pick_block.merge = view_merge[pick_depth];
    pick_block.orig_first = pick_orig_first;
    pick_column = view_column[pick_depth];
    pick_row = view_row[pick_depth];
    pick_block.lanes = pick_lanes;
    pick_block.modes = pick_modes;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_pick_lane
    logic [3:0] entry;

    assign entry = 4'(LANES * view_pass[pick_depth] + i);
    assign pick_lanes[i] = ~pick_final & (entry < ctu_num_modes);
    assign pick_modes[6*i +: 6] = ctu_modes[6*entry[2:0] +: 6];
  end

  logic   issue_valid;
  block_t issue_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      switch_valid <= 1'b0;
      merge_read_valid <= 1'b0;
      merge_read_prefetch <= 1'b0;
      merge_buffer_valid <= 1'b0;
      final_start_valid <= 1'b0;
      lane_read_valid <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
      switch_valid <= pick_valid & view_switch[pick_depth];
      merge_read_valid <= (pick_valid & view_read[pick_depth]) | prefetch_fire;
      merge_read_prefetch <= ~(pick_valid & view_read[pick_depth]) & prefetch_fire;
      merge_buffer_valid <= pick_valid & view_buffer[pick_depth];
      final_start_valid <= pick_valid & pick_final_start;
      lane_read_valid <= (pick_valid & ~pick_orig_first) | orig_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      issue_block <= pick_block;
      switch_depth <= pick_depth;
      // the depth also one-hot, four times, for the wide select behind it
      switch_pick <= {4{4'd1 << pick_depth}};
      merge_buffer_slot <= pick_depth;
      final_start_depth <= pick_depth;
      final_start_pb <= view_pb[pick_depth];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      lane_read_addr <= {pick_row, pick_column};
    end else if (orig_fetch) begin
      lane_read_addr <= {pb_row(orig_fetch_depth, gather_pb[orig_fetch_depth]),
                         pb_column(orig_fetch_depth, gather_pb[orig_fetch_depth])};
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && view_read[pick_depth]) begin
      merge_read_depth <= pick_depth;
      merge_read_addr <= {pick_row, pick_column};
    end else if (prefetch_fire) begin
      merge_read_depth <= prefetch_depth;
      merge_read_addr <= {pb_row(prefetch_depth, gather_pb[prefetch_depth]),
                          pb_column(prefetch_depth, gather_pb[prefetch_depth])};
      merge_read_slot <= prefetch_depth;
    end
  end

  // carry the block to the lane inputs
  logic       stage1_valid;
  block_t     stage1_block;
  logic [2:0] stage1_merge_index;
  logic       stage2_valid;
  block_t     stage2_block;
  logic [2:0] stage2_merge_index;

  assign query_depth = issue_block.depth;
  assign query_node = issue_block.node;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_block <= issue_block;
    stage1_merge_index <= query_index;
    stage2_block <= stage1_block;
    stage2_merge_index <= stage1_merge_index;
  end

  assign select_valid = stage2_valid;
  assign select_depth = stage2_block.depth;

  // take the leaf winner of a final block on its way to the lanes
  logic             stage2_merge;
  logic [5:0]       stage2_mode;
  logic [LANES-1:0] stage2_lanes;
  logic [LANES*6-1:0] stage2_modes;
  logic             stage2_merge_valid;

  always_comb begin
    if (leaf_valid && leaf_depth == stage2_block.depth) begin
      stage2_merge = leaf_merge;
      stage2_mode = leaf_mode;
    end else begin
      stage2_merge = winner_merge[stage2_block.depth];
      stage2_mode = winner_mode[stage2_block.depth];
    end
    stage2_lanes = stage2_block.lanes;
    stage2_modes = stage2_block.modes;
    stage2_merge_valid = stage2_block.merge;
    if (stage2_block.final_pass) begin
      stage2_lanes = {{(LANES - 1){1'b0}}, ~stage2_merge};
      stage2_modes[5:0] = stage2_mode;
      stage2_merge_valid = stage2_merge;
    end
  end

  // lane input registers
  logic [5:0] lane_node;
  logic [2:0] lane_pass;
  logic [2:0] lane_merge_index;
  logic       lane_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_any <= 1'b0;
      lane_valid <= '0;
      merge_lane_valid <= 1'b0;
    end else begin
      lane_any <= stage2_valid;
      lane_valid <= stage2_lanes & {LANES{stage2_valid}};
      merge_lane_valid <= stage2_merge_valid & stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      lane_node <= stage2_block.node;
      lane_pass <= stage2_block.pass;
      lane_merge_index <= stage2_merge_index;
      lane_mode <= stage2_modes;
      lane_depth <= stage2_block.depth;
      lane_first <= stage2_block.first;
      lane_last <= stage2_block.last;
      lane_final <= stage2_block.final_pass;
      lane_bx <= stage2_block.bx;
      lane_by <= stage2_block.by;
      lane_log2n <= (stage2_block.depth == 2'd3) ? 3'd3 : ((stage2_block.depth == 2'd2) ? 3'd4 : 3'd5);
      lane_orig <= stage2_block.orig_first ? orig_first[stage2_block.depth] : orig_captured;
    end
  end

  // pass end tag, delayed to meet the SATD totals
  logic [SATD_LATENCY-1:0]       tag_valid;
  logic [SATD_LATENCY-1:0][14:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[SATD_LATENCY-2:0], lane_any & lane_last & ~lane_final};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[SATD_LATENCY-2:0],
            {lane_depth, lane_node, lane_pass, lane_pass == passes - 3'd1, lane_merge_index}};
  end

  assign pass_valid = tag_valid[SATD_LATENCY-1];
  assign {pass_depth, pass_node, pass_num, pass_final, pass_merge_index} = tag[SATD_LATENCY-1];

  // a final block meets its leaf winner at the lane inputs
  assert property (@(posedge clk) disable iff (rst)
    !(stage2_valid && stage2_block.final_pass)
      || winner_known[stage2_block.depth] || (leaf_valid && leaf_depth == stage2_block.depth))
    else $error("rdo_sequencer: final block of depth %0d reached the lanes before its leaf", stage2_block.depth);

  // a leaf winner belongs to the node that its depth waits for
  assert property (@(posedge clk) disable iff (rst)
    !(leaf_valid && leaf_depth != 2'd0)
      || ((state[leaf_depth] == PB_LEAF || state[leaf_depth] == PB_FINAL) && current_pb[leaf_depth] == leaf_node))
    else $error("rdo_sequencer: leaf of depth %0d node %0d while another node waits", leaf_depth, leaf_node);

  // one block a cycle, and every final block has a place in the skid buffer
  assert property (@(posedge clk) disable iff (rst)
    !(pick_valid && pick_final) || (credits != '0) || pred_credit)
    else $error("rdo_sequencer: final block issued without a credit");

endmodule
