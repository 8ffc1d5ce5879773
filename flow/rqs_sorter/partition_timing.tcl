# PARTITION INSERTION
# The partition's view gives the latency from its clk pin to its registers as max_clock_tree_path, a table
# over the pin's slew. Its first entry, for the sharpest edge, stands for the spine's tap, which drives that
# pin alone.
proc view_insertion {corner} {
  set file [open $::env(BANK_VIEW_DIR)/rqs_bank_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\([a-z_0-9]+\)\s*\{\s*values\("([-0-9.]+)[,"]} \
        $text -> value]} {
    error "no max_clock_tree_path on the clk pin of the $corner view"
  }
  return $value
}

# PARTITION OUTPUT BUDGETS
# A partition's output may take 60% of the period outside it, counted from its mean register clock arrival
# and net of the 35 ps setup uncertainty of its own check (constraints/rqs_bank.sdc). The top's clock check
# alone leaves that share free: at 800 MHz an issue output of u_bank3 with 230 ps of slack took 793 ps outside
# the partition, through buffers that placement had put in series on its net. Every partition output that only
# top cells load therefore gets a maximum delay from its launch that ends where its budget ends, so that repair
# holds the budget as it holds setup. The share is the layout's reading through the partition's view, which
# came out 43 ps above the flat one on sign-off's extraction. The flow's own constraints carry these limits;
# sign-off reads constraints/rqs_sorter.sdc without them.
proc hold_output_budgets {insertion} {
  set period [get_property [get_clocks clk] period]
  set budget [expr {0.6 * $period}]
  set uncertainty 35.0
  set count 0
  foreach bank [get_cells -filter "ref_name == rqs_bank" *] {
    set mean [expr {[get_property [get_pins [get_full_name $bank]/clk] arrival_max_rise] + $insertion}]
    foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {![llength $loads]} continue
      if {[llength [get_cells -quiet -of_objects $loads -filter "ref_name == rqs_bank"]]} continue
      set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      if {![string is double -strict $arrival] || $arrival < -1e9 || $arrival > 1e9} continue
      set_max_delay [expr {$budget + $uncertainty + $arrival - $mean}] -through $pin
      incr count
    }
  }
  if {$count == 0} { error "no partition output that only top cells load" }
  puts [format "output budgets: %d partition outputs held to %.1f ps outside their partition" $count $budget]
}
