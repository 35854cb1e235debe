// Memory and clock gate model testbench

`timescale 1ns/1ps

module models_tb;

  localparam int CYCLES = 20000;

  int unsigned seed;
  bit [31:0]   random_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns FAIL: %s", $realtime, message);
  endtask

  // Tell a four-state simulator from a two-state one
  logic probe;
  bit   four_state;

  initial begin
    probe      = 1'bx;
    four_state = $isunknown(probe);
  end

  // Memories
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [6:0]   narrow_addr = '0;
  logic [63:0]  narrow_wdata = '0;
  logic [63:0]  narrow_rdata;

  sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  sram_128x64 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  logic [127:0] wide_shadow [256];
  logic [63:0]  narrow_shadow [128];

  // Clock gate
  logic enable      = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   expected_edges = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    if ($realtime > 2.0)
      gated_edges++;
    if (clk !== 1'b1)
      fail("gated clock rose while clk was low");
  end

  // Drive the gate enables from flip-flops, as the design does
  bit gate_expected;

  always @(posedge clk) begin
    gate_expected = enable | test_enable;
    if ($realtime > 2.0 && gate_expected)
      expected_edges++;
    #0.25;
    if ($realtime > 2.0 && gated_clk !== gate_expected)
      fail($sformatf("gated clock %b in the high phase, expected %b", gated_clk, gate_expected));
    enable      <= random32() % 3 != 0;
    test_enable <= random32() % 8 == 0;
  end

  always @(negedge clk) begin
    #0.25;
    if (gated_clk !== 1'b0)
      fail("gated clock high in the low phase");
  end

  // Check one memory access one cycle after it is driven
  task automatic wide_step(input bit ce, input bit we, input logic [7:0] addr, input logic [127:0] data);
    logic [127:0] expected;
    wide_ce    = ce;
    wide_we    = we;
    wide_addr  = addr;
    wide_wdata = data;
    expected   = wide_shadow[addr];
    if (ce && we)
      wide_shadow[addr] = data;
    @(negedge clk);
    if (ce && wide_rdata !== expected)
      fail($sformatf("256x128 read of %0d gave %h, expected %h", addr, wide_rdata, expected));
    if (!ce && four_state && !$isunknown(wide_rdata))
      fail("256x128 output known after a cycle without ce");
  endtask

  task automatic narrow_step(input bit ce, input bit we, input logic [6:0] addr, input logic [63:0] data);
    logic [63:0] expected;
    narrow_ce    = ce;
    narrow_we    = we;
    narrow_addr  = addr;
    narrow_wdata = data;
    expected     = narrow_shadow[addr];
    if (ce && we)
      narrow_shadow[addr] = data;
    @(negedge clk);
    if (ce && narrow_rdata !== expected)
      fail($sformatf("128x64 read of %0d gave %h, expected %h", addr, narrow_rdata, expected));
    if (!ce && four_state && !$isunknown(narrow_rdata))
      fail("128x64 output known after a cycle without ce");
  endtask

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h85EB_CA6B ^ seed;
    void'(random32());
    $display("models: seed %0d, four-state %0d", seed, four_state);
    @(negedge clk);

    // Fill both memories
    for (int addr = 0; addr < 256; addr++)
      wide_step(1'b1, 1'b1, 8'(addr), random128());
    for (int addr = 0; addr < 128; addr++)
      narrow_step(1'b1, 1'b1, 7'(addr), {random32(), random32()});
    $display("models: memories filled");

    // Overwrite with zeros, then read back
    wide_step(1'b1, 1'b1, 8'd5, 128'd0);
    wide_step(1'b1, 1'b0, 8'd5, random128());
    narrow_step(1'b1, 1'b1, 7'd9, 64'd0);
    narrow_step(1'b1, 1'b0, 7'd9, 64'hFFFF_FFFF_FFFF_FFFF);

    // Random traffic on a few addresses
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      fork
        wide_step(random32() % 4 != 0, random32() % 2 == 0, 8'(random32() % 6), random128());
        narrow_step(random32() % 4 != 0, random32() % 2 == 0, 7'(random32() % 6), {random32(), random32()});
      join
    end
    $display("models: random memory traffic checked");

    if (gated_edges != expected_edges || expected_edges == 0)
      fail($sformatf("gated clock gave %0d edges, expected %0d", gated_edges, expected_edges));
    $display("models: clock gate gave %0d of %0d edges", gated_edges, expected_edges);

    if (errors == 0) begin
      $display("MODELS UNIT PASS");
    end else begin
      $display("MODELS UNIT FAIL: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
