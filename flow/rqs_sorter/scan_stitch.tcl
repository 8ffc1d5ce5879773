source [file join [file dirname [info script]] plan.tcl]

set core_chains 8
set apb_chain 8

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

proc bank_pin_net {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${inst_name}_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Makes the net given drive a scan output port. The port keeps its own net and any buffers in front of it: the
# first buffer takes the net in place of the constant that the RTL ties the port to. Moving the port itself
# would leave its buffer driving a dangling net of the port's name, which a written netlist drives twice.
proc drive_port {name net} {
  set term [[ord::get_db_block] findBTerm $name]
  set port_net [$term getNet]
  if {$port_net eq "NULL"} {
    $term connect $net
    return
  }
  while {1} {
    set drivers [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} { error "$name is driven by [llength $drivers] pins" }
    set driver [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set upstream [$input getNet]
    set sources [lmap iterm [$upstream getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $sources] != 1 || ![string match BUF* [[[[lindex $sources 0] getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      return
    }
    set port_net $upstream
  }
  [lindex $drivers 0] disconnect
  $term disconnect
  if {![llength [$port_net getITerms]]} { odb::dbNet_destroy $port_net }
  $term connect $net
}

# Threads the flops from the net given, and returns the last QN's net.
proc thread {start members} {
  set previous $start
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }
  return $previous
}

# A chain never ends on a synchronizer's first stage, whose output is not yet settled, nor does the stretch
# of a chain that enters u_bank0.
proc settled_tail {members} {
  if {![llength $members] || ![string match *first_stage* [[lindex $members end] getName]]} { return $members }
  set index [lsearch -not -glob [lmap inst $members { $inst getName }] *first_stage*]
  if {$index < 0} { error "a chain holds only synchronizer first stages" }
  set moved [lindex $members $index]
  concat [lreplace $members $index $index] [list $moved]
}

# Cuts the flops into horizontal bands of equal count, bottom first, each ordered west to east.
proc bands {entries count} {
  set entries [lsort -integer -index 2 $entries]
  set total [llength $entries]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set slice [lrange $entries [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    lappend result [lmap entry [lsort -integer -index 1 $slice] { lindex $entry 0 }]
  }
  return $result
}

# SCAN FLOPS BY CLOCK AND END
# Flops west of the die's middle join the chains ahead of the partitions, the others after them.
set apb_flops {}
foreach inst [all_registers -clock pclk] { dict set apb_flops [sta::sta_to_db_inst $inst] 1 }
set middle [expr {round($die_width / 2 * $plan_dbu)}]
set west {}
set east {}
set apb {}
foreach inst [$plan_block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set entry [list $inst {*}[center_of $inst]]
  if {[dict exists $apb_flops $inst]} {
    lappend apb $entry
  } elseif {[lindex $entry 1] < $middle} {
    lappend west $entry
  } else {
    lappend east $entry
  }
}

# CORE CHAINS
# scan_in, the west band, u_bank0 to u_bank3 through their abutting scan pins, the east band, scan_out.
set first_bank [lindex [instances_of $bank_master] 0]
set last_bank [lindex [instances_of $bank_master] end]
set west_bands [bands $west $core_chains]
set east_bands [bands $east $core_chains]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set west_band [lindex $west_bands $chain]
  set east_band [lindex $east_bands $chain]
  set entry_pin "scan_in\[$chain\]"
  set exit_pin "scan_out\[$chain\]"

  set west_band [settled_tail $west_band]
  set bank_entry [[$plan_block findInst $first_bank] findITerm $entry_pin]
  set west_end_net [thread [port_net $entry_pin] $west_band]
  if {[$bank_entry getNet] ne "NULL"} { $bank_entry disconnect }
  $bank_entry connect $west_end_net

  set east_band [settled_tail $east_band]
  drive_port $exit_pin [thread [bank_pin_net $last_bank $exit_pin] $east_band]
  puts "scan chain $chain: [llength $west_band] west flops, four partitions, [llength $east_band] east flops"
}

# APB CHAIN
set members [settled_tail [lmap entry [lsort -integer -index 1 $apb] { lindex $entry 0 }]]
drive_port "scan_out\[$apb_chain\]" [thread [port_net "scan_in\[$apb_chain\]"] $members]
puts "scan chain $apb_chain: [llength $members] pclk flops"

# TIE CELLS LEFT IDLE
foreach inst [$plan_block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
