// Reference window unit bench

module ref_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES_MAX = 4096;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          load;
  logic [1:0]    load_depth;
  logic          strong_enable;
  logic [1031:0] raw_line;
  logic [32:0]   available;
  logic          window_valid;
  logic [1:0]    window_depth;
  logic [1031:0] line;
  logic [1031:0] filt;
  logic [25:0]   dc_halves;

  logic [1067:0] stimulus [CASES_MAX];
  logic [2089:0] expected [CASES_MAX];
  logic [31:0]   vector_count [1];
  int            errors = 0;
  int            checked = 0;
  string         folder;

  always #0.5 clk = ~clk;

  // the line under test goes to its depth, and the other depths see noise
  logic [3:0][1031:0] raw;
  logic [3:0][32:0]   flags;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      raw[d] = (load_depth == 2'(d)) ? raw_line : {129{8'hA5}};
      flags[d] = (load_depth == 2'(d)) ? available : 33'h0_F0F0_F0F0;
    end
  end

  ref_window u_window (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .load             (load),
    .load_depth       (load_depth),
    .load_pick        ({4{4'd1 << load_depth}}),
    .strong_enable    (strong_enable),
    .raw_wide0        (raw[0]),
    .raw_wide1        (raw[1]),
    .raw_middle       (raw[2][519:0]),
    .raw_narrow       (raw[3][263:0]),
    .available_wide0  (flags[0]),
    .available_wide1  (flags[1]),
    .available_middle (flags[2][16:0]),
    .available_narrow (flags[3][8:0]),
    .window_valid     (window_valid),
    .window_depth     (window_depth),
    .line             (line),
    .filt             (filt),
    .dc_halves        (dc_halves)
  );

  // compare the first 4N + 1 samples of a line
  task automatic compare(input string name, input int size, input int index, input logic [1031:0] got,
                         input logic [1031:0] want);
    logic [1031:0] mask;
    mask = '0;
    for (int i = 0; i < 4 * size + 1; i++) begin
      mask[8*i +: 8] = 8'hFF;
    end
    if ((got & mask) !== (want & mask)) begin
      errors++;
      if (errors <= 5) begin
        $display("MISMATCH size %0d case %0d %s", size, index, name);
        $display("  expected %h", want & mask);
        $display("  got      %h", got & mask);
      end
    end
  endtask

  task automatic run_size(input int size);
    int count;
    logic [2089:0] want;
    vector_count[0] = 0;
    $readmemh({folder, "/count_", $sformatf("%0d", size), ".hex"}, vector_count);
    $readmemh({folder, "/stimulus_", $sformatf("%0d", size), ".hex"}, stimulus);
    $readmemh({folder, "/expected_", $sformatf("%0d", size), ".hex"}, expected);
    count = int'(vector_count[0]);
    if (count == 0 || count > CASES_MAX) begin
      $display("FAIL no vectors for size %0d in %s", size, folder);
      $fatal(1);
    end
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      raw_line = stimulus[i][1031:0];
      available = stimulus[i][1032 +: 33];
      strong_enable = stimulus[i][1065];
      load_depth = stimulus[i][1066 +: 2];
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      raw_line = '0;
      available = '0;
      want = expected[i];
      if (!window_valid || window_depth != stimulus[i][1066 +: 2]) begin
        errors++;
        $display("MISMATCH size %0d case %0d window valid %b depth %0d", size, i, window_valid, window_depth);
      end
      compare("line", size, i, line, want[1031:0]);
      compare("filtered line", size, i, filt, want[1032 +: 1032]);
      if (dc_halves !== want[2064 +: 26]) begin
        errors++;
        $display("MISMATCH size %0d case %0d dc halves expected %h got %h", size, i, want[2064 +: 26], dc_halves);
      end
      checked++;
    end
    $display("size %0d: %0d cases checked", size, count);
  endtask

  initial begin
    load = 1'b0;
    load_depth = 2'd0;
    strong_enable = 1'b0;
    raw_line = '0;
    available = '0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL give the vector folder as +vectors=DIR");
      $fatal(1);
    end
    repeat (3) @(posedge clk);
    rst = 1'b0;
    run_size(8);
    run_size(16);
    run_size(32);
    if (errors != 0) begin
      $display("FAIL %0d mismatches in %0d cases", errors, checked);
      $fatal(1);
    end
    $display("PASS %0d cases", checked);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL watchdog");
    $fatal(1);
  end
endmodule
