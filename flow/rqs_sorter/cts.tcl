set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAMS ON THE REGISTER TREE
# Each staging SRAM gets a leaf buffer of its own, a copy of the nearest leaf buffer of the end's register
# tree and driven from the same net, so that it is clocked with the registers that write its inputs and read
# its outputs. Leaves behind a clock gate are passed over.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc behind_gate {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [behind_gate $net]} continue
  dict set leaves [$net getName] $driver
}
set sram_index 0
foreach iterm $::spine_sram_pins {
  lassign [pin_center $iterm] x y
  set best ""
  dict for {name driver} $leaves {
    lassign [pin_center [$driver findITerm Y]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no ungated leaf buffer for [[$iterm getInst] getName]" }
  set leaf [odb::dbInst_create $block [$best getMaster] clk_sram_leaf_${sram_index}_buffer]
  $leaf setLocation [expr {$x + round(0.5 * $dbu)}] [expr {$y - $y % round(0.27 * $dbu)}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clk_sram_leaf_$sram_index]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  $iterm connect $net
  puts [format "clock: %s/clk on its own copy of %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr sram_index
}

# PARTITION INSERTION
# The spine is trimmed so that a partition's registers and the ends' registers see the clock together.
source [file join [file dirname [info script]] partition_timing.tcl]
set ::bank_insertion [view_insertion slow]
puts [format "clock: partition insertion %.1f ps at the slow corner" $::bank_insertion]

# SPINE TRIM
# Arrivals are read at the slow corner: a partition's at its clk pin plus its insertion, the west end's as the
# mean over its registers, and the east end's as the mean over its landing registers, which capture the
# partitions' issue streams. Each branch that comes early gets delay buffers ahead of its tap, one for every
# delay buffer that it lacks, round by round, until it is within half a delay buffer of the branch that came latest at first.
set trim_master BUFx2_ASAP7_75t_R
set trim_delay 27.0                ;# ps of one trim buffer at the slow corner
set ::spine_middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

proc branch_arrivals {} {
  set sums {west 0.0 east 0.0}
  set counts {west 0 east 0}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} continue
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] < $::spine_middle ? "west" : "east"}]
    if {$side eq "east" && ![regexp {^u_east\.g_lane.*\.u_landing\.} [$inst getName]]} continue
    dict set sums $side [expr {[dict get $sums $side] + [get_property $pin arrival_max_rise]}]
    dict incr counts $side
  }
  set arrivals {}
  foreach side {west east} {
    dict set arrivals $side [expr {[dict get $sums $side] / [dict get $counts $side]}]
  }
  foreach name [dict keys $::spine_taps] {
    if {![string match u_bank* $name]} continue
    dict set arrivals $name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $::bank_insertion}]
  }
  return $arrivals
}

set early {}
for {set round 1} {$round <= 30} {incr round} {
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
  if {$round == 1} { set latest [tcl::mathfunc::max {*}[dict values $arrivals]] }
  set early {}
  dict for {name arrival} $arrivals {
    set count [expr {int(($latest - $arrival) / $trim_delay + 0.5)}]
    if {$count > 0} { lappend early $name $count }
  }
  puts "clock trim $round: [join [lmap {name arrival} $arrivals { format %s=%.1f $name $arrival }]]"
  if {![llength $early]} break
  foreach {name count} $early {
    lassign [dict get $::spine_taps $name] tap
    unset_dont_touch [get_cells $tap]
    lassign [pin_center [[$block findInst $tap] findITerm A]] x y
    for {set index 0} {$index < $count} {incr index} {
      set trim [insert_buffer -buffer_cell $trim_master -load_pins [get_pins $tap/A] \
        -buffer_name clk_trim_${name}_${round}_${index}_buffer -net_name clk_trim_${name}_${round}_$index \
        -location [list [expr {$x / double($dbu) - 1.0 - 0.5 * $index}] [expr {$y / double($dbu)}]]]
      set_dont_touch $trim
    }
    set_dont_touch [get_cells $tap]
  }
}
if {[llength $early]} { error "clock trim did not converge: $early still early" }

# PARTITION OUTPUT HOLD
# A partition's outputs have a minimum delay budget of 0 from its mean clock arrival, and the east end's gated
# landing registers are clocked up to 34 ps after u_bank3's mean at SS (18 ps at FF), which no spine trim
# removed. The top meets that budget itself: every net from u_bank3's issue and scan outputs gets three BUFx2
# ahead of its loads, about 60 ps at SS and 30 ps at FF; the issue outputs' setup share rose from 639 to 710 ps
# of its 750.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_stages 3
set hold_nets 0
foreach iterm [[$block findInst u_bank3] getITerms] {
  if {![regexp {^(issue_out_|scan_out)} [[$iterm getMTerm] getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} { lappend loads $other }
  }
  if {![llength $loads]} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_center $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set from $net
  for {set stage 0} {$stage < $hold_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $hold_master partition_hold_${hold_nets}_${stage}_buffer]
    $buffer setLocation $x [expr {$y - $y % round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    set to [odb::dbNet_create $block partition_hold_${hold_nets}_$stage]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set from $to
  }
  foreach load $loads {
    $load disconnect
    $load connect $from
  }
  incr hold_nets
}
if {$hold_nets == 0} { error "no issue or scan output of u_bank3 reaches the east end" }
global_connect
set_dont_touch [get_cells partition_hold_*]
puts "partition output hold: $hold_stages buffers on each of $hold_nets nets from u_bank3"

# LEGAL PLACES
set_dont_touch [get_cells {clk_spine_* clk_trim_* clk_sram_leaf_*}]
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree exists, so that the port delays count from the registers' mean
# clock arrival. The flow's own repair after the tree is skipped for that reason and runs here.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(HOLD_OUTPUT_BUDGETS)} { hold_output_budgets $::bank_insertion }
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# TREE FIGURES
report_clock_latency -clock clk -corner slow
report_clock_latency -clock clk -corner fast
report_clock_skew -clock clk
foreach {name arrival} [branch_arrivals] { puts [format "clock branch %s %.1f ps" $name $arrival] }
