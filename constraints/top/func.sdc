# =============================================================================
# func.sdc : keygen_top functional mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# AXI clock
# -----------------------------------------------------------------------------
# The chip divides clk by two and brings it in on its own port, aligned to clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_ports axi_clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold  8  [get_clocks axi_clk]

# Chip integration keeps the clk and axi_clk pins within 20 ps of each other.
# That pin skew is added to the uncertainty of every path between the two.
set_clock_uncertainty -setup 60 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -setup 40 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  28 -from [get_clocks clk]     -to [get_clocks axi_clk]
set_clock_uncertainty -hold  28 -from [get_clocks axi_clk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Test clock and shift phases
# -----------------------------------------------------------------------------
# test_clk is asynchronous to clk. In this mode it clocks only the phase
# divider, its reset synchronizer and the scan-out channel flops, and no
# register path joins it to clk.
create_clock -name test_clk -period 2500 [get_ports test_clk]

# The phases are defined on the wrapper cells behind the divider register,
# never on the register itself. shift_b rises one test_clk period after shift_a.
set shift_a_pin [get_pins -of_objects [get_cells *u_test_controller*u_shift_a*] \
  -filter "direction == output"]
set shift_b_pin [get_pins -of_objects [get_cells *u_test_controller*u_shift_b*] \
  -filter "direction == output"]
create_generated_clock -name shift_a -source [get_ports test_clk] -edges {1 3 5} $shift_a_pin
create_generated_clock -name shift_b -source [get_ports test_clk] -edges {3 5 7} $shift_b_pin

set_clock_uncertainty -setup 100 [get_clocks {test_clk shift_a shift_b}]
set_clock_uncertainty -hold  8   [get_clocks {test_clk shift_a shift_b}]

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------
# test_mode and mbist_mode change only while every reset is asserted, and
# scan_en stays low outside shift, so all three are constants here.

# Clock muxes select clk and axi_clk, and the shift phases stop there
set_case_analysis 0 [get_ports test_mode]

# Scan enables and clock-gate test enables stay off
set_case_analysis 0 [get_ports scan_en]

# Header path active and the BIST idle
set_case_analysis 0 [get_ports mbist_mode]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Field and key ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set field_ports [get_ports {fld_data* fld_profile* fld_valid}]
set key_ports   [get_ports {key_data* key_level_valid*}]

set core_clock [at_mean_arrival clk]
set_input_delay  {*}$core_clock -max 300 $field_ports
set_input_delay  {*}$core_clock -min 0   $field_ports
set_output_delay {*}$core_clock -max 330 $key_ports
set_output_delay {*}$core_clock -min 0   $key_ports

# -----------------------------------------------------------------------------
# BIST status
# -----------------------------------------------------------------------------
# mbist_done and mbist_fail are levels that hold until mbist_mode falls and
# are read as static by the chip, so their wire is bounded within one clk
# period from the register and hold is not checked.
set bist_ports [get_ports {mbist_done mbist_fail*}]
set_max_delay 714 -ignore_clock_latency -to $bist_ports
set_false_path -hold -to $bist_ports

# -----------------------------------------------------------------------------
# AXI4-Lite ports
# -----------------------------------------------------------------------------
set axi_word_address {}
for {set bit 2} {$bit < 16} {incr bit} {
  lappend axi_word_address "s_axi_awaddr\[$bit\]" "s_axi_araddr\[$bit\]"
}
set axi_inputs [get_ports [concat $axi_word_address \
  {s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set axi_clock [at_mean_arrival axi_clk]
set_input_delay  {*}$axi_clock -max 600 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 600 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

# Address bits 1 and 0 are the byte offset, which the slave drops because
# every register is a whole word, so these four ports have no load. A delay
# taken from a register's clock pin makes the timer count a port without a
# load as an unconstrained endpoint, so they take theirs at the clock itself.
set axi_byte_offset [get_ports {s_axi_awaddr[1] s_axi_awaddr[0] s_axi_araddr[1] s_axi_araddr[0]}]
set_input_delay -clock axi_clk -max 600 $axi_byte_offset
set_input_delay -clock axi_clk -min 0   $axi_byte_offset

# -----------------------------------------------------------------------------
# Scan channels
# -----------------------------------------------------------------------------
# With test_mode and scan_en low the channels carry no data, and their pin
# budgets belong to the shift mode. Each scan_in pin still reaches the scan
# input of the first register of two chains, whose checks ignore scan_en, so
# the channels are bounded by one test_clk period, the shift mode's own, and
# hold is not checked. The tester drives scan_in from test_clk, which is
# asynchronous to the capture clocks here, and the bound counts only once the
# pin has that clock's arrival.
set_input_delay 0 -clock test_clk [get_ports scan_in*]
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 2500 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Each reset pin is asynchronous to its clock and enters through its own
# reset_sync, so setup is replaced by a bound on the wire to the first stage
# and hold is not checked.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock axi_clk  [get_ports axi_rst_n]
set_input_delay 0 -clock test_clk [get_ports test_rst_n]

set core_sync [get_pins -of_objects [get_cells *u_core_reset*first_stage*] -filter "name == D"]
set axi_sync  [get_pins -of_objects [get_cells *u_axi_reset*first_stage*] -filter "name == D"]

# Each pin also reaches its whole domain through the test bypass mux. With
# test_mode at 0 the mux passes only the synchronizer, but synthesis builds
# it with a consensus term that keeps the pin's arc open to the timer. Those
# paths take the bound of the shift mode, one test_clk period.

# Core reset pin, within one clk period of its synchronizer
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 714  -ignore_clock_latency -from [get_ports rst_n] -to $core_sync
set_false_path -hold -from [get_ports rst_n]

# AXI reset pin, within one axi_clk period of its synchronizer
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n]
set_max_delay 1428 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_sync
set_false_path -hold -from [get_ports axi_rst_n]

# Test reset pin, within one test_clk period of its synchronizer
set_max_delay 2500 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]
