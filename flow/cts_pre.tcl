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

# Split the large clock gates
# A gate that drives thousands of registers needs a tree of its own, several
# levels deep, and the builder then pads every free-running branch to match
# it (run r8: 588 ps of insertion and 187 ps of skew). Gates of at most a
# hundred nearby registers keep every gated branch one level deep.
source $::env(FLOW_SCRIPTS)/icg_split.tcl

# Buffer the wider enables and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
