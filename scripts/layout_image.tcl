set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro $::env(BANK_MACROS) { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)

# save_image writes nothing under -gui, so this runs without it and with QT_QPA_PLATFORM=offscreen.
# A routed layout is drawn with its clock wires alone, because the M6 streams would hide the cells.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.08}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_CLOCK_ONLY)]} {
  lappend options -display_option {Nets/Signal false}
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
