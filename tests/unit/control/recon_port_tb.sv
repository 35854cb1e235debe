// East port unit bench

module recon_port_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SKID_DEPTH = 9;
  localparam int CREDITS = SKID_DEPTH + 1;
  localparam int PBS = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // PBs sent east, as depth and index
  logic [1:0] pb_depth [PBS] = '{2'd3, 2'd2, 2'd3, 2'd1, 2'd0, 2'd3};
  logic [5:0] pb_index [PBS] = '{6'd5, 6'd3, 6'd6, 6'd2, 6'd1, 6'd7};

  // unit ports
  logic [271:0]      pred_data;
  logic              pred_valid;
  logic              pred_ready;
  logic [1:0]        pred_depth;
  logic [3:0]        pred_x;
  logic [3:0]        pred_y;
  logic              pred_last;
  logic [127:0]      recon_data;
  logic              recon_valid;
  logic              recon_ready;
  logic              lane_tap_valid;
  logic [127:0]      lane_tap_pred;
  logic [143:0]      lane_tap_res;
  logic              final_start_valid;
  logic [1:0]        final_start_depth;
  logic [5:0]        final_start_pb;
  logic              pb_queue_ready;
  logic              pred_credit;
  logic              returns_idle;
  logic              bypass_valid;
  logic [1:0]        bypass_depth;
  logic [3:0]        bypass_x;
  logic [3:0]        bypass_y;
  logic [127:0]      bypass_data;
  logic              expect_valid;
  logic [1:0]        expect_depth;
  logic [3:0]        expect_x;
  logic [3:0]        expect_y;
  logic              recon_done_valid;
  logic [1:0]        recon_done_depth;
  logic [5:0]        recon_done_pb;
  logic [3:0]        recon_ce;
  logic [3:0]        recon_we;
  logic [3:0][7:0]   recon_addr;
  logic [3:0][127:0] recon_wdata;
  logic [3:0][127:0] recon_rdata;
  logic [3:0]        park_pending;

  recon_port #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_port (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .pred_data            (pred_data),
    .pred_valid           (pred_valid),
    .pred_ready           (pred_ready),
    .pred_depth           (pred_depth),
    .pred_x               (pred_x),
    .pred_y               (pred_y),
    .pred_last            (pred_last),
    .recon_data           (recon_data),
    .recon_valid          (recon_valid),
    .recon_ready          (recon_ready),
    .lane_tap_valid       (lane_tap_valid),
    .lane_tap_pred        (lane_tap_pred),
    .lane_tap_res         (lane_tap_res),
    .merge_tap_valid      (1'b0),
    .merge_tap_pred       (128'd0),
    .merge_tap_res        (144'd0),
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
    .recon_read_valid     (1'b0),
    .recon_read_depth     (2'd0),
    .recon_read_addr      (8'd0),
    .recon_read_tag       (8'd0),
    .recon_response_valid (),
    .recon_response_drop  (),
    .recon_response_tag   (),
    .recon_response_data  (),
    .merge_read_valid     (1'b0),
    .merge_read_depth     (2'd0),
    .merge_read_addr      (8'd0),
    .merge_read_prefetch  (1'b0),
    .merge_read_slot      (2'd0),
    .merge_buffer_valid   (1'b0),
    .merge_buffer_slot    (2'd0),
    .merge_word           (),
    .park_valid           (1'b0),
    .park_depth           (2'd0),
    .park_addr            (8'd0),
    .park_data            (128'd0),
    .park_ready           (),
    .park_done            (),
    .park_pending         (park_pending),
    .line_read_valid      (1'b0),
    .line_read_depth      (2'd0),
    .line_read_addr       (8'd0),
    .line_read_ready      (),
    .line_response_valid  (),
    .line_response_column (),
    .line_response_row    (),
    .recon_ce             (recon_ce),
    .recon_we             (recon_we),
    .recon_addr           (recon_addr),
    .recon_wdata          (recon_wdata),
    .recon_rdata          (recon_rdata)
  );

  assign recon_rdata = '0;

  // PB geometry in blocks
  function automatic int span(input logic [1:0] depth);
    span = (depth < 2) ? 8 : ((depth == 2) ? 4 : 2);
  endfunction

  function automatic int column(input logic [1:0] depth, input logic [5:0] pb);
    case (depth)
      2'd0, 2'd1: column = 8 * pb[0];
      2'd2: column = 8 * pb[2] + 4 * pb[0];
      default: column = 8 * pb[4] + 4 * pb[2] + 2 * pb[0];
    endcase
  endfunction

  function automatic int row(input logic [1:0] depth, input logic [5:0] pb);
    case (depth)
      2'd0, 2'd1: row = 8 * pb[1];
      2'd2: row = 8 * pb[3] + 4 * pb[1];
      default: row = 8 * pb[5] + 4 * pb[3] + 2 * pb[1];
    endcase
  endfunction

  int    errors = 0;
  int    words_out = 0;
  int    words_back = 0;
  int    writes = 0;
  int    total_words = 0;
  bit    overflow;
  int    credits = CREDITS;
  int    seed = 1;

  task automatic error(input string message);
    errors++;
    if (errors <= 8) begin
      $display("MISMATCH %s", message);
    end
  endtask

  // tap words, one PB after the other, within the credits
  initial begin
    lane_tap_valid = 1'b0;
    lane_tap_pred = '0;
    lane_tap_res = '0;
    final_start_valid = 1'b0;
    final_start_depth = '0;
    final_start_pb = '0;
    wait (!rst);
    for (int p = 0; p < PBS; p++) begin
      @(negedge clk);
      while (!pb_queue_ready) @(negedge clk);
      final_start_valid = 1'b1;
      final_start_depth = pb_depth[p];
      final_start_pb = pb_index[p];
      @(negedge clk);
      final_start_valid = 1'b0;
      for (int w = 0; w < span(pb_depth[p]) * span(pb_depth[p]); w++) begin
        while (credits == 0 && !overflow) begin
          lane_tap_valid = 1'b0;
          @(negedge clk);
        end
        lane_tap_valid = 1'b1;
        lane_tap_pred = {p[7:0], 8'(w), 112'd0};
        lane_tap_res = {p[7:0], 8'(w), 128'd0};
        credits--;
        @(negedge clk);
      end
      lane_tap_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pred_credit) begin
      credits++;
    end
  end

  // east output: random backpressure, every word checked in order
  int pb_out = 0;
  int word_out = 0;

  always @(negedge clk) begin
    seed = seed * 1103515245 + 12345;
    pred_ready <= overflow ? 1'b0 : seed[20:18] != 3'd0;
  end

  always @(posedge clk) begin
    if (!rst && pred_valid && pred_ready) begin
      int n;
      int x;
      int y;
      n = span(pb_depth[pb_out]);
      x = column(pb_depth[pb_out], pb_index[pb_out]) + word_out % n;
      y = row(pb_depth[pb_out], pb_index[pb_out]) + word_out / n;
      if (pred_depth != pb_depth[pb_out] || pred_x != 4'(x) || pred_y != 4'(y)
          || pred_last != (word_out == n * n - 1) || pred_data[127:112] != {8'(pb_out), 8'(word_out)}) begin
        error($sformatf("east word %0d of PB %0d: depth %0d x %0d y %0d last %b data %h", word_out, pb_out,
                        pred_depth, pred_x, pred_y, pred_last, pred_data[127:112]));
      end
      words_out++;
      word_out++;
      if (word_out == n * n) begin
        word_out = 0;
        pb_out++;
      end
    end
  end

  // partner: return each PB 16 cycles after its last word, in order
  int pb_back = 0;
  int pb_sent_end [PBS];

  always @(posedge clk) begin
    if (!rst && pred_valid && pred_ready && pred_last) begin
      pb_sent_end[pb_out] = $time;
    end
  end

  initial begin
    recon_valid = 1'b0;
    recon_data = '0;
    wait (!rst);
    for (int p = 0; p < PBS; p++) begin
      int n;
      n = span(pb_depth[p]);
      wait (pb_out > p);
      repeat (16) @(negedge clk);
      for (int w = 0; w < n * n; w++) begin
        recon_valid = 1'b1;
        recon_data = {8'(p), 8'(w), 112'd0};
        @(negedge clk);
      end
      recon_valid = 1'b0;
      pb_back++;
    end
  end

  // bypass words carry their block, and each is written into its depth's memory
  int back_pb = 0;
  int back_word = 0;

  always @(posedge clk) begin
    if (!rst && bypass_valid) begin
      int n;
      int x;
      int y;
      n = span(pb_depth[back_pb]);
      x = column(pb_depth[back_pb], pb_index[back_pb]) + back_word % n;
      y = row(pb_depth[back_pb], pb_index[back_pb]) + back_word / n;
      if (bypass_depth != pb_depth[back_pb] || bypass_x != 4'(x) || bypass_y != 4'(y)
          || bypass_data[127:112] != {8'(back_pb), 8'(back_word)}) begin
        error($sformatf("bypass word %0d of PB %0d: depth %0d x %0d y %0d", back_word, back_pb, bypass_depth,
                        bypass_x, bypass_y));
      end
      words_back++;
      back_word++;
      if (back_word == n * n) begin
        back_word = 0;
        back_pb++;
      end
    end
    for (int d = 0; d < 4; d++) begin
      if (!rst && recon_ce[d] && recon_we[d]) begin
        writes++;
      end
    end
  end

  initial begin
    overflow = $test$plusargs("overflow");
    for (int p = 0; p < PBS; p++) begin
      total_words += span(pb_depth[p]) * span(pb_depth[p]);
    end
    repeat (3) @(posedge clk);
    rst = 1'b0;
    $display("recon_port: %0d PBs, %0d words%s", PBS, total_words, overflow ? ", skid overflow planted" : "");
    fork
      wait (pb_back == PBS && words_back == total_words && returns_idle);
      begin
        repeat (5000) @(posedge clk);
        error("time-out");
      end
    join_any
    repeat (4) @(posedge clk);
    if (words_out != total_words || writes != total_words) begin
      error($sformatf("%0d words out, %0d written, %0d expected", words_out, writes, total_words));
    end
    if (errors != 0) begin
      $display("FAIL %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS %0d words east and back", total_words);
    $finish;
  end
endmodule
