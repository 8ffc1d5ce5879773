source [file join [file dirname [info script]] plan.tcl]

# TAPS
# Row pieces narrower than a partition gap and a micron are dropped, which clears the gaps and the east strips.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo \
  -row_min_width $row_min_width
