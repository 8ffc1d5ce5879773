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
# The masters are those of the tag and ray wrappers' macros in the netlist.
proc master_under {pattern} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend masters [[$inst getMaster] getName] }
  }
  set masters [lsort -unique $masters]
  if {[llength $masters] != 1} { error "expected one master under $pattern, found '$masters'" }
  return [lindex $masters 0]
}
set tag_master [master_under {u_compare.g_tag*.u_tag.u_macro}]
set ray_master [master_under {u_ray_store.g_ray*.u_ray.u_macro}]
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
# A slot holds a west and an east pin at one height, so M4 is given up, with 0.5 um to spare, over every macro
# column that meets either edge: the tag column on the west and the east ray column on the east. The 1.x
# partition's frozen layout took the ray column's span alone (PIN_KEEPOUT = ray_column), which there covers the
# tag column, 0.48 um taller, within the spare 0.5 um.
set edge_columns [list $tag_column_height $ray_column_height]
if {[info exists ::env(PIN_KEEPOUT)] && $::env(PIN_KEEPOUT) eq "ray_column"} { set edge_columns $ray_column_height }
set edge_span [tcl::mathfunc::max {*}$edge_columns]
set pin_m4_blocked [list [expr {$column_y - 0.5}] [expr {$column_y + $edge_span + 0.5}]]

# POWER STRAPS
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set macro_m5_strap {width 0.216 spacing 0.096 pitch 1.08 offset 0.3}
