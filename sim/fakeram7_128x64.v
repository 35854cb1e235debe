// 128x64 SRAM behavioral model

module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] mem [0:127];
  reg [63:0] read_word;

  // Read old word, then overwrite on a write
  always @(posedge clk) begin
    if (ce_in) begin
      read_word <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      read_word <= {64{1'bx}};
    end
  end

  assign rd_out = read_word;

endmodule
