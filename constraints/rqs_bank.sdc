# MODE
# Sign-off names the mode; the flow runs without one and leaves scan_en free.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
# The 900 MHz grade's settings give the functional period in ps; the 800 MHz design sets none.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set func_period $::env(CORE_PERIOD_PS)
} else {
  set func_period 1250.0
}
set period [expr {$mode eq "shift" ? 10000.0 : $func_period}]

# CORE CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their arcs take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# TEST MODE
if {$mode eq "func"} {
  # Scan enable is held low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan enable is held high while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port of the partition gets 60% of the period outside it, counted from the mean clock arrival, so any two
# abutting copies leave 20% for the gap and the skew between them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# west edge: request, issue and configuration streams, scan data
set west_inputs [get_ports {req_in_* issue_in_* cfg_in_* scan_in*}]
set_input_delay {*}$outside -max $budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set west_outputs [get_ports {req_credit_out* issue_credit_out*}]
set_output_delay {*}$outside -max $budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east edge: streams passed on, credits coming back
set east_inputs [get_ports {req_credit_in* issue_credit_in*}]
set_input_delay {*}$outside -max $budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set east_outputs [get_ports {req_out_* issue_out_* cfg_out_* scan_out*}]
set_output_delay {*}$outside -max $budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south edge: synchronous reset from the distribution and the static scan enable
set south_inputs [get_ports {rst scan_en}]
set_input_delay {*}$outside -max $budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
