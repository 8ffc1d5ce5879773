# MODE
# Sign-off names the mode; the flow runs without one and leaves scan_en and scan_mode free.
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
set core_period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
set apb_period 10000.0

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# TEST MODE
if {$mode eq "func"} {
  # Scan shift and test mode are off in functional operation.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # Both are held high while the chains shift.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dispatch_*]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging SRAMs have a typical view only, so their arcs take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# REQUEST PORTS
set request_inputs [get_ports {req*_valid req*_data*}]
set request_outputs [get_ports req*_ready]
if {$mode eq "shift"} {
  set request_in_budget [expr {0.4 * $core_period}]
  set request_out_budget [expr {0.4 * $core_period}]
} else {
  set request_in_budget 500
  set request_out_budget 600
}
set_input_delay {*}$core_outside -max $request_in_budget $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max $request_out_budget $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# NODE FETCH PORT
set fetch_ports [get_ports fetch_*]
set fetch_budget [expr {$mode eq "shift" ? 0.4 * $core_period : 550}]
set_input_delay {*}$core_outside -max $fetch_budget [get_ports fetch_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fetch_ready]
set_output_delay {*}$core_outside -max $fetch_budget [get_ports {fetch_valid fetch_node*}]
set_output_delay {*}$core_outside -min 0 [get_ports {fetch_valid fetch_node*}]

# DISPATCH PORT
set dispatch_budget [expr {$mode eq "shift" ? 0.4 * $core_period : 650}]
set dispatch_outputs [get_ports {dispatch_valid dispatch_last dispatch_data*}]
set_input_delay {*}$core_outside -max $dispatch_budget [get_ports dispatch_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dispatch_ready]
set_output_delay {*}$core_outside -max $dispatch_budget $dispatch_outputs
set_output_delay {*}$core_outside -min 0 $dispatch_outputs

# APB
set apb_budget [expr {0.45 * $apb_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# Chains 0 to 7 shift on clk and chain 8 on pclk. The enables are timed against clk, which also clocks most of
# the flops that they reach.
set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
if {$mode eq "flow"} {
  # scan_mode only selects the reset pins over their synchronizers and is set with the clocks stopped. The
  # flow leaves it free so that both arms of those muxes are timed, but not the select itself, whose path into
  # apb_pready would otherwise count as a crossing into pclk.
  set_false_path -from [get_ports scan_mode]
}

# RESETS
# Each reset pin is given the clock of its domain at the boundary so that every path from it is timed. The
# delay counts from the clock's ideal edge, not from the registers' mean arrival, so that the bound below is
# measured from the pin itself.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n and presetn are asynchronous and land on their own synchronizers (or, with scan_mode high, straight on the
# reset logic). The bound keeps each within 60% of its clock's period, the share that a port budget leaves inside,
# and hold is not checked because their edges are not tied to the clocks. The flow, which leaves scan_mode free,
# also times the bypass to every reset register, which only shift uses, so it takes shift's bound for rst_n.
set reset_period [expr {$mode eq "flow" ? 10000.0 : $core_period}]
set_max_delay -ignore_clock_latency [expr {0.6 * $reset_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {0.6 * $apb_period}] -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CONFIGURATION HANDSHAKE
# The only paths between clk and pclk are the request, acknowledge and need synchronizers, the snapshot, which is
# held from before the request rises until the acknowledge is seen, and the static scan_en and scan_mode into the
# APB flops. Each is bounded by one core period, so the snapshot has settled at the core a cycle before the
# synchronized request can capture it. Hold does not apply across the asynchronous clocks.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
