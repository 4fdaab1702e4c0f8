# clock wires on M5
# The platform takes clock wires at 51 ohm/um, nearly three times M5's, and the tree
# builder then sizes for a tree that is slower than the one it routes.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder gives macros a branch of their own, which clocked the SRAMs 100 ps
# before the registers and took that from the read address path. They are taken off
# here and hung on the register tree in cts_post.tcl.
set ::port_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::port_sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
