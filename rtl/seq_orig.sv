// Original sample ping-pong

module seq_orig (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] orig_data,
  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [7:0]   orig_ctu_x,
  input  logic [7:0]   orig_ctu_y,
  input  logic [5:0]   orig_qp,

  output logic         search_full,
  output logic [7:0]   search_ctu_x,
  output logic [7:0]   search_ctu_y,
  output logic [5:0]   search_qp,
  input  logic         search_release,

  input  logic         lane_read_valid,
  input  logic [7:0]   lane_read_addr,
  input  logic         neighbor_read_valid,
  input  logic [7:0]   neighbor_read_addr,
  input  logic [7:0]   neighbor_read_tag,
  output logic [127:0] captured,
  output logic         neighbor_response_valid,
  output logic [7:0]   neighbor_response_tag,

  output logic         orig0_ce,
  output logic         orig0_we,
  output logic [7:0]   orig0_addr,
  output logic [127:0] orig0_wdata,
  input  logic [127:0] orig0_rdata,
  output logic         orig1_ce,
  output logic         orig1_we,
  output logic [7:0]   orig1_addr,
  output logic [127:0] orig1_wdata,
  input  logic [127:0] orig1_rdata
);

  // west input register
  logic         taken;
  logic         write_valid;
  logic         write_half;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         load_half;
  logic [7:0]   load_count;
  logic [1:0]   full;
  logic [1:0]   full_next;
  logic         search_half;
  logic [1:0][7:0] half_ctu_x;
  logic [1:0][7:0] half_ctu_y;
  logic [1:0][5:0] half_qp;

  assign taken = orig_valid & orig_ready;

  // capture the pins every cycle, so that valid only steers a few registers
  logic [7:0] side_ctu_x;
  logic [7:0] side_ctu_y;
  logic [5:0] side_qp;

  always_ff @(posedge clk) begin
    write_data <= orig_data;
    side_ctu_x <= orig_ctu_x;
    side_ctu_y <= orig_ctu_y;
    side_qp <= orig_qp;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      write_half <= load_half;
      write_addr <= load_count;
    end
  end

  // the sideband comes with the first word of a CTU
  always_ff @(posedge clk) begin
    if (write_valid && write_addr == 8'd0) begin
      half_ctu_x[write_half] <= side_ctu_x;
      half_ctu_y[write_half] <= side_ctu_y;
      half_qp[write_half] <= side_qp;
    end
  end

  // fill one half, then the other once it is free
  logic [1:0] full_kept;

  always_comb begin
    full_kept = full;
    if (search_release) begin
      full_kept[search_half] = 1'b0;
    end
  end

  always_comb begin
    full_next = full;
    if (taken && load_count == 8'd255) begin
      full_next[load_half] = 1'b1;
    end
    if (search_release) begin
      full_next[search_half] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      load_half <= 1'b0;
      load_count <= 8'd0;
      full <= 2'd0;
      search_half <= 1'b0;
      orig_ready <= 1'b1;
    end else begin
      write_valid <= taken;
      full <= full_next;
      if (taken) begin
        load_count <= load_count + 8'd1;
        if (load_count == 8'd255) begin
          load_half <= ~load_half;
        end
      end
      if (search_release) begin
        search_half <= ~search_half;
      end
      orig_ready <= (taken && load_count == 8'd255) ? ~full_kept[~load_half] : ~full_kept[load_half];
    end
  end

  assign search_full = full[search_half];
  assign search_ctu_x = half_ctu_x[search_half];
  assign search_ctu_y = half_ctu_y[search_half];
  assign search_qp = half_qp[search_half];

  // memory ports: loading half written, searched half read
  logic       read_valid;
  logic [7:0] read_addr;

  assign read_valid = lane_read_valid | neighbor_read_valid;
  assign read_addr = neighbor_read_valid ? neighbor_read_addr : lane_read_addr;

  always_comb begin
    orig0_we = write_valid & ~write_half;
    orig1_we = write_valid & write_half;
    orig0_ce = orig0_we | (read_valid & ~search_half);
    orig1_ce = orig1_we | (read_valid & search_half);
    orig0_addr = orig0_we ? write_addr : read_addr;
    orig1_addr = orig1_we ? write_addr : read_addr;
    orig0_wdata = write_data;
    orig1_wdata = write_data;
  end

  // capture beside the memories
  logic       pending_read;
  logic       pending_half;
  logic       pending_neighbor;
  logic [7:0] pending_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_read <= 1'b0;
      pending_neighbor <= 1'b0;
      neighbor_response_valid <= 1'b0;
    end else begin
      pending_read <= read_valid;
      pending_neighbor <= neighbor_read_valid;
      neighbor_response_valid <= pending_neighbor;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      pending_half <= search_half;
      pending_tag <= neighbor_read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_read) begin
      captured <= pending_half ? orig1_rdata : orig0_rdata;
      neighbor_response_tag <= pending_tag;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(lane_read_valid && neighbor_read_valid))
    else $error("seq_orig: lane and neighbor reads in one cycle");

  assert property (@(posedge clk) disable iff (rst)
    !(write_valid && read_valid && write_half == search_half))
    else $error("seq_orig: read and write of one original memory in a cycle");

endmodule
