# Spread of the result queue's gate nets
# A probe for the ECO's clock slew: for each net of the result queue whose
# name ends in _clk or _clk_splitN, it prints the driver's place and the
# bounding box (width x height at the lower left corner, um, by cell
# origin) of its old sinks, of its new sinks and of all of them. New
# sinks are the count registers: their names match GACRUX_NEW_SINKS, a
# regular expression. Run: openroad -exit gate_nets.tcl with GACRUX_ODB and
# GACRUX_NEW_SINKS set.
read_db $::env(GACRUX_ODB)
set block [ord::get_db_block]
set pattern $::env(GACRUX_NEW_SINKS)
set dbu [$block getDbUnitsPerMicron]
proc box {points} {
    global dbu
    if {![llength $points]} {
        return "none"
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    return [format "%.1f x %.1f at %.1f, %.1f" [expr {([tcl::mathfunc::max {*}$xs] - $x0) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
set found 0
foreach net [$block getNets] {
    if {![regexp {^u_refine\.u_result\..*_clk(_split[0-9]+)?$} [$net getName]]} continue
    set old {}
    set new {}
    set driver none
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set point [$inst getLocation]
        if {[$iterm isOutputSignal]} {
            set driver [format "%.1f, %.1f" {*}[lmap value $point {expr {$value / double($dbu)}}]]
        } elseif {[regexp $pattern [$inst getName]]} {
            lappend new $point
        } else {
            lappend old $point
        }
    }
    incr found
    puts "gate_nets: [$net getName] driver at $driver; [llength $old] old sinks [box $old]; [llength $new] new sinks [box $new]; all [box [concat $old $new]]"
}
if {!$found} {
    error "gate_nets: no gate net of the result queue in $::env(GACRUX_ODB)"
}
