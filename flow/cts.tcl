# CLOCK WIRES
# Tree wires are estimated on M5, where the trunks are routed, in place of
# the platform's average clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the banks on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here and
# join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram_* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 950 "[$inst getName]/clk is not connected."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 951 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets."
if { [llength $::sram_clock_pins] != 13 } {
  utl::error FLW 952 "Found [llength $::sram_clock_pins] SRAM clock pins, expected 13."
}
