// APB to core clock bridge

module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr
);

  // Synchronize resets into both domains
  logic apb_reset_pclk_n;
  logic core_reset_pclk_n;
  logic core_reset_level_n;
  logic apb_reset_clk_n;

  reset_sync u_apb_reset_pclk (
    .clk        (pclk),
    .arst_n     (presetn),
    .rst_n_sync (apb_reset_pclk_n)
  );

  reset_sync u_core_reset_pclk (
    .clk        (pclk),
    .arst_n     (rst_n),
    .rst_n_sync (core_reset_pclk_n)
  );

  reset_level_sync u_core_level_pclk (
    .clk         (pclk),
    .arst_n      (rst_n),
    .rst_n_level (core_reset_level_n)
  );

  reset_sync u_apb_reset_clk (
    .clk        (clk),
    .arst_n     (presetn),
    .rst_n_sync (apb_reset_clk_n)
  );

  // The answer and handshake registers take the core reset from its level copy, so
  // that at each edge they all act on one value of it. A launch also waits while
  // the reset is asserted and not yet copied, so that no access starts on a core
  // side that has already been reset.
  logic apb_reset;
  logic core_reset_seen;
  logic core_reset_level;
  logic clear_pclk;
  logic clear_clk;

  assign apb_reset        = ~apb_reset_pclk_n;
  assign core_reset_seen  = ~core_reset_pclk_n;
  assign core_reset_level = ~core_reset_level_n;
  assign clear_pclk       = apb_reset | core_reset_level;
  assign clear_clk        = ~rst_core_n | ~apb_reset_clk_n;

  // APB side
  logic        request_toggle;
  logic        busy;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;
  logic        acknowledge_toggle;
  logic [31:0] return_rdata;
  logic        return_slverr;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .clear (clear_pclk),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // Toggles rest at 1 after a clear, and a cleared synchronizer reads 0. Launch
  // only once the core side's resting acknowledge has crossed, so that a stale
  // toggle is never taken for an answer.
  logic launch;
  logic answered;
  logic refused;

  assign launch   = apb_psel & ~pready_q & ~busy & ~core_reset_seen & (acknowledge_sync == acknowledge_seen);
  assign answered = busy & (acknowledge_sync != acknowledge_seen);
  assign refused  = apb_psel & ~pready_q & core_reset_level;

  always_ff @(posedge pclk) begin
    if (clear_pclk) begin
      request_toggle   <= 1'b1;
      busy             <= 1'b0;
      acknowledge_seen <= 1'b1;
    end else begin
      if (launch) begin
        request_toggle <= ~request_toggle;
        busy           <= 1'b1;
      end
      if (answered) begin
        acknowledge_seen <= acknowledge_sync;
        busy             <= 1'b0;
      end
    end
  end

  // Hold the access while it is in flight
  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_strb  <= apb_pstrb;
    end
  end

  // Complete the access
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q <= answered | refused;
      if (refused) begin
        pslverr_q <= 1'b1;
        prdata_q  <= '0;
      end else if (answered) begin
        pslverr_q <= return_slverr;
        prdata_q  <= return_rdata;
      end
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  // Core side
  logic        request_sync;
  logic        request_seen;
  logic        request_armed;
  logic        request_new;
  logic        valid_q;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;

  sync_2ff u_request_sync (
    .clk   (clk),
    .clear (clear_clk),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Arm only on a 1 that has crossed after a clear. The APB side may clear its
  // toggle later than this side, and a stale toggle would replay the held access.
  assign request_new = request_armed & (request_sync != request_seen);

  always_ff @(posedge clk) begin
    if (clear_clk) begin
      request_seen       <= 1'b1;
      request_armed      <= 1'b0;
      valid_q            <= 1'b0;
      acknowledge_toggle <= 1'b1;
    end else begin
      request_armed <= request_armed | request_sync;
      valid_q       <= request_new;
      if (request_new)
        request_seen <= request_sync;
      if (ack)
        acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // Capture the held access
  always_ff @(posedge clk) begin
    if (request_new) begin
      write_q <= hold_write;
      addr_q  <= hold_addr;
      wdata_q <= hold_wdata;
      strb_q  <= hold_strb;
    end
  end

  // Hold the answer for the APB side
  always_ff @(posedge clk) begin
    if (ack) begin
      return_rdata  <= ack_rdata;
      return_slverr <= ack_slverr;
    end
  end

  assign req_valid = valid_q;
  assign req_write = write_q;
  assign req_addr  = {addr_q, 2'b00};
  assign req_wdata = wdata_q;
  assign req_strb  = strb_q;

endmodule
