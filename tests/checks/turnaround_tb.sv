// Turnaround from a PB's reconstruction to its successor at the lanes

module turnaround_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The top-level testbench runs the case and checks every output
  tempest_rdo_tb bench ();

  localparam int DEPTHS = 4;
  localparam int PBS = 64;

  typedef struct {
    int depth;
    int pb;
    int words;
  } sent_t;

  // Signals at the pins and inside the design
  wire clk = bench.clk;
  wire pred_move = bench.dut.pred_valid & bench.dut.pred_ready;
  wire recon_move = bench.dut.recon_valid & bench.dut.recon_ready;
  wire ctu_start = bench.dut.u_seq.ctu_start;
  wire lane_any = bench.dut.u_seq.lane_any;
  wire [1:0] lane_depth = bench.dut.u_seq.lane_depth;
  wire [5:0] lane_node = bench.dut.u_seq.lane_node;
  wire [2:0] lane_pass = bench.dut.u_seq.lane_pass;
  wire lane_first = bench.dut.u_seq.lane_first;
  wire lane_final = bench.dut.u_seq.lane_final;
  wire [2:0] lane_bx = bench.dut.u_seq.lane_bx;
  wire [2:0] lane_by = bench.dut.u_seq.lane_by;
  wire [3:0] can_candidate = bench.dut.u_seq.can_candidate;
  wire [3:0] can_final_start = bench.dut.u_seq.can_final_start;
  wire [3:0] view_switch = bench.dut.u_seq.view_switch;
  wire [3:0] neighbors_in = bench.dut.u_seq.neighbors_in;
  wire [3:0][5:0] gather_pb = bench.dut.u_seq.gather_pb;
  wire pick_valid = bench.dut.u_seq.pick_valid;
  wire [1:0] pick_depth = bench.dut.u_seq.pick_depth;

  int cycle = 0;
  int ctu = -1;
  int returned [DEPTHS][PBS];
  int entered [DEPTHS][PBS];
  int neighbors [DEPTHS][PBS];
  int ready [DEPTHS][PBS];
  int picked [DEPTHS][PBS];
  int finals_root = 0;
  sent_t sent [$];
  bit in_pb = 1'b0;
  sent_t current;
  int recon_words = 0;

  // PB size in 4x4 blocks; at depth 0 a PB is a 32x32 transform block
  function automatic int span(input int depth);
    return depth == 3 ? 2 : depth == 2 ? 4 : 8;
  endfunction

  // Z-order index of a PB from its block position
  function automatic int z_index(input int depth, input int x, input int y);
    int column = x / span(depth);
    int row = y / span(depth);
    int index = 0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      index |= ((column >> bit_index) & 1) << (2 * bit_index);
      index |= ((row >> bit_index) & 1) << (2 * bit_index + 1);
    end
    return index;
  endfunction

  // Print the CTU's times, one line a PB
  task automatic flush_ctu();
    if (ctu < 0) return;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      for (int pb = 0; pb < PBS; pb++) begin
        if (returned[depth][pb] >= 0 || entered[depth][pb] >= 0) begin
          $display("PB ctu=%0d depth=%0d pb=%0d returned=%0d neighbors=%0d ready=%0d picked=%0d entered=%0d",
                   ctu, depth, pb, returned[depth][pb], neighbors[depth][pb], ready[depth][pb], picked[depth][pb],
                   entered[depth][pb]);
        end
      end
    end
  endtask

  task automatic clear_ctu();
    for (int depth = 0; depth < DEPTHS; depth++) begin
      for (int pb = 0; pb < PBS; pb++) begin
        returned[depth][pb] = -1;
        neighbors[depth][pb] = -1;
        ready[depth][pb] = -1;
        picked[depth][pb] = -1;
        entered[depth][pb] = -1;
      end
    end
    finals_root = 0;
  endtask

  initial clear_ctu();

  always @(posedge clk) begin
    cycle++;

    if (ctu_start) begin
      flush_ctu();
      clear_ctu();
      ctu++;
      $display("turnaround: CTU %0d starts at cycle %0d", ctu, cycle);
    end

    // PBs leave in the order that the partner returns them
    if (pred_move) begin
      if (!in_pb) begin
        current.depth = bench.dut.pred_depth;
        current.pb = z_index(bench.dut.pred_depth, bench.dut.pred_x, bench.dut.pred_y);
        current.words = span(bench.dut.pred_depth) * span(bench.dut.pred_depth);
        in_pb = 1'b1;
      end
      if (bench.dut.pred_last) begin
        sent.push_back(current);
        in_pb = 1'b0;
      end
    end

    // Last reconstructed word of a PB at the east port
    if (recon_move) begin
      if (sent.size() == 0) begin
        $error("turnaround: a reconstructed word with no PB sent, cycle %0d", cycle);
      end else begin
        recon_words++;
        if (recon_words == sent[0].words) begin
          returned[sent[0].depth][sent[0].pb] = cycle;
          void'(sent.pop_front());
          recon_words = 0;
        end
      end
    end

    // First cycle with the PB's neighbours in, first in which the sequencer could issue its first block, and the issue
    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (view_switch[depth] && neighbors_in[depth] && neighbors[depth][gather_pb[depth]] < 0
          && (depth != 0 || bench.dut.u_seq.view_final[0])) begin
        neighbors[depth][gather_pb[depth]] = cycle;
      end
      if (view_switch[depth] && (depth == 0 ? can_final_start[depth] : can_candidate[depth])
          && ready[depth][gather_pb[depth]] < 0) begin
        ready[depth][gather_pb[depth]] = cycle;
      end
      if (pick_valid && pick_depth == depth && view_switch[depth] && (depth != 0 || can_final_start[0])
          && picked[depth][gather_pb[depth]] < 0) begin
        picked[depth][gather_pb[depth]] = cycle;
      end
    end

    // First block at the lane inputs: pass 0 of a node, or the final pass of a transform block
    if (lane_any) begin
      if (lane_depth != 2'd0 && lane_first && !lane_final && lane_pass == 3'd0
          && entered[lane_depth][lane_node] < 0) begin
        entered[lane_depth][lane_node] = cycle;
      end
      if (lane_depth == 2'd0 && lane_final && lane_bx == 3'd0 && lane_by == 3'd0) begin
        if (finals_root < 4) entered[0][finals_root] = cycle;
        finals_root++;
      end
    end
  end

  final begin
    flush_ctu();
    $display("TURNAROUND DONE ctus=%0d cycles=%0d", ctu + 1, cycle);
  end

endmodule
