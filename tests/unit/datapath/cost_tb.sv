// Cost and decision testbench

module cost_tb;

  import rdo_pkg::*;

  localparam int DEPTH = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // stimulus and expectations
  logic [333:0] inputs [DEPTH];
  logic [17:0]  events [4096];
  logic [127:0] decisions [256];
  logic [63:0]  records [8192];
  int           input_count;
  int           event_count;
  int           decided_count;
  int           record_count;
  string        folder;

  logic                ctu_end;
  logic                ctu_start;
  logic [7:0]          ctu_x;
  logic [7:0]          ctu_y;
  logic [15:0]         cfg_lambda;
  logic [3:0]          cfg_num_modes;
  logic [47:0]         cfg_modes;
  logic [79:0]         cfg_rates;
  logic [9:0]          cfg_merge_rate;
  logic [9:0]          cfg_split_rate;
  logic [15:0]         cfg_skip_scale;
  logic                cfg_early_skip;
  logic                pass_valid;
  logic [1:0]          pass_depth;
  logic [5:0]          pass_node;
  logic [2:0]          pass_num;
  logic                pass_final;
  logic [2:0]          pass_merge_index;
  logic [LANES*23-1:0] lane_satd;
  logic [22:0]         merge_satd;
  logic                skip_valid;
  logic [1:0]          skip_depth;
  logic [5:0]          skip_node;
  logic                skip;
  logic                leaf_valid;
  logic [1:0]          leaf_depth;
  logic [5:0]          leaf_node;
  logic                leaf_merge;
  logic [5:0]          leaf_mode;
  logic                ctu_decided;
  logic [127:0]        decided_depth;
  logic                records_done;
  logic                node_ce;
  logic                node_we;
  logic [6:0]          node_addr;
  logic [63:0]         node_wdata;
  logic [63:0]         node_rdata;
  logic [63:0]         dec_data;
  logic                dec_valid;
  logic                dec_ready;
  logic [2:0]          ctu_width = 3'd7;
  logic [2:0]          ctu_height = 3'd7;

  cost_decide dut (.*);

  // node memory, read data valid in the cycle after the read
  logic [63:0] memory [128];

  always @(posedge clk) begin
    if (node_ce && node_we) memory[node_addr] <= node_wdata;
    if (node_ce && !node_we) node_rdata <= memory[node_addr];
  end

  // entropy coder that stalls now and then
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // +stall=N holds dec_ready low for N cycles after each decision
  int stall_cycles = 0;
  int stall_left = 0;

  always @(posedge clk) begin
    if (ctu_decided) stall_left <= stall_cycles;
    else if (stall_left > 0) stall_left <= stall_left - 1;
  end

  assign dec_ready = lfsr[1:0] != 2'b00 && stall_left == 0;

  int cycle = 0;
  int errors = 0;
  int skip_due [$];
  int leaf_due [$];
  int skip_index [$];
  int leaf_index [$];
  int decided_seen = 0;
  int records_seen = 0;
  int done_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // check skips and leaf winners at their latency
  always @(posedge clk) begin
    if (!rst && skip_valid) begin
      if (skip_due.size() == 0 || skip_due[0] != cycle) begin
        $display("ERROR cycle %0d: unexpected skip_valid", cycle);
        errors++;
      end else begin
        logic [17:0] want;
        want = events[skip_index[0]];
        if ({skip, skip_depth, skip_node} !== {want[16], want[7:6], want[5:0]}) begin
          $display("ERROR cycle %0d: skip of depth %0d node %0d is %0d, want %0d", cycle, skip_depth, skip_node,
                   skip, want[16]);
          errors++;
        end
      end
      if (skip_due.size() > 0) begin
        void'(skip_due.pop_front());
        void'(skip_index.pop_front());
      end
    end
    if (!rst && leaf_valid) begin
      if (leaf_due.size() == 0 || leaf_due[0] != cycle) begin
        $display("ERROR cycle %0d: unexpected leaf_valid", cycle);
        errors++;
      end else begin
        logic [17:0] want;
        want = events[leaf_index[0]];
        if ({leaf_merge, leaf_mode, leaf_depth, leaf_node} !== want[14:0]) begin
          $display("ERROR cycle %0d: leaf of depth %0d node %0d is merge %0d mode %0d, want merge %0d mode %0d",
                   cycle, leaf_depth, leaf_node, leaf_merge, leaf_mode, want[14], want[13:8]);
          errors++;
        end
      end
      if (leaf_due.size() > 0) begin
        void'(leaf_due.pop_front());
        void'(leaf_index.pop_front());
      end
    end
  end

  // check the decided depths, the records and their end
  always @(posedge clk) begin
    if (!rst && ctu_decided) begin
      if (decided_seen >= decided_count || decided_depth !== decisions[decided_seen]) begin
        $display("ERROR cycle %0d: decided depths of CTU %0d\n  got  %h\n  want %h", cycle, decided_seen,
                 decided_depth, decisions[decided_seen]);
        errors++;
      end
      decided_seen++;
    end
    if (!rst && dec_valid && dec_ready) begin
      if (records_seen >= record_count || dec_data !== records[records_seen]) begin
        $display("ERROR cycle %0d: record %0d got %h, want %h", cycle, records_seen, dec_data,
                 records[records_seen]);
        errors++;
      end
      records_seen++;
    end
    if (!rst && records_done) begin
      if (records_seen == 0 || !records[records_seen - 1][44]) begin
        $display("ERROR cycle %0d: records_done after record %0d, which is not the last", cycle, records_seen);
        errors++;
      end
      done_seen++;
    end
  end

  initial begin
    int event_number;
    int ctus;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=FOLDER");
    if (!$value$plusargs("inputs=%d", input_count)) $fatal(1, "no +inputs=COUNT");
    if (!$value$plusargs("events=%d", event_count)) $fatal(1, "no +events=COUNT");
    if (!$value$plusargs("decided=%d", decided_count)) $fatal(1, "no +decided=COUNT");
    if (!$value$plusargs("records=%d", record_count)) $fatal(1, "no +records=COUNT");
    void'($value$plusargs("stall=%d", stall_cycles));
    if (input_count > DEPTH || event_count > 4096 || decided_count > 256 || record_count > 8192) begin
      $fatal(1, "too many vectors");
    end
    $readmemh({folder, "/cost_in.hex"}, inputs, 0, input_count - 1);
    $readmemh({folder, "/cost_event.hex"}, events, 0, event_count - 1);
    $readmemh({folder, "/cost_decided.hex"}, decisions, 0, decided_count - 1);
    $readmemh({folder, "/cost_record.hex"}, records, 0, record_count - 1);
    $display("cost: %0d cycles, %0d pass events, %0d CTUs, %0d records", input_count, event_count, decided_count,
             record_count);

    {ctu_end, ctu_start, ctu_x, ctu_y, cfg_lambda, cfg_num_modes, cfg_modes, cfg_rates, cfg_merge_rate,
     cfg_split_rate, cfg_skip_scale, cfg_early_skip, pass_valid, pass_depth, pass_node, pass_num, pass_final,
     pass_merge_index, lane_satd, merge_satd} = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // drive the CTUs, each after the previous one is decided
    event_number = 0;
    ctus = 0;
    for (int k = 0; k < input_count; k++) begin
      @(negedge clk);
      {ctu_end, ctu_start, ctu_x, ctu_y, cfg_lambda, cfg_num_modes, cfg_modes, cfg_rates, cfg_merge_rate,
       cfg_split_rate, cfg_skip_scale, cfg_early_skip, pass_valid, pass_depth, pass_node, pass_num, pass_final,
       pass_merge_index, lane_satd, merge_satd} = inputs[k];
      if (pass_valid) begin
        if (events[event_number][17]) begin
          skip_due.push_back(cycle + SKIP_LATENCY);
          skip_index.push_back(event_number);
        end
        if (events[event_number][15]) begin
          leaf_due.push_back(cycle + LEAF_LATENCY);
          leaf_index.push_back(event_number);
        end
        event_number++;
      end
      if (ctu_end) begin
        ctus++;
        @(negedge clk);
        pass_valid = 1'b0;
        for (int wait_cycles = 0; decided_seen < ctus; wait_cycles++) begin
          if (wait_cycles > 2000) $fatal(1, "cost: FAIL, CTU %0d was never decided", ctus - 1);
          @(negedge clk);
        end
        $display("  CTU %0d decided at cycle %0d, %0d errors so far", ctus - 1, cycle, errors);
      end
    end
    @(negedge clk);
    pass_valid = 1'b0;
    for (int wait_cycles = 0; done_seen < decided_count; wait_cycles++) begin
      if (wait_cycles > 5000) begin
        $display("ERROR: the records of %0d CTUs were not finished", decided_count - done_seen);
        errors++;
        break;
      end
      @(negedge clk);
    end

    if (event_number != event_count) begin
      $display("ERROR: %0d pass events driven, %0d expected", event_number, event_count);
      errors++;
    end
    if (skip_due.size() != 0 || leaf_due.size() != 0) begin
      $display("ERROR: %0d skips and %0d leaves never came", skip_due.size(), leaf_due.size());
      errors++;
    end
    if (records_seen != record_count || decided_seen != decided_count) begin
      $display("ERROR: %0d records and %0d decisions seen, %0d and %0d expected", records_seen, decided_seen,
               record_count, decided_count);
      errors++;
    end
    if (errors != 0) $fatal(1, "cost: FAIL, %0d errors", errors);
    $display("cost: PASS, %0d pass events, %0d CTUs and %0d records matched", event_number, decided_seen,
             records_seen);
    $finish;
  end

endmodule
