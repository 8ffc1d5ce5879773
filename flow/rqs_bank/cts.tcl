# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the net that feeds the nearest leaf buffer of the
# register tree, so the SRAM is clocked one stage after that net as the registers around it are. A leaf net
# can't take the pin itself: its 25 fF raised the leaf's slew to 160 ps at SS.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set sram_clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc input_of {inst} {
  lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0
}
# Inverters between the clk port and a net, or -1 where a gate or anything but a buffer stands between.
proc inversions_to_port {net clock_net} {
  set inversions 0
  while {$net ne $clock_net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return -1 }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(CKINV|INV)} $master_name]} {
      incr inversions
    } elseif {![regexp {^BUF} $master_name]} {
      return -1
    }
    set net [[input_of $inst] getNet]
  }
  return $inversions
}

# leaf buffers of the ungated tree, with an even count of inverters above them
set leaves {}
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set parent [[input_of [$driver getInst]] getNet]
  set inversions [inversions_to_port $parent $clock_net]
  if {$inversions < 0 || $inversions % 2} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $parent $x $y]
}
if {![llength $leaves]} { error "no ungated leaf buffer of the clock tree drives registers" }

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf parent leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} { set best $parent; set best_distance $distance }
  }

  # the buffer stands just outside the macro's pin edge; detailed placement legalizes it
  set name "sram_clkbuf_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin_name"
  set buffer [odb::dbInst_create $block $sram_clock_buffer $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  set box [$macro getBBox]
  set offset [expr {round(0.5 * $dbu)}]
  if {$x >= [$box xMax] - $offset} {
    set buffer_x [expr {[$box xMax] + $offset}]
  } else {
    set buffer_x [expr {[$box xMin] - $offset - [$sram_clock_buffer getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s by %s from %s, %.1f um from the leaf buffer" $inst_name $pin_name $name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement
global_connect

# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree exists, so that the port delays count from the registers'
# mean clock arrival. The flow's own repair after the tree is skipped for that reason and runs here.
set ::clock_tree_built 1
read_sdc $::env(BANK_CONSTRAINTS)
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
estimate_parasitics -placement
