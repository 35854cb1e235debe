// Tempest-RDO top-level testbench

module tempest_rdo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case storage
  localparam int MAX_CTUS = 16;
  localparam int MAX_REGS = 512;
  localparam int MAX_ORIG = 256 * MAX_CTUS;
  localparam int MAX_MERGE = 1024 * MAX_CTUS;
  localparam int MAX_PRED = 256 * MAX_CTUS;
  localparam int MAX_RECORDS = 85 * MAX_CTUS;
  localparam int MAX_LINE_WORDS = 8192;

  localparam int INFO_BASE = 0;
  localparam int REGS_BASE = INFO_BASE + 16;
  localparam int CTU_BASE = REGS_BASE + MAX_REGS;
  localparam int ORIG_BASE = CTU_BASE + MAX_CTUS;
  localparam int MERGE_BASE = ORIG_BASE + MAX_ORIG;
  localparam int PRED_BASE = MERGE_BASE + MAX_MERGE;
  localparam int DECISION_BASE = PRED_BASE + 4 * MAX_PRED;
  localparam int ABOVE_IN_BASE = DECISION_BASE + MAX_RECORDS;
  localparam int ABOVE_OUT_BASE = ABOVE_IN_BASE + MAX_LINE_WORDS;
  localparam int CASE_WORDS = ABOVE_OUT_BASE + MAX_LINE_WORDS;
  localparam int LOADED = 281;

  // Bench timing
  localparam real PCLK_PERIOD = 5.0;
  localparam int PARTNER_LATENCY = 16;
  localparam int CTU_CYCLE_LIMIT = 4096;
  localparam int BOUND_LATENCY = 16;
  localparam int RING = 1024;
  localparam int IDLE_LIMIT = 20000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int DRAIN_CYCLES = 400;
  localparam int PCLK_STOP_CYCLES = 4000;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PIC_SIZE = 12'h00C;
  localparam logic [11:0] REG_NUM_MODES = 12'h010;
  localparam logic [11:0] REG_MERGE_RATE = 12'h014;
  localparam logic [11:0] REG_SPLIT_RATE = 12'h018;
  localparam logic [11:0] REG_SKIP_SCALE = 12'h01C;
  localparam logic [11:0] REG_MODE0 = 12'h020;
  localparam logic [11:0] REG_PIC_LAST = 12'h040;
  localparam logic [11:0] REG_LAMBDA0 = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5244_4F01;
  localparam int CTRL_EARLY_SKIP = 1;

  // Stream numbers for stall levels
  localparam int ORIG = 0;
  localparam int MERGE = 1;
  localparam int ABOVE_IN = 2;
  localparam int RECON = 3;
  localparam int PRED = 4;
  localparam int DECISION = 5;
  localparam int ABOVE_OUT = 6;

  // Design under test
  logic clk = 1'b0;
  logic rst_n;
  logic pclk = 1'b0;
  logic presetn;
  logic [127:0] orig_data;
  logic orig_valid;
  wire orig_ready;
  logic [7:0] orig_ctu_x;
  logic [7:0] orig_ctu_y;
  logic [5:0] orig_qp;
  logic [127:0] merge_data;
  logic merge_valid;
  wire merge_ready;
  logic [2:0] merge_index;
  wire [271:0] pred_data;
  wire pred_valid;
  logic pred_ready;
  wire [1:0] pred_depth;
  wire [3:0] pred_x;
  wire [3:0] pred_y;
  wire pred_last;
  logic [127:0] recon_data;
  logic recon_valid;
  wire recon_ready;
  wire [63:0] decision_data;
  wire decision_valid;
  logic decision_ready;
  logic [63:0] above_in_data;
  logic above_in_valid;
  wire above_in_ready;
  wire [63:0] above_out_data;
  wire above_out_valid;
  logic above_out_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  tempest_rdo dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .orig_data(orig_data),
    .orig_valid(orig_valid),
    .orig_ready(orig_ready),
    .orig_ctu_x(orig_ctu_x),
    .orig_ctu_y(orig_ctu_y),
    .orig_qp(orig_qp),
    .merge_data(merge_data),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_index(merge_index),
    .pred_data(pred_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_depth(pred_depth),
    .pred_x(pred_x),
    .pred_y(pred_y),
    .pred_last(pred_last),
    .recon_data(recon_data),
    .recon_valid(recon_valid),
    .recon_ready(recon_ready),
    .decision_data(decision_data),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .above_in_data(above_in_data),
    .above_in_valid(above_in_valid),
    .above_in_ready(above_in_ready),
    .above_out_data(above_out_data),
    .above_out_valid(above_out_valid),
    .above_out_ready(above_out_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  string case_dir;
  string case_list;
  string case_names [$];
  int case_latencies [$];
  int case_number = 0;
  int unsigned case_start_cycle = 0;
  int unsigned seed;
  real clk_period;
  int unsigned cycle_limit;
  int partner_latency;
  int run_latency;
  int late_block;
  int south_hold;

  // Case contents
  logic [281:0] case_words [0:CASE_WORDS-1];
  int regs_count;
  int ctu_count;
  int orig_count;
  int merge_count;
  int pred_count [0:3];
  int decision_count;
  int above_in_count;
  int above_out_count;
  int skip_count;

  // Random streams of the clk and pclk sides
  logic [31:0] random_state = '0;
  logic [31:0] apb_random_state = '0;

  // Stall settings, in 256ths of cycles
  int stall_level [0:6];
  bit stall_bursts = 0;
  int above_late_max = 0;

  // Added stalls from the plusargs, drawn from their own random stream so that
  // a run without them draws exactly what it drew before
  int added_stall [0:6] = '{default: 0};
  logic [31:0] added_random_state = '0;

  // Core reset tracking
  bit reset_applied = 0;
  int release_edges = 0;
  bit core_up = 0;
  bit core_was_up = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int unsigned presetn_falls = 0;
  bit pclk_running = 1;
  int unsigned cycle = 0;
  int unsigned up_cycle = 0;
  int unsigned last_activity = 0;

  // Senders
  int orig_index = 0;
  int merge_word = 0;
  int above_in_index = 0;
  bit orig_shown = 0;
  bit merge_shown = 0;
  bit above_in_shown = 0;
  bit recon_shown = 0;
  bit orig_moves = 0;
  bit merge_moves = 0;
  bit above_in_moves = 0;
  bit recon_moves = 0;
  int unsigned above_in_hold = 0;

  // Partner
  logic [127:0] ring_data [0:RING-1];
  int unsigned ring_release [0:RING-1];
  int ring_head = 0;
  int ring_tail = 0;
  int ring_open = 0;

  // Receivers
  int pred_index [0:3];
  int open_depth = 0;
  int open_words = 0;
  int open_x = 0;
  int open_y = 0;
  int decision_index = 0;
  int above_out_index = 0;
  bit pred_waiting = 0;
  bit decision_waiting = 0;
  bit above_out_waiting = 0;
  logic [280:0] pred_held = '0;
  logic [63:0] decision_held = '0;
  logic [63:0] above_out_held = '0;
  int ctus_done = 0;
  int unsigned ctu_done_cycle [0:MAX_CTUS-1];
  int unsigned ctu_first_record_cycle [0:MAX_CTUS-1];
  int ctus_started = 0;
  int south_line_offered = -1;
  int skips_seen = 0;
  int access_count = 0;
  int access_mark = 0;
  int unsigned pclk_edges = 0;
  int unsigned access_edge = 0;
  int access_waits = 0;
  int pred_taken = 0;
  int words_moved = 0;
  bit outputs_complete = 0;

  // Figures over the cases of a workload run
  realtime first_orig_time = 0.0;
  realtime last_record_time = 0.0;
  int figure_cycles = -1;
  bit figure_printed = 0;
  string bound_misses = "";

  // Register model
  logic [31:0] shadow [0:1023];
  logic [31:0] configured [0:1023];

  // ---------------------------------------------------------------------------
  // Reporting

  initial $timeformat(-9, 3, " ns", 12);

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %t, cycle %0d, case %s)", message, $realtime, cycle, case_name);
    $fatal(1, "testbench stopped at its first mismatch");
  endtask

  task automatic note(input string message);
    $display("[%t] %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int unsigned next_apb_random();
    apb_random_state = xorshift(apb_random_state);
    return apb_random_state;
  endfunction

  function automatic bit stalled(input int stream);
    return (next_random() & 255) < stall_level[stream];
  endfunction

  function automatic bit added_stalled(input int stream);
    if (added_stall[stream] == 0)
      return 0;
    added_random_state = xorshift(added_random_state);
    return (added_random_state & 255) < added_stall[stream];
  endfunction

  // ---------------------------------------------------------------------------
  // Case loading

  // Mark every word before loading, so that the first marked word ends the file
  task automatic load_words(input string file, input int base, input int size, input int expected);
    int count;
    for (int i = base; i < base + size; i++)
      case_words[i] = {1'b1, 281'b0};
    $readmemh({case_dir, file}, case_words, base);
    count = 0;
    while (count < size && case_words[base + count][LOADED] === 1'b0)
      count++;
    if (expected > size)
      fail($sformatf("%s: %0d words do not fit the bench's %0d", file, expected, size));
    if (count != expected)
      fail($sformatf("%s%s: %0d words read, %0d expected from info.hex", case_dir, file, count, expected));
  endtask

  task automatic load_case();
    case_dir = {"tests/cases/", case_name, "/"};
    load_words("info.hex", INFO_BASE, 16, 16);
    regs_count = case_words[INFO_BASE + 0][31:0];
    ctu_count = case_words[INFO_BASE + 1][31:0];
    orig_count = case_words[INFO_BASE + 2][31:0];
    merge_count = case_words[INFO_BASE + 3][31:0];
    for (int depth = 0; depth < 4; depth++)
      pred_count[depth] = case_words[INFO_BASE + 4 + depth][31:0];
    decision_count = case_words[INFO_BASE + 8][31:0];
    above_in_count = case_words[INFO_BASE + 9][31:0];
    above_out_count = case_words[INFO_BASE + 10][31:0];
    skip_count = case_words[INFO_BASE + 12][31:0];

    if (ctu_count < 1 || ctu_count > MAX_CTUS)
      fail($sformatf("info.hex: %0d CTUs, the bench takes 1 to %0d", ctu_count, MAX_CTUS));
    if (orig_count != 256 * ctu_count || merge_count != 1024 * ctu_count || above_out_count != 8 * ctu_count)
      fail($sformatf("info.hex: word counts %0d, %0d and %0d do not match %0d CTUs",
                     orig_count, merge_count, above_out_count, ctu_count));
    if (regs_count < 1)
      fail("info.hex: no register writes");

    load_words("regs.hex", REGS_BASE, MAX_REGS, regs_count);
    load_words("ctu.hex", CTU_BASE, MAX_CTUS, ctu_count);
    load_words("orig.hex", ORIG_BASE, MAX_ORIG, orig_count);
    load_words("merge.hex", MERGE_BASE, MAX_MERGE, merge_count);
    for (int depth = 0; depth < 4; depth++)
      load_words($sformatf("pred%0d.hex", depth), PRED_BASE + depth * MAX_PRED, MAX_PRED, pred_count[depth]);
    load_words("decision.hex", DECISION_BASE, MAX_RECORDS, decision_count);
    load_words("above_in.hex", ABOVE_IN_BASE, MAX_LINE_WORDS, above_in_count);
    load_words("above_out.hex", ABOVE_OUT_BASE, MAX_LINE_WORDS, above_out_count);
    check_record_counts();

    note($sformatf("case %s: %0d CTUs, %0d register writes, %0d/%0d/%0d/%0d prediction words, %0d records, %0d north and %0d south words",
                   case_name, ctu_count, regs_count, pred_count[0], pred_count[1], pred_count[2], pred_count[3],
                   decision_count, above_in_count, above_out_count));
  endtask

  // Take each CTU's record count from its last flag, because a CTU on the
  // picture's right or bottom edge sends fewer than 85
  task automatic check_record_counts();
    logic [63:0] record;
    logic [21:0] sideband;
    int ctu;
    int records;
    string counts;
    ctu = 0;
    records = 0;
    counts = "";
    for (int i = 0; i < decision_count; i++) begin
      record = case_words[DECISION_BASE + i][63:0];
      sideband = ctu_word(ctu < ctu_count ? ctu : ctu_count - 1);
      if (ctu >= ctu_count)
        fail($sformatf("decision.hex: record %0d follows the last record of all %0d CTUs", i, ctu_count));
      if (record[52:45] !== sideband[21:14] || record[60:53] !== sideband[13:6])
        fail($sformatf("decision.hex: record %0d names CTU (%0d,%0d), ctu.hex has (%0d,%0d) as CTU %0d",
                       i, record[52:45], record[60:53], sideband[21:14], sideband[13:6], ctu));
      records++;
      if (record[44]) begin
        if (records > 85)
          fail($sformatf("decision.hex: CTU %0d has %0d records, more than the 85 nodes of a tree", ctu, records));
        counts = $sformatf("%s %0d", counts, records);
        ctu++;
        records = 0;
      end
    end
    if (ctu != ctu_count)
      fail($sformatf("decision.hex: %0d CTUs end with a last record, ctu.hex has %0d", ctu, ctu_count));
    note($sformatf("records per CTU:%s", counts));
  endtask

  function automatic logic [43:0] register_write(input int index);
    return case_words[REGS_BASE + index][43:0];
  endfunction

  function automatic logic [21:0] ctu_word(input int index);
    return case_words[CTU_BASE + index][21:0];
  endfunction

  function automatic logic [280:0] expected_pred(input int depth, input int index);
    return case_words[PRED_BASE + depth * MAX_PRED + index][280:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    clk_period = 0.94117;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start pclk out of phase with clk. Clearing pclk_running stops pclk low after
  // its next falling edge, and setting it again resumes on the same grid.
  initial begin
    #1.3;
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (pclk_running || pclk)
        pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Partner

  function automatic logic [127:0] reconstruct(input logic [271:0] word);
    logic [127:0] samples;
    int prediction;
    int residual;
    int value;
    for (int i = 0; i < 16; i++) begin
      prediction = int'(word[8 * i +: 8]);
      residual = int'($signed(word[128 + 9 * i +: 9]));
      value = prediction + ((residual >>> 2) <<< 2);
      if (value < 0)
        value = 0;
      if (value > 255)
        value = 255;
      samples[8 * i +: 8] = value[7:0];
    end
    return samples;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset checks

  function automatic logic [6:0] handshake_outputs();
    return {orig_ready, merge_ready, above_in_ready, recon_ready, pred_valid, decision_valid, above_out_valid};
  endfunction

  function automatic string handshake_text();
    return $sformatf("orig_ready %b merge_ready %b above_in_ready %b recon_ready %b pred_valid %b decision_valid %b above_out_valid %b",
                     orig_ready, merge_ready, above_in_ready, recon_ready, pred_valid, decision_valid, above_out_valid);
  endfunction

  task automatic check_quiet(input string when);
    if (handshake_outputs() !== 7'b0)
      fail($sformatf("handshake output high %s: %s", when, handshake_text()));
  endtask

  // Count the clk edges of the release
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1)
      release_edges <= 0;
    else if (release_edges < 2)
      release_edges <= release_edges + 1;
  end

  // No word may move from the assertion until the release completes, so every
  // handshake output stays low at the two clk edges of the synchronizer too
  always @(posedge clk) begin
    if (reset_applied && rst_n === 1'b0)
      check_quiet("at a rising clk edge with rst_n low");
    else if (reset_applied && release_edges < 2)
      check_quiet($sformatf("at rising clk edge %0d after rst_n rose", release_edges + 1));
  end

  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  // Count presetn pulses, which may fall between two pclk edges
  always @(negedge presetn)
    presetn_falls++;

  // Hold the APB answer between accesses
  logic [32:0] apb_answer = '0;
  logic [32:0] apb_answer_at_edge = '0;
  bit apb_answer_reset = 1'b1;
  bit presetn_low_at_edge = 1'b1;
  int unsigned presetn_falls_seen = 0;
  int unsigned presetn_falls_at_edge = 0;
  int unsigned edges_since_release = 2;
  bit release_edge = 1'b0;

  always @(negedge presetn)
    edges_since_release = 0;

  // Sample the answer and presetn at each rising pclk edge, before the edge acts.
  // The first two edges with presetn high still see the synchronized APB reset.
  always @(posedge pclk) begin
    apb_answer_at_edge = {apb_pslverr, apb_prdata};
    presetn_low_at_edge = presetn !== 1'b1;
    presetn_falls_at_edge = presetn_falls;
    release_edge = presetn === 1'b1 && edges_since_release < 2;
    if (release_edge)
      edges_since_release++;
  end

  // The bridge keeps prdata and pslverr from one answer to the next. Allow a change
  // only at the edge that raises pready, while presetn is low, or a clear to 0 at
  // the two edges that release the synchronized APB reset. Each half of the
  // pclk cycle is judged on its own, so that a presetn pulse between two edges, or
  // one while pclk is stopped, lets through only what changed while it was low.
  always @(negedge pclk) begin
    if (reset_applied && apb_answer_at_edge !== apb_answer && !apb_answer_reset && !presetn_low_at_edge
        && presetn_falls_at_edge == presetn_falls_seen)
      fail($sformatf("APB answer changed from pslverr %b data %h to pslverr %b data %h between pclk edges with presetn high",
                     apb_answer[32], apb_answer[31:0], apb_answer_at_edge[32], apb_answer_at_edge[31:0]));
    if (reset_applied && {apb_pslverr, apb_prdata} !== apb_answer_at_edge && apb_pready !== 1'b1 && !presetn_low_at_edge
        && presetn === 1'b1 && presetn_falls == presetn_falls_at_edge
        && !(release_edge && {apb_pslverr, apb_prdata} === 33'd0))
      fail($sformatf("APB answer changed from pslverr %b data %h to pslverr %b data %h since the rising pclk edge, with presetn high and no access completing",
                     apb_answer_at_edge[32], apb_answer_at_edge[31:0], apb_pslverr, apb_prdata));
    apb_answer = {apb_pslverr, apb_prdata};
    apb_answer_reset = presetn !== 1'b1;
    presetn_falls_seen = presetn_falls;
  end

  // ---------------------------------------------------------------------------
  // Senders

  task automatic drive_orig();
    logic [21:0] sideband;
    if (orig_moves) begin
      if (orig_index == 0)
        first_orig_time = $realtime - clk_period / 2.0;
      orig_index++;
      orig_shown = 0;
      last_activity = cycle;
      words_moved++;
    end
    if (!orig_shown && orig_index < orig_count && (cycle == up_cycle || !stalled(ORIG)))
      orig_shown = 1;
    if (orig_shown) begin
      sideband = ctu_word(orig_index / 256);
      orig_valid <= 1'b1;
      orig_data <= case_words[ORIG_BASE + orig_index][127:0];
      orig_ctu_x <= sideband[21:14];
      orig_ctu_y <= sideband[13:6];
      orig_qp <= sideband[5:0];
    end else begin
      orig_valid <= 1'b0;
      orig_data <= 'x;
      orig_ctu_x <= 'x;
      orig_ctu_y <= 'x;
      orig_qp <= 'x;
    end
    orig_moves = orig_shown && orig_ready === 1'b1;
  endtask

  task automatic drive_merge();
    if (merge_moves) begin
      merge_word++;
      merge_shown = 0;
      last_activity = cycle;
      words_moved++;
    end
    if (!merge_shown && merge_word < merge_count && !stalled(MERGE) && !added_stalled(MERGE))
      merge_shown = 1;
    if (merge_shown) begin
      merge_valid <= 1'b1;
      merge_data <= case_words[MERGE_BASE + merge_word][127:0];
      merge_index <= case_words[MERGE_BASE + merge_word][130:128];
    end else begin
      merge_valid <= 1'b0;
      merge_data <= 'x;
      merge_index <= 'x;
    end
    merge_moves = merge_shown && merge_ready === 1'b1;
  endtask

  // Hold each north line back by a random delay in the late runs
  task automatic drive_above_in();
    if (above_in_moves) begin
      above_in_index++;
      above_in_shown = 0;
      last_activity = cycle;
      words_moved++;
      if (above_in_index % 8 == 0 && above_late_max > 0)
        above_in_hold = cycle + next_random() % above_late_max;
    end
    if (!above_in_shown && above_in_index < above_in_count && cycle >= above_in_hold && !stalled(ABOVE_IN))
      above_in_shown = 1;
    if (above_in_shown) begin
      above_in_valid <= 1'b1;
      above_in_data <= case_words[ABOVE_IN_BASE + above_in_index][63:0];
    end else begin
      above_in_valid <= 1'b0;
      above_in_data <= 'x;
    end
    above_in_moves = above_in_shown && above_in_ready === 1'b1;
  endtask

  // Return closed PBs in order, each word no earlier than its release cycle
  task automatic drive_recon();
    if (recon_moves) begin
      ring_head++;
      recon_shown = 0;
      last_activity = cycle;
      words_moved++;
    end
    if (!recon_shown && ring_head < ring_open && cycle >= ring_release[ring_head % RING] && !stalled(RECON)
        && !added_stalled(RECON))
      recon_shown = 1;
    if (recon_shown) begin
      recon_valid <= 1'b1;
      recon_data <= ring_data[ring_head % RING];
    end else begin
      recon_valid <= 1'b0;
      recon_data <= 'x;
    end
    recon_moves = recon_shown && recon_ready === 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Receivers

  function automatic string pred_difference(input logic [280:0] expected, input logic [280:0] actual);
    for (int i = 0; i < 16; i++)
      if (actual[8 * i +: 8] !== expected[8 * i +: 8])
        return $sformatf("prediction sample (%0d,%0d) expected %0d got %0d",
                         i % 4, i / 4, expected[8 * i +: 8], actual[8 * i +: 8]);
    for (int i = 0; i < 16; i++)
      if (actual[128 + 9 * i +: 9] !== expected[128 + 9 * i +: 9])
        return $sformatf("residual sample (%0d,%0d) expected %0d got %0d",
                         i % 4, i / 4, $signed(expected[128 + 9 * i +: 9]), $signed(actual[128 + 9 * i +: 9]));
    return $sformatf("sideband last/x/y expected %0d/%0d/%0d got %0d/%0d/%0d",
                     expected[280], expected[279:276], expected[275:272], actual[280], actual[279:276], actual[275:272]);
  endfunction

  // Side in blocks of what runs from one pred_last to the next: the transform
  // block at depth 0, the PB at the other depths
  function automatic int unit_blocks(input int depth);
    return depth == 0 ? 8 : 16 >> depth;
  endfunction

  // Check that the word continues the open PB in raster order, or starts a new one
  task automatic check_pred_order(input int depth);
    int side;
    int x;
    int y;
    side = unit_blocks(depth);
    x = int'(pred_x);
    y = int'(pred_y);
    if (open_depth >= 0 && depth != open_depth)
      fail($sformatf("PB of depth %0d at block (%0d,%0d) interrupted after %0d words by a word of depth %0d at (%0d,%0d)",
                     open_depth, open_x, open_y, open_words, depth, x, y));
    if (open_depth < 0) begin
      if (x % side != 0 || y % side != 0)
        fail($sformatf("PB of depth %0d starts at block (%0d,%0d), which is not the corner of a %0dx%0d-block PB",
                       depth, x, y, side, side));
      open_x = x;
      open_y = y;
    end else if (x != open_x + open_words % side || y != open_y + open_words / side) begin
      fail($sformatf("PB of depth %0d at block (%0d,%0d): word %0d is block (%0d,%0d), expected (%0d,%0d) in raster order",
                     depth, open_x, open_y, open_words, x, y, open_x + open_words % side, open_y + open_words / side));
    end
    if (pred_last !== (open_words == side * side - 1))
      fail($sformatf("PB of depth %0d at block (%0d,%0d): pred_last %b on word %0d of %0d",
                     depth, open_x, open_y, pred_last, open_words, side * side));
  endtask

  task automatic check_pred_word();
    int depth;
    int index;
    logic [280:0] actual;
    logic [280:0] expected;
    int latency;
    if ($isunknown({pred_depth, pred_x, pred_y, pred_last}))
      fail($sformatf("pred word with unknown sideband: depth %b x %b y %b last %b", pred_depth, pred_x, pred_y, pred_last));
    depth = int'(pred_depth);
    index = pred_index[depth];
    actual = {pred_last, pred_x, pred_y, pred_data};
    check_pred_order(depth);
    if (index >= pred_count[depth])
      fail($sformatf("extra pred word of depth %0d at (%0d,%0d) after all %0d expected", depth, pred_x, pred_y, pred_count[depth]));
    expected = expected_pred(depth, index);
    if (actual !== expected)
      fail($sformatf("pred depth %0d word %0d (block %0d,%0d): %s\n  expected %h\n  got      %h",
                     depth, index, expected[279:276], expected[275:272], pred_difference(expected, actual), expected, actual));
    pred_index[depth]++;
    pred_taken++;
    open_depth = pred_last ? -1 : depth;
    open_words = pred_last ? 0 : open_words + 1;

    // Queue the word's reconstruction and close the PB on its last word
    if (ring_tail - ring_head >= RING)
      fail("partner queue overflow");
    ring_data[ring_tail % RING] = reconstruct(pred_data);
    ring_tail++;
    if (pred_last) begin
      latency = partner_latency;
      if (late_block > 0 && depth == 0 && pred_x == 4'd15 && pred_y == 4'd15) begin
        latency = late_block;
        note($sformatf("transform block 3 of CTU %0d taken, its return starts %0d cycles later", pred_index[0] / 256 - 1,
                       latency));
      end
      for (int i = ring_open; i < ring_tail; i++)
        ring_release[i % RING] = cycle + latency;
      ring_open = ring_tail;
    end
  endtask

  task automatic take_pred();
    bit ready;
    ready = !stalled(PRED) && !added_stalled(PRED);
    pred_ready <= ready;
    if ($isunknown(pred_valid))
      fail("pred_valid unknown");
    if (pred_waiting && (pred_valid !== 1'b1 || {pred_last, pred_x, pred_y, pred_data} !== pred_held))
      fail($sformatf("pred word changed or withdrawn before it moved: held %h, now valid %b %h",
                     pred_held, pred_valid, {pred_last, pred_x, pred_y, pred_data}));
    pred_waiting = pred_valid && !ready;
    pred_held = {pred_last, pred_x, pred_y, pred_data};
    if (pred_valid && ready) begin
      check_pred_word();
      last_activity = cycle;
      words_moved++;
    end
  endtask

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("cost %0d mode %0d merge_index %0d merge %0d split %0d skip %0d depth %0d x %0d y %0d last %0d ctu (%0d,%0d) top %0d",
                     record[23:0], record[29:24], record[32:30], record[33], record[34], record[35], record[37:36],
                     record[40:38], record[43:41], record[44], record[52:45], record[60:53], record[63:61]);
  endfunction

  task automatic take_decision();
    bit ready;
    logic [63:0] expected;
    ready = !stalled(DECISION) && !added_stalled(DECISION);
    decision_ready <= ready;
    if ($isunknown(decision_valid))
      fail("decision_valid unknown");
    if (decision_waiting && (decision_valid !== 1'b1 || decision_data !== decision_held))
      fail($sformatf("decision record changed or withdrawn before it moved: held %h, now valid %b %h",
                     decision_held, decision_valid, decision_data));
    decision_waiting = decision_valid && !ready;
    decision_held = decision_data;
    if (decision_valid && ready) begin
      if (decision_index >= decision_count)
        fail($sformatf("extra decision record %h (%s)", decision_data, record_text(decision_data)));
      expected = case_words[DECISION_BASE + decision_index][63:0];
      if (decision_data !== expected)
        fail($sformatf("decision record %0d (CTU %0d)\n  expected %h %s\n  got      %h %s",
                       decision_index, ctus_done, expected, record_text(expected), decision_data, record_text(decision_data)));
      if (ctus_started == ctus_done) begin
        ctu_first_record_cycle[ctus_started] = cycle;
        ctus_started++;
      end
      decision_index++;
      if (decision_data[35])
        skips_seen++;
      if (decision_data[44]) begin
        ctu_done_cycle[ctus_done] = cycle;
        last_record_time = $realtime + clk_period / 2.0;
        note($sformatf("CTU %0d (%0d,%0d) decided, records to %0d, cycle %0d",
                       ctus_done, decision_data[52:45], decision_data[60:53], decision_index, cycle));
        ctus_done++;
      end
      last_activity = cycle;
      words_moved++;
    end
  endtask

  // Hold each CTU's line until south_hold cycles after the next CTU's first
  // record (the last CTU's line counts from its own last record), so that the
  // line is still in the south buffer when the next CTU ends
  function automatic bit south_released();
    int line;
    line = above_out_index / 8;
    if (south_hold == 0)
      return 1;
    if (line + 1 < ctu_count)
      return ctus_started > line + 1 && cycle >= ctu_first_record_cycle[line + 1] + south_hold;
    return ctus_done > line && cycle >= ctu_done_cycle[line] + south_hold;
  endfunction

  task automatic take_above_out();
    bit ready;
    logic [63:0] expected;
    ready = !stalled(ABOVE_OUT) && south_released();
    above_out_ready <= ready;
    if (south_hold > 0 && above_out_valid === 1'b1 && above_out_index % 8 == 0 && south_line_offered < above_out_index / 8) begin
      south_line_offered = above_out_index / 8;
      note($sformatf("south line %0d offered, cycle %0d, merge stream at word %0d of CTU %0d", south_line_offered, cycle,
                     merge_word % 1024, merge_word / 1024));
    end
    if ($isunknown(above_out_valid))
      fail("above_out_valid unknown");
    if (above_out_waiting && (above_out_valid !== 1'b1 || above_out_data !== above_out_held))
      fail($sformatf("south word changed or withdrawn before it moved: held %h, now valid %b %h",
                     above_out_held, above_out_valid, above_out_data));
    above_out_waiting = above_out_valid && !ready;
    above_out_held = above_out_data;
    if (above_out_valid && ready) begin
      if (above_out_index >= above_out_count)
        fail($sformatf("extra south word %h", above_out_data));
      expected = case_words[ABOVE_OUT_BASE + above_out_index][63:0];
      if (above_out_data !== expected)
        fail($sformatf("south word %0d (CTU %0d, samples %0d to %0d)\n  expected %h\n  got      %h",
                       above_out_index, above_out_index / 8, 8 * (above_out_index % 8), 8 * (above_out_index % 8) + 7,
                       expected, above_out_data));
      if (south_hold > 0 && above_out_index % 8 == 0)
        note($sformatf("south line %0d taken, cycle %0d, merge stream at word %0d of CTU %0d", above_out_index / 8, cycle,
                       merge_word % 1024, merge_word / 1024));
      above_out_index++;
      last_activity = cycle;
      words_moved++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream engine

  task automatic restart_streams();
    orig_index = 0;
    merge_word = 0;
    above_in_index = 0;
    orig_shown = 0;
    merge_shown = 0;
    above_in_shown = 0;
    recon_shown = 0;
    orig_moves = 0;
    merge_moves = 0;
    above_in_moves = 0;
    recon_moves = 0;
    above_in_hold = cycle + (above_late_max > 0 ? next_random() % above_late_max : 0);
    ring_head = 0;
    ring_tail = 0;
    ring_open = 0;
    for (int depth = 0; depth < 4; depth++)
      pred_index[depth] = 0;
    open_depth = -1;
    open_words = 0;
    decision_index = 0;
    above_out_index = 0;
    pred_waiting = 0;
    decision_waiting = 0;
    above_out_waiting = 0;
    ctus_done = 0;
    ctus_started = 0;
    south_line_offered = -1;
    skips_seen = 0;
    outputs_complete = 0;
    last_activity = cycle;

    orig_valid <= 1'b0;
    orig_data <= 'x;
    orig_ctu_x <= 'x;
    orig_ctu_y <= 'x;
    orig_qp <= 'x;
    merge_valid <= 1'b0;
    merge_data <= 'x;
    merge_index <= 'x;
    above_in_valid <= 1'b0;
    above_in_data <= 'x;
    recon_valid <= 1'b0;
    recon_data <= 'x;
    pred_ready <= 1'b0;
    decision_ready <= 1'b0;
    above_out_ready <= 1'b0;
  endtask

  // Redraw the stall levels now and then so that bursts and long stalls occur
  task automatic draw_stall_levels();
    int levels [0:3];
    levels = '{0, 64, 128, 224};
    if (stall_bursts && cycle % 256 == 0)
      for (int stream = 0; stream < 7; stream++)
        stall_level[stream] = levels[next_random() % 4];
  endtask

  task automatic check_progress();
    if (cycle - last_activity > IDLE_LIMIT)
      fail($sformatf("no stream word moved for %0d cycles: orig %0d/%0d merge %0d/%0d north %0d/%0d pred %0d/%0d %0d/%0d %0d/%0d %0d/%0d records %0d/%0d south %0d/%0d partner %0d words queued, %s",
                     IDLE_LIMIT, orig_index, orig_count, merge_word, merge_count, above_in_index, above_in_count,
                     pred_index[0], pred_count[0], pred_index[1], pred_count[1], pred_index[2], pred_count[2],
                     pred_index[3], pred_count[3], decision_index, decision_count, above_out_index, above_out_count,
                     ring_tail - ring_head, handshake_text()));
    if (cycle - case_start_cycle > cycle_limit)
      fail($sformatf("run limit of %0d cycles reached", cycle_limit));
  endtask

  // Drive and sample every stream at the falling edge, so that a word moves at
  // the next rising edge when valid and ready are both high
  always @(negedge clk) begin
    cycle = cycle + 1;
    core_up = reset_applied && rst_n === 1'b1 && release_edges >= 2;
    if (reset_applied && rst_n === 1'b0)
      check_quiet("at a falling clk edge with rst_n low");
    if (!core_up) begin
      restart_streams();
    end else begin
      if (!core_was_up)
        up_cycle = cycle;
      if (cycle == up_cycle && core_resets > 1 && orig_ready !== 1'b1)
        fail("orig_ready low in the first cycle after the core reset release");
      if (cycle == up_cycle && core_resets > 1)
        note("first clk cycle after the release: orig word 0 offered with orig_ready high");
      if ($isunknown({orig_ready, merge_ready, above_in_ready, recon_ready}))
        fail($sformatf("ready output unknown: %s", handshake_text()));
      if (recon_ready !== 1'b1)
        fail("recon_ready low outside reset");
      draw_stall_levels();
      drive_orig();
      drive_merge();
      drive_above_in();
      drive_recon();
      take_pred();
      take_decision();
      take_above_out();
      outputs_complete = pred_index[0] == pred_count[0] && pred_index[1] == pred_count[1]
                      && pred_index[2] == pred_count[2] && pred_index[3] == pred_count[3]
                      && decision_index == decision_count && above_out_index == above_out_count
                      && ring_head == ring_tail;
    end
    if (reset_applied)
      check_progress();
    core_was_up = core_up;
  end

  // ---------------------------------------------------------------------------
  // Register model

  function automatic bit is_mode(input logic [11:0] address);
    return address[11:2] >= REG_MODE0[11:2] && address[11:2] < REG_MODE0[11:2] + 8;
  endfunction

  function automatic bit is_lambda(input logic [11:0] address);
    return address[11:2] >= REG_LAMBDA0[11:2] && address[11:2] < REG_LAMBDA0[11:2] + 52;
  endfunction

  function automatic bit is_mapped(input logic [11:0] address);
    return address[11:2] <= REG_PIC_LAST[11:2] || is_lambda(address);
  endfunction

  function automatic bit is_writable(input logic [11:0] address);
    return is_mapped(address) && address[11:2] != REG_ID[11:2] && address[11:2] != REG_STATUS[11:2];
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (is_mode(address))
      return 32'h03FF_003F;
    if (is_lambda(address))
      return 32'h0000_FFFF;
    case (address[11:2])
      10'd1: return 32'h0000_0007;
      10'd3: return 32'h00FF_00FF;
      10'd4: return 32'h0000_000F;
      10'd5, 10'd6: return 32'h0000_03FF;
      10'd7: return 32'h0000_FFFF;
      10'd16: return 32'h0007_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit valid_mode(input logic [7:0] mode);
    return mode <= 10 || (mode >= 26 && mode <= 34);
  endfunction

  function automatic bit write_refused(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (!is_writable(address))
      return 1;
    if (is_mode(address) && strobe[0] && !valid_mode(data[7:0]))
      return 1;
    if (address[11:2] == REG_NUM_MODES[11:2] && strobe[0] && (data[7:0] < 1 || data[7:0] > 8))
      return 1;
    return 0;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic shadow_reset();
    int modes [0:7];
    modes = '{0, 1, 26, 10, 2, 34, 6, 30};
    for (int word = 0; word < 1024; word++)
      shadow[word] = 32'h0;
    shadow[REG_ID[11:2]] = ID_VALUE;
    shadow[REG_CTRL[11:2]] = 32'h0000_0004;
    shadow[REG_PIC_SIZE[11:2]] = 32'h0001_0001;
    shadow[REG_NUM_MODES[11:2]] = 32'h0000_0008;
    shadow[REG_PIC_LAST[11:2]] = 32'h0007_0007;
    for (int entry = 0; entry < 8; entry++)
      shadow[int'(REG_MODE0[11:2]) + entry] = modes[entry];
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] written;
    written = byte_mask(strobe) & field_mask(address);
    shadow[address[11:2]] = (shadow[address[11:2]] & ~written) | (data & written);
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  // Leave psel high after an access marked back to back, so that the next one
  // starts its setup phase right after the completing edge. With restart_pclk the
  // setup phase is driven at once, with pclk stopped low, and pclk then resumes,
  // so that the setup phase meets the first rising edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                            input bit back_to_back = 0, input bit restart_pclk = 0);
    int waits;
    if (restart_pclk && (pclk_running || pclk !== 1'b0))
      fail("access set up for a pclk restart while pclk runs");
    if (!restart_pclk)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'(next_apb_random());
    if (restart_pclk) begin
      #0.1;
      pclk_running = 1;
      note("pclk restarted");
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in an access to %03h", address));
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to %03h (pwrite %b) not completed after %0d wait states", address, write, waits));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    access_edge = pclk_edges + 1;
    access_count++;
    access_waits = waits;
    if ($isunknown(error))
      fail($sformatf("apb_pslverr unknown in an access to %03h", address));
    if (back_to_back)
      return;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit back_to_back = 0, input bit restart_pclk = 0);
    logic [31:0] read_data;
    logic error;
    logic refused;
    refused = write_refused(address, data, strobe);
    apb_access(1'b1, address, data, strobe, read_data, error, back_to_back, restart_pclk);
    if (error !== refused)
      fail($sformatf("APB write of %h to %03h with strobe %b: pslverr %b, expected %b", data, address, strobe, error, refused));
    if (!refused)
      shadow_write(address, data, strobe);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'b0000, read_data, error);
    if (error !== !is_mapped(address))
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, !is_mapped(address)));
    if (error && read_data !== 32'h0)
      fail($sformatf("APB read of %03h with pslverr returned %h, expected 0", address, read_data));
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (is_mapped(address) && read_data !== shadow[address[11:2]])
      fail($sformatf("register %03h reads %h, expected %h", address, read_data, shadow[address[11:2]]));
  endtask

  // Bound CTU_COUNT by the CTUs whose records were seen around the access
  task automatic check_status(input bit idle);
    logic [31:0] read_data;
    int lower;
    int upper;
    lower = ctus_done;
    apb_read(REG_STATUS, read_data);
    upper = ctus_done + 1;
    if (read_data[15:1] !== 15'b0)
      fail($sformatf("STATUS %h has bits set outside its fields", read_data));
    if (read_data[31:16] < lower[15:0] || read_data[31:16] > upper[15:0])
      fail($sformatf("STATUS.CTU_COUNT %0d outside %0d to %0d", read_data[31:16], lower, upper));
    if (idle && (read_data[0] !== 1'b0 || read_data[31:16] !== ctus_done[15:0]))
      fail($sformatf("STATUS %h when idle, expected CTU_COUNT %0d and BUSY 0", read_data, ctus_done));
  endtask

  task automatic check_all_registers();
    for (int word = 0; word <= int'(REG_PIC_LAST[11:2]); word++)
      if (word != int'(REG_STATUS[11:2]))
        check_register(12'(4 * word));
    for (int qp = 0; qp < 52; qp++)
      check_register(REG_LAMBDA0 + 12'(4 * qp));
  endtask

  task automatic configure();
    logic [43:0] write;
    for (int i = 0; i < regs_count; i++) begin
      write = register_write(i);
      if (write_refused(write[43:32], write[31:0], 4'b1111))
        fail($sformatf("regs.hex entry %0d writes %h to %03h, which the register map refuses", i, write[31:0], write[43:32]));
      apb_write(write[43:32], write[31:0], 4'b1111);
    end
    for (int word = 0; word < 1024; word++)
      configured[word] = shadow[word];
    note($sformatf("configuration written: %0d registers, CTRL %h", regs_count, shadow[REG_CTRL[11:2]]));
  endtask

  // Pick a lambda entry of a QP that no CTU of the case uses
  function automatic logic [11:0] unused_lambda(input int skip);
    bit used [0:51];
    logic [21:0] sideband;
    int found;
    for (int qp = 0; qp < 52; qp++)
      used[qp] = 0;
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      sideband = ctu_word(ctu);
      used[sideband[5:0] % 52] = 1;
    end
    found = 0;
    for (int qp = 51; qp >= 0; qp--)
      if (!used[qp]) begin
        if (found == skip)
          return REG_LAMBDA0 + 12'(4 * qp);
        found++;
      end
    return 12'hFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset helpers

  // Place an asynchronous edge well away from every clk and pclk edge
  task automatic wait_between_edges();
    @(posedge pclk);
    #1.0;
    @(posedge clk);
    #(0.3 * clk_period);
  endtask

  task automatic apply_initial_resets();
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.25;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_applied = 1;
    core_resets = 1;
    repeat (4) @(posedge pclk);
    wait_between_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  // Return at the start of a 64-word PB of the second CTU, so that an access
  // started now is still in flight with prediction words moving
  task automatic wait_mid_traffic();
    wait (ctus_done >= 1);
    wait (((open_depth == 0 || open_depth == 1) && open_words < 4) || outputs_complete);
    if (outputs_complete)
      fail("case ended before the mid-traffic event");
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic run_plain();
    configure();
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_resets++;
    #(0.1 * clk_period);
    check_quiet("right after rst_n fell");
  endtask

  // Release and leave the caller in the first pclk cycle after the synchronizer
  task automatic release_core_reset();
    wait_between_edges();
    rst_n = 1'b1;
    note("core reset released");
    repeat (2) @(posedge pclk);
    shadow_reset();
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    logic error;
    logic [31:0] in_flight;
    int unsigned reset_cycle;

    // Reset the idle core after an odd number of accesses, the last a write
    if (access_count % 2 == 1)
      check_register(REG_ID);
    apb_write(REG_SKIP_SCALE, 32'h0000_0A5A, 4'b1111);
    repeat (32) @(posedge clk);
    wait_between_edges();
    assert_core_reset();
    note($sformatf("core reset asserted after %0d accesses, none in flight", access_count));
    repeat (64) @(posedge clk);
    release_core_reset();
    check_register(REG_SKIP_SCALE);
    check_register(REG_CTRL);

    configure();
    check_register(REG_ID);
    wait_mid_traffic();

    // Assert rst_n in the access phase of a write
    in_flight = 32'h0000_5A5A;
    fork
      apb_access(1'b1, REG_SKIP_SCALE, in_flight, 4'b1111, read_data, error);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        @(posedge clk);
        #(0.3 * clk_period);
        note($sformatf("core reset asserted: orig %0d merge %0d pred %0d records %0d taken, %s",
                       orig_index, merge_word, pred_taken, decision_index, handshake_text()));
        reset_cycle = cycle;
        assert_core_reset();
      end
    join
    note($sformatf("write in flight at the core reset ended with pslverr %b", error));

    // Expect every access to fail while the core is in reset
    apb_access(1'b0, REG_ID, 32'h0, 4'b0000, read_data, error);
    if (error !== 1'b1 || read_data !== 32'h0 || access_waits != 0)
      fail($sformatf("ID read in core reset: pslverr %b data %h after %0d wait states, expected pslverr with 0 at once",
                     error, read_data, access_waits));
    apb_access(1'b1, REG_CTRL, 32'h0000_0001, 4'b1111, read_data, error);
    if (error !== 1'b1 || access_waits != 0)
      fail($sformatf("CTRL write in core reset: pslverr %b after %0d wait states, expected pslverr at once", error, access_waits));
    wait (cycle >= reset_cycle + 64);

    release_core_reset();
    check_register(REG_CTRL);
    apb_read(REG_SKIP_SCALE, read_data);
    if (read_data !== 32'h0 && read_data !== in_flight)
      fail($sformatf("SKIP_SCALE reads %h after the core reset, expected 0 or the write in flight %h", read_data, in_flight));
    if (read_data == 32'h0) begin
      note("write in flight at the core reset was cleared");
    end else begin
      note("write in flight at the core reset took effect after the reset");
      apb_write(REG_SKIP_SCALE, 32'h0, 4'b1111);
    end
    check_register(REG_NUM_MODES);
    check_register(REG_MODE0 + 12'h8);
    check_status(1'b1);
    configure();
  endtask

  // Start a reset pulse 0.3 of a clk period after a rising clk edge that comes
  // within 0.25 ns of a rising pclk edge. A pulse of two clk periods then ends
  // before the falling pclk edge, so that the next access meets the first rising
  // edge after the release with its setup phase.
  task automatic wait_pulse_start();
    realtime pclk_edge;
    int tries;
    tries = 0;
    do begin
      @(posedge pclk);
      pclk_edge = $realtime;
      @(posedge clk);
      tries++;
      if (tries > 64)
        fail("no rising clk edge within 0.25 ns of a rising pclk edge");
    end while ($realtime - pclk_edge > 0.25);
    #(0.3 * clk_period);
  endtask

  task automatic stop_pclk();
    @(negedge pclk);
    pclk_running = 0;
    note("pclk stopped low");
  endtask

  function automatic bit accesses_odd();
    return (access_count - access_mark) % 2 == 1;
  endfunction

  // Write a value other than its reset value into every RW register but the
  // lambdas, and into LAMBDA17, the given register last, with an odd or even
  // count of accesses since the last reset
  task automatic write_other_values(input bit odd, input logic [11:0] last_address, input logic [31:0] last_value);
    logic [11:0] addresses [0:15];
    logic [31:0] values [0:15];
    addresses = '{REG_PIC_SIZE, REG_NUM_MODES, REG_MERGE_RATE, REG_SPLIT_RATE, REG_SKIP_SCALE, REG_PIC_LAST,
                  REG_MODE0, REG_MODE0 + 12'h4, REG_MODE0 + 12'h8, REG_MODE0 + 12'hC, REG_MODE0 + 12'h10,
                  REG_MODE0 + 12'h14, REG_MODE0 + 12'h18, REG_MODE0 + 12'h1C, REG_LAMBDA0 + 12'h44, REG_CTRL};
    values = '{32'h0002_0003, 32'h0000_0003, 32'h0000_0155, 32'h0000_02AA, 32'h0000_A5A5, 32'h0003_0005,
               32'h0041_0002, 32'h0042_0003, 32'h0043_0004, 32'h0044_0005, 32'h0045_0007,
               32'h0046_0008, 32'h0047_0009, 32'h0048_001B, 32'h0000_1357, 32'h0000_0002};
    foreach (addresses[i])
      if (addresses[i] != last_address)
        apb_write(addresses[i], values[i], 4'b1111);
    if (accesses_odd() == odd)
      check_register(REG_ID);
    apb_write(last_address, last_value, 4'b1111);
    if (shadow[last_address[11:2]] === 32'h0)
      fail($sformatf("the last write before the reset leaves %03h at 0", last_address));
  endtask

  // Pulse rst_n for two clk periods after an odd or even count of accesses, with
  // pclk running or stopped, then check that no access reappears
  task automatic short_core_reset(input bit odd, input bit stop, input logic [11:0] last_address,
                                  input logic [31:0] last_value);
    logic [31:0] read_data;
    logic error;
    int accesses;
    int unsigned release_edge;

    write_other_values(odd, last_address, last_value);
    accesses = access_count - access_mark;
    repeat (16) @(posedge clk);
    if (stop) begin
      stop_pclk();
      repeat (4) @(posedge clk);
      #(0.3 * clk_period);
    end else begin
      wait_pulse_start();
    end
    assert_core_reset();
    #(1.9 * clk_period);
    rst_n = 1'b1;
    release_edge = pclk_edges;
    note($sformatf("rst_n pulsed for %0.3f ns after %0d accesses, the last a write of %h to %03h, pclk %s",
                   2.0 * clk_period, accesses, last_value, last_address, stop ? "stopped" : "running"));
    shadow_reset();
    if (stop)
      repeat (PCLK_STOP_CYCLES) @(posedge clk);

    // Expect the first access refused one wait state late
    // Its setup phase meets the edge at which the pclk side starts to see the
    // pulse, so it is already waiting then and ends at the third edge.
    apb_access(1'b1, REG_MERGE_RATE, 32'h0000_00C3, 4'b1111, read_data, error, 0, stop);
    if (error !== 1'b1 || read_data !== 32'h0 || access_waits != 1 || access_edge - release_edge != 3)
      fail($sformatf("write in the first pclk cycle after the core reset: pslverr %b data %h after %0d wait states at rising pclk edge %0d after the release, expected pslverr with 0 after 1 wait state at edge 3",
                     error, read_data, access_waits, access_edge - release_edge));
    note($sformatf("first access after the release refused after %0d wait state, at rising pclk edge %0d after it",
                   access_waits, access_edge - release_edge));
    access_mark = access_count;

    // Expect the next access to complete, and the configuration at reset
    check_register(last_address);
    repeat (16) @(posedge clk);
    check_all_registers();
    check_register(REG_MERGE_RATE);
    check_status(1'b1);
    note("configuration reads its reset values, no access replayed");
  endtask

  // Pulse presetn for one clk period with the core running, after an odd count
  // of accesses, then check that the streams went on and the configuration held
  task automatic short_apb_reset(input bit stop, input logic [11:0] last_address, input logic [11:0] next_address);
    int moved;
    int accesses;
    int unsigned release_edge;

    if (accesses_odd())
      check_register(REG_ID);
    apb_write(last_address, 32'h0000_2468, 4'b1111);
    accesses = access_count - access_mark;
    if (stop) begin
      stop_pclk();
      repeat (4) @(posedge clk);
      #(0.3 * clk_period);
    end else begin
      wait_pulse_start();
    end
    moved = words_moved;
    presetn = 1'b0;
    apb_resets++;
    #(clk_period);
    presetn = 1'b1;
    release_edge = pclk_edges;
    note($sformatf("presetn pulsed for %0.3f ns after %0d accesses, the last a write to %03h, pclk %s",
                   clk_period, accesses, last_address, stop ? "stopped" : "running"));
    if (stop)
      repeat (200) @(posedge clk);
    else
      repeat (16) @(posedge clk);
    if (words_moved == moved)
      fail("no stream word moved after the APB reset");
    note($sformatf("%0d stream words moved since the APB reset", words_moved - moved));

    // Expect the first access to complete normally, since the core is not in reset
    apb_write(next_address, 32'h0000_1B1B, 4'b1111, 0, stop);
    note($sformatf("first access after the APB reset completed after %0d wait states, at rising pclk edge %0d after it",
                   access_waits, access_edge - release_edge));
    access_mark = access_count - 1;
    check_register(last_address);
    check_register(next_address);
    check_all_registers();
    check_status(1'b0);
    note("configuration kept, no access replayed or invented");
  endtask

  task automatic run_short_resets();
    logic [11:0] spare [0:1];

    // Core resets of the idle engine
    short_core_reset(1'b1, 1'b0, REG_CTRL, 32'h0000_0002);
    short_core_reset(1'b0, 1'b0, REG_SKIP_SCALE, 32'h0000_0A5A);
    short_core_reset(1'b1, 1'b1, REG_PIC_SIZE, 32'h0004_0006);
    short_core_reset(1'b0, 1'b1, REG_LAMBDA0 + 12'h44, 32'h0000_0BCD);

    // APB resets with CTUs in search
    configure();
    wait (pred_taken > 0);
    spare[0] = unused_lambda(0);
    spare[1] = unused_lambda(1);
    if (spare[1] == 12'hFFF)
      fail("fewer than two QPs unused by the case, no spare lambda registers");
    short_apb_reset(1'b0, spare[0], spare[1]);
    short_apb_reset(1'b1, spare[1], spare[0]);
  endtask

  // Reset the APB side in the access phase of an access to the given register
  task automatic apb_reset_in_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int moved;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1.0;
    @(posedge clk);
    #(0.3 * clk_period);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write)
      note($sformatf("APB reset asserted in a write of %03h", address));
    else
      note($sformatf("APB reset asserted in a read of %03h", address));

    // Check that the core keeps moving words while the APB side is held
    moved = words_moved;
    repeat (10) @(posedge pclk);
    if (words_moved == moved)
      fail("no stream word moved while presetn was held");
    wait_between_edges();
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
  endtask

  task automatic run_apb_reset();
    logic [11:0] lambda;
    logic [31:0] read_data;
    configure();
    lambda = unused_lambda(0);
    if (lambda == 12'hFFF)
      fail("every QP is used by the case, no spare lambda register");
    apb_write(lambda, 32'h0000_1111, 4'b1111);
    check_register(lambda);
    check_register(REG_ID);
    wait_mid_traffic();

    // Write in flight: either outcome, then no replay
    apb_reset_in_access(1'b1, lambda, 32'h0000_2222);
    apb_read(lambda, read_data);
    if (read_data !== 32'h0000_1111 && read_data !== 32'h0000_2222)
      fail($sformatf("lambda %03h reads %h after the APB reset, expected 1111 or 2222", lambda, read_data));
    if (read_data == 32'h0000_1111)
      note("write in flight at the APB reset was dropped");
    else
      note("write in flight at the APB reset took effect");
    shadow[lambda[11:2]] = read_data;
    apb_write(lambda, 32'h0000_3333, 4'b1111);
    check_register(lambda);

    // Read in flight
    apb_reset_in_access(1'b0, REG_STATUS, 32'h0);
    check_register(REG_ID);
    check_register(lambda);
    check_status(1'b0);
    check_all_registers();
  endtask

  task automatic run_register_checks();
    logic [31:0] pic_last_values [0:4];
    logic [31:0] read_data;
    logic [31:0] value;
    logic [3:0] strobe;
    logic [11:0] address;
    logic error;
    int modes_used;
    pic_last_values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h5A02_C305, 32'h0005_0003, 32'hFFF9_FFF8};

    // Reset values and unmapped offsets before the engine starts
    check_all_registers();
    check_status(1'b1);
    check_register(12'h044);
    check_register(12'h0FC);
    check_register(12'h1D0);
    check_register(12'hFFC);
    note("reset values read back");

    // Write PIC_LAST fields with random and full strobes, then restore the reset value
    foreach (pic_last_values[i]) begin
      apb_write(REG_PIC_LAST, pic_last_values[i], 4'(next_apb_random()));
      check_register(REG_PIC_LAST);
      apb_write(REG_PIC_LAST, pic_last_values[i], 4'b1111);
      check_register(REG_PIC_LAST);
    end
    apb_write(REG_PIC_LAST, 32'h0007_0007, 4'b1111);
    check_register(REG_PIC_LAST);
    note("PIC_LAST takes every field value");

    configure();
    wait (pred_taken > 0);
    note("register checks with the engine running");
    check_register(REG_ID);
    check_status(1'b0);

    // Rewrite every RW register in two halves with wrong values in the masked bytes
    for (int word = 0; word < 116; word++) begin
      address = 12'(4 * word);
      if (!is_writable(address))
        continue;
      value = shadow[word];
      strobe = 4'(next_apb_random());
      apb_write(address, (value & byte_mask(strobe)) | (~value & ~byte_mask(strobe)), strobe, 1'b1);
      apb_write(address, (value & ~byte_mask(strobe)) | (~value & byte_mask(strobe)), ~strobe);
      check_register(address);
      if (shadow[word] !== configured[word])
        fail($sformatf("register model of %03h changed to %h", address, shadow[word]));
    end
    check_status(1'b0);
    note("byte strobes checked on every RW register");

    // Write random values into registers the case does not use
    for (int spare = 0; spare < 6; spare++) begin
      address = unused_lambda(spare);
      if (address == 12'hFFF)
        break;
      repeat (3) begin
        apb_write(address, next_apb_random(), 4'(next_apb_random()));
        check_register(address);
      end
      apb_write(address, 32'hFFFF_FFFF, 4'b0000);
      check_register(address);
      apb_write(address | 12'h003, 32'h0000_ABCD, 4'b0011);
      check_register(address);
    end
    if (!configured[REG_CTRL[11:2]][1]) begin
      apb_write(REG_SKIP_SCALE, next_apb_random(), 4'b0110);
      check_register(REG_SKIP_SCALE);
      apb_write(REG_SKIP_SCALE, configured[REG_SKIP_SCALE[11:2]], 4'b1111);
    end
    modes_used = int'(configured[REG_NUM_MODES[11:2]][3:0]);
    for (int entry = modes_used; entry < 8; entry++) begin
      address = REG_MODE0 + 12'(4 * entry);
      apb_write(address, entry[0] ? 32'h0001_001A : 32'h0200_000A, 4'b1111);
      check_register(address);
      apb_write(address, configured[address[11:2]], 4'b1111);
    end
    check_register(REG_ID | 12'h003);

    // Refused accesses change nothing
    for (int i = 0; i < 4; i++) begin
      address = i == 0 ? 12'h044 : i == 1 ? 12'h0FC : i == 2 ? 12'h1D0 : 12'h800;
      apb_write(address, 32'h0000_0001, 4'b1111);
      check_register(address);
    end
    apb_write(REG_ID, 32'h0, 4'b1111);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1111);
    check_register(REG_ID);
    check_status(1'b0);
    for (int entry = 0; entry < 8; entry++) begin
      address = REG_MODE0 + 12'(4 * entry);
      value = configured[address[11:2]];
      apb_write(address, (value & 32'hFFFF_FF00) | (entry[0] ? 32'd11 : 32'd25), 4'b0001);
      apb_write(address, (value & 32'hFFFF_FFC0) | 32'd35, 4'b1111);
      apb_write(address, {6'h0, 10'h3FF, 16'h003F}, 4'b0101);
      check_register(address);
    end
    apb_write(REG_NUM_MODES, 32'h0, 4'b0001);
    apb_write(REG_NUM_MODES, 32'h9, 4'b1111);
    apb_write(REG_NUM_MODES, 32'hF, 4'b0001);
    check_register(REG_NUM_MODES);
    apb_access(1'b0, 12'h104 | 12'h800, 32'h0, 4'b0000, read_data, error);
    if (error !== 1'b1 || read_data !== 32'h0)
      fail($sformatf("read of unmapped 904: pslverr %b data %h", error, read_data));
    note("refused accesses checked");

    // Same configuration again while CTUs run
    configure();
    check_all_registers();
    check_status(1'b0);
    if (ctus_done >= ctu_count)
      note("the engine finished before the register checks did");
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  task automatic set_stalls(input int level, input bit bursts, input int late);
    for (int stream = 0; stream < 7; stream++)
      stall_level[stream] = level;
    stall_bursts = bursts;
    above_late_max = late;
  endtask

  function automatic bit streams_keep_up();
    foreach (added_stall[stream])
      if (added_stall[stream] > 0)
        return 0;
    return late_block == 0 && south_hold == 0;
  endfunction

  task automatic finish_case();
    int interval;
    int longest;

    wait (outputs_complete);
    note("every expected word seen, draining");
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (orig_index != orig_count || merge_word != merge_count || above_in_index != above_in_count)
      fail($sformatf("inputs not all taken: orig %0d/%0d merge %0d/%0d north %0d/%0d",
                     orig_index, orig_count, merge_word, merge_count, above_in_index, above_in_count));
    if (test_name == "rst_core" && core_resets != 3)
      fail("the core reset was not applied");
    if (test_name == "rst_short" && (core_resets != 5 || apb_resets != 2))
      fail($sformatf("%0d core and %0d APB resets applied, expected 5 and 2", core_resets, apb_resets));
    if (ctus_done != ctu_count)
      fail($sformatf("%0d CTUs ended with a last record, expected %0d", ctus_done, ctu_count));
    if (skips_seen != skip_count)
      fail($sformatf("%0d records with skip set, info.hex expects %0d", skips_seen, skip_count));
    check_status(1'b1);
    check_register(REG_ID);
    note($sformatf("case %s: %0d CTUs, %0d records, %0d prediction words, %0d cycles", case_name, ctus_done,
                   decision_index, pred_taken, cycle - case_start_cycle));
    if (test_name != "workload")
      return;

    // Longest interval between the last records of consecutive CTUs, from the third CTU on
    if (ctu_count < 3)
      fail("the workload needs at least three CTUs for ctu_cycles");
    longest = 0;
    for (int ctu = 2; ctu < ctu_count; ctu++) begin
      interval = int'(ctu_done_cycle[ctu] - ctu_done_cycle[ctu - 1]);
      note($sformatf("CTU %0d took %0d cycles", ctu, interval));
      if (interval > longest)
        longest = interval;
    end
    if (case_latencies[case_number] > 0) begin
      $display("CASE %s ctu_cycles %0d at partner latency %0d, not in the figure", case_name, longest, partner_latency);
    end else begin
      $display("CASE %s ctu_cycles %0d", case_name, longest);
      if (longest > figure_cycles)
        figure_cycles = longest;
    end

    // Hold no-skip cases at a partner latency of up to 16 to the cycle limit, unless
    // a plusarg slows a stream. The run fails after its last case, so that every
    // case's line is in the log.
    if (partner_latency <= BOUND_LATENCY && streams_keep_up() && !configured[REG_CTRL[11:2]][CTRL_EARLY_SKIP]
        && longest > CTU_CYCLE_LIMIT) begin
      note($sformatf("case %s: ctu_cycles %0d over the limit of %0d at partner latency %0d", case_name, longest,
                     CTU_CYCLE_LIMIT, partner_latency));
      bound_misses = $sformatf("%s %s@%0d:%0d", bound_misses, case_name, partner_latency, longest);
    end

    // Bound the power window by the first case
    if (case_number == 0) begin
      $display("FIGURE power_from_ns %0d", int'($floor(first_orig_time)));
      $display("FIGURE power_to_ns %0d", int'($ceil(last_record_time)));
    end

    // Give the figure once no later case runs at the run's latency, so that a
    // failing case further on still leaves it in the log
    foreach (case_latencies[later])
      if (later > case_number && case_latencies[later] == 0)
        return;
    if (figure_cycles >= 0 && !figure_printed) begin
      $display("FIGURE ctu_cycles %0d", figure_cycles);
      figure_printed = 1;
    end
  endtask

  // Split the case list into names and their own partner latencies (name@N)
  task automatic parse_cases();
    string entry;
    int start;
    int at;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i < case_list.len() && case_list[i] != ",")
        continue;
      entry = case_list.substr(start, i - 1);
      start = i + 1;
      at = -1;
      for (int k = 0; k < entry.len(); k++)
        if (entry[k] == "@")
          at = k;
      if (at == 0 || entry.len() == 0)
        fail($sformatf("case list '%s' has an empty name", case_list));
      if (at < 0) begin
        case_names.push_back(entry);
        case_latencies.push_back(0);
      end else begin
        case_names.push_back(entry.substr(0, at - 1));
        case_latencies.push_back(entry.substr(at + 1, entry.len() - 1).atoi());
        if (case_latencies[$] < 1)
          fail($sformatf("case %s: partner latency '%s' must be a number of 1 or more", case_names[$],
                         entry.substr(at + 1, entry.len() - 1)));
      end
    end
    if (case_names.size() > 1 && test_name != "workload")
      fail($sformatf("test %s takes one case, +case=%s names %0d", test_name, case_list, case_names.size()));
  endtask

  task automatic select_case(input int number);
    case_number = number;
    case_name = case_names[number];
    partner_latency = case_latencies[number] > 0 ? case_latencies[number] : run_latency;
    case_start_cycle = cycle;
    load_case();
    cycle_limit = 50000 + 30000 * ctu_count;
    if (case_names.size() > 1)
      note($sformatf("case %0d of %0d: %s, partner latency %0d cycles", number + 1, case_names.size(), case_name,
                     partner_latency));
  endtask

  // Hold the core in reset while the next case is loaded, then write its configuration
  task automatic start_next_case(input int number);
    repeat (16) @(posedge clk);
    wait_between_edges();
    assert_core_reset();
    note("core reset before the next case");
    select_case(number);
    repeat (64) @(posedge clk);
    release_core_reset();
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 'x;
    apb_pstrb = 4'b0000;
    apb_pprot = 3'b000;
    scan_en = 1'b0;
    scan_in = 8'h00;
    orig_valid = 1'b0;
    merge_valid = 1'b0;
    above_in_valid = 1'b0;
    recon_valid = 1'b0;
    pred_ready = 1'b0;
    decision_ready = 1'b0;
    above_out_ready = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "normal";
    if (!$value$plusargs("case=%s", case_list))
      case_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("partner_latency=%d", run_latency))
      run_latency = PARTNER_LATENCY;
    if (run_latency < 1)
      fail($sformatf("partner latency %0d: the partner can start a return no earlier than the cycle after the PB's last word", run_latency));
    if (!$value$plusargs("late_block=%d", late_block))
      late_block = 0;
    if (late_block < 0)
      fail($sformatf("late_block %0d: give 0 for the usual latency or a latency of 1 or more", late_block));
    if (!$value$plusargs("south_hold=%d", south_hold))
      south_hold = 0;
    if (south_hold < 0)
      fail($sformatf("south_hold %0d is negative", south_hold));

    // Read the added stalls in 256ths of cycles
    void'($value$plusargs("merge_stall=%d", added_stall[MERGE]));
    void'($value$plusargs("recon_stall=%d", added_stall[RECON]));
    void'($value$plusargs("pred_stall=%d", added_stall[PRED]));
    void'($value$plusargs("decision_stall=%d", added_stall[DECISION]));
    foreach (added_stall[stream])
      if (added_stall[stream] < 0 || added_stall[stream] > 255)
        fail($sformatf("added stall of %0d/256 on stream %0d: give 0 to 255", added_stall[stream], stream));
    added_random_state = 32'h2545_F491 ^ (seed << 4);
    random_state = 32'h9E37_79B9 ^ seed;
    apb_random_state = 32'h7F4A_7C15 ^ (seed << 8);
    set_stalls(32, 1'b0, 0);
    case (test_name)
      "workload": set_stalls(0, 1'b0, 0);
      "stall": set_stalls(128, 1'b1, 2048);
      "normal", "apb", "rst_core", "rst_apb", "rst_short": set_stalls(32, 1'b0, 256);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("test %s, case %s, seed %0d, clk period %0.5f ns, partner latency %0d cycles", test_name, case_list, seed,
                   clk_period, run_latency));
    if (late_block > 0 || south_hold > 0 || added_stall[MERGE] > 0 || added_stall[RECON] > 0 || added_stall[PRED] > 0
        || added_stall[DECISION] > 0)
      note($sformatf("block 3 latency %0d, south hold %0d, added stalls merge %0d recon %0d pred %0d decision %0d in 256",
                     late_block, south_hold, added_stall[MERGE], added_stall[RECON], added_stall[PRED], added_stall[DECISION]));
    shadow_reset();
    parse_cases();
    select_case(0);

    apply_initial_resets();
    check_register(REG_ID);
    foreach (case_names[number]) begin
      if (number > 0)
        start_next_case(number);
      case (test_name)
        "apb": run_register_checks();
        "rst_core": run_core_reset();
        "rst_apb": run_apb_reset();
        "rst_short": run_short_resets();
        default: run_plain();
      endcase
      finish_case();
    end
    if (bound_misses != "") begin
      case_name = case_list;
      fail($sformatf("ctu_cycles over %0d with early skip off and a partner latency of %0d or less (case@latency:cycles):%s",
                     CTU_CYCLE_LIMIT, BOUND_LATENCY, bound_misses));
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
