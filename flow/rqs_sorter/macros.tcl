source [file join [file dirname [info script]] plan.tcl]

proc um_to_dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# PARTITIONS
# u_bank0 to u_bank3 from west to east, all in one orientation, so that each one's east edge pins meet the
# next one's west edge pins at the same heights.
set banks [instances_of $bank_master]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "expected u_bank0 to u_bank3 of $bank_master, found $banks"
}
foreach name $banks x $bank_x {
  place_macro -macro_name $name -location [list $x $bank_y] -orientation R0 -exact
}

# STAGING SRAMS
# Words alternate between the macros: the even ones go to the first, next to u_bank3, the odd ones to the
# second, next to the east edge.
set srams [instances_of $sram_master]
if {[llength $srams] != 2} { error "expected two $sram_master, found [llength $srams]" }
foreach name $srams x $sram_x orient $sram_orient {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
}

foreach name [concat $banks $srams] {
  set inst [$plan_block findInst $name]
  $inst setPlacementStatus FIRM
  puts "macro $name at [$inst getLocation] [$inst getOrient]"
}

# ROUTING OVER THE PARTITIONS
# The top routes only M7 over a partition. The blockages stop a little inside its edges, so that the edge
# pins on M4 and M6 stay reachable from the gaps.
set pin_reach 0.3
foreach name $banks x $bank_x {
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $plan_block $layer \
      [um_to_dbu [expr {$x + $pin_reach}]] [um_to_dbu [expr {$bank_y + $pin_reach}]] \
      [um_to_dbu [expr {$x + $bank_width - $pin_reach}]] [um_to_dbu [expr {$bank_y + $bank_height}]]
  }
}

# GAPS
# Nothing is placed between the partitions, stretches that carry only the edge-to-edge wires. The tap step
# drops the row pieces there too.
foreach west [lrange $bank_x 0 end-1] east [lrange $bank_x 1 end] {
  odb::dbBlockage_create $plan_block [um_to_dbu [expr {$west + $bank_width}]] [um_to_dbu $bank_y] \
    [um_to_dbu $east] [um_to_dbu $die_height]
}

# EAST STRIPS
# The strips beside the staging SRAMs keep no cells, so that the crossing wires and the east pins' escapes
# have their tracks.
odb::dbBlockage_create $plan_block [um_to_dbu $row_east] [um_to_dbu $sram_y] [um_to_dbu [lindex $sram_x 0]] \
  [um_to_dbu $die_height]
odb::dbBlockage_create $plan_block [um_to_dbu [expr {[lindex $sram_x 1] + $sram_width}]] [um_to_dbu $sram_y] \
  [um_to_dbu $die_width] [um_to_dbu $die_height]

# SOUTH CHANNEL
# The channel under the partitions is kept for the clock spine, the reset distribution and the scan enable.
# A soft blockage keeps the global placer's logic out of it, above all the landing logic that the east edge
# of u_bank3 draws in, which otherwise crowds the horizontal tracks where the channel meets the east end.
# Buffers from repair and the clock tree may still be legalized into it.
set channel [odb::dbBlockage_create $plan_block [um_to_dbu [lindex $bank_x 0]] 0 [um_to_dbu $row_east] [um_to_dbu $bank_y]]
$channel setSoft


# ABUTTING STREAMS
# A net that joins only partition pins runs straight across a gap. Repairs leave it alone, because a buffer
# on it could stand only outside the gap, and the detour crowds the gap's tracks.
set abutting 0
foreach net [$plan_block getNets] {
  set iterms [$net getITerms]
  if {![llength $iterms] || [llength [$net getBTerms]]} continue
  if {[llength [lsearch -all -inline -not [lmap iterm $iterms { [$iterm getInst] getName }] u_bank*]]} continue
  $net setDoNotTouch 1
  incr abutting
}
puts "partition row: $abutting nets between partitions kept as they are"
