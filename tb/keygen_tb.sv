// ============================================================================
// keygen_tb.sv : self-checking testbench of the key generator
// ============================================================================

`timescale 1ns/1ps

module keygen_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      TILES     = 8;
  localparam int      HIST      = 1024;
  localparam int      FAR       = 1 << 30;
  localparam int      SHOW_MAX  = 40;
  localparam int      AXI_LIMIT = 3000;
  localparam realtime SETTLE    = 0.02;
  localparam realtime TEST_HALF = 1.25;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] A_ID      = 16'h0000;
  localparam logic [15:0] A_STATUS  = 16'h0004;
  localparam logic [15:0] A_COMMAND = 16'h0008;
  localparam logic [15:0] A_DATA    = 16'h0020;
  localparam logic [15:0] A_TCFG    = 16'h1000;

  localparam logic [31:0] ID_VALUE     = {16'h4B47, 8'h01, 8'(TILES)};
  localparam logic [31:0] STATUS_MASK  = 32'h00FF_0103;
  localparam logic [31:0] COMMAND_MASK = 32'h003F_0701;

  // classes of an east-edge cycle
  localparam int C_NONE   = 0;
  localparam int C_IDLE   = 1;
  localparam int C_HEADER = 2;
  localparam int C_ZERO   = 3;

  // kinds of a configuration change in flight
  localparam int CHANGE_NONE = 0;
  localparam int CHANGE_WORD = 1;
  localparam int CHANGE_TILE = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  clk;
  logic                  axi_clk;
  logic                  test_clk;
  logic                  rst_n;
  logic                  axi_rst_n;
  logic                  test_rst_n;
  logic                  test_mode;
  logic                  scan_en;
  logic                  mbist_mode;

  logic [511:0]          fld_data;
  logic [5:0]            fld_profile;
  logic                  fld_valid;
  wire  [TILES*256-1:0]  key_data;
  wire  [TILES*8-1:0]    key_level_valid;

  logic [15:0]           s_axi_awaddr;
  logic                  s_axi_awvalid;
  wire                   s_axi_awready;
  logic [31:0]           s_axi_wdata;
  logic [3:0]            s_axi_wstrb;
  logic                  s_axi_wvalid;
  wire                   s_axi_wready;
  wire  [1:0]            s_axi_bresp;
  wire                   s_axi_bvalid;
  logic                  s_axi_bready;
  logic [15:0]           s_axi_araddr;
  logic                  s_axi_arvalid;
  wire                   s_axi_arready;
  wire  [31:0]           s_axi_rdata;
  wire  [1:0]            s_axi_rresp;
  wire                   s_axi_rvalid;
  logic                  s_axi_rready;

  logic [19:0]           scan_in;
  wire  [19:0]           scan_out;
  wire                   mbist_done;
  wire  [7:0]            mbist_fail;

  keygen_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .fld_data        (fld_data),
    .fld_profile     (fld_profile),
    .fld_valid       (fld_valid),
    .key_data        (key_data),
    .key_level_valid (key_level_valid),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .test_clk        (test_clk),
    .test_rst_n      (test_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_mode      (mbist_mode),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string   test_name    = "";
  real     period_ns    = 0.714;
  int      errors       = 0;
  int      edge_count   = 0;
  bit      finished     = 0;
  longint unsigned seed_state = 64'h2545_F491_4F6C_DD1D;

  // AXI timebase: ticks lie half a core period before each axi_clk rise,
  // or before each shift_a rise while the AXI registers run in test mode
  event    axi_tick;
  bit      axi_on_shift = 0;
  bit      shift_a_next = 1;
  int      axi_epoch    = 0;
  bit      wr_busy      = 0;
  bit      rd_busy      = 0;

  // reset history, in core edges (first rising clk edge after the pin moved)
  int      core_fall [2];
  int      core_rise [2];
  int      axi_fall     = 1;
  int      axi_rise     = FAR;
  int      cfg_clear_at = FAR;
  int      suspend_until = 0;
  int      mbist_low_cycles = 0;
  bit      random_inputs = 0;

  // register file as software sees it
  logic [31:0] staging       [8];
  bit          staging_known [8];
  logic [31:0] last_command  = '0;
  bit          command_known = 0;

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  typedef struct packed {
    logic [59:0][15:0] boundary;
    logic [7:0][7:0]   depth;
  } tile_cfg_t;

  typedef struct packed {
    logic         valid;
    logic         mbist;
    logic [5:0]   profile;
    logic [511:0] fields;
  } header_t;

  logic [255:0] mem_word  [TILES][64];
  bit           mem_known [TILES][64];
  tile_cfg_t    cfg       [TILES];

  header_t      hist      [HIST];
  int           hist_edge [HIST];

  logic [255:0] last_key  [TILES];
  bit           key_known [TILES];

  // change in flight (one at a time)
  int           change_kind     = CHANGE_NONE;
  bit           change_strict   = 0;
  int           change_tile     = 0;
  int           change_profile  = 0;
  logic [255:0] change_word;
  tile_cfg_t    change_cfg;
  int           change_deadline = FAR;
  int           change_issued   = FAR;
  int           change_accepted = FAR;

  // traffic
  int           traffic_mode = 0;
  int           gap_permille = 0;
  bit           gap_request  = 0;
  int           gap_edge     = 0;
  int           pool [$];
  header_t      directed [$];

  // throughput window, in header capture edges
  int           window_first = FAR;
  int           window_last  = FAR;
  int           window_count = 0;
  int           headers_checked = 0;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOW_MAX) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors == SHOW_MAX) $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic logic [31:0] rand32();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 7;
    seed_state ^= seed_state << 17;
    return seed_state[63:32];
  endfunction

  function automatic int below(int n);
    return int'(rand32() % 32'(n));
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rand32();
    return value;
  endfunction

  function automatic logic [511:0] rand512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = rand32();
    return value;
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    $display("checked %0d headers at the east edge", headers_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in %s", errors, test_name);
    $finish;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk and axi_clk move in the same step, so both domains sample together
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      axi_clk = ~axi_clk;
      clk     = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (!axi_clk && !axi_on_shift) -> axi_tick;
    end
  end

  // test_clk at 400 MHz with an offset that keeps it off the core edges
  initial begin
    test_clk = 1'b0;
    #(0.4137);
    forever begin
      test_clk = 1'b1;
      shift_a_next = test_rst_n ? ~shift_a_next : 1'b1;
      #(TEST_HALF);
      test_clk = 1'b0;
      if (axi_on_shift && shift_a_next) -> axi_tick;
      #(TEST_HALF);
    end
  end

  // ==========================================================================
  // Key model (one header, one tile)
  // ==========================================================================

  function automatic void key_model(input  logic [511:0] fields,
                                    input  logic [255:0] word,
                                    input  tile_cfg_t    c,
                                    output logic [255:0] key,
                                    output logic [7:0]   level_valid);
    logic [255:0] selected;
    logic [255:0] masked;
    logic [255:0] ranged;
    logic [127:0] address;
    logic [31:0]  level;
    logic [15:0]  value;
    logic [3:0]   index;
    int           length [2];
    int           depth_end;
    int           start;
    int           width;
    bit           claimed;

    // crossbar
    for (int i = 0; i < 32; i++) selected[8*i +: 8] = fields[8*word[6*i +: 6] +: 8];

    // prefix masks
    for (int h = 0; h < 2; h++) begin
      length[h] = 128;
      if (word[212 + 9*h + 8]) length[h] = (word[212 + 9*h +: 8] > 8'd128) ? 128 : int'(word[212 + 9*h +: 8]);
    end
    masked = selected;
    for (int h = 0; h < 2; h++)
      for (int j = 0; j < 128; j++)
        if (j < 128 - length[h]) masked[128*h + j] = 1'b0;

    // range codes, read from the unmasked slot, lowest encoder wins a slot
    ranged = masked;
    for (int s = 0; s < 16; s++) begin
      claimed = 0;
      for (int e = 0; e < 4; e++) begin
        if (!claimed && word[192 + 5*e + 4] && word[192 + 5*e +: 4] == 4'(s)) begin
          claimed = 1;
          value   = selected[16*s +: 16];
          index   = 4'd15;
          for (int i = 14; i >= 0; i--) if (value < c.boundary[15*e + i]) index = 4'(i);
          ranged[16*s +: 16] = {index, 12'h000};
        end
      end
    end

    // splitters
    key         = ranged;
    level_valid = '0;
    for (int h = 0; h < 2; h++) begin
      if (word[230 + h]) begin
        for (int j = 0; j < 128; j++) address[j] = ranged[128*h + 127 - j];
        start = 0;
        for (int k = 0; k < 4; k++) begin
          depth_end = (c.depth[4*h + k] > 8'd128) ? 128 : int'(c.depth[4*h + k]);
          width     = depth_end - start;
          if (width > 32) width = 32;
          level = '0;
          for (int j = 0; j < width; j++) level[31 - j] = address[start + j];
          key[128*h + 127 - 32*k -: 32] = level;
          level_valid[4*h + k] = word[232] && (depth_end > start) && (length[h] > start);
          start = depth_end;
        end
      end else begin
        level_valid[4*h] = word[232];
      end
    end
  endfunction

  // ==========================================================================
  // Configuration register model
  // ==========================================================================

  function automatic logic [15:0] tcfg_address(input int t, input int a);
    return A_TCFG + 16'(t * 16'h200) + 16'(a * 4);
  endfunction

  function automatic logic [31:0] tcfg_value(input tile_cfg_t c, input int a);
    if (a < 64) begin
      if (a % 16 == 15) return 32'h0;
      return {16'h0, c.boundary[15*(a/16) + a%16]};
    end
    if (a < 72) return {24'h0, c.depth[a - 64]};
    return 32'h0;
  endfunction

  function automatic tile_cfg_t tcfg_update(input tile_cfg_t c, input int a, input logic [31:0] data);
    tile_cfg_t result = c;
    if (a < 64 && a % 16 != 15) result.boundary[15*(a/16) + a%16] = data[15:0];
    else if (a >= 64 && a < 72) result.depth[a - 64] = data[7:0];
    return result;
  endfunction

  function automatic logic [31:0] command_word(input bit write, input int t, input int p);
    return {10'h0, 6'(p), 5'h0, 3'(t), 7'h0, write};
  endfunction

  // ==========================================================================
  // Field traffic
  // ==========================================================================

  task automatic drive_fields();
    header_t next;
    fld_data    = rand512();
    fld_profile = 6'(rand32());
    fld_valid   = 1'b0;
    if (random_inputs) begin
      fld_valid = rand32() % 2 == 0;
      return;
    end
    if (traffic_mode == 0) return;
    if (gap_request) begin
      gap_request = 0;
      gap_edge    = edge_count + 1;
      return;
    end
    if (directed.size() > 0) begin
      next        = directed.pop_front();
      fld_data    = next.fields;
      fld_profile = next.profile;
      fld_valid   = 1'b1;
      return;
    end
    if (traffic_mode == 2 && below(1000) < gap_permille) return;
    if (pool.size() == 0) return;
    fld_profile = 6'(pool[below(pool.size())]);
    fld_valid   = 1'b1;
  endtask

  initial begin
    fld_data    = '0;
    fld_profile = '0;
    fld_valid   = 1'b0;
    forever begin
      @(negedge clk);
      drive_fields();
    end
  end

  // record what the west port captured at each edge
  initial forever begin
    @(posedge clk);
    hist[edge_count % HIST]      = '{valid: fld_valid, mbist: mbist_mode, profile: fld_profile, fields: fld_data};
    hist_edge[edge_count % HIST] = edge_count;
  end

  // ==========================================================================
  // East-edge checker
  // ==========================================================================

  function automatic int header_class(input int k);
    header_t header;
    if (k < 1 || hist_edge[k % HIST] != k) return C_NONE;
    header = hist[k % HIST];
    // The synchronizer and the zone copy put the first reset edge of the
    // core registers three edges after the first edge that sees the pin
    // move, both ways. A header reaches the east registers six edges after
    // its capture, so those from three edges before the fall are dropped.
    for (int i = 0; i < 2; i++)
      if (k >= core_fall[i] - 3 && k <= core_rise[i] + 2) return C_ZERO;
    if (header.mbist) return C_ZERO;
    return header.valid ? C_HEADER : C_IDLE;
  endfunction

  function automatic bit gap_between(input int first, input int last);
    for (int e = (first > last - HIST + 1) ? first : last - HIST + 1; e <= last; e++)
      if (e >= 1 && hist_edge[e % HIST] == e && !hist[e % HIST].valid) return 1;
    return 0;
  endfunction

  function automatic void commit_change();
    if (change_kind == CHANGE_WORD) begin
      mem_word[change_tile][change_profile]  = change_word;
      mem_known[change_tile][change_profile] = 1;
    end
    if (change_kind == CHANGE_TILE) cfg[change_tile] = change_cfg;
    change_kind = CHANGE_NONE;
  endfunction

  function automatic bit check_tile(input int k, input int t, input header_t header);
    logic [255:0] actual_key;
    logic [7:0]   actual_valid;
    logic [255:0] old_key;
    logic [7:0]   old_valid;
    logic [255:0] new_key;
    logic [7:0]   new_valid;
    bit           affected;
    bit           old_ok;
    bit           new_ok;
    int           p = int'(header.profile);

    actual_key   = key_data[256*t +: 256];
    actual_valid = key_level_valid[8*t +: 8];
    if (!mem_known[t][p]) begin
      key_known[t] = 0;
      return 0;
    end

    key_model(header.fields, mem_word[t][p], cfg[t], old_key, old_valid);
    affected = (change_kind == CHANGE_WORD && change_tile == t && change_profile == p) ||
               (change_kind == CHANGE_TILE && change_tile == t);
    new_key   = old_key;
    new_valid = old_valid;
    if (change_kind == CHANGE_WORD && affected) key_model(header.fields, change_word, cfg[t], new_key, new_valid);
    if (change_kind == CHANGE_TILE && affected) key_model(header.fields, mem_word[t][p], change_cfg, new_key, new_valid);
    old_ok = actual_key === old_key && actual_valid === old_valid;
    new_ok = actual_key === new_key && actual_valid === new_valid;

    if (affected && !old_ok && new_ok) begin
      if (change_strict)
        fail($sformatf("tile %0d header %0d (profile %0d) used the new word before the free cycle", t, k, p));
      else if (change_kind == CHANGE_WORD && !gap_between(change_issued, k - 1))
        fail($sformatf("tile %0d header %0d (profile %0d) used the new word with no free cycle after the command", t, k, p));
      commit_change();
    end else if (affected && old_ok && !new_ok && change_kind == CHANGE_WORD && !change_strict &&
                 change_accepted != FAR && gap_between(change_accepted + 2, k - 1)) begin
      fail($sformatf("tile %0d header %0d (profile %0d) used the old word after a free cycle", t, k, p));
    end else if (!old_ok && !new_ok) begin
      fail($sformatf("tile %0d header %0d profile %0d: level valid %b, expected %b; key %064h, expected %064h",
                     t, k, p, actual_valid, old_valid, actual_key, old_key));
    end

    last_key[t]  = actual_key;
    key_known[t] = 1;
    return (old_ok || new_ok) && actual_valid != 0;
  endfunction

  task automatic check_east_edge();
    int      m = edge_count;
    int      k = m - 6;
    int      cycle_class;
    int      good;
    header_t header;

    if (k >= cfg_clear_at) begin
      for (int t = 0; t < TILES; t++) cfg[t] = '0;
      change_kind  = CHANGE_NONE;
      cfg_clear_at = FAR;
    end
    if (change_kind != CHANGE_NONE && k >= change_deadline) commit_change();

    // mbist outputs rest at 0 in the other modes
    if (mbist_mode) mbist_low_cycles = 0;
    else mbist_low_cycles++;
    if (test_mode || m < suspend_until || m < 8) begin
      for (int t = 0; t < TILES; t++) key_known[t] = 0;
      return;
    end
    if (mbist_low_cycles >= 6 && (mbist_done !== 1'b0 || mbist_fail !== 8'h00))
      fail($sformatf("mbist_done %b, mbist_fail %b outside the BIST mode", mbist_done, mbist_fail));

    cycle_class = header_class(k);
    case (cycle_class)
      C_HEADER: begin
        header = hist[k % HIST];
        good   = 0;
        for (int t = 0; t < TILES; t++) good += int'(check_tile(k, t, header));
        headers_checked++;
        if (k >= window_first && k < window_last && good == TILES) window_count++;
      end
      C_IDLE: begin
        if (key_level_valid !== '0)
          fail($sformatf("level valids %h in a cycle with no header (capture edge %0d)", key_level_valid, k));
        for (int t = 0; t < TILES; t++)
          if (key_known[t] && key_data[256*t +: 256] !== last_key[t])
            fail($sformatf("tile %0d key_data changed with no header (capture edge %0d)", t, k));
      end
      C_ZERO: begin
        if (key_level_valid !== '0)
          fail($sformatf("level valids %h where the header must be dropped (capture edge %0d)", key_level_valid, k));
        for (int t = 0; t < TILES; t++) key_known[t] = 0;
      end
      default: begin
        for (int t = 0; t < TILES; t++) key_known[t] = 0;
      end
    endcase
  endtask

  initial forever begin
    @(negedge clk);
    check_east_edge();
  end

  // ==========================================================================
  // AXI checker
  // ==========================================================================

  bit          last_bvalid = 0;
  bit          last_bready = 0;
  logic [1:0]  last_bresp;
  bit          last_rvalid = 0;
  bit          last_rready = 0;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;

  task automatic check_axi();
    int m = edge_count;
    bit quiet = test_mode || random_inputs || m < suspend_until || m < 8 ||
                (m >= axi_fall && m < axi_fall + 8);

    if (!quiet) begin
      if (m >= axi_fall + 6 && m <= axi_rise + 2 &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
           s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("AXI ready or valid high during the AXI reset");
      if (m >= core_fall[0] + 7 && m <= core_rise[0] + 2 &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail("AXI ready high during the core reset");
      if (s_axi_bvalid !== 1'b0 && !wr_busy) fail("BVALID with no write outstanding");
      if (s_axi_rvalid !== 1'b0 && !rd_busy) fail("RVALID with no read outstanding");
      if (last_bvalid && !last_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
        fail("write response changed before BREADY");
      if (last_rvalid && !last_rready && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
        fail("read response changed before RREADY");
    end
    last_bvalid = !quiet && s_axi_bvalid === 1'b1;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = !quiet && s_axi_rvalid === 1'b1;
    last_rready = s_axi_rready;
    last_rresp  = s_axi_rresp;
    last_rdata  = s_axi_rdata;
  endtask

  initial forever begin
    @(axi_tick);
    #(SETTLE);
    check_axi();
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic axi_idle();
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // One engine per direction performs every transfer, so the calls stay small.
  // Each channel drives at a tick and looks at its ready a little later, so a
  // ready that follows valid within the cycle is seen too.
  bit          wr_request = 0;
  logic [15:0] wr_addr    = '0;
  logic [31:0] wr_data    = '0;
  logic [3:0]  wr_strb    = '0;
  int          wr_delay [3];
  logic [1:0]  wr_resp;
  bit          wr_done    = 0;

  bit          rd_request = 0;
  logic [15:0] rd_addr    = '0;
  int          rd_delay [2];
  logic [31:0] rd_data;
  logic [1:0]  rd_resp;
  bit          rd_done    = 0;

  task automatic axi_write(input  logic [15:0] addr,
                           input  logic [31:0] data,
                           input  logic [3:0]  strb,
                           input  int          aw_delay,
                           input  int          w_delay,
                           input  int          b_delay,
                           output logic [1:0]  resp,
                           output bit          done);
    wait (!wr_request);
    wr_addr     = addr;
    wr_data     = data;
    wr_strb     = strb;
    wr_delay[0] = aw_delay;
    wr_delay[1] = w_delay;
    wr_delay[2] = b_delay;
    wr_request  = 1;
    wait (!wr_request);
    resp = wr_resp;
    done = wr_done;
  endtask

  task automatic axi_read(input  logic [15:0] addr,
                          input  int          ar_delay,
                          input  int          r_delay,
                          output logic [31:0] data,
                          output logic [1:0]  resp,
                          output bit          done);
    wait (!rd_request);
    rd_addr     = addr;
    rd_delay[0] = ar_delay;
    rd_delay[1] = r_delay;
    rd_request  = 1;
    wait (!rd_request);
    data = rd_data;
    resp = rd_resp;
    done = rd_done;
  endtask

  task automatic write_engine();
    int epoch;
    bit aw_done = 0;
    bit w_done  = 0;
    bit b_done  = 0;
    bit lost    = 0;

    wr_resp = 2'bxx;
    @(axi_tick);
    epoch   = axi_epoch;
    wr_busy = 1;
    fork
      begin
        repeat (wr_delay[0]) @(axi_tick);
        if (epoch == axi_epoch) begin
          s_axi_awaddr  = wr_addr;
          s_axi_awvalid = 1'b1;
          for (int n = 0; ; n++) begin
            #(SETTLE);
            if (epoch != axi_epoch || lost) break;
            if (s_axi_awready === 1'b1) begin
              aw_done = 1;
              break;
            end
            if (n == AXI_LIMIT) lost = 1;
            @(axi_tick);
          end
          if (aw_done) @(axi_tick);
          s_axi_awvalid = 1'b0;
        end
      end
      begin
        repeat (wr_delay[1]) @(axi_tick);
        if (epoch == axi_epoch) begin
          s_axi_wdata  = wr_data;
          s_axi_wstrb  = wr_strb;
          s_axi_wvalid = 1'b1;
          for (int n = 0; ; n++) begin
            #(SETTLE);
            if (epoch != axi_epoch || lost) break;
            if (s_axi_wready === 1'b1) begin
              w_done = 1;
              break;
            end
            if (n == AXI_LIMIT) lost = 1;
            @(axi_tick);
          end
          if (w_done) @(axi_tick);
          s_axi_wvalid = 1'b0;
        end
      end
      begin
        repeat (wr_delay[2]) @(axi_tick);
        if (epoch == axi_epoch) begin
          s_axi_bready = 1'b1;
          for (int n = 0; ; n++) begin
            #(SETTLE);
            if (epoch != axi_epoch || lost) break;
            if (s_axi_bvalid === 1'b1) begin
              if (!(aw_done && w_done)) fail($sformatf("write response to 0x%04h before its address and data", wr_addr));
              wr_resp = s_axi_bresp;
              b_done  = 1;
              break;
            end
            if (n == AXI_LIMIT) lost = 1;
            @(axi_tick);
          end
          if (b_done) @(axi_tick);
          s_axi_bready = 1'b0;
        end
      end
    join
    if (lost) fail($sformatf("AXI write to 0x%04h got no response", wr_addr));
    wr_done = b_done;
    wr_busy = 0;
  endtask

  task automatic read_engine();
    int epoch;
    bit ar_done = 0;
    bit r_done  = 0;
    bit lost    = 0;

    rd_resp = 2'bxx;
    rd_data = 'x;
    @(axi_tick);
    epoch   = axi_epoch;
    rd_busy = 1;
    fork
      begin
        repeat (rd_delay[0]) @(axi_tick);
        if (epoch == axi_epoch) begin
          s_axi_araddr  = rd_addr;
          s_axi_arvalid = 1'b1;
          for (int n = 0; ; n++) begin
            #(SETTLE);
            if (epoch != axi_epoch || lost) break;
            if (s_axi_arready === 1'b1) begin
              ar_done = 1;
              break;
            end
            if (n == AXI_LIMIT) lost = 1;
            @(axi_tick);
          end
          if (ar_done) @(axi_tick);
          s_axi_arvalid = 1'b0;
        end
      end
      begin
        repeat (rd_delay[1]) @(axi_tick);
        if (epoch == axi_epoch) begin
          s_axi_rready = 1'b1;
          for (int n = 0; ; n++) begin
            #(SETTLE);
            if (epoch != axi_epoch || lost) break;
            if (s_axi_rvalid === 1'b1) begin
              if (!ar_done) fail($sformatf("read data for 0x%04h before its address", rd_addr));
              rd_data = s_axi_rdata;
              rd_resp = s_axi_rresp;
              r_done  = 1;
              break;
            end
            if (n == AXI_LIMIT) lost = 1;
            @(axi_tick);
          end
          if (r_done) @(axi_tick);
          s_axi_rready = 1'b0;
        end
      end
    join
    if (lost) fail($sformatf("AXI read of 0x%04h got no response", rd_addr));
    rd_done = r_done;
    rd_busy = 0;
  endtask

  initial forever begin
    wait (wr_request);
    write_engine();
    wr_request = 0;
  end

  initial forever begin
    wait (rd_request);
    read_engine();
    rd_request = 0;
  end

  task automatic reg_write(input logic [15:0] addr,
                           input logic [31:0] data,
                           input logic [1:0]  expected = OKAY,
                           input logic [3:0]  strb = 4'hF);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, strb, 0, 0, 0, resp, done);
    if (done && resp !== expected)
      fail($sformatf("write 0x%04h <- 0x%08h: response %b, expected %b", addr, data, resp, expected));
  endtask

  task automatic reg_read(input  logic [15:0] addr,
                          output logic [31:0] data,
                          input  logic [1:0]  expected = OKAY);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, 0, 0, data, resp, done);
    if (done && resp !== expected)
      fail($sformatf("read 0x%04h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic reg_check(input logic [15:0] addr,
                           input logic [31:0] expected_data,
                           input logic [31:0] mask = 32'hFFFF_FFFF,
                           input logic [1:0]  expected = OKAY);
    logic [31:0] data;
    reg_read(addr, data, expected);
    if ((data & mask) !== (expected_data & mask))
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected_data, mask));
  endtask

  // ==========================================================================
  // Register-level operations
  // ==========================================================================

  task automatic stage_word(input logic [255:0] word);
    for (int j = 0; j < 8; j++) begin
      if (!staging_known[j] || staging[j] !== word[32*j +: 32]) begin
        reg_write(A_DATA + 16'(4*j), word[32*j +: 32]);
        staging[j]       = word[32*j +: 32];
        staging_known[j] = 1;
      end
    end
  endtask

  task automatic wait_not_busy(input int limit = 600);
    logic [31:0] status;
    for (int n = 0; n < limit; n++) begin
      reg_read(A_STATUS, status);
      if (status[0] === 1'b0) return;
    end
    fail("SRAM command still busy");
  endtask

  // no header of this tile and profile may be in flight
  task automatic sram_write(input int t, input int p, input logic [255:0] word);
    stage_word(word);
    reg_write(A_COMMAND, command_word(1, t, p));
    last_command  = command_word(1, t, p);
    command_known = 1;
    wait_not_busy();
    mem_word[t][p]  = word;
    mem_known[t][p] = 1;
  endtask

  task automatic sram_read(input int t, input int p, output logic [255:0] word);
    reg_write(A_COMMAND, command_word(0, t, p));
    last_command  = command_word(0, t, p);
    command_known = 1;
    wait_not_busy();
    for (int j = 0; j < 8; j++) begin
      reg_read(A_DATA + 16'(4*j), word[32*j +: 32]);
      staging[j]       = word[32*j +: 32];
      staging_known[j] = 1;
    end
  endtask

  task automatic sram_check(input int t, input int p);
    logic [255:0] word;
    sram_read(t, p, word);
    if (word !== mem_word[t][p])
      fail($sformatf("SRAM tile %0d profile %0d reads %064h, expected %064h", t, p, word, mem_word[t][p]));
  endtask

  // write a word while headers run; the checker accepts the old word until the
  // switch and the new one after it
  task automatic sram_write_live(input int t, input int p, input logic [255:0] word);
    wait (change_kind == CHANGE_NONE);
    stage_word(word);
    change_tile     = t;
    change_profile  = p;
    change_word     = word;
    change_strict   = 0;
    change_deadline = FAR;
    change_accepted = FAR;
    change_issued   = edge_count;
    change_kind     = CHANGE_WORD;
    reg_write(A_COMMAND, command_word(1, t, p));
    last_command    = command_word(1, t, p);
    command_known   = 1;
    change_accepted = edge_count;
    wait_not_busy();
    change_deadline = edge_count + 1;
    wait (change_kind == CHANGE_NONE);
  endtask

  // no header may be in flight
  task automatic tcfg_write(input int t, input int a, input logic [31:0] data);
    reg_write(tcfg_address(t, a), data);
    cfg[t] = tcfg_update(cfg[t], a, data);
  endtask

  // The specification does not bound when a write lands after its response.
  // The bench takes every header that enters 8 cycles after the response to
  // use the new value.
  task automatic tcfg_write_live(input int t, input int a, input logic [31:0] data);
    wait (change_kind == CHANGE_NONE);
    change_tile     = t;
    change_cfg      = tcfg_update(cfg[t], a, data);
    change_strict   = 0;
    change_deadline = FAR;
    change_issued   = edge_count;
    change_kind     = CHANGE_TILE;
    reg_write(tcfg_address(t, a), data);
    change_deadline = edge_count + 8;
    wait (change_kind == CHANGE_NONE);
  endtask

  task automatic tcfg_check(input int t, input int a);
    reg_check(tcfg_address(t, a), tcfg_value(cfg[t], a));
  endtask

  task automatic load_config(input int t, input tile_cfg_t c);
    for (int a = 0; a < 72; a++)
      if (tcfg_value(c, a) !== tcfg_value(cfg[t], a)) tcfg_write(t, a, tcfg_value(c, a));
  endtask

  // ==========================================================================
  // Stimulus generators
  // ==========================================================================

  function automatic logic [255:0] workload_word();
    logic [255:0] word = rand256();
    word[232] = 1'b1;
    for (int h = 0; h < 2; h++)
      if (word[212 + 9*h + 8] && word[212 + 9*h +: 8] == 8'd0) word[212 + 9*h] = 1'b1;
    return word;
  endfunction

  function automatic tile_cfg_t sort_boundaries(input tile_cfg_t c);
    tile_cfg_t   result = c;
    logic [15:0] value;
    for (int e = 0; e < 4; e++)
      for (int i = 1; i < 15; i++)
        for (int j = i; j > 0 && result.boundary[15*e + j - 1] > result.boundary[15*e + j]; j--) begin
          value                    = result.boundary[15*e + j];
          result.boundary[15*e + j]     = result.boundary[15*e + j - 1];
          result.boundary[15*e + j - 1] = value;
        end
    return result;
  endfunction

  function automatic tile_cfg_t random_config(input bit sorted);
    tile_cfg_t c;
    int        depth;
    for (int i = 0; i < 60; i++) c.boundary[i] = 16'(rand32());
    if (sorted) c = sort_boundaries(c);
    for (int h = 0; h < 2; h++) begin
      depth = 0;
      for (int k = 0; k < 4; k++) begin
        depth += 1 + below(32);
        c.depth[4*h + k] = 8'((depth > 255) ? 255 : depth);
      end
    end
    return c;
  endfunction

  // twelve boundaries set, the rest left at 0, so it loads quickly
  function automatic tile_cfg_t sparse_config();
    tile_cfg_t c = random_config(1);
    tile_cfg_t result = '0;
    int        index;
    for (int n = 0; n < 12; n++) begin
      index = below(60);
      result.boundary[index] = c.boundary[index];
    end
    result.depth = c.depth;
    return result;
  endfunction

  // select[i] = i: key byte i is field byte i
  function automatic logic [255:0] identity_word();
    logic [255:0] word = '0;
    for (int i = 0; i < 32; i++) word[6*i +: 6] = 6'(i);
    return word;
  endfunction

  function automatic logic [255:0] set_range(input logic [255:0] word, input int e, input bit enable, input int slot);
    logic [255:0] result = word;
    result[192 + 5*e +: 4] = 4'(slot);
    result[192 + 5*e + 4]  = enable;
    return result;
  endfunction

  function automatic logic [255:0] set_prefix(input logic [255:0] word, input int h, input bit enable, input int length);
    logic [255:0] result = word;
    result[212 + 9*h +: 8] = 8'(length);
    result[212 + 9*h + 8]  = enable;
    return result;
  endfunction

  task automatic load_profiles(input int profiles [$], input bit varied);
    logic [255:0] base;
    logic [255:0] word;
    foreach (profiles[n]) begin
      base = workload_word();
      for (int t = 0; t < TILES; t++) begin
        word = base;
        if (varied) begin
          for (int r = 0; r < 3; r++) word[32*below(8) +: 32] = rand32();
          word[232] = 1'b1;
          for (int h = 0; h < 2; h++)
            if (word[212 + 9*h + 8] && word[212 + 9*h +: 8] == 8'd0) word[212 + 9*h] = 1'b1;
        end
        sram_write(t, profiles[n], word);
      end
    end
  endtask

  task automatic quiet_pipeline();
    traffic_mode = 0;
    wait (directed.size() == 0);
    cycles(12);
  endtask

  task automatic run_traffic(input int mode, input int count, input int permille = 0);
    traffic_mode = mode;
    gap_permille = permille;
    cycles(count);
  endtask

  task automatic make_gap();
    gap_request = 1;
    wait (gap_request == 0);
  endtask

  // ==========================================================================
  // Resets and modes
  // ==========================================================================

  task automatic core_reset_low();
    @(negedge clk);
    rst_n         = 1'b0;
    command_known = 0;
    core_fall[1]  = core_fall[0];
    core_rise[1]  = core_rise[0];
    core_fall[0]  = edge_count + 1;
    core_rise[0]  = FAR;
    cfg_clear_at  = edge_count + 1 - 3;
  endtask

  task automatic core_reset_high();
    @(negedge clk);
    rst_n        = 1'b1;
    core_rise[0] = edge_count + 1;
  endtask

  task automatic axi_reset_low();
    @(axi_tick);
    axi_epoch++;
    axi_rst_n     = 1'b0;
    command_known = 0;
    axi_fall      = edge_count + 1;
    axi_rise      = FAR;
    #(SETTLE);
    axi_idle();
  endtask

  task automatic axi_reset_high();
    @(axi_tick);
    axi_rst_n = 1'b1;
    axi_rise  = edge_count + 1;
  endtask

  task automatic test_reset_low();
    @(negedge test_clk);
    test_rst_n = 1'b0;
  endtask

  // released on a falling test_clk edge, so the next rising edge is an A edge
  task automatic test_reset_high();
    @(negedge test_clk);
    test_rst_n = 1'b1;
  endtask

  // every reset held for at least 16 cycles of its own clock
  task automatic resets_low();
    core_reset_low();
    axi_reset_low();
    test_reset_low();
    repeat (16) @(negedge test_clk);
  endtask

  task automatic resets_high();
    test_reset_high();
    axi_reset_high();
    core_reset_high();
  endtask

  task automatic set_mode(input bit test, input bit scan, input bit mbist);
    resets_low();
    if (test_mode && !test) suspend_until = edge_count + 8;
    test_mode    = test;
    scan_en      = scan;
    mbist_mode   = mbist;
    axi_on_shift = test;
    repeat (16) @(negedge test_clk);
    if (!test) suspend_until = edge_count + 8;
    resets_high();
    cycles(8);
  endtask

  task automatic start_up();
    repeat (24) @(negedge test_clk);
    resets_high();
    cycles(8);
    reg_check(A_ID, ID_VALUE);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    int      profiles [$];
    realtime start_ns;
    realtime end_ns;
    int      length = 3000;

    for (int t = 0; t < TILES; t++) load_config(t, random_config(1));
    for (int n = 0; n < 8; n++) profiles.push_back(8*n + below(8));
    load_profiles(profiles, 1);
    pool = profiles;
    cycles(4);

    traffic_mode = 1;
    cycles(2);
    window_first = edge_count + 1;
    window_last  = window_first + length;
    wait (edge_count == window_first);
    start_ns = $realtime;
    wait (edge_count == window_last + 6);
    end_ns = $realtime;
    traffic_mode = 0;
    cycles(12);

    $display("FIGURE headers_per_cycle %0.4f", real'(window_count) / real'(length));
    $display("FIGURE cycles %0d", length);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
    if (window_count != length)
      fail($sformatf("%0d of %0d headers left the east edge correct in the window", window_count, length));
  endtask

  // ==========================================================================
  // Run: shift
  // ==========================================================================

  // scan_out is not judged: the RTL ties it low and the chains are added at
  // layout, so only the netlist runs carry scan data on it
  task automatic test_shift();
    int          profiles [$];
    logic [31:0] data;

    for (int t = 0; t < TILES; t++) load_config(t, sparse_config());
    for (int n = 0; n < 4; n++) profiles.push_back(16*n + below(16));
    load_profiles(profiles, 1);

    // test mode without shift: commands and TCFG refused, AXI on shift_a
    set_mode(1, 0, 0);
    repeat (4) @(axi_tick);
    reg_check(A_ID, ID_VALUE);
    reg_write(A_COMMAND, command_word(1, 0, profiles[0]), SLVERR);
    reg_write(A_COMMAND, command_word(0, 1, profiles[1]), SLVERR);
    reg_write(tcfg_address(2, 3), 32'h1234, SLVERR);
    reg_read(tcfg_address(2, 3), data, SLVERR);
    reg_check(A_STATUS, 32'h0, 32'h1);

    // shift with random data on every input
    resets_low();
    scan_en       = 1'b1;
    random_inputs = 1;
    resets_high();
    repeat (600) @(negedge test_clk);

    // The BIST engine also runs on the shift clocks here, in place of scan
    // data that starts it. Only the SRAM pin gating keeps the words.
    resets_low();
    mbist_mode = 1'b1;
    repeat (16) @(negedge test_clk);
    resets_high();
    repeat (400) @(negedge test_clk);
    random_inputs = 0;
    axi_idle();
    scan_in = '0;

    // back to the functional mode, first access at once
    set_mode(0, 0, 0);
    reg_check(A_ID, ID_VALUE);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
    for (int t = 0; t < TILES; t++) begin
      tcfg_check(t, below(64));
      tcfg_check(t, 64 + below(8));
    end
    for (int t = 0; t < TILES; t++) sram_check(t, profiles[t % 4]);

    pool = profiles;
    run_traffic(2, 600, 50);
    quiet_pipeline();
  endtask

  initial begin
    scan_in = '0;
    forever begin
      @(negedge test_clk);
      if (random_inputs) begin
        scan_in       = 20'(rand32());
        s_axi_awaddr  = 16'(rand32());
        s_axi_awvalid = rand32() % 4 == 0;
        s_axi_wdata   = rand32();
        s_axi_wstrb   = 4'(rand32());
        s_axi_wvalid  = rand32() % 4 == 0;
        s_axi_bready  = rand32() % 2 == 0;
        s_axi_araddr  = 16'(rand32());
        s_axi_arvalid = rand32() % 4 == 0;
        s_axi_rready  = rand32() % 2 == 0;
      end
    end
  end

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic test_resets();
    int          profiles [$];
    tile_cfg_t   loaded [TILES];
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    for (int t = 0; t < TILES; t++) begin
      loaded[t] = sparse_config();
      load_config(t, loaded[t]);
    end
    for (int n = 0; n < 4; n++) profiles.push_back(16*n + below(16));
    load_profiles(profiles, 1);
    pool = profiles;

    // core reset: a read in flight, a header in every cycle throughout
    traffic_mode = 1;
    cycles(40);
    fork
      begin
        axi_read(tcfg_address(3, 5), 0, 0, data, resp, done);
        if (resp !== OKAY && resp !== SLVERR) fail("read across the core reset got no valid response");
      end
      begin
        repeat (2) @(axi_tick);
        core_reset_low();
      end
    join
    cycles(16);
    core_reset_high();
    reg_check(tcfg_address(0, 0), 32'h0);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
    for (int a = 0; a < 128; a++) tcfg_check(1, a);
    for (int t = 0; t < TILES; t++) begin
      tcfg_check(t, 16*below(4) + below(15));
      tcfg_check(t, 64 + below(8));
    end
    cycles(100);

    // access waiting across a core reset
    fork
      begin
        cycles(2);
        core_reset_low();
        cycles(16);
        core_reset_high();
      end
      begin
        repeat (6) @(axi_tick);
        reg_check(tcfg_address(2, 64), 32'h0);
      end
    join
    cycles(40);

    // reload under traffic
    for (int t = 0; t < TILES; t++) begin
      tcfg_write_live(t, 0, {16'h0, loaded[t].boundary[0]});
      tcfg_write_live(t, 17, {16'h0, loaded[t].boundary[16]});
      tcfg_write_live(t, 64, {24'h0, loaded[t].depth[0]});
      tcfg_write_live(t, 68, {24'h0, loaded[t].depth[4]});
    end
    cycles(40);

    // AXI reset alone: a read in flight, traffic runs on
    fork
      begin
        axi_read(tcfg_address(4, 0), 0, 0, data, resp, done);
        if (done) fail("read across the AXI reset was answered");
      end
      begin
        repeat (2) @(axi_tick);
        axi_reset_low();
      end
    join
    repeat (10) @(axi_tick);
    axi_reset_high();
    tcfg_check(5, 17);
    reg_check(A_ID, ID_VALUE);
    tcfg_check(6, 68);
    cycles(60);

    // write in flight through an AXI reset: it may or may not land
    quiet_pipeline();
    fork
      begin
        axi_write(tcfg_address(7, 0), 32'hBEEF, 4'hF, 0, 0, 0, resp, done);
        if (done) fail("write across the AXI reset was answered");
      end
      begin
        repeat (2) @(axi_tick);
        axi_reset_low();
      end
    join
    repeat (10) @(axi_tick);
    axi_reset_high();
    reg_read(tcfg_address(7, 0), data);
    if (data !== {16'h0, cfg[7].boundary[0]} && data !== 32'hBEEF)
      fail($sformatf("boundary written across the AXI reset reads 0x%08h", data));
    cfg[7].boundary[0] = data[15:0];

    // test reset alone
    traffic_mode = 1;
    cycles(20);
    fork
      begin
        test_reset_low();
        repeat (16) @(negedge test_clk);
        test_reset_high();
      end
      begin
        tcfg_write_live(2, 33, 32'h4321);
        tcfg_check(2, 33);
        reg_check(A_ID, ID_VALUE);
      end
    join
    cycles(100);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
    quiet_pipeline();
  endtask

  // ==========================================================================
  // Run: commands
  // ==========================================================================

  task automatic test_commands();
    int           profiles [$];
    logic [255:0] word;
    logic [255:0] spare;
    logic [31:0]  data;
    int           t;
    int           p;

    for (int i = 0; i < TILES; i++) load_config(i, sparse_config());
    for (int n = 0; n < 4; n++) profiles.push_back(16*n + below(16));
    load_profiles(profiles, 1);
    pool = profiles;

    // write command under a header in every cycle
    t    = 5;
    p    = profiles[2];
    word = workload_word();
    traffic_mode = 1;
    cycles(20);
    stage_word(word);
    change_tile     = t;
    change_profile  = p;
    change_word     = word;
    change_strict   = 1;
    change_deadline = FAR;
    change_kind     = CHANGE_WORD;
    reg_write(A_COMMAND, command_word(1, t, p));
    for (int n = 0; n < 6; n++) begin
      cycles(40);
      reg_check(A_STATUS, 32'h1, STATUS_MASK);
    end
    reg_write(A_COMMAND, command_word(0, 1, profiles[0]), SLVERR);
    reg_check(A_COMMAND, command_word(1, t, p), COMMAND_MASK);
    reg_write(A_DATA + 16'h8, ~word[95:64], SLVERR);
    reg_write(A_DATA, 32'h0, SLVERR, 4'b0001);
    reg_check(A_DATA + 16'h8, word[95:64]);
    reg_check(A_DATA, word[31:0]);
    reg_check(A_STATUS, 32'h1, STATUS_MASK);
    make_gap();
    change_deadline = gap_edge;
    wait_not_busy();
    wait (change_kind == CHANGE_NONE);
    cycles(20);

    // read command under a header in every cycle
    t = 2;
    p = profiles[1];
    reg_write(A_COMMAND, command_word(0, t, p));
    for (int n = 0; n < 4; n++) begin
      cycles(40);
      reg_check(A_STATUS, 32'h1, STATUS_MASK);
    end
    make_gap();
    wait_not_busy();
    for (int j = 0; j < 8; j++) reg_check(A_DATA + 16'(4*j), mem_word[t][p][32*j +: 32]);
    for (int j = 0; j < 8; j++) begin
      staging[j]       = mem_word[t][p][32*j +: 32];
      staging_known[j] = 1;
    end

    // commands under line-rate traffic with gaps
    run_traffic(2, 20, 40);
    for (int n = 0; n < 6; n++) begin
      sram_write_live(below(TILES), profiles[below(profiles.size())], workload_word());
      cycles(below(30));
    end
    for (int n = 0; n < 3; n++) sram_check(below(TILES), profiles[below(profiles.size())]);

    // a pending command dropped by a core reset
    traffic_mode = 1;
    cycles(20);
    spare = workload_word();
    stage_word(spare);
    reg_write(A_COMMAND, command_word(1, 6, profiles[3]));
    cycles(30);
    reg_check(A_STATUS, 32'h1, STATUS_MASK);
    core_reset_low();
    cycles(16);
    core_reset_high();
    reg_check(A_STATUS, 32'h2, STATUS_MASK);
    run_traffic(2, 200, 40);
    sram_check(6, profiles[3]);
    reg_write(A_STATUS, 32'h0);
    reg_check(A_STATUS, 32'h2, STATUS_MASK);
    reg_write(A_STATUS, 32'h2);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);

    // a pending command kept through an AXI reset, ABORTED cleared by it
    traffic_mode = 1;
    stage_word(spare);
    reg_write(A_COMMAND, command_word(1, 6, profiles[3]));
    reg_check(A_STATUS, 32'h1, STATUS_MASK);
    core_reset_low();
    cycles(16);
    core_reset_high();
    reg_check(A_STATUS, 32'h2, STATUS_MASK);
    t    = 4;
    p    = profiles[0];
    word = workload_word();
    stage_word(word);
    change_tile     = t;
    change_profile  = p;
    change_word     = word;
    change_strict   = 1;
    change_deadline = FAR;
    change_kind     = CHANGE_WORD;
    reg_write(A_COMMAND, command_word(1, t, p));
    reg_check(A_STATUS, 32'h3, STATUS_MASK);
    axi_reset_low();
    repeat (10) @(axi_tick);
    axi_reset_high();
    reg_check(A_STATUS, 32'h1, STATUS_MASK);
    reg_write(A_DATA + 16'h1C, ~word[255:224], SLVERR);
    reg_check(A_DATA + 16'h1C, word[255:224]);
    reg_write(A_COMMAND, command_word(0, 0, profiles[0]), SLVERR);
    cycles(50);
    reg_check(A_STATUS, 32'h1, STATUS_MASK);
    make_gap();
    change_deadline = gap_edge;
    wait_not_busy();
    wait (change_kind == CHANGE_NONE);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
    run_traffic(2, 100, 40);
    sram_check(t, p);
    quiet_pipeline();
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================

  task automatic test_axi();
    logic [15:0] other [13] = '{16'h000C, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0040,
                              16'h0044, 16'h0100, 16'h0FFC, 16'h2000, 16'h4000, 16'h8000, 16'hFFFC};
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [3:0]  strb;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    bit          done;
    bit          read_done;
    int          profiles [$];
    int          t;
    int          a;

    // fixed registers and holes
    reg_check(A_ID, ID_VALUE);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
    foreach (other[n]) begin
      reg_check(other[n], 32'h0, 32'hFFFF_FFFF, SLVERR);
      reg_write(other[n], rand32(), SLVERR);
    end
    reg_check(A_ID, ID_VALUE);

    // staging registers with byte strobes
    for (int j = 0; j < 8; j++) begin
      value = rand32();
      reg_write(A_DATA + 16'(4*j), value);
      staging[j] = value;
      staging_known[j] = 1;
    end
    for (int n = 0; n < 24; n++) begin
      int j = below(8);
      value = rand32();
      strb  = 4'(rand32());
      reg_write(A_DATA + 16'(4*j), value, OKAY, strb);
      for (int b = 0; b < 4; b++) if (strb[b]) staging[j][8*b +: 8] = value[8*b +: 8];
      reg_check(A_DATA + 16'(4*j), staging[j]);
    end

    // tile configuration map
    for (int n = 0; n < 60; n++) begin
      t     = below(TILES);
      a     = (n < 20) ? 64 + below(64) : below(72);
      value = rand32();
      tcfg_write(t, a, value);
      tcfg_check(t, a);
    end
    for (t = 0; t < TILES; t++) begin
      tcfg_write(t, 15 + 16*below(4), 32'hFFFF);
      tcfg_check(t, 16*below(4) + 15);
      tcfg_check(t, 72 + below(56));
    end
    t = below(TILES);
    tcfg_write(t, 7, 32'h0000_0000);
    reg_write(tcfg_address(t, 7), 32'h0000_A55A, OKAY, 4'b0001);
    cfg[t].boundary[7] = 16'hA55A;
    tcfg_check(t, 7);
    reg_write(tcfg_address(t, 65), 32'h0000_00C3, OKAY, 4'b0010);
    cfg[t].depth[1] = 8'hC3;
    tcfg_check(t, 65);

    // COMMAND takes the whole word whatever the strobes
    for (int i = 0; i < TILES; i++) load_config(i, sparse_config());
    for (int n = 0; n < 2; n++) profiles.push_back(32*n + below(32));
    load_profiles(profiles, 1);
    reg_write(A_COMMAND, command_word(0, 6, profiles[1]), OKAY, 4'b0001);
    wait_not_busy();
    reg_check(A_COMMAND, command_word(0, 6, profiles[1]), COMMAND_MASK);
    for (int j = 0; j < 8; j++) reg_check(A_DATA + 16'(4*j), mem_word[6][profiles[1]][32*j +: 32]);
    for (int j = 0; j < 8; j++) staging_known[j] = 0;

    // address and data in either order, late response ready
    t = below(TILES);
    axi_write(tcfg_address(t, 3), 32'h1111, 4'hF, 0, 4, 0, resp, done);
    cfg[t].boundary[3] = 16'h1111;
    if (resp !== OKAY) fail("write with data after address failed");
    tcfg_check(t, 3);
    axi_write(tcfg_address(t, 4), 32'h2222, 4'hF, 5, 0, 0, resp, done);
    cfg[t].boundary[4] = 16'h2222;
    if (resp !== OKAY) fail("write with address after data failed");
    tcfg_check(t, 4);
    axi_write(tcfg_address(t, 5), 32'h3333, 4'hF, 0, 0, 7, resp, done);
    cfg[t].boundary[5] = 16'h3333;
    if (resp !== OKAY) fail("write with a late BREADY failed");
    axi_read(tcfg_address(t, 5), 0, 6, data, read_resp, read_done);
    if (read_resp !== OKAY || data !== 32'h3333) fail($sformatf("read with a late RREADY gave %b 0x%08h", read_resp, data));

    // a write and a read waiting together: the write is served first
    for (int n = 0; n < 4; n++) begin
      t     = below(TILES);
      a     = 16*below(4) + below(15);
      value = {16'h0, 16'(rand32())};
      fork
        axi_write(tcfg_address(t, a), value, 4'hF, 0, 0, 0, resp, done);
        axi_read(tcfg_address(t, a), 0, 0, data, read_resp, read_done);
      join
      cfg[t] = tcfg_update(cfg[t], a, value);
      if (resp !== OKAY || read_resp !== OKAY || data !== value)
        fail($sformatf("write and read together: read 0x%08h, expected the written 0x%08h", data, value));
    end

    // one outstanding transfer per direction
    outstanding_write_check();
    outstanding_read_check();

    // configuration writes and commands meeting traffic
    pool = profiles;
    traffic_mode = 1;
    for (int n = 0; n < 16; n++) tcfg_write_live(below(TILES), (n % 2 == 1) ? 64 + below(8) : below(64), rand32());
    for (int n = 0; n < 4; n++) begin
      t = below(TILES);
      a = 16*below(4) + below(15);
      tcfg_write_live(t, a, rand32());
      tcfg_check(t, a);
    end
    run_traffic(2, 20, 40);
    for (int n = 0; n < 16; n++) tcfg_write_live(below(TILES), (n % 2 == 1) ? 64 + below(8) : below(64), rand32());
    for (int n = 0; n < 4; n++) sram_write_live(below(TILES), profiles[below(profiles.size())], workload_word());
    quiet_pipeline();
  endtask

  task automatic outstanding_write_check();
    int t         = below(TILES);
    int responses = 0;
    bit accepted  = 0;
    bit aw;
    bit wd;
    bit bh;

    @(axi_tick);
    wr_busy       = 1;
    s_axi_awaddr  = tcfg_address(t, 20);
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h0A0A;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    for (int n = 0; n < AXI_LIMIT && (s_axi_awvalid || s_axi_wvalid); n++) begin
      #(SETTLE);
      aw = s_axi_awvalid && s_axi_awready === 1'b1;
      wd = s_axi_wvalid && s_axi_wready === 1'b1;
      @(axi_tick);
      if (aw) s_axi_awvalid = 1'b0;
      if (wd) s_axi_wvalid = 1'b0;
    end

    // second write offered while the first response waits
    s_axi_awaddr  = tcfg_address(t, 21);
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = 32'h0B0B;
    s_axi_wvalid  = 1'b1;
    for (int n = 0; n < 30; n++) begin
      #(SETTLE);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) accepted = 1;
      @(axi_tick);
    end
    if (accepted) fail("second write accepted while the first response was outstanding");
    if (s_axi_bvalid !== 1'b1) fail("first write response not offered");

    s_axi_bready = 1'b1;
    for (int n = 0; n < AXI_LIMIT && responses < 2; n++) begin
      #(SETTLE);
      aw = s_axi_awvalid && s_axi_awready === 1'b1;
      wd = s_axi_wvalid && s_axi_wready === 1'b1;
      bh = s_axi_bvalid === 1'b1;
      if (bh && s_axi_bresp !== OKAY) fail("outstanding write answered with an error");
      @(axi_tick);
      if (aw) s_axi_awvalid = 1'b0;
      if (wd) s_axi_wvalid = 1'b0;
      if (bh) responses++;
    end
    s_axi_bready  = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    wr_busy       = 0;
    if (responses != 2) fail($sformatf("%0d of 2 queued writes answered", responses));
    cfg[t] = tcfg_update(cfg[t], 20, 32'h0A0A);
    cfg[t] = tcfg_update(cfg[t], 21, 32'h0B0B);
    tcfg_check(t, 20);
    tcfg_check(t, 21);
  endtask

  task automatic outstanding_read_check();
    int          t        = below(TILES);
    int          got      = 0;
    bit          accepted = 0;
    bit          ar;
    bit          rh;
    logic [31:0] data [2];

    tcfg_write(t, 36, 32'h5A5A);
    tcfg_write(t, 37, 32'hA5A5);
    @(axi_tick);
    rd_busy       = 1;
    s_axi_araddr  = tcfg_address(t, 36);
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < AXI_LIMIT && s_axi_arvalid; n++) begin
      #(SETTLE);
      ar = s_axi_arready === 1'b1;
      @(axi_tick);
      if (ar) s_axi_arvalid = 1'b0;
    end

    // second read offered while the first data waits
    s_axi_araddr  = tcfg_address(t, 37);
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < 30; n++) begin
      #(SETTLE);
      if (s_axi_arready !== 1'b0) accepted = 1;
      @(axi_tick);
    end
    if (accepted) fail("second read accepted while the first data was outstanding");
    if (s_axi_rvalid !== 1'b1) fail("first read data not offered");

    s_axi_rready = 1'b1;
    for (int n = 0; n < AXI_LIMIT && got < 2; n++) begin
      #(SETTLE);
      ar = s_axi_arvalid && s_axi_arready === 1'b1;
      rh = s_axi_rvalid === 1'b1;
      if (rh) data[got] = s_axi_rdata;
      @(axi_tick);
      if (ar) s_axi_arvalid = 1'b0;
      if (rh) got++;
    end
    s_axi_rready  = 1'b0;
    s_axi_arvalid = 1'b0;
    rd_busy       = 0;
    if (got != 2 || data[0] !== 32'h5A5A || data[1] !== 32'hA5A5)
      fail($sformatf("queued reads gave 0x%08h 0x%08h", data[0], data[1]));
  endtask

  // ==========================================================================
  // Run: back to back
  // ==========================================================================

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    int          lag;
    logic [1:0]  response;
  } transfer_t;

  // A stream holds its response ready high and raises each valid as soon as
  // the channel's previous transfer is taken, so every transfer is accepted
  // at the first edge the slave allows. Address and data carry noise while
  // their valid is low. A write's lag counts ticks from its data handshake to
  // its address valid (above 0) or the reverse (below 0); a read's lag delays
  // its address after the previous one.
  task automatic write_stream(input transfer_t writes [$]);
    int next     = 0;
    int answered = 0;
    int since    = 0;
    bit address_sent = 0;
    bit data_sent    = 0;
    bit response_seen;

    @(axi_tick);
    wr_busy      = 1;
    s_axi_bready = 1'b1;
    for (int n = 0; n < AXI_LIMIT && answered < writes.size(); n++) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      if (next < writes.size()) begin
        s_axi_awvalid = !address_sent && (writes[next].lag <= 0 || (data_sent && since >= writes[next].lag));
        s_axi_wvalid  = !data_sent && (writes[next].lag >= 0 || (address_sent && since >= -writes[next].lag));
      end
      s_axi_awaddr = s_axi_awvalid ? writes[next].address : 16'(rand32());
      s_axi_wdata  = s_axi_wvalid ? writes[next].data : rand32();
      s_axi_wstrb  = s_axi_wvalid ? writes[next].strobes : 4'(rand32());

      #(SETTLE);
      response_seen = s_axi_bvalid === 1'b1;
      if (response_seen) begin
        if (s_axi_bresp !== writes[answered].response)
          fail($sformatf("streamed write 0x%04h <- 0x%08h: response %b, expected %b",
                         writes[answered].address, writes[answered].data, s_axi_bresp, writes[answered].response));
        answered++;
      end

      // handshakes at the coming edge
      since++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_sent = 1;
        since        = 0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_sent = 1;
        since     = 0;
      end
      if (address_sent && data_sent) begin
        next++;
        address_sent = 0;
        data_sent    = 0;
      end
      @(axi_tick);
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    wr_busy       = 0;
    if (answered != writes.size()) fail($sformatf("%0d of %0d streamed writes answered", answered, writes.size()));
  endtask

  task automatic read_stream(input transfer_t reads [$]);
    int next     = 0;
    int answered = 0;
    int since    = 0;
    bit data_seen;

    @(axi_tick);
    rd_busy      = 1;
    s_axi_rready = 1'b1;
    for (int n = 0; n < AXI_LIMIT && answered < reads.size(); n++) begin
      s_axi_arvalid = next < reads.size() && since >= reads[next].lag;
      s_axi_araddr  = s_axi_arvalid ? reads[next].address : 16'(rand32());

      #(SETTLE);
      data_seen = s_axi_rvalid === 1'b1;
      if (data_seen) begin
        if (s_axi_rresp !== reads[answered].response || s_axi_rdata !== reads[answered].data)
          fail($sformatf("streamed read 0x%04h: %b 0x%08h, expected %b 0x%08h", reads[answered].address,
                         s_axi_rresp, s_axi_rdata, reads[answered].response, reads[answered].data));
        answered++;
      end

      since++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        next++;
        since = 0;
      end
      @(axi_tick);
    end

    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    rd_busy       = 0;
    if (answered != reads.size()) fail($sformatf("%0d of %0d streamed reads answered", answered, reads.size()));
  endtask

  // staging write, model updated
  function automatic transfer_t data_write(input int j);
    transfer_t write;
    write.address  = A_DATA + 16'(4*j);
    write.data     = rand32();
    write.strobes  = 4'(rand32());
    write.lag      = below(9) - 4;
    write.response = OKAY;
    for (int b = 0; b < 4; b++) if (write.strobes[b]) staging[j][8*b +: 8] = write.data[8*b +: 8];
    return write;
  endfunction

  function automatic transfer_t tcfg_transfer(input int t, input int a, input logic [31:0] data,
                                              input logic [1:0] response = OKAY);
    transfer_t transfer;
    transfer.address  = tcfg_address(t, a);
    transfer.data     = data;
    transfer.strobes  = 4'hF;
    transfer.lag      = below(9) - 4;
    transfer.response = response;
    return transfer;
  endfunction

  function automatic transfer_t register_read(input logic [15:0] address, input logic [31:0] data);
    transfer_t read;
    read.address  = address;
    read.data     = data;
    read.strobes  = 4'h0;
    read.lag      = (below(3) == 0) ? below(4) : 0;
    read.response = OKAY;
    return read;
  endfunction

  task automatic test_back_to_back();
    transfer_t    writes [$];
    transfer_t    reads [$];
    int           t = below(TILES);
    int           a;
    int           registers [$];
    int           profile;
    logic [255:0] word;

    for (int j = 0; j < 8; j++) begin
      staging[j] = rand32();
      reg_write(A_DATA + 16'(4*j), staging[j]);
      staging_known[j] = 1;
    end

    // writes alone, then every value read back to back
    for (int n = 0; n < 24; n++) begin
      if (n % 3 != 2) writes.push_back(data_write(below(8)));
      else begin
        a = below(72);
        writes.push_back(tcfg_transfer(t, a, rand32()));
        cfg[t] = tcfg_update(cfg[t], a, writes[$].data);
        registers.push_back(a);
      end
    end
    write_stream(writes);
    for (int j = 0; j < 8; j++) reads.push_back(register_read(A_DATA + 16'(4*j), staging[j]));
    foreach (registers[n]) reads.push_back(register_read(tcfg_address(t, registers[n]), tcfg_value(cfg[t], registers[n])));
    read_stream(reads);

    // writes and reads together on separate registers
    writes.delete();
    reads.delete();
    registers.delete();
    for (int n = 0; n < 24; n++) begin
      if (n % 2 == 0) writes.push_back(data_write(below(4)));
      else begin
        a = 16*below(2) + below(15);
        writes.push_back(tcfg_transfer(t, a, rand32()));
        cfg[t] = tcfg_update(cfg[t], a, writes[$].data);
        registers.push_back(a);
      end
      case (n % 3)
        0: reads.push_back(register_read(A_DATA + 16'(4*(4 + below(4))), 32'h0));
        1: reads.push_back(register_read(A_ID, ID_VALUE));
        default: begin
          a = 32 + below(32);
          reads.push_back(register_read(tcfg_address(t, a), tcfg_value(cfg[t], a)));
        end
      endcase
      if (reads[$].address[15:5] == 11'h001) reads[$].data = staging[reads[$].address[4:2]];
    end
    fork
      write_stream(writes);
      read_stream(reads);
    join
    for (int j = 0; j < 4; j++) reg_check(A_DATA + 16'(4*j), staging[j]);
    foreach (registers[n]) tcfg_check(t, registers[n]);

    // the same on the shift clock, which both sides of the handshake share
    set_mode(1, 0, 0);
    writes.delete();
    reads.delete();
    for (int n = 0; n < 16; n++) begin
      if (n % 4 != 3) writes.push_back(data_write(below(4)));
      else writes.push_back(tcfg_transfer(t, below(64), rand32(), SLVERR));
      if (n % 2 == 0) reads.push_back(register_read(A_DATA + 16'(4*(4 + below(4))), 32'h0));
      else reads.push_back(register_read(A_ID, ID_VALUE));
      if (reads[$].address[15:5] == 11'h001) reads[$].data = staging[reads[$].address[4:2]];
    end
    fork
      write_stream(writes);
      read_stream(reads);
    join
    reads.delete();
    for (int j = 0; j < 8; j++) reads.push_back(register_read(A_DATA + 16'(4*j), staging[j]));
    read_stream(reads);

    // staging words kept through the resets of the mode change
    set_mode(0, 0, 0);
    for (int j = 0; j < 8; j++) reg_check(A_DATA + 16'(4*j), staging[j]);

    // Every SRAM takes the word staged in test mode. All the writes go ahead
    // of the reads, because a read command copies its word into every word
    // register and would hide one that missed the staging writes.
    profile = below(64);
    for (int j = 0; j < 8; j++) word[32*j +: 32] = staging[j];
    for (int tile = 0; tile < TILES; tile++) sram_write(tile, profile, word);
    for (int tile = 0; tile < TILES; tile++) sram_check(tile, profile);
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================

  // A fault cannot be injected from the ports: the SRAMs sit inside the
  // design and the bench may not reach them, so the failing case is left to
  // a netlist or model run.
  task automatic test_mbist();
    int          profiles [$];
    int          start;
    int          done_at = -1;
    logic [31:0] data;

    for (int n = 0; n < 2; n++) profiles.push_back(32*n + below(32));
    load_profiles(profiles, 0);
    pool = profiles;

    // The BIST's cycle 1 starts at the third edge after the release, where
    // the core registers leave reset.
    set_mode(0, 0, 1);
    for (int t = 0; t < TILES; t++)
      for (int p = 0; p < 64; p++) mem_known[t][p] = 0;
    start        = core_rise[0] + 3;
    traffic_mode = 1;
    for (int n = 0; n < 5000 && done_at < 0; n++) begin
      @(negedge clk);
      if (mbist_fail !== 8'h00) fail($sformatf("mbist_fail %b during the BIST", mbist_fail));
      if (mbist_done === 1'b1) done_at = edge_count;
      else if (mbist_done !== 1'b0) fail("mbist_done unknown during the BIST");
      if (n == 20) begin
        reg_write(A_COMMAND, command_word(1, 0, profiles[0]), SLVERR);
        reg_write(A_COMMAND, command_word(0, 3, profiles[1]), SLVERR);
        reg_check(A_STATUS, 32'h0, STATUS_MASK);
        tcfg_write(3, 9, 32'h7777);
        tcfg_check(3, 9);
      end
    end
    if (done_at < 0) fail("mbist_done never rose");
    else if (done_at - start < 1280)
      fail($sformatf("mbist_done rose in cycle %0d, before the 1280 operations of March C-", done_at - start + 1));
    else if (done_at - start >= 1290)
      fail($sformatf("mbist_done rose in cycle %0d, after cycle 1290", done_at - start + 1));
    else $display("BIST done in cycle %0d after the core reset", done_at - start + 1);

    reg_check(A_STATUS, 32'h0000_0100, STATUS_MASK);
    reg_write(A_COMMAND, command_word(1, 2, profiles[0]), SLVERR);
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== 8'h00)
        fail($sformatf("BIST result moved: done %b fail %b", mbist_done, mbist_fail));
    end

    traffic_mode = 0;
    set_mode(0, 0, 0);
    reg_check(A_STATUS, 32'h0, STATUS_MASK);
    load_profiles(profiles, 1);
    run_traffic(2, 300, 50);
    quiet_pipeline();
  endtask

  // ==========================================================================
  // Run: ranges
  // ==========================================================================

  function automatic tile_cfg_t range_config(input int t);
    tile_cfg_t c = '0;
    int        kind;
    int        base;
    for (int e = 0; e < 4; e++) begin
      kind = (t * 4 + e) % 8;
      base = 1 + below(60000);
      for (int i = 0; i < 15; i++) begin
        case (kind)
          0: c.boundary[15*e + i] = 16'(1 + i * 4000 + below(3000));
          1: c.boundary[15*e + i] = 16'(base / 4 + (i / 3) * 500);
          2: c.boundary[15*e + i] = 16'(rand32());
          3: c.boundary[15*e + i] = 16'h0000;
          4: c.boundary[15*e + i] = 16'hFFFF;
          5: c.boundary[15*e + i] = (i == 0) ? 16'h0000 : (i == 14) ? 16'hFFFF : 16'(i * 4681);
          6: c.boundary[15*e + i] = 16'(60000 - i * 4000);
          default: c.boundary[15*e + i] = 16'(base);
        endcase
      end
    end
    return c;
  endfunction

  task automatic test_ranges();
    logic [255:0] words [10];
    logic [15:0]  values [$];
    logic [15:0]  b;
    header_t      header;
    int           slot;
    int           n;
    int           t;
    int           v;
    int           profiles [10] = '{3, 12, 21, 30, 47, 60, 5, 14, 23, 38};
    int           directed_words [9] = '{0, 1, 2, 3, 4, 6, 7, 8, 9};
    int           slots [4][4] = '{'{11, 1, 4, 6}, '{9, 11, 13, 14}, '{2, 3, 11, 1}, '{4, 6, 9, 11}};

    for (t = 0; t < TILES; t++) load_config(t, range_config(t));

    // one encoder per slot
    words[0] = identity_word();
    for (int e = 0; e < 4; e++) words[0] = set_range(words[0], e, 1, 5*e);
    words[0][232] = 1'b1;

    // four encoders on one slot
    words[1] = identity_word();
    for (int e = 0; e < 4; e++) words[1] = set_range(words[1], e, 1, 3);
    words[1][232] = 1'b1;

    // disabled encoder on a shared slot, a code in a masked half
    words[2] = identity_word();
    words[2] = set_range(words[2], 0, 0, 7);
    words[2] = set_range(words[2], 1, 1, 7);
    words[2] = set_range(words[2], 2, 1, 7);
    words[2] = set_range(words[2], 3, 1, 8);
    words[2] = set_prefix(words[2], 0, 1, 0);
    words[2] = set_prefix(words[2], 1, 1, 20);
    words[2][232] = 1'b1;

    // disabled prefix acts as 128, lengths over 128
    words[3] = identity_word();
    words[3] = set_range(words[3], 0, 1, 2);
    words[3] = set_range(words[3], 1, 1, 12);
    words[3] = set_range(words[3], 2, 1, 2);
    words[3] = set_range(words[3], 3, 0, 12);
    words[3] = set_prefix(words[3], 0, 0, 0);
    words[3] = set_prefix(words[3], 1, 1, 200);
    words[3][232] = 1'b1;

    // codes across partial masks
    words[4] = identity_word();
    words[4] = set_range(words[4], 0, 1, 0);
    words[4] = set_range(words[4], 1, 1, 8);
    words[4] = set_range(words[4], 2, 1, 15);
    words[4] = set_range(words[4], 3, 1, 7);
    words[4] = set_prefix(words[4], 0, 1, 127);
    words[4] = set_prefix(words[4], 1, 1, 5);
    words[4][232] = 1'b1;

    // random select and controls
    words[5] = workload_word();

    // each encoder alone on slot 11, the other slots spread
    for (int w = 0; w < 4; w++) begin
      words[6 + w] = identity_word();
      for (int e = 0; e < 4; e++) words[6 + w] = set_range(words[6 + w], e, 1, slots[w][e]);
      words[6 + w][232] = 1'b1;
    end

    for (n = 0; n < 10; n++)
      for (t = 0; t < TILES; t++) sram_write(t, profiles[n], words[n]);
    pool.delete();
    pool.push_back(profiles[5]);

    // every boundary, just below and just above it, and both ends
    for (int case_index = 0; case_index < 9 * TILES * 47; case_index++) begin
      n = directed_words[case_index / (TILES * 47)];
      t = (case_index / 47) % TILES;
      v = case_index % 47;
      header.valid   = 1'b1;
      header.mbist   = 1'b0;
      header.profile = 6'(profiles[n]);
      header.fields  = rand512();
      for (int e = 3; e >= 0; e--) begin
        if (!words[n][192 + 5*e + 4]) continue;
        slot = int'(words[n][192 + 5*e +: 4]);
        b    = cfg[t].boundary[15*e + (v % 15)];
        case (v / 15)
          0: header.fields[16*slot +: 16] = b;
          1: header.fields[16*slot +: 16] = (b == 16'h0) ? 16'h0 : b - 16'h1;
          2: header.fields[16*slot +: 16] = (b == 16'hFFFF) ? 16'hFFFF : b + 16'h1;
          default: header.fields[16*slot +: 16] = (v == 45) ? 16'h0000 : 16'hFFFF;
        endcase
      end
      directed.push_back(header);
    end
    traffic_mode = 1;
    wait (directed.size() == 0);
    run_traffic(2, 300, 30);
    quiet_pipeline();
  endtask

  // ==========================================================================
  // Run: splitter
  // ==========================================================================

  task automatic test_splitter();
    byte unsigned depths [TILES][8] = '{
      '{  8,  16,  24,  32,   32,  64,  96, 128},
      '{ 40,  40, 100, 200,    0,   0,   0,   0},
      '{ 16,   8,  48, 112,  128, 128, 128, 128},
      '{  1,   2,   3,   4,  255, 255, 255, 255},
      '{ 33,  65,  97, 129,   31,  63,  95, 127},
      '{  0,  32,  64,  96,   10,  20,  30, 200},
      '{127, 128, 129, 130,   64,  32,  16,   8},
      '{ 20,  52,  84, 116,    5,  37,  69, 101}};
    tile_cfg_t    c;
    logic [255:0] word;
    int           fixed_lengths [5] = '{0, 1, 128, 129, 255};
    byte unsigned short_depths [8] = '{8, 20, 10, 40, 8, 20, 10, 40};
    // every level at 64 and 128 bits
    byte unsigned long_depths [4][4] = '{
      '{ 64,  64,  64, 128},
      '{  0,  64, 128, 128},
      '{128,   0, 128,   0},
      '{  0, 128,   0, 128}};
    int           lengths [$];
    int           profiles [$];

    for (int t = 0; t < TILES; t++) begin
      c = sparse_config();
      for (int i = 0; i < 8; i++) c.depth[i] = depths[t][i];
      load_config(t, c);
    end
    for (int n = 0; n < 8; n++) profiles.push_back(8*n + below(8));

    for (int t = 0; t < TILES; t++) begin
      lengths.delete();
      foreach (fixed_lengths[i]) lengths.push_back(fixed_lengths[i]);
      for (int i = 0; i < 8; i++) begin
        lengths.push_back(int'(depths[t][i]));
        lengths.push_back(depths[t][i] + 1);
        if (depths[t][i] > 0) lengths.push_back(depths[t][i] - 1);
      end
      foreach (profiles[n]) begin
        word = rand256();
        word[231:230] = 2'(n % 4 == 3 ? rand32() : 3 - n % 4);
        word[232]     = (n != 5);
        for (int h = 0; h < 2; h++)
          word = set_prefix(word, h, n % 7 != 6, lengths[below(lengths.size())]);
        if (n % 3 == 0) word[211:192] = '0;
        sram_write(t, profiles[n], word);
      end
    end

    pool = profiles;
    run_traffic(1, 600);
    run_traffic(2, 900, 100);
    quiet_pipeline();

    // the same profiles under another tile's depths
    for (int t = 0; t < TILES; t++) begin
      c = sparse_config();
      for (int i = 0; i < 8; i++) c.depth[i] = depths[(t + 4) % TILES][i];
      load_config(t, c);
    end
    run_traffic(1, 600);
    quiet_pipeline();

    // a level that ends below its start by less than one start bit
    for (int t = 0; t < TILES; t++) begin
      c = sparse_config();
      for (int i = 0; i < 8; i++) c.depth[i] = short_depths[i];
      load_config(t, c);
    end
    run_traffic(1, 400);
    quiet_pipeline();

    // levels longer than 32 bits
    pool = profiles[0:1];
    for (int t = 0; t < TILES; t++) begin
      foreach (pool[n]) begin
        word = rand256();
        word[211:192] = '0;
        word[232:230] = 3'b111;
        for (int h = 0; h < 2; h++) word = set_prefix(word, h, 1'b1, 128);
        sram_write(t, pool[n], word);
      end
    end
    foreach (long_depths[r]) begin
      for (int t = 0; t < TILES; t++) begin
        c = cfg[t];
        for (int i = 0; i < 8; i++) c.depth[i] = long_depths[r][i % 4];
        load_config(t, c);
      end
      run_traffic(1, 40);
      quiet_pipeline();
    end
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic test_random();
    int          profiles [$];
    logic [31:0] value;
    logic [3:0]  strb;
    int          j;
    int          t;

    for (t = 0; t < TILES; t++) load_config(t, (t % 2 == 0) ? random_config(0) : sparse_config());
    for (int n = 0; n < 6; n++) profiles.push_back(10*n + below(10));
    load_profiles(profiles, 1);
    foreach (profiles[n]) sram_write(below(TILES), profiles[n], rand256());
    pool = profiles;

    for (int step = 0; step < 80; step++) begin
      traffic_mode = below(3);
      gap_permille = 20 + below(200);
      case (below(12))
        0, 1: tcfg_write_live(below(TILES), below(128), rand32());
        2: tcfg_check(below(TILES), below(128));
        3: begin
          traffic_mode = 2;
          sram_write_live(below(TILES), profiles[below(profiles.size())], rand256());
        end
        4: begin
          traffic_mode = 2;
          sram_check(below(TILES), profiles[below(profiles.size())]);
        end
        5: begin
          j     = below(8);
          value = rand32();
          strb  = 4'(rand32());
          reg_write(A_DATA + 16'(4*j), value, OKAY, strb);
          if (staging_known[j]) begin
            for (int b = 0; b < 4; b++) if (strb[b]) staging[j][8*b +: 8] = value[8*b +: 8];
            reg_check(A_DATA + 16'(4*j), staging[j]);
          end
        end
        6: begin
          reg_check(A_STATUS, 32'h0, STATUS_MASK);
          if (command_known) reg_check(A_COMMAND, last_command, COMMAND_MASK);
          reg_check(A_ID, ID_VALUE);
        end
        7: reg_check(16'h0040 + 16'(4 * below(16)), 32'h0, 32'hFFFF_FFFF, SLVERR);
        8: if (step % 4 == 0) begin
          core_reset_low();
          cycles(10 + below(10));
          core_reset_high();
          reg_check(A_STATUS, 32'h0, STATUS_MASK);
        end
        9: if (step % 4 == 1) begin
          axi_reset_low();
          repeat (8 + below(6)) @(axi_tick);
          axi_reset_high();
          reg_check(A_ID, ID_VALUE);
        end
        10: if (step % 4 == 2) begin
          test_reset_low();
          repeat (8 + below(6)) @(negedge test_clk);
          test_reset_high();
        end
        default: cycles(50);
      endcase
      cycles(below(40));
    end
    quiet_pipeline();
  endtask

  // ==========================================================================
  // Run: reset_copy
  // ==========================================================================

  // The command latency is not fixed at the ports. With no header in flight
  // the design reads the SRAM six edges after the AW and W handshake, so the
  // bench allows either outcome only for a reset that takes effect there.
  localparam int    READ_LAG  = 6;
  localparam int    RESET_LAG = 3;
  localparam string LABEL_KEY = " (L loaded word, S staged word, H word of the last header, X unknown)";

  // AW and W handshake edges of the next write, seen at the tick before the
  // axi_clk rise that takes them
  task automatic write_handshake(output int address_edge, output int data_edge);
    address_edge = -1;
    data_edge    = -1;
    for (int n = 0; n < AXI_LIMIT && (address_edge < 0 || data_edge < 0); n++) begin
      @(axi_tick);
      #(SETTLE);
      if (address_edge < 0 && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_edge = edge_count + 1;
      if (data_edge < 0 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_edge = edge_count + 1;
    end
  endtask

  // one letter per 32-bit word: L loaded, S staged, H read by the last header,
  // X unknown, ? none of them
  function automatic string word_labels(input logic [255:0] word,
                                        input logic [255:0] loaded,
                                        input logic [255:0] staged,
                                        input logic [255:0] header_word);
    string labels = "";
    for (int j = 0; j < 8; j++) begin
      if ($isunknown(word[32*j +: 32])) labels = {labels, "X"};
      else if (word[32*j +: 32] === loaded[32*j +: 32]) labels = {labels, "L"};
      else if (word[32*j +: 32] === staged[32*j +: 32]) labels = {labels, "S"};
      else if (word[32*j +: 32] === header_word[32*j +: 32]) labels = {labels, "H"};
      else labels = {labels, "?"};
    end
    return labels;
  endfunction

  // The pin falls between ticks, before the axi_clk edge given. At a tick
  // the write engine would drop its response at the same settle time as the
  // AXI checker looks, and the checker could take a BVALID still high for
  // one with no write outstanding.
  task automatic axi_reset_low_before(input int axi_edge);
    wait (edge_count == axi_edge - 2);
    @(negedge clk);
    axi_epoch++;
    axi_rst_n     = 1'b0;
    command_known = 0;
    axi_fall      = edge_count + 1;
    axi_rise      = FAR;
    #(SETTLE);
    axi_idle();
  endtask

  task automatic read_back_data(output logic [255:0] word);
    for (int j = 0; j < 8; j++) begin
      reg_read(A_DATA + 16'(4*j), word[32*j +: 32]);
      staging[j]       = word[32*j +: 32];
      staging_known[j] = 1;
    end
  endtask

  // DATA as read back, against the word that write commands with no DATA
  // write store in this tile and in a tile of the other SRAM column
  task automatic write_back_check(input  int           t,
                                  input  int           profile,
                                  input  logic [255:0] readback,
                                  input  logic [255:0] loaded,
                                  input  logic [255:0] staged,
                                  input  logic [255:0] header_word,
                                  output string        problems);
    int           tiles [2];
    logic [255:0] stored;

    tiles[0] = t;
    tiles[1] = t ^ 4;
    problems = "";

    // Both writes go ahead of the reads, because a read command reloads
    // every word register and would hide a stale one.
    foreach (tiles[i]) begin
      reg_write(A_COMMAND, command_word(1, tiles[i], profile));
      last_command  = command_word(1, tiles[i], profile);
      command_known = 1;
      wait_not_busy();
    end

    foreach (tiles[i]) begin
      sram_read(tiles[i], profile, stored);
      mem_word[tiles[i]][profile]  = stored;
      mem_known[tiles[i]][profile] = 1;
      if (stored !== readback)
        problems = {problems, $sformatf("; a write command with no DATA write stored %s in tile %0d profile %0d, DATA read back %s",
                                        word_labels(stored, loaded, staged, header_word), tiles[i], profile,
                                        word_labels(readback, loaded, staged, header_word))};
    end
  endtask

  function automatic string expected_labels(input bit allow_staged, input bit allow_loaded);
    if (allow_staged && allow_loaded) return "SSSSSSSS or LLLLLLLL";
    if (allow_loaded) return "LLLLLLLL";
    return "SSSSSSSS";
  endfunction

  // Read of profile 5 while the SRAM output still holds profile 6, with a
  // core reset first sampled at the handshake edge plus offset
  task automatic read_meets_core_reset(input int t, input int offset);
    logic [255:0] loaded      = rand256();
    logic [255:0] staged      = rand256();
    logic [255:0] header_word = rand256();
    logic [255:0] readback;
    logic [31:0]  status;
    logic [1:0]   resp = 2'bxx;
    bit           done = 0;
    header_t      header;
    int           address_edge;
    int           data_edge;
    int           handshake;
    int           reset_edge;
    bit           refused;
    bit           allow_staged;
    bit           allow_loaded;
    string        where;
    string        problems = "";
    string        stored_problems;

    // words in place, ABORTED clear
    sram_write(t, 5, loaded);
    sram_write(t, 6, header_word);
    stage_word(staged);
    reg_write(A_STATUS, 32'h2);

    // last SRAM read of the tile
    header.valid   = 1'b1;
    header.mbist   = 1'b0;
    header.profile = 6'd6;
    header.fields  = rand512();
    traffic_mode   = 1;
    directed.push_back(header);
    wait (directed.size() == 0);
    quiet_pipeline();

    // read command and core reset
    fork
      axi_write(A_COMMAND, command_word(0, t, 5), 4'hF, 0, 0, 0, resp, done);
      begin
        write_handshake(address_edge, data_edge);
        handshake = (address_edge > data_edge) ? address_edge : data_edge;
        if (address_edge < 0 || data_edge < 0) handshake = edge_count + 1;
        wait (edge_count == handshake + offset - 1);
        core_reset_low();
      end
    join
    cycles(10);
    core_reset_high();

    // outcome
    wait_not_busy();
    reg_read(A_STATUS, status);
    read_back_data(readback);

    reset_edge   = offset + RESET_LAG;
    refused      = !done || resp !== OKAY;
    allow_staged = reset_edge <= READ_LAG;
    allow_loaded = reset_edge >= READ_LAG && !refused;
    where = $sformatf("core reset and a read of tile %0d profile 5: AW at edge %0d, W at edge %0d, A = %0d, rst_n first sampled at A+%0d, reset at A+%0d, SRAM read at A+%0d, BRESP %b",
                      t, address_edge, data_edge, handshake, offset, reset_edge, READ_LAG, resp);

    if (address_edge < 0 || data_edge < 0) problems = {problems, "; AW or W handshake not seen"};
    if (address_edge != data_edge) problems = {problems, "; AW and W taken at different edges"};
    if (!done || (resp !== OKAY && resp !== SLVERR)) problems = {problems, "; no valid write response"};
    if (!((allow_staged && readback === staged) || (allow_loaded && readback === loaded)))
      problems = {problems, $sformatf("; DATA 0 to 7 read %s, expected %s", word_labels(readback, loaded, staged, header_word),
                                      expected_labels(allow_staged, allow_loaded))};
    // A refused command leaves ABORTED clear, and an accepted one sets it
    // unless the reset lands on the read edge.
    if (refused && status[1] !== 1'b0)
      problems = {problems, $sformatf("; STATUS 0x%08h, ABORTED set by a refused command", status)};
    if (!refused && reset_edge != READ_LAG && status[1] !== 1'b1)
      problems = {problems, $sformatf("; STATUS 0x%08h, ABORTED clear", status)};

    write_back_check(t, 7, readback, loaded, staged, header_word, stored_problems);
    problems = {problems, stored_problems};
    if (problems != "") fail({"reset_copy: ", where, problems, LABEL_KEY});
  endtask

  // Read of profile 9 with both resets driven low together, rst_n first
  // sampled at the handshake edge plus offset
  task automatic copy_meets_both_resets(input int t, input int offset);
    logic [255:0] loaded = rand256();
    logic [255:0] staged = rand256();
    logic [255:0] readback;
    logic [31:0]  status;
    logic [1:0]   resp = 2'bxx;
    bit           done = 0;
    int           address_edge;
    int           data_edge;
    int           handshake;
    int           axi_edge;
    int           reset_edge;
    bit           refused;
    bit           allow_staged;
    bit           allow_loaded;
    string        where;
    string        problems = "";
    string        stored_problems;

    // words in place, ABORTED clear
    sram_write(t, 9, loaded);
    stage_word(staged);
    reg_write(A_STATUS, 32'h2);

    // read command and both resets
    fork
      axi_write(A_COMMAND, command_word(0, t, 9), 4'hF, 0, 0, 0, resp, done);
      begin
        write_handshake(address_edge, data_edge);
        handshake = (address_edge > data_edge) ? address_edge : data_edge;
        if (address_edge < 0 || data_edge < 0) handshake = edge_count + 1;
        axi_edge = handshake + offset + offset % 2;
        fork
          begin
            wait (edge_count == handshake + offset - 1);
            core_reset_low();
          end
          axi_reset_low_before(axi_edge);
        join
      end
    join
    cycles(12);
    fork
      core_reset_high();
      axi_reset_high();
    join

    // outcome
    wait_not_busy();
    reg_read(A_STATUS, status);
    read_back_data(readback);

    // The AXI reset takes effect after the core reset and ends after it, so
    // it clears the ABORTED that the core reset sets.
    reset_edge   = offset + RESET_LAG;
    refused      = done && resp !== OKAY;
    allow_staged = reset_edge <= READ_LAG;
    allow_loaded = reset_edge >= READ_LAG && !refused;
    where = $sformatf("both resets and a read of tile %0d profile 9: AW at edge %0d, W at edge %0d, A = %0d, rst_n first sampled at A+%0d, reset at A+%0d, axi_rst_n first sampled at A+%0d, SRAM read at A+%0d, %s",
                      t, address_edge, data_edge, handshake, offset, reset_edge, axi_edge - handshake, READ_LAG,
                      done ? $sformatf("BRESP %b", resp) : "write response dropped");

    if (address_edge < 0 || data_edge < 0) problems = {problems, "; AW or W handshake not seen"};
    if (address_edge != data_edge) problems = {problems, "; AW and W taken at different edges"};
    if (!((allow_staged && readback === staged) || (allow_loaded && readback === loaded)))
      problems = {problems, $sformatf("; DATA 0 to 7 read %s, expected %s", word_labels(readback, loaded, staged, staged),
                                      expected_labels(allow_staged, allow_loaded))};
    if (status[1] !== 1'b0)
      problems = {problems, $sformatf("; STATUS 0x%08h, ABORTED set after the AXI reset", status)};

    write_back_check(t, 10, readback, loaded, staged, staged, stored_problems);
    problems = {problems, stored_problems};
    if (problems != "") fail({"reset_copy: ", where, problems, LABEL_KEY});
  endtask

  task automatic test_reset_copy();
    int core_tiles [2] = '{2, 6};
    int both_tiles [2] = '{1, 5};

    foreach (core_tiles[i])
      for (int offset = 1; offset <= 12; offset++) read_meets_core_reset(core_tiles[i], offset);

    foreach (both_tiles[i])
      for (int offset = 3; offset <= 12; offset++) copy_meets_both_resets(both_tiles[i], offset);
  endtask

  // ==========================================================================
  // Run: mode_change
  // ==========================================================================

  // a random word unlike both in every 32-bit word
  function automatic logic [255:0] word_unlike(input logic [255:0] first, input logic [255:0] second);
    logic [255:0] word = rand256();
    for (int j = 0; j < 8; j++)
      while (word[32*j +: 32] === first[32*j +: 32] || word[32*j +: 32] === second[32*j +: 32])
        word[32*j +: 32] = rand32();
    return word;
  endfunction

  // Every pin falls at one tick, which is also a clk falling edge, so rst_n
  // and axi_rst_n are first sampled at the same clk edge.
  task automatic all_resets_low();
    @(axi_tick);
    axi_epoch++;
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    test_rst_n    = 1'b0;
    command_known = 0;
    core_fall[1]  = core_fall[0];
    core_rise[1]  = core_rise[0];
    core_fall[0]  = edge_count + 1;
    core_rise[0]  = FAR;
    cfg_clear_at  = edge_count + 1 - 3;
    axi_fall      = edge_count + 1;
    axi_rise      = FAR;
    #(SETTLE);
    axi_idle();
  endtask

  task automatic drive_mode_pin(input bit use_test, input bit level);
    if (use_test) begin
      if (test_mode && !level) suspend_until = edge_count + 8;
      test_mode    = level;
      scan_en      = 1'b0;
      axi_on_shift = level;
      return;
    end
    mbist_mode = level;

    // No stored word is trusted once the BIST has held the SRAM pins.
    if (level)
      for (int t = 0; t < TILES; t++)
        for (int p = 0; p < 64; p++) mem_known[t][p] = 0;
  endtask

  // Read of tile 3 profile 12 waiting behind headers of profile 40 while the
  // resets fall, with the mode pin first sampled at edge offset of rst_n
  task automatic mode_meets_pending_read(input bit use_test, input int offset);
    logic [255:0] loaded;
    logic [255:0] staged;
    logic [255:0] header_word;
    logic [255:0] readback;
    logic [31:0]  status;
    realtime      fall_time;
    int           reset_edge;
    string        where;
    string        problems = "";

    loaded      = rand256();
    staged      = word_unlike(loaded, loaded);
    header_word = word_unlike(loaded, staged);

    // words in place
    sram_write(3, 12, loaded);
    sram_write(3, 40, header_word);
    stage_word(staged);

    // read held back by a header in every cycle
    pool         = '{40};
    traffic_mode = 1;
    cycles(20);
    reg_write(A_COMMAND, command_word(0, 3, 12));
    last_command  = command_word(0, 3, 12);
    command_known = 1;
    reg_read(A_STATUS, status);
    if (status[0] !== 1'b1)
      problems = {problems, $sformatf("; STATUS 0x%08h before the resets, BUSY clear", status)};

    // mode change under all three resets
    all_resets_low();
    fall_time  = $realtime;
    reset_edge = edge_count + 1;
    while (edge_count < reset_edge + offset - 1) @(negedge clk);
    drive_mode_pin(use_test, 1'b1);
    cycles(20);
    drive_mode_pin(use_test, 1'b0);
    cycles(4);

    // At the early offsets 24 clk cycles fall short of the eight test_clk
    // cycles that test_rst_n must stay low, so the release waits for them.
    if ($realtime < fall_time + 16 * TEST_HALF) #(fall_time + 16 * TEST_HALF - $realtime);
    suspend_until = edge_count + 8;
    resets_high();

    // outcome, headers still running
    reg_read(A_STATUS, status);
    read_back_data(readback);

    where = $sformatf("%s first sampled high at edge %0d of the three resets (edge 0 = clk edge %0d, rst_n first sampled low), read of tile 3 profile 12 pending behind headers of profile 40",
                      use_test ? "test_mode" : "mbist_mode", offset, reset_edge);
    if ((status & STATUS_MASK) !== 32'h0)
      problems = {problems, $sformatf("; STATUS 0x%08h after the release, expected BUSY and ABORTED clear", status)};
    if (readback !== staged && readback !== loaded)
      problems = {problems, $sformatf("; DATA 0 to 7 read %s, expected %s", word_labels(readback, loaded, staged, header_word),
                                      expected_labels(1, 1))};
    if (problems != "") fail({"mode_change: ", where, problems, LABEL_KEY});

    // back to func with no traffic
    traffic_mode = 0;
    quiet_pipeline();
    set_mode(0, 0, 0);
  endtask

  task automatic test_mode_change();
    for (int offset = 0; offset <= 5; offset++) mode_meets_pending_read(0, offset);
    mode_meets_pending_read(1, 1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    realtime limit_ns;
    automatic int seed = 1;

    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    test_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    mbist_mode    = 1'b0;
    core_fall     = '{1, -FAR};
    core_rise     = '{FAR, -FAR};
    for (int t = 0; t < TILES; t++) begin
      cfg[t]       = '0;
      key_known[t] = 0;
      last_key[t]  = '0;
      for (int p = 0; p < 64; p++) begin
        mem_known[t][p] = 0;
        mem_word[t][p]  = '0;
      end
    end
    for (int j = 0; j < 8; j++) begin
      staging[j]       = '0;
      staging_known[j] = 0;
    end
    for (int e = 0; e < HIST; e++) hist_edge[e] = -1;
    axi_idle();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test_name.len(); i++) seed_state = seed_state * 64'd31 + 64'(test_name[i]);
    seed_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if (seed_state == 0) seed_state = 1;
    repeat (4) void'(rand32());

    limit_ns = 100_000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "shift":    test_shift();
      "resets":   test_resets();
      "commands": test_commands();
      "axi":      test_axi();
      "back_to_back": test_back_to_back();
      "mbist":    test_mbist();
      "ranges":   test_ranges();
      "splitter": test_splitter();
      "random":   test_random();
      "reset_copy": test_reset_copy();
      "mode_change": test_mode_change();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_bench();
  end

endmodule
