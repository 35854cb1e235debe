// Control outputs after reset, from unknown inputs

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.94117;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CONTROLS = 9;
  localparam int REPORTED = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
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
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .orig_data       (orig_data),
    .orig_valid      (orig_valid),
    .orig_ready      (orig_ready),
    .orig_ctu_x      (orig_ctu_x),
    .orig_ctu_y      (orig_ctu_y),
    .orig_qp         (orig_qp),
    .merge_data      (merge_data),
    .merge_valid     (merge_valid),
    .merge_ready     (merge_ready),
    .merge_index     (merge_index),
    .pred_data       (pred_data),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready),
    .pred_depth      (pred_depth),
    .pred_x          (pred_x),
    .pred_y          (pred_y),
    .pred_last       (pred_last),
    .recon_data      (recon_data),
    .recon_valid     (recon_valid),
    .recon_ready     (recon_ready),
    .decision_data   (decision_data),
    .decision_valid  (decision_valid),
    .decision_ready  (decision_ready),
    .above_in_data   (above_in_data),
    .above_in_valid  (above_in_valid),
    .above_in_ready  (above_in_ready),
    .above_out_data  (above_out_data),
    .above_out_valid (above_out_valid),
    .above_out_ready (above_out_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Control outputs under watch
  wire [CONTROLS-1:0] control = {orig_ready, merge_ready, pred_valid, recon_ready, decision_valid,
                                 above_in_ready, above_out_valid, apb_pready, apb_pslverr};

  function automatic string control_name(input int index);
    case (index)
      8: return "orig_ready";
      7: return "merge_ready";
      6: return "pred_valid";
      5: return "recon_ready";
      4: return "decision_valid";
      3: return "above_in_ready";
      2: return "above_out_valid";
      1: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  int cycles;
  bit running = 1'b0;
  int checked = 0;
  int unknown = 0;
  int after_release = 0;

  // Every input but the clocks, the resets and the scan mode pin
  task automatic unknown_inputs();
    orig_data = 'x;
    orig_valid = 1'bx;
    orig_ctu_x = 'x;
    orig_ctu_y = 'x;
    orig_qp = 'x;
    merge_data = 'x;
    merge_valid = 1'bx;
    merge_index = 'x;
    pred_ready = 1'bx;
    recon_data = 'x;
    recon_valid = 1'bx;
    decision_ready = 1'bx;
    above_in_data = 'x;
    above_in_valid = 1'bx;
    above_out_ready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
    scan_in = 'x;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Words that move at a rising edge
  bit orig_moved;
  bit merge_moved;
  bit above_moved;
  bit recon_moved;
  int owed = 0;
  int moved_in = 0;
  int moved_out = 0;
  int answered = 0;

  always @(posedge clk) begin
    if (running) begin
      orig_moved <= orig_valid & orig_ready;
      merge_moved <= merge_valid & merge_ready;
      above_moved <= above_in_valid & above_in_ready;
      recon_moved <= recon_valid & recon_ready;
      owed <= owed + int'(pred_valid & pred_ready) - int'(recon_valid & recon_ready);
      moved_in <= moved_in + int'(orig_valid & orig_ready) + int'(merge_valid & merge_ready)
                  + int'(above_in_valid & above_in_ready) + int'(recon_valid & recon_ready);
      moved_out <= moved_out + int'(pred_valid & pred_ready) + int'(decision_valid & decision_ready)
                   + int'(above_out_valid & above_out_ready);
    end
  end

  // Senders hold a word until it moves; the partner returns one word for each word taken
  always @(negedge clk) begin
    if (running) begin
      if (!orig_valid || orig_moved) begin
        orig_valid = $urandom_range(3) != 0;
        orig_data = random_word();
      end
      if (!merge_valid || merge_moved) begin
        merge_valid = $urandom_range(3) != 0;
        merge_data = random_word();
      end
      if (!above_in_valid || above_moved) begin
        above_in_valid = $urandom_range(1);
        above_in_data = {$urandom, $urandom};
      end
      if (!recon_valid || recon_moved) begin
        recon_valid = owed > 0 && $urandom_range(1);
        recon_data = random_word();
      end
      pred_ready = $urandom_range(1);
      decision_ready = $urandom_range(1);
      above_out_ready = $urandom_range(1);
      scan_in = $urandom;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] offset, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = offset;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1 && running);
    answered += int'(apb_pready === 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Random reads and writes of mapped and unmapped offsets, after CTRL has started the engine
  task automatic apb_traffic();
    logic [11:0] offsets [8] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h104, 12'h0F0};
    logic [11:0] offset;
    bit write;

    // Set ENABLE and keep strong smoothing; CTRL is then only read, so the engine keeps running
    apb_access(1'b1, 12'h004, 32'h0000_0005);
    forever begin
      offset = offsets[$urandom_range(7)];
      write = (offset != 12'h004) && $urandom_range(1);
      apb_access(write, offset, $urandom);
    end
  endtask

  // Check every control output at each falling clock edge after the release
  always @(negedge clk) begin
    if (running) begin
      after_release++;
      for (int index = 0; index < CONTROLS; index++) begin
        checked++;
        if ($isunknown(control[index])) begin
          unknown++;
          if (unknown <= REPORTED) begin
            $error("xcheck: %s is %b at %.3f ns, cycle %0d after the release", control_name(index), control[index],
                   $realtime, after_release);
          end
        end
      end
      if (after_release % 100 == 0) begin
        $display("xcheck: %0d cycles after the release, %0d unknown samples so far", after_release, unknown);
      end
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    // scan_en selects the mode, so it stays at its functional value
    scan_en = 1'b0;
    unknown_inputs();

    // Hold both resets with every other input unknown
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    $display("xcheck: resets held for %0d pclk cycles with the inputs unknown", RESET_PCLK_CYCLES);

    // Release both with the senders idle, then random traffic
    @(negedge clk);
    orig_valid = 1'b0;
    merge_valid = 1'b0;
    above_in_valid = 1'b0;
    recon_valid = 1'b0;
    orig_ctu_x = 8'd0;
    orig_ctu_y = 8'd0;
    orig_qp = 6'($urandom_range(51));
    merge_index = 3'($urandom_range(7));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    running = 1'b1;
    $display("xcheck: released at %.3f ns, checking %0d cycles", $realtime, cycles);
    fork
      apb_traffic();
      wait (after_release >= cycles);
    join_any
    disable fork;
    running = 1'b0;

    $display("xcheck: %0d words in and %0d out, %0d APB accesses answered", moved_in, moved_out, answered);
    $display("xcheck: %0d samples of %0d control outputs over %0d cycles, %0d unknown", checked, CONTROLS,
             after_release, unknown);
    if (unknown != 0) $error("xcheck: %0d unknown control output samples", unknown);
    $display("XCHECK DONE checked=%0d unknown=%0d", checked, unknown);
    $finish;
  end

endmodule
