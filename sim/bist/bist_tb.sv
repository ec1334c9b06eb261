// ============================================================================
// bist_tb.sv : memory BIST run on the final netlist
// ============================================================================

`timescale 1ns/100fs

module bist_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int      TILES        = 8;
  localparam realtime CLOCK_PERIOD = 0.714;
  localparam realtime TEST_PERIOD  = 2.5;
  localparam realtime TEST_PHASE   = 1.1003;
  localparam int      RESET_CYCLES = 16;
  localparam int      DONE_LIMIT   = 1290;
  localparam int      WAIT_LIMIT   = 3000;
  localparam int      HOLD_CYCLES  = 64;
  localparam int      ERROR_LIMIT  = 20;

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
  // Run
  // ==========================================================================

  logic [31:0] expected_fail;
  logic [7:0]  final_fail;
  int          errors;
  int          done_edge;

  task automatic error_out(input string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT)
      $fatal(1, "stopped after %0d errors", errors);
  endtask

  initial begin
    errors        = 0;
    expected_fail = 32'h0;
    void'($value$plusargs("expect_fail=%h", expected_fail));
    if (expected_fail > 32'hFF)
      $fatal(1, "expected fail bits 0x%h name an SRAM beyond tile 7", expected_fail);

    // Every reset asserted, other inputs unknown
    rst_n      = 1'b0;
    axi_rst_n  = 1'b0;
    test_rst_n = 1'b0;
    {test_mode, scan_en, mbist_mode} = 'x;
    {fld_data, fld_profile, fld_valid} = 'x;
    {s_axi_awaddr, s_axi_awvalid, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_bready} = 'x;
    {s_axi_araddr, s_axi_arvalid, s_axi_rready} = 'x;
    scan_in = 'x;

    // Mode pins move only while all three resets are asserted
    @(negedge clk);
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    mbist_mode    = 1'b1;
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

    if (mbist_done !== 1'b0 || mbist_fail !== 8'h00)
      error_out($sformatf("in reset mbist_done=%b mbist_fail=%b, expected 0", mbist_done, mbist_fail));

    // Test and AXI resets first, the core reset last since it starts the BIST
    @(negedge test_clk);
    test_rst_n = 1'b1;
    @(posedge axi_clk);
    #(CLOCK_PERIOD / 2);
    axi_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Edge 0 is the first rising clk edge that samples rst_n high. That is
    // two edges ahead of the synchronized release from which the interface
    // specification counts cycles, so the limit here is two cycles stricter.
    done_edge = -1;
    for (int edge_count = 0; edge_count < WAIT_LIMIT; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if ($isunknown({mbist_done, mbist_fail}))
        error_out($sformatf("after edge %0d mbist_done=%b mbist_fail=%b",
                            edge_count, mbist_done, mbist_fail));
      if (mbist_done === 1'b1) begin
        done_edge = edge_count;
        break;
      end
    end

    if (done_edge < 0)
      $fatal(1, "mbist_done not seen within %0d cycles of the core reset release", WAIT_LIMIT);
    $display("bist_tb: mbist_done rose at edge %0d after the core reset release (limit %0d)",
             done_edge, DONE_LIMIT);
    if (done_edge > DONE_LIMIT)
      error_out($sformatf("mbist_done at edge %0d, later than the limit of %0d", done_edge, DONE_LIMIT));

    // The status outputs are static levels once done
    final_fail = mbist_fail;
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== final_fail)
        error_out($sformatf("outputs moved after done: mbist_done=%b mbist_fail=%b", mbist_done, mbist_fail));
    end

    // ========================================================================
    // Report
    // ========================================================================
    for (int tile = 0; tile < TILES; tile++)
      $display("bist_tb: SRAM of tile %0d: %s%s", tile, final_fail[tile] ? "FAIL" : "PASS",
               (final_fail[tile] == expected_fail[tile]) ? "" : "  (not as expected)");
    $display("bist_tb: mbist_fail = %b, expected %b", final_fail, expected_fail[7:0]);

    if (final_fail !== expected_fail[7:0])
      error_out("mbist_fail differs from the expected SRAM results");

    if (errors == 0)
      $display("bist_tb: BIST result as expected");
    else
      $display("bist_tb: %0d errors", errors);
    $finish;
  end

endmodule
