set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }

foreach name {VIEWS_CORNER VIEWS_FLAT FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set flat $::env(VIEWS_FLAT)
# Without a view the script times both levels flat and writes the figures and the one-cell netlist.
set view [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : ""}]
if {$corner ni {slow fast}} { puts "FAIL corner $corner is neither slow nor fast"; exit 1 }

# TOLERANCE
# How far a view's constraint or delay may lie from the flat path, in ps; the integration notes derive it.
set tolerance [dict get {slow 9.0 fast 7.0} $corner]

# PORT GROUPS
# Name, side, clocks and ports. Every port but the clocks falls in exactly one group.
set port_groups {
  request        in  clk        {req*_valid req*_data*}
  ready          out clk        {req*_ready}
  fetch_ready    in  clk        {fetch_ready}
  fetch          out clk        {fetch_valid fetch_node*}
  dispatch_ready in  clk        {dispatch_ready}
  dispatch       out clk        {dispatch_valid dispatch_last dispatch_data*}
  apb            in  pclk       {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb            out pclk       {apb_prdata* apb_pready apb_pslverr}
  scan           in  clk        {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  scan           out clk        {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  apb_scan       in  pclk       {scan_in[8]}
  apb_scan       out pclk       {scan_out[8]}
  scan_enable    in  {clk pclk} {scan_en}
  test_mode      in  clk        {scan_mode}
  core_reset     in  clk        {rst_n}
  apb_reset      in  pclk       {presetn}
}
set clock_ports {clk pclk}

# scan_mode is false in the constraints without a mode, because it is only set with the clocks stopped.
set untimed_groups {test_mode}

source [file join [file dirname [info script]] view_compare.tcl]

# FLAT DESIGN
if {$view eq ""} {
  set mode ""
  source [file join [file dirname [info script]] flat_load.tcl]
  puts "=== flat timing of both levels at the $corner corner"
}

# VIEW IN A ONE-CELL NETLIST
# The view is timed under the same constraints as the flat design, its instance derated like every other cell.
if {$view ne ""} {
  foreach path [list $view $::env(FLAT_SDC) $flat.figures $flat.v] {
    if {![file readable $path]} { puts "FAIL $path can't be read"; exit 1 }
  }
  puts "=== $view against flat timing at the $corner corner"
  source [file join [file dirname [info script]] kit_libraries.tcl]
  read_kit_libraries [dict get {slow SS fast FF} $corner]
  set messages [complaints [list read_liberty $view]]
  if {[llength $messages]} {
    fail "the view reads with [llength $messages] messages: [join [lrange $messages 0 2] {; }]"
  }
  if {[get_lib_cells -quiet */rqs_sorter] eq ""} {
    puts "FAIL the view has no cell rqs_sorter"
    puts "CHECK FAILED ($failures)"
    exit 1
  }

  # TABLE SIZES
  set channel [open $view]
  set text [read $channel]
  close $channel
  check_view_tables $text

  read_verilog $flat.v
  link_design rqs_sorter_boundary
  set absent [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[get_pins -quiet u_view/$name] ne ""} continue
    set name
  }]
  if {[llength $absent]} { fail "the view lacks [llength $absent] ports of the top: [join [lrange $absent 0 2] {, }]" }
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  if {[info exists ::env(FLAT_EXTRA_SDC)]} { read_sdc $::env(FLAT_EXTRA_SDC) }
  set_propagated_clock [all_clocks]
}

# BOUNDARY PATHS
# Every port delay is 0 against the edge of its clock at the clock port, with no uncertainty. The reset pins are
# bounded by set_max_delay -ignore_clock_latency, which an arc of a view can't express, so both sides time them
# as other inputs. A port is compared on paths that one clock launches and captures, so the paths between the
# two clocks are left out.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
unset_path_exceptions -setup -from [get_ports {rst_n presetn}]
set_false_path -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks clk]
set members {}
foreach {group side clocks patterns} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { fail "no port of the $group group ($patterns)"; continue }
  set command [dict get {in set_input_delay out set_output_delay} $side]
  set added {}
  foreach clock $clocks {
    $command 0 -clock $clock {*}$added $ports
    set added -add_delay
  }
  foreach port $ports { dict lappend members [get_full_name $port] [list $group $side $clocks] }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  if {![dict exists $members $name]} {
    fail "port $name is in no group"
  } elseif {[llength [dict get $members $name]] != 1} {
    fail "port $name is in [llength [dict get $members $name]] groups"
  }
}

# The worst path of a port for one clock. The figure is the setup or hold constraint at an input, and the latest
# or earliest clock-to-output delay at an output, all counted from the clock port.
proc measure {port side clock kind} {
  set options [expr {$side eq "in" ? [list -from $port -to [get_clocks $clock]] : [list -from [get_clocks $clock] -to $port]}]
  set worst ""
  foreach path [find_timing_paths {*}$options -path_delay $kind -group_path_count 10 -endpoint_path_count 1] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne $clock || [get_name $capture] ne $clock} continue
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  set period [get_property [get_clocks $clock] period]
  dict get [list in/max [expr {$period - $worst}] in/min [expr {-$worst}] out/max [expr {$period - $worst}] \
    out/min $worst] $side/$kind
}

set figures {}
dict for {port owners} $members {
  lassign [lindex $owners 0] group side clocks
  foreach clock $clocks {
    foreach kind {max min} { dict set figures $port $clock $kind [measure [get_ports $port] $side $clock $kind] }
  }
}

# FLAT FIGURES AND THE ONE-CELL NETLIST
if {$view eq ""} {
  set channel [open $flat.figures.new w]
  dict for {port clocks} $figures {
    dict for {clock kinds} $clocks {
      dict for {kind value} $kinds { puts $channel [list $port $clock $kind $value] }
    }
  }
  close $channel

  write_one_cell_netlist $flat.v.new rqs_sorter_boundary rqs_sorter

  if {$failures} {
    puts "CHECK FAILED ($failures)"
    exit 1
  }
  file rename -force $flat.figures.new $flat.figures
  file rename -force $flat.v.new $flat.v
  pass "flat figures of [dict size $figures] ports written to $flat.figures"
  puts "CHECK PASSED"
  exit
}

# FLAT FIGURES READ BACK
set flat_figures {}
set channel [open $flat.figures]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if {$line eq ""} continue
  if {[catch {llength $line} count] || $count != 4 || [lindex $line 2] ni {max min} || \
      !([string is double -strict [lindex $line 3]] || [lindex $line 3] eq "none")} {
    fail "line $number of $flat.figures can't be read: $line"
    continue
  }
  lassign $line port clock kind value
  dict set flat_figures $port $clock $kind $value
}
close $channel
foreach port [dict keys $flat_figures] {
  if {![dict exists $members $port]} { fail "flat timing has port $port, which the view lacks" }
}

# COMPARISON
set words {in/max "setup constraint" in/min "hold constraint" out/max "latest clock-to-output" \
  out/min "earliest clock-to-output"}
set summary {}
dict for {port owners} $members {
  lassign [lindex $owners 0] group side clocks
  foreach clock $clocks {
    foreach kind {max min} {
      set key [list $group $side $clock $kind]
      if {![dict exists $summary $key]} {
        dict set summary $key {compared 0 untimed 0 over 0 low "" high "" worst "" flat_low "" flat_high ""}
      }
      set what [dict get $words $side/$kind]
      if {![dict exists $flat_figures $port $clock $kind]} {
        fail "flat timing gives no $what of $port on $clock"
        continue
      }
      set expected [dict get $flat_figures $port $clock $kind]
      set found [dict get $figures $port $clock $kind]
      if {$expected eq "none" && $found eq "none"} {
        dict with summary $key { incr untimed }
        continue
      }
      if {$found eq "none"} {
        fail [format "the view has no arc for the %s of %s on %s, where flat timing gives %.1f ps" $what $port $clock $expected]
        continue
      }
      if {$expected eq "none"} {
        fail [format "the view gives a %s of %.1f ps for %s on %s, where flat timing has no path" $what $found $port $clock]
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
}

puts [format "     %-14s %-4s %-5s %-26s %5s %8s %17s %8s %8s  %s" group side clock figure ports untimed "flat (ps)" \
  "view - flat" "" "worst port"]
dict for {key entry} $summary {
  lassign $key group side clock kind
  dict with entry {
    set what [dict get $words $side/$kind]
    if {!$compared} {
      puts [format "     %-14s %-4s %-5s %-26s %5d %8d  untimed in both" $group $side $clock $what $compared $untimed]
      continue
    }
    puts [format "     %-14s %-4s %-5s %-26s %5d %8d %8.1f %8.1f %+8.1f %+8.1f  %s" $group $side $clock $what $compared \
      $untimed $flat_low $flat_high $low $high [lindex $worst 0]]
  }
}

set timed_groups {}
dict for {key entry} $summary {
  lassign $key group side clock kind
  dict with entry {
    if {$compared} { dict set timed_groups $group 1 }
    if {!$over} continue
    lassign $worst port difference found expected
    fail [format "%s %s %s: %s off by more than %.0f ps at %d of %d ports, worst %s with %.1f ps in the view and %.1f ps flat (%+.1f)" \
      $group $side $clock [dict get $words $side/$kind] $tolerance $over $compared $port $found $expected $difference]
  }
}
foreach {group side clocks patterns} $port_groups {
  if {$group in $untimed_groups} {
    if {[dict exists $timed_groups $group]} { fail "the $group group has boundary paths, which it should not" }
    continue
  }
  if {![dict exists $timed_groups $group]} { fail "no port of the $group group has a boundary path at the $corner corner" }
}

if {$failures} {
  puts "CHECK FAILED ($failures)"
  exit 1
}
pass [format "every port of the view within %.0f ps of flat timing at the %s corner" $tolerance $corner]
puts "CHECK PASSED"
