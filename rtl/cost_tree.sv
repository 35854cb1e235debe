// Bottom-up split decision

module cost_tree
  import rdo_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ctu_start,
  input  logic [2:0]   ctu_width,
  input  logic [2:0]   ctu_height,
  input  logic [15:0]  split_cost,
  input  logic         hold,
  input  logic         leaf_valid,
  input  logic [1:0]   leaf_depth,
  input  logic [5:0]   leaf_node,
  input  logic         leaf_merge,
  input  logic [5:0]   leaf_mode,
  input  logic [23:0]  leaf_cost,
  input  logic [2:0]   leaf_merge_index,
  input  logic         leaf_skip,
  output logic         write_valid,
  output logic [6:0]   write_address,
  output logic [63:0]  write_data,
  output logic         ctu_decided,
  output logic [127:0] decided_depth
);

  // Nodes of depths 0 to 2 are numbered 0 (depth 0), 1 to 4 and 5 to 20, as in u_nodes.
  localparam int UPPER = 21;

  typedef struct packed {
    logic [23:0] cost;
    logic [5:0]  mode;
    logic        merge;
    logic [2:0]  merge_index;
    logic        skip;
  } leaf_t;

  leaf_t leaf_in;

  assign leaf_in = '{cost: leaf_cost, mode: leaf_mode, merge: leaf_merge, merge_index: leaf_merge_index,
                     skip: leaf_skip};

  // leaves of depths 0 to 2, kept until their children are decided
  leaf_t             upper_leaf [UPPER];
  logic [UPPER-1:0]  known;
  logic [UPPER-1:0]  resolved;
  logic [6:0]        leaf_address;

  assign leaf_address = node_address(leaf_depth, leaf_node);

  always_ff @(posedge clk) begin
    if (leaf_valid && leaf_depth != 2'd3) begin
      upper_leaf[leaf_address[4:0]] <= leaf_in;
    end
  end

  // Read through a view of 32 entries, so that no read address can pass the end.
  // Addresses 21 to 31 never occur and alias entries 5 to 15 (bit 4 dropped).
  leaf_t            upper_view [32];
  logic [UPPER-1:0] upper_skip;

  for (genvar n = 0; n < 32; n++) begin : g_view
    assign upper_view[n] = upper_leaf[n < UPPER ? n : n - 16];
  end

  for (genvar n = 0; n < UPPER; n++) begin : g_skip
    assign upper_skip[n] = upper_leaf[n].skip;
  end

  // depth-3 leaves, decided in arrival order
  localparam int QUEUE = 4;

  leaf_t      queue_leaf [QUEUE];
  logic [5:0] queue_node [QUEUE];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign queue_push = leaf_valid && leaf_depth == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_leaf[queue_tail] <= leaf_in;
      queue_node[queue_tail] <= leaf_node;
    end
  end

  // Depth-3 leaves queue only while decisions wait for the previous CTU's records
  // to be read. Every upper node keeps its own children's sum, so a parent whose
  // leaf comes late never holds the depth below it, and a fast partner can run
  // depth 3 ahead of depths 1 and 2 by any number of nodes.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && queue_count == 3'(QUEUE) && !queue_pop));
    end
  end

  // children sums of every upper node, started at the split cost unless the node
  // crosses the picture edge
  logic [UPPER-1:0][26:0] child_sum;
  logic [2:0]       child_count [UPPER];
  logic [UPPER-1:0] complete;
  logic             fetching [4];
  logic             deciding [4];

  // read through views of 32 entries, as for the leaves
  logic [26:0] sum_view [32];
  logic [2:0]  count_view [32];

  for (genvar n = 0; n < 32; n++) begin : g_sum_view
    assign sum_view[n] = child_sum[n < UPPER ? n : n - 16];
    assign count_view[n] = child_count[n < UPPER ? n : n - 16];
  end

  // the decision in its last cycle
  logic        decision_valid;
  logic [1:0]  decision_depth;
  logic [5:0]  decision_node;
  leaf_t       decision_leaf;
  logic        decision_split;
  logic [23:0] decision_cost;
  logic        decision_parent_inside;
  logic [4:0]  decision_parent;
  logic [26:0] decision_parent_sum;
  logic [2:0]  decision_parent_count;

  // Decide the nodes of each depth in Z-order, and hold a node while the
  // decision of another node of its depth is still on its way to a sum.
  logic [5:0] next_node [3];
  logic [4:0] next_address [3];
  logic       next_found [3];
  logic       ready [4];

  for (genvar d = 0; d < 3; d++) begin : g_next
    localparam int BASE = d == 0 ? 0 : (d == 1 ? NODE_BASE_DEPTH1 : NODE_BASE_DEPTH2);
    localparam int COUNT = 1 << (2 * d);
    always_comb begin
      next_found[d] = 1'b0;
      next_node[d] = '0;
      for (int n = COUNT - 1; n >= 0; n--) begin
        if (!resolved[BASE + n]) begin
          next_found[d] = 1'b1;
          next_node[d] = 6'(n);
        end
      end
    end
    assign next_address[d] = 5'(BASE) + 5'(next_node[d]);
  end

  for (genvar d = 0; d < 4; d++) begin : g_ready
    logic waiting;
    logic blocked;
    if (d == 0) begin : g_root
      assign blocked = 1'b0;
    end else begin : g_child
      assign blocked = fetching[d] || deciding[d];
    end
    if (d == 3) begin : g_bottom
      assign waiting = queue_count != 3'd0;
    end else begin : g_upper
      assign waiting = next_found[d] && known[next_address[d]]
                       && (upper_skip[next_address[d]] || complete[next_address[d]]);
    end
    assign ready[d] = waiting && !blocked && !hold;
  end

  // pick the shallowest ready depth
  logic        pick;
  logic [1:0]  pick_depth;
  logic [5:0]  pick_node;
  logic [4:0]  pick_address;

  always_comb begin
    pick = 1'b1;
    if (ready[0]) begin
      pick_depth = 2'd0;
    end else if (ready[1]) begin
      pick_depth = 2'd1;
    end else if (ready[2]) begin
      pick_depth = 2'd2;
    end else begin
      pick_depth = 2'd3;
      pick = ready[3];
    end
  end

  assign queue_pop = pick && pick_depth == 2'd3;

  always_comb begin
    pick_node = queue_node[queue_head];
    pick_address = '0;
    for (int d = 0; d < 3; d++) begin
      if (pick_depth == 2'(d)) begin
        pick_node = next_node[d];
        pick_address = next_address[d];
      end
    end
  end

  // fetch the picked leaf and its children's sum
  logic        fetch_valid;
  logic [1:0]  fetch_depth;
  logic [5:0]  fetch_node;
  logic [4:0]  fetch_address;
  leaf_t       fetch_queued;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    fetch_depth <= pick_depth;
    fetch_node <= pick_node;
    fetch_address <= pick_address;
    fetch_queued <= queue_leaf[queue_head];
  end

  leaf_t       fetch_leaf;
  logic [26:0] fetch_sum;

  assign fetch_leaf = fetch_depth == 2'd3 ? fetch_queued : upper_view[fetch_address];

  assign fetch_sum = fetch_depth == 2'd3 ? '1 : sum_view[fetch_address];

  // place the fetched node and its parent against the picture edges
  logic fetch_inside;
  logic fetch_outside;
  logic fetch_crossing;
  logic fetch_parent_inside;
  logic [4:0] fetch_parent;

  assign fetch_inside = node_inside(fetch_depth, fetch_node, ctu_width, ctu_height);
  assign fetch_outside = node_outside(fetch_depth, fetch_node, ctu_width, ctu_height);
  assign fetch_crossing = !fetch_inside && !fetch_outside;
  assign fetch_parent_inside = node_inside(fetch_depth - 2'd1, fetch_node >> 2, ctu_width, ctu_height);
  assign fetch_parent = 5'(node_address(fetch_depth - 2'd1, fetch_node >> 2));

  // Split an inside node when the children and the split cost beat the leaf, a
  // tie being no split. A crossing node always splits, and an outside node is a
  // leaf of no cost. The sum of a crossing node needs no clamp at 2^24 - 1,
  // because a CTU's SATD stays below 2^23 and its rate costs below 2^22.
  logic        fetch_split;
  logic [23:0] fetch_leaf_cost;

  assign fetch_split = fetch_crossing || (fetch_inside && !fetch_leaf.skip && fetch_sum < 27'(fetch_leaf.cost));
  assign fetch_leaf_cost = fetch_outside ? '0 : fetch_leaf.cost;

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_depth <= fetch_depth;
    decision_node <= fetch_node;
    decision_leaf <= fetch_leaf;
    decision_split <= fetch_split;
    decision_cost <= fetch_split ? fetch_sum[23:0] : fetch_leaf_cost;
    decision_parent_inside <= fetch_parent_inside;
    decision_parent <= fetch_parent;
  end

  // Read the parent's sum a stage early. A depth is held while its last decision
  // is on its way, so the previous write to the same sum has always landed.
  always_ff @(posedge clk) begin
    decision_parent_sum <= sum_view[fetch_parent];
    decision_parent_count <= count_view[fetch_parent];
  end

  // mark leaves, pruned subtrees and decided nodes

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      known <= '0;
      resolved <= '0;
    end else begin
      if (leaf_valid && leaf_depth != 2'd3) begin
        known[leaf_address[4:0]] <= 1'b1;
        if (leaf_skip) begin
          for (int n = 0; n < UPPER; n++) begin
            if (n >= NODE_BASE_DEPTH1 && n < NODE_BASE_DEPTH2 && leaf_depth == 2'd0) begin
              resolved[n] <= 1'b1;
            end
            if (n >= NODE_BASE_DEPTH2 && leaf_depth == 2'd0) begin
              resolved[n] <= 1'b1;
            end
            if (n >= NODE_BASE_DEPTH2 && leaf_depth == 2'd1 && 6'((n - NODE_BASE_DEPTH2) >> 2) == leaf_node) begin
              resolved[n] <= 1'b1;
            end
          end
        end
      end
      if (pick && pick_depth != 2'd3) begin
        resolved[pick_address] <= 1'b1;
      end
    end
  end

  // add each decided node to its parent's sum
  logic [26:0] parent_next;

  assign parent_next = decision_parent_count == 3'd0
                       ? 27'(decision_parent_inside ? split_cost : 16'd0) + 27'(decision_cost)
                       : decision_parent_sum + 27'(decision_cost);

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      child_count <= '{default: 3'd0};
      complete <= '0;
      fetching <= '{default: 1'b0};
      deciding <= '{default: 1'b0};
    end else begin
      for (int n = 0; n < UPPER; n++) begin
        if (decision_valid && decision_depth != 2'd0 && decision_parent == 5'(n)) begin
          child_count[n] <= decision_parent_count + 3'd1;
          complete[n] <= decision_parent_count == 3'd3;
        end
      end
      for (int d = 0; d < 4; d++) begin
        fetching[d] <= pick && pick_depth == 2'(d);
        deciding[d] <= fetching[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < UPPER; n++) begin
      if (decision_valid && decision_depth != 2'd0 && decision_parent == 5'(n)) begin
        child_sum[n] <= parent_next;
      end
    end
  end

  // write the node record; the CTU fields and the last flag are added when it is sent
  logic [2:0] column;
  logic [2:0] row;

  assign {row, column} = node_position(decision_depth, decision_node);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= node_address(decision_depth, decision_node);
    write_data <= {20'd0, row, column, decision_depth, decision_leaf.skip, decision_split, decision_leaf.merge,
                   decision_leaf.merge_index, decision_leaf.mode, decision_cost};
  end

  // paint the decided depth of every area a leaf covers
  for (genvar a = 0; a < 64; a++) begin : g_area
    localparam int MORTON = ((a % 8) & 1) | (((a / 8) & 1) << 1) | ((((a % 8) >> 1) & 1) << 2)
                          | ((((a / 8) >> 1) & 1) << 3) | ((((a % 8) >> 2) & 1) << 4) | ((((a / 8) >> 2) & 1) << 5);
    logic covered;
    always_comb begin
      case (decision_depth)
        2'd0: covered = 1'b1;
        2'd1: covered = 6'(MORTON >> 4) == decision_node;
        2'd2: covered = 6'(MORTON >> 2) == decision_node;
        default: covered = 6'(MORTON) == decision_node;
      endcase
    end
    logic [1:0] depth;
    always_ff @(posedge clk) begin
      if (decision_valid && !decision_split && covered) begin
        depth <= decision_depth;
      end
    end
    assign decided_depth[2*a +: 2] = depth;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_decided <= 1'b0;
    end else begin
      ctu_decided <= decision_valid && decision_depth == 2'd0;
    end
  end

endmodule
