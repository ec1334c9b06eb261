# =============================================================================
# keygen_top.toml : sign-off of the top level
# =============================================================================

include = ["signoff/keygen_top.limits.toml", "flow/top/bumps.toml"]
design  = "design.json"
patience = 3

# The power run and its mode; the shift mode's drop is run with
# -D power_run=test=shift -D power_mode=shift
[vars]
power_run  = "test=workload"
power_mode = "func"

# =============================================================================
# Files
# =============================================================================
# The synthesized netlist, and the final DEF and GDS of the layout flow
[files]
synth = "build/top/synth/keygen_top.v"
def   = "build/top/keygen_top.def"
gds   = "build/top/keygen_top.gds"

# =============================================================================
# Macros
# =============================================================================
# The kit's SRAM has a LEF and Liberty and no GDS, so it is a black box.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The tile as routed at its own level, with the views written from its
# final database
[[macro]]
name = "keygen_tile"
lef  = "build/top/views/keygen_tile.lef"
gds  = "build/tile/keygen_tile.gds"
lib  = { slow = "build/top/views/keygen_tile_slow.lib", typical = "build/top/views/keygen_tile_typical.lib", fast = "build/top/views/keygen_tile_fast.lib" }

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/top/mbist.sdc"]

# =============================================================================
# Scan and structure
# =============================================================================
# Chains, lockup latches and the scan-out channels are stitched by
# placement, so the functional mode is compared with the RTL.
# The tiles' scan_in pins, which the RTL ties low, are driven by the ends of
# the top segments in the netlist. They are held low as in the RTL: with
# scan_en low the tile reads them only at the scan inputs of its flops,
# which the tile's own comparison leaves unread.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "keygen_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, and the 40 chains, their lockup latches and the 20 scan-out channel flops and muxes are stitched after global placement; the RTL ties scan_out and each tile's scan_in to 0"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between each top segment and its tile chain, added by the scan stitch"

# AXI4-Lite responses are OKAY (00) or SLVERR (10) only, and byte address
# bits 1:0 are ignored, as the interface specification states.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and byte address bits 1:0 are ignored"

# =============================================================================
# Crossings
# =============================================================================
# Each reset pin is synchronized on its own clock, assertion and release
# alike, in the functional modes.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n", "test_rst_n"]
to     = ["u_core_reset.u_sync.first_stage", "u_axi_reset.u_sync.first_stage", "u_test_controller.u_test_reset.u_sync.first_stage"]
modes  = ["func", "mbist"]
reason = "each reset pin enters through its own two-flop reset_sync on its own clock"

# The test-mode bypass of the core and AXI synchronizers is built as an
# AND-OR with a consensus term (pin and synchronized reset), so the pin
# still reaches its domain's registers in the netlist. With test_mode held
# at 0 that term is redundant, and the output equals the synchronized reset
# without a glitch.
[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "mbist"]
reason = "the bypass mux's consensus term, redundant while test_mode is 0; timed by set_max_delay from the pins in the constraints"

[[crossing]]
scheme = "static"
from   = ["test_mode", "mbist_mode", "scan_en"]
reason = "test_mode and mbist_mode change only while all three resets are asserted, and scan_en changes only while the tester has stopped the clocks"

# test_clk and clk meet nowhere else: the scan-out channel muxes are gated
# by test_mode, so no chain end reaches a test_clk flop outside shift, and
# in shift the core clocks are stopped.

# =============================================================================
# Power
# =============================================================================
# The functional drop comes from the sustained workload with random fields
# and every tile keying, the shift drop from the chain simulation.
[power]
workload = "$power_run"
mode     = "$power_mode"
