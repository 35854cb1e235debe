// Decision record emission

module cost_emit (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [7:0]   ctu_x,
  input  logic [7:0]   ctu_y,
  input  logic [2:0]   ctu_width,
  input  logic [2:0]   ctu_height,
  input  logic [127:0] decided_depth,
  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic         read_granted,
  input  logic [63:0]  read_data,
  output logic         busy,
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         records_done
);

  import rdo_pkg::node_address;
  import rdo_pkg::node_outside;
  import rdo_pkg::node_position;

  // node to read next, one record a cycle
  logic       walking;
  logic [1:0] depth;
  logic [5:0] node;
  logic [7:0] column;
  logic [7:0] row;

  // A node is split when the decided depth of its first 8x8 area is deeper, so
  // the walk needs no record to find the next node.
  logic [5:0] first_area;
  logic [1:0] area_depth;
  logic       split;

  assign first_area = node_position(depth, node);
  assign area_depth = decided_depth[2*first_area +: 2];
  assign split = area_depth > depth;

  // Find the next node in pre-order: the first child of a split node, else the
  // next sibling of the node or of its nearest ancestor that has one. Siblings
  // outside the picture are passed over, and the first child of a visited node
  // never lies outside.
  logic       found;
  logic [1:0] next_depth;
  logic [5:0] next_node;
  logic [5:0] ancestor;
  logic [5:0] sibling;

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

  // Issue a read only while the buffer has room for it and for the read before
  // it, taking both counts from registers, so that decision_ready never reaches
  // the node memory.
  logic [1:0] buffer_count;
  logic       arriving;
  logic       room;
  logic       issue;

  assign room = {1'b0, buffer_count} + {2'd0, arriving} < 3'd2;
  assign read_request = walking & room;
  assign issue = read_request & read_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
    end else if (start && !walking) begin
      walking <= 1'b1;
    end else if (issue && !found) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !walking) begin
      depth <= 2'd0;
      node <= 6'd0;
      read_address <= 7'd0;
      column <= ctu_x;
      row <= ctu_y;
    end else if (issue && found) begin
      depth <= next_depth;
      node <= next_node;
      read_address <= node_address(next_depth, next_node);
    end
  end

  // the read in flight, with what the walk knew of its node
  logic arriving_last;
  logic arriving_split;

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= 1'b0;
    end else begin
      arriving <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      arriving_last <= !found;
      arriving_split <= split;
    end
  end

  logic [63:0] record;

  assign record = {3'd0, row, column, arriving_last, read_data[43:0]};

  // two-entry buffer ahead of the output register
  logic [63:0] buffer [2];
  logic        head;
  logic        tail;
  logic        output_free;
  logic        take_buffer;
  logic        take_arriving;
  logic        push;

  assign output_free = !dec_valid || dec_ready;
  assign take_buffer = output_free && buffer_count != 2'd0;
  assign take_arriving = output_free && buffer_count == 2'd0 && arriving;
  assign push = arriving && !take_arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(take_buffer);
      head <= head ^ take_buffer;
      tail <= tail ^ push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[tail] <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (output_free) begin
      dec_valid <= take_buffer || take_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (take_buffer) begin
      dec_data <= buffer[head];
    end else if (take_arriving) begin
      dec_data <= record;
    end
  end

  // the tree's decisions of the next CTU wait until every node has been read
  assign busy = walking || arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      records_done <= 1'b0;
    end else begin
      records_done <= dec_valid && dec_ready && dec_data[44];
    end
  end

  // the record read agrees with the split that the walk took from the decided depths
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!arriving || read_data[34] == arriving_split)
        else $error("cost_emit: record at %0d has split %0d, the decided depths give %0d", read_address,
                    read_data[34], arriving_split);
      assert (!(push && buffer_count == 2'd2))
        else $error("cost_emit: record buffer overflow");
    end
  end

endmodule
