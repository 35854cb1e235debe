// Cost and decision unit

module cost_decide
  import rdo_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                ctu_start,
  input  logic [7:0]          ctu_x,
  input  logic [7:0]          ctu_y,
  input  logic [2:0]          ctu_width,
  input  logic [2:0]          ctu_height,
  input  logic [15:0]         cfg_lambda,
  input  logic [3:0]          cfg_num_modes,
  input  logic [47:0]         cfg_modes,
  input  logic [79:0]         cfg_rates,
  input  logic [9:0]          cfg_merge_rate,
  input  logic [9:0]          cfg_split_rate,
  input  logic [15:0]         cfg_skip_scale,
  input  logic                cfg_early_skip,
  input  logic                pass_valid,
  input  logic [1:0]          pass_depth,
  input  logic [5:0]          pass_node,
  input  logic [2:0]          pass_num,
  input  logic                pass_final,
  input  logic [2:0]          pass_merge_index,
  input  logic [LANES*23-1:0] lane_satd,
  input  logic [22:0]         merge_satd,
  output logic                skip_valid,
  output logic [1:0]          skip_depth,
  output logic [5:0]          skip_node,
  output logic                skip,
  output logic                leaf_valid,
  output logic [1:0]          leaf_depth,
  output logic [5:0]          leaf_node,
  output logic                leaf_merge,
  output logic [5:0]          leaf_mode,
  output logic                ctu_decided,
  output logic [127:0]        decided_depth,
  output logic                records_done,
  output logic                node_ce,
  output logic                node_we,
  output logic [6:0]          node_addr,
  output logic [63:0]         node_wdata,
  input  logic [63:0]         node_rdata,
  output logic [63:0]         dec_data,
  output logic                dec_valid,
  input  logic                dec_ready
);

  // rate costs of the CTU
  logic        table_ready;
  logic [15:0] mode_cost [MAX_MODES];
  logic [15:0] merge_cost [8];
  logic [15:0] split_cost;
  logic [23:0] skip_threshold;

  cost_table u_table (
    .clk(clk),
    .rst(rst),
    .ctu_start(ctu_start),
    .cfg_lambda(cfg_lambda),
    .cfg_rates(cfg_rates),
    .cfg_merge_rate(cfg_merge_rate),
    .cfg_split_rate(cfg_split_rate),
    .cfg_skip_scale(cfg_skip_scale),
    .ready(table_ready),
    .mode_cost(mode_cost),
    .merge_cost(merge_cost),
    .split_cost(split_cost),
    .skip_threshold(skip_threshold)
  );

  // candidates of each pass
  logic [23:0] leaf_cost;
  logic [2:0]  leaf_merge_index;
  logic        leaf_skip;

  cost_pass u_pass (
    .clk(clk),
    .rst(rst),
    .cfg_num_modes(cfg_num_modes),
    .cfg_modes(cfg_modes),
    .cfg_early_skip(cfg_early_skip),
    .ctu_width(ctu_width),
    .ctu_height(ctu_height),
    .mode_cost(mode_cost),
    .merge_cost(merge_cost),
    .skip_threshold(skip_threshold),
    .pass_valid(pass_valid),
    .pass_depth(pass_depth),
    .pass_node(pass_node),
    .pass_num(pass_num),
    .pass_final(pass_final),
    .pass_merge_index(pass_merge_index),
    .lane_satd(lane_satd),
    .merge_satd(merge_satd),
    .skip_valid(skip_valid),
    .skip_depth(skip_depth),
    .skip_node(skip_node),
    .skip(skip),
    .leaf_valid(leaf_valid),
    .leaf_depth(leaf_depth),
    .leaf_node(leaf_node),
    .leaf_merge(leaf_merge),
    .leaf_mode(leaf_mode),
    .leaf_cost(leaf_cost),
    .leaf_merge_index(leaf_merge_index),
    .leaf_skip(leaf_skip)
  );

  // split decisions and node records
  logic        emit_busy;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  cost_tree u_tree (
    .clk(clk),
    .rst(rst),
    .ctu_start(ctu_start),
    .ctu_width(ctu_width),
    .ctu_height(ctu_height),
    .split_cost(split_cost),
    .hold(emit_busy),
    .leaf_valid(leaf_valid),
    .leaf_depth(leaf_depth),
    .leaf_node(leaf_node),
    .leaf_merge(leaf_merge),
    .leaf_mode(leaf_mode),
    .leaf_cost(leaf_cost),
    .leaf_merge_index(leaf_merge_index),
    .leaf_skip(leaf_skip),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .ctu_decided(ctu_decided),
    .decided_depth(decided_depth)
  );

  // records in pre-order
  logic       read_request;
  logic [6:0] read_address;

  cost_emit u_emit (
    .clk(clk),
    .rst(rst),
    .start(ctu_decided),
    .ctu_x(ctu_x),
    .ctu_y(ctu_y),
    .ctu_width(ctu_width),
    .ctu_height(ctu_height),
    .decided_depth(decided_depth),
    .read_request(read_request),
    .read_address(read_address),
    .read_granted(read_request && !write_valid),
    .read_data(node_rdata),
    .busy(emit_busy),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .records_done(records_done)
  );

  // share the node memory port, writes first
  assign node_ce = write_valid || read_request;
  assign node_we = write_valid;
  assign node_addr = write_valid ? write_address : read_address;
  assign node_wdata = write_data;

  // The rate costs take about 20 cycles after ctu_start, well inside the first pass of depth 0.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pass_valid || table_ready);
    end
  end

endmodule
