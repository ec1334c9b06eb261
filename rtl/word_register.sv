// ============================================================================
// word_register.sv : staging copy and read capture of one SRAM
// ============================================================================

module word_register (
  input  logic         clk,
  input  logic         scan_en,

  // staging writes and copies, one 32-bit word at a time
  input  logic [3:0]   write_strobe,
  input  logic [2:0]   write_index,
  input  logic [31:0]  write_data,

  // read capture from this register's SRAM
  input  logic         capture,
  input  logic         select,
  input  logic [255:0] read_data,

  // word readout to config_access, zero unless selected
  input  logic [2:0]   readout_index,
  output logic [31:0]  readout_data,

  output logic [255:0] word
);

  // ---------------------------------------------------------------------------
  // Word registers, one clock gate a byte
  // ---------------------------------------------------------------------------
  for (genvar word_index = 0; word_index < 8; word_index++) begin : g_word
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      localparam int LOW = word_index*32 + byte_index*8;

      logic byte_load;
      logic byte_clock;
      logic [7:0] byte_data;

      assign byte_load = capture | (write_strobe[byte_index] & (write_index == 3'(word_index)));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (byte_load),
        .scan_en   (scan_en),
        .gated_clk (byte_clock)
      );

      always_ff @(posedge byte_clock)
        byte_data <= capture ? read_data[LOW +: 8] : write_data[byte_index*8 +: 8];

      assign word[LOW +: 8] = byte_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------
  // Unselected registers drive zero, so the readouts of a column are ORed
  // onto one 32-bit bus. The index arrives a cycle ahead and is registered
  // here, so that its broadcast wire and the readout mux share no cycle.
  logic [2:0] readout_word;

  always_ff @(posedge clk) begin
    readout_word <= readout_index;
    readout_data <= select ? word[readout_word*32 +: 32] : 32'h0000_0000;
  end

endmodule
