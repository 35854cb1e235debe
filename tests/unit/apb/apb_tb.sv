// APB bridge and register unit testbench

`timescale 1ns/1fs

module apb_tb;

  localparam real CLK_HALF  = 0.470588235;
  localparam real PCLK_HALF = 2.5;
  localparam int  WAIT_LIMIT = 400;

  // Random numbers
  int unsigned seed;
  bit [31:0]   random_state;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(random32() % 10000) / 10000.0;
  endfunction

  // Clocks
  logic clk      = 1'b0;
  logic pclk     = 1'b0;
  bit   clk_run  = 1'b1;
  bit   pclk_run = 1'b1;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random32());
    #(random_ns(0.0, 2.0 * CLK_HALF));
    forever begin
      #(CLK_HALF);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(PCLK_HALF);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // Design under test
  logic        presetn = 1'b0;
  logic        rst_n   = 1'b0;
  logic        rst_core_n;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_slverr;
  logic        sts_busy     = 1'b0;
  logic        sts_ctu_done = 1'b0;
  logic        cfg_enable;
  logic        cfg_early_skip;
  logic        cfg_strong;
  logic [7:0]  cfg_pic_width;
  logic [7:0]  cfg_pic_height;
  logic [2:0]  cfg_last_width;
  logic [2:0]  cfg_last_height;
  logic [3:0]  cfg_num_modes;
  logic [9:0]  cfg_merge_rate;
  logic [9:0]  cfg_split_rate;
  logic [15:0] cfg_skip_scale;
  logic [47:0] cfg_modes;
  logic [79:0] cfg_rates;
  logic [5:0]  lambda_qp = '0;
  logic [15:0] lambda_value;

  reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n_sync (rst_core_n)
  );

  apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_core_n  (rst_core_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_strb    (req_strb),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_slverr  (ack_slverr)
  );

  rdo_regs u_regs (
    .clk            (clk),
    .rst            (~rst_core_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_strb       (req_strb),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_slverr     (ack_slverr),
    .sts_busy       (sts_busy),
    .sts_ctu_done   (sts_ctu_done),
    .cfg_enable     (cfg_enable),
    .cfg_early_skip (cfg_early_skip),
    .cfg_strong     (cfg_strong),
    .cfg_pic_width  (cfg_pic_width),
    .cfg_pic_height (cfg_pic_height),
    .cfg_last_width (cfg_last_width),
    .cfg_last_height(cfg_last_height),
    .cfg_num_modes  (cfg_num_modes),
    .cfg_merge_rate (cfg_merge_rate),
    .cfg_split_rate (cfg_split_rate),
    .cfg_skip_scale (cfg_skip_scale),
    .cfg_modes      (cfg_modes),
    .cfg_rates      (cfg_rates),
    .lambda_qp      (lambda_qp),
    .lambda_value   (lambda_value)
  );

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns FAIL: %s", $realtime, message);
  endtask

  // Register model
  localparam int WORD_ID         = 0;
  localparam int WORD_CTRL       = 1;
  localparam int WORD_STATUS     = 2;
  localparam int WORD_PIC_SIZE   = 3;
  localparam int WORD_NUM_MODES  = 4;
  localparam int WORD_MERGE_RATE = 5;
  localparam int WORD_SPLIT_RATE = 6;
  localparam int WORD_SKIP_SCALE = 7;
  localparam int WORD_MODE       = 8;
  localparam int WORD_PIC_LAST   = 16;
  localparam int WORD_LAMBDA     = 64;
  localparam int LAMBDA_COUNT    = 52;
  localparam int WORD_LAST       = WORD_LAMBDA + LAMBDA_COUNT - 1;

  logic [31:0] model_image [0:WORD_LAST];
  logic [15:0] model_ctu_count;

  function automatic bit model_mapped(input int word);
    return (word <= WORD_MODE + 7) || (word == WORD_PIC_LAST) || (word >= WORD_LAMBDA && word <= WORD_LAST);
  endfunction

  function automatic logic [31:0] field_mask(input int word);
    if (word == WORD_CTRL)
      return 32'h0000_0007;
    if (word == WORD_PIC_SIZE)
      return 32'h00FF_00FF;
    if (word == WORD_NUM_MODES)
      return 32'h0000_000F;
    if (word == WORD_MERGE_RATE || word == WORD_SPLIT_RATE)
      return 32'h0000_03FF;
    if (word == WORD_SKIP_SCALE)
      return 32'h0000_FFFF;
    if (word == WORD_PIC_LAST)
      return 32'h0007_0007;
    if (word >= WORD_MODE && word <= WORD_MODE + 7)
      return 32'h03FF_003F;
    if (word >= WORD_LAMBDA && word <= WORD_LAST)
      return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic bit legal_mode(input logic [5:0] mode);
    return (mode <= 10) || (mode >= 26 && mode <= 34);
  endfunction

  function automatic bit model_error(input bit write, input int word, input logic [31:0] data,
                                     input logic [3:0] strb);
    if (!model_mapped(word))
      return 1'b1;
    if (!write)
      return 1'b0;
    if (word == WORD_ID || word == WORD_STATUS)
      return 1'b1;
    if (word == WORD_NUM_MODES && strb[0] && (data[3:0] < 1 || data[3:0] > 8))
      return 1'b1;
    if (word >= WORD_MODE && word <= WORD_MODE + 7 && strb[0] && !legal_mode(data[5:0]))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_read(input int word);
    if (word == WORD_STATUS)
      return {model_ctu_count, 15'd0, sts_busy};
    return model_image[word];
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic model_write(input int word, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask;
    mask = field_mask(word) & byte_mask(strb);
    model_image[word] = (model_image[word] & ~mask) | (data & mask);
  endtask

  task automatic model_reset();
    logic [5:0] modes [8];
    modes = '{6'd0, 6'd1, 6'd26, 6'd10, 6'd2, 6'd34, 6'd6, 6'd30};
    for (int word = 0; word <= WORD_LAST; word++)
      model_image[word] = 32'h0;
    model_image[WORD_ID]        = 32'h5244_4F01;
    model_image[WORD_CTRL]      = 32'h0000_0004;
    model_image[WORD_PIC_SIZE]  = 32'h0001_0001;
    model_image[WORD_NUM_MODES] = 32'h0000_0008;
    model_image[WORD_PIC_LAST]  = 32'h0007_0007;
    for (int i = 0; i < 8; i++)
      model_image[WORD_MODE + i] = {26'd0, modes[i]};
    model_ctu_count = '0;
  endtask

  // Requests seen on the core clock
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0]  strb;
  } request_t;

  request_t requests [$];
  bit       request_last_cycle = 1'b0;

  always @(negedge clk) begin
    if (req_valid) begin
      if (request_last_cycle)
        fail("req_valid longer than one cycle");
      requests.push_back('{req_write, req_addr, req_wdata, req_strb});
    end
    request_last_cycle = req_valid;
  end

  // Check that held data is stable for a destination cycle before it is taken
  realtime hold_changed   = 0.0;
  realtime return_changed = 0.0;

  logic [46:0] hold_last;
  logic [32:0] return_last;

  // Sample just after the owning clock edge, where these registers change
  always @(posedge pclk) begin
    #0.01;
    if ({u_bridge.hold_write, u_bridge.hold_addr, u_bridge.hold_wdata, u_bridge.hold_strb} !== hold_last)
      hold_changed = $realtime - 0.01;
    hold_last = {u_bridge.hold_write, u_bridge.hold_addr, u_bridge.hold_wdata, u_bridge.hold_strb};
  end

  always @(posedge clk) begin
    #0.01;
    if ({u_bridge.return_rdata, u_bridge.return_slverr} !== return_last)
      return_changed = $realtime - 0.01;
    return_last = {u_bridge.return_rdata, u_bridge.return_slverr};
  end

  always @(posedge clk) begin
    if (u_bridge.request_new && $realtime - hold_changed < 2.0 * CLK_HALF)
      fail($sformatf("held access taken %0.3f ns after it changed", $realtime - hold_changed));
  end

  always @(posedge pclk) begin
    if (u_bridge.answered && $realtime - return_changed < 2.0 * PCLK_HALF)
      fail($sformatf("returned data taken %0.3f ns after it changed", $realtime - return_changed));
  end

  // Count the cases that the reset rounds reach
  int interrupted_with_request    = 0;
  int interrupted_without_request = 0;
  int stale_toggle_waits          = 0;
  int arm_wait                    = 0;

  always @(posedge clk) begin
    if (!u_bridge.clear_clk && !u_bridge.request_armed) begin
      arm_wait++;
      if (arm_wait == 4)
        stale_toggle_waits++;
    end else begin
      arm_wait = 0;
    end
  end

  // Watch for an APB reset during an access
  bit presetn_fell = 1'b0;

  always @(negedge presetn)
    presetn_fell = 1'b1;

  // Drive one APB access, entered and left 0.1 ns after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit slverr,
                            output int waits, output bit aborted);
    presetn_fell = 1'b0;
    aborted      = 1'b0;
    waits        = 0;
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = write;
    apb_paddr    = addr;
    apb_pwdata   = write ? data : 32'hDEAD_BEEF;
    apb_pstrb    = write ? strb : 4'h0;

    @(negedge pclk);
    if (apb_pready)
      fail("apb_pready high in setup phase");
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;

    forever begin
      @(negedge pclk);
      if (presetn_fell) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("access to 0x%03h never completed", addr));
        break;
      end
    end

    rdata  = apb_prdata;
    slverr = apb_pslverr;
    if (aborted) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    @(posedge pclk);
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge pclk);
      if (apb_pready)
        fail("apb_pready high while idle");
      @(posedge pclk);
      #0.1;
    end
  endtask

  // Check one access against the model and the request monitor
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        input logic [3:0] strb);
    int          word;
    bit          expected_error;
    logic [31:0] expected_rdata;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    request_t    request;

    word           = int'(addr[11:2]);
    expected_error = model_error(write, word, data, strb);
    expected_rdata = expected_error ? 32'h0 : model_read(word);
    if (requests.size() != 0)
      fail($sformatf("%0d requests before the access to 0x%03h", requests.size(), addr));
    requests.delete();

    apb_access(write, addr, data, strb, rdata, slverr, waits, aborted);

    if (slverr != expected_error)
      fail($sformatf("%s 0x%03h: pslverr %0d, expected %0d", write ? "write" : "read", addr, slverr,
                     expected_error));
    if (!write && rdata !== expected_rdata)
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, expected_rdata));
    if (slverr && rdata !== 32'h0)
      fail($sformatf("access 0x%03h: read data 0x%08h with pslverr", addr, rdata));
    if (requests.size() != 1) begin
      fail($sformatf("access 0x%03h: %0d requests, expected 1", addr, requests.size()));
    end else begin
      request = requests.pop_front();
      if (request.write !== write || request.addr !== {addr[11:2], 2'b00})
        fail($sformatf("access 0x%03h: request names 0x%03h", addr, request.addr));
      if (write && (request.wdata !== data || request.strb !== strb))
        fail($sformatf("write 0x%03h: request carries 0x%08h/%h", addr, request.wdata, request.strb));
    end
    requests.delete();

    if (write && !expected_error)
      model_write(word, data, strb);
  endtask

  // Check an access refused during core reset
  task automatic access_refused(input bit write, input logic [11:0] addr);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;

    apb_access(write, addr, random32(), 4'hF, rdata, slverr, waits, aborted);
    if (!slverr || rdata !== 32'h0 || waits != 0)
      fail($sformatf("access 0x%03h in core reset: pslverr %0d, data 0x%08h, %0d waits", addr, slverr,
                     rdata, waits));
    if (requests.size() != 0)
      fail($sformatf("access 0x%03h in core reset made %0d requests", addr, requests.size()));
  endtask

  // Compare configuration outputs with the model
  task automatic check_config(input string where);
    bit [8:0] wrong;
    wrong = 0;
    @(negedge clk);
    if ({cfg_strong, cfg_early_skip, cfg_enable} !== model_image[WORD_CTRL][2:0])
      wrong[0] = 1'b1;
    if (cfg_pic_width !== model_image[WORD_PIC_SIZE][7:0] || cfg_pic_height !== model_image[WORD_PIC_SIZE][23:16])
      wrong[1] = 1'b1;
    if (cfg_last_width !== model_image[WORD_PIC_LAST][2:0] || cfg_last_height !== model_image[WORD_PIC_LAST][18:16])
      wrong[8] = 1'b1;
    if (cfg_num_modes !== model_image[WORD_NUM_MODES][3:0])
      wrong[2] = 1'b1;
    if (cfg_merge_rate !== model_image[WORD_MERGE_RATE][9:0] || cfg_split_rate !== model_image[WORD_SPLIT_RATE][9:0])
      wrong[3] = 1'b1;
    if (cfg_skip_scale !== model_image[WORD_SKIP_SCALE][15:0])
      wrong[4] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (cfg_modes[6*i +: 6] !== model_image[WORD_MODE + i][5:0])
        wrong[5] = 1'b1;
      if (cfg_rates[10*i +: 10] !== model_image[WORD_MODE + i][25:16])
        wrong[6] = 1'b1;
    end
    for (int q = 0; q < LAMBDA_COUNT; q++) begin
      lambda_qp = 6'(q);
      @(negedge clk);
      if (lambda_value !== model_image[WORD_LAMBDA + q][15:0])
        wrong[7] = 1'b1;
    end
    if (wrong != 0)
      fail($sformatf("%s: configuration outputs differ from the model (groups 0x%03h)", where, wrong));
  endtask

  // Read every mapped register
  task automatic read_all();
    for (int word = 0; word <= WORD_LAST; word++)
      if (model_mapped(word))
        access(1'b0, 12'(4 * word), 32'h0, 4'h0);
  endtask

  // Pick a legal random write
  function automatic int random_rw_word();
    int pick;
    pick = random_range(0, 19);
    if (pick < 6)
      return WORD_CTRL + (pick == 0 ? 0 : pick + 1);
    if (pick < 12)
      return WORD_MODE + random_range(0, 7);
    return WORD_LAMBDA + random_range(0, LAMBDA_COUNT - 1);
  endfunction

  function automatic logic [31:0] random_legal_data(input int word);
    logic [31:0] data;
    logic [5:0]  modes [19];
    data = random32();
    modes = '{6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10,
              6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32, 6'd33};
    if (word == WORD_NUM_MODES)
      data[3:0] = 4'(random_range(1, 8));
    if (word >= WORD_MODE && word <= WORD_MODE + 7)
      data[5:0] = random_range(0, 19) == 19 ? 6'd34 : modes[random_range(0, 18)];
    return data;
  endfunction

  task automatic random_access();
    int word;
    word = random_rw_word();
    if (random_range(0, 1) == 1)
      access(1'b1, 12'(4 * word), random_legal_data(word), 4'(random_range(1, 15)));
    else
      access(1'b0, 12'(4 * word), 32'h0, 4'h0);
  endtask

  // Release a reset pin between pclk edges so that edge counts are known
  task automatic release_aligned(input bit core);
    @(posedge pclk);
    #0.1;
    if (core)
      rst_n = 1'b1;
    else
      presetn = 1'b1;
  endtask

  // Check that nothing moves while the APB is idle
  task automatic check_quiet(input string where, input int cycles);
    idle(cycles);
    if (requests.size() != 0) begin
      fail($sformatf("%s: %0d requests with no access", where, requests.size()));
      requests.delete();
    end
  endtask

  // Take the request of an interrupted access, if any
  task automatic settle_interrupted(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                    input logic [3:0] strb, input bit apply);
    request_t request;
    if (requests.size() > 1)
      fail($sformatf("interrupted access 0x%03h made %0d requests", addr, requests.size()));
    if (requests.size() == 0)
      interrupted_without_request++;
    if (requests.size() == 1) begin
      interrupted_with_request++;
      request = requests.pop_front();
      if (request.write !== write || request.addr !== {addr[11:2], 2'b00})
        fail($sformatf("interrupted access 0x%03h: request names 0x%03h", addr, request.addr));
      if (apply && write && !model_error(write, int'(addr[11:2]), data, strb))
        model_write(int'(addr[11:2]), data, strb);
    end
    requests.delete();
  endtask

  // Access in a chosen cycle after a reset pin rises
  task automatic access_after_release(input bit core, input int edge_number, input int word);
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;

    release_aligned(core);
    repeat (edge_number - 1) begin
      @(posedge pclk);
      #0.1;
    end
    if (core && edge_number <= 2)
      access_refused(1'b0, 12'(4 * word));
    else
      access(1'b0, 12'(4 * word), 32'h0, 4'h0);
  endtask

  // Core reset during an access
  task automatic core_reset_round(input int round);
    int          word;
    bit          write;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    real         delay;
    bit          short_pulse;
    int          edge_number;

    // Leave a non-reset value in the held read data
    repeat (random_range(1, 3))
      random_access();
    access(1'b1, 12'(4 * WORD_PIC_SIZE), 32'h0033_0022 + random_range(0, 15), 4'hF);
    access(1'b0, 12'(4 * WORD_PIC_SIZE), 32'h0, 4'h0);
    if (random_range(0, 1) == 1)
      random_access();

    word        = random_rw_word();
    write       = random_range(0, 2) != 0;
    data        = random_legal_data(word);
    strb        = 4'hF;
    delay       = random_ns(0.0, 40.0);
    short_pulse = random_range(0, 2) == 0;

    // Assert rst_n during the access
    fork
      begin
        apb_access(write, 12'(4 * word), data, strb, rdata, slverr, waits, aborted);
      end
      begin
        #(delay);
        rst_n = 1'b0;
        if (short_pulse) begin
          #(random_ns(0.2, 4.5));
          rst_n = 1'b1;
        end
      end
    join
    @(posedge pclk);
    #0.1;

    if (!slverr && !write && rdata !== model_read(word))
      fail($sformatf("round %0d: read across the reset gave 0x%08h", round, rdata));
    settle_interrupted(write, 12'(4 * word), data, strb, 1'b0);
    model_reset();

    // Refuse accesses while the reset is held
    if (!short_pulse) begin
      repeat (random_range(1, 3))
        access_refused(random_range(0, 1) == 1, 12'(4 * random_rw_word()));
      idle(random_range(0, 3));
      edge_number = 1 + round % 4;
      access_after_release(1'b1, edge_number, WORD_PIC_SIZE);
    end else begin
      idle(4);
    end

    check_quiet($sformatf("round %0d after core reset", round), 12);
    access(1'b0, 12'(4 * word), 32'h0, 4'h0);
    check_config($sformatf("round %0d after core reset", round));
  endtask

  // APB reset during an access
  task automatic apb_reset_round(input int round);
    int          word;
    bit          write;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
    real         delay;
    bit          short_pulse;

    repeat (random_range(1, 4))
      random_access();

    word        = random_rw_word();
    write       = random_range(0, 2) != 0;
    data        = random_legal_data(word);
    strb        = 4'(random_range(1, 15));
    delay       = random_ns(0.0, 40.0);
    short_pulse = random_range(0, 2) == 0;

    // Assert presetn during the access
    fork
      begin
        apb_access(write, 12'(4 * word), data, strb, rdata, slverr, waits, aborted);
      end
      begin
        #(delay);
        presetn = 1'b0;
        if (short_pulse) begin
          #(random_ns(0.2, 4.5));
          presetn = 1'b1;
        end
      end
    join
    @(posedge pclk);
    #0.1;

    if (!aborted && !slverr && !write && rdata !== model_read(word))
      fail($sformatf("round %0d: read across the reset gave 0x%08h", round, rdata));

    // Apply the interrupted write if it reached the core
    idle(short_pulse ? 4 : random_range(1, 6));
    settle_interrupted(write, 12'(4 * word), data, strb, 1'b1);
    check_quiet($sformatf("round %0d during or after APB reset", round), 2);
    if (!short_pulse)
      access_after_release(1'b0, 1 + round % 4, random_rw_word());
    check_quiet($sformatf("round %0d after APB reset", round), 12);
    check_config($sformatf("round %0d after APB reset", round));
    access(1'b0, 12'(4 * word), 32'h0, 4'h0);
  endtask

  // Stop pclk across a short reset
  task automatic stopped_pclk_round(input bit core);
    repeat (random_range(1, 3))
      random_access();

    pclk_run = 1'b0;
    #8;
    if (core)
      rst_n = 1'b0;
    else
      presetn = 1'b0;
    #(random_ns(0.5, 3.0));
    rst_n   = 1'b1;
    presetn = 1'b1;
    #40;
    if (requests.size() != 0)
      fail($sformatf("%0d requests replayed while pclk was stopped", requests.size()));
    requests.delete();
    pclk_run = 1'b1;
    if (core)
      model_reset();
    @(posedge pclk);
    #0.1;
    idle(4);

    check_quiet(core ? "pclk stopped in core reset" : "pclk stopped in APB reset", 8);
    access(1'b0, 12'(4 * WORD_PIC_SIZE), 32'h0, 4'h0);
    random_access();
    check_config(core ? "pclk stopped in core reset" : "pclk stopped in APB reset");
  endtask

  // Test sequence
  int rounds;

  initial begin
    int illegal_modes [5];

    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 24;
    model_reset();
    $display("apb: seed %0d, %0d reset rounds", seed, rounds);

    // Power-on reset
    #(random_ns(20.0, 40.0));
    rst_n = 1'b1;
    idle(3);
    access_after_release(1'b0, 1 + int'(seed % 4), WORD_NUM_MODES);
    check_config("power-on");
    read_all();
    $display("apb: reset values checked");

    // Every register, with random strobes
    for (int word = 0; word <= WORD_LAST; word++) begin
      if (model_mapped(word) && word != WORD_ID && word != WORD_STATUS) begin
        access(1'b1, 12'(4 * word), random_legal_data(word), 4'hF);
        access(1'b1, 12'(4 * word), random_legal_data(word), 4'(random_range(0, 15)));
        access(1'b1, 12'(4 * word + random_range(0, 3)), random_legal_data(word), 4'(random_range(0, 15)));
      end
    end
    read_all();
    check_config("register writes");
    for (int i = 0; i < 200; i++)
      random_access();
    check_config("random accesses");
    $display("apb: register writes, strobes and read-back checked");

    // Errors
    illegal_modes = '{11, 25, 35, 63, 18};
    access(1'b1, 12'(4 * WORD_ID), 32'hFFFF_FFFF, 4'hF);
    access(1'b1, 12'(4 * WORD_STATUS), 32'hFFFF_FFFF, 4'hF);
    access(1'b1, 12'(4 * WORD_STATUS), 32'hFFFF_FFFF, 4'h0);
    access(1'b1, 12'(4 * WORD_NUM_MODES), 32'h0, 4'hF);
    access(1'b1, 12'(4 * WORD_NUM_MODES), 32'h9, 4'h1);
    access(1'b1, 12'(4 * WORD_NUM_MODES), 32'hF, 4'h1);
    access(1'b1, 12'(4 * WORD_NUM_MODES), 32'h0, 4'hE);
    access(1'b1, 12'(4 * WORD_NUM_MODES), 32'h1, 4'h1);
    access(1'b1, 12'(4 * WORD_NUM_MODES), 32'h8, 4'h1);
    foreach (illegal_modes[i]) begin
      access(1'b1, 12'(4 * (WORD_MODE + i)), 32'h0155_0000 | 32'(illegal_modes[i]), 4'hD);
      access(1'b1, 12'(4 * (WORD_MODE + i)), 32'h0155_0000 | 32'(illegal_modes[i]), 4'hC);
    end
    for (int word = WORD_MODE + 8; word < WORD_LAMBDA; word++) begin
      access(1'b0, 12'(4 * word), 32'h0, 4'h0);
      access(1'b1, 12'(4 * word), 32'hFFFF_FFFF, 4'hF);
    end
    for (int word = WORD_LAST + 1; word < 1024; word += random_range(1, 40)) begin
      access(1'b0, 12'(4 * word), 32'h0, 4'h0);
      access(1'b1, 12'(4 * word), 32'hFFFF_FFFF, 4'hF);
    end
    access(1'b0, 12'hFFC, 32'h0, 4'h0);
    access(1'b1, 12'hFFF, 32'hFFFF_FFFF, 4'hF);
    read_all();
    check_config("errors");
    $display("apb: error cases checked");

    // Status
    sts_busy = 1'b1;
    access(1'b0, 12'(4 * WORD_STATUS), 32'h0, 4'h0);
    sts_busy = 1'b0;
    for (int count = 0; count < 65536 + 5; count++) begin
      @(negedge clk);
      sts_ctu_done = 1'b1;
      if (count == 6 || count == 65536 + 4) begin
        @(negedge clk);
        sts_ctu_done = 1'b0;
        @(posedge pclk);
        #0.1;
        model_ctu_count = 16'(count + 1);
        access(1'b0, 12'(4 * WORD_STATUS), 32'h0, 4'h0);
      end
    end
    @(negedge clk);
    sts_ctu_done = 1'b0;
    @(posedge pclk);
    #0.1;
    $display("apb: status and CTU count checked");

    // Resets in flight
    for (int round = 0; round < rounds; round++) begin
      core_reset_round(round);
      apb_reset_round(round);
    end
    $display("apb: core and APB reset rounds checked");

    for (int round = 0; round < 4; round++) begin
      stopped_pclk_round(1'b1);
      stopped_pclk_round(1'b0);
    end
    $display("apb: resets with pclk stopped checked");

    $display("apb: interrupted accesses %0d with a request, %0d without; %0d waits for a stale toggle",
             interrupted_with_request, interrupted_without_request, stale_toggle_waits);
    if (interrupted_with_request == 0 || interrupted_without_request == 0 || stale_toggle_waits == 0)
      fail("the reset rounds missed a case");
    if (errors == 0) begin
      $display("APB UNIT PASS");
    end else begin
      $display("APB UNIT FAIL: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("APB UNIT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
