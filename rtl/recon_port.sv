// East port: prediction out, reconstruction in

module recon_port
  import rdo_pkg::*;
#(
  parameter int SKID_DEPTH = TAP_LATENCY + 4,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  output logic [271:0]      pred_data,
  output logic              pred_valid,
  input  logic              pred_ready,
  output logic [1:0]        pred_depth,
  output logic [3:0]        pred_x,
  output logic [3:0]        pred_y,
  output logic              pred_last,
  input  logic [127:0]      recon_data,
  input  logic              recon_valid,
  output logic              recon_ready,

  input  logic              lane_tap_valid,
  input  logic [127:0]      lane_tap_pred,
  input  logic [143:0]      lane_tap_res,
  input  logic              merge_tap_valid,
  input  logic [127:0]      merge_tap_pred,
  input  logic [143:0]      merge_tap_res,

  input  logic              final_start_valid,
  input  logic [1:0]        final_start_depth,
  input  logic [5:0]        final_start_pb,
  output logic              pb_queue_ready,
  output logic              pred_credit,
  output logic              returns_idle,

  output logic              bypass_valid,
  output logic [1:0]        bypass_depth,
  output logic [3:0]        bypass_x,
  output logic [3:0]        bypass_y,
  output logic [127:0]      bypass_data,
  output logic              expect_valid,
  output logic [1:0]        expect_depth,
  output logic [3:0]        expect_x,
  output logic [3:0]        expect_y,
  output logic              recon_done_valid,
  output logic [1:0]        recon_done_depth,
  output logic [5:0]        recon_done_pb,

  input  logic              recon_read_valid,
  input  logic [1:0]        recon_read_depth,
  input  logic [7:0]        recon_read_addr,
  input  logic [7:0]        recon_read_tag,
  output logic              recon_response_valid,
  output logic              recon_response_drop,
  output logic [7:0]        recon_response_tag,
  output logic [127:0]      recon_response_data,

  input  logic              merge_read_valid,
  input  logic [1:0]        merge_read_depth,
  input  logic [7:0]        merge_read_addr,
  input  logic              merge_read_prefetch,
  input  logic [1:0]        merge_read_slot,
  input  logic              merge_buffer_valid,
  input  logic [1:0]        merge_buffer_slot,
  output logic [127:0]      merge_word,

  input  logic              park_valid,
  input  logic [1:0]        park_depth,
  input  logic [7:0]        park_addr,
  input  logic [127:0]      park_data,
  output logic              park_ready,
  output logic              park_done,
  output logic [3:0]        park_pending,

  input  logic              line_read_valid,
  input  logic [1:0]        line_read_depth,
  input  logic [7:0]        line_read_addr,
  output logic              line_read_ready,
  output logic              line_response_valid,
  output logic [31:0]       line_response_column,
  output logic [31:0]       line_response_row,

  output logic [3:0]        recon_ce,
  output logic [3:0]        recon_we,
  output logic [3:0][7:0]   recon_addr,
  output logic [3:0][127:0] recon_wdata,
  input  logic [3:0][127:0] recon_rdata
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  // PB origin and size in blocks. An origin is a multiple of the size, so a block
  // position inside the PB is ORed onto it.
  function automatic logic [3:0] pb_column(input logic [1:0] depth, input logic [5:0] pb);
    case (depth)
      2'd0, 2'd1: pb_column = {pb[0], 3'd0};
      2'd2: pb_column = {pb[2], pb[0], 2'd0};
      default: pb_column = {pb[4], pb[2], pb[0], 1'b0};
    endcase
  endfunction

  function automatic logic [3:0] pb_row(input logic [1:0] depth, input logic [5:0] pb);
    case (depth)
      2'd0, 2'd1: pb_row = {pb[1], 3'd0};
      2'd2: pb_row = {pb[3], pb[1], 2'd0};
      default: pb_row = {pb[5], pb[3], pb[1], 1'b0};
    endcase
  endfunction

  function automatic logic [3:0] pb_span(input logic [1:0] depth);
    case (depth)
      2'd0, 2'd1: pb_span = 4'd8;
      2'd2: pb_span = 4'd4;
      default: pb_span = 4'd2;
    endcase
  endfunction

  // queue of PBs sent east and not yet returned
  logic [QUEUE_DEPTH-1:0][1:0] queue_depth;
  logic [QUEUE_DEPTH-1:0][5:0] queue_pb;
  logic [QUEUE_BITS-1:0]       push_pointer;
  logic [QUEUE_BITS-1:0]       send_pointer;
  logic [QUEUE_BITS-1:0]       return_pointer;
  logic [QUEUE_BITS:0]         queue_count;
  logic                        return_end;

  always_ff @(posedge clk) begin
    if (final_start_valid) begin
      queue_depth[push_pointer] <= final_start_depth;
      queue_pb[push_pointer] <= final_start_pb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (final_start_valid) begin
        push_pointer <= push_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(final_start_valid) - (QUEUE_BITS + 1)'(return_end);
    end
  end

  assign pb_queue_ready = queue_count < (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign returns_idle = queue_count == '0;

  // tap word of this cycle
  logic         tap_valid;
  logic [271:0] tap_word;

  assign tap_valid = lane_tap_valid | merge_tap_valid;
  assign tap_word = merge_tap_valid ? {merge_tap_res, merge_tap_pred} : {lane_tap_res, lane_tap_pred};

  // Every tap word is written into the entry at the tail, and the tail moves on only
  // when the word could not go straight to the output register. The entry gates then
  // do not wait for pred_ready, which arrives late from the pin.
  logic [SKID_DEPTH-1:0]         skid_tail;
  logic [SKID_DEPTH-1:0]         skid_head;
  logic [SKID_BITS-1:0]          skid_count;
  logic                          skid_empty;
  logic [SKID_DEPTH-1:0][271:0]  skid;
  logic [271:0]                  skid_word;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic         entry_clock;
    logic [271:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tap_valid & skid_tail[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= tap_word;
    end

    assign skid[e] = entry;
  end

  always_comb begin
    skid_word = '0;
    for (int e = 0; e < SKID_DEPTH; e++) begin
      skid_word = skid_word | (skid[e] & {272{skid_head[e]}});
    end
  end

  // output register handshake
  logic out_free;
  logic out_load;
  logic skid_push;
  logic skid_pop;

  assign skid_empty = skid_count == '0;
  assign out_free = ~pred_valid | pred_ready;
  assign out_load = out_free & (tap_valid | ~skid_empty);
  assign skid_pop = out_free & ~skid_empty;
  assign skid_push = tap_valid & ~(out_free & skid_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_head <= SKID_DEPTH'(1);
      skid_tail <= SKID_DEPTH'(1);
    end else begin
      skid_count <= skid_count + SKID_BITS'(skid_push) - SKID_BITS'(skid_pop);
      if (skid_push) begin
        skid_tail <= {skid_tail[SKID_DEPTH-2:0], skid_tail[SKID_DEPTH-1]};
      end
      if (skid_pop) begin
        skid_head <= {skid_head[SKID_DEPTH-2:0], skid_head[SKID_DEPTH-1]};
      end
    end
  end

  // block position of the next word out, counted as words leave for the output register
  logic [1:0] send_depth;
  logic [5:0] send_pb;
  logic [3:0] send_bx;
  logic [3:0] send_by;
  logic [3:0] send_span;
  logic       send_last;

  assign send_depth = queue_depth[send_pointer];
  assign send_pb = queue_pb[send_pointer];
  assign send_span = pb_span(send_depth);
  assign send_last = (send_bx == send_span - 4'd1) & (send_by == send_span - 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_pointer <= '0;
      send_bx <= 4'd0;
      send_by <= 4'd0;
    end else if (out_load) begin
      if (send_bx == send_span - 4'd1) begin
        send_bx <= 4'd0;
        if (send_last) begin
          send_by <= 4'd0;
          send_pointer <= send_pointer + 1'b1;
        end else begin
          send_by <= send_by + 4'd1;
        end
      end else begin
        send_bx <= send_bx + 4'd1;
      end
    end
  end

  // east output register, loaded through one gate so that pred_ready drives a single enable
  logic out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
      pred_credit <= 1'b0;
    end else begin
      pred_credit <= pred_valid & pred_ready;
      pred_valid <= out_load | (pred_valid & ~pred_ready);
    end
  end

  always_ff @(posedge out_clock) begin
    pred_data <= skid_empty ? tap_word : skid_word;
    pred_depth <= send_depth;
    pred_x <= pb_column(send_depth, send_pb) | send_bx;
    pred_y <= pb_row(send_depth, send_pb) | send_by;
    pred_last <= send_last;
  end

  // reconstruction port register
  logic       recon_taken;
  logic [1:0] return_depth;
  logic [3:0] return_bx;
  logic [3:0] return_by;
  logic [3:0] return_span;
  logic       return_last;
  logic [5:0] return_pb;
  logic       bypass_last;
  logic [5:0] bypass_pb;

  assign recon_taken = recon_valid & recon_ready;
  assign return_depth = queue_depth[return_pointer];
  assign return_pb = queue_pb[return_pointer];
  assign return_span = pb_span(return_depth);
  assign return_last = (return_bx == return_span - 4'd1) & (return_by == return_span - 4'd1);
  assign return_end = recon_taken & return_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_ready <= 1'b1;
      return_pointer <= '0;
      return_bx <= 4'd0;
      return_by <= 4'd0;
      bypass_valid <= 1'b0;
    end else begin
      recon_ready <= 1'b1;
      bypass_valid <= recon_taken;
      if (recon_taken) begin
        if (return_bx == return_span - 4'd1) begin
          return_bx <= 4'd0;
          if (return_last) begin
            return_by <= 4'd0;
            return_pointer <= return_pointer + 1'b1;
          end else begin
            return_by <= return_by + 4'd1;
          end
        end else begin
          return_bx <= return_bx + 4'd1;
        end
      end
    end
  end

  // the data registers load every cycle, so that valid steers only the tags
  always_ff @(posedge clk) begin
    bypass_data <= recon_data;
  end

  always_ff @(posedge clk) begin
    if (recon_taken) begin
      bypass_depth <= return_depth;
      bypass_x <= pb_column(return_depth, return_pb) | return_bx;
      bypass_y <= pb_row(return_depth, return_pb) | return_by;
      bypass_last <= return_last;
      bypass_pb <= return_pb;
    end
  end

  // Block of the next word to come back, registered. Both outcomes of this cycle's
  // handshake are worked out ahead, and recon_valid only picks one.
  logic [QUEUE_BITS-1:0] held_pointer;
  logic [QUEUE_BITS-1:0] moved_pointer;
  logic [3:0]            moved_bx;
  logic [3:0]            moved_by;
  logic [1:0]            held_depth;
  logic [5:0]            held_pb;
  logic [1:0]            moved_depth;
  logic [5:0]            moved_pb;
  logic                  held_valid;
  logic                  moved_valid;

  assign held_pointer = return_pointer;
  assign moved_pointer = return_last ? return_pointer + 1'b1 : return_pointer;
  assign moved_bx = (return_bx == return_span - 4'd1) ? 4'd0 : return_bx + 4'd1;
  assign moved_by = (return_bx != return_span - 4'd1) ? return_by : (return_last ? 4'd0 : return_by + 4'd1);

  // a PB pushed this cycle may be the one that comes back next
  always_comb begin
    held_depth = queue_depth[held_pointer];
    held_pb = queue_pb[held_pointer];
    moved_depth = queue_depth[moved_pointer];
    moved_pb = queue_pb[moved_pointer];
    if (final_start_valid && push_pointer == held_pointer) begin
      held_depth = final_start_depth;
      held_pb = final_start_pb;
    end
    if (final_start_valid && push_pointer == moved_pointer) begin
      moved_depth = final_start_depth;
      moved_pb = final_start_pb;
    end
  end

  assign held_valid = (queue_count != '0) | final_start_valid;
  assign moved_valid = (queue_count != (QUEUE_BITS + 1)'(1)) | ~return_last | final_start_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_valid <= 1'b0;
    end else begin
      expect_valid <= recon_taken ? moved_valid : held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (recon_taken) begin
      expect_depth <= moved_depth;
      expect_x <= pb_column(moved_depth, moved_pb) | moved_bx;
      expect_y <= pb_row(moved_depth, moved_pb) | moved_by;
    end else begin
      expect_depth <= held_depth;
      expect_x <= pb_column(held_depth, held_pb) | return_bx;
      expect_y <= pb_row(held_depth, held_pb) | return_by;
    end
  end

  // write stage
  logic         write_valid;
  logic [1:0]   write_depth;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      recon_done_valid <= 1'b0;
    end else begin
      write_valid <= bypass_valid;
      recon_done_valid <= bypass_valid & bypass_last;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= bypass_data;
  end

  always_ff @(posedge clk) begin
    if (bypass_valid) begin
      write_depth <= bypass_depth;
      write_addr <= {bypass_y, bypass_x};
      recon_done_depth <= bypass_depth;
      recon_done_pb <= bypass_pb;
    end
  end

  // neighbor read stage, dropped when the write takes the memory
  logic       read_valid;
  logic       read_drop;
  logic [1:0] read_depth;
  logic [7:0] read_addr;
  logic [7:0] read_tag;
  logic       read_conflict;

  assign read_conflict = bypass_valid & (bypass_depth == recon_read_depth);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_drop <= 1'b0;
    end else begin
      read_valid <= recon_read_valid & ~read_conflict;
      read_drop <= recon_read_valid & read_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (recon_read_valid) begin
      read_depth <= recon_read_depth;
      read_addr <= recon_read_addr;
      read_tag <= recon_read_tag;
    end
  end

  // merge parking buffer
  logic [1:0][137:0] park_buffer;
  logic [1:0]        park_count;
  logic              park_head;
  logic              park_tail;
  logic              park_taken;
  logic              park_fire;
  logic [1:0]        park_count_next;
  logic [1:0]        park_head_depth;

  assign park_taken = park_valid & park_ready;
  assign park_head_depth = park_buffer[park_head][137:136];
  assign park_count_next = park_count + (park_taken ? 2'd1 : 2'd0) - (park_fire ? 2'd1 : 2'd0);

  for (genvar e = 0; e < 2; e++) begin : g_park
    logic         entry_clock;
    logic [137:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (park_taken & (park_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {park_depth, park_addr, park_data};
    end

    assign park_buffer[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_count <= 2'd0;
      park_head <= 1'b0;
      park_tail <= 1'b0;
      park_ready <= 1'b0;
      park_done <= 1'b0;
    end else begin
      park_count <= park_count_next;
      park_ready <= park_count_next < 2'd2;
      park_done <= park_fire;
      if (park_taken) begin
        park_tail <= ~park_tail;
      end
      if (park_fire) begin
        park_head <= ~park_head;
      end
    end
  end

  // line read stage
  logic       line_valid;
  logic [1:0] line_depth;
  logic [7:0] line_addr;
  logic       line_fire;

  assign line_read_ready = ~line_valid | line_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (line_read_valid & line_read_ready) begin
      line_valid <= 1'b1;
    end else if (line_fire) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_read_valid & line_read_ready) begin
      line_depth <= line_read_depth;
      line_addr <= line_read_addr;
    end
  end

  // Line buffer of depth 0's right column and bottom row, taken from the writes of
  // the returned words. The next CTU's merge words may be parked in u_recon0 before
  // the lines are read, so depth-0 line reads come from here and never from memory.
  logic [15:0][31:0] edge_column;
  logic [15:0][31:0] edge_row;
  logic              edge_enable;
  logic              edge_clock;

  assign edge_enable = write_valid & (write_depth == 2'd0) & ((write_addr[3:0] == 4'd15) | (write_addr[7:4] == 4'd15));

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_enable),
    .test_enable (scan_en),
    .gated_clk   (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    if (write_addr[3:0] == 4'd15) begin
      edge_column[write_addr[7:4]] <= {write_data[127:120], write_data[95:88], write_data[63:56], write_data[31:24]};
    end
    if (write_addr[7:4] == 4'd15) begin
      edge_row[write_addr[3:0]] <= write_data[127:96];
    end
  end

  // the buffer's part of the word that a depth-0 line read would have read
  logic [127:0] edge_word;
  logic [31:0]  edge_right;

  assign edge_right = (line_addr[3:0] == 4'd15) ? edge_column[line_addr[7:4]] : 32'd0;

  always_comb begin
    edge_word = '0;
    edge_word[31:24] = edge_right[7:0];
    edge_word[63:56] = edge_right[15:8];
    edge_word[95:88] = edge_right[23:16];
    edge_word[127:120] = edge_right[31:24];
    if (line_addr[7:4] == 4'd15) begin
      edge_word[127:96] = edge_row[line_addr[3:0]];
    end
  end

  // memory ports in priority order
  logic [3:0] write_hit;
  logic [3:0] read_hit;
  logic [3:0] merge_hit;
  logic [3:0] park_hit;
  logic [3:0] line_hit;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      write_hit[d] = write_valid & (write_depth == 2'(d));
      read_hit[d] = read_valid & (read_depth == 2'(d));
      merge_hit[d] = merge_read_valid & (merge_read_depth == 2'(d));
      line_hit[d] = line_valid & (line_depth == 2'(d))
                    & ((d == 0) | (~write_hit[d] & ~read_hit[d] & ~merge_hit[d]));
      park_hit[d] = (park_count != 2'd0) & (park_head_depth == 2'(d))
                    & ~write_hit[d] & ~read_hit[d] & ~merge_hit[d] & ~(line_hit[d] & (d != 0));
      recon_ce[d] = write_hit[d] | read_hit[d] | merge_hit[d] | park_hit[d] | (line_hit[d] & (d != 0));
      recon_we[d] = write_hit[d] | park_hit[d];
      if (write_hit[d]) begin
        recon_addr[d] = write_addr;
        recon_wdata[d] = write_data;
      end else if (read_hit[d]) begin
        recon_addr[d] = read_addr;
        recon_wdata[d] = write_data;
      end else if (merge_hit[d]) begin
        recon_addr[d] = merge_read_addr;
        recon_wdata[d] = write_data;
      end else if (park_hit[d]) begin
        recon_addr[d] = park_buffer[park_head][135:128];
        recon_wdata[d] = park_buffer[park_head][127:0];
      end else begin
        recon_addr[d] = line_addr;
        recon_wdata[d] = write_data;
      end
    end
  end

  assign park_fire = |park_hit;

  // merge reads give way to parking, so the merge stream runs at full rate
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      park_pending[d] = (park_count != 2'd0) & (park_head_depth == 2'(d));
    end
  end
  assign line_fire = |line_hit;

  // track the owner of each read
  logic [3:0] pending_read;
  logic [3:0] pending_merge;
  logic [3:0] pending_line;
  logic       pending_drop;
  logic [7:0] pending_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_read <= 4'd0;
      pending_merge <= 4'd0;
      pending_line <= 4'd0;
      pending_drop <= 1'b0;
    end else begin
      pending_read <= read_hit;
      pending_merge <= merge_hit;
      pending_line <= line_hit;
      pending_drop <= read_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid | read_drop) begin
      pending_tag <= read_tag;
    end
  end

  // capture read data beside each memory
  logic [3:0]        captured_read;
  logic [3:0]        captured_merge;
  logic [3:0]        captured_line;
  logic              captured_drop;
  logic [7:0]        captured_tag;
  logic [3:0][127:0] captured;
  logic [127:0]      merge_select;
  logic [127:0]      line_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_read <= 4'd0;
      captured_merge <= 4'd0;
      captured_line <= 4'd0;
      captured_drop <= 1'b0;
    end else begin
      captured_read <= pending_read;
      captured_merge <= pending_merge;
      captured_line <= pending_line;
      captured_drop <= pending_drop;
    end
  end

  always_ff @(posedge clk) begin
    if ((|pending_read) | pending_drop) begin
      captured_tag <= pending_tag;
    end
  end

  // read data is taken every cycle, and a reader looks only in the cycle after its read
  always_ff @(posedge clk) begin
    captured <= recon_rdata;
  end

  // the line buffer's word follows the same two stages as a memory read
  logic [127:0] edge_pending;
  logic [127:0] edge_captured;

  always_ff @(posedge clk) begin
    edge_pending <= edge_word;
    edge_captured <= edge_pending;
  end

  // route captured words to their readers
  always_comb begin
    recon_response_data = captured[0];
    merge_select = captured[0];
    line_select = edge_captured;
    for (int d = 1; d < 4; d++) begin
      if (captured_read[d]) begin
        recon_response_data = captured[d];
      end
      if (captured_merge[d]) begin
        merge_select = captured[d];
      end
      if (captured_line[d]) begin
        line_select = captured[d];
      end
    end
  end

  assign recon_response_valid = |captured_read;
  assign recon_response_drop = captured_drop;
  assign recon_response_tag = captured_tag;

  // merge words of the next depth-3 PB, read ahead
  logic [3:0][127:0] merge_buffer;
  logic [2:0]        prefetch_pipe;
  logic [2:0][1:0]   prefetch_slot;
  logic [1:0]        buffer_pipe;
  logic [1:0][1:0]   buffer_slot;
  logic              buffer_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_pipe <= 3'd0;
      buffer_pipe <= 2'd0;
    end else begin
      prefetch_pipe <= {prefetch_pipe[1:0], merge_read_valid & merge_read_prefetch};
      buffer_pipe <= {buffer_pipe[0], merge_buffer_valid};
    end
  end

  always_ff @(posedge clk) begin
    prefetch_slot <= {prefetch_slot[1:0], merge_read_slot};
    buffer_slot <= {buffer_slot[0], merge_buffer_slot};
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (prefetch_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    merge_buffer[prefetch_slot[1]] <= merge_select;
  end

  always_ff @(posedge clk) begin
    merge_word <= buffer_pipe[1] ? merge_buffer[buffer_slot[1]] : merge_select;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_response_valid <= 1'b0;
    end else begin
      line_response_valid <= |captured_line;
    end
  end

  // the line exchange keeps only column 3 and row 3 of each word
  logic [55:0] line_edges;

  always_ff @(posedge clk) begin
    line_edges <= {line_select[127:96], line_select[8*11 +: 8], line_select[8*7 +: 8], line_select[8*3 +: 8]};
  end

  assign line_response_row = line_edges[55:24];
  assign line_response_column = {line_edges[55:48], line_edges[23:0]};

  // one owner a memory port a cycle
  for (genvar d = 0; d < 4; d++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      !((write_hit[d] & read_hit[d]) | (write_hit[d] & merge_hit[d]) | (read_hit[d] & merge_hit[d])))
      else $error("recon_port: memory %0d has two owners in one cycle", d);
  end

  assert property (@(posedge clk) disable iff (rst)
    !(skid_push && !skid_pop && skid_count == SKID_BITS'(SKID_DEPTH)))
    else $error("recon_port: skid buffer overflow");

  assert property (@(posedge clk) disable iff (rst)
    !(final_start_valid && queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH)))
    else $error("recon_port: PB queue overflow");

endmodule
