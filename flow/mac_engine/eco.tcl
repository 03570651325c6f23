# REVISION TIE PAIRS
place_revision_partners

# REGISTERS BESIDE THEIR LOADS
# Each listed register goes to the mean place of the registers that its fanout reaches, and
# the legalization below puts it on a site.
foreach register [get_cells $registers_beside_loads] {
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    set xs {}
    set ys {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only -only_cells] {
        if {[get_full_name $endpoint] eq ""} continue
        lassign [[sta::sta_to_db_inst $endpoint] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "register [get_full_name $register] reaches no register" }
    set x [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    [sta::sta_to_db_inst $register] setLocation $x $y
    puts "moved [get_full_name $register] beside the [llength $xs] registers it reaches, to [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
detailed_placement

# SPARE FLOPS
# After the stage's last legalization, each spare flop that it put more than 4 um from its
# group goes back beside the group.
source flow/common/spare_flops.tcl
hold_spare_flops $spare_flop_reach

# Checked after the last legalization of the stage; the pairs are fixed for the later ones.
check_revision_partners
