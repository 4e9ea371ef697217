# Clock tree preparation

source $::env(FLOW_SCRIPTS)/padding.tcl

# Estimate clock wires on the trunk layers
# Clock nets above the last buffer level route on M6 and M7 only, so the tree
# is sized with M6's resistance in place of the platform's mixed estimate.
set_wire_rc -clock -layer M6

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them apart
# from the registers that drive their inputs and take their outputs. The pins
# are hung on the register tree once it is built (cts_post.tcl).
set ::gacrux_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    lappend ::gacrux_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts_pre: [llength $::gacrux_sram_clocks] SRAM clock pins taken off the tree"
