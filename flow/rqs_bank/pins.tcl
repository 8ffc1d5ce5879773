# TRACK SLOTS
# Every other track of M4 and M6 on the east and west edges, clear of the M6 straps. A slot holds one west
# pin and one east pin at the same height, so abutting copies meet.
# The grid's offset places the centre of the first strap of a pair, not its edge. A pin's centre keeps
# 0.1 um from a strap, which leaves the wide-metal spacing of 0.072 um to the pin's edge.
proc on_strap {y strap} {
  dict with strap {
    set clearance 0.1
    set phase [expr {fmod($y - ($offset - $width / 2.0), $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    set strap_span [expr {2 * $width + $spacing}]
    return [expr {$phase > $pitch - $clearance || $phase < $strap_span + $clearance}]
  }
}

set slots {}
for {set y [expr {0.012 + 0.048 * 4}]} {$y < $die_height - 0.2} {set y [expr {$y + 0.096}]} {
  lassign $pin_m4_blocked low high
  if {$y > $low && $y < $high} continue
  lappend slots [list $y M4]
}
for {set y [expr {0.016 + 0.064 * 3}]} {$y < $die_height - 0.2} {set y [expr {$y + 0.128}]} {
  if {[on_strap $y $m6_strap]} continue
  lappend slots [list $y M6]
}
set slots [lsort -real -index 0 $slots]

# STREAM ORDER
# Bits of the streams of one group are interleaved, so that a stream that moves up or down one position
# at the partition jogs by one slot only.
proc port_width {pattern} { llength [get_ports $pattern] }
proc stream_bits {fields streams} {
  set bits {}
  foreach field $fields {
    set width [expr {[port_width "${field}\[*\]"] / $streams}]
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits [list $field $width $bit] }
  }
  return $bits
}
proc interleave {west_fields west_streams east_fields east_streams positions} {
  set rows {}
  foreach west_bit [stream_bits $west_fields $west_streams] east_bit [stream_bits $east_fields $east_streams] {
    lassign $west_bit west_field west_width bit
    lassign $east_bit east_field east_width
    for {set position 0} {$position < $positions} {incr position} {
      set west [expr {$position < $west_streams ? "${west_field}\[[expr {$position * $west_width + $bit}]\]" : ""}]
      set east [expr {$position < $east_streams ? "${east_field}\[[expr {$position * $east_width + $bit}]\]" : ""}]
      lappend rows [list $west $east]
    }
  }
  return $rows
}

set rows {}
lappend rows {*}[interleave {cfg_in_threshold cfg_in_age_limit} 1 {cfg_out_threshold cfg_out_age_limit} 1 1]
lappend rows {*}[interleave {req_in_valid req_in_set req_in_ray req_in_node} 4 \
                             {req_out_valid req_out_set req_out_ray req_out_node} 3 4]
lappend rows {*}[interleave req_credit_out 4 req_credit_in 3 4]
lappend rows {*}[interleave issue_credit_out 3 issue_credit_in 4 4]
lappend rows {*}[interleave {issue_in_valid issue_in_last issue_in_count issue_in_node issue_in_slots} 3 \
                             {issue_out_valid issue_out_last issue_out_count issue_out_node issue_out_slots} 4 4]

# Chain c's scan pins sit in the c-th eighth of the edge, the band that its flops are taken from.
set chains [port_width {scan_in[*]}]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chain + 0.5) * [llength $rows] / $chains)}]
  set rows [linsert $rows $at [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

if {[llength $rows] > [llength $slots]} {
  error "[llength $rows] pin rows need more than the [llength $slots] slots of the edge"
}

# EAST AND WEST EDGES
set count [llength $rows]
set spare [llength $slots]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $rows $index] west east
  lassign [lindex $slots [expr {int(($index + 0.5) * $spare / $count)}]] y layer
  if {$west ne ""} {
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  }
  if {$east ne ""} {
    place_pin -pin_name $east -layer $layer -location [list $die_width $y] -force_to_die_boundary
  }
}

# SOUTH EDGE
# The clock enters at the middle, the reset and the scan enable beside it, on M5 tracks clear of the straps.
proc south_slot {x strap} {
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  while {[on_strap $x $strap]} { set x [expr {$x + 0.048}] }
  return $x
}
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [south_slot $middle $m5_strap] 0] -force_to_die_boundary
place_pin -pin_name rst -layer M5 -location [list [south_slot [expr {$middle - 2.0}] $m5_strap] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [south_slot [expr {$middle + 2.0}] $m5_strap] 0] -force_to_die_boundary

set unplaced [lmap term [$plan_block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "ports left without a pin: $unplaced" }
