// ============================================================================
// profile_memory.sv : profile SRAM with access select and BIST compare
// ============================================================================

module profile_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         mbist_mode,

  // header read
  input  logic         port_valid,
  input  logic [5:0]   port_profile,

  // SRAM command
  input  logic         command_request,
  input  logic         command_write,
  input  logic [5:0]   command_profile,
  input  logic [255:0] command_data,

  // BIST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic [1:0]   bist_data,
  input  logic         bist_compare,
  input  logic [1:0]   bist_expected,
  output logic         bist_fail,

  output logic [255:0] read_data
);

  localparam int COMPARE_GROUPS = 16;
  localparam int GROUP_BITS     = 256 / COMPARE_GROUPS;

  // ---------------------------------------------------------------------------
  // Access select
  // ---------------------------------------------------------------------------
  // A header always wins. A pending command takes the first cycle without
  // one, so the header path is never held up.
  logic         access_enable;
  logic         access_write;
  logic [5:0]   access_address;
  logic [255:0] access_data;

  assign access_enable  = mbist_mode ? bist_enable                 : (port_valid | command_request);
  assign access_write   = mbist_mode ? bist_write                  : (command_request & command_write & !port_valid);
  assign access_address = mbist_mode ? bist_address                : (port_valid ? port_profile : command_profile);
  assign access_data    = mbist_mode ? {(256/2){bist_data}}        : command_data;

  // Scan data must never reach the array, nor a command left by it in the
  // first cycles after test mode, while the zone's reset is still asserted
  sram_64x256 u_sram (
    .clk     (clk),
    .ce_in   (access_enable & !test_mode & rst_n),
    .we_in   (access_write & !test_mode & rst_n),
    .addr_in (access_address),
    .wd_in   (access_data),
    .rd_out  (read_data)
  );

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------
  // The compare is split over two edges to keep the SRAM read path short:
  // sixteen partial mismatch bits first, then the sticky fail bit. Each half
  // of a group is reduced to all-ones and any-one before the expected bit
  // picks one, so that bit drives 32 selects here rather than 256 gates.
  logic [COMPARE_GROUPS-1:0]   group_mismatch;
  logic [COMPARE_GROUPS-1:0]   mismatch;

  for (genvar group = 0; group < COMPARE_GROUPS; group++) begin : g_compare
    logic [GROUP_BITS/2-1:0] even_bits;
    logic [GROUP_BITS/2-1:0] odd_bits;
    logic                    even_mismatch;
    logic                    odd_mismatch;

    for (genvar bit_index = 0; bit_index < GROUP_BITS/2; bit_index++) begin : g_bit
      assign even_bits[bit_index] = read_data[group*GROUP_BITS + 2*bit_index];
      assign odd_bits[bit_index]  = read_data[group*GROUP_BITS + 2*bit_index + 1];
    end

    assign even_mismatch         = bist_expected[0] ? !(&even_bits) : (|even_bits);
    assign odd_mismatch          = bist_expected[1] ? !(&odd_bits)  : (|odd_bits);
    assign group_mismatch[group] = even_mismatch | odd_mismatch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      mismatch  <= '0;
      bist_fail <= 1'b0;
    end
    else begin
      mismatch  <= bist_compare ? group_mismatch : '0;
      bist_fail <= bist_fail | (|mismatch);
    end
  end

endmodule
