// Configuration and status registers

module rdo_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_slverr,
  input  logic        sts_busy,
  input  logic        sts_ctu_done,
  output logic        cfg_enable,
  output logic        cfg_early_skip,
  output logic        cfg_strong,
  output logic [7:0]  cfg_pic_width,
  output logic [7:0]  cfg_pic_height,
  output logic [2:0]  cfg_last_width,
  output logic [2:0]  cfg_last_height,
  output logic [3:0]  cfg_num_modes,
  output logic [9:0]  cfg_merge_rate,
  output logic [9:0]  cfg_split_rate,
  output logic [15:0] cfg_skip_scale,
  output logic [47:0] cfg_modes,
  output logic [79:0] cfg_rates,
  input  logic [5:0]  lambda_qp,
  output logic [15:0] lambda_value
);

  localparam logic [31:0] ID_VALUE = 32'h5244_4F01;
  localparam int LAMBDA_COUNT = 52;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_PIC_SIZE   = 10'h003;
  localparam logic [9:0] WORD_NUM_MODES  = 10'h004;
  localparam logic [9:0] WORD_MERGE_RATE = 10'h005;
  localparam logic [9:0] WORD_SPLIT_RATE = 10'h006;
  localparam logic [9:0] WORD_SKIP_SCALE = 10'h007;
  localparam logic [9:0] WORD_PIC_LAST   = 10'h010;

  localparam logic [5:0] MODE_RESET [8] = '{6'd0, 6'd1, 6'd26, 6'd10, 6'd2, 6'd34, 6'd6, 6'd30};

  logic        ctrl_enable;
  logic        ctrl_early_skip;
  logic        ctrl_strong;
  logic [7:0]  pic_width;
  logic [7:0]  pic_height;
  logic [2:0]  last_width;
  logic [2:0]  last_height;
  logic [3:0]  num_modes;
  logic [9:0]  merge_rate;
  logic [9:0]  split_rate;
  logic [15:0] skip_scale;
  logic [7:0][5:0]               mode_table;
  logic [7:0][9:0]               rate_table;
  logic [LAMBDA_COUNT-1:0][15:0] lambda_table;
  logic [15:0] ctu_count;

  // Decode word offset
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_pic_size;
  logic       hit_num_modes;
  logic       hit_merge_rate;
  logic       hit_split_rate;
  logic       hit_skip_scale;
  logic       hit_pic_last;
  logic       hit_mode;
  logic       hit_lambda;
  logic [2:0] mode_index;
  logic [5:0] lambda_index;

  assign word           = req_addr[11:2];
  assign hit_id         = word == WORD_ID;
  assign hit_ctrl       = word == WORD_CTRL;
  assign hit_status     = word == WORD_STATUS;
  assign hit_pic_size   = word == WORD_PIC_SIZE;
  assign hit_num_modes  = word == WORD_NUM_MODES;
  assign hit_merge_rate = word == WORD_MERGE_RATE;
  assign hit_split_rate = word == WORD_SPLIT_RATE;
  assign hit_skip_scale = word == WORD_SKIP_SCALE;
  assign hit_pic_last   = word == WORD_PIC_LAST;
  assign hit_mode       = word[9:3] == 7'h01;
  assign hit_lambda     = (word[9:6] == 4'h1) && (word[5:0] < 6'(LAMBDA_COUNT));
  assign mode_index     = word[2:0];
  assign lambda_index   = word[5:0];

  // Check written values
  logic [5:0] new_mode;
  logic [3:0] new_num_modes;
  logic       mode_legal;
  logic       num_modes_legal;

  assign new_mode        = req_wdata[5:0];
  assign new_num_modes   = req_wdata[3:0];
  assign mode_legal      = (new_mode <= 6'd10) || ((new_mode >= 6'd26) && (new_mode <= 6'd34));
  assign num_modes_legal = (new_num_modes >= 4'd1) && (new_num_modes <= 4'd8);

  // Classify the access
  logic mapped;
  logic read_only;
  logic bad_value;
  logic error;
  logic write;

  assign mapped    = hit_id | hit_ctrl | hit_status | hit_pic_size | hit_num_modes | hit_merge_rate
                   | hit_split_rate | hit_skip_scale | hit_pic_last | hit_mode | hit_lambda;
  assign read_only = hit_id | hit_status;
  assign bad_value = req_strb[0] & ((hit_mode & ~mode_legal) | (hit_num_modes & ~num_modes_legal));
  assign error     = ~mapped | (req_write & (read_only | bad_value));
  assign write     = req_valid & req_write & ~error;

  // Scalar registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable     <= 1'b0;
      ctrl_early_skip <= 1'b0;
      ctrl_strong     <= 1'b1;
      pic_width       <= 8'd1;
      pic_height      <= 8'd1;
      last_width      <= 3'd7;
      last_height     <= 3'd7;
      num_modes       <= 4'd8;
      merge_rate      <= '0;
      split_rate      <= '0;
      skip_scale      <= '0;
    end else if (write) begin
      if (hit_ctrl && req_strb[0]) begin
        ctrl_enable     <= req_wdata[0];
        ctrl_early_skip <= req_wdata[1];
        ctrl_strong     <= req_wdata[2];
      end
      if (hit_pic_size && req_strb[0])
        pic_width <= req_wdata[7:0];
      if (hit_pic_size && req_strb[2])
        pic_height <= req_wdata[23:16];
      if (hit_pic_last && req_strb[0])
        last_width <= req_wdata[2:0];
      if (hit_pic_last && req_strb[2])
        last_height <= req_wdata[18:16];
      if (hit_num_modes && req_strb[0])
        num_modes <= new_num_modes;
      if (hit_merge_rate && req_strb[0])
        merge_rate[7:0] <= req_wdata[7:0];
      if (hit_merge_rate && req_strb[1])
        merge_rate[9:8] <= req_wdata[9:8];
      if (hit_split_rate && req_strb[0])
        split_rate[7:0] <= req_wdata[7:0];
      if (hit_split_rate && req_strb[1])
        split_rate[9:8] <= req_wdata[9:8];
      if (hit_skip_scale && req_strb[0])
        skip_scale[7:0] <= req_wdata[7:0];
      if (hit_skip_scale && req_strb[1])
        skip_scale[15:8] <= req_wdata[15:8];
    end
  end

  // Shortlist entries
  for (genvar i = 0; i < 8; i++) begin : g_mode
    logic selected;

    assign selected = write && hit_mode && (mode_index == 3'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        mode_table[i] <= MODE_RESET[i];
        rate_table[i] <= '0;
      end else if (selected) begin
        if (req_strb[0])
          mode_table[i] <= new_mode;
        if (req_strb[2])
          rate_table[i][7:0] <= req_wdata[23:16];
        if (req_strb[3])
          rate_table[i][9:8] <= req_wdata[25:24];
      end
    end

    assign cfg_modes[6*i +: 6]  = mode_table[i];
    assign cfg_rates[10*i +: 10] = rate_table[i];
  end

  // Lambda table
  for (genvar q = 0; q < LAMBDA_COUNT; q++) begin : g_lambda
    logic selected;

    assign selected = write && hit_lambda && (lambda_index == 6'(q));

    always_ff @(posedge clk) begin
      if (rst) begin
        lambda_table[q] <= '0;
      end else if (selected) begin
        if (req_strb[0])
          lambda_table[q][7:0] <= req_wdata[7:0];
        if (req_strb[1])
          lambda_table[q][15:8] <= req_wdata[15:8];
      end
    end
  end

  // Select an entry, 0 past the end of the table
  function automatic logic [15:0] lambda_entry(input logic [LAMBDA_COUNT-1:0][15:0] entries,
                                               input logic [5:0] index);
    logic [15:0] value;
    value = '0;
    for (int q = 0; q < LAMBDA_COUNT; q++)
      value = value | ({16{index == 6'(q)}} & entries[q]);
    return value;
  endfunction

  assign lambda_value = lambda_entry(lambda_table, lambda_qp);

  // Count decided CTUs
  always_ff @(posedge clk) begin
    if (rst)
      ctu_count <= '0;
    else if (sts_ctu_done)
      ctu_count <= ctu_count + 16'd1;
  end

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_ctrl)
      read_value[2:0] = {ctrl_strong, ctrl_early_skip, ctrl_enable};
    if (hit_status)
      read_value = {ctu_count, 15'd0, sts_busy};
    if (hit_pic_size)
      read_value = {8'd0, pic_height, 8'd0, pic_width};
    if (hit_pic_last)
      read_value = {13'd0, last_height, 13'd0, last_width};
    if (hit_num_modes)
      read_value[3:0] = num_modes;
    if (hit_merge_rate)
      read_value[9:0] = merge_rate;
    if (hit_split_rate)
      read_value[9:0] = split_rate;
    if (hit_skip_scale)
      read_value[15:0] = skip_scale;
    if (hit_mode)
      read_value = {6'd0, rate_table[mode_index], 10'd0, mode_table[mode_index]};
    if (hit_lambda)
      read_value[15:0] = lambda_entry(lambda_table, lambda_index);
  end

  // Answer one cycle after the request
  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else
      ack <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      ack_rdata  <= error ? 32'd0 : read_value;
      ack_slverr <= error;
    end
  end

  // Drive configuration
  assign cfg_enable      = ctrl_enable;
  assign cfg_early_skip  = ctrl_early_skip;
  assign cfg_strong      = ctrl_strong;
  assign cfg_pic_width   = pic_width;
  assign cfg_pic_height  = pic_height;
  assign cfg_last_width  = last_width;
  assign cfg_last_height = last_height;
  assign cfg_num_modes   = num_modes;
  assign cfg_merge_rate  = merge_rate;
  assign cfg_split_rate  = split_rate;
  assign cfg_skip_scale  = skip_scale;

endmodule
