// ============================================================================
// top_scan_tb.sv : scan shift bench of the top netlist
// ============================================================================

`timescale 1ns/10ps

module top_scan_tb;

  `include "scan_plan.svh"

  localparam realtime TEST_PERIOD  = 2.5;
  localparam realtime INPUT_DELAY  = 1.0;
  localparam realtime STROBE       = 1.5;
  localparam int      RESET_CYCLES = 8;

  // ==========================================================================
  // Top
  // ==========================================================================

  logic                test_clk   = 1'b0;
  logic                test_rst_n = 1'b0;
  logic                test_mode  = 1'b1;
  logic                scan_en    = 1'b1;
  logic                mbist_mode = 1'b0;
  logic                rst_n      = 1'b0;
  logic                axi_rst_n  = 1'b0;
  logic [CHANNELS-1:0] scan_in    = '0;
  wire  [CHANNELS-1:0] scan_out;

  // clk and axi_clk are held still in shift, and the field and AXI inputs
  // are held by the tester
  keygen_top u_top (
    .test_clk        (test_clk),
    .test_rst_n      (test_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk             (1'b0),
    .axi_clk         (1'b0),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .fld_valid       (1'b0),
    .fld_data        ('0),
    .fld_profile     ('0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awaddr    ('0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wdata     ('0),
    .s_axi_wstrb     ('0),
    .s_axi_bready    (1'b0),
    .s_axi_arvalid   (1'b0),
    .s_axi_araddr    ('0),
    .s_axi_rready    (1'b0),
    .s_axi_awready   (),
    .s_axi_wready    (),
    .s_axi_bvalid    (),
    .s_axi_bresp     (),
    .s_axi_arready   (),
    .s_axi_rvalid    (),
    .s_axi_rdata     (),
    .s_axi_rresp     (),
    .key_data        (),
    .key_level_valid (),
    .mbist_done      (),
    .mbist_fail      ()
  );

  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  `include "scan_probe.svh"

  logic [CHANNELS-1:0] stimulus [EDGES];
  int                  capture;
  int                  snapshot;

  initial begin
    $readmemb(STIMULUS, stimulus);
    if ($isunknown(stimulus[EDGES-1]))
      $fatal(1, "stimulus %s holds fewer than %0d words", STIMULUS, EDGES);
    capture  = $fopen(CAPTURE, "w");
    snapshot = $fopen(SNAPSHOT, "w");
    if (capture == 0 || snapshot == 0)
      $fatal(1, "cannot write %s or %s", CAPTURE, SNAPSHOT);

    // The divider resets synchronously, so test_clk runs during the reset.
    // The release on a falling edge makes the next rising edge edge 1, an A
    // edge.
    repeat (RESET_CYCLES) @(posedge test_clk);
    @(negedge test_clk);
    test_rst_n = 1'b1;
    scan_in    = stimulus[0];

    // Edge k takes stimulus[k-1]; the word after edge k is strobed 1.0 ns
    // before edge k+1
    for (int index = 0; index < EDGES; index++) begin
      @(posedge test_clk);
      #(INPUT_DELAY);
      if (index + 1 < EDGES)
        scan_in = stimulus[index + 1];
      #(STROBE - INPUT_DELAY);
      $fwrite(capture, "%b\n", scan_out);
    end

    $fwrite(capture, "end\n");
    $fclose(capture);

    write_snapshot(snapshot);
    $fwrite(snapshot, "end\n");
    $fclose(snapshot);
    $finish;
  end

endmodule
