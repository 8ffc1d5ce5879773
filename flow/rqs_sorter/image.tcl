# The supply straps are left out of the picture, because the M8 and M9 mesh would hide the placement. A routed
# layout is drawn with its clock wires alone, because the streams across the partitions would hide the rest.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(VIEW_DIR)/rqs_bank.lef
read_def $::env(IMAGE_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_CLOCK_ONLY)]} {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
