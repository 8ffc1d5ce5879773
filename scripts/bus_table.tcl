foreach name {BUS_DATABASE BUS_DUMP} {
  if {![info exists ::env($name)]} { puts "FAIL $name is not given"; exit 1 }
}
if {![file readable $::env(BUS_DATABASE)]} { puts "FAIL $::env(BUS_DATABASE) can't be read"; exit 1 }
read_db $::env(BUS_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {rqs_sorter rqs_bank}} { puts "FAIL $::env(BUS_DATABASE) holds $level"; exit 1 }
set dbu [$block getDbUnitsPerMicron]

# CELL KINDS
proc is_input {term} { expr {[$term getIoType] eq "INPUT"} }
proc is_output {term} { expr {[$term getIoType] eq "OUTPUT"} }
proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return [expr {$name eq "rqs_bank" ? "partition" : "macro"}] }
  if {[regexp {^(BUF|INV|HB)} $name]} { return repeater }
  if {[regexp {^TIE} $name]} { return tie }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} { return register }
  return logic
}

# WIRE OF A NET
# Routed length by layer in microns, from the net's wire shapes.
set wire_cache {}
proc wire {net} {
  global wire_cache dbu
  set name [$net getName]
  if {[dict exists $wire_cache $name]} { return [dict get $wire_cache $name] }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $layers $layer]} { dict set layers $layer 0.0 }
      dict set layers $layer [expr {[dict get $layers $layer] + [$shape getLength] / double($dbu)}]
    }
    odb::delete_dbWireShapeItr $shapes
  }
  dict set wire_cache $name $layers
  return $layers
}

proc end_of {iterm} {
  set inst [$iterm getInst]
  list kind [kind $inst] name [$inst getName] master [[$inst getMaster] getName] pin [[$iterm getMTerm] getName]
}

# TRACES
# Forward from a net through repeaters and logic to the registers, macros, partitions and ports that it reaches.
# Logic is crossed for at most a few levels, so a trace ends at the first registers. Each end keeps the nets
# and repeaters of its own path, so that a scan branch off a functional net is not counted with it.
proc forward {net} {
  set ends {}
  set wires {}
  set logic 0
  set queue [list $net 0 {} {}]
  set seen [dict create [$net getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net depth nets repeaters]
    lappend nets [$net getName]
    dict set wires [$net getName] [wire $net]
    foreach bterm [$net getBTerms] {
      if {[is_output $bterm]} { lappend ends [list kind port name [$bterm getName] nets $nets repeaters $repeaters] }
    }
    foreach iterm [$net getITerms] {
      if {![is_input $iterm]} continue
      set inst [$iterm getInst]
      set cell_kind [kind $inst]
      if {$cell_kind ni {repeater logic} || $depth >= 6} {
        lappend ends [list {*}[end_of $iterm] nets $nets repeaters $repeaters]
        continue
      }
      set through $repeaters
      if {$cell_kind eq "repeater"} { lappend through [[$inst getMaster] getName] } else { incr logic }
      foreach out [$inst getITerms] {
        if {![is_output $out] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next [expr {$depth + ($cell_kind eq "logic")}] $nets $through
      }
    }
  }
  list ends $ends wires $wires logic $logic
}

# Backward from a net through repeaters to what drives it.
proc backward {net} {
  set repeaters {}
  set nets {}
  set wires {}
  while {1} {
    lappend nets [$net getName]
    dict set wires [$net getName] [wire $net]
    set drivers [lmap iterm [$net getITerms] { expr {[is_output $iterm] ? $iterm : [continue]} }]
    set ports [lmap bterm [$net getBTerms] { expr {[is_input $bterm] ? $bterm : [continue]} }]
    if {[llength $drivers] + [llength $ports] != 1} {
      set end [list kind none name "[llength $drivers] drivers"]
      break
    }
    if {[llength $ports]} { set end [list kind port name [[lindex $ports 0] getName]]; break }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {[kind $inst] ne "repeater"} { set end [end_of $driver]; break }
    lappend repeaters [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] { expr {[is_input $iterm] ? $iterm : [continue]} }]
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { set end [list kind none name "an open repeater"]; break }
  }
  list ends [list [list {*}$end nets $nets repeaters [lreverse $repeaters]]] wires $wires logic 0
}

# Input ports in the cone of a register's data pin, through repeaters and a few levels of logic.
proc sources {inst} {
  set found {}
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} { return {} }
  set queue [list [$data getNet] 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { dict set found [$bterm getName] 1 } }
    if {$depth >= 4} continue
    foreach iterm [$net getITerms] {
      if {![is_output $iterm]} continue
      set driver [$iterm getInst]
      if {[kind $driver] ni {repeater logic}} continue
      foreach input [$driver getITerms] {
        if {[is_input $input] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] [expr {$depth + 1}] }
      }
    }
  }
  dict keys $found
}

# JSON LINES
proc json {value} {
  if {[string is double -strict $value]} { return $value }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
proc json_object {pairs} {
  join [list "{" [join [lmap {key value} $pairs { string cat [json $key] ": " $value }] ", "] "}"] ""
}
proc json_list {values} { return "\[[join [lmap value $values { json $value }] {, }]\]" }
proc json_trace {trace} {
  set ends {}
  foreach end [dict get $trace ends] {
    set pairs {}
    dict for {key value} $end {
      lappend pairs $key [expr {$key in {nets repeaters} ? [json_list $value] : [json $value]}]
    }
    lappend ends [json_object $pairs]
  }
  set wires [dict map {name layers} [dict get $trace wires] {
    json_object [dict map {layer length} $layers { format %.3f $length }]
  }]
  list ends "\[[join $ends {, }]\]" wires [json_object $wires] logic [dict get $trace logic]
}
set dump [open $::env(BUS_DUMP).new w]
proc record {pairs} { puts $::dump [json_object $pairs] }
record [list level [json $level] database [json $::env(BUS_DATABASE)] \
  modified [json [clock format [file mtime $::env(BUS_DATABASE)] -format {%Y-%m-%d %H:%M:%S} -timezone :UTC]]]

# PARTITION PORTS
if {$level eq "rqs_bank"} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} { record [list port [json $port] direction [json [$bterm getIoType]] open 1]; continue }
    if {[$bterm getIoType] eq "INPUT"} {
      set trace [forward $net]
      set extra {}
    } else {
      set trace [backward $net]
      set end [lindex [dict get $trace ends] 0]
      set extra {}
      if {[dict get $end kind] eq "register"} {
        set extra [list sources [json_list [sources [$block findInst [dict get $end name]]]]]
      }
    }
    record [list port [json $port] direction [json [$bterm getIoType]] {*}[json_trace $trace] {*}$extra]
    incr count
  }
  puts "bus table: $count ports of rqs_bank traced"
}

# PARTITION PINS, RESET DISTRIBUTION AND CLOCK SPINE OF THE TOP
if {$level eq "rqs_sorter"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[kind $inst] ne "partition"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} { record [list pin [json $pin] direction [json [$iterm getIoType]] open 1]; continue }
      set trace [expr {[$iterm getIoType] eq "INPUT" ? [backward $net] : [forward $net]}]
      record [list pin [json $pin] direction [json [$iterm getIoType]] {*}[json_trace $trace]]
      incr count
    }
  }
  puts "bus table: $count partition pins traced"

  foreach inst [$block getInsts] {
    if {![string match u_reset.*_reset* [$inst getName]] || [kind $inst] ne "register"} continue
    set outputs [lmap iterm [$inst getITerms] { expr {[is_output $iterm] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    set data [[$inst findITerm D] getNet]
    set trace [forward [[lindex $outputs 0] getNet]]
    set source [backward $data]
    record [list reset [json [$inst getName]] master [json [[$inst getMaster] getName]] {*}[json_trace $trace] \
      source [json [dict get [lindex [dict get $source ends] 0] name]]]
  }

  # Each branch of the spine runs from a first-stage buffer on the root's net through its stages and trim
  # buffers to the partition's clk pin or to the tap that heads a tree.
  set root [$block findNet clk_spine_root]
  if {$root eq "NULL"} { puts "FAIL no clock spine root net"; exit 1 }
  foreach iterm [$root getITerms] {
    if {![is_input $iterm]} continue
    set first [$iterm getInst]
    if {![regexp {^clk_spine_(.*)_1_buffer$} [$first getName] -> branch]} continue
    set buffers {}
    set nets {}
    set wires {}
    set inst $first
    while {1} {
      lappend buffers [[$inst getMaster] getName]
      set net [[lindex [lmap out [$inst getITerms] { expr {[is_output $out] ? $out : [continue]} }] 0] getNet]
      lappend nets [$net getName]
      dict set wires [$net getName] [wire $net]
      set loads [lmap load [$net getITerms] { expr {[is_input $load] ? $load : [continue]} }]
      if {[llength $loads] == 1 && [regexp {^clk_(spine|trim)_} [[[lindex $loads 0] getInst] getName]]} {
        set inst [[lindex $loads 0] getInst]
        continue
      }
      break
    }
    if {[llength $loads] == 1} {
      set end [end_of [lindex $loads 0]]
    } else {
      set end [list kind tree name [$inst getName] master "" pin ""]
    }
    set trace [list ends [list [list {*}$end nets $nets repeaters $buffers]] wires $wires logic 0]
    set root_driver [lindex [lmap driver [$root getITerms] { expr {[is_output $driver] ? $driver : [continue]} }] 0]
    record [list spine [json $branch] root [json [[$root_driver getInst] getName]] \
      root_wire [json_object [dict map {layer length} [wire $root] { format %.3f $length }]] {*}[json_trace $trace]]
  }
}

close $dump
file rename -force $::env(BUS_DUMP).new $::env(BUS_DUMP)
puts "bus table: wrote $::env(BUS_DUMP)"
