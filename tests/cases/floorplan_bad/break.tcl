set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $::env(BANK_MACROS) { read_lef $platform/lef/$macro.lef }
read_def $::env(BREAK_IN)
set block [ord::get_db_block]

# TAG SRAM BACK TO R0
set tag [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]} }] 0]
$tag setPlacementStatus PLACED
$tag setOrient R0

# REQUEST PIN ON THE NORTH EDGE
set pin [lindex [[$block findBTerm {req_in_valid[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 40000 [expr {[$die yMax] - 50}] 40050 [$die yMax]

# WEST M4 PIN MOVED OVER THE TAG COLUMN
# Beside the second tag SRAM, which stays flush with the west edge.
set tag_box [[lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeregfile_32x46" ? $inst : [continue]} }] 1] getBBox]
foreach term [$block getBTerms] {
  if {![string match {req_in_node*} [$term getName]]} continue
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M4"} continue
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set half [expr {([$box yMax] - [$box yMin]) / 2}]
  set middle [expr {([$tag_box yMin] + [$tag_box yMax]) / 2}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x1 [expr {$middle - $half}] $x2 [expr {$middle + $half}]
  break
}

# CHAIN 3 CUT AFTER ITS FIRST FLOP
set term [$block findBTerm {scan_in[3]}]
set si [lindex [lmap iterm [[$term getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
set first [$si getInst]
[$first findITerm QN] disconnect

write_def $::env(BREAK_OUT)
