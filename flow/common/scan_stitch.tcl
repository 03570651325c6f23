# SCAN CHAINS
# Each clock has chains of its own, so no chain needs a lockup latch. The flops of a clock
# are dealt out to its chains in equal shares, and each chain is ordered so that its links
# stay short:
#   rows   bands by height, north first, each run from west to east in columns, down one
#          column and up the next, for chains with their ports on the west and east edges
#   loops  bands by width, west first, each run north along its west half and back south
#          along its east half, in rows, for chains with both ports on the south edge
# The first stage of a synchronizer is linked straight into its second stage, so that it
# feeds nothing else and never ends a chain.
set db_block [ord::get_db_block]

source flow/common/netlist_trace.tcl

# FLOPS BY CLOCK
set flops {}
foreach inst [$db_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port [$inst findITerm CLK]] [list $inst $x $y]
}

set inputs {}
set outputs {}
foreach bterm [$db_block getBTerms] {
    if {[regexp "^$scan_in_pattern\$" [$bterm getName] -> chain]} { dict set inputs $chain $bterm }
    if {[regexp "^$scan_out_pattern\$" [$bterm getName] -> chain]} { dict set outputs $chain $bterm }
}

# ORDER
set step [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set chain_flops {}
dict for {clock chains} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan: no flop is clocked by $clock" }
    set along [expr {$scan_chain_layout eq "rows" ? 2 : 1}]
    set members [lsort -integer -index $along [dict get $flops $clock]]
    if {$scan_chain_layout eq "rows"} { set members [lreverse $members] }
    set count [llength $members]
    set share [llength $chains]
    set position 0
    foreach chain $chains {
        set first [expr {$position * $count / $share}]
        set last [expr {($position + 1) * $count / $share - 1}]
        set band [lrange $members $first $last]
        set ordered {}
        if {$scan_chain_layout eq "rows"} {
            foreach flop $band {
                lassign $flop inst x y
                set column [expr {$x / $step}]
                lappend ordered [list $inst $column [expr {$column % 2 ? $y : -$y}]]
            }
        } else {
            set middle [lindex [lindex $band [expr {[llength $band] / 2}]] 1]
            foreach flop $band {
                lassign $flop inst x y
                set row [expr {$y / $step}]
                set snake [expr {$row % 2 ? -$x : $x}]
                lappend ordered [expr {$x < $middle ? [list $inst $row $snake] : [list $inst [expr {1000000 - $row}] $snake]}]
            }
        }
        set ordered [lsort -integer -index 2 $ordered]
        dict set chain_flops $chain [lmap flop [lsort -integer -index 1 $ordered] { lindex $flop 0 }]
        incr position
    }
}

# SYNCHRONIZERS
if {$scan_synchronizer_pattern ne ""} {
    dict for {chain ordered} $chain_flops {
        foreach inst $ordered {
            if {![regexp $scan_synchronizer_pattern [$inst getName]]} continue
            set second [next_stage $inst]
            if {$second eq ""} { error "scan: no second stage behind [$inst getName]" }
            dict for {other members} $chain_flops {
                dict set chain_flops $other [lsearch -all -inline -not -exact $members $second]
            }
            set members [dict get $chain_flops $chain]
            set at [lsearch -exact $members $inst]
            dict set chain_flops $chain [linsert $members [expr {$at + 1}] $second]
            puts "scan: [$inst getName] links straight into [$second getName]"
        }
    }
}

# LINKS
dict for {chain ordered} $chain_flops {
    # Scan input port to the first flop
    set input [dict get $inputs $chain]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block [$input getName]]
        $input connect $net
    }
    foreach inst $ordered {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # Last flop to the scan output port, through the port's own buffer where it has one
    set output [dict get $outputs $chain]
    set port_net [$output getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
        }
        $output disconnect
        $output connect $net
    }
    puts "scan: chain $chain links [llength $ordered] flops"
}

# TIES
# Ties left without a load go.
foreach inst [$db_block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
