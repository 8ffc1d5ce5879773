lassign $argv top database stages work         ;# then the RTL files
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with the inputs one level below.
file delete -force $work
file mkdir $work/in
set work [file normalize [exec realpath $work]]

# LIBRARIES
set libs {}
foreach flavour {L R SL} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz
}
foreach macro $::env(BANK_MACROS) { lappend libs $lib_dir/$macro.lib }

# NETLIST OF THE STAGE
exec env STAGE_DB=$database STAGE_NETLIST=$work/in/layout.v /usr/local/bin/laypnr -exit -no_splash \
  [file dirname [info script]]/equiv_netlist.tcl > $work/netlist.log 2>@1

# The scan outputs exist only in the layout: they come off the reference and off a copy of the netlist.
set text [read [open $work/in/layout.v]]
set split [string first ");" $text]
set header [regsub -all {,\s*scan_out\y} [string range $text 0 $split] {}]
set body [string range $text [expr {$split + 1}] end]
if {![regsub {output \[7:0\] scan_out;} $body {wire [7:0] scan_out;} body]} { error "no scan_out port in the netlist" }
set out [open $work/in/layout_functional.v w]
puts -nonewline $out "$header$body"
close $out

# REFERENCE
exec gatesyn ref --top $top {*}[concat {*}[lmap lib $libs { list --lib $lib }]] -o $work/in/ref.v \
  --findings $work/in/findings.txt --remove-port scan_out {*}$sources > $work/ref.log 2>@1
file copy $stages $work/in/stages

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/layout_functional.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 1200"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# PROOF
# Only exit 0 is a pass; 2 is no answer and fails as well.
cd $work
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message]
puts [exec tail -1 run.log]
if {$status} {
  set code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : -1}]
  if {$code == 1} {
    puts stderr "equivalence not proved: the netlist differs from the RTL"
  } else {
    puts stderr "equivalence not proved: no answer ($message)"
  }
  exit 1
}
