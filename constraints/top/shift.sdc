# =============================================================================
# shift.sdc : keygen_top scan shift mode
# =============================================================================
# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Test clock and shift phases
# -----------------------------------------------------------------------------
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
# scan_en stays high through the shift, so all three are constants here.

# Clock muxes select the shift phases and reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Scan flops take SI and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# The BIST stays idle in shift
set_case_analysis 0 [get_ports mbist_mode]

# The tester stops clk and axi_clk while it shifts. They reach only their
# reset synchronizers and the deselected mux inputs.
set_case_analysis 0 [get_ports {clk axi_clk}]

# The two flops of each reset synchronizer (u_core_reset and u_axi_reset)
# therefore take no clock edge in this mode, and test_mode passes the reset
# pins around them. Their four D pins have no check to time, and the timer
# lists them as unconstrained endpoints. No exception removes them from that
# list, and none is set, because no path into them can exist here.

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
# Scan channels
# -----------------------------------------------------------------------------
set_input_delay  -clock test_clk -max 1000 [get_ports scan_in*]
set_input_delay  -clock test_clk -min 0    [get_ports scan_in*]
set_output_delay -clock test_clk -max 1000 [get_ports scan_out*]
set_output_delay -clock test_clk -min 0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Test reset
# -----------------------------------------------------------------------------
# The tester releases test_rst_n on a falling test_clk edge. With the
# synchronizer bypassed it reaches the phase divider directly, so it is timed
# against that edge, and the first rising edge after it is an A edge.
set_input_delay -clock test_clk -clock_fall -max 500 [get_ports test_rst_n]
set_input_delay -clock test_clk -clock_fall -min 0   [get_ports test_rst_n]

# -----------------------------------------------------------------------------
# Core and AXI resets
# -----------------------------------------------------------------------------
# The tester holds rst_n and axi_rst_n still through the shift. With the
# synchronizers bypassed they reach the registers directly, so setup is
# replaced by a bound within one test_clk period and hold is not checked.
set_input_delay 0 -clock test_clk [get_ports {rst_n axi_rst_n}]

# Core reset pin to its registers
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AXI reset pin to its registers
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# The tester holds the field and AXI inputs still and ignores the key, AXI
# and BIST outputs while it shifts. Their wires are bounded within one
# test_clk period and hold is not checked.
set functional_inputs  [get_ports {fld_* s_axi_*} -filter "direction == input"]
set functional_outputs [get_ports {key_* s_axi_* mbist_done mbist_fail*} \
  -filter "direction == output"]
set_input_delay 0 -clock test_clk $functional_inputs

# Held functional inputs into the shift registers
set_max_delay 2500 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs

# Ignored functional outputs from the shift registers
set_max_delay 2500 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs
