// Prediction lane testbench

module lane_tb;

  import rdo_pkg::*;

  localparam int DEPTH = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // stimulus and expectations
  logic [2220:0] inputs [DEPTH];
  logic [271:0]  taps [DEPTH];
  logic [24:0]   sats [DEPTH];
  int            input_count;
  int            tap_count;
  int            sat_count;
  string         folder;

  logic          in_valid;
  logic [1:0]    in_depth;
  logic          in_first;
  logic          in_last;
  logic          in_final;
  logic [5:0]    in_mode;
  logic [2:0]    in_log2n;
  logic [2:0]    in_bx;
  logic [2:0]    in_by;
  logic [7:0]    in_dc;
  logic [127:0]  in_orig;
  logic [1031:0] in_line;
  logic [1031:0] in_filt;
  logic          tap_valid;
  logic [127:0]  tap_pred;
  logic [143:0]  tap_res;
  logic          sat_valid;
  logic [1:0]    sat_depth;
  logic [22:0]   sat_value;

  pred_lane dut (.*);

  // cycle counter and expected arrival times
  int cycle = 0;
  int tap_due [$];
  int sat_due [$];
  int taps_seen = 0;
  int sats_seen = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // check the tap and the totals
  always @(posedge clk) begin
    if (!rst && tap_valid) begin
      if (taps_seen >= tap_count) begin
        $display("ERROR cycle %0d: unexpected tap", cycle);
        errors++;
      end else begin
        if (tap_due.size() == 0 || tap_due[0] != cycle) begin
          $display("ERROR cycle %0d: tap %0d at the wrong cycle", cycle, taps_seen);
          errors++;
        end
        if ({tap_pred, tap_res} !== taps[taps_seen]) begin
          $display("ERROR cycle %0d: tap %0d\n  got  %h %h\n  want %h", cycle, taps_seen, tap_pred, tap_res,
                   taps[taps_seen]);
          errors++;
        end
      end
      if (tap_due.size() > 0) void'(tap_due.pop_front());
      taps_seen++;
    end
    if (!rst && sat_valid) begin
      if (sats_seen >= sat_count) begin
        $display("ERROR cycle %0d: unexpected total", cycle);
        errors++;
      end else begin
        if (sat_due.size() == 0 || sat_due[0] != cycle) begin
          $display("ERROR cycle %0d: total %0d at the wrong cycle", cycle, sats_seen);
          errors++;
        end
        if ({sat_depth, sat_value} !== sats[sats_seen]) begin
          $display("ERROR cycle %0d: total %0d got depth %0d value %0d, want depth %0d value %0d", cycle,
                   sats_seen, sat_depth, sat_value, sats[sats_seen][24:23], sats[sats_seen][22:0]);
          errors++;
        end
      end
      if (sat_due.size() > 0) void'(sat_due.pop_front());
      sats_seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=FOLDER");
    if (!$value$plusargs("inputs=%d", input_count)) $fatal(1, "no +inputs=COUNT");
    if (!$value$plusargs("taps=%d", tap_count)) $fatal(1, "no +taps=COUNT");
    if (!$value$plusargs("sats=%d", sat_count)) $fatal(1, "no +sats=COUNT");
    if (input_count > DEPTH || tap_count > DEPTH || sat_count > DEPTH) $fatal(1, "too many vectors");
    $readmemh({folder, "/lane_in.hex"}, inputs, 0, input_count - 1);
    if (tap_count > 0) $readmemh({folder, "/lane_tap.hex"}, taps, 0, tap_count - 1);
    if (sat_count > 0) $readmemh({folder, "/lane_sat.hex"}, sats, 0, sat_count - 1);
    $display("lane: %0d cycles, %0d taps, %0d totals", input_count, tap_count, sat_count);

    {in_valid, in_depth, in_first, in_last, in_final, in_mode, in_log2n, in_bx, in_by, in_dc, in_orig, in_line,
     in_filt} = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // drive one block a cycle
    for (int k = 0; k < input_count; k++) begin
      @(negedge clk);
      {in_valid, in_depth, in_first, in_last, in_final, in_mode, in_log2n, in_bx, in_by, in_dc, in_orig, in_line,
       in_filt} = inputs[k];
      if (in_valid && in_final) tap_due.push_back(cycle + TAP_LATENCY);
      if (in_valid && !in_final && in_last) sat_due.push_back(cycle + SATD_LATENCY);
      if (k % 5000 == 4999) $display("  %0d cycles driven, %0d errors", k + 1, errors);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (SATD_LATENCY + 4) @(negedge clk);

    if (taps_seen != tap_count) begin
      $display("ERROR: %0d taps seen, %0d expected", taps_seen, tap_count);
      errors++;
    end
    if (sats_seen != sat_count) begin
      $display("ERROR: %0d totals seen, %0d expected", sats_seen, sat_count);
      errors++;
    end
    if (errors != 0) $fatal(1, "lane: FAIL, %0d errors", errors);
    $display("lane: PASS, %0d taps and %0d totals matched", taps_seen, sats_seen);
    $finish;
  end

endmodule
