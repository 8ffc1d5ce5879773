# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs' clock pins leave the clock net while the tree is built, so that the builder does not give them a
# macro tree of their own that arrives apart from the registers. cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]clk$} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on the clk port's net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::sram_clock_pins] != 16} { error "expected 16 SRAM clock pins, found [llength $::sram_clock_pins]" }
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
