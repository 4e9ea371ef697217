# Reset copy placement

# Move each reset copy beside its own domain
# A copy of the other domain's reset input (me_sync on the raw input) is
# pulled by placement towards that input and the other domain's reset
# synchronizer, far from the registers of its own clock, which then reach it
# over a long branch of their tree (run r9: u_sync_rst at 539 ps, the rest of
# fclk at 333 to 452 ps). Each copy stands beside the reset synchronizer of
# its own clock instead, so the long wire is on the asynchronous input.
set block [ord::get_db_block]
foreach {copy anchor} {u_sync_rst u_rst_fabric.u_first u_sync_frst u_rst_core.u_first} {
    set target [$block findInst $anchor]
    if {$target eq "NULL"} {
        error "reset_copies: no $anchor"
    }
    lassign [$target getLocation] x y
    set moved 0
    foreach inst [$block getInsts] {
        if {[string match "$copy.*" [$inst getName]]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    if {$moved == 0} {
        error "reset_copies: no cells of $copy"
    }
    puts "reset_copies: $moved cells of $copy moved beside $anchor"
}
