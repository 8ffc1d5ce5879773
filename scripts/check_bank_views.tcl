set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }

foreach name {VIEWS_CORNER VIEWS_FLAT BANK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    puts "CHECK FAILED (1)"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set flat $::env(VIEWS_FLAT)
# Without a view the script times the partition's netlist and writes the figures and the one-cell netlist.
set view [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : ""}]
if {$corner ni {slow fast}} { puts "FAIL corner $corner is neither slow nor fast"; puts "CHECK FAILED (1)"; exit 1 }
set tag [dict get {slow SS fast FF} $corner]

# TOLERANCE
# How far a view's constraint, delay or minimum period may lie from the netlist's, in ps. On the 900 MHz grade's
# sign-off views every figure came within 0.7 ps of the netlist but one, the setup constraint of issue_credit_in[0],
# which the view puts 7.5 ps (slow) and 4.9 ps (fast) below it. The tolerance keeps about 2 ps above that. Views
# written on the layout's own extraction lie up to 15 ps (slow) and 6 ps (fast) off, so the slow one fails.
set tolerance [dict get {slow 9.0 fast 7.0} $corner]

# PORT GROUPS
# Name, side and ports. Every port but clk falls in exactly one group.
set port_groups {
  request        in  {req_in_*}
  request        out {req_out_*}
  request_credit in  {req_credit_in*}
  request_credit out {req_credit_out*}
  issue          in  {issue_in_*}
  issue          out {issue_out_*}
  issue_credit   in  {issue_credit_in*}
  issue_credit   out {issue_credit_out*}
  config         in  {cfg_in_*}
  config         out {cfg_out_*}
  scan           in  {scan_in*}
  scan           out {scan_out*}
  scan_enable    in  {scan_en}
  reset          in  {rst}
}
set clock_port clk

source [file join [file dirname [info script]] view_compare.tcl]

# The index of the brace that closes the group opening at start.
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set at [string first "\{" $text $start]} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $at } }
    }
  }
  return -1
}

# The partition's constraints without a mode and without driving cells, as the views are written. The copy gets
# the session's process id, so the slow, fast and broken-view runs can share one folder.
proc read_constraints {} {
  set source [open $::env(BANK_SDC)]
  set lines [split [read $source] "\n"]
  close $source
  set copy $::flat.[pid].sdc
  set target [open $copy w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $target
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::clock_tree_built 1
  set messages [complaints [list read_sdc $copy]]
  file delete $copy
  if {[llength $messages]} {
    fail "messages while reading the constraints ([llength $messages]): [join [lrange $messages 0 2] {; }]"
  }
  if {[get_clocks -quiet clk] eq ""} {
    fail "the constraints define no clock clk"
    puts "CHECK FAILED ($::failures)"
    exit 1
  }
  set_propagated_clock [all_clocks]
}

# GATE-LEVEL PARTITION
if {$view eq ""} {
  foreach name {BANK_NETLIST BANK_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "FAIL input $name is not given or not readable"
      puts "CHECK FAILED (1)"
      exit 1
    }
  }
  if {![file readable $::env(BANK_SDC)]} { puts "FAIL $::env(BANK_SDC) can't be read"; puts "CHECK FAILED (1)"; exit 1 }
  puts "=== gate-level timing of rqs_bank at the $corner corner"
  source [file join [file dirname [info script]] kit_libraries.tcl]
  read_kit_libraries $tag
  if {[catch {read_verilog $::env(BANK_NETLIST); link_design rqs_bank} message]} {
    fail "the netlist does not link as rqs_bank: $message"
    puts "CHECK FAILED ($failures)"
    exit 1
  }
  read_constraints
  set messages [complaints [list read_spef $::env(BANK_SPEF)]]
  if {[llength $messages]} {
    fail "messages while reading the parasitics ([llength $messages]): [join [lrange $messages 0 2] {; }]"
  }

  # MINIMUM PERIOD
  # Setup between registers and macros under the whole constraints, uncertainty and derates included. Paths
  # from and to ports are left out, because their delays are budgets of the top.
  set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*"]
  if {[llength $macros] != 8} { fail "found [llength $macros] macros in the partition, not 8" }
  set starts [all_registers -clock_pins]
  foreach pin [get_pins -quiet -of_objects $macros] {
    if {[sta::is_clock $pin]} { lappend starts $pin }
  }
  # One path an endpoint, so the outputs can't crowd out every path that ends inside.
  set count [expr {[llength [all_outputs]] + 1}]
  set worst ""
  foreach path [find_timing_paths -from $starts -path_delay max -group_path_count $count -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] is_port]} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  set period [get_property [get_clocks clk] period]
  if {$worst eq ""} {
    fail "no setup path between registers inside the partition"
    set minimum_period none
  } else {
    set minimum_period [expr {$period - [lindex $worst 0]}]
    puts [format "     minimum period %.1f ps, the %.1f ps period less %.1f ps of setup slack from %s to %s" \
      $minimum_period $period [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  }
}

# VIEW IN A ONE-CELL NETLIST
if {$view ne ""} {
  foreach path [list $view $::env(BANK_SDC) $flat.figures $flat.v] {
    if {![file readable $path]} { puts "FAIL $path can't be read"; puts "CHECK FAILED (1)"; exit 1 }
  }
  puts "=== $view against the partition's netlist at the $corner corner"
  source [file join [file dirname [info script]] kit_libraries.tcl]
  read_kit_libraries $tag
  set messages [complaints [list read_liberty $view]]
  if {[llength $messages]} {
    fail "messages while reading the view ([llength $messages]): [join [lrange $messages 0 2] {; }]"
  }
  if {[get_lib_cells -quiet */rqs_bank] eq ""} {
    fail "the view has no cell rqs_bank"
    puts "CHECK FAILED ($failures)"
    exit 1
  }

  # TABLE SIZES
  set channel [open $view]
  set text [read $channel]
  close $channel
  check_view_tables $text

  # CLOCK PIN CONSTRAINTS
  set clock_groups {}
  set start [string first "pin(\"$clock_port\") \{" $text]
  if {$start >= 0 && [set end [group_end $text $start]] > 0} {
    set pin_text [string range $text $start $end]
    foreach at [lmap found [regexp -all -inline -indices {timing\(\) \{} $pin_text] { lindex $found 0 }] {
      set group [string range $pin_text $at [group_end $pin_text $at]]
      if {[regexp {timing_type : (\w+);} $group -> type]} { dict lappend clock_groups $type $group }
    }
  } else {
    fail "the view has no pin $clock_port"
  }
  set view_minimum_period none
  if {![dict exists $clock_groups minimum_period]} {
    fail "the view has no minimum_period constraint on $clock_port"
  } elseif {[llength [dict get $clock_groups minimum_period]] != 1} {
    fail "the view has [llength [dict get $clock_groups minimum_period]] minimum_period groups on $clock_port, not 1"
  } else {
    set values {}
    foreach {-> value} [regexp -all -inline {_constraint\(scalar\) \{\s*values\("([^"]*)"\);} \
        [dict get $clock_groups minimum_period]] {
      if {![string is double -strict $value]} { fail "the view's minimum period on $clock_port is no number ($value)" }
      lappend values $value
    }
    if {![llength $values]} {
      fail "the view's minimum_period group on $clock_port has no scalar constraint"
    } elseif {![string is double -strict [set view_minimum_period [tcl::mathfunc::max {*}$values]]]} {
      set view_minimum_period none
    }
  }
  if {[dict exists $clock_groups min_pulse_width]} {
    pass "the view has a min_pulse_width constraint on $clock_port"
  } else {
    fail "the view has no min_pulse_width constraint on $clock_port"
  }

  if {[catch {read_verilog $flat.v; link_design rqs_bank_boundary} message]} {
    fail "the one-cell netlist does not link: $message"
    puts "CHECK FAILED ($failures)"
    exit 1
  }
  set absent [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[get_pins -quiet u_view/$name] ne ""} continue
    set name
  }]
  if {[llength $absent]} { fail "the view lacks [llength $absent] ports of the partition: [join [lrange $absent 0 2] {, }]" }
  set extra [lmap pin [get_pins -quiet u_view/*] {
    set name [get_property [get_property $pin liberty_port] name]
    if {[get_ports -quiet $name] ne ""} continue
    set name
  }]
  if {[llength $extra]} { fail "the view has [llength $extra] pins that the partition lacks: [join [lrange $extra 0 2] {, }]" }

  # The tool reads a view's tables only when it first times the design, and warns about them then.
  set messages [complaints {find_timing_paths -path_delay max -group_path_count 1}]
  if {[llength $messages]} {
    fail "messages while timing the view ([llength $messages]): [join [lrange $messages 0 2] {; }]"
  }
  read_constraints
}

# BOUNDARY PATHS
# Every port delay is 0 against the edge of clk at the clock port, with no uncertainty. The input delays given
# against a register's clock pin are replaced, not added to.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set members {}
foreach {group side patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { fail "no port of the $group $side group ($patterns)"; continue }
  [dict get {in set_input_delay out set_output_delay} $side] 0 -clock clk $ports
  foreach port $ports { dict lappend members [get_full_name $port] [list $group $side] }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq $clock_port} continue
  if {![dict exists $members $name]} {
    fail "port $name is in no group"
  } elseif {[llength [dict get $members $name]] != 1} {
    fail "port $name is in [llength [dict get $members $name]] groups"
  }
}

# The worst path of a port. The figure is the setup or hold constraint at an input, and the latest or earliest
# clock-to-output delay at an output, all counted from the clock port.
proc measure {port side kind} {
  set options [expr {$side eq "in" ? [list -from $port -to [get_clocks clk]] : [list -from [get_clocks clk] -to $port]}]
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $kind -group_path_count 10 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne "clk" || [get_name $capture] ne "clk"} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  set period [get_property [get_clocks clk] period]
  dict get [list in/max [expr {$period - $worst}] in/min [expr {-$worst}] out/max [expr {$period - $worst}] \
    out/min $worst] $side/$kind
}

set figures {}
dict for {port owners} $members {
  lassign [lindex $owners 0] group side
  foreach kind {max min} { dict set figures $port $kind [measure [get_ports $port] $side $kind] }
}

# NETLIST FIGURES AND THE ONE-CELL NETLIST
if {$view eq ""} {
  set channel [open $flat.figures.new w]
  puts $channel [list $clock_port period $period]
  puts $channel [list $clock_port minimum_period $minimum_period]
  dict for {port kinds} $figures {
    dict for {kind value} $kinds { puts $channel [list $port $kind $value] }
  }
  close $channel

  write_one_cell_netlist $flat.v.new rqs_bank_boundary rqs_bank

  if {$failures} {
    file delete $flat.figures.new $flat.v.new
    puts "CHECK FAILED ($failures)"
    exit 1
  }
  file rename -force $flat.figures.new $flat.figures
  file rename -force $flat.v.new $flat.v
  pass "netlist figures of [dict size $figures] ports written to $flat.figures"
  puts "CHECK PASSED"
  exit
}

# NETLIST FIGURES READ BACK
set flat_figures {}
set channel [open $flat.figures]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {$line eq ""} continue
  if {[catch {llength $line} count] || $count != 3 || [lindex $line 1] ni {max min period minimum_period} || \
      !([string is double -strict [lindex $line 2]] || [lindex $line 2] eq "none")} {
    fail "line $number of $flat.figures can't be read: $line"
    continue
  }
  lassign $line port kind value
  dict set flat_figures $port $kind $value
}
close $channel
foreach port [dict keys $flat_figures] {
  if {$port ne $clock_port && ![dict exists $members $port]} { fail "the netlist has port $port, which the view lacks" }
}

# MINIMUM PERIOD AGAINST THE NETLIST
# The views are written at the period that the constraints gave then, so both sessions must agree on it.
set period [get_property [get_clocks clk] period]
if {![dict exists $flat_figures $clock_port period] || ![dict exists $flat_figures $clock_port minimum_period]} {
  fail "$flat.figures gives no period or minimum period"
} else {
  set flat_period [dict get $flat_figures $clock_port period]
  set flat_minimum [dict get $flat_figures $clock_port minimum_period]
  if {$flat_period eq "none" || abs($flat_period - $period) > 0.01} {
    fail [format "the period is %.1f ps here and %s ps in the netlist figures (CORE_PERIOD_PS)" $period \
      [expr {$flat_period eq "none" ? "none" : [format %.1f $flat_period]}]]
  }
  if {$flat_minimum eq "none"} {
    fail "the netlist figures give no minimum period"
  } elseif {$view_minimum_period ne "none"} {
    set difference [expr {$view_minimum_period - $flat_minimum}]
    puts [format "     minimum period %.1f ps in the view and %.1f ps in the netlist (%+.1f)" $view_minimum_period \
      $flat_minimum $difference]
    if {abs($difference) > $tolerance} {
      fail [format "minimum period off by more than %.0f ps, %.1f ps in the view and %.1f ps in the netlist (%+.1f)" \
        $tolerance $view_minimum_period $flat_minimum $difference]
    }
  }
}

# COMPARISON
set words {in/max "setup constraint" in/min "hold constraint" out/max "latest clock-to-output" \
  out/min "earliest clock-to-output"}
set summary {}
dict for {port owners} $members {
  lassign [lindex $owners 0] group side
  foreach kind {max min} {
    set key [list $group $side $kind]
    if {![dict exists $summary $key]} {
      dict set summary $key {compared 0 untimed 0 over 0 low "" high "" worst "" flat_low "" flat_high ""}
    }
    set what [dict get $words $side/$kind]
    if {![dict exists $flat_figures $port $kind]} {
      fail "the netlist gives no $what of $port"
      continue
    }
    set expected [dict get $flat_figures $port $kind]
    set found [dict get $figures $port $kind]
    if {$expected eq "none" && $found eq "none"} {
      dict with summary $key { incr untimed }
      continue
    }
    if {$found eq "none"} {
      fail [format "the view has no arc for the %s of %s, where the netlist gives %.1f ps" $what $port $expected]
      continue
    }
    if {$expected eq "none"} {
      fail [format "the view gives a %s of %.1f ps for %s, where the netlist has no path" $what $found $port]
      continue
    }
    set difference [expr {$found - $expected}]
    dict with summary $key {
      incr compared
      if {abs($difference) > $tolerance} { incr over }
      if {$low eq "" || $difference < $low} { set low $difference }
      if {$high eq "" || $difference > $high} { set high $difference }
      if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} { set worst [list $port $difference $found $expected] }
      if {$flat_low eq "" || $expected < $flat_low} { set flat_low $expected }
      if {$flat_high eq "" || $expected > $flat_high} { set flat_high $expected }
    }
  }
}

puts [format "     %-14s %-4s %-26s %5s %8s %17s %17s  %s" group side figure ports untimed "netlist (ps)" \
  "view - netlist" "worst port"]
dict for {key entry} $summary {
  lassign $key group side kind
  dict with entry {
    set what [dict get $words $side/$kind]
    if {!$compared} {
      puts [format "     %-14s %-4s %-26s %5d %8d  untimed in both" $group $side $what $compared $untimed]
      continue
    }
    puts [format "     %-14s %-4s %-26s %5d %8d %8.1f %8.1f %+8.1f %+8.1f  %s" $group $side $what $compared \
      $untimed $flat_low $flat_high $low $high [lindex $worst 0]]
  }
}

set timed_groups {}
dict for {key entry} $summary {
  lassign $key group side kind
  dict with entry {
    if {$compared} { dict set timed_groups $group/$side 1 }
    if {!$over} continue
    lassign $worst port difference found expected
    fail [format "%s %s: %s off by more than %.0f ps at %d of %d ports, worst %s with %.1f ps in the view and %.1f ps in the netlist (%+.1f)" \
      $group $side [dict get $words $side/$kind] $tolerance $over $compared $port $found $expected $difference]
  }
}
foreach {group side patterns} $port_groups {
  if {![dict exists $timed_groups $group/$side]} { fail "no port of the $group $side group has a boundary path at the $corner corner" }
}

if {$failures} {
  puts "CHECK FAILED ($failures)"
  exit 1
}
pass [format "every port and the minimum period of the view within %.0f ps of the netlist at the %s corner" $tolerance $corner]
puts "CHECK PASSED"
