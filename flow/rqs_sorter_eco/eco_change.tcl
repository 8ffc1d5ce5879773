source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ECO_CONES)

# The global route is taken up before the edits, so that it follows them. The changed nets are short and
# local, so their guides stay below M6, and M7, which crosses the partitions, keeps the 1.0 wiring. The
# detailed router keeps the whole range: limited to M5, it found no access to the partitions' pins (DRT-0073)
# and routed again every net with wires above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(CHANGE_TOP_LAYER)
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set changed_nets {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is not in the 1.0 database" }
  return $net
}

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set iterm
  }
}

# CHANGED REGISTER INPUTS
# The new root gate drives the old input net, so any hold buffers between that net and the register stay.
# The old net's only loads must be the register or buffers leading to it.
set new_net {}
set old_roots {}
foreach root $eco_roots {
  lassign $root register pin reference old_name
  set net [find_net $old_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco: $old_name has no driver" }
  set register_inst [$block findInst $register]
  if {$register_inst eq "NULL"} { error "eco: no register $register" }
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {$load eq $driver || $load_inst eq $register_inst} { continue }
    if {![string match BUF* [[$load_inst getMaster] getName]]} {
      error "eco: $old_name also feeds [$load_inst getName], which the change must not reach"
    }
  }
  lappend old_roots [$driver getInst]
  $driver disconnect
  dict set new_net [lindex $reference 1] $net
  lappend changed_nets $net
  puts "eco: $register/$pin takes $old_name from a new gate, was [[$driver getInst] getName]"
}

# NEW GATES
# Each new net is created once, named after the patched netlist's net.
set new_insts {}
set index 0
foreach gate $eco_gates {
  lassign $gate synth_name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master eco_1_1_gate_$index]
  incr index
  lappend new_insts $inst
  foreach connection $connections {
    lassign $connection pin kind name
    if {$kind eq "old"} {
      set net [find_net $name]
    } elseif {[dict exists $new_net $name]} {
      set net [dict get $new_net $name]
    } else {
      set net [odb::dbNet_create $block eco_1_1_net_$name]
      dict set new_net $name $net
    }
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
  }
  puts "eco: [$inst getName] $master_name for $synth_name"
}

# DEAD GATES
# Sweep back from the old root gates while a gate drives nothing. Registers, macros and ports stop it.
set removed {}
set dead_nets {}
set queue $old_roots
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} { continue }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} { continue }
  set in_use 0
  foreach iterm [output_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set in_use 1 }
  }
  if {$in_use} { continue }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$iterm isOutputSignal]} {
      lappend dead_nets $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  puts "eco: removing [$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend queue [$driver getInst] }
  }
}
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set changed_nets [lsearch -all -inline -not -exact $changed_nets $net]
    odb::dbNet_destroy $net
  }
}

# PLACEMENT IN FREE SITES
# Fillers mark the free sites. Each new gate goes to the nearest run of fillers wide enough for it, as near as
# that run allows to the mean of the pins that it connects. No cell of 1.0 moves.
proc filler_runs {} {
  set runs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match FILLER_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    dict lappend runs $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  return $runs
}

proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} { continue }
      lassign [[$other getInst] getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} { error "eco: [$inst getName] connects to no placed cell" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_in_free_sites {inst} {
  set runs [filler_runs]
  lassign [pin_centre $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  dict for {y fillers} $runs {
    if {abs($y - $target_y) > 20 * $::dbu} { continue }
    set fillers [lsort -integer -index 0 $fillers]
    set run_start -1
    set run_end -1
    foreach filler [concat $fillers {{-1 0 {}}}] {
      lassign $filler x filler_width
      if {$x == $run_end} {
        set run_end [expr {$x + $filler_width}]
        continue
      }
      if {$run_end - $run_start >= $width} {
        set place_x [expr {max($run_start, min($run_end - $width, $target_x - $width / 2))}]
        set place_x [expr {$run_start + (($place_x - $run_start) / $::site_width) * $::site_width}]
        set cost [expr {abs($place_x - $target_x) + abs($y - $target_y)}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best_cost $cost
          set best [list $place_x $y]
        }
      }
      set run_start $x
      set run_end [expr {$x + $filler_width}]
    }
  }
  if {$best eq {}} { error "eco: no free sites near [$inst getName]" }
  lassign $best place_x place_y

  # The fillers under the new gate go, and the row's orientation is taken from them.
  set kept {}
  set orientation R0
  foreach filler [dict get $runs $place_y] {
    lassign $filler x filler_width filler_inst
    if {$x < $place_x + $width && $x + $filler_width > $place_x} {
      set orientation [$filler_inst getOrient]
      puts "eco: filler [$filler_inst getName] makes room for [$inst getName]"
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  $inst setOrient $orientation
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at %.3f %.3f, %.2f um from its pins' centre" [$inst getName] \
    [expr {double($place_x) / $::dbu}] [expr {double($place_y) / $::dbu}] [expr {double($best_cost) / $::dbu}]]
}
foreach inst $new_insts {
  place_in_free_sites $inst
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# REROUTE
# Only the nets whose pins changed lose their wires.
proc reroute {nets} {
  puts "eco: [llength $nets] nets to route again"
  foreach net $nets {
    puts "eco: route again [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net setWireOrdered 0
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_1_1_drc.rpt -verbose 1
  if {![design_is_routed]} { error "eco: the layout has unrouted nets after the reroute" }
  check_antennas
  global_route -start_incremental
}

reroute $changed_nets

# HOLD ON THE NEW PATHS
# The APB write data now reaches some configuration registers through a single new gate, and its input
# delay is zero for hold, so those inputs come close to the hold limit at the fast corner. A buffer goes in
# front of each changed register input with less than the hold margin, in a free site beside the register,
# and only the two nets that it splits are routed again.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set hold_master [[ord::get_db] findMaster $::env(CHANGE_HOLD_BUFFER)]
set hold_margin $::env(CHANGE_HOLD_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set split_nets {}
  foreach root $eco_roots {
    lassign $root register pin
    set slack [get_property [get_pins "$register/$pin"] slack_min]
    puts [format "eco: hold round %d %s/%s %.1f ps" $round $register $pin $slack]
    if {$slack >= $hold_margin} { continue }
    set register_inst [$block findInst $register]
    set iterm [$register_inst findITerm $pin]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master eco_1_1_hold_${index}]
    set buffered [odb::dbNet_create $block eco_1_1_hold_net_${index}]
    incr index
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_in_free_sites $buffer
    lappend split_nets $net $buffered
  }
  if {[llength $split_nets] == 0} { break }
  filler_placement $::env(FILL_CELLS)
  reroute $split_nets
  lappend changed_nets {*}$split_nets
}

# FIGURES
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 2 -format end -digits 1
report_checks -path_delay min -group_path_count 4 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
check_placement -verbose
puts "eco: [llength [lsort -unique $changed_nets]] nets routed again in all"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
