# A delay on a port that the partition does not have.
set_output_delay -clock clk 750 [get_ports {req_credit_out[9]}]
