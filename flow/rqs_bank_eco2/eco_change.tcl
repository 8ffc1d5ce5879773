source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(BANK_FLOW_DIR)/after_tree.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_EDIT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# PATHS OF THE CHANGE
# The compare stage's loop (tag compare, fill, node queue room, proceed and the tag read port) and the scan's
# set counter, at the slow corner on the layout's extraction.
define_process_corner -ext_model_index 0 X
proc change_paths {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  puts "\n=== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "\n--- through the fill decision"
  report_checks -path_delay max -through [get_nets _06660_] -digits 1 -corner slow
  puts "\n--- into the scan set counter"
  report_checks -path_delay max -to [get_pins {u_scan.scan_set_q*/D}] -digits 1 -corner slow
  report_checks -path_delay min -to [get_pins {u_scan.scan_set_q*/D}] -digits 1 -corner fast
  puts "\n--- through the scan's mark"
  report_checks -path_delay max -through [get_nets _07789_] -digits 1 -corner slow
  puts "\n--- into the compare stage's fresh flag"
  report_checks -path_delay max -to [get_pins {u_compare.compare_fresh_q*/D}] -digits 1 -corner slow
  report_checks -path_delay min -to [get_pins {u_compare.compare_fresh_q*/D}] -digits 1 -corner fast
}
change_paths "before the edit" $::env(RESULTS_DIR)/5_4_eco_before.spef

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_1_2_* $name]} { error "eco: net $name is not in the final netlist" }
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  return $net
}

# CELLS BEFORE THE EDIT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# EDIT
# The global route is taken up first, so that it follows the edit. Pins are moved before the new gates are
# connected, so that a net taken from its driver is free for the new one.
global_route -start_incremental
set changed_nets {}
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  set net [find_net $net_name]
  $iterm disconnect
  $iterm connect $net
  lappend changed_nets $old $net
  puts "eco: $inst_name/$pin from [$old getName] to $net_name"
}

set new_insts {}
foreach gate $eco_gates {
  lassign $gate name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    set net [find_net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
    if {[$iterm isOutputSignal] && [$net getFirstOutput] ne "NULL"} {
      error "eco: $net_name already has a driver"
    }
    $iterm connect $net
    lappend changed_nets $net
  }
  puts "eco: $name $master_name"
}
foreach net [lsort -unique $changed_nets] {
  if {[$net getFirstOutput] eq "NULL"} { error "eco: [$net getName] has no driver after the edit" }
}

# PLACEMENT IN FREE SITES
# Fillers mark the free sites. Each new gate goes to the nearest run of fillers wide enough for it, as near
# as that run allows to the mean of the pins that it connects. No other cell moves.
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
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
      lassign [$other_inst getLocation] other_x other_y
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
  set orientation R0
  foreach filler [dict get $runs $place_y] {
    lassign $filler x filler_width filler_inst
    if {$x < $place_x + $width && $x + $filler_width > $place_x} {
      set orientation [$filler_inst getOrient]
      odb::dbInst_destroy $filler_inst
    }
  }
  $inst setOrient $orientation
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at %.3f %.3f, %.2f um from its pins' centre" [$inst getName] \
    [expr {double($place_x) / $::dbu}] [expr {double($place_y) / $::dbu}] [expr {double($best_cost) / $::dbu}]]
}

# The new gates are placed in the order of the edit, each beside the pins placed before it.
foreach inst $new_insts {
  place_in_free_sites $inst
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# NO OTHER CELL MOVED OR RESIZED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { continue }
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict get $before $name] ne $now && ![string match FILLER_* $name]} {
    error "eco: $name moved or changed"
  }
}

# REROUTE
# Only the nets whose pins changed lose their wires.
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $changed_nets] nets to route again"
foreach net $changed_nets {
  puts "eco: route again [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setWireOrdered 0
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_1_2_drc.rpt -verbose 1
if {![design_is_routed]} { error "eco: the layout has unrouted nets after the reroute" }
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

change_paths "after the edit" $::env(RESULTS_DIR)/5_4_eco_after.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
puts "eco: [llength [lsort -unique $changed_nets]] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
