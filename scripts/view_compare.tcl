# Procedures that the views and hand-off checks share. The caller defines fail and pass.

# Runs a script with the messages that it prints kept, and returns the warnings and errors among them.
proc complaints {script} {
  utl::redirectStringBegin
  set status [catch {uplevel #0 $script} message]
  set text [utl::redirectStringEnd]
  set found [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
  if {$status} { lappend found "ERROR $message" }
  return $found
}

# A table whose rows are short or long reads without a word, so each table of a Liberty text is held to the size
# of its template.
proc check_view_tables {text} {
  set templates {}
  set tables 0
  set faulty 0
  set line 1
  set counted 0
  foreach {whole kind_at name_at} [regexp -all -inline -indices {(\w+)\(([^()]*)\) \{[^{}]*\}} $text] {
    set group [string range $text {*}$whole]
    set kind [string range $text {*}$kind_at]
    set name [string range $text {*}$name_at]
    incr line [regexp -all "\n" [string range $text $counted [lindex $whole 0]]]
    set counted [expr {[lindex $whole 0] + 1}]
    set sizes {}
    foreach axis {index_1 index_2} {
      if {[regexp "$axis\\(\"(\[^\"\]*)\"\\)" $group -> values]} { lappend sizes [llength [split $values ,]] }
    }
    if {$kind eq "lu_table_template"} {
      dict set templates $name $sizes
      continue
    }
    if {![regexp {values\(([^()]*)\)} $group -> body]} continue
    incr tables
    if {$name eq "scalar"} {
      set sizes 1
    } elseif {![llength $sizes]} {
      if {![dict exists $templates $name]} {
        fail "table $kind at line $line of the view names no known template ($name)"
        incr faulty
        continue
      }
      set sizes [dict get $templates $name]
    }
    set rows [regexp -all -inline {"[^"]*"} $body]
    set wanted [expr {[llength $sizes] == 2 ? [lindex $sizes 0] : 1}]
    set width [lindex $sizes end]
    if {[llength $rows] != $wanted} {
      fail "table $kind at line $line of the view has [llength $rows] rows, not $wanted"
      incr faulty
      continue
    }
    foreach row $rows {
      set numbers [split [string trim $row {"}] ,]
      if {[llength $numbers] != $width} {
        fail "table $kind at line $line of the view has a row of [llength $numbers] values, not $width"
        incr faulty
        break
      }
      if {0 in [lmap number $numbers { string is double -strict [string trim $number] }]} {
        fail "table $kind at line $line of the view has a value that is no number"
        incr faulty
        break
      }
    }
  }
  if {!$tables} {
    fail "the view has no table"
  } elseif {!$faulty} {
    pass "the view's $tables tables read, each of its template's size"
  }
}

# A netlist of one instance u_view of CELL with the linked design's ports, in module MODULE.
proc write_one_cell_netlist {file module cell} {
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base [list $bit $direction]
    } else {
      dict set buses $name [list [list "" $direction]]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [lindex $bits 0 1]
    set indices [lmap bit $bits { lindex $bit 0 }]
    if {[lindex $indices 0] eq ""} {
      lappend declarations "  $direction $base;"
    } else {
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
    lappend connections "    .$base\($base\)"
  }
  set channel [open $file w]
  puts $channel "module $module ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $cell u_view (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
}
