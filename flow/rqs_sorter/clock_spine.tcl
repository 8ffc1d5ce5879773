source [file join [file dirname [info script]] plan.tcl]

proc um_to_dbu {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# SPINE
# Every branch has the same number of equal buffers from the root to its tap, so the branches differ only by
# their wire. cts.tcl then trims them against the partitions' clock insertion.
set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set spine_stages 5

set_wire_rc -clock -layer M5

# CLOCK NET AND ITS SINKS
set clock_net [[$plan_block findBTerm clk] getNet]
set banks [instances_of $bank_master]
set srams [instances_of $sram_master]
set middle [expr {$die_width / 2}]
set west_sinks {}
set east_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $banks} continue
  if {[$inst getName] in $srams} continue
  if {[center_x $inst] < $middle} { lappend west_sinks $iterm } else { lappend east_sinks $iterm }
}

# SRAM CLOCK PINS
# The tree builder would give the staging SRAMs a macro tree of their own, clocked well ahead of the registers
# that read them. They are taken off here and hung on the register tree in cts.tcl.
set ::spine_sram_pins {}
foreach name $srams {
  set iterm [[$plan_block findInst $name] findITerm clk]
  $iterm disconnect
  lappend ::spine_sram_pins $iterm
}

# TAPS
# One tap under each partition's clk pin and one at each end, where the registers are.
proc mean_x {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [center_x [$iterm getInst]]}] }
  expr {$sum / [llength $iterms]}
}
# Each branch runs in a lane of its own, three a side, and its tap buffer stands under the pin that it feeds.
set tap_y [expr {$bank_y - 0.81}]
set lanes {2.7 3.78 4.86}
set taps [list [list west [mean_x $west_sinks] 1.35 [lindex $lanes 0] $west_sinks]]
foreach name $banks x $bank_x lane {1 2 0 1} {
  set pin [[$plan_block findInst $name] findITerm clk]
  lappend taps [list $name [expr {$x + $bank_width / 2}] $tap_y [lindex $lanes $lane] [list $pin]]
}
lappend taps [list east [snap_up [expr {$row_east + 2.0}] $x_step] 1.35 [lindex $lanes 2] $east_sinks]

foreach iterm [$clock_net getITerms] { $iterm disconnect }

# ROOT
# A buffer is named after the net that it drives, with _buffer appended: SPEF lists nets and instances in one
# name map, and sign-off found no parasitics on nets that shared their driver's name.
proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
set root_x [expr {[[[lindex [[$plan_block findBTerm clk] getBPins] 0] getBBox] xMin] / double($plan_dbu)}]
set root [new_buffer $root_master clk_spine_root [expr {$root_x - 0.5}] 0.54]
[$root findITerm A] connect $clock_net
set root_net [new_net clk_spine_root]
[$root findITerm Y] connect $root_net

# BRANCHES
set ::spine_taps {}
set ::spine_buffers [list [$root getName]]
foreach tap $taps {
  lassign $tap name tap_x tap_buffer_y lane_y sinks
  set previous $root_net
  for {set stage 1} {$stage <= $spine_stages} {incr stage} {
    set x [expr {$root_x + ($tap_x - $root_x) * $stage / double($spine_stages)}]
    set y [expr {$stage == $spine_stages ? $tap_buffer_y : $lane_y}]
    set buffer [new_buffer $spine_master clk_spine_${name}_$stage $x $y]
    [$buffer findITerm A] connect $previous
    set previous [new_net clk_spine_${name}_$stage]
    [$buffer findITerm Y] connect $previous
    lappend ::spine_buffers [$buffer getName]
  }
  foreach iterm $sinks { $iterm connect $previous }
  dict set ::spine_taps $name [list [$buffer getName] [$previous getName]]
  puts [format "clock spine: tap %s at x %.1f um, %d sinks" $name $tap_x [llength $sinks]]
}

# TREES BELOW THE TAPS
# The builder skips the spine and builds from the two end taps, through their clock gates, and on pclk. Built
# this way it balances the gated branches against the rest of each end; a list of nets to build on would
# leave them apart.
set skip [list [$clock_net getName] [$root_net getName]]
dict for {name tap} $::spine_taps {
  for {set stage 1} {$stage < $spine_stages} {incr stage} { lappend skip clk_spine_${name}_$stage }
  if {[string match u_bank* $name]} { lappend skip [lindex $tap 1] }
}
set_cts_config -skip_nets $skip

set_dont_touch [get_cells $::spine_buffers]
set ::env(CTS_ARGS) [list -max_skew 25 -apply_ndr half \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
