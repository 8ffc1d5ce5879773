set out $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

proc read_cell_libraries {corner args} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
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
}

# CONSTRAINTS OF ONE MODE
# Written as the sign-off mode reads them, behind the built tree and on extracted wires. The slow and fast corners
# are both loaded, so the reference register of the port budgets is the one nearest the mean arrival at both.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    read_cell_libraries $corner -corner $corner
    foreach macro $::env(BANK_MACROS) { read_liberty -corner $corner $lib_dir/$macro.lib }
  }
  read_db $::env(VIEW_DATABASE)
  read_spef $::env(VIEW_SPEF)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc $out/rqs_bank_$mode.sdc.written

  # The driving cells name the slow library, which would leave them unresolved at any other corner.
  set source [open $out/rqs_bank_$mode.sdc.written]
  set text [read $source]
  close $source
  set target [open $out/rqs_bank_$mode.sdc w]
  puts $target "# Mode $mode of [file tail $::env(VIEW_SDC)], whose comments give the reason for each exception."
  puts -nonewline $target [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $target
  file delete $out/rqs_bank_$mode.sdc.written
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  exit
}

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view got the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
read_cell_libraries $corner
foreach macro $::env(BANK_MACROS) { read_liberty $lib_dir/$macro.lib }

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
# Sign-off's extraction of the corner where its folder is given, else the layout's own.
if {[info exists ::env(VIEW_PARASITICS)]} {
  read_spef $::env(VIEW_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
} else {
  read_spef $::env(VIEW_SPEF)
}

# VIEWS
write_timing_model -library_name rqs_bank_$corner -cell_name rqs_bank $out/rqs_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rqs_bank.lef
}
report_clock_latency -digits 1
report_checks -path_delay min_max -digits 1
