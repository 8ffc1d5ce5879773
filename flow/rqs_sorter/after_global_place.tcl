source [file join [file dirname [info script]] plan.tcl]

# EAST END REGION REMOVED
# It binds global placement only. Repair and clock buffers join no group, so later stages must be free of it.
set region [$plan_block findRegion east_end]
if {$region eq "NULL"} { error "no east_end region: east_region.tcl did not run before global placement" }
foreach group [$region getGroups] { odb::dbGroup_destroy $group }
odb::dbRegion_destroy $region

# RESET DISTRIBUTION BESIDE ITS SYNCHRONIZER
# rst_n reaches the distribution registers through the scan_mode bypass too, and the functional mode bounds
# that path at 60% of the period. The flow leaves scan_mode free and times rst_n at the shift bound, so global
# placement is free to pull a distribution register to its loads, as it did with east_reset at the east end.
# Each goes back beside the synchronizer's second stage; its loads have a whole cycle.
set sync [$plan_block findInst {u_reset.u_core_sync.second_stage$_DFF_P_}]
if {$sync eq "NULL"} { error "no core reset synchronizer" }
lassign [$sync getLocation] sync_x sync_y
set moved 0
foreach inst [$plan_block getInsts] {
  if {![regexp {^u_reset\.(bank|west|east)_reset} [$inst getName]]} continue
  $inst setLocation $sync_x $sync_y
  incr moved
}
if {$moved != 6} { error "found $moved reset distribution registers, expected 6" }
puts "reset: $moved distribution registers placed beside u_reset.u_core_sync"

source [file join [file dirname [info script]] scan_stitch.tcl]
