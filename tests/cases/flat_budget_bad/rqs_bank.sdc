source constraints/rqs_bank.sdc

# The configuration inputs get 100 ps, less than their share in every placement.
set_input_delay {*}$outside -max 100 [get_ports {cfg_in_*}]
