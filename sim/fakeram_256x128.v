// 256x128 SRAM behavioral model

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg [127:0] read_word;

  // Read old word, then overwrite on a write
  always @(posedge clk) begin
    if (ce_in) begin
      read_word <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      read_word <= {128{1'bx}};
    end
  end

  assign rd_out = read_word;

endmodule
