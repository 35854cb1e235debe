// Decision record emission

module cost_emit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  ctu_x,
  input  logic [7:0]  ctu_y,
  input  logic [2:0]  ctu_width,
  input  logic [2:0]  ctu_height,
  output logic        read_request,
  output logic [6:0]  read_address,
  input  logic        read_granted,
  input  logic [63:0] read_data,
  output logic        busy,
  output logic [63:0] dec_data,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        records_done
);

  import rdo_pkg::node_address;
  import rdo_pkg::node_outside;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CAPTURE,
    BUILD
  } state_t;

  state_t      state;
  logic [1:0]  depth;
  logic [5:0]  node;
  logic [7:0]  column;
  logic [7:0]  row;
  logic [63:0] record;
  logic        last_sent;

  // Find the next node in pre-order: the first child of a split node, else the
  // next sibling of the node or of its nearest ancestor that has one. Siblings
  // outside the picture are passed over, and the first child of a visited node
  // never lies outside.
  logic       split;
  logic       found;
  logic [1:0] next_depth;
  logic [5:0] next_node;
  logic [5:0] ancestor;
  logic [5:0] sibling;

  assign split = record[34];

  always_comb begin
    found = 1'b0;
    next_depth = depth;
    next_node = node;
    ancestor = node;
    sibling = node;
    if (split) begin
      found = 1'b1;
      next_depth = depth + 2'd1;
      next_node = {node[3:0], 2'd0};
    end else begin
      for (int k = 0; k < 3; k++) begin
        ancestor = node >> (2*k);
        for (int t = 1; t < 4; t++) begin
          sibling = {ancestor[5:2], 2'(t)};
          if (!found && depth > 2'(k) && 2'(t) > ancestor[1:0]
              && !node_outside(depth - 2'(k), sibling, ctu_width, ctu_height)) begin
            found = 1'b1;
            next_depth = depth - 2'(k);
            next_node = sibling;
          end
        end
      end
    end
  end

  logic output_free;

  assign output_free = !dec_valid || dec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_request <= 1'b0;
      busy <= 1'b0;
      dec_valid <= 1'b0;
      last_sent <= 1'b0;
      records_done <= 1'b0;
    end else begin
      records_done <= 1'b0;
      if (dec_valid && dec_ready) begin
        dec_valid <= 1'b0;
        if (last_sent) begin
          last_sent <= 1'b0;
          records_done <= 1'b1;
        end
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            read_request <= 1'b1;
            busy <= 1'b1;
          end
        end
        REQUEST: begin
          if (read_granted) begin
            state <= CAPTURE;
            read_request <= 1'b0;
          end
        end
        CAPTURE: begin
          state <= BUILD;
        end
        default: begin
          if (output_free) begin
            dec_valid <= 1'b1;
            if (found) begin
              state <= REQUEST;
              read_request <= 1'b1;
            end else begin
              state <= IDLE;
              busy <= 1'b0;
              last_sent <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // walk from the root, and take the CTU position for this CTU's records
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      depth <= 2'd0;
      node <= 6'd0;
      column <= ctu_x;
      row <= ctu_y;
    end else if (state == BUILD && output_free && found) begin
      depth <= next_depth;
      node <= next_node;
    end
  end

  assign read_address = node_address(depth, node);

  // capture the memory word beside the memory, then complete the record
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      record <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BUILD && output_free) begin
      dec_data <= {3'd0, row, column, !found, record[43:0]};
    end
  end

endmodule
