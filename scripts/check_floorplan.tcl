set failures 0
proc fail {message} { global failures; incr failures; puts "FAIL $message" }
proc pass {message} { puts "ok   $message" }
proc section {message start} {
  global failures
  if {$failures == $start} { pass $message }
}
proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# TARGETS
set target_utilization 54.0
set utilization_tolerance 3.0                ;# points either way, from placement to the final layout
set chains_expected 8
set hold_room_least 3.5                      ;# um of soft blockage on each macro column's pin side
set macro_halo 1.08                          ;# um, the rows' halo round each macro
set scan_enable_fanout 64
set top_layer M6
set edge_layers {M4 M6}
set south_layers {M5}

# INPUTS
# A missing or unreadable input fails the check like any miss.
foreach name {CHECK_DEF CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input $name is not given or not readable"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $::env(BANK_MACROS) { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL the DEF can't be read: $message"
  exit 1
}
set block [ord::get_db_block]
set config [read [open $::env(CHECK_CONFIG)]]
proc setting {name} {
  global config
  set found [regexp -all -inline -line "^export $name\\s*\\??=\\s*(.*)$" $config]
  if {![llength $found]} {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  string trim [lindex $found end]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# OUTLINE
set outline_sites [setting CORE_SITES]
set outline_rows [setting CORE_ROWS]
set outline_width [expr {$outline_sites eq "" ? 0 : $outline_sites * 0.054}]
set outline_height [expr {$outline_rows eq "" ? 0 : $outline_rows * 0.27}]
if {abs($die_width - $outline_width) > 0.001 || abs($die_height - $outline_height) > 0.001} {
  fail [format "die is %.3f by %.3f um, the outline in the settings %.3f by %.3f" $die_width $die_height $outline_width $outline_height]
} else {
  pass [format "die %.3f by %.3f um as the settings give" $die_width $die_height]
}

# UTILIZATION
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100 * $used / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is outside %.0f%% +- %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  pass [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
}

# MACROS AND KEEP-OUTS
set start $failures
# Tag SRAMs face east (mirrored), ray SRAMs face west; the east ray column is flush with the core edge.
set tags [lmap inst $macros { expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]} }]
set rays [lmap inst $macros { expr {[[$inst getMaster] getName] ne "fakeregfile_32x46" ? $inst : [continue]} }]
if {[llength $tags] != 4 || [llength $rays] != 4} { fail "expected 4 tag and 4 ray SRAMs, found [llength $tags] and [llength $rays]" }
foreach inst $tags {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY"} { fail "[$inst getName] is [$inst getOrient], not MY (pins east)" }
  if {[um [$box xMax]] > $die_width / 2} { fail "[$inst getName] is not in the west half" }
}
set east_column 0
foreach inst $rays {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], not R0 (pins west)" }
  if {[um [expr {[$box xMin] + [$box xMax]}]] < $die_width} { fail "[$inst getName] is not in the east half" }
  if {[$box xMax] == [$core xMax]} { incr east_column }
}
if {$east_column != 2} { fail "$east_column ray SRAMs are flush with the east core edge, not 2" }
set xs {}
foreach inst $tags { lappend xs [[$inst getBBox] xMin] }
if {[llength [lsort -unique $xs]] != 1} { fail "the tag SRAMs are not in one column" }
foreach inst $macros {
  if {![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not placed"
  }
}
section "four tag SRAMs in a west column facing east, four ray SRAMs in two east columns facing west" $start
set start $failures

# soft blockage on each pin side, wide enough for the hold buffers
proc pin_side_room {inst side} {
  set box [$inst getBBox]
  set best 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
    if {$side eq "east" && [$area xMin] == [$box xMax]} { set best [expr {max($best, [um [$area getDX]])}] }
    if {$side eq "west" && [$area xMax] == [$box xMin]} { set best [expr {max($best, [um [$area getDX]])}] }
  }
  return $best
}
foreach inst $tags {
  if {[pin_side_room $inst east] < $hold_room_least} { fail "no hold-buffer keep-out east of [$inst getName]" }
}
foreach inst $rays {
  if {[pin_side_room $inst west] < $hold_room_least} { fail "no hold-buffer keep-out west of [$inst getName]" }
}

# rows keep clear of the macros
foreach inst $macros {
  set box [$inst getBBox]
  set under 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} { incr under }
  }
  if {$under} { fail "$under rows run under [$inst getName]" }
}
section "hold-buffer keep-outs on every pin side, no rows under macros" $start

# PIN SIDES AND ABUTMENT
proc pin_of {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} { return {} }
  set pins [$term getBPins]
  if {![llength $pins]} { return {} }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  list [[$shape getTechLayer] getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]
}
set west_pattern {^(req_in_|issue_in_|cfg_in_|scan_in|req_credit_out|issue_credit_out)}
set east_pattern {^(req_out_|issue_out_|cfg_out_|scan_out|req_credit_in|issue_credit_in)}
set south_names {clk rst scan_en}
set pin_misses 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pin [pin_of $name]
  if {![llength $pin]} { fail "$name has no pin"; incr pin_misses; continue }
  lassign $pin layer x y
  if {[regexp $west_pattern $name]} {
    set side west
    set ok [expr {$x <= [$die xMin] + 100 && $layer in $edge_layers}]
  } elseif {[regexp $east_pattern $name]} {
    set side east
    set ok [expr {$x >= [$die xMax] - 100 && $layer in $edge_layers}]
  } elseif {$name in $south_names} {
    set side south
    set ok [expr {$y <= [$die yMin] + 100 && $layer in $south_layers}]
  } else {
    set side none
    set ok 0
  }
  if {!$ok} { fail "$name is on $layer at ([um $x], [um $y]), not on the $side edge on [expr {$side eq "south" ? $south_layers : $edge_layers}]"; incr pin_misses }
}
# every pin clear of the macros' obstructions on its layer, by at least the layer's spacing
proc obstructions {inst layer} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set flip_x [expr {[$inst getOrient] in {MY R180}}]
  set flip_y [expr {[$inst getOrient] in {MX R180}}]
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "[$inst getName] is [$inst getOrient], which the check does not read" }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $layer} continue
    set x1 [expr {$flip_x ? $width - [$box xMax] : [$box xMin]}]
    set x2 [expr {$flip_x ? $width - [$box xMin] : [$box xMax]}]
    set y1 [expr {$flip_y ? $height - [$box yMax] : [$box yMin]}]
    set y2 [expr {$flip_y ? $height - [$box yMin] : [$box yMax]}]
    lappend boxes [list [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] \
                        [expr {[$origin xMin] + $x2}] [expr {[$origin yMin] + $y2}]]
  }
  return $boxes
}
# A pin's escape runs inward on its own layer, so the pin is taken to reach one macro halo into the core.
set escape [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set covered 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      set spacing [$layer getSpacing]
      set reach [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape xMin] <= [$die xMin]} { lset reach 2 [expr {[$shape xMax] + $escape}] }
      if {[$shape xMax] >= [$die xMax]} { lset reach 0 [expr {[$shape xMin] - $escape}] }
      if {[$shape yMin] <= [$die yMin]} { lset reach 3 [expr {[$shape yMax] + $escape}] }
      if {[$shape yMax] >= [$die yMax]} { lset reach 1 [expr {[$shape yMin] - $escape}] }
      lassign $reach reach_x1 reach_y1 reach_x2 reach_y2
      foreach inst $macros {
        foreach rect [obstructions $inst $layer] {
          lassign $rect x1 y1 x2 y2
          set gap_x [expr {max($x1 - $reach_x2, $reach_x1 - $x2)}]
          set gap_y [expr {max($y1 - $reach_y2, $reach_y1 - $y2)}]
          if {$gap_x < $spacing && $gap_y < $spacing} {
            fail [format "%s on %s at (%.3f, %.3f) is within %.3f um of the %s obstruction of %s" [$term getName] \
                    [$layer getName] [um [$shape xMin]] [um [$shape yMin]] [um $spacing] [$layer getName] [$inst getName]]
            incr covered
            incr pin_misses
          }
        }
      }
    }
  }
}
if {!$covered} { pass "every pin clear of the macro obstructions on its layer" }

set clk_pin [pin_of clk]
if {[llength $clk_pin] && abs([um [lindex $clk_pin 1]] - $die_width / 2) > 3.0} { fail "clk is not at the middle of the south edge" }

# every east pin meets the west pin of the same name on the next copy, same layer and height
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp $east_pattern $name]} continue
  set partner [string map {_out_ _in_ scan_out scan_in req_credit_in req_credit_out issue_credit_in issue_credit_out} $name]
  set west [pin_of $partner]
  if {![llength $west]} continue
  lassign [pin_of $name] layer x y
  if {[lindex $west 0] ne $layer || [lindex $west 2] != $y} {
    fail "$name and $partner do not meet when copies abut"
    incr pin_misses
  }
}
if {!$pin_misses} { pass "signal pins on their edges, and abutting pins meet" }

# SCAN CHAINS
proc loads_of {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc through_buffers {net} {
  set loads [loads_of $net]
  while {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [loads_of $net]
  }
  return $net
}
# The last flop's QN may also feed logic, so the port is looked for behind any buffer on it.
proc reaches_port {net name depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $name] >= 0} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [reaches_port $output $name [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}
set scan_flops [lmap inst [$block getInsts] { expr {[regexp {^SDFH} [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain_flops [lmap inst [$block getInsts] { expr {[regexp {^DFF} [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $plain_flops]} { fail "[llength $plain_flops] flip-flops are not scan flops" }
set visited 0
set chains 0
set scan_in_count [llength [lmap term [$block getBTerms] { expr {[string match {scan_in*} [$term getName]] ? $term : [continue]} }]]
for {set chain 0} {$chain < $scan_in_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [$term getNet]
  if {$net eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
  set length 0
  set last ""
  while {1} {
    set net [through_buffers $net]
    set next [lmap iterm [loads_of $net] { expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]} }]
    if {[llength $next] != 1} break
    set last [[lindex $next 0] getInst]
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]" 4]}]
  if {!$ends_at_port} { fail "chain $chain stops after $length flops short of scan_out\[$chain\]"; continue }
  if {$last ne "" && [string match *first_stage* [$last getName]]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
  incr chains
  incr visited $length
}
if {$chains != $chains_expected} { fail "$chains complete scan chains, not $chains_expected" }
if {$visited != [llength $scan_flops]} { fail "the chains hold $visited of [llength $scan_flops] scan flops" }

# scan_en reaches the flops through a buffer tree, no net of which drives more than the fanout below
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} { fail "scan_en drives nothing"; break }
  set loads [loads_of $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
  }
}
if {$widest > $scan_enable_fanout} {
  fail "a net of the scan_en tree drives $widest loads, more than $scan_enable_fanout"
} else {
  pass "scan_en tree drives at most $widest loads a net"
}
if {$chains == $chains_expected && $visited == [llength $scan_flops]} { pass "$chains scan chains hold all $visited scan flops" }

# every clock gate takes its test enable from the same tree
set enable_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} break
  dict set enable_nets [$net getName] 1
  foreach iterm [loads_of $net] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} { fail "clock gate [$inst getName] has SE off the scan_en tree" }
}

# SUPPLY AND LEGAL MACROS
set start $failures
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr unpowered }
  }
}
if {$unpowered} { fail "$unpowered supply pins are not on VDD or VSS" }
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] && [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
section "every supply pin on VDD or VSS, macros inside the die and apart" $start

# ROUTING LAYERS
if {[setting MAX_ROUTING_LAYER] ne $top_layer} { fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer" }
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { fail "supply wire of [$net getName] on [$layer getName]"; break }
    }
  }
}
pass "routing and supply stop at $top_layer"

if {$failures} {
  puts "CHECK FAILED: $failures misses"
  exit 1
}
puts "CHECK PASSED"
