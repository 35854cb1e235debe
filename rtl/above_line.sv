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
  output logic [1031:0] above_samples,
  output logic [511:0]  left_samples,

  input  logic          line_start,
  input  logic [127:0]  decided_depth,
  output logic          line_done,
  output logic          line_read_valid,
  output logic [1:0]    line_read_depth,
  output logic [7:0]    line_read_addr,
  input  logic          line_read_ready,
  input  logic          line_response_valid,
  input  logic [127:0]  line_response_data
);

  // north input register
  logic        in_taken;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [4:0]  words_held;
  logic [4:0]  words_held_next;

  assign in_taken = above_in_valid & above_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (in_taken) begin
      in_data_q <= above_in_data;
    end
  end

  // count words held, the one in the input register included
  always_comb begin
    words_held_next = words_held;
    if (in_taken) begin
      words_held_next = words_held_next + 5'd1;
    end
    if (line_release) begin
      words_held_next = words_held_next - 5'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_held <= 5'd0;
      above_in_ready <= 1'b1;
    end else begin
      words_held <= words_held_next;
      above_in_ready <= words_held_next < 5'd24;
    end
  end

  // write position in the line slots
  logic [4:0] write_position;
  logic [4:0] write_target;

  assign write_target = line_release ? write_position - 5'd8 : write_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= 5'd0;
    end else begin
      write_position <= write_target + {4'd0, in_valid_q};
    end
  end

  assign lines_held = write_position[4:3];

  // line slots, oldest first
  logic [2:0]        slot_enable;
  logic [2:0]        slot_clock;
  logic [2:0][511:0] slot;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    assign slot_enable[s] = line_release | (in_valid_q & (write_target[4:3] == 2'(s)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[s])
    );

    logic [511:0] slot_data;

    always_ff @(posedge slot_clock[s]) begin
      for (int w = 0; w < 8; w++) begin
        if (in_valid_q && write_target == 5'(8 * s + w)) begin
          slot_data[64*w +: 64] <= in_data_q;
        end else if (line_release) begin
          if (s < 2) begin
            slot_data[64*w +: 64] <= slot[(s < 2) ? s + 1 : s][64*w +: 64];
          end
        end
      end
    end

    assign slot[s] = slot_data;
  end

  // corner kept from the released line
  logic [7:0] corner;

  always_ff @(posedge clk) begin
    if (line_release) begin
      corner <= slot[0][8*63 +: 8];
    end
  end

  assign above_samples = {slot[1], slot[0], corner};

  // end-of-CTU line reads
  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_WAIT,
    LINE_READ,
    LINE_DRAIN
  } line_state_t;

  line_state_t line_state;
  logic [4:0]  read_count;
  logic [4:0]  response_count;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      line_state <= LINE_IDLE;
      read_count <= 5'd0;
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
            read_count <= 5'd0;
            response_count <= 5'd0;
          end
        end
        LINE_READ: begin
          if (line_read_ready) begin
            read_count <= read_count + 5'd1;
            if (read_count == 5'd30) begin
              line_state <= LINE_DRAIN;
            end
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

  // right column to the left column registers
  logic left_enable;
  logic left_clock;

  assign left_enable = line_response_valid & (response_count < 5'd16);

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (left_enable),
    .test_enable (scan_en),
    .gated_clk   (left_clock)
  );

  always_ff @(posedge left_clock) begin
    for (int y = 0; y < 16; y++) begin
      if (response_count == 5'(y)) begin
        for (int r = 0; r < 4; r++) begin
          left_samples[8*(4*y + r) +: 8] <= line_response_data[8*(4*r + 3) +: 8];
        end
      end
    end
  end

  // bottom row to the south buffer
  logic         bottom_enable;
  logic         bottom_clock;
  logic [511:0] bottom;
  logic [3:0]   bottom_x;

  assign bottom_enable = line_response_valid & (response_count >= 5'd15);
  assign bottom_x = (response_count == 5'd15) ? 4'd15 : 4'(response_count - 5'd16);

  clock_gate u_bottom_gate (
    .clk         (clk),
    .enable      (bottom_enable),
    .test_enable (scan_en),
    .gated_clk   (bottom_clock)
  );

  always_ff @(posedge bottom_clock) begin
    for (int x = 0; x < 16; x++) begin
      if (bottom_x == 4'(x)) begin
        bottom[32*x +: 32] <= line_response_data[96 +: 32];
      end
    end
  end

  // south output
  logic [3:0] south_count;
  logic       out_load;

  assign south_busy = south_count != 4'd0;
  assign out_load = south_busy & (~above_out_valid | above_out_ready);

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
      above_out_data <= bottom[64 * (3'(4'd8 - south_count)) +: 64];
    end
  end

endmodule
