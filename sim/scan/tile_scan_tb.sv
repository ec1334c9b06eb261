// ============================================================================
// tile_scan_tb.sv : scan shift bench of the tile netlist
// ============================================================================

`timescale 1ns/10ps

module tile_scan_tb;

  `include "scan_plan.svh"

  localparam realtime PERIOD      = 5.0;
  localparam realtime INPUT_DELAY = 1.0;
  localparam realtime STROBE      = 4.0;
  localparam int      IDLE_CYCLES = 4;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic                clk     = 1'b0;
  logic                rst_n   = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHANNELS-1:0] scan_in = '0;
  wire  [CHANNELS-1:0] scan_out;

  keygen_tile u_tile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_write       (1'b0),
    .cfg_addr        ('0),
    .cfg_wdata       ('0),
    .fld_valid       (1'b0),
    .fld_data        ('0),
    .profile_word    ('0),
    .cfg_rdata       (),
    .key_data        (),
    .key_level_valid ()
  );

  always #(PERIOD / 2) clk = !clk;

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

    // Edge k takes stimulus[k-1]; the word seen after edge k is strobed
    // before edge k+1
    repeat (IDLE_CYCLES) @(posedge clk);
    #(INPUT_DELAY);
    scan_in = stimulus[0];
    for (int index = 0; index < EDGES; index++) begin
      @(posedge clk);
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
