// ============================================================================
// keygen_top.sv : match-key generator top level
// ============================================================================

module keygen_top #(
  parameter int         TILES         = 8,
  // Tiles whose egress registers run on the group-A clock. Tiles 0 and 1
  // even out the flop counts of the two shift phases at eight tiles.
  parameter logic [7:0] EGRESS_GROUP_A = 8'h03
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [511:0]          fld_data,
  input  logic [5:0]            fld_profile,
  input  logic                  fld_valid,
  output logic [TILES*256-1:0]  key_data,
  output logic [TILES*8-1:0]    key_level_valid,

  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [15:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  input  logic                  test_clk,
  input  logic                  test_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]           scan_out,
  input  logic                  mbist_mode,
  output logic                  mbist_done,
  output logic [7:0]            mbist_fail
);

  localparam int BANKS         = (TILES + 1) / 2;
  localparam int GROUP_A_LIMIT = 4;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic clock_a;
  logic clock_b;
  logic clock_axi;
  logic core_rst_n;
  logic axi_sync_rst_n;

  test_controller u_test_controller (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .clock_a    (clock_a),
    .clock_b    (clock_b),
    .clock_axi  (clock_axi),
    .scan_out   (scan_out)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset copies
  // ---------------------------------------------------------------------------
  // The synchronized core reset is registered once more in each zone, so
  // that each reset net stays within its zone. Every copy is one register
  // deep, so every zone leaves reset at the same edge. The AXI slave samples
  // the synchronizer itself on its own clock, one edge ahead of the copies,
  // so that its readies never stay high while config_access is in reset.
  // The copies are plain flops, left out of the chains, so that in test mode
  // they pass the tester's reset on. The tiles and the egress registers take
  // their copies below.
  logic ingress_rst_n;
  logic access_rst_n;
  logic bist_rst_n;
  logic delay_rst_n;

  always_ff @(posedge clock_a) begin
    ingress_rst_n <= core_rst_n;
    access_rst_n  <= core_rst_n;
  end

  always_ff @(posedge clock_b) begin
    bist_rst_n  <= core_rst_n;
    delay_rst_n <= core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Field ingress (edges 1 and 2)
  // ---------------------------------------------------------------------------
  logic [5:0]           port_profile;
  logic                 port_valid;
  logic [BANKS*512-1:0] bank_data;
  logic [BANKS-1:0]     bank_valid;

  field_ingress #(
    .TILES (TILES)
  ) u_field_ingress (
    .clock_a      (clock_a),
    .clock_b      (clock_b),
    .rst_n        (ingress_rst_n),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode),
    .fld_data     (fld_data),
    .fld_profile  (fld_profile),
    .fld_valid    (fld_valid),
    .port_profile (port_profile),
    .port_valid   (port_valid),
    .bank_data    (bank_data),
    .bank_valid   (bank_valid)
  );

  // ---------------------------------------------------------------------------
  // Configuration access
  // ---------------------------------------------------------------------------
  logic                  request;
  logic                  request_write;
  logic [15:2]           request_address;
  logic [31:0]           request_wdata;
  logic [3:0]            request_wstrb;
  logic                  acknowledge;
  logic                  acknowledge_error;
  logic [31:0]           acknowledge_rdata;

  logic [TILES-1:0]      command_request;
  logic                  command_write;
  logic [5:0]            command_profile;
  logic [TILES*256-1:0]  read_data;
  logic [3:0]            stage_strobe;
  logic [2:0]            stage_index;
  logic [31:0]           stage_data;
  logic [TILES-1:0]      capture;
  logic [TILES-1:0]      readout_select;
  logic [2:0]            readout_index;
  logic [2*32-1:0]       readout_data;
  logic [TILES*32-1:0]   word_readout;
  logic [TILES*256-1:0]  memory_word;

  logic [6:0]            cfg_addr;
  logic [15:0]           cfg_wdata;
  logic [TILES-1:0]      cfg_write;
  logic [TILES*16-1:0]   cfg_rdata;

  logic [TILES-1:0]      memory_fail;

  axi_slave u_axi_slave (
    .clk               (clock_axi),
    .rst_n             (axi_sync_rst_n),
    .core_rst_n        (core_rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata)
  );

  config_access #(
    .TILES (TILES)
  ) u_config_access (
    .clk               (clock_a),
    .rst_n             (access_rst_n),
    .axi_rst_n         (axi_sync_rst_n),
    .test_mode         (test_mode),
    .mbist_mode        (mbist_mode),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_rdata (acknowledge_rdata),
    .port_valid        (port_valid),
    .command_request   (command_request),
    .command_write     (command_write),
    .command_profile   (command_profile),
    .stage_strobe      (stage_strobe),
    .stage_index       (stage_index),
    .stage_data        (stage_data),
    .capture           (capture),
    .readout_select    (readout_select),
    .readout_index     (readout_index),
    .readout_data      (readout_data),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_write         (cfg_write),
    .cfg_rdata         (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Word readout by SRAM column
  // ---------------------------------------------------------------------------
  // Only the selected word register drives its readout, so each column's
  // four readouts are ORed into one 32-bit bus on its way to config_access.
  always_comb begin
    readout_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile < GROUP_A_LIMIT)
        readout_data[0 +: 32]  = readout_data[0 +: 32]  | word_readout[tile*32 +: 32];
      else
        readout_data[32 +: 32] = readout_data[32 +: 32] | word_readout[tile*32 +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  logic       bist_enable;
  logic       bist_write;
  logic [5:0] bist_address;
  logic [1:0] bist_data;
  logic       bist_compare;
  logic [1:0] bist_expected;

  mbist_controller u_mbist_controller (
    .clk           (clock_b),
    .rst_n         (bist_rst_n),
    .mbist_mode    (mbist_mode),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expected (bist_expected),
    .mbist_done    (mbist_done)
  );

  assign mbist_fail = 8'(memory_fail);

  // ---------------------------------------------------------------------------
  // Tiles and profile memories (edges 2 to 6)
  // ---------------------------------------------------------------------------
  logic [TILES*256-1:0] tile_key_data;
  logic [TILES*8-1:0]   tile_level_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES*5-1:0]   tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic tile_clock;

    if (tile < GROUP_A_LIMIT) begin : g_group_a
      assign tile_clock = clock_a;
    end
    else begin : g_group_b
      assign tile_clock = clock_b;
    end

    // Reset copy of the tile and its SRAM
    logic tile_rst_n;

    always_ff @(posedge tile_clock)
      tile_rst_n <= core_rst_n;

    profile_memory u_memory (
      .clk             (tile_clock),
      .rst_n           (tile_rst_n),
      .test_mode       (test_mode),
      .mbist_mode      (mbist_mode),
      .port_valid      (port_valid),
      .port_profile    (port_profile),
      .command_request (command_request[tile]),
      .command_write   (command_write),
      .command_profile (command_profile),
      .command_data    (memory_word[tile*256 +: 256]),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_data       (bist_data),
      .bist_compare    (bist_compare),
      .bist_expected   (bist_expected),
      .bist_fail       (memory_fail[tile]),
      .read_data       (read_data[tile*256 +: 256])
    );

    // Each SRAM keeps its own copy of the staging word beside its pins and
    // captures its own reads, so no 256-bit bus runs along the SRAM columns.
    word_register u_word (
      .clk           (tile_clock),
      .scan_en       (scan_en),
      .write_strobe  (stage_strobe),
      .write_index   (stage_index),
      .write_data    (stage_data),
      .capture       (capture[tile]),
      .select        (readout_select[tile]),
      .read_data     (read_data[tile*256 +: 256]),
      .readout_index (readout_index),
      .readout_data  (word_readout[tile*32 +: 32]),
      .word          (memory_word[tile*256 +: 256])
    );

    // Scan ports are stitched at layout
    keygen_tile u_tile (
      .clk             (tile_clock),
      .rst_n           (tile_rst_n),
      .fld_data        (bank_data[(tile/2)*512 +: 512]),
      .fld_valid       (bank_valid[tile/2]),
      .profile_word    (read_data[tile*256 +: 256]),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_write       (cfg_write[tile]),
      .scan_in         (5'b00000),
      .scan_en         (scan_en),
      .key_data        (tile_key_data[tile*256 +: 256]),
      .key_level_valid (tile_level_valid[tile*8 +: 8]),
      .cfg_rdata       (cfg_rdata[tile*16 +: 16]),
      .scan_out        (tile_scan_out[tile*5 +: 5])
    );
  end

  // ---------------------------------------------------------------------------
  // Key egress (edge 7)
  // ---------------------------------------------------------------------------
  // Header valid carried from the last R2 bank to the tile output stage
  // (edges 3 to 6)
  logic [3:0] valid_delay;

  always_ff @(posedge clock_b) begin
    if (!delay_rst_n)
      valid_delay <= 4'b0000;
    else
      valid_delay <= {valid_delay[2:0], bank_valid[BANKS-1]};
  end

  key_egress #(
    .TILES         (TILES),
    .GROUP_A_TILES (EGRESS_GROUP_A)
  ) u_key_egress (
    .clock_a          (clock_a),
    .clock_b          (clock_b),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .header_valid     (valid_delay[3]),
    .tile_key_data    (tile_key_data),
    .tile_level_valid (tile_level_valid),
    .key_data         (key_data),
    .key_level_valid  (key_level_valid)
  );

endmodule
