# Settings: FLAT_CORNER (slow or fast), FLAT_MODE (func or shift), FLAT_TOP_NETLIST, FLAT_BANK_NETLIST,
# FLAT_TOP_SPEF, FLAT_BANK_SPEF, FLAT_SDC, and optionally FLAT_EXTRA_SDC, read after the constraints.
set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || ($name ni {FLAT_CORNER FLAT_MODE} && ![file readable $::env($name)])} {
    puts "FAIL input $name is not given or not readable"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES OF ONE CORNER
foreach flavour {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64} { read_liberty $lib_dir/$macro.lib }

# BOTH LEVELS
# The partition's netlist defines rqs_bank, which the top's netlist instantiates four times.
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rqs_sorter
set banks [lsort [lmap cell [get_cells * -filter "ref_name == rqs_bank"] { get_full_name $cell }]]
if {[llength $banks] != 4} { fail "found [llength $banks] partitions under the top, not 4" }

# CONSTRAINTS
# The top's constraints for the mode, behind the built trees. The partitions' SRAMs have a typical view only
# and take twice the cells' derate, as the partition's own constraints give them.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
if {[info exists ::env(FLAT_EXTRA_SDC)]} { read_sdc $::env(FLAT_EXTRA_SDC) }
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(FLAT_BANK_SPEF) }
report_parasitic_annotation -report_unannotated

# FIGURES
# The worst path over every path group.
proc worst {kind args} {
  set best ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}
proc line {label kind args} {
  set result [worst $kind {*}$args]
  if {$result eq ""} {
    puts [format "     %-44s %-5s no path" $label $kind]
    return ""
  }
  lassign $result slack from to
  puts [format "     %-44s %-5s %8.1f ps  %s -> %s" $label $kind $slack $from $to]
  return $slack
}

set kinds [expr {$corner eq "slow" ? {max min} : {min}}]
puts "\n=== $mode at the $corner corner"
foreach kind $kinds {
  set slack [line "all paths" $kind]
  if {$slack eq ""} {
    fail "no $kind path found in $mode at the $corner corner"
  } elseif {$slack < 0} {
    fail [format "%s slack %.1f ps in %s at the %s corner" [dict get {max setup min hold} $kind] $slack $mode $corner]
  } else {
    puts [format "ok   %s slack %.1f ps in %s at the %s corner" [dict get {max setup min hold} $kind] $slack $mode $corner]
  }
}

# ACROSS PARTITION BOUNDARIES
puts "\n=== into and out of each partition"
foreach bank $banks {
  foreach kind $kinds {
    line "into $bank" $kind -through [get_pins $bank/* -filter "direction == input"]
    line "out of $bank" $kind -through [get_pins $bank/* -filter "direction == output"]
  }
}

# ALONG EACH STREAM
puts "\n=== along each stream, at every partition it passes"
set streams {
  requests        {req_in_* req_out_*}
  request_credits {req_credit_in* req_credit_out*}
  issues          {issue_in_* issue_out_*}
  issue_credits   {issue_credit_in* issue_credit_out*}
  configuration   {cfg_in_* cfg_out_*}
  scan            {scan_in* scan_out*}
}
foreach {stream patterns} $streams {
  set pins {}
  foreach bank $banks {
    foreach pattern $patterns { lappend pins {*}[get_pins -quiet $bank/$pattern] }
  }
  if {![llength $pins]} { fail "no partition pin of the $stream stream"; continue }
  foreach kind $kinds { line $stream $kind -through $pins }
}

if {$failures} {
  puts "CHECK FAILED ($failures)"
  exit 1
}
puts "CHECK PASSED"
