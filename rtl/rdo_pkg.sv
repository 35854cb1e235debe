// Tempest-RDO shared constants

package rdo_pkg;

  // lanes and pipeline
  localparam int LANES = 4;
  localparam int TAP_LATENCY = 4;
  localparam int SATD_LATENCY = 7;

  // pass_valid to skip_valid and to leaf_valid
  localparam int SKIP_LATENCY = 2;
  localparam int LEAF_LATENCY = 3;

  // search shape
  localparam int DEPTHS = 4;
  localparam int MAX_MODES = 8;
  localparam int MAX_PASSES = (MAX_MODES + LANES - 1) / LANES;

  // node record addresses
  localparam int NODE_BASE_DEPTH1 = 1;
  localparam int NODE_BASE_DEPTH2 = 5;
  localparam int NODE_BASE_DEPTH3 = 21;

  // mode numbers
  localparam logic [5:0] MODE_PLANAR = 6'd0;
  localparam logic [5:0] MODE_DC = 6'd1;
  localparam logic [5:0] MODE_HORIZONTAL = 6'd10;
  localparam logic [5:0] MODE_VERTICAL = 6'd26;

  // intra angle A(m) of the supported modes, 0 elsewhere
  function automatic logic [5:0] angle(input logic [5:0] mode);
    case (mode)
      6'd2: angle = 6'd32;
      6'd3: angle = 6'd26;
      6'd4: angle = 6'd21;
      6'd5: angle = 6'd17;
      6'd6: angle = 6'd13;
      6'd7: angle = 6'd9;
      6'd8: angle = 6'd5;
      6'd9: angle = 6'd2;
      6'd10: angle = 6'd0;
      6'd26: angle = 6'd0;
      6'd27: angle = 6'd2;
      6'd28: angle = 6'd5;
      6'd29: angle = 6'd9;
      6'd30: angle = 6'd13;
      6'd31: angle = 6'd17;
      6'd32: angle = 6'd21;
      6'd33: angle = 6'd26;
      6'd34: angle = 6'd32;
      default: angle = 6'd0;
    endcase
  endfunction

  // smoothing rule: filtered line for planar and for angles far enough off 10 and 26
  function automatic logic use_filter(input logic [5:0] mode, input logic [2:0] log2n);
    logic [5:0] distance;
    if (mode == MODE_PLANAR) begin
      use_filter = 1'b1;
    end else if (mode == MODE_DC) begin
      use_filter = 1'b0;
    end else begin
      if (mode >= 6'd26) begin
        distance = mode - 6'd26;
      end else begin
        distance = (mode > 6'd10) ? mode - 6'd10 : 6'd10 - mode;
      end
      case (log2n)
        3'd3: use_filter = distance > 6'd7;
        3'd4: use_filter = distance > 6'd1;
        default: use_filter = distance > 6'd0;
      endcase
    end
  endfunction

  // position of a node in 8x8 units, row above column
  function automatic logic [5:0] node_position(input logic [1:0] depth, input logic [5:0] node);
    case (depth)
      2'd0: node_position = 6'd0;
      2'd1: node_position = {node[1], 2'd0, node[0], 2'd0};
      2'd2: node_position = {node[3], node[1], 1'b0, node[2], node[0], 1'b0};
      default: node_position = {node[5], node[3], node[1], node[4], node[2], node[0]};
    endcase
  endfunction

  // last 8x8 column or row of a node that starts at the given one
  function automatic logic [2:0] node_end(input logic [1:0] depth, input logic [2:0] start);
    case (depth)
      2'd0: node_end = 3'd7;
      2'd1: node_end = start | 3'd3;
      2'd2: node_end = start | 3'd1;
      default: node_end = start;
    endcase
  endfunction

  // Place a node against the picture edges. Width and height are the CTU's last
  // valid 8x8 column and row, as in PIC_LAST.
  function automatic logic node_outside(input logic [1:0] depth, input logic [5:0] node,
                                        input logic [2:0] width, input logic [2:0] height);
    logic [5:0] position;
    position = node_position(depth, node);
    node_outside = (position[2:0] > width) || (position[5:3] > height);
  endfunction

  function automatic logic node_inside(input logic [1:0] depth, input logic [5:0] node,
                                       input logic [2:0] width, input logic [2:0] height);
    logic [5:0] position;
    position = node_position(depth, node);
    node_inside = (node_end(depth, position[2:0]) <= width) && (node_end(depth, position[5:3]) <= height);
  endfunction

  // record address of a node
  function automatic logic [6:0] node_address(input logic [1:0] depth, input logic [5:0] node);
    case (depth)
      2'd0: node_address = 7'd0;
      2'd1: node_address = 7'(NODE_BASE_DEPTH1) + {5'd0, node[1:0]};
      2'd2: node_address = 7'(NODE_BASE_DEPTH2) + {3'd0, node[3:0]};
      default: node_address = 7'(NODE_BASE_DEPTH3) + {1'b0, node};
    endcase
  endfunction

endpackage
