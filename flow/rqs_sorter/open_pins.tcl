# Arguments: the partition's abstract, and the abstract to write.
# The abstract closes every layer in use over the whole partition, which also covers the pins on its south
# edge: the top can reach those only from below, on their own layer. This copy cuts a notch around each of
# them that keeps a track's spacing on either side. The partition has no metal in a notch but the pin's own.
lassign $argv abstract opened
set notch_side 0.072
set notch_top 0.084

proc cut_rect {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} { return [list $rect] }
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set band_low [expr {max($y1, $hy1)}]
  set band_high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $band_low $hx1 $band_high] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $band_low $x2 $band_high] }
  return $pieces
}

set source [open $abstract]
set text [read $source]
close $source
set notches {}
foreach {match layer x1 y1 x2 y2} [regexp -all -inline {LAYER (M\d) ;\s+RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} \
    [string range $text 0 [string first "\n  OBS" $text]]] {
  if {$y1 != 0} continue
  dict lappend notches $layer [list [expr {$x1 - $notch_side}] -1.0 [expr {$x2 + $notch_side}] $notch_top]
}
if {![dict size $notches]} { error "no pin on the south edge of the abstract" }

set obs_start [string first "\n  OBS" $text]
set obs_end [string first "\n  END" $text $obs_start]
set layer ""
set lines {}
foreach line [split [string range $text $obs_start $obs_end] "\n"] {
  if {[regexp {LAYER (\S+) ;} $line -> layer]} { lappend lines $line; continue }
  if {![regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x1 y1 x2 y2] || ![dict exists $notches $layer]} {
    lappend lines $line
    continue
  }
  set pieces [list [list $x1 $y1 $x2 $y2]]
  foreach hole [dict get $notches $layer] {
    set pieces [concat {*}[lmap piece $pieces { cut_rect $piece $hole }]]
  }
  foreach piece $pieces { lappend lines [format "     RECT  %.4f %.4f %.4f %.4f ;" {*}$piece] }
}
set file [open $opened w]
puts -nonewline $file "[string range $text 0 $obs_start-1][join $lines \n][string range $text $obs_end+1 end]"
close $file
puts "abstract: south pins opened on [join [lmap {layer holes} $notches { format "%s (%d)" $layer [llength $holes] }] {, }]"
