// Tempest-RDO macro top

module tempest_rdo
  import rdo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] orig_data,
  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [7:0]   orig_ctu_x,
  input  logic [7:0]   orig_ctu_y,
  input  logic [5:0]   orig_qp,

  input  logic [127:0] merge_data,
  input  logic         merge_valid,
  output logic         merge_ready,
  input  logic [2:0]   merge_index,

  output logic [271:0] pred_data,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [1:0]   pred_depth,
  output logic [3:0]   pred_x,
  output logic [3:0]   pred_y,
  output logic         pred_last,

  input  logic [127:0] recon_data,
  input  logic         recon_valid,
  output logic         recon_ready,

  output logic [63:0]  decision_data,
  output logic         decision_valid,
  input  logic         decision_ready,

  input  logic [63:0]  above_in_data,
  input  logic         above_in_valid,
  output logic         above_in_ready,

  output logic [63:0]  above_out_data,
  output logic         above_out_valid,
  input  logic         above_out_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // core reset
  logic rst_core_n;
  logic rst;

  reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n_sync (rst_core_n)
  );

  assign rst = ~rst_core_n;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // APB bridge and registers
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        req_ack;
  logic [31:0] ack_rdata;
  logic        ack_slverr;
  logic        sts_busy;
  logic        sts_ctu_done;
  logic        cfg_enable;
  logic        cfg_early_skip;
  logic        cfg_strong;
  logic [7:0]  cfg_pic_width;
  logic [7:0]  cfg_pic_height;
  logic [2:0]  cfg_last_width;
  logic [2:0]  cfg_last_height;
  logic [3:0]  cfg_num_modes;
  logic [9:0]  cfg_merge_rate;
  logic [9:0]  cfg_split_rate;
  logic [15:0] cfg_skip_scale;
  logic [47:0] cfg_modes;
  logic [79:0] cfg_rates;
  logic [5:0]  lambda_qp;
  logic [15:0] lambda_value;

  apb_bridge u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_core_n  (rst_core_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack         (req_ack),
    .ack_rdata   (ack_rdata),
    .ack_slverr  (ack_slverr)
  );

  rdo_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_strb        (req_strb),
    .ack             (req_ack),
    .ack_rdata       (ack_rdata),
    .ack_slverr      (ack_slverr),
    .sts_busy        (sts_busy),
    .sts_ctu_done    (sts_ctu_done),
    .cfg_enable      (cfg_enable),
    .cfg_early_skip  (cfg_early_skip),
    .cfg_strong      (cfg_strong),
    .cfg_pic_width   (cfg_pic_width),
    .cfg_pic_height  (cfg_pic_height),
    .cfg_last_width  (cfg_last_width),
    .cfg_last_height (cfg_last_height),
    .cfg_num_modes   (cfg_num_modes),
    .cfg_merge_rate  (cfg_merge_rate),
    .cfg_split_rate  (cfg_split_rate),
    .cfg_skip_scale  (cfg_skip_scale),
    .cfg_modes       (cfg_modes),
    .cfg_rates       (cfg_rates),
    .lambda_qp       (lambda_qp),
    .lambda_value    (lambda_value)
  );

  // original memories
  logic         orig0_ce;
  logic         orig0_we;
  logic [7:0]   orig0_addr;
  logic [127:0] orig0_wdata;
  logic [127:0] orig0_rdata;
  logic         orig1_ce;
  logic         orig1_we;
  logic [7:0]   orig1_addr;
  logic [127:0] orig1_wdata;
  logic [127:0] orig1_rdata;

  sram_256x128 u_orig0 (
    .clk   (clk),
    .ce    (orig0_ce),
    .we    (orig0_we),
    .addr  (orig0_addr),
    .wdata (orig0_wdata),
    .rdata (orig0_rdata)
  );

  sram_256x128 u_orig1 (
    .clk   (clk),
    .ce    (orig1_ce),
    .we    (orig1_we),
    .addr  (orig1_addr),
    .wdata (orig1_wdata),
    .rdata (orig1_rdata)
  );

  // reconstruction memories
  logic [3:0]       recon_ce;
  logic [3:0]       recon_we;
  logic [3:0][7:0]  recon_addr;
  logic [3:0][127:0] recon_wdata;
  logic [3:0][127:0] recon_rdata;

  sram_256x128 u_recon0 (
    .clk   (clk),
    .ce    (recon_ce[0]),
    .we    (recon_we[0]),
    .addr  (recon_addr[0]),
    .wdata (recon_wdata[0]),
    .rdata (recon_rdata[0])
  );

  sram_256x128 u_recon1 (
    .clk   (clk),
    .ce    (recon_ce[1]),
    .we    (recon_we[1]),
    .addr  (recon_addr[1]),
    .wdata (recon_wdata[1]),
    .rdata (recon_rdata[1])
  );

  sram_256x128 u_recon2 (
    .clk   (clk),
    .ce    (recon_ce[2]),
    .we    (recon_we[2]),
    .addr  (recon_addr[2]),
    .wdata (recon_wdata[2]),
    .rdata (recon_rdata[2])
  );

  sram_256x128 u_recon3 (
    .clk   (clk),
    .ce    (recon_ce[3]),
    .we    (recon_we[3]),
    .addr  (recon_addr[3]),
    .wdata (recon_wdata[3]),
    .rdata (recon_rdata[3])
  );

  // node record memory
  logic        node_ce;
  logic        node_we;
  logic [6:0]  node_addr;
  logic [63:0] node_wdata;
  logic [63:0] node_rdata;

  sram_128x64 u_nodes (
    .clk   (clk),
    .ce    (node_ce),
    .we    (node_we),
    .addr  (node_addr),
    .wdata (node_wdata),
    .rdata (node_rdata)
  );

  // lane issue
  logic [LANES-1:0]   lane_valid;
  logic [1:0]         lane_depth;
  logic               lane_first;
  logic               lane_last;
  logic               lane_final;
  logic [LANES*6-1:0] lane_mode;
  logic [2:0]         lane_log2n;
  logic [2:0]         lane_bx;
  logic [2:0]         lane_by;
  logic [127:0]       lane_orig;
  logic               merge_lane_valid;
  logic [127:0]       merge_word;

  // window of the issued block, one copy for each pair of lanes
  logic [1:0][1031:0] lane_line;
  logic [1:0][1031:0] lane_filt;
  logic [1:0][7:0]    lane_dc;

  // lane results
  logic [LANES-1:0]        tap_valid;
  logic [LANES-1:0][127:0] tap_pred;
  logic [LANES-1:0][143:0] tap_res;
  logic [LANES-1:0]        sat_valid;
  logic [LANES-1:0][1:0]   sat_depth;
  logic [LANES*23-1:0]     lane_satd;
  logic                    merge_tap_valid;
  logic [127:0]            merge_tap_pred;
  logic [143:0]            merge_tap_res;
  logic                    merge_sat_valid;
  logic [1:0]              merge_sat_depth;
  logic [22:0]             merge_satd_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pred_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_valid[lane]),
      .in_depth  (lane_depth),
      .in_first  (lane_first),
      .in_last   (lane_last),
      .in_final  (lane_final),
      .in_mode   (lane_mode[6*lane +: 6]),
      .in_log2n  (lane_log2n),
      .in_bx     (lane_bx),
      .in_by     (lane_by),
      .in_line   (lane_line[lane / 2]),
      .in_filt   (lane_filt[lane / 2]),
      .in_dc     (lane_dc[lane / 2]),
      .in_orig   (lane_orig),
      .tap_valid (tap_valid[lane]),
      .tap_pred  (tap_pred[lane]),
      .tap_res   (tap_res[lane]),
      .sat_valid (sat_valid[lane]),
      .sat_depth (sat_depth[lane]),
      .sat_value (lane_satd[23*lane +: 23])
    );
  end

  merge_satd u_merge (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (merge_lane_valid),
    .in_depth  (lane_depth),
    .in_first  (lane_first),
    .in_last   (lane_last),
    .in_final  (lane_final),
    .in_merge  (merge_word),
    .in_orig   (lane_orig),
    .tap_valid (merge_tap_valid),
    .tap_pred  (merge_tap_pred),
    .tap_res   (merge_tap_res),
    .sat_valid (merge_sat_valid),
    .sat_depth (merge_sat_depth),
    .sat_value (merge_satd_value)
  );

  // cost and decision
  logic        ctu_start;
  logic [7:0]  ctu_x;
  logic [7:0]  ctu_y;
  logic [2:0]  ctu_width;
  logic [2:0]  ctu_height;
  logic [15:0] ctu_lambda;
  logic        ctu_early_skip;
  logic [3:0]  ctu_num_modes;
  logic [47:0] ctu_modes;
  logic [79:0] ctu_rates;
  logic [9:0]  ctu_merge_rate;
  logic [9:0]  ctu_split_rate;
  logic [15:0] ctu_skip_scale;
  logic        pass_valid;
  logic [1:0]  pass_depth;
  logic [5:0]  pass_node;
  logic [2:0]  pass_num;
  logic        pass_final;
  logic [2:0]  pass_merge_index;
  logic        skip_valid;
  logic [1:0]  skip_depth;
  logic [5:0]  skip_node;
  logic        skip;
  logic        leaf_valid;
  logic [1:0]  leaf_depth;
  logic [5:0]  leaf_node;
  logic        leaf_merge;
  logic [5:0]  leaf_mode;
  logic        ctu_decided;
  logic [127:0] decided_depth;
  logic        records_done;
  logic [63:0] dec_data;
  logic        dec_valid;

  cost_decide u_cost (
    .clk              (clk),
    .rst              (rst),
    .ctu_start        (ctu_start),
    .ctu_x            (ctu_x),
    .ctu_y            (ctu_y),
    .ctu_width        (ctu_width),
    .ctu_height       (ctu_height),
    .cfg_lambda       (ctu_lambda),
    .cfg_num_modes    (ctu_num_modes),
    .cfg_modes        (ctu_modes),
    .cfg_rates        (ctu_rates),
    .cfg_merge_rate   (ctu_merge_rate),
    .cfg_split_rate   (ctu_split_rate),
    .cfg_skip_scale   (ctu_skip_scale),
    .cfg_early_skip   (ctu_early_skip),
    .pass_valid       (pass_valid),
    .pass_depth       (pass_depth),
    .pass_node        (pass_node),
    .pass_num         (pass_num),
    .pass_final       (pass_final),
    .pass_merge_index (pass_merge_index),
    .lane_satd        (lane_satd),
    .merge_satd       (merge_satd_value),
    .skip_valid       (skip_valid),
    .skip_depth       (skip_depth),
    .skip_node        (skip_node),
    .skip             (skip),
    .leaf_valid       (leaf_valid),
    .leaf_depth       (leaf_depth),
    .leaf_node        (leaf_node),
    .leaf_merge       (leaf_merge),
    .leaf_mode        (leaf_mode),
    .ctu_decided      (ctu_decided),
    .decided_depth    (decided_depth),
    .records_done     (records_done),
    .node_ce          (node_ce),
    .node_we          (node_we),
    .node_addr        (node_addr),
    .node_wdata       (node_wdata),
    .node_rdata       (node_rdata),
    .dec_data         (dec_data),
    .dec_valid        (dec_valid),
    .dec_ready        (decision_ready)
  );

  // sequencer to reference builder
  logic       ref_ctu_start;
  logic [3:0] ref_outside;
  logic [2:0] ref_right_width;
  logic       ref_strong;
  logic       setup_valid;
  logic [1:0] setup_depth;
  logic [5:0] setup_pb;
  logic       setup_original;
  logic       switch_valid;
  logic [1:0] switch_depth;
  logic [3:0][3:0] switch_pick;
  logic       select_valid;
  logic [1:0] select_depth;
  logic [3:0] neighbor_ready;
  logic [3:0] neighbor_ready_next;

  // neighbor reads
  logic         orig_read_valid;
  logic [7:0]   orig_read_addr;
  logic [7:0]   orig_read_tag;
  logic         orig_response_valid;
  logic [7:0]   orig_response_tag;
  logic [127:0] orig_response_data;
  logic         recon_read_valid;
  logic [1:0]   recon_read_depth;
  logic [7:0]   recon_read_addr;
  logic [7:0]   recon_read_tag;
  logic         recon_response_valid;
  logic         recon_response_drop;
  logic [7:0]   recon_response_tag;
  logic [127:0] recon_response_data;

  // east port to the other units
  logic         bypass_valid;
  logic [1:0]   bypass_depth;
  logic [3:0]   bypass_x;
  logic [3:0]   bypass_y;
  logic [127:0] bypass_data;
  logic         expect_valid;
  logic [1:0]   expect_depth;
  logic [3:0]   expect_x;
  logic [3:0]   expect_y;
  logic         recon_done_valid;
  logic [1:0]   recon_done_depth;
  logic [5:0]   recon_done_pb;
  logic         final_start_valid;
  logic [1:0]   final_start_depth;
  logic [5:0]   final_start_pb;
  logic         pb_queue_ready;
  logic         pred_credit;
  logic         returns_idle;
  logic         merge_read_valid;
  logic [1:0]   merge_read_depth;
  logic [7:0]   merge_read_addr;
  logic         merge_read_prefetch;
  logic [1:0]   merge_read_slot;
  logic         merge_buffer_valid;
  logic [1:0]   merge_buffer_slot;
  logic         park_valid;
  logic [1:0]   park_depth;
  logic [7:0]   park_addr;
  logic [127:0] park_data;
  logic         park_ready;
  logic         park_done;
  logic [3:0]   park_pending;

  // line exchange
  logic [1:0]    outside_read_kind;
  logic [4:0]    outside_read_index;
  logic [31:0]   outside_samples;
  logic [1:0]    lines_held;
  logic          line_release;
  logic          line_start;
  logic          line_done;
  logic          line_read_valid;
  logic [1:0]    line_read_depth;
  logic [7:0]    line_read_addr;
  logic          line_read_ready;
  logic          line_response_valid;
  logic [31:0]   line_response_column;
  logic [31:0]   line_response_row;

  // stream handshakes before the reset gate
  logic orig_ready_q;
  logic merge_ready_q;
  logic pred_valid_q;
  logic recon_ready_q;
  logic above_in_ready_q;
  logic above_out_valid_q;

  // east skid buffer and the sequencer's credits for it
  localparam int SKID_DEPTH = TAP_LATENCY + 5;

  rdo_sequencer #(
    .CREDITS (SKID_DEPTH + 1)
  ) u_seq (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_early_skip      (cfg_early_skip),
    .cfg_strong          (cfg_strong),
    .cfg_pic_width       (cfg_pic_width),
    .cfg_pic_height      (cfg_pic_height),
    .cfg_last_width      (cfg_last_width),
    .cfg_last_height     (cfg_last_height),
    .cfg_num_modes       (cfg_num_modes),
    .cfg_merge_rate      (cfg_merge_rate),
    .cfg_split_rate      (cfg_split_rate),
    .cfg_skip_scale      (cfg_skip_scale),
    .cfg_modes           (cfg_modes),
    .cfg_rates           (cfg_rates),
    .lambda_qp           (lambda_qp),
    .lambda_value        (lambda_value),
    .sts_busy            (sts_busy),
    .sts_ctu_done        (sts_ctu_done),
    .orig_data           (orig_data),
    .orig_valid          (orig_valid),
    .orig_ready          (orig_ready_q),
    .orig_ctu_x          (orig_ctu_x),
    .orig_ctu_y          (orig_ctu_y),
    .orig_qp             (orig_qp),
    .merge_data          (merge_data),
    .merge_valid         (merge_valid),
    .merge_ready         (merge_ready_q),
    .merge_index         (merge_index),
    .orig0_ce            (orig0_ce),
    .orig0_we            (orig0_we),
    .orig0_addr          (orig0_addr),
    .orig0_wdata         (orig0_wdata),
    .orig0_rdata         (orig0_rdata),
    .orig1_ce            (orig1_ce),
    .orig1_we            (orig1_we),
    .orig1_addr          (orig1_addr),
    .orig1_wdata         (orig1_wdata),
    .orig1_rdata         (orig1_rdata),
    .lane_valid          (lane_valid),
    .lane_depth          (lane_depth),
    .lane_first          (lane_first),
    .lane_last           (lane_last),
    .lane_final          (lane_final),
    .lane_mode           (lane_mode),
    .lane_log2n          (lane_log2n),
    .lane_bx             (lane_bx),
    .lane_by             (lane_by),
    .lane_orig           (lane_orig),
    .merge_lane_valid    (merge_lane_valid),
    .ctu_start           (ctu_start),
    .ctu_x               (ctu_x),
    .ctu_y               (ctu_y),
    .ctu_width           (ctu_width),
    .ctu_height          (ctu_height),
    .ctu_lambda          (ctu_lambda),
    .ctu_early_skip      (ctu_early_skip),
    .ctu_num_modes       (ctu_num_modes),
    .ctu_modes           (ctu_modes),
    .ctu_rates           (ctu_rates),
    .ctu_merge_rate      (ctu_merge_rate),
    .ctu_split_rate      (ctu_split_rate),
    .ctu_skip_scale      (ctu_skip_scale),
    .pass_valid          (pass_valid),
    .pass_depth          (pass_depth),
    .pass_node           (pass_node),
    .pass_num            (pass_num),
    .pass_final          (pass_final),
    .pass_merge_index    (pass_merge_index),
    .skip_valid          (skip_valid),
    .skip_depth          (skip_depth),
    .skip_node           (skip_node),
    .skip                (skip),
    .leaf_valid          (leaf_valid),
    .leaf_depth          (leaf_depth),
    .leaf_node           (leaf_node),
    .leaf_merge          (leaf_merge),
    .leaf_mode           (leaf_mode),
    .ctu_decided         (ctu_decided),
    .records_done        (records_done),
    .ref_ctu_start       (ref_ctu_start),
    .ref_outside         (ref_outside),
    .ref_right_width     (ref_right_width),
    .ref_strong          (ref_strong),
    .setup_valid         (setup_valid),
    .setup_depth         (setup_depth),
    .setup_pb            (setup_pb),
    .setup_original      (setup_original),
    .switch_valid        (switch_valid),
    .switch_depth        (switch_depth),
    .switch_pick         (switch_pick),
    .select_valid        (select_valid),
    .select_depth        (select_depth),
    .neighbor_ready      (neighbor_ready),
    .neighbor_ready_next (neighbor_ready_next),
    .orig_read_valid     (orig_read_valid),
    .orig_read_addr      (orig_read_addr),
    .orig_read_tag       (orig_read_tag),
    .orig_response_valid (orig_response_valid),
    .orig_response_tag   (orig_response_tag),
    .orig_response_data  (orig_response_data),
    .recon_read_valid    (recon_read_valid),
    .recon_read_depth    (recon_read_depth),
    .bypass_valid        (bypass_valid),
    .bypass_depth        (bypass_depth),
    .recon_done_valid    (recon_done_valid),
    .recon_done_depth    (recon_done_depth),
    .recon_done_pb       (recon_done_pb),
    .final_start_valid   (final_start_valid),
    .final_start_depth   (final_start_depth),
    .final_start_pb      (final_start_pb),
    .pb_queue_ready      (pb_queue_ready),
    .pred_credit         (pred_credit),
    .returns_idle        (returns_idle),
    .merge_read_valid    (merge_read_valid),
    .merge_read_depth    (merge_read_depth),
    .merge_read_addr     (merge_read_addr),
    .merge_read_prefetch (merge_read_prefetch),
    .merge_read_slot     (merge_read_slot),
    .merge_buffer_valid  (merge_buffer_valid),
    .merge_buffer_slot   (merge_buffer_slot),
    .park_valid          (park_valid),
    .park_depth          (park_depth),
    .park_addr           (park_addr),
    .park_data           (park_data),
    .park_ready          (park_ready),
    .park_done           (park_done),
    .park_pending        (park_pending),
    .lines_held          (lines_held),
    .line_release        (line_release),
    .line_start          (line_start),
    .line_read_valid     (line_read_valid),
    .line_done           (line_done)
  );

  ref_builder u_ref (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .ctu_start            (ref_ctu_start),
    .outside              (ref_outside),
    .ctu_width            (ctu_width),
    .ctu_height           (ctu_height),
    .right_width          (ref_right_width),
    .strong_enable        (ref_strong),
    .setup_valid          (setup_valid),
    .setup_depth          (setup_depth),
    .setup_pb             (setup_pb),
    .setup_original       (setup_original),
    .switch_valid         (switch_valid),
    .switch_depth         (switch_depth),
    .switch_pick          (switch_pick),
    .select_valid         (select_valid),
    .select_depth         (select_depth),
    .neighbor_ready       (neighbor_ready),
    .neighbor_ready_next  (neighbor_ready_next),
    .skip_valid           (skip_valid),
    .skip_depth           (skip_depth),
    .skip_node            (skip_node),
    .skip                 (skip),
    .orig_read_valid      (orig_read_valid),
    .orig_read_addr       (orig_read_addr),
    .orig_read_tag        (orig_read_tag),
    .orig_response_valid  (orig_response_valid),
    .orig_response_tag    (orig_response_tag),
    .orig_response_data   (orig_response_data),
    .recon_read_valid     (recon_read_valid),
    .recon_read_depth     (recon_read_depth),
    .recon_read_addr      (recon_read_addr),
    .recon_read_tag       (recon_read_tag),
    .recon_response_valid (recon_response_valid),
    .recon_response_drop  (recon_response_drop),
    .recon_response_tag   (recon_response_tag),
    .recon_response_data  (recon_response_data),
    .bypass_valid         (bypass_valid),
    .bypass_data          (bypass_data),
    .expect_valid         (expect_valid),
    .expect_depth         (expect_depth),
    .expect_x             (expect_x),
    .expect_y             (expect_y),
    .recon_done_valid     (recon_done_valid),
    .recon_done_depth     (recon_done_depth),
    .recon_done_pb        (recon_done_pb),
    .outside_read_kind    (outside_read_kind),
    .outside_read_index   (outside_read_index),
    .outside_samples      (outside_samples),
    .lane_line            (lane_line),
    .lane_filt            (lane_filt),
    .lane_dc              (lane_dc)
  );

  recon_port #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_recon_port (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .pred_data            (pred_data),
    .pred_valid           (pred_valid_q),
    .pred_ready           (pred_ready),
    .pred_depth           (pred_depth),
    .pred_x               (pred_x),
    .pred_y               (pred_y),
    .pred_last            (pred_last),
    .recon_data           (recon_data),
    .recon_valid          (recon_valid),
    .recon_ready          (recon_ready_q),
    .lane_tap_valid       (tap_valid[0]),
    .lane_tap_pred        (tap_pred[0]),
    .lane_tap_res         (tap_res[0]),
    .merge_tap_valid      (merge_tap_valid),
    .merge_tap_pred       (merge_tap_pred),
    .merge_tap_res        (merge_tap_res),
    .final_start_valid    (final_start_valid),
    .final_start_depth    (final_start_depth),
    .final_start_pb       (final_start_pb),
    .pb_queue_ready       (pb_queue_ready),
    .pred_credit          (pred_credit),
    .returns_idle         (returns_idle),
    .bypass_valid         (bypass_valid),
    .bypass_depth         (bypass_depth),
    .bypass_x             (bypass_x),
    .bypass_y             (bypass_y),
    .bypass_data          (bypass_data),
    .expect_valid         (expect_valid),
    .expect_depth         (expect_depth),
    .expect_x             (expect_x),
    .expect_y             (expect_y),
    .recon_done_valid     (recon_done_valid),
    .recon_done_depth     (recon_done_depth),
    .recon_done_pb        (recon_done_pb),
    .recon_read_valid     (recon_read_valid),
    .recon_read_depth     (recon_read_depth),
    .recon_read_addr      (recon_read_addr),
    .recon_read_tag       (recon_read_tag),
    .recon_response_valid (recon_response_valid),
    .recon_response_drop  (recon_response_drop),
    .recon_response_tag   (recon_response_tag),
    .recon_response_data  (recon_response_data),
    .merge_read_valid     (merge_read_valid),
    .merge_read_depth     (merge_read_depth),
    .merge_read_addr      (merge_read_addr),
    .merge_read_prefetch  (merge_read_prefetch),
    .merge_read_slot      (merge_read_slot),
    .merge_buffer_valid   (merge_buffer_valid),
    .merge_buffer_slot    (merge_buffer_slot),
    .merge_word           (merge_word),
    .park_valid           (park_valid),
    .park_depth           (park_depth),
    .park_addr            (park_addr),
    .park_data            (park_data),
    .park_ready           (park_ready),
    .park_done            (park_done),
    .park_pending         (park_pending),
    .line_read_valid      (line_read_valid),
    .line_read_depth      (line_read_depth),
    .line_read_addr       (line_read_addr),
    .line_read_ready      (line_read_ready),
    .line_response_valid  (line_response_valid),
    .line_response_column (line_response_column),
    .line_response_row    (line_response_row),
    .recon_ce             (recon_ce),
    .recon_we             (recon_we),
    .recon_addr           (recon_addr),
    .recon_wdata          (recon_wdata),
    .recon_rdata          (recon_rdata)
  );

  above_line u_above (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .above_in_data       (above_in_data),
    .above_in_valid      (above_in_valid),
    .above_in_ready      (above_in_ready_q),
    .above_out_data      (above_out_data),
    .above_out_valid     (above_out_valid_q),
    .above_out_ready     (above_out_ready),
    .lines_held          (lines_held),
    .line_release        (line_release),
    .outside_read_kind   (outside_read_kind),
    .outside_read_index  (outside_read_index),
    .outside_samples     (outside_samples),
    .line_start          (line_start),
    .decided_depth       (decided_depth),
    .line_done           (line_done),
    .line_read_valid     (line_read_valid),
    .line_read_depth     (line_read_depth),
    .line_read_addr      (line_read_addr),
    .line_read_ready     (line_read_ready),
    .line_response_valid  (line_response_valid),
    .line_response_column (line_response_column),
    .line_response_row    (line_response_row)
  );

  // gate the stream handshakes with the core reset
  assign orig_ready      = orig_ready_q & rst_core_n;
  assign merge_ready     = merge_ready_q & rst_core_n;
  assign pred_valid      = pred_valid_q & rst_core_n;
  assign recon_ready     = recon_ready_q & rst_core_n;
  assign decision_valid  = dec_valid & rst_core_n;
  assign decision_data   = dec_data;
  assign above_in_ready  = above_in_ready_q & rst_core_n;
  assign above_out_valid = above_out_valid_q & rst_core_n;

endmodule
