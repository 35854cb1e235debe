// Lane window shifter

module lane_shift #(
  parameter int ELEMENT_WIDTH = 8,
  parameter int IN_ELEMENTS = 113,
  parameter int OUT_ELEMENTS = 8,
  parameter int SHIFT_BITS = 7
) (
  input  logic [ELEMENT_WIDTH*IN_ELEMENTS-1:0]  source,
  input  logic [SHIFT_BITS-1:0]                 shift,
  output logic [ELEMENT_WIDTH*OUT_ELEMENTS-1:0] window
);

  localparam int W = ELEMENT_WIDTH;
  localparam int REACH = OUT_ELEMENTS + (1 << SHIFT_BITS) - 1;

  // pad the source with zeros up to the farthest reachable element
  logic [W*REACH-1:0] padded;

  for (genvar j = 0; j < REACH; j++) begin : g_source
    if (j < IN_ELEMENTS) begin : g_inside
      assign padded[W*j +: W] = source[W*j +: W];
    end else begin : g_outside
      assign padded[W*j +: W] = '0;
    end
  end

  // Shift by the largest step first, so that each level is narrower than the one before.
  for (genvar k = SHIFT_BITS - 1; k >= 0; k--) begin : g_level
    localparam int WIDTH = OUT_ELEMENTS + (1 << k) - 1;
    localparam int SOURCE_WIDTH = OUT_ELEMENTS + (2 << k) - 1;
    logic [W*SOURCE_WIDTH-1:0] above;
    logic [W*WIDTH-1:0]        value;
    if (k == SHIFT_BITS - 1) begin : g_top
      assign above = padded;
    end else begin : g_inner
      assign above = g_level[k+1].value;
    end
    assign value = shift[k] ? above[W*SOURCE_WIDTH-1 -: W*WIDTH] : above[W*WIDTH-1:0];
  end

  assign window = g_level[0].value;

endmodule
