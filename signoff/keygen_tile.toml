# =============================================================================
# keygen_tile.toml : sign-off of the hardened tile
# =============================================================================

include = "signoff/keygen_tile.limits.toml"
design  = "designs/keygen_tile.json"

# The power run and its mode. The shift mode's drop is run with
# -D "power_run=test=shift +period_ns=5" -D power_mode=shift, because the
# tile's clock in shift is a 200 MHz phase of test_clk.
[vars]
power_run  = "test=workload"
power_mode = "func"

# =============================================================================
# Files
# =============================================================================
# The synthesized netlist, and the final DEF and GDS of the layout flow
[files]
synth = "build/tile/synth/keygen_tile.v"
def   = "build/tile/keygen_tile.def"
gds   = "build/tile/keygen_tile.gds"

# =============================================================================
# Macros
# =============================================================================
# The top's SRAM, for the testbench of the top that gives the tile its
# activity
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile/shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Derived from the top floorplan; the derivations stand in the tile's
# constraints and their README.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name     = "fld_*"
input_ns = [0.015, 0.200]

[[timing.port]]
name     = "profile_word*"
input_ns = [0.040, 0.300]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.015, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name     = "rst_n"
input_ns = [0.015, 0.350]

[[timing.port]]
name      = "key_*"
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.150]

# =============================================================================
# Scan and structure
# =============================================================================
# Chains, their lockup latches and the scan ports are stitched by placement,
# so the functional mode (scan enable low) is compared with the RTL.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into five chains after global placement, with a DLLx1 lockup latch at each chain end"

# One lockup latch ends each chain, so that the next segment of the top's
# chain, on the other shift phase, takes the bit half a cycle later.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the chain ends, added by the scan stitch"

# The profile word's reserved field is stored in the SRAM and read back by
# the top, and the tile has no use for it.
[[allow]]
what   = "unread_input"
names  = ["profile_word[233]", "profile_word[234]", "profile_word[235]", "profile_word[236]", "profile_word[237]", "profile_word[238]", "profile_word[239]", "profile_word[240]", "profile_word[241]", "profile_word[242]", "profile_word[243]", "profile_word[244]", "profile_word[245]", "profile_word[246]", "profile_word[247]", "profile_word[248]", "profile_word[249]", "profile_word[250]", "profile_word[251]", "profile_word[252]", "profile_word[253]", "profile_word[254]", "profile_word[255]"]
reason = "reserved bits 255:233 of the profile word, which the tile does not capture"

# =============================================================================
# Power
# =============================================================================
# The tile's activity is that of tile 0 in the top testbench's sustained
# workload, with random fields and every tile keying. The shift drop comes
# from the chain simulation.
[power]
workload = "$power_run"
mode     = "$power_mode"
