set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }

source [file join [file dirname [info script]] view_compare.tcl]

proc first {lines {count 3}} {
  set shown [join [lrange $lines 0 [expr {$count - 1}]] "; "]
  if {[llength $lines] > $count} { append shown "; and [expr {[llength $lines] - $count}] more" }
  return $shown
}

foreach name {HANDOFF_LEVEL HANDOFF_DIR HANDOFF_SIGNOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
}
set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]
set macros [expr {[info exists ::env(HANDOFF_MACROS)] ? $::env(HANDOFF_MACROS) : ""}]
set untimed_ports [expr {[info exists ::env(HANDOFF_UNTIMED)] ? $::env(HANDOFF_UNTIMED) : ""}]
set layout_spef [expr {[info exists ::env(HANDOFF_LAYOUT_SPEF)] && $::env(HANDOFF_LAYOUT_SPEF) eq "1"}]
set signoff_dir $::env(HANDOFF_SIGNOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow typical fast}
set signoff_tags {slow SS typical TT fast FF}
set modes {func shift}
puts "=== hand-off views of $level in $dir"

# FILES
set views [dict create lef $dir/$level.lef netlist $dir/$level.v gds $dir/$level.gds]
set signoff_spef {}
foreach corner $corners {
  dict set views $corner $dir/${level}_$corner.lib
  dict set views "SPEF $corner" $dir/${level}_$corner.spef
  dict set signoff_spef $corner $signoff_dir/parasitics/[dict get $signoff_tags $corner].spef
}
if {$layout_spef} { dict set views "SPEF layout" $dir/$level.spef }
foreach mode $modes { dict set views $mode $dir/${level}_$mode.sdc }
foreach block $blocks {
  set name [file tail $block]
  dict set views $name.lef $block/$name.lef
  dict set views $name.lib $block/${name}_slow.lib
  dict set views $name.gds $block/$name.gds
}
set missing 0
dict for {view path} $views {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$view view $path is missing or empty"
    incr missing
  }
}
dict for {corner path} $signoff_spef {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "sign-off's extraction $path of the $corner corner is missing or empty"
    incr missing
  }
}
if {$missing} {
  puts "CHECK FAILED ($failures)"
  exit 1
}
pass "[dict size $views] view files present, and sign-off's extraction of [dict size $signoff_spef] corners"

# GDS
# Every structure with its shapes and the structures that it places, read from the stream's records.
proc gds_structures {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  set size [string length $data]
  set current ""
  set position 0
  while {$position + 4 <= $size} {
    binary scan $data @${position}Sucu length type
    if {$length < 4} { error "record of $length bytes at byte $position" }
    switch -- $type {
      6 {
        binary scan $data @[expr {$position + 4}]a[expr {$length - 4}] current
        set current [string trimright $current "\0"]
        set shapes($current) 0
        set places($current) {}
      }
      8 - 9 - 45 { incr shapes($current) }
      18 {
        binary scan $data @[expr {$position + 4}]a[expr {$length - 4}] placed
        lappend places($current) [string trimright $placed "\0"]
      }
      4 { break }
    }
    incr position $length
  }
  set structures [dict create]
  foreach name [array names shapes] { dict set structures $name [dict create shapes $shapes($name) places $places($name)] }
  return $structures
}

if {[catch {gds_structures [dict get $views gds]} structures]} {
  fail "GDS does not read: $structures"
} else {
  set placed {}
  dict for {name content} $structures { lappend placed {*}[dict get $content places] }
  set tops [lmap name [dict keys $structures] { if {$name in $placed} continue; set name }]
  if {$tops ne [list $level]} {
    fail "GDS has top structures [list $tops], not $level alone"
  } else {
    pass "GDS top structure $level, [dict size $structures] structures, [dict get $structures $level shapes] shapes at the top"
  }
  foreach block $blocks {
    set name [file tail $block]
    set copies [llength [lsearch -all -exact [dict get $structures $level places] $name]]
    if {![dict exists $structures $name] || [dict get $structures $name shapes] == 0} {
      fail "GDS has no merged layout of $name"
      continue
    }
    set merged [dict get $structures $name shapes]
    if {[catch {dict get [gds_structures $block/$name.gds] $name shapes} own]} {
      fail "GDS of $name does not read: $own"
      continue
    }
    if {$merged != $own} {
      fail "GDS holds another layout of $name than its own view: $merged shapes, against $own"
    } else {
      pass "GDS holds the layout of $name as its own view has it ($merged shapes), placed $copies times"
    }
  }
}

# LEF ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach block $blocks { read_lef $block/[file tail $block].lef }
set own_lef_messages [complaints [list read_lef [dict get $views lef]]]
if {[llength $own_lef_messages]} { fail "LEF reads with [llength $own_lef_messages] messages: [first $own_lef_messages]" }
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  fail "LEF has no macro $level"
  set lef_signals {}
} else {
  set lef_signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set boxes 0
    foreach mpin [$mterm getMPins] { incr boxes [llength [$mpin getGeometry]] }
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      dict set supplies [$mterm getName] [list $type $boxes]
    } else {
      lappend lef_signals [$mterm getName]
      if {$boxes == 0} { fail "LEF pin [$mterm getName] has no shape" }
    }
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
      fail "LEF has no supply pin $name"
    } elseif {[lindex [dict get $supplies $name] 0] ne $type} {
      fail "LEF pin $name is [lindex [dict get $supplies $name] 0], not $type"
    } elseif {[lindex [dict get $supplies $name] 1] == 0} {
      fail "LEF supply pin $name has no shape"
    } else {
      pass "LEF supply pin $name, USE $type, [lindex [dict get $supplies $name] 1] shapes"
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
  set routing [lsearch -all -inline -regexp [dict keys $obstructions] {^M\d$}]
  if {![llength $routing]} {
    fail "LEF has no obstruction on a metal layer"
  } else {
    pass "LEF obstructions on [join [lsort $routing] { }]"
  }
}

# NETLIST
# The netlist is timed at the slow corner alone. Each Liberty view is read for a corner of its own, beside
# views of the same cell at the other corners.
define_corners {*}$corners
foreach flavour {L R SL} {
  read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz
  read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz
  read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
  read_liberty -corner slow $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
}
foreach macro $macros { read_liberty -corner slow $platform/lib/NLDM/$macro.lib }
foreach block $blocks { read_liberty -corner slow [dict get $views [file tail $block].lib] }
read_verilog [dict get $views netlist]
set messages [complaints [list link_design $level]]
if {[llength $messages]} { fail "netlist links with [llength $messages] messages: [first $messages]" }
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }
pass "netlist links, [dict size $ports] ports, [llength [get_cells *]] instances"

# Every scan flop takes its scan input from logic, a port or another flop, never from a tie cell or nothing.
set scan_flops [get_cells -quiet * -filter "ref_name =~ SDF*"]
set unstitched {}
foreach cell $scan_flops {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == SI"]]
  set driver_pins {}
  set driver_ports {}
  if {$net ne ""} {
    set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  set ties [lmap pin $driver_pins { if {![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue; set pin }]
  if {![llength $driver_ports] && [llength $ties] == [llength $driver_pins]} { lappend unstitched [get_full_name $cell] }
}
if {![llength $scan_flops]} {
  fail "netlist has no scan flops"
} elseif {[llength $unstitched]} {
  fail "netlist has [llength $unstitched] of [llength $scan_flops] scan flops without a scan input: [first $unstitched]"
} else {
  pass "netlist scan chains stitched: every one of [llength $scan_flops] scan flops has a driven scan input"
}

# LEF PINS AGAINST THE NETLIST
if {$lef_signals ne ""} {
  set absent [lmap name [dict keys $ports] { if {$name in $lef_signals} continue; set name }]
  set extra [lmap name $lef_signals { if {[dict exists $ports $name]} continue; set name }]
  if {[llength $absent]} { fail "LEF lacks [llength $absent] ports of the netlist: [first $absent]" }
  if {[llength $extra]} { fail "LEF has [llength $extra] signal pins that the netlist lacks: [first $extra]" }
  if {![llength $absent] && ![llength $extra]} { pass "LEF has every one of [dict size $ports] signal ports of the netlist" }
}

# LIBERTY
# A port may lack arcs only where the netlist leaves it unread or undriven inside, or where it is named as untimed.
proc unused {name} {
  foreach pattern $::untimed_ports { if {[string match $pattern $name]} { return 1 } }
  set port [get_ports $name]
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} { return 1 }
  expr {[llength [get_pins -quiet -of_objects $net]] == 0}
}
foreach corner $corners {
  set library ${level}_$corner
  set path [dict get $views $corner]
  set messages [complaints [list read_liberty -corner $corner $path]]
  if {[llength $messages]} { fail "Liberty $corner reads with [llength $messages] messages: [first $messages]"; continue }
  set cell [get_lib_cells -quiet $library/$level]
  if {$cell eq ""} { fail "Liberty $corner has no cell $library/$level"; continue }
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$level/*] { dict set pins [get_name $pin] [get_property $pin direction] }
  set absent [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
  set turned [lmap name [dict keys $ports] {
    if {![dict exists $pins $name] || [dict get $pins $name] eq [dict get $ports $name]} continue
    set name
  }]
  set arcs 0
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
    dict set timed [[$arc_set from] name] 1
    dict set timed [[$arc_set to] name] 1
  }
  set untimed [lmap name [dict keys $ports] {
    if {[dict exists $timed $name] || ![dict exists $pins $name] || [unused $name]} continue
    set name
  }]
  if {[llength $absent]} { fail "Liberty $corner lacks [llength $absent] ports: [first $absent]" }
  if {[llength $turned]} { fail "Liberty $corner gives [llength $turned] ports another direction: [first $turned]" }
  if {$arcs == 0} { fail "Liberty $corner has no timing arcs" }
  if {[llength $untimed]} { fail "Liberty $corner has no arc at [llength $untimed] used ports: [first $untimed]" }
  if {![llength $absent] && ![llength $turned] && $arcs && ![llength $untimed]} {
    pass "Liberty $corner has every one of [dict size $ports] ports and [llength [dict keys $timed]] of them in $arcs arcs"
  }
}

# CONSTRAINTS BY MODE
# The design is linked again before each mode, which clears the constraints of the one before.
foreach mode $modes {
  link_design $level
  set messages [complaints [list read_sdc [dict get $views $mode]]]
  if {[llength $messages]} {
    fail "SDC $mode reads with [llength $messages] messages: [first $messages]"
  } elseif {![llength [all_clocks]]} {
    fail "SDC $mode defines no clock"
  } else {
    pass "SDC $mode reads without warnings, clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] { }]"
  }
}

# PARASITICS
# Sign-off's extraction of each corner must be handed off as sign-off wrote it, since every signed-off figure rests
# on it. Each file is then read alone into the linked netlist. A driver without parasitics passes only where its
# net has no other pin.
proc same_content {first second} {
  set contents {}
  foreach path [list $first $second] {
    set channel [open $path rb]
    lappend contents [read $channel]
    close $channel
  }
  expr {[lindex $contents 0] eq [lindex $contents 1]}
}
proc read_parasitics {name path} {
  link_design $::level
  set messages [complaints [list read_spef $path]]
  if {[llength $messages]} { fail "$name reads with [llength $messages] messages: [first $messages]" }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || \
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "$name annotation report not understood: [string range $report 0 200]"
    return
  }
  set listed [regexp -all -inline -line {^ (\S+)$} $report]
  set loaded {}
  set dangling 0
  foreach {line driver_name} $listed {
    set driver [get_pins -quiet $driver_name]
    if {$driver eq ""} { set driver [get_ports -quiet $driver_name] }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr dangling
    } else {
      lappend loaded $driver_name
    }
  }
  if {[llength $listed] / 2 != $unannotated + $partial} {
    fail "$name annotation report lists [expr {[llength $listed] / 2}] drivers for $unannotated and $partial counted"
  } elseif {[llength $loaded]} {
    fail "$name leaves [llength $loaded] loaded nets unannotated or in part: [first $loaded]"
  } else {
    pass "$name annotates every loaded net ($dangling drivers without a load left out)"
  }
}

foreach corner $corners {
  set path [dict get $views "SPEF $corner"]
  set signoff_path [dict get $signoff_spef $corner]
  if {![same_content $path $signoff_path]} {
    fail "SPEF $corner is not sign-off's extraction $signoff_path"
  } else {
    pass "SPEF $corner is sign-off's extraction [file tail $signoff_path]"
  }
  read_parasitics "SPEF $corner" $path
}
if {$layout_spef} { read_parasitics "SPEF layout" [dict get $views "SPEF layout"] }

if {$failures} {
  puts "CHECK FAILED ($failures)"
  exit 1
}
puts "CHECK PASSED"
