# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive and threshold, under its own name.
# The kit's scan flop has only an inverted output, like the plain flops that synthesis was
# held to, so the functional nets stay as they are. The cells differ in pins, so each flop
# is made anew rather than swapped in place. Clock gates whose test enable synthesis tied
# low take the scan enable instead, so that shift reaches every flop.
set db [ord::get_db]
set db_block [ord::get_db_block]
set scan_enable_net [[$db_block findBTerm $scan_enable_port] getNet]

set swapped 0
foreach inst [$db_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $db_block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable_net
        incr swapped
    } elseif {[string match ICGx* $master_name]} {
        set test_enable [$inst findITerm SE]
        set tied 1
        foreach iterm [[$test_enable getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 0 }
        }
        if {[llength [[$test_enable getNet] getBTerms]]} { set tied 0 }
        if {$tied} {
            $test_enable disconnect
            $test_enable connect $scan_enable_net
        }
    }
}
puts "scan: $swapped flops swapped to scan flops"

# The new flops take their supplies by the grid's connection rules.
global_connect
