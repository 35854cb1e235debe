// Scan shift through the netlist

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  logic [7:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;
  real period_ns;

  // Functional inputs are held still, because a shift must not depend on them
  tempest_rdo dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .orig_data       ('0),
    .orig_valid      (1'b0),
    .orig_ready      (),
    .orig_ctu_x      ('0),
    .orig_ctu_y      ('0),
    .orig_qp         ('0),
    .merge_data      ('0),
    .merge_valid     (1'b0),
    .merge_ready     (),
    .merge_index     ('0),
    .pred_data       (),
    .pred_valid      (),
    .pred_ready      (1'b0),
    .pred_depth      (),
    .pred_x          (),
    .pred_y          (),
    .pred_last       (),
    .recon_data      ('0),
    .recon_valid     (1'b0),
    .recon_ready     (),
    .decision_data   (),
    .decision_valid  (),
    .decision_ready  (1'b0),
    .above_in_data   ('0),
    .above_in_valid  (1'b0),
    .above_in_ready  (),
    .above_out_data  (),
    .above_out_valid (),
    .above_out_ready (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_pstrb       ('0),
    .apb_pprot       ('0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks in step at the shift period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // Drive a pattern bit and record the chain outputs at every falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $error("scan shift: no +pattern= file");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $error("scan shift: +cycles= missing or above %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    $display("scan shift: %0d cycles of %.1f ns, scan_en high", cycles, period_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 999) $display("scan shift: %0d cycles", cycle + 1);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
