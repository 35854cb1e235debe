// Sequencer trace for the workload run

module sequencer_trace;

  int    trace;
  string path;

  // open the file named by +trace= and write the column names
  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      trace = $fopen(path, "w");
      $fdisplay(trace, "cycle ctu_state ctu_start pick_valid pick_depth pick_final pick_final_start state view_switch view_final neighbors_in memory_ok orig_ok merge_parked park_waiting orig_want orig_free leaf_due leaf_root final_active credit_ok pb_queue_ready decided decided_seen records_done merge_arm");
    end
  end

  // one line a cycle out of reset, with the values before the edge
  always @(posedge tempest_rdo_tb.clk) begin
    if (trace != 0 && tempest_rdo_tb.rst_n === 1'b1) begin
      $fdisplay(trace, "%0d %0d %b %b %0d %b %b %0d%0d%0d%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
        tempest_rdo_tb.cycle,
        tempest_rdo_tb.dut.u_seq.ctu_state,
        tempest_rdo_tb.dut.u_seq.ctu_start,
        tempest_rdo_tb.dut.u_seq.pick_valid,
        tempest_rdo_tb.dut.u_seq.pick_depth,
        tempest_rdo_tb.dut.u_seq.pick_final,
        tempest_rdo_tb.dut.u_seq.pick_final_start,
        tempest_rdo_tb.dut.u_seq.state[3],
        tempest_rdo_tb.dut.u_seq.state[2],
        tempest_rdo_tb.dut.u_seq.state[1],
        tempest_rdo_tb.dut.u_seq.state[0],
        tempest_rdo_tb.dut.u_seq.view_switch,
        tempest_rdo_tb.dut.u_seq.view_final,
        tempest_rdo_tb.dut.u_seq.neighbors_in,
        tempest_rdo_tb.dut.u_seq.memory_ok,
        tempest_rdo_tb.dut.u_seq.orig_ok,
        tempest_rdo_tb.dut.u_seq.merge_parked,
        tempest_rdo_tb.dut.u_seq.park_waiting,
        tempest_rdo_tb.dut.u_seq.orig_want,
        tempest_rdo_tb.dut.u_seq.orig_free,
        tempest_rdo_tb.dut.u_seq.leaf_due,
        tempest_rdo_tb.dut.u_seq.leaf_root,
        tempest_rdo_tb.dut.u_seq.final_active,
        tempest_rdo_tb.dut.u_seq.credit_ok,
        tempest_rdo_tb.dut.u_seq.pb_queue_ready,
        tempest_rdo_tb.dut.u_seq.ctu_decided,
        tempest_rdo_tb.dut.u_seq.decided_seen,
        tempest_rdo_tb.dut.u_seq.records_done,
        tempest_rdo_tb.dut.u_seq.merge_arm);
    end
  end

endmodule

bind tempest_rdo_tb sequencer_trace u_sequencer_trace ();
