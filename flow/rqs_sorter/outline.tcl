# The flow sources its hooks inside a procedure, and outline reads these figures as globals.
global site_width row_height x_step y_step west_end east_end bank_gap south_channel

# GRID STEPS
# Partition origins repeat the rows (0.27 um) and the M4 and M6 tracks (0.048 and 0.064 um) every 8.64 um
# upwards, and the sites (0.054 um) and M5 tracks (0.048 um) every 0.432 um across, so that the partitions'
# edge pins land on the top's tracks.
set site_width 0.054
set row_height 0.27
set x_step 0.432
set y_step 8.64

# BUDGETS
# The south channel is the one step of 8.64 um, inside the 10 um allowed for a plain channel. The east end
# holds the landing queues (about 2,700 flops), the dispatch queue and the two SRAMs, the west end only the
# ports' skid buffers, the crossbar and APB.
set west_end 20.0
set east_end 70.0
set bank_gap 5.0
set south_channel 8.64

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Die size and partition origins, west to east, as a dict.
proc outline {bank_width bank_height} {
  global site_width row_height x_step y_step west_end east_end bank_gap south_channel
  set bank_y [snap_up $south_channel $y_step]
  set first_x [snap_up $west_end $x_step]
  set pitch [snap_up [expr {$bank_width + $bank_gap}] $x_step]
  set bank_x {}
  for {set bank 0} {$bank < 4} {incr bank} {
    lappend bank_x [expr {$first_x + $bank * $pitch}]
  }
  set row_east [expr {[lindex $bank_x end] + $bank_width}]
  set die_width [snap_up [expr {$row_east + $east_end}] $site_width]
  set die_height [snap_up [expr {$bank_y + $bank_height}] $row_height]
  dict create die_width $die_width die_height $die_height bank_x $bank_x bank_y $bank_y \
    bank_width $bank_width bank_height $bank_height row_east $row_east
}

# SIZE FROM THE LEF
# Run by tclsh with the partition's LEF, the file prints the die's width and height for the flow's settings.
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  set lef [open [lindex $argv 0]]
  set text [read $lef]
  close $lef
  if {![regexp {MACRO\s+rqs_bank\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no size of rqs_bank in [lindex $argv 0]"
  }
  set die [outline $width $height]
  puts [format "%.3f %.3f" [dict get $die die_width] [dict get $die die_height]]
}
