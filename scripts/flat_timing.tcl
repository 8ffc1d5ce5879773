set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }

foreach name {FLAT_CORNER FLAT_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL input $name is not given"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set where "in $mode at the $corner corner"
source [file join [file dirname [info script]] flat_load.tcl]
set period [get_property [get_clocks clk] period]

# FIGURES
# A report section that prints no line fails the run.
set sections {}
proc section {title} {
  global sections
  dict set sections $title 0
  set ::section $title
  puts "\n=== $title"
}
proc emit {text} {
  global sections
  dict incr sections $::section
  puts $text
}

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
    emit [format "     %-44s %-5s no path" $label $kind]
    fail "no $kind path for $label $::where"
    return ""
  }
  lassign $result slack from to
  emit [format "     %-44s %-5s %8.1f ps  %s -> %s" $label $kind $slack $from $to]
  return $slack
}

set kinds [expr {$corner eq "slow" ? {max min} : {min}}]
section "$mode at the $corner corner"
foreach kind $kinds {
  set slack [line "all paths" $kind]
  if {$slack eq ""} continue
  set check [dict get {max setup min hold} $kind]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps %s" $check $slack $where]
  } else {
    puts [format "ok   %s slack %.1f ps %s" $check $slack $where]
  }
}

# ACROSS PARTITION BOUNDARIES
section "into and out of each partition"
foreach bank $banks {
  foreach kind $kinds {
    line "into $bank" $kind -through [get_pins $bank/* -filter "direction == input"]
    line "out of $bank" $kind -through [get_pins $bank/* -filter "direction == output"]
  }
}

# INSIDE EACH PARTITION
# The worst setup path between a partition's own registers and macros gives its minimum period in this placement,
# with the top's uncertainty and derates, which are the partition's. Where FLAT_BANK_LIBERTY names the partition's
# view of this corner, each is held to the view's minimum_period within the views checks' tolerance.
if {"max" in $kinds} {
  section "inside each partition at the $corner corner"
  set view_period ""
  if {[info exists ::env(FLAT_BANK_LIBERTY)]} {
    if {[catch {open $::env(FLAT_BANK_LIBERTY)} channel]} {
      fail "the partition's view $::env(FLAT_BANK_LIBERTY) can't be read"
    } else {
      set text [read $channel]
      close $channel
      if {![regexp {timing_type\s*:\s*minimum_period\s*;[^\}]*values\("([0-9.eE+-]+)"\)} $text -> view_period]} {
        fail "the partition's view $::env(FLAT_BANK_LIBERTY) has no minimum period"
      }
    }
  }
  set tolerance [dict get {slow 9.0 fast 7.0} $corner]
  set registers [all_registers]
  foreach bank $banks {
    set inside [lmap cell $registers { expr {[string match $bank/* [get_full_name $cell]] ? $cell : [continue]} }]
    set result [worst max -from $inside -to $inside]
    if {$result eq ""} {
      emit [format "     %-44s no path" "inside $bank"]
      fail "no path between the registers of $bank $where"
      continue
    }
    lassign $result slack from to
    set minimum [expr {$period - $slack}]
    if {$view_period eq ""} {
      emit [format "     %-44s minimum period %7.1f ps  (no view compared)  %s -> %s" "inside $bank" $minimum $from $to]
      continue
    }
    emit [format "     %-44s minimum period %7.1f ps  view %7.1f ps  %s -> %s" "inside $bank" $minimum $view_period $from $to]
    if {abs($minimum - $view_period) > $tolerance} {
      fail [format "%s needs %.1f ps in this placement, its view gives %.1f ps %s" $bank $minimum $view_period $where]
    }
  }
}

# ALONG EACH STREAM
section "along each stream, at every partition it passes"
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

# CLOCK TREE SINKS
# The rising-edge registers of clk that the budgets' mean arrival counts, so macros and clock gates are left
# out. A top register belongs to the spine branch whose buffers and gates reach it.
proc is_finite {value} { expr {$value ne "" && ![string match *INF* $value]} }
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} continue
      set cell [get_property $pin instance]
      if {[get_property $pin is_register_clock]} { dict set sinks [get_full_name $cell] 1; continue }
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $out]
        if {$next eq "" || [dict exists $seen [get_full_name $next]]} continue
        dict set seen [get_full_name $next] 1
        lappend queue $next
      }
    }
  }
  return [dict keys $sinks]
}

set branch_of {}
set spine_branches {}
foreach buffer [lsort [lmap cell [get_cells -quiet clk_spine_*_1_buffer] { get_full_name $cell }]] {
  regexp {^clk_spine_(.*)_1_buffer$} $buffer -> branch
  lappend spine_branches $branch
  if {[string match u_bank* $branch]} continue
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
  foreach cell [branch_sinks $net] { dict set branch_of $cell $branch }
}
foreach end {west east} {
  if {$end ni $spine_branches} { fail "no clock spine branch to the $end end" }
}

set insertion {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
  set name [get_full_name $cell]
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
    set group $bank
  } elseif {[dict exists $branch_of $name]} {
    set group [dict get $branch_of $name]
  } else {
    fail "register $name is on clk but under no branch of the clock spine"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![is_finite $late] || ![is_finite $early]} { fail "no clock arrival at [get_full_name $pin]"; continue }
  dict lappend insertion $group [list $early $late]
}

# CLOCK INSERTION AND SKEW
# A register's arrival is midway between its early and late arrival, as in the partitions' budgets.
proc spread {pairs} {
  set sum 0.0
  set earliest ""
  set latest ""
  foreach pair $pairs {
    lassign $pair early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  list [expr {$sum / [llength $pairs]}] $earliest $latest
}
section "clock insertion at the $corner corner"
set top_pairs {}
foreach end {west east} {
  if {[dict exists $insertion $end]} { lappend top_pairs {*}[dict get $insertion $end] }
}
set mean_arrival {}
dict set insertion top $top_pairs
foreach group [list top {*}[lsort [lsearch -all -inline -not $spine_branches u_bank*]] {*}$banks] {
  set pairs [expr {[dict exists $insertion $group] ? [dict get $insertion $group] : {}}]
  if {![llength $pairs]} { fail "no register of clk under $group"; continue }
  lassign [spread $pairs] mean earliest latest
  dict set mean_arrival $group $mean
  emit [format "     insertion %-8s %6d registers  mean %7.1f ps  earliest %7.1f ps  latest %7.1f ps" \
    $group [llength $pairs] $mean $earliest $latest]
}
foreach bank $banks {
  if {![dict exists $mean_arrival $bank] || ![dict exists $mean_arrival top]} continue
  emit [format "     skew      %-8s %+7.1f ps against the top's registers" $bank \
    [expr {[dict get $mean_arrival $bank] - [dict get $mean_arrival top]}]]
}

# PARTITION BUDGETS
# The partition's own constraints run in a safe interpreter where the timing commands only record their
# arguments, so each port's budget is the one its sign-off uses. An unknown command stops the run, because it
# might change a budget.
set bank_ports {}
foreach pin [get_pins [lindex $banks 0]/*] {
  set port [lindex [split [get_full_name $pin] /] end]
  if {$port ne "clk"} { dict set bank_ports $port [get_property $pin direction] }
}

namespace eval budget {
  variable budgets {}
  variable uncertainty {setup 0.0 hold 0.0}
  variable period ""
  variable child ""
}
proc budget::matches {pattern port} {
  set base [regsub {\[[0-9]+\]$} $port ""]
  if {$pattern eq $port || $pattern eq $base} { return 1 }
  set literal [string map {[ \\[ ] \\]} $pattern]
  expr {[string match $literal $port] || [string match $literal $base]}
}
proc budget::objects {objects} {
  if {[lindex $objects 0] ne "ports"} { error "a budget is set on '$objects', which is not a port list" }
  set found {}
  foreach pattern [lindex $objects 1] {
    set hits [lmap port [dict keys $::bank_ports] { expr {[matches $pattern $port] ? $port : [continue]} }]
    if {![llength $hits]} { error "no partition port matches '$pattern'" }
    lappend found {*}$hits
  }
  return $found
}
proc budget::delay {side args} {
  variable budgets
  set kinds {max min}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        set clock [lindex $args [incr index]]
        if {$clock ne "clk"} { error "a budget against clock $clock" }
      }
      -reference_pin { incr index }
      -max { set kinds max }
      -min { set kinds min }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} { error "set_${side}put_delay $word is not read" }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} { error "set_${side}put_delay takes a value and a port list" }
  lassign $positional value objects
  foreach port [objects $objects] {
    foreach kind $kinds { dict set budgets $port $side $kind $value }
  }
}
proc budget::uncertainty {args} {
  variable uncertainty
  if {[lindex $args end] ne "clk"} return
  set kinds {setup hold}
  set value ""
  foreach word [lrange $args 0 end-1] {
    switch -- $word {
      -setup { set kinds setup }
      -hold { set kinds hold }
      default { set value $word }
    }
  }
  foreach kind $kinds { dict set uncertainty $kind $value }
}
proc budget::clock {args} {
  variable period
  if {[lindex $args [lsearch $args -name]+1] ne "clk"} return
  set index [lsearch $args -period]
  if {$index < 0} { error "create_clock without a period" }
  set period [lindex $args $index+1]
}
# The sign-off helper is replaced by at_mean_arrival below, which names the clock alone.
proc budget::source_file {file} {
  variable child
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match "*proc at_mean_arrival*" $text]} return
  interp eval $child $text
}
proc budget::load {file} {
  variable child
  set child [interp create -safe]
  set environment [list SIGNOFF_MODE $::mode]
  if {[info exists ::env(CORE_PERIOD_PS)]} { lappend environment CORE_PERIOD_PS $::env(CORE_PERIOD_PS) }
  interp eval $child [list array set ::env $environment]
  foreach command {set_timing_derate set_case_analysis set_driving_cell set_load} {
    interp alias $child $command {} list
  }
  interp eval $child {
    proc get_ports {patterns} { list ports $patterns }
    proc get_clocks {names} { return $names }
    proc get_lib_cells {args} { return {} }
    proc all_inputs {} { list ports * }
    proc all_outputs {} { list ports * }
    proc at_mean_arrival {clock} { list -clock $clock }
  }
  interp alias $child create_clock {} budget::clock
  interp alias $child set_clock_uncertainty {} budget::uncertainty
  interp alias $child set_input_delay {} budget::delay in
  interp alias $child set_output_delay {} budget::delay out
  interp alias $child source {} budget::source_file
  set status [catch {budget::source_file $file} message]
  interp delete $child
  if {$status} { error $message }
}

if {[catch {budget::load $::env(FLAT_BANK_SDC)} message]} {
  fail "the partition's budgets can't be read from $::env(FLAT_BANK_SDC): $message"
}
if {$budget::period ne "" && abs($budget::period - $period) > 0.001} {
  fail "the partition's constraints give clk a period of $budget::period ps, the top's $period ps"
}
set setup_uncertainty [dict get $budget::uncertainty setup]
set hold_uncertainty [dict get $budget::uncertainty hold]

# PORT GROUPS
# Every budgeted port must fall in exactly one group.
set port_groups {
  request        {req_in_* req_out_*}
  request_credit {req_credit_in* req_credit_out*}
  issue          {issue_in_* issue_out_*}
  issue_credit   {issue_credit_in* issue_credit_out*}
  configuration  {cfg_in_* cfg_out_*}
  scan           {scan_in* scan_out*}
  reset          {rst}
  scan_enable    {scan_en}
}
set group_of {}
dict for {port direction} $bank_ports {
  set side [dict get {input in output out} $direction]
  set owners [dict keys [dict filter $port_groups script {group patterns} {
    expr {[lsearch -exact [lmap pattern $patterns { budget::matches $pattern $port }] 1] >= 0}
  }]]
  if {[llength $owners] != 1} { fail "partition port $port falls in [llength $owners] port groups"; continue }
  if {![dict exists $budget::budgets $port $side max] || ![dict exists $budget::budgets $port $side min]} {
    fail "partition port $port has no ${side}put budget in $::env(FLAT_BANK_SDC)"
    continue
  }
  dict set group_of $port [list [lindex $owners 0] $side]
}

# EXTERNAL SHARE OF EACH PORT
# A port's share is the input or output delay that would give the partition's own check the flat arrival or
# required time at the port, counted like its budgets from the partition's mean register clock arrival (here
# the flat one, which includes the top's insertion) and net of the uncertainty that its own check takes.
# A port without a path fails unless the top holds it constant or leaves it open.
proc driver_value {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $other is_hierarchical]} { return [sta::pin_sim_logic_value [lindex $other 0]] }
  }
  foreach port [get_ports -quiet -of_objects $net] { return [sta::pin_sim_logic_value [lindex $port 0]] }
  return ""
}
proc is_open {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1}
}
proc share {pin side kind mean} {
  global period setup_uncertainty hold_uncertainty
  if {$side eq "in"} {
    set arrival [get_property $pin arrival_$kind]
    if {![is_finite $arrival]} { return "" }
    return [expr {$arrival - $mean}]
  }
  set required [get_property $pin required_$kind]
  if {![is_finite $required]} { return "" }
  if {$kind eq "max"} { return [expr {$period + $mean - $setup_uncertainty - $required}] }
  return [expr {$mean + $hold_uncertainty - $required}]
}
proc untimed {pin side} {
  if {$side eq "in" && [driver_value $pin] in {0 1}} { return constant }
  if {[is_open $pin]} { return open }
  return ""
}
# The worst path through a pin, and the time it spends in the top's own cells and in the wires into them.
proc path_figures {pin kind} {
  set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
  if {![llength $paths]} { return [list "no path" ""] }
  set path [lindex $paths 0]
  set top 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set name [get_full_name [get_property $point pin]]
    if {$previous ne "" && [lsearch -exact $::banks [lindex [split $name /] 0]] < 0} {
      set top [expr {$top + $arrival - $previous}]
    }
    set previous $arrival
  }
  list "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]" $top
}
proc path_text {pin kind} { lindex [path_figures $pin $kind] 0 }

# {bank group side kind} -> {margin share budget slack port timed total untimed} of the worst port
set results {}
foreach bank $banks {
  if {![dict exists $mean_arrival $bank]} continue
  set mean [dict get $mean_arrival $bank]
  dict for {port owner} $group_of {
    lassign $owner group side
    set pin [get_pins $bank/$port]
    foreach kind {max min} {
      set key [list $bank $group $side $kind]
      set budget [dict get $budget::budgets $port $side $kind]
      set value [share $pin $side $kind $mean]
      if {[dict exists $results $key]} {
        set entry [dict get $results $key]
      } else {
        set entry [list "" "" "" "" "" 0 0 {}]
      }
      lset entry 6 [expr {[lindex $entry 6] + 1}]
      if {$value eq ""} {
        set how [untimed $pin $side]
        if {$how eq ""} {
          fail "$bank/$port has no path and is neither constant nor open $where"
          set how untimed
        }
        lset entry 7 [lsort -unique [list {*}[lindex $entry 7] $how]]
        dict set results $key $entry
        continue
      }
      set margin [expr {$kind eq "max" ? $budget - $value : $value - $budget}]
      lset entry 5 [expr {[lindex $entry 5] + 1}]
      if {[lindex $entry 0] eq "" || $margin < [lindex $entry 0]} {
        set slack [get_property $pin slack_$kind]
        lset entry 0 $margin
        lset entry 1 $value
        lset entry 2 $budget
        lset entry 3 [expr {[is_finite $slack] ? $slack : ""}]
        lset entry 4 $port
      }
      dict set results $key $entry
    }
  }
}

section "port budgets of each partition $where"
emit [format "     %-8s %-15s %-4s %-4s %9s %9s %9s %9s %9s  %-7s  %s" partition group side kind share budget margin slack \
  "top" "timed" "worst port: path"]
set group_sides [lsort -unique [dict values $group_of]]
foreach owner $group_sides {
  lassign $owner group side
  foreach kind {max min} {
    set worst ""
    foreach bank $banks {
      set key [list $bank $group $side $kind]
      if {![dict exists $results $key]} { fail "no figures for $bank $group $side $kind $where"; continue }
      lassign [dict get $results $key] margin value budget slack port timed total untimed
      if {$margin eq ""} {
        emit [format "     %-8s %-15s %-4s %-4s %s" $bank $group $side $kind "no path: [join $untimed {, }]"]
        continue
      }
      lassign [path_figures [get_pins $bank/$port] $kind] path top
      emit [format "     %-8s %-15s %-4s %-4s %9.1f %9.1f %+9.1f %9s %9s  %3d/%-3d  %s: %s" $bank $group $side $kind \
        $value $budget $margin [expr {$slack eq "" ? "none" : [format %.1f $slack]}] \
        [expr {$top eq "" ? "none" : [format %.1f $top]}] $timed $total $port $path]
      if {$margin < 0} {
        fail [format "budget %s %s %s %s: share %.1f ps against a budget of %.1f ps %s, %s ps of the path at the top level" \
          $bank $group $side $kind $value $budget $where [expr {$top eq "" ? "none" : [format %.1f $top]}]]
      }
      if {$worst eq "" || $margin < [lindex $worst 1]} { set worst [list $bank $margin $value $budget] }
    }
    if {$worst eq ""} {
      puts [format "ok   budget %s %s %s: no path in any partition, every port constant or open %s" $group $side $kind $where]
    } elseif {[lindex $worst 1] >= 0} {
      lassign $worst bank margin value budget
      puts [format "ok   budget %s %s %s: worst %s, share %.1f ps of %.1f ps %s" $group $side $kind $bank $value $budget $where]
    }
  }
}

# HOPS OF THE LONG BUSES
# The worst slack through the partition pins that each hop crosses. A clock branch takes every path captured
# by a register that it reaches, and a reset hop to an end every path from its distribution register.
proc pin_slack {pins kind} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {![is_finite $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin $pin }
  }
  list $worst $worst_pin
}
proc hop {bus place side kind pins} {
  lassign [pin_slack $pins $kind] slack pin
  if {$slack ne ""} {
    emit [format "     hop %-14s %-8s %-4s %-4s %9.1f ps  %s" $bus $place $side $kind $slack [path_text $pin $kind]]
    return
  }
  set untimed [lsort -unique [lmap pin $pins { set how [untimed $pin $side]; expr {$how eq "" ? "untimed" : $how} }]]
  if {"untimed" in $untimed || ![llength $pins]} {
    fail "no $kind slack on the $bus hop [dict get {in into out {out of}} $side] $place $::where"
    set untimed untimed
  }
  emit [format "     hop %-14s %-8s %-4s %-4s %s" $bus $place $side $kind [join $untimed ,]]
}

section "hops of the long buses $where"
set buses {
  request        {req_in_* req_out_*}
  request_credit {req_credit_in* req_credit_out*}
  issue          {issue_in_* issue_out_*}
  issue_credit   {issue_credit_in* issue_credit_out*}
  configuration  {cfg_in_* cfg_out_*}
  reset          {rst {}}
}
for {set chain 0} {$chain < 8} {incr chain} { lappend buses scan_$chain [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"] }
foreach kind {max min} {
  foreach bank $banks {
    foreach {bus patterns} $buses {
      foreach side {in out} pattern $patterns {
        if {$pattern eq ""} continue
        set pins [get_pins -quiet $bank/$pattern]
        if {![llength $pins]} { fail "no pin $bank/$pattern of the $bus bus"; continue }
        hop $bus $bank $side $kind $pins
      }
    }
  }

  set distribution [get_cells -quiet u_reset.*_reset*]
  foreach end {west east} {
    set cells [lsearch -all -inline -glob [lmap cell $distribution { get_full_name $cell }] u_reset.${end}_reset*]
    if {[llength $cells] != 1} { fail "found [llength $cells] reset distribution registers for the $end end"; continue }
    hop reset $end out $kind [get_pins -of_objects [get_cells [lindex $cells 0]] -filter "direction == output"]
  }

  set data_pins {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
      dict lappend data_pins $bank $pin
    } elseif {[dict exists $branch_of $name]} {
      dict lappend data_pins [dict get $branch_of $name] $pin
    }
  }
  foreach branch $spine_branches {
    hop clock $branch in $kind [expr {[dict exists $data_pins $branch] ? [dict get $data_pins $branch] : {}}]
  }
}

# SECTIONS
dict for {title count} $sections {
  if {!$count} { fail "the section '$title' reported nothing" }
}
foreach title [list "$mode at the $corner corner" "into and out of each partition" \
    "along each stream, at every partition it passes" "clock insertion at the $corner corner" \
    "port budgets of each partition $where" "hops of the long buses $where"] {
  if {![dict exists $sections $title]} { fail "the section '$title' is missing" }
}

if {$failures} {
  puts "CHECK FAILED ($failures)"
  exit 1
}
puts "CHECK PASSED"
