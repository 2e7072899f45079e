# ============================================================================
# tapcell.tcl  Well taps and end caps around the memories
# ============================================================================

# Rows are cut back from every macro by the row halo, which is the keep-out
# for standard cells and leaves the memory pins free for the router. The tap
# cell also serves as end cap, so every row piece beside a macro starts and
# ends on a tap, and the 25 um spacing keeps every cell well within reach.
set tap_cell $::env(TAP_CELL_NAME)

tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
