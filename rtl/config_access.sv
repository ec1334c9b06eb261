// ============================================================================
// config_access.sv : indirect SRAM access and tile config bus
// ============================================================================

module config_access #(
  parameter int TILES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  test_mode,
  input  logic                  mbist_mode,
  input  logic                  mbist_done,
  input  logic [7:0]            mbist_fail,

  // request from the AXI slave
  input  logic                  request,
  input  logic                  request_write,
  input  logic [15:2]           request_address,
  input  logic [31:0]           request_wdata,
  input  logic [3:0]            request_wstrb,
  output logic                  acknowledge,
  output logic                  acknowledge_error,
  output logic [31:0]           acknowledge_rdata,

  // SRAM command
  input  logic                  port_valid,
  output logic [TILES-1:0]      command_request,
  output logic                  command_write,
  output logic [5:0]            command_profile,

  // word registers, readouts by SRAM column, west first
  output logic [3:0]            stage_strobe,
  output logic [2:0]            stage_index,
  output logic [31:0]           stage_data,
  output logic [TILES-1:0]      capture,
  output logic [TILES-1:0]      readout_select,
  output logic [2:0]            readout_index,
  input  logic [2*32-1:0]       readout_data,

  // tile config bus
  output logic [6:0]            cfg_addr,
  output logic [15:0]           cfg_wdata,
  output logic [TILES-1:0]      cfg_write,
  input  logic [TILES*16-1:0]   cfg_rdata
);

  localparam logic [31:0] IDENTITY   = {16'h4B47, 8'h01, 8'(TILES)};
  // Edges from loading cfg_addr to capturing cfg_rdata; the tile needs three
  localparam int          READ_WAIT  = 4;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // The decode and the read value are registered every cycle, and a request
  // is acted on once it has been high for two cycles, so no path runs from
  // the AXI registers through the decode into the acknowledge.
  logic       request_seen;
  logic       request_settled;
  logic       select_identity;
  logic       select_status;
  logic       select_command;
  logic       select_data;
  logic       select_tile;
  logic       tile_present;
  logic [2:0] tile_index;
  logic [6:0] register_index;
  logic [2:0] data_index;

  always_ff @(posedge clk) begin
    select_identity <= (request_address[15:2] == 14'h0000);
    select_status   <= (request_address[15:2] == 14'h0001);
    select_command  <= (request_address[15:2] == 14'h0002);
    select_data     <= (request_address[15:5] == 11'h001);
    select_tile     <= (request_address[15:12] == 4'h1);
    tile_present    <= ({1'b0, request_address[11:9]} < 4'(TILES));
    tile_index      <= request_address[11:9];
    register_index  <= request_address[8:2];
  end

  assign data_index = register_index[2:0];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [7:0][31:0] data;
  logic             pending;
  logic             command_armed;
  logic [2:0]       command_tile;
  logic [7:0][3:0]  data_byte_write;
  logic             aborted;
  logic             tile_reading;
  logic [2:0]       read_wait;

  logic [31:0]      status_word;
  logic [31:0]      command_word;
  logic             command_refused;
  logic             tile_refused;
  logic             access_start;
  logic             command_enable;
  logic             execute;

  logic             read_start;
  logic             capturing;
  logic [7:0]       copy_step;
  logic [7:0]       copy_step_next;
  logic [7:0]       copy_load_word;
  logic             copy_load;
  logic [2:0]       copy_load_index;
  logic             copy_column;
  logic             copy_busy;
  logic [31:0]      copied_word;
  logic             busy;

  assign copy_busy = capturing | (|copy_step) | copy_load;
  assign busy      = pending | copy_busy;

  assign status_word  = {8'h00, mbist_fail, 7'h00, mbist_done, 6'h00, aborted, busy};
  assign command_word = {10'h000, command_profile, 5'h00, command_tile, 7'h00, command_write};

  assign command_refused = mbist_mode | test_mode | busy | ({1'b0, request_wdata[10:8]} >= 4'(TILES));
  assign tile_refused    = !tile_present | test_mode;

  assign access_start = request & request_settled & !acknowledge & !tile_reading;

  // The command runs in the first cycle in which R1 holds no header and the
  // SRAM takes commands. The SRAM wrapper gives its inputs to the BIST in
  // mbist and blocks them in test mode and in the zone's core reset, so a
  // command that meets any of these has not run and stays pending.
  assign command_enable = rst_n & !test_mode & !mbist_mode;
  assign execute        = command_armed & !port_valid & command_enable;
  assign read_start     = execute & !command_write;

  // ---------------------------------------------------------------------------
  // Read values
  // ---------------------------------------------------------------------------
  // The tile value is sampled every cycle, and the wait count leaves it a
  // cycle to settle after the tile output register has the addressed word.
  logic [31:0] register_value;
  logic [15:0] tile_value;

  always_ff @(posedge clk) begin
    tile_value <= cfg_rdata[tile_index*16 +: 16];
    if (select_identity)
      register_value <= IDENTITY;
    else if (select_status)
      register_value <= status_word;
    else if (select_command)
      register_value <= command_word;
    else if (select_data)
      register_value <= data[data_index];
    else
      register_value <= 32'h0000_0000;
  end

  // ---------------------------------------------------------------------------
  // Access and command control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Requests seen in reset end with SLVERR and are not acted on. The
      // acknowledge follows the request so that none is served twice.
      request_seen      <= 1'b0;
      request_settled   <= 1'b0;
      acknowledge       <= request;
      acknowledge_error <= 1'b1;
      tile_reading      <= 1'b0;
      read_wait         <= 3'd0;
      cfg_write         <= '0;
      pending           <= 1'b0;
      command_armed     <= 1'b0;
      command_request   <= '0;
      command_write     <= 1'b0;
      command_tile      <= 3'd0;
      command_profile   <= 6'd0;
      data_byte_write   <= '0;
    end
    else begin
      request_seen    <= request;
      request_settled <= request & request_seen;
      cfg_write       <= '0;
      data_byte_write <= '0;

      if (acknowledge && !request)
        acknowledge <= 1'b0;

      // register access
      if (access_start) begin
        acknowledge       <= 1'b1;
        acknowledge_error <= 1'b0;
        if (request_write) begin
          if (select_command) begin
            if (command_refused)
              acknowledge_error <= 1'b1;
            else begin
              pending                                <= 1'b1;
              command_armed                          <= 1'b1;
              command_request[request_wdata[10:8]]   <= 1'b1;
              command_write                          <= request_wdata[0];
              command_tile                           <= request_wdata[10:8];
              command_profile                        <= request_wdata[21:16];
            end
          end
          else if (select_data) begin
            if (busy)
              acknowledge_error <= 1'b1;
            else
              data_byte_write[data_index] <= request_wstrb;
          end
          else if (select_tile) begin
            if (tile_refused)
              acknowledge_error <= 1'b1;
            else
              cfg_write[tile_index] <= 1'b1;
          end
          else if (!select_identity && !select_status)
            acknowledge_error <= 1'b1;
        end
        else begin
          if (select_tile) begin
            if (tile_refused)
              acknowledge_error <= 1'b1;
            else begin
              acknowledge  <= 1'b0;
              tile_reading <= 1'b1;
              read_wait    <= 3'(READ_WAIT - 1);
            end
          end
          else if (!select_identity && !select_status && !select_command && !select_data)
            acknowledge_error <= 1'b1;
        end
      end

      // tile register read
      if (tile_reading) begin
        if (read_wait != 3'd0)
          read_wait <= read_wait - 3'd1;
        else begin
          tile_reading      <= 1'b0;
          acknowledge       <= 1'b1;
        end
      end

      // SRAM command
      if (execute) begin
        command_armed   <= 1'b0;
        command_request <= '0;
        if (command_write)
          pending <= 1'b0;
      end

      if (copy_load_word[7])
        pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read copy
  // ---------------------------------------------------------------------------
  // A read's word is captured by the word register beside its SRAM at the
  // edge after the SRAM's, then copied 32 bits a cycle into DATA and every
  // other word register, so that only 32-bit buses run along the SRAM
  // columns. The capture strobe goes to one word register alone, and a single
  // flag of it keeps BUSY and the copy start off an OR of eight bits.
  //
  // No reset of either domain stops a copy, because the word register that
  // captured the word would then be ahead of DATA. The copy state has no
  // reset at all: two one-hot step registers fed by the read start, which
  // the core reset holds low, so any core reset clears them by its tenth
  // edge, a power-up reset among them. copy_step selects the word read out,
  // copy_load_word the DATA word loaded a cycle later, so that neither the
  // readout nor the DATA load decodes an index on its way.
  assign copy_step_next = {copy_step[6:0], capturing};

  always_ff @(posedge clk) begin
    capture        <= read_start ? TILES'(1) << command_tile : '0;
    capturing      <= read_start;
    copy_step      <= copy_step_next;
    copy_load_word <= copy_step;

    if (read_start) begin
      readout_select <= TILES'(1) << command_tile;
      copy_column    <= command_tile[2];
    end
    else if (copy_step_next == 8'h00)
      readout_select <= '0;
  end

  // The word registers register the index before their readout mux, so it
  // leaves here a cycle ahead, straight from the step register's input.
  always_comb begin
    readout_index   = 3'd0;
    copy_load_index = 3'd0;
    for (int step = 0; step < 8; step++) begin
      if (copy_step_next[step])
        readout_index = 3'(step);
      if (copy_load_word[step])
        copy_load_index = 3'(step);
    end
  end

  assign copy_load   = |copy_load_word;
  assign copied_word = copy_column ? readout_data[32 +: 32] : readout_data[0 +: 32];

  // Read data is kept apart from the reset, because an access in reset ends
  // with SLVERR and the slave returns zero for it.
  always_ff @(posedge clk) begin
    if (access_start)
      acknowledge_rdata <= register_value;
    else if (tile_reading && read_wait == 3'd0)
      acknowledge_rdata <= {16'h0000, tile_value};
  end

  // ---------------------------------------------------------------------------
  // Tile config bus
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (access_start && select_tile) begin
      cfg_addr <= register_index;
      if (request_write)
        cfg_wdata <= request_wdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging data
  // ---------------------------------------------------------------------------
  // No reset, so a pending command keeps its word through any reset. An AXI
  // write lands one cycle after it is accepted, from byte enables decoded at
  // acceptance; the slave holds the write data until the response is taken.
  // Every change of DATA is passed on to every word register a cycle later.
  // The stage registers have no reset either, so that a change that reached
  // DATA always reaches the word registers.
  always_ff @(posedge clk) begin
    for (int word_index = 0; word_index < 8; word_index++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (copy_load_word[word_index])
          data[word_index][byte_index*8 +: 8] <= copied_word[byte_index*8 +: 8];
        else if (data_byte_write[word_index][byte_index])
          data[word_index][byte_index*8 +: 8] <= request_wdata[byte_index*8 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_strobe <= 4'h0;
    stage_index  <= copy_load_index;
    stage_data   <= copied_word;
    if (copy_load)
      stage_strobe <= 4'hF;
    else begin
      for (int word_index = 0; word_index < 8; word_index++) begin
        if (data_byte_write[word_index] != 4'h0) begin
          stage_strobe <= data_byte_write[word_index];
          stage_index  <= 3'(word_index);
          stage_data   <= request_wdata;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Aborted flag
  // ---------------------------------------------------------------------------
  // Cleared by the AXI reset, not the core reset that sets it
  always_ff @(posedge clk) begin
    if (!axi_rst_n)
      aborted <= 1'b0;
    else if (!rst_n && pending)
      aborted <= 1'b1;
    else if (rst_n && access_start && request_write && select_status && request_wdata[1])
      aborted <= 1'b0;
  end

endmodule
