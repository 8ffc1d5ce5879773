source [file join [file dirname [info script]] plan.tcl]

# EAST END CELLS LEFT IN THE WEST
# Global placement pushes part of the landing queues out of the east end, along the south channel and into
# the empty west end, 400 um from the lanes that feed them. Those registers, and the logic joined only to
# them and to the east end, go back to the mean place of the pins that they meet in the east end. Detailed
# placement then legalizes them there. The netlist is flat, so the logic is found by its nets, not its names.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# u_bank3's east edge pins stand on the row's east end, and count as the east end's.
set east_x [expr {round(($row_east - 0.5) * $dbu)}]
set fanout_limit 64

proc east_bound {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return 0 }
  if {[regexp {^(u_west|u_apb|u_reset|u_bank|clk_|PHY_|TAP_)} $name]} { return 0 }
  return 1
}

set moved {}
set pending {}
foreach inst [$plan_block getInsts] {
  if {[string match u_east.* [$inst getName]] && ![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] < $east_x} {
    dict set pending [$inst getName] $inst
  }
}
# A round reaches one cell further along a chain of buffers, so rounds go on while any cell moves.
for {set round 0} {$round < 500 && [dict size $pending]} {incr round} {
  set before [dict size $moved]
  set next {}
  dict for {name inst} $pending {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set box [$other getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $east_x} {
          incr sum_x $x
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        } elseif {[east_bound $other_inst] && ![dict exists $moved [$other_inst getName]]} {
          dict set next [$other_inst getName] $other_inst
        }
      }
    }
    if {$count == 0} {
      dict set next $name $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set moved $name 1
    dict unset next $name
  }
  set pending $next
  if {[dict size $moved] == $before} break
}

# A cell that meets the east end only through wide nets goes to the mean place of all the pins it meets.
dict for {name inst} $pending {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [$other getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} { $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
  puts "east end: $name placed at the mean of its $count pins"
}
puts "east end: [dict size $moved] cells moved back from the west, [dict size $pending] by all their pins"

source [file join [file dirname [info script]] scan_stitch.tcl]
