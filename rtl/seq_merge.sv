// Merge stream parking

module seq_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] merge_data,
  input  logic         merge_valid,
  output logic         merge_ready,
  input  logic [2:0]   merge_index,

  input  logic         arm,
  input  logic         hold,
  output logic [10:0]  parked_count,

  input  logic [1:0]   query_depth,
  input  logic [5:0]   query_node,
  output logic [2:0]   query_index,

  output logic         park_valid,
  output logic [1:0]   park_depth,
  output logic [7:0]   park_addr,
  output logic [127:0] park_data,
  input  logic         park_ready,
  input  logic         park_done
);

  localparam int FIFO_DEPTH = 4;

  // words left to take for the armed CTU
  logic        armed;
  logic [10:0] taken_count;
  logic        taken;

  assign taken = merge_valid & merge_ready;

  // capture the pins every cycle, so that valid only steers a few registers
  logic         in_valid;
  logic [127:0] in_data;
  logic [2:0]   in_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= merge_data;
    in_index <= merge_index;
  end

  // pre-order position of the next word
  logic [1:0] order_depth;
  logic [5:0] order_node;
  logic [7:0] order_word;
  logic [7:0] order_words;
  logic [3:0] order_column;
  logic [3:0] order_row;

  always_comb begin
    case (order_depth)
      2'd0: begin
        order_words = 8'd255;
        order_column = order_word[3:0];
        order_row = order_word[7:4];
      end
      2'd1: begin
        order_words = 8'd63;
        order_column = {order_node[0], order_word[2:0]};
        order_row = {order_node[1], order_word[5:3]};
      end
      2'd2: begin
        order_words = 8'd15;
        order_column = {order_node[2], order_node[0], order_word[1:0]};
        order_row = {order_node[3], order_node[1], order_word[3:2]};
      end
      default: begin
        order_words = 8'd3;
        order_column = {order_node[4], order_node[2], order_node[0], order_word[0]};
        order_row = {order_node[5], order_node[3], order_node[1], order_word[1]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || arm) begin
      order_depth <= 2'd0;
      order_node <= 6'd0;
      order_word <= 8'd0;
    end else if (in_valid) begin
      if (order_word != order_words) begin
        order_word <= order_word + 8'd1;
      end else begin
        order_word <= 8'd0;
        if (order_depth != 2'd3) begin
          order_depth <= order_depth + 2'd1;
          order_node <= {order_node[3:0], 2'd0};
        end else if (order_node[1:0] != 2'd3) begin
          order_node <= order_node + 6'd1;
        end else if (order_node[3:2] != 2'd3) begin
          order_depth <= 2'd2;
          order_node <= {2'd0, order_node[5:2]} + 6'd1;
        end else begin
          order_depth <= 2'd1;
          order_node <= {4'd0, order_node[5:4]} + 6'd1;
        end
      end
    end
  end

  // merge index of every node, taken with its first word
  logic [2:0]       index_root;
  logic [3:0][2:0]  index_depth1;
  logic [15:0][2:0] index_depth2;
  logic [63:0][2:0] index_depth3;

  always_ff @(posedge clk) begin
    if (in_valid && order_word == 8'd0) begin
      case (order_depth)
        2'd0: index_root <= in_index;
        2'd1: index_depth1[order_node[1:0]] <= in_index;
        2'd2: index_depth2[order_node[3:0]] <= in_index;
        default: index_depth3[order_node] <= in_index;
      endcase
    end
  end

  always_comb begin
    case (query_depth)
      2'd0: query_index = index_root;
      2'd1: query_index = index_depth1[query_node[1:0]];
      2'd2: query_index = index_depth2[query_node[3:0]];
      default: query_index = index_depth3[query_node];
    endcase
  end

  // parking queue
  logic [FIFO_DEPTH-1:0][137:0] fifo;
  logic [1:0]                   fifo_head;
  logic [1:0]                   fifo_tail;
  logic [2:0]                   fifo_count;
  logic [2:0]                   fifo_count_next;
  logic                         fifo_pop;
  logic [10:0]                  taken_next;

  assign fifo_pop = park_valid & park_ready;

  // ready for the next cycle, worked out for both outcomes of this cycle's handshake
  logic [2:0] count_popped;
  logic       ready_if_taken;
  logic       ready_if_idle;

  assign fifo_count_next = fifo_count + 3'(in_valid) - 3'(fifo_pop);
  assign count_popped = fifo_count_next;
  assign taken_next = taken_count + 11'(taken);

  // an early arm stops the stream at word 448 until the previous CTU's lines are read
  logic below_hold;

  assign below_hold = ~hold | (taken_next < 11'd448);
  assign ready_if_taken = armed & (taken_count != 11'd1023) & (count_popped < 3'(FIFO_DEPTH - 1)) & below_hold;
  assign ready_if_idle = armed & (count_popped < 3'(FIFO_DEPTH)) & below_hold;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [137:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & (fifo_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {order_depth, order_row, order_column, in_data};
    end

    assign fifo[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
      armed <= 1'b1;
      taken_count <= 11'd0;
      merge_ready <= 1'b1;
      parked_count <= 11'd0;
    end else begin
      fifo_count <= fifo_count_next;
      if (in_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      if (arm) begin
        armed <= 1'b1;
        taken_count <= 11'd0;
        parked_count <= 11'd0;
        merge_ready <= count_popped < 3'(FIFO_DEPTH);
      end else begin
        taken_count <= taken_next;
        if (taken && taken_count == 11'd1023) begin
          armed <= 1'b0;
        end
        if (park_done) begin
          parked_count <= parked_count + 11'd1;
        end
        merge_ready <= taken ? ready_if_taken : ready_if_idle;
      end
    end
  end

  assign park_valid = fifo_count != 3'd0;
  assign {park_depth, park_addr, park_data} = fifo[fifo_head];

  assert property (@(posedge clk) disable iff (rst)
    !(arm && (armed || fifo_count != 3'd0)))
    else $error("seq_merge: armed again before the last CTU's words were parked");

endmodule
