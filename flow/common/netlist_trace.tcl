# NETLIST TRACING
# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The scan flop that a flop's output reaches through buffers and inverters alone.
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $load }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return ""
}

# The chain links that leave a net: scan inputs of flops, scan inputs of blocks (named in
# the dict block_links as {master {input output}} patterns with one index each) and scan
# output ports (out_pattern), found through buffers and inverters alone. Each link is
# {kind object}.
proc chain_links {net out_pattern {block_links {}}} {
    set links {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[regexp "^$out_pattern\$" [$bterm getName]]} { lappend links [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { lappend links [list flop $load]; continue }
            if {[dict exists $block_links $master]} {
                lassign [dict get $block_links $master] input output
                if {[regexp "^$input\$" $pin -> index]} {
                    lappend links [list block [$load findITerm [format $output $index]]]
                }
                continue
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $links
}
