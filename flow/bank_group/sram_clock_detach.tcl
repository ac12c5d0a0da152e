# ------------------------------------------------------------------
# sram_clock_detach.tcl: bank SRAM clocks off the tree builder
# ------------------------------------------------------------------

# The tree builder gives the bank SRAMs a tree of their own that reaches
# them some 140 ps before the registers (178 against 317 ps at SS), and
# every G1 path into an SRAM loses that time. Their clock pins are taken
# off the clock net here and hung on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  set ::sram_clock_net [[$pin getNet] getName]
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
if {[llength $::sram_clock_pins] != 8} {
  error "sram clock: expected 8 bank SRAMs, found [llength $::sram_clock_pins]"
}
puts "sram clock: [llength $::sram_clock_pins] SRAM clock pins held off $::sram_clock_net"
