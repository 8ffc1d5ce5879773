# The kit's cells of three flavours and its macros, at one corner (SS or FF).
proc read_kit_libraries {tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
  }
  foreach macro [list fakeram_256x128 {*}$::env(BANK_MACROS)] { read_liberty $lib_dir/$macro.lib }
}
