read_db $::env(BREAK_IN)
set block [ord::get_db_block]
proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no macro $name" }
  return $inst
}
proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus LOCKED
}

# TAG SRAMS OFF THE GRID
# Half a site to the east, and half a row up.
move [macro {u_compare.g_tag\[0\].u_tag.u_macro}] 27 0
move [macro {u_compare.g_tag\[1\].u_tag.u_macro}] 0 135

# RAY SRAM ON ANOTHER
# Sixty rows down, over the top half of the one below it.
move [macro {u_ray_store.g_ray\[1\].u_ray.u_macro}] 0 -16200

# RAY SRAM PAST THE EAST EDGE
move [macro {u_ray_store.g_ray\[3\].u_ray.u_macro}] 2160 0

write_db $::env(BREAK_OUT)
