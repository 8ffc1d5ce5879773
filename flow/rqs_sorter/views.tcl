set out $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set bank_dir $::env(VIEW_BANK_DIR)
set tags {slow SS typical TT fast FF}
file mkdir $out

proc read_corner_libraries {corner args} {
  set tag [dict get $::tags $corner]
  foreach flavour {L R SL} {
    foreach file [list \
        asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz] {
      read_liberty {*}$args $::lib_dir/$file
    }
  }
  read_liberty {*}$args $::bank_dir/rqs_bank_$corner.lib
}

# CONSTRAINTS OF ONE MODE
# Written as the sign-off mode reads them, behind the built trees and on extracted wires, with the slow and fast
# corners loaded so that each clock's reference register is the one nearest its mean arrival at both.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    read_corner_libraries $corner -corner $corner
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
  read_db $::env(VIEW_DATABASE)
  foreach corner {slow fast} { read_spef -corner $corner $::env(VIEW_PARASITICS)/[dict get $tags $corner].spef }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc $out/rqs_sorter_$mode.sdc.written

  # The driving cells name the slow library, which would leave them unresolved at any other corner.
  set source [open $out/rqs_sorter_$mode.sdc.written]
  set text [read $source]
  close $source
  set target [open $out/rqs_sorter_$mode.sdc w]
  puts $target "# Mode $mode of [file tail $::env(VIEW_SDC)], whose comments give the reason for each exception."
  puts -nonewline $target [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $target
  file delete $out/rqs_sorter_$mode.sdc.written
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  exit
}

# LIBRARIES OF ONE CORNER
# The partitions enter by their own view of the same corner. With several corners loaded, every view got the
# slow corner's clock-to-output, which hides hold at the next level.
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_liberty $lib_dir/fakeram_256x128.lib

# ROUTED TOP
read_db $::env(VIEW_DATABASE)

# CONSTRAINTS WITHOUT DRIVING CELLS
# The clock ports' driving cells would be counted into every arc of the model, so those lines are dropped.
# Without a mode the constraints leave scan_en and scan_mode free, and the view keeps the scan arcs.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $out/rqs_sorter_$corner.model.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc

# EXTRACTED PARASITICS
# Sign-off's extraction of the same corner, on which the signed-off and flat figures rest. The layout's own
# extraction has about 9% more capacitance.
read_spef $::env(VIEW_PARASITICS)/[dict get $tags $corner].spef

# VIEWS
write_timing_model -library_name rqs_sorter_$corner -cell_name rqs_sorter $out/rqs_sorter_$corner.lib
file delete $view_sdc
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rqs_sorter.lef
}
report_clock_latency -digits 1
report_checks -path_delay min_max -digits 1
