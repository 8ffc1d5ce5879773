# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour, which also has QN only, so the logic is unchanged
# while SE is low. SE goes to scan_en now; SI is stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [lmap inst [$block getInsts] {
  expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} { error "flip-flops without a scan twin: [lrange $plain 0 9]" }
puts "scan swap: $swapped flip-flops now SDFH"
