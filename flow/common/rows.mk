# =============================================================================
# rows.mk : top M6 straps across the tile rows
# =============================================================================
# The top lays one M6 strap pair every pitch across each tile row, from the
# offset above the tile's lower edge. The tile keeps its M6 input pins clear
# of these pairs, so that the field bus reaches them straight over the SRAM.
export ROW_M6_STRAP_OFFSET  = 1.5
export ROW_M6_STRAP_PITCH   = 10.8
export ROW_M6_STRAP_WIDTH   = 0.288
export ROW_M6_STRAP_SPACING = 0.096
