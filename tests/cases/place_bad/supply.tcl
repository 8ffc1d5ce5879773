read_db $::env(BREAK_IN)
set block [ord::get_db_block]
proc cut {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$inst_name/$pin_name is not connected" }
  $iterm disconnect
}

# SUPPLY PINS OFF THEIR NETS
# The VDD pin of a ray SRAM and the VSS pin of the reset flop.
cut {u_ray_store.g_ray\[0\].u_ray.u_macro} VDD
cut {rst_q$_DFF_P_} VSS

write_db $::env(BREAK_OUT)
