// Rate cost table of a CTU

module cost_table
  import rdo_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ctu_start,
  input  logic [15:0] cfg_lambda,
  input  logic [79:0] cfg_rates,
  input  logic [9:0]  cfg_merge_rate,
  input  logic [9:0]  cfg_split_rate,
  input  logic [15:0] cfg_skip_scale,
  output logic        ready,
  output logic [15:0] mode_cost [MAX_MODES],
  output logic [15:0] merge_cost [8],
  output logic [15:0] split_cost,
  output logic [23:0] skip_threshold
);

  // Entries 0 to 7 are the shortlist rates, 8 to 15 the merge rate of each
  // merge index, 16 the split rate and 17 the skip threshold.
  localparam int ENTRIES = 18;

  // step through the entries from the cycle after ctu_start, when the copied configuration is valid
  logic       running;
  logic [4:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      entry <= '0;
    end else if (ctu_start) begin
      running <= 1'b1;
      entry <= '0;
    end else if (running) begin
      running <= entry != 5'(ENTRIES - 1);
      entry <= entry + 5'd1;
    end
  end

  // choose the operand
  logic [15:0] operand;
  logic        operand_valid;
  logic [4:0]  operand_entry;
  logic [15:0] operand_value;

  always_comb begin
    if (entry < 5'd8) begin
      operand = {6'd0, cfg_rates[10*entry[2:0] +: 10]};
    end else if (entry < 5'd16) begin
      operand = {5'd0, {1'b0, cfg_merge_rate} + {5'd0, entry[2:0], 3'd0}};
    end else if (entry == 5'd16) begin
      operand = {6'd0, cfg_split_rate};
    end else begin
      operand = cfg_skip_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= running && !ctu_start;
    end
  end

  always_ff @(posedge clk) begin
    operand_entry <= entry;
    operand_value <= operand;
  end

  // multiply by lambda, one operand byte at a time, and add the halves a cycle later
  logic        half_valid;
  logic [4:0]  half_entry;
  logic [23:0] low_half;
  logic [23:0] high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= operand_valid && !ctu_start;
    end
  end

  always_ff @(posedge clk) begin
    half_entry <= operand_entry;
    low_half <= 24'(cfg_lambda) * 24'(operand_value[7:0]);
    high_half <= 24'(cfg_lambda) * 24'(operand_value[15:8]);
  end

  logic        product_valid;
  logic [4:0]  product_entry;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= half_valid && !ctu_start;
    end
  end

  always_ff @(posedge clk) begin
    product_entry <= half_entry;
    product <= 32'(low_half) + {high_half, 8'd0};
  end

  // Round and store. The skip threshold needs no clamp to 2^24 - 1, because a
  // 16 x 16-bit product shifted by 8 stays below it.
  logic [15:0] rounded;

  assign rounded = 16'((product + 32'd1024) >> 11);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_entry < 5'd8) begin
        mode_cost[product_entry[2:0]] <= rounded;
      end else if (product_entry < 5'd16) begin
        merge_cost[product_entry[2:0]] <= rounded;
      end else if (product_entry == 5'd16) begin
        split_cost <= rounded;
      end else begin
        skip_threshold <= product[31:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctu_start) begin
      ready <= 1'b0;
    end else if (product_valid && product_entry == 5'(ENTRIES - 1)) begin
      ready <= 1'b1;
    end
  end

endmodule
