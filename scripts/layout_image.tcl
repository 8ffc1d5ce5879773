set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeregfile_32x46 fakeregfile_128x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(IMAGE_DEF)

# save_image writes nothing under -gui, so this runs without it and with QT_QPA_PLATFORM=offscreen.
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
