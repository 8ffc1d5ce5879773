# M4 PADS OF THE SRAM SUPPLY VIAS
# The grid generator sizes an M4-M5 via's M4 pad to the SRAM supply pin it lands on: 0.096 um tall, four
# times M4's minimum width, which the deck's M4.W.3 forbids. The kit's SRAMs have no layout, so in this
# partition's GDS the pads stand alone; at the top, which reads that GDS, they were 1,987 markers.
# Each such via becomes one with a single cut and a 0.072 um pad (three times the minimum), centred on
# the pin, so that the pad is legal alone and lies inside the pin where the SRAM's layout is present.
proc rqs_legal_m4_pads {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set m5 [$tech findLayer M5]
  set step [expr {round(0.024 * $dbu)}]
  set pad [expr {3 * $step / 2}]
  set cut [expr {$step / 2}]
  set made {}
  set replaced 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        set m4box ""
        foreach b [$via getBoxes] { if {[$b getTechLayer] eq $m4} { set m4box $b } }
        if {$m4box eq ""} { continue }
        set height [expr {[$m4box yMax] - [$m4box yMin]}]
        if {$height % (2 * $step) != 0} { continue }
        set half [expr {([$m4box xMax] - [$m4box xMin]) / 2}]
        set name "rqs_via45_[expr {2 * $half}]_[expr {2 * $pad}]"
        if {![dict exists $made $name]} {
          set new [$block findVia $name]
          if {$new eq "NULL"} {
            set new [odb::dbVia_create $block $name]
            odb::dbBox_create $new $m4 -$half -$pad $half $pad
            odb::dbBox_create $new $v4 -$half -$cut $half $cut
            odb::dbBox_create $new $m5 -$half -$pad $half $pad
          }
          dict set made $name $new
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $made $name] $x $y $shape
        incr replaced
      }
    }
  }
  puts "rqs_legal_m4_pads: replaced $replaced vias"
  return $replaced
}

if {[rqs_legal_m4_pads] == 0} { error "no M4-M5 supply via with a 0.096 um pad was found: the grid changed" }
