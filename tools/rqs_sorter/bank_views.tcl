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
# that the top's shift mode needs. Behind a built tree the port delays count from the mean clock arrival.
set source_file [open $sdc]
set lines [split [read $source_file] "\n"]
close $source_file
set view_sdc $out/rqs_bank_view.sdc
set view_file [open $view_sdc w]
puts $view_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $view_file
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} { set ::clock_tree_built 1 }
read_sdc $view_sdc
if {$routed} { set_propagated_clock [all_clocks] }

# PARASITICS
# A routed partition is extracted with the platform's rules, a placed one estimated.
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name rqs_bank_$corner -cell_name rqs_bank $out/rqs_bank_$corner.lib
report_checks -path_delay max -group_path_count 1
report_clock_latency

# ABSTRACT
# Every layer in use is closed over the whole partition, except a notch around each pin on the south edge: the
# abstract would otherwise cover those pins, which the top can reach only from below on their own layer. The
# notch keeps a track's spacing on each side and holds no metal of the partition but the pin's own.
set notch_side 0.072
set notch_top 0.084
set lef_file $out/rqs_bank.lef
if {$corner ne "slow"} { exit }
write_abstract_lef -bloat_occupied_layers $lef_file.full

proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} { return [list $rect] }
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set band_low [expr {max($y1, $hy1)}]
  set band_high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $band_low $hx1 $band_high] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $band_low $x2 $band_high] }
  return $pieces
}

set text [read [open $lef_file.full]]
set notches {}
foreach {match layer x1 y1 x2 y2} [regexp -all -inline {LAYER (M\d) ;\s+RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} \
    [string range $text 0 [string first "\n  OBS" $text]]] {
  if {$y1 != 0} continue
  dict lappend notches $layer [list [expr {$x1 - $notch_side}] -1.0 [expr {$x2 + $notch_side}] $notch_top]
}
if {![dict size $notches]} { error "no pin on the south edge of the abstract" }

set obs_start [string first "\n  OBS" $text]
set obs_end [string first "\n  END" $text $obs_start]
set layer ""
set lines {}
foreach line [split [string range $text $obs_start $obs_end] "\n"] {
  if {[regexp {LAYER (\S+) ;} $line -> layer]} { lappend lines $line; continue }
  if {![regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x1 y1 x2 y2] || ![dict exists $notches $layer]} {
    lappend lines $line
    continue
  }
  set pieces [list [list $x1 $y1 $x2 $y2]]
  foreach hole [dict get $notches $layer] {
    set pieces [concat {*}[lmap piece $pieces { cut_rect $piece $hole }]]
  }
  foreach piece $pieces { lappend lines [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$piece] }
}
set file [open $lef_file w]
puts -nonewline $file "[string range $text 0 $obs_start-1][join $lines \n][string range $text $obs_end+1 end]"
close $file
file delete $lef_file.full
puts "abstract: south pins opened on [join [lmap {layer holes} $notches { format "%s (%d)" $layer [llength $holes] }] {, }]"
