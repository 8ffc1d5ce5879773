source [file join [file dirname [info script]] plan.tcl]

# MACROS BY QUERY
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}
set tags [macros_of $tag_master]
set rays [macros_of $ray_master]
if {[llength $tags] != 4 || [llength $rays] != 4} {
  error "expected four $tag_master and four $ray_master, found [llength $tags] and [llength $rays]"
}

# TAG COLUMN
# Mirrored about the y axis, so the pins face east towards the compare logic.
set y $column_y
foreach name $tags {
  place_macro -macro_name $name -location [list $tag_x $y] -orientation MY
  set y [expr {$y + $tag_pitch}]
}

# RAY COLUMNS
# Pins face west. The east column is flush with the core edge, the west one leaves a channel for the east
# column's pins.
foreach name $rays x [list $ray_west_x $ray_west_x $ray_east_x $ray_east_x] \
        y [list $column_y [expr {$column_y + $ray_pitch}] $column_y [expr {$column_y + $ray_pitch}]] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# HOLD BUFFER ROOM
# Soft blockages keep the global placer off a strip on each pin side, which the hold buffers fill later.
proc soft_strip {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set tag_pins_x [expr {$tag_x + $tag_width}]
soft_strip $tag_pins_x $column_y [expr {$tag_pins_x + $hold_room}] [expr {$column_y + $tag_column_height}]
soft_strip [expr {$ray_west_x - $hold_room}] $column_y $ray_west_x [expr {$column_y + $ray_column_height}]
soft_strip [expr {$ray_east_x - $hold_room}] $column_y $ray_east_x [expr {$column_y + $ray_column_height}]

foreach name [concat $tags $rays] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus LOCKED
  puts "macro $name at [$inst getLocation] [$inst getOrient]"
}
