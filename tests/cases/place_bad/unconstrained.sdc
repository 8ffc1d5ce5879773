# One credit output without its delay.
unset_output_delay -clock clk [get_ports {req_credit_out[0]}]
