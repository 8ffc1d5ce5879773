# SCAN STITCH
# The scan flops are cut into horizontal bands of equal count, one a chain. Each band is cut again into an
# odd number of strips about 2.7 um tall and threaded as a serpentine, so that every chain runs from its
# scan_in pin on the west edge to its scan_out pin on the east edge without long vertical hops.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port buffers from placement stand between a port and the logic, so follow them.
proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }
proc inner_input_net {term} {
  set net [$term getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}
proc output_driver_input {term} {
  set net [$term getNet]
  while {1} {
    set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $driver] != 1} { return [list bterm $term] }
    set inst [[lindex $driver 0] getInst]
    if {![is_buffer $inst]} { return [list bterm $term] }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set sources [lmap iterm [$upstream getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $sources] == 1 && ![is_buffer [[lindex $sources 0] getInst]]} { return [list iterm $input] }
    set net $upstream
  }
}
proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[center_of $inst]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chains} { error "only $total scan flops for $chains chains" }

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set band_height [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($dbu)}]
  set strips [expr {2 * int(round(($band_height / 2.7 - 1) / 2)) + 1}]
  if {$strips < 1} { set strips 1 }
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set piece [lrange $band [expr {$strip * [llength $band] / $strips}] [expr {($strip + 1) * [llength $band] / $strips - 1}]]
    lappend ordered {*}[lsort -integer [expr {$strip % 2 ? "-decreasing" : "-increasing"}] -index 1 $piece]
  }
  set band $ordered
  set members [lmap entry $band { lindex $entry 0 }]

  # A chain never ends on a synchronizer's first stage, whose output is not yet settled.
  set tail [lindex $members end]
  if {[string match *first_stage* [$tail getName]]} {
    set swap [lsearch -not -glob [lmap inst $members { $inst getName }] *first_stage*]
    if {$swap < 0} { error "chain $chain holds only synchronizer first stages" }
    set members [lreplace $members $swap $swap]
    lappend members [lindex $band $swap 0]
  }

  # scan_in to the first flop, QN to SI along the band, the last QN to scan_out
  set previous [inner_input_net [$block findBTerm "scan_in\[$chain\]"]]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }
  # Where scan_out has no port buffer of its own, the last flop's QN would drive the port directly, so a
  # buffer is put in at the pin and kept from later repair.
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [output_driver_input $port] kind term
  if {$kind eq "bterm"} {
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set term [$buffer findITerm A]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth] - round(0.5 * $dbu)}] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $term disconnect
  }
  $term connect $previous
  if {$kind eq "bterm"} { $buffer setDoNotTouch 1 }
  puts "scan chain $chain: [llength $members] flops in $strips strips"
}

global_connect

# TIE CELLS LEFT IDLE
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

estimate_parasitics -placement
