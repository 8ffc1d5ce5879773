# Half a core period of setup uncertainty, which no path of the sorter can meet.
set_clock_uncertainty -setup 625 [get_clocks clk]
