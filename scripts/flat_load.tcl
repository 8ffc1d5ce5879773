# INPUT FILES
# The caller sets corner and mode, and defines fail. Mode "" reads the constraints without a sign-off mode, as
# the flow and the hand-off views do.
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC FLAT_BANK_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input $name is not given or not readable"
    exit 1
  }
}
set tag [dict get {slow SS fast FF} $corner]

# LIBRARIES OF ONE CORNER
source [file join [file dirname [info script]] kit_libraries.tcl]
read_kit_libraries $tag

# BOTH LEVELS
# The partition's netlist defines rqs_bank, which the top's netlist instantiates four times.
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rqs_sorter
set banks [lsort [lmap cell [get_cells * -filter "ref_name == rqs_bank"] { get_full_name $cell }]]
if {[llength $banks] != 4} { fail "found [llength $banks] partitions under the top, not 4" }

# CONSTRAINTS
# The top's constraints for the mode, behind the built trees. The partitions' SRAMs have a typical view only
# and take twice the cells' derate, as the partition's own constraints give them.
if {$mode ne ""} { set ::env(SIGNOFF_MODE) $mode }
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
if {[info exists ::env(FLAT_EXTRA_SDC)]} { read_sdc $::env(FLAT_EXTRA_SDC) }
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(FLAT_BANK_SPEF) }
report_parasitic_annotation -report_unannotated

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC FLAT_BANK_SDC} {
  puts [format "input %-17s %s  %s" $name [clock format [file mtime $::env($name)] -format {%Y-%m-%d %H:%M} -timezone :UTC] \
    $::env($name)]
}
