// ============================================================================
// fakeram7_64x256_fault.sv : SRAM model with one injectable cell fault
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // ==========================================================================
  // Fault selection
  // ==========================================================================
  // Only the instance whose path holds the text of +sram_fault_instance= is
  // faulty, since the netlist gives every SRAM the same model.

  string fault_kind   = "";
  string target       = "";
  int    fault_word   = 37;
  int    fault_bit    = 101;
  int    victim_word  = 50;
  bit    stuck_active = 1'b0;
  bit    stuck_value  = 1'b0;
  bit    coupling     = 1'b0;

  function automatic bit path_holds(input string path, input string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("sram_fault=%s", fault_kind));
    void'($value$plusargs("sram_fault_instance=%s", target));
    void'($value$plusargs("sram_fault_word=%d", fault_word));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_victim=%d", victim_word));

    if (fault_kind != "" && path_holds($sformatf("%m"), target)) begin
      case (fault_kind)
        "stuck0":   begin stuck_active = 1'b1; stuck_value = 1'b0; end
        "stuck1":   begin stuck_active = 1'b1; stuck_value = 1'b1; end
        "coupling": coupling = 1'b1;
        default:    $fatal(1, "unknown SRAM fault kind %s", fault_kind);
      endcase
      if (coupling)
        $display("%m: coupling fault, word %0d bit %0d rising sets word %0d bit %0d",
                 fault_word, fault_bit, victim_word, fault_bit);
      else
        $display("%m: stuck-at-%0d fault at word %0d bit %0d", stuck_value, fault_word, fault_bit);
    end
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  // A write leaves the read port as it was
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;

        // Idempotent coupling: a 0-to-1 write of the bit in the aggressor
        // word also sets that bit of the victim word
        if (coupling && addr_in == 6'(fault_word)
            && memory[addr_in][fault_bit] === 1'b0 && wd_in[fault_bit] === 1'b1)
          memory[victim_word][fault_bit] <= 1'b1;
      end
      else begin
        rd_out <= memory[addr_in];
        if (stuck_active && addr_in == 6'(fault_word))
          rd_out[fault_bit] <= stuck_value;
      end
    end
  end

endmodule
