source [file join [file dirname [info script]] plan.tcl]

proc port_names {patterns} { lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }] }

# CLOCK
# clk enters at the middle of the south edge, on an M5 track, and runs both ways along the south channel.
set middle [snap_down [expr {$die_width / 2}] 0.048]
place_pin -pin_name clk -layer M5 -location [list [expr {$middle + 0.012}] 0] -force_to_die_boundary

# WEST EDGE
# The request ports face the traversal units.
set_io_pin_constraint -pin_names [port_names {req*}] -region left:*

# EAST EDGE
# The node cache and the intersection units are to the east.
set_io_pin_constraint -pin_names [port_names {fetch_* dispatch_*}] -region right:*

# SOUTH EDGE
# APB, its clock and reset and the APB scan chain stay under the west end, where the registers are. Chains 0
# to 7 enter under the west end and leave under the east end. The core reset and the test controls sit beside
# the clock.
set apb_ports [port_names {apb_* pclk presetn scan_in[8] scan_out[8]}]
set_io_pin_constraint -pin_names $apb_ports -region bottom:0-[expr {[lindex $bank_x 0] - 1.0}]
set scan_entries [port_names {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_io_pin_constraint -pin_names $scan_entries -region bottom:0-[expr {[lindex $bank_x 0] + 10.0}]
set scan_exits [port_names {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_io_pin_constraint -pin_names $scan_exits -region bottom:[expr {$row_east - 10.0}]-$die_width
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_mode}] \
  -region bottom:[expr {$middle - 6.0}]-[expr {$middle + 6.0}]
