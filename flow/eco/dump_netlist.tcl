# NETLIST DUMP
# One line for each port and each instance, with the direction and net of every connected pin, for the
# cone copy, in tab-separated fields. Names hold no blanks. The design comes from a database or from a netlist linked against the views.
source flow/common/settings.tcl

if {[string match *.odb $::env(ECO_DUMP_DESIGN)]} {
    read_db $::env(ECO_DUMP_DESIGN)
} else {
    read_verilog $::env(ECO_DUMP_DESIGN)
    link_design $block
}
set block_db [ord::get_db_block]

set channel [open $::env(ECO_DUMP_OUT) w]
foreach bterm [$block_db getBTerms] {
    set net [$bterm getNet]
    puts $channel [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
foreach inst [$block_db getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        if {[$net getSigType] in {POWER GROUND}} { continue }
        lappend pins [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    set location [$inst getLocation]
    puts $channel [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [lindex $location 0] [lindex $location 1] [join $pins " "]] \t]
}
close $channel
