# No path may reach the partitions' reset pins, which are neither constant nor open.
set_false_path -through [get_pins u_bank*/rst]
