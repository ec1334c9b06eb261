// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset, final netlist
// ============================================================================

`timescale 1ns/100fs

module xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      TILES        = 8;
  localparam realtime CLOCK_PERIOD = 0.714;
  localparam realtime TEST_PERIOD  = 2.5;
  localparam realtime TEST_PHASE   = 1.1003;
  localparam int      RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES  = 200;
  localparam int      HEADERS      = 24;
  localparam int      AXI_LIMIT    = 400;
  localparam int      BUSY_LIMIT   = 50;
  localparam int      REPORT_LIMIT = 5;
  localparam realtime RUN_LIMIT    = 20_000.0;

  localparam logic [1:0]  OKAY      = 2'b00;
  localparam logic [15:0] A_ID      = 16'h0000;
  localparam logic [15:0] A_STATUS  = 16'h0004;
  localparam logic [15:0] A_COMMAND = 16'h0008;
  localparam logic [15:0] A_DATA    = 16'h0020;
  localparam logic [15:0] A_TCFG    = 16'h1000;
  localparam logic [31:0] ID_VALUE  = 32'h4B47_0108;

  localparam int KEYED_PROFILE   = 5;
  localparam int UNKEYED_PROFILE = 9;
  localparam int DEPTH_REGISTER  = 64;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk;
  logic          axi_clk;
  logic          test_clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic          test_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic          mbist_mode;

  logic [511:0]  fld_data;
  logic [5:0]    fld_profile;
  logic          fld_valid;
  wire  [2047:0] key_data;
  wire  [63:0]   key_level_valid;

  logic [15:0]   s_axi_awaddr;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  logic [15:0]   s_axi_araddr;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready;

  logic [19:0]   scan_in;
  wire  [19:0]   scan_out;
  wire           mbist_done;
  wire  [7:0]    mbist_fail;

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
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  // axi_clk is clk divided by 2, rising with every second rise of clk
  initial begin
    axi_clk = 1'b0;
    #(CLOCK_PERIOD / 2);
    forever begin
      axi_clk = ~axi_clk;
      #(CLOCK_PERIOD);
    end
  end

  // test_clk is asynchronous to clk. The extra 0.3 ps of phase keeps its
  // edges off every clk edge for the whole run, so no edge pair races.
  initial begin
    test_clk = 1'b0;
    #(TEST_PHASE);
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs are sampled at each falling clk edge, half a core cycle after the
  // registers of clk and axi_clk launch them.

  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"key_level_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                             "s_axi_arready", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
                             "mbist_done", "mbist_fail", "scan_out"};

  bit          checking      = 1'b0;
  int          samples       = 0;
  int          unknown_count [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  int          errors        = 0;
  int          valid_cycles  = 0;
  bit          bus_stuck     = 1'b0;

  function automatic string padded(input string name);
    string text = name;
    while (text.len() < 16)
      text = {text, " "};
    return text;
  endfunction

  function automatic void sample_output(input int index, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[index] < REPORT_LIMIT)
        $display("xcheck_tb: at %t, %s = %h", $realtime, names[index], value);
      if (unknown_count[index] == 0)
        first_unknown[index] = $realtime;
      unknown_count[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample_output(0,  key_level_valid);
      sample_output(1,  s_axi_awready);
      sample_output(2,  s_axi_wready);
      sample_output(3,  s_axi_bvalid);
      sample_output(4,  s_axi_arready);
      sample_output(5,  s_axi_rvalid);
      sample_output(6,  s_axi_bresp);
      sample_output(7,  s_axi_rresp);
      sample_output(8,  mbist_done);
      sample_output(9,  mbist_fail);
      sample_output(10, scan_out);
      if (key_level_valid !== '0 && !$isunknown(key_level_valid))
        valid_cycles++;
    end
  end

  // ==========================================================================
  // AXI access
  // ==========================================================================
  // The bench drives and samples a core half-cycle after each axi_clk rise,
  // so that nothing it does meets an edge of clk or axi_clk.

  task automatic axi_step();
    @(posedge axi_clk);
    #(CLOCK_PERIOD / 2);
  endtask

  task automatic error_out(input string message);
    errors++;
    $error("%s", message);
  endtask

  // After one access times out the bus is left alone, so that the run
  // reaches its report.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;

    if (bus_stuck)
      return;
    axi_step();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;

    // A valid seen with its ready between edges is taken at the next edge
    while (s_axi_awvalid || s_axi_wvalid) begin
      automatic bit address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      automatic bit data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_step();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid  = 1'b0;
      if (++waited > AXI_LIMIT) begin
        error_out($sformatf("write 0x%h: no awready or wready in %0d cycles", address, AXI_LIMIT));
        bus_stuck     = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end

    while (s_axi_bvalid !== 1'b1) begin
      axi_step();
      if (++waited > AXI_LIMIT) begin
        error_out($sformatf("write 0x%h: no bvalid in %0d cycles", address, AXI_LIMIT));
        bus_stuck = 1'b1;
        return;
      end
    end
    if (s_axi_bresp !== OKAY)
      error_out($sformatf("write 0x%h: bresp %b", address, s_axi_bresp));
    axi_step();
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;

    data = 'x;
    if (bus_stuck)
      return;
    axi_step();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;

    while (s_axi_arvalid) begin
      automatic bit address_taken = s_axi_arready === 1'b1;
      axi_step();
      if (address_taken) s_axi_arvalid = 1'b0;
      if (++waited > AXI_LIMIT) begin
        error_out($sformatf("read 0x%h: no arready in %0d cycles", address, AXI_LIMIT));
        bus_stuck     = 1'b1;
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    while (s_axi_rvalid !== 1'b1) begin
      axi_step();
      if (++waited > AXI_LIMIT) begin
        error_out($sformatf("read 0x%h: no rvalid in %0d cycles", address, AXI_LIMIT));
        bus_stuck = 1'b1;
        return;
      end
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY)
      error_out($sformatf("read 0x%h: rresp %b", address, s_axi_rresp));
    axi_step();
  endtask

  // ==========================================================================
  // Profile words
  // ==========================================================================
  // Byte i of the key is field byte i, no range encoder, no prefix mask and
  // both halves split. The unkeyed word differs only in the keyed bit.
  function automatic logic [255:0] profile_word(input bit keyed);
    logic [255:0] word = '0;
    for (int i = 0; i < 32; i++)
      word[6*i +: 6] = 6'(i);
    word[230] = 1'b1;
    word[231] = 1'b1;
    word[232] = keyed;
    return word;
  endfunction

  task automatic write_profile(input int profile, input logic [255:0] word);
    logic [31:0] status;
    for (int j = 0; j < 8; j++)
      axi_write(A_DATA + 16'(4 * j), word[32*j +: 32]);
    for (int tile = 0; tile < TILES; tile++) begin
      axi_write(A_COMMAND, {10'b0, 6'(profile), 5'b0, 3'(tile), 7'b0, 1'b1});
      for (int poll = 0; poll <= BUSY_LIMIT; poll++) begin
        axi_read(A_STATUS, status);
        if (status[0] === 1'b0 || bus_stuck)
          break;
        if (poll == BUSY_LIMIT)
          error_out($sformatf("profile %0d, tile %0d: BUSY still %b after %0d reads",
                              profile, tile, status[0], BUSY_LIMIT));
      end
    end
  endtask

  // Levels of 8 bits in half 0 and of 4 to 12 bits in half 1
  task automatic write_depths();
    logic [7:0] depths [8] = '{8'd8, 8'd16, 8'd24, 8'd32, 8'd4, 8'd12, 8'd20, 8'd32};
    for (int tile = 0; tile < TILES; tile++)
      for (int register = 0; register < 8; register++)
        axi_write(A_TCFG + 16'(tile * 'h200 + 4 * (DEPTH_REGISTER + register)), {24'b0, depths[register]});
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string       skip_reset;
  logic [31:0] read_value;
  int          known_key_bits;

  initial begin
    #(RUN_LIMIT);
    $fatal(1, "run limit of %t reached", RUN_LIMIT);
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    skip_reset = "";
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "rst_n" && skip_reset != "axi_rst_n" && skip_reset != "test_rst_n")
      $fatal(1, "unknown reset %s", skip_reset);
    if (skip_reset != "")
      $display("xcheck_tb: %s is never asserted in this run", skip_reset);
    for (int index = 0; index < OUTPUTS; index++)
      unknown_count[index] = 0;

    // Every reset asserted, other inputs unknown
    rst_n      = (skip_reset == "rst_n")      ? 1'b1 : 1'b0;
    axi_rst_n  = (skip_reset == "axi_rst_n")  ? 1'b1 : 1'b0;
    test_rst_n = (skip_reset == "test_rst_n") ? 1'b1 : 1'b0;
    {test_mode, scan_en, mbist_mode} = 'x;
    {fld_data, fld_profile, fld_valid} = 'x;
    {s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready} = 'x;
    {s_axi_araddr, s_axi_arvalid, s_axi_rready} = 'x;
    scan_in = 'x;

    // Functional mode, set while the resets are asserted
    @(negedge clk);
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    mbist_mode    = 1'b0;
    fld_data      = '0;
    fld_profile   = '0;
    fld_valid     = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    scan_in       = '0;

    repeat (RESET_CYCLES) @(posedge test_clk);

    // Checks start once every reset has been held long enough
    checking = 1'b1;
    @(negedge test_clk);
    test_rst_n = 1'b1;
    axi_step();
    axi_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // ========================================================================
    // Idle
    // ========================================================================
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck_tb: %0d samples through reset release and idle", samples);

    // ========================================================================
    // Configuration
    // ========================================================================
    write_profile(KEYED_PROFILE, profile_word(1'b1));
    write_profile(UNKEYED_PROFILE, profile_word(1'b0));
    write_depths();
    $display("xcheck_tb: %0d samples after configuration", samples);

    // ========================================================================
    // Headers
    // ========================================================================
    for (int header = 0; header < HEADERS; header++) begin
      @(negedge clk);
      for (int word = 0; word < 16; word++)
        fld_data[32*word +: 32] = $urandom;
      fld_profile = (header % 3 == 2) ? 6'(UNKEYED_PROFILE) : 6'(KEYED_PROFILE);
      fld_valid   = (header % 5 != 4);
    end
    @(negedge clk);
    fld_valid = 1'b0;
    repeat (16) @(negedge clk);

    // ========================================================================
    // Reads
    // ========================================================================
    if (bus_stuck)
      $display("xcheck_tb: reads left out, the bus stalled earlier");
    else begin
      axi_read(A_ID, read_value);
      $display("xcheck_tb: ID reads 0x%h", read_value);
      if (read_value !== ID_VALUE)
        error_out($sformatf("ID reads 0x%h, expected 0x%h", read_value, ID_VALUE));
      axi_read(A_TCFG + 16'(3 * 'h200 + 4 * (DEPTH_REGISTER + 1)), read_value);
      if (read_value !== 32'd16)
        error_out($sformatf("depth 1 of tile 3 reads 0x%h, expected 0x10", read_value));
    end
    repeat (32) @(negedge clk);

    // ========================================================================
    // Report
    // ========================================================================
    checking = 1'b0;
    known_key_bits = 2048 - $countbits(key_data, 1'bx, 1'bz);
    $display("xcheck_tb: %0d of 2048 key_data bits known at the end (not checked)", known_key_bits);
    $display("xcheck_tb: %0d cycles with a level valid set", valid_cycles);
    if (valid_cycles == 0)
      error_out("no level valid was ever set, so the headers did not reach the east edge");

    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        $display("xcheck_tb: %s unknown in %0d of %0d samples, first at %t",
                 padded(names[index]), unknown_count[index], samples, first_unknown[index]);
      else
        $display("xcheck_tb: %s known in all %0d samples", padded(names[index]), samples);

    if (unknown_count.sum() > 0)
      error_out($sformatf("xcheck_tb: unknown outputs seen in %0d output samples", unknown_count.sum()));
    if (errors == 0)
      $display("xcheck_tb: every control output known in all %0d samples", samples);
    else
      $display("xcheck_tb: %0d errors", errors);
    $finish;
  end

endmodule
