source [file join [file dirname [info script]] plan.tcl]

# OUTLINE
# Die and core are one rectangle of whole sites and rows, set by CORE_SITES and CORE_ROWS in the
# configuration, so the edge pins of abutting copies meet and the top can step the partition on its grid.
set core [$plan_block getCoreArea]
if {[$core xMin] != [$plan_die xMin] || [$core yMin] != [$plan_die yMin] ||
    [$core xMax] != [$plan_die xMax] || [$core yMax] != [$plan_die yMax]} {
  error "core and die differ"
}
set sites [expr {$die_width / $site_width}]
set rows [expr {$die_height / 0.27}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "the outline $die_width x $die_height um is not whole sites and rows"
}
puts [format "outline %.3f x %.3f um, %d sites by %d rows" $die_width $die_height [expr {round($sites)}] [expr {round($rows)}]]

# PINS
source [file join [file dirname [info script]] pins.tcl]
