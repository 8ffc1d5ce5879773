source [file join [file dirname [info script]] outline.tcl]

set plan_block [ord::get_db_block]
set plan_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}

# PARTITION ROW
set bank_master rqs_bank
lassign [master_size $bank_master] bank_width bank_height
set plan [outline $bank_width $bank_height]
dict with plan {}

set die [$plan_block getDieArea]
if {abs([$die dx] / double($plan_dbu) - $die_width) > 0.001 || abs([$die dy] / double($plan_dbu) - $die_height) > 0.001} {
  error "die is [expr {[$die dx] / double($plan_dbu)}] by [expr {[$die dy] / double($plan_dbu)}], the outline wants $die_width by $die_height"
}

# STAGING SRAMS
# Both stand flush with the north edge with their pins facing each other, the first mirrored (pins east) and
# the second as drawn (pins west). The east end's logic (landing queues, staging write and read, dispatch
# and fetch registers) stands in the column between them and under them, where every SRAM pin faces it. The
# issue streams cross the first SRAM on M6 and the dispatch and fetch ports cross the second. The strips
# between u_bank3 and the first SRAM and between the second SRAM and the east edge carry only those wires
# and the east pins' escapes.
set sram_master fakeram_256x128
lassign [master_size $sram_master] sram_width sram_height
set macro_y_step 2.16
set row_halo 1.08
set east_gap 2.0
set sram_y [snap_down [expr {$die_height - $sram_height}] $macro_y_step]
set sram_x [list [snap_up [expr {$row_east + $east_gap}] $x_step]]
lappend sram_x [snap_down [expr {$die_width - $east_gap - $sram_width}] $x_step]
set sram_orient {MY R0}
set row_min_width [expr {$bank_gap + 1.0}]

# POWER STRAPS
# M5 and M6 have the partition's widths and pitch. The partition origins step by 93.312 um, which moves the
# gaps against the 5.4 um pitch by 1.512 um each time; at an M5 offset of 4.3 um every gap's pair of M5
# straps stands at least 0.95 um from both partition edges, where the crossing wires leave their pins. M7
# reaches the partitions' M6 pins. M8 runs at half the M9 pitch: with M8 at 21.6 um the static drop at the
# partitions' centres was 4.0%, against 2.5%. M7 stays at 10.8 um, because at 5.4 um a pair of its straps
# stands over some partition edge wherever it starts, and 39 edge pins lost their access. A variant whose
# partition pitch differs sets its own M5 and M7 offsets (M5_STRAP_OFFSET, M7_STRAP_OFFSET).
set m5_offset [expr {[info exists ::env(M5_STRAP_OFFSET)] ? $::env(M5_STRAP_OFFSET) : 4.3}]
set m5_strap [list width 0.12 spacing 0.072 pitch 5.4 offset $m5_offset]
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_offset [expr {[info exists ::env(M7_STRAP_OFFSET)] ? $::env(M7_STRAP_OFFSET) : 2.0}]
set m7_strap [list width 0.544 spacing 0.352 pitch 10.8 offset $m7_offset]
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
