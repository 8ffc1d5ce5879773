set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $out

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold at the top.
foreach flavour {L R SL} {
  foreach file [list \
      asap7sc7p5t_AO_${flavour}VT_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavour}VT_${corner_tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavour}VT_${corner_tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavour}VT_${corner_tag}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${flavour}VT_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/$file
  }
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ROUTED PARTITION
read_db $::env(VIEW_DATABASE)

# CONSTRAINTS WITHOUT DRIVING CELLS
# The clock port's driving cell would be counted into every arc of the model (25 ps), so those lines are
# dropped. Without a mode the constraints leave scan_en free, and the view keeps the scan arcs.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $out/rqs_bank_$corner.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# EXTRACTED PARASITICS
read_spef $::env(VIEW_SPEF)

# VIEWS
write_timing_model -library_name rqs_bank_$corner -cell_name rqs_bank $out/rqs_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rqs_bank.lef
}
report_clock_latency -digits 1
report_checks -path_delay min_max -digits 1
