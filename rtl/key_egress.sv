// ============================================================================
// key_egress.sv : east output registers for every tile
// ============================================================================

module key_egress #(
  parameter int         TILES         = 8,
  parameter logic [7:0] GROUP_A_TILES = 8'h00
) (
  input  logic                   clock_a,
  input  logic                   clock_b,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   header_valid,

  input  logic [TILES*256-1:0]   tile_key_data,
  input  logic [TILES*8-1:0]     tile_level_valid,

  output logic [TILES*256-1:0]   key_data,
  output logic [TILES*8-1:0]     key_level_valid
);

  localparam int SLICE_BITS = 64;
  localparam int SLICES     = 256 / SLICE_BITS;

  // The phase group of each tile's registers is set by GROUP_A_TILES, which
  // balances the flop counts of the two shift phases.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic tile_clock;

    if (GROUP_A_TILES[tile]) begin : g_group_a
      assign tile_clock = clock_a;
    end
    else begin : g_group_b
      assign tile_clock = clock_b;
    end

    // Reset copy of this tile's registers, one edge after the synchronizer
    // as in every other zone
    logic tile_rst_n;

    always_ff @(posedge tile_clock)
      tile_rst_n <= rst_n;

    // Level valids load every cycle
    logic [7:0] level_valid;

    always_ff @(posedge tile_clock) begin
      if (!tile_rst_n)
        level_valid <= 8'h00;
      else
        level_valid <= tile_level_valid[tile*8 +: 8];
    end

    assign key_level_valid[tile*8 +: 8] = level_valid;

    // Keys load with the header and hold until the next one
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic slice_clock;

      clock_gate u_gate (
        .clk       (tile_clock),
        .enable    (header_valid),
        .scan_en   (scan_en),
        .gated_clk (slice_clock)
      );

      logic [SLICE_BITS-1:0] slice_data;

      always_ff @(posedge slice_clock)
        slice_data <= tile_key_data[tile*256 + slice*SLICE_BITS +: SLICE_BITS];

      assign key_data[tile*256 + slice*SLICE_BITS +: SLICE_BITS] = slice_data;
    end
  end

endmodule
