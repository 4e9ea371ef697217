# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the plain flops
# Synthesis leaves DFFHQNx1 (DFFHQx4 is barred), and SDFHx1 has the same QN
# polarity, so each flop keeps its name, clock, data and output net.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        lappend flops [list [$inst getName] $inst $vt]
    }
}
set flops [lsort -index 0 $flops]
puts "scan_swap: [llength $flops] flops to replace"

# Swap each flop
# SE and SI are tied low until the chains are stitched. One tie cell serves 24
# neighbours in name order, about 40 fF of SE and SI pins.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group 24
set count 0
foreach entry $flops {
    lassign $entry name inst vt
    if {$count % $group == 0} {
        set tie_index [expr {$count / $group}]
        set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
        set tie [odb::dbInst_create $block $tie_master scan_tie_cell_$tie_index]
        [$tie findITerm L] connect $tie_net
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $tie_net
    [$scan findITerm SI] connect $tie_net
    incr count
}
puts "scan_swap: $count flops now SDFHx1, [expr {($count + $group - 1) / $group}] tie cells"
