# Settings: VIEW_DATABASE (the partition's), VIEW_SDC (its constraints), VIEW_CORNER (slow, typical or fast),
# VIEW_DIR. One corner a session, because with several loaded every view gets the slow clock-to-output.
set database $::env(VIEW_DATABASE)
set sdc $::env(VIEW_SDC)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
file mkdir $out

# LIBRARIES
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

# DESIGN
read_db $database

# CONSTRAINTS
# The partition's SDC without its driving cells, which write_timing_model would count into every arc
# (25 ps at the clock port). Without a mode the SDC leaves scan_en free, so the view keeps the scan arcs
# that the top's shift mode needs.
set source_file [open $sdc]
set lines [split [read $source_file] "\n"]
close $source_file
set view_sdc $out/rqs_bank_view.sdc
set view_file [open $view_sdc w]
puts $view_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $view_file
read_sdc $view_sdc

# PARASITICS
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name rqs_bank_$corner -cell_name rqs_bank $out/rqs_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rqs_bank.lef
}
report_checks -path_delay max -group_path_count 1
