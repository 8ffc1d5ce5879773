# INPUTS
foreach name {PATHS_NETLIST PATHS_SPEF PATHS_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input $name is not given or not readable"
    exit 1
  }
}

source [file join [file dirname [info script]] kit_libraries.tcl]
read_kit_libraries SS
if {[catch {read_verilog $::env(PATHS_NETLIST); link_design rqs_bank} message]} {
  puts "FAIL the netlist does not link as rqs_bank: $message"
  exit 1
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# PATH GROUPS
# The paths that release 1.2's scan change touched, each from the registers and macros named to the pins named.
# The compare loop is the count update, fill detect and forwarding: compare stage to bucket state.
set macro_clocks {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_32x46"]] {
  if {[sta::is_clock $pin]} { lappend macro_clocks $pin }
}
set compare_starts [concat [get_pins -quiet u_compare.*/CLK] $macro_clocks]
set groups [list \
  "compare loop"      $compare_starts                    [get_pins -quiet u_buckets.*/D] \
  "scan set counter"  [get_pins -quiet u_scan.*/CLK]      [get_pins -quiet u_scan.scan_set_q*/D] \
  "scan mark"         [get_pins -quiet u_scan.*/CLK]      [get_pins -quiet u_buckets.*/D] \
  "fresh flag"        [all_registers -clock_pins]        [get_pins -quiet u_compare.compare_fresh_q*/D] \
]

# WORST PATH OF EACH GROUP
set missing 0
puts "=== changed paths at SS, setup"
foreach {name starts ends} $groups {
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "FAIL $name: no start or end pins"
    incr missing
    continue
  }
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL $name: no path"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-18s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach {name starts ends} $groups {
  if {[llength $starts] && [llength $ends]} {
    puts "\n=== $name"
    report_checks -from $starts -to $ends -path_delay max -digits 1 -format full_clock_expanded
  }
}
exit [expr {$missing > 0}]
