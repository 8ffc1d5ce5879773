# Settings: BUMP_DATABASE (the final layout), BUMP_OUT (the TOML lines for sign-off's power sources).
set pad 16.0                 ;# um, square
set rows {0.1667 0.5 0.8333}  ;# bump rows, as shares of the die height
set rail_step 2              ;# M9 strap pairs from one bump of a rail to its next in a row
set point_step 2.0           ;# um between feed points along the strap under a pad

read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# M9 STRAPS
# The centre lines of the upright M9 straps of a supply net that run the die's height, west to east.
proc strap_centers {net_name} {
  global block dbu die_height
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] < 0.9 * $die_height * $dbu} continue
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  lsort -real -unique $centers
}
set power [strap_centers VDD]
set ground [strap_centers VSS]
# The die's length can leave a last VSS strap at the east end without its VDD partner, and it takes no bump.
if {[llength $ground] == [llength $power] + 1 && [lindex $ground end] > [lindex $power end]} {
  set ground [lrange $ground 0 end-1]
}
if {[llength $power] < 4 || [llength $power] != [llength $ground]} {
  error "expected matching M9 straps of VDD and VSS, found [llength $power] and [llength $ground]"
}

# BUMPS
# The pads stand on a regular grid, centred on the VDD straps. Each row alternates the rails, and the next
# row is shifted by one place, so that each rail's bumps form a checkerboard. A VSS pad covers the VSS strap
# of its pair, 3.2 um from its centre. The feed points run along the rail's strap under the pad.
set pitch [expr {[lindex $power 1] - [lindex $power 0]}]
set points {VDD {} VSS {}}
set pads {VDD 0 VSS 0}
set row 0
foreach share $rows {
  set y [expr {$share * $die_height}]
  foreach x_power $power x_ground $ground index [lsearch -all $power *] {
    set turn [expr {($index + $row) % $rail_step}]
    if {$turn == 0} {
      set net VDD
      set x $x_power
    } elseif {$turn == $rail_step / 2} {
      set net VSS
      set x $x_ground
    } else {
      continue
    }
    dict incr pads $net
    for {set offset [expr {-$pad / 2 + $point_step / 2}]} {$offset < $pad / 2} {set offset [expr {$offset + $point_step}]} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
    }
  }
  incr row
}

set out [open $::env(BUMP_OUT) w]
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $out
puts [format "bumps: %d VDD and %d VSS pads of %.0f um, %.1f um apart in a row, %d rows %.1f um apart, %d feed points a pad" \
  [dict get $pads VDD] [dict get $pads VSS] $pad [expr {$pitch * $rail_step / 2}] [llength $rows] \
  [expr {([lindex $rows 1] - [lindex $rows 0]) * $die_height}] [expr {round($pad / $point_step)}]]
