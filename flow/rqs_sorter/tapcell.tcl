source [file join [file dirname [info script]] plan.tcl]

# TAPS
# Row pieces narrower than the channel between the SRAMs are dropped, which clears the partition gaps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo \
  -row_min_width $row_min_width
