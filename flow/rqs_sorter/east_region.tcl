source [file join [file dirname [info script]] plan.tcl]

# EAST END REGION
# Between the two ends the die is all partitions, gaps and the soft-blocked south channel, so the only free
# room outside the east end is the west end. Where the landing logic overfills the rows beside u_bank3's issue
# pins, the global placer spreads weakly tied slices of it there, 400 um from both their ends. The east end's
# logic is therefore held in a region for global placement, and after_global_place.tcl removes it again. The
# netlist is flat, so the logic is found from the named east end registers through their nets, up to other
# units' registers and the partitions.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit 64

proc other_unit {inst} {
  if {[[$inst getMaster] isBlock]} { return 1 }
  regexp {^(u_west|u_apb|u_reset|u_bank|PHY_|TAP_)} [$inst getName]
}

set members {}
set frontier {}
foreach inst [$plan_block getInsts] {
  if {[string match u_east.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set members [$inst getName] $inst
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {[dict exists $members [$other_inst getName]] || [other_unit $other_inst]} continue
        dict set members [$other_inst getName] $other_inst
        lappend next $other_inst
      }
    }
  }
  set frontier $next
}

set region [odb::dbRegion_create $plan_block east_end]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($row_east * $dbu)}] 0 [expr {round($die_width * $dbu)}] \
  [expr {round($die_height * $dbu)}]
set group [odb::dbGroup_create $region east_end]
dict for {name inst} $members { $group addInst $inst }
puts "east end: [dict size $members] cells held east of x = [format %.2f $row_east] um for global placement"
