# DIE
set plan_block [ord::get_db_block]
set plan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set plan_die [$plan_block getDieArea]
set die_width [expr {[$plan_die dx] / double($plan_dbu)}]
set die_height [expr {[$plan_die dy] / double($plan_dbu)}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# GRID STEPS
# Rows (0.27 um) and M4 tracks (0.048 um) coincide every 2.16 um, so macros start there and their M4 pins
# land on tracks.
set site_width 0.054
set macro_step 2.16

# MACRO COLUMNS
set tag_master fakeregfile_32x46
set ray_master fakeregfile_128x64
lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $ray_master] ray_width ray_height
set tag_pitch [snap_up $tag_height $macro_step]
set ray_pitch [snap_up $ray_height $macro_step]
set tag_column_height [expr {3 * $tag_pitch + $tag_height}]
set ray_column_height [expr {$ray_pitch + $ray_height}]
set column_height [expr {max($tag_column_height, $ray_column_height)}]
set column_y [snap_down [expr {($die_height - $column_height) / 2}] $macro_step]

# A row piece beside a macro needs 14 um to get a tap. The pin side of each column also keeps about 4 um
# for the hold buffers of the macro inputs (five a pin).
set row_halo 1.08
set tap_channel 14.0
set hold_room 4.0

# The tag column is flush with the west edge. With a channel west of it the placer filled that channel with
# entry queue and bucket logic, whose nets then crossed the column on M6 beside the west streams and
# overflowed there. Flush, only the streams cross it.
set tag_x 0.0
set ray_east_x [expr {$die_width - $ray_width}]
set ray_west_x [snap_down [expr {$ray_east_x - $tap_channel - 2 * $row_halo - $hold_room - $ray_width}] $site_width]

# EDGE PINS
# The east ray column is flush with the east edge and covers M4 there, so pins in its span use M6 only.
set pin_m4_blocked [list [expr {$column_y - 0.5}] [expr {$column_y + $ray_column_height + 0.5}]]

# POWER STRAPS
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_m5_strap {width 0.216 spacing 0.096 pitch 1.08 offset 0.3}
