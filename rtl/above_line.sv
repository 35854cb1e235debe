// North and south line exchange

module above_line (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [63:0]   above_in_data,
  input  logic          above_in_valid,
  output logic          above_in_ready,
  output logic [63:0]   above_out_data,
  output logic          above_out_valid,
  input  logic          above_out_ready,

  output logic [1:0]    lines_held,
  input  logic          line_release,

  input  logic [1:0]    outside_read_kind,
  input  logic [4:0]    outside_read_index,
  output logic [31:0]   outside_samples,

  input  logic          line_start,
  input  logic [127:0]  decided_depth,
  output logic          line_done,
  output logic          line_read_valid,
  output logic [1:0]    line_read_depth,
  output logic [7:0]    line_read_addr,
  input  logic          line_read_ready,
  input  logic          line_response_valid,
  input  logic [31:0]   line_response_column,
  input  logic [31:0]   line_response_row
);

  localparam logic [1:0] READ_LEFT = 2'd0;
  localparam logic [1:0] READ_ABOVE = 2'd1;

  // north input register, loaded every cycle so that valid steers a few registers
  logic        in_taken;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [4:0]  words_held;
  logic [4:0]  words_kept;

  assign in_taken = above_in_valid & above_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_taken;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= above_in_data;
  end

  // count words held, the one in the input register included
  assign words_kept = line_release ? words_held - 5'd8 : words_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_held <= 5'd0;
      above_in_ready <= 1'b1;
    end else begin
      words_held <= words_kept + 5'(in_taken);
      above_in_ready <= in_taken ? (words_kept < 5'd23) : (words_kept < 5'd24);
    end
  end

  // Lines stay in the slot they were written to. The oldest line is the current
  // CTU's, and a release only moves the oldest pointer on.
  logic [4:0] write_position;
  logic [4:0] write_target;
  logic [2:0] oldest;
  logic [2:0] second;
  logic [2:0] write_slot;

  assign write_target = line_release ? write_position - 5'd8 : write_position;
  assign lines_held = write_position[4:3];
  assign second = {oldest[1:0], oldest[2]};

  always_comb begin
    case (write_position[4:3])
      2'd0: write_slot = oldest;
      2'd1: write_slot = second;
      default: write_slot = {second[1:0], second[2]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= 5'd0;
      oldest <= 3'd1;
    end else begin
      write_position <= write_target + {4'd0, in_valid_q};
      if (line_release) begin
        oldest <= second;
      end
    end
  end

  // line slots, one gate a word
  logic [2:0][511:0] slot;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid_q & write_slot[s] & (write_position[2:0] == 3'(w))),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      logic [63:0] word;

      always_ff @(posedge word_clock) begin
        word <= in_data_q;
      end

      assign slot[s][64*w +: 64] = word;
    end
  end

  // corner kept from the released line
  logic [7:0] corner;
  logic [7:0] oldest_end;

  always_comb begin
    oldest_end = '0;
    for (int s = 0; s < 3; s++) begin
      oldest_end = oldest_end | (slot[s][8*63 +: 8] & {8{oldest[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (line_release) begin
      corner <= oldest_end;
    end
  end

  // left column of the next CTU, shifted in from the top
  logic [15:0][31:0] left;
  logic              left_enable;
  logic              left_clock;
  logic [4:0]        response_count;

  assign left_enable = line_response_valid & (response_count < 5'd16);

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (left_enable),
    .test_enable (scan_en),
    .gated_clk   (left_clock)
  );

  always_ff @(posedge left_clock) begin
    left <= {line_response_column, left[15:1]};
  end

  // read port for the reference builder: four samples of the left column, the
  // current and next above lines, or the corner in the top byte
  logic [31:0] left_word;
  logic [31:0] above_word;
  logic [2:0]  line_pick;

  assign line_pick = outside_read_index[4] ? second : oldest;

  always_comb begin
    left_word = left[outside_read_index[3:0]];
    above_word = '0;
    for (int s = 0; s < 3; s++) begin
      above_word = above_word | (slot[s][32*outside_read_index[3:0] +: 32] & {32{line_pick[s]}});
    end
  end

  always_ff @(posedge clk) begin
    case (outside_read_kind)
      READ_LEFT: outside_samples <= left_word;
      READ_ABOVE: outside_samples <= above_word;
      default: outside_samples <= {corner, 24'd0};
    endcase
  end

  // end-of-CTU line reads
  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_WAIT,
    LINE_READ,
    LINE_DRAIN
  } line_state_t;

  line_state_t line_state;
  logic [4:0]  read_count;
  logic [3:0]  read_x;
  logic [3:0]  read_y;
  logic [5:0]  area_index;
  logic        south_busy;

  assign read_x = (read_count < 5'd16) ? 4'd15 : 4'(read_count - 5'd16);
  assign read_y = (read_count < 5'd16) ? read_count[3:0] : 4'd15;
  assign area_index = {read_y[3:1], read_x[3:1]};

  assign line_read_valid = line_state == LINE_READ;
  assign line_read_depth = decided_depth[2*area_index +: 2];
  assign line_read_addr = {read_y, read_x};

  // Count the reads in a block of their own. Inside the state case, the count
  // took an x in the states that leave it alone, and the equivalence proof then
  // had to let such values pass.
  always_ff @(posedge clk) begin
    if (rst || (line_state == LINE_WAIT && !south_busy)) begin
      read_count <= 5'd0;
    end else if (line_read_valid && line_read_ready) begin
      read_count <= read_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_state <= LINE_IDLE;
      response_count <= 5'd0;
      line_done <= 1'b0;
    end else begin
      line_done <= 1'b0;
      case (line_state)
        LINE_IDLE: begin
          if (line_start) begin
            line_state <= LINE_WAIT;
          end
        end
        LINE_WAIT: begin
          if (!south_busy) begin
            line_state <= LINE_READ;
            response_count <= 5'd0;
          end
        end
        LINE_READ: begin
          if (line_read_ready && read_count == 5'd30) begin
            line_state <= LINE_DRAIN;
          end
        end
        default: begin
          if (line_response_valid && response_count == 5'd30) begin
            line_state <= LINE_IDLE;
            line_done <= 1'b1;
          end
        end
      endcase
      if (line_response_valid) begin
        response_count <= response_count + 5'd1;
      end
    end
  end

  // Bottom row to the south buffer, shifted in. The corner block comes first, so
  // block x sits in group x + 1 and block 15 in group 0.
  logic [15:0][31:0] bottom;
  logic              bottom_enable;
  logic              bottom_clock;

  assign bottom_enable = line_response_valid & (response_count >= 5'd15);

  clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      (bottom_enable),
    .test_enable (scan_en),
    .gated_clk   (bottom_clock)
  );

  always_ff @(posedge bottom_clock) begin
    bottom <= {line_response_row, bottom[15:1]};
  end

  // south output
  logic [3:0] south_count;
  logic [2:0] south_word;
  logic       out_load;

  assign south_busy = south_count != 4'd0;
  assign out_load = south_busy & (~above_out_valid | above_out_ready);
  assign south_word = 3'(4'd8 - south_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      south_count <= 4'd0;
      above_out_valid <= 1'b0;
    end else begin
      if (line_done) begin
        south_count <= 4'd8;
      end else if (out_load) begin
        south_count <= south_count - 4'd1;
      end
      if (out_load) begin
        above_out_valid <= 1'b1;
      end else if (above_out_ready) begin
        above_out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      above_out_data <= {bottom[4'(2 * south_word + 4'd2)], bottom[4'(2 * south_word + 4'd1)]};
    end
  end

endmodule
