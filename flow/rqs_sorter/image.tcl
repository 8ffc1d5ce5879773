# The supply straps are left out of the picture, because the M8 and M9 mesh would hide the placement.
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

save_image -resolution 0.2 $::env(IMAGE_PNG)
