# Placement padding from the kit

# Find crowded cells
# A cell with more than one signal pin per site of width gets one site of
# padding each side. The list is derived from the loaded LEFs at every run.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set crowded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set sites [expr {[$master getWidth] / double($site_width)}]
        if {$signals > $sites} {
            lappend crowded [$master getName]
        }
    }
}
puts "padding: [llength $crowded] masters with more than one signal pin per site"

# Pad them
if {[llength $crowded]} {
    set_placement_padding -masters $crowded -left 1 -right 1
}
